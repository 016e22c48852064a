Runs
====

=================  =========  ========  ========  ==========  =========  ================  =====  ============
Run                Level      Stage     WNS (ps)  TNS (ps)    Hold (ps)  Overflow          DRC    Cells (um2)
=================  =========  ========  ========  ==========  =========  ================  =====  ============
first_placement    tl_aon     place     0         0           --         7 tracks          --     2,324
first_placement    top        place     0         0           --         56 tracks         --     14,445
paths_sizing       both       synth     --        --          --         --                --     12,125
second_placement   tl_aon     place     0         0           --         0 tracks          --     1,807
second_placement   top        place     0         0           --         48 tracks         --     13,727
mutants            tl_aon     function  --        --          --         --                --     --
mutants            top        function  --        --          --         --                --     --
coverage           tl_aon     function  --        --          --         --                --     --
coverage           top        function  --        --          --         --                --     --
first_route 1      tl_aon     6_eco     0         0           +9.5       0 edges           0      --
first_route 1      top        5_grt     -122.8    -27,288     -191.5     25 edges          3,643  --
first_route 2      top        5_grt     0         0           +10.1      55 edges          3,670  --
first_route 3      top        5_grt     0         0           +5.8       215 edges         3,945  --
first_route 4      top        6_eco     0         0           +2.7       35 edges          0      --
signoff            tl_aon     6_final   0         0           +9.9       --                0      1,954
signoff            top        6_final   0         0           +5.9       --                0      --
second_signoff     tl_aon     6_final   0         0           +3.7       --                0      1,927
second_signoff     top        6_final   0         0           +1.7       --                0      14,556
third_signoff      tl_aon     6_final   0         0           +5.7       --                0      1,941
third_signoff      top        6_final   0         0           +9.5       --                0      14,666
fourth_signoff     tl_aon     6_final   0         0           +11.2      --                0      1,950
fourth_signoff     top        6_final   0         0           +10.3      --                0      16,581
fifth_signoff      tl_aon     6_final   0         0           +10.7      --                0      1,951
fifth_signoff      top        6_final   0         0           +6.8       --                0      16,602
sixth_signoff      tl_aon     6_final   0         0           +10.7      --                0      1,951
sixth_signoff      top        6_final   0         0           +6.8       --                0      16,602
seventh_signoff    tl_aon     6_final   0         0           +10.7      --                0      --
seventh_signoff    top        6_final   0         0           +9.9       --                --     --
eighth_signoff     tl_aon     6_final   0         0           +10.7      --                0      1,951
eighth_signoff     top        6_final   0         0           +9.2       --                0      17,018
=================  =========  ========  ========  ==========  =========  ================  =====  ============

Setup timing is at the slow corner and hold at the fast one, from the
placement or global-route estimate up to ``5_grt`` and on extracted wires from
``6_eco`` on; hold is not judged before the clock tree. Overflow is in tracks
at placement and in gcell edges over their adjusted capacity at global route.
DRC counts the router's violations left after detailed routing, or after the
ECO stage where that is the stage shown. Cell area counts standard cells with
taps, without the register files or the band.

The run ``framing_hunt`` records the framing hunt by the partner's echo: the
model runs, the testbench over seeds 1 to 3 and a synthesis of the changed
units alone, with no layout. ``fifth_signoff`` is ``make signoff`` at commit
11adb53, the release candidate: the band passes, also with ``--release``, and
four of the top's checks ended on a time-out (see its record).
``seventh_signoff`` is ``make signoff`` at 7f0f6c7 with the port fixes. Its
top row gives the route check's and flat timing's figures, and its DRC column
stayed open, since the top's sign-off run had not ended. ``eighth_signoff``
is ``make signoff`` at 1050e34, with the same layout inputs: both levels
pass, and its hold figures are the sign-off command's at FF. ``sixth_signoff`` is
``make signoff SIGNOFF_FLAGS=--release`` at commit 3b13598, release 1.0: both levels pass with the release bars, on layouts equal
to the fifth run's. Its hold
figures are the sign-off command's at FF; the top's flat timing gives +8.2 ps. The mutant check (``mutants``) and the coverage
check (``coverage``) have no
timing figures. In ``fourth_signoff`` both levels' sign-off failed on the
testbench and the band's shift constraints (see its record); CI at commit
73415c7 ran the mutant and coverage checks again on the fixed testbench. The band catches 28 of 30 mutants over all modules and 15 of
20 in control logic, which meets the bars of 26 and 14, and the top level 27
of 30 and 19 of 20. The testbench runs reach 99.7% of the top's RTL lines and
99.5% of its branches, and 98.3% and 98.4% of the band's, against bars of
90%.
