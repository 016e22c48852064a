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
=================  =========  ========  ========  ==========  ================  =====  ============

Timing is at the slow corner from the placement estimate; hold is not judged
before the clock tree. Cell area counts standard cells with taps, without the
register files or the band.

The mutant check (``mutants``) has no timing figures. The band catches 27 of
30 mutants over all modules and 14 of 20 in control logic, which meets the
bars of 26 and 14, and the top level 20 of 30 and 10 of 20, which does not.
