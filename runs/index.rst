Runs
====

=================  =========  ========  ========  ==========  ================  =====  ============
Run                Level      Stage     WNS (ps)  TNS (ps)    Overflow          DRC    Cells (um2)
=================  =========  ========  ========  ==========  ================  =====  ============
first_placement    tl_aon     place     0         0           not run           --     2,322
first_placement    top        place     -0.3      -0.3        40 tracks         --     14,708
=================  =========  ========  ========  ==========  ================  =====  ============

Timing is at the slow corner from the placement estimate; hold is not judged
before the clock tree. Cell area counts standard cells with taps, without the
register files or the band.
