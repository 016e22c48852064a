Runs
====

=================  =========  ========  ========  ==========  ================  =====  ============
Run                Level      Stage     WNS (ps)  TNS (ps)    Overflow          DRC    Cells (um2)
=================  =========  ========  ========  ==========  ================  =====  ============
first_placement    tl_aon     place     0         0           7 tracks          --     2,324
first_placement    top        place     0         0           56 tracks         --     14,445
paths_sizing       both       synth     --        --          --                --     12,125
second_placement   tl_aon     place     0         0           0 tracks          --     1,807
second_placement   top        place     0         0           48 tracks         --     13,727
mutants            tl_aon     function  --        --          --                --     --
mutants            top        function  --        --          --                --     --
coverage           tl_aon     function  --        --          --                --     --
coverage           top        function  --        --          --                --     --
=================  =========  ========  ========  ==========  ================  =====  ============

Timing is at the slow corner from the placement estimate; hold is not judged
before the clock tree. Cell area counts standard cells with taps, without the
register files or the band.

The mutant check (``mutants``) and the coverage check (``coverage``) have no
timing figures. The band catches 28 of 30 mutants over all modules and 14 of
20 in control logic, which meets the bars of 26 and 14, and the top level 27
of 30 and 19 of 20. The testbench runs reach 99.7% of the top's RTL lines and
99.5% of its branches, and 98.3% and 98.4% of the band's, against bars of
90%.
