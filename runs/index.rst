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
=================  =========  ========  ========  ==========  ================  =====  ============

Timing is at the slow corner from the placement estimate; hold is not judged
before the clock tree. Cell area counts standard cells with taps, without the
register files or the band.
