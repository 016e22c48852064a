Second placement of both levels
===============================

Both levels were placed again at full size (``make place``) from the netlists
at 23 paths, with the count-message credit logic and five scan chains a port.
Timing is the placement estimate at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints. The top times the band by the band's own placed
model, written without the ports' driving cell.

.. image:: second_placement_barberry_tl.png

The structure is that of ``first_placement``: the always-on strip and the band
at the west edge, the register files in mirrored pairs flush with the north
and south edges, TX pairs west of RX pairs, and the logic between the rows.

.. image:: second_placement_tl_aon.png

Results
-------

============================  ================  ================  ================  ================
Figure                        ``tl_aon`` first  ``tl_aon``        top first         top
============================  ================  ================  ================  ================
PATHS                         32                23                32                23
Die (um)                      22.464 x 150.66   22.032 x 144.18   246.024 x 157.68  238.464 x 151.2
Core (um)                     21.384 x 149.58   20.952 x 143.1    243.864 x 153.36  236.304 x 146.88
Synthesized cells             9,270             7,469             85,340            80,827
Scan flops                    4,337             3,253             20,040            19,348
Placed cell area (um2)        2,324             1,807             14,445            13,727
Utilization after placement   72.6%             60.3%             62.9%             64.2%
WNS at SS (ps)                0 (+31 worst)     0 (+28.8 worst)   0 (+14 worst)     0 (+14.4 worst)
TNS at SS (ps)                0                 0                 0                 0
WNS after global route (ps)   +27               +27.9             +1.4              -0.5
Global route overflow         7 tracks          0                 56 tracks         48 tracks
Track usage                   44%               36%               24%               27%
Scan chains                   5 of 867 to 868   5 of 650 to 651   16 of 1,252 to    20 of 967 to 968
                                                                  1,253
Early sign-off                --                PARTIAL           --                PARTIAL
============================  ================  ================  ================  ================

The top's utilization counts the cells of both levels and the register files
over the top's core. The top's core was sized for 66% with 10% more cell area
for repair, the clock tree and hold, so placement leaves it at 64.2%. The
worst setup paths are the lane deskew into the aligner on the lane clock at
the top (+14.4 ps) and the clamps of the credit returns in the band
(+28.8 ps). Global routing here is a trial of the placed layouts, outside the
flow. The top's overflow is almost all horizontal on M6, in and beside the
macro rows' pin channels, where only M5 to M7 pass over the macros, and its
tightest area is at 98% of what detailed routing can fill.

Causes and fixes
----------------

The outline was still the one typed from the 32-path synthesis, whose cell
area was 17% larger. At 23 paths the band's core held 56.3% and failed the
floorplan check's 60 to 80%, and the top's core was larger than 66% needs.
The outline is now computed by the flow from each level's synthesis figures:
the cell area as synthesized, plus one 0.27 um site for each flop's scan twin
(taken from the kit's LEF), plus 10% for repair, the clock tree and hold, plus
the register files, at 66% of the core and 1.6:1. The floorplan stages run
again whenever either level's synthesized area changes.

The band's width is derived for 70% density and held within the 22 to 25 um
of its range. At 23 paths its cells would fill a band of 18.2 um at 70%, so
the width stops at the 22 um floor, 22.032 um on the 0.432 um grid, and the
band stands at 60.3%. The check's lower bound of 60% passes with 0.3 points to
spare.

The top's early sign-off could not run, because the band had only a slow
corner model, so the typical and fast views that sign-off reads were missing.
The band's timing model is now written at SS, TT and FF, each in its own
session with that corner's libraries alone, so the fast model keeps its own
clock-to-output (``clk_cfg`` to ``cfg_ack`` in 68 ps at FF and 97 ps at
TT, against 149 ps at SS), and from
the flow's constraints without ``set_driving_cell``, which the model would
otherwise count into every arc. CI builds all three views before the top's
early sign-off.

The early sign-off of both placed levels then passed every check that it
runs (lock, placement taps, sdc, constrained and exceptions, in all three
modes at SS, TT and FF), for the verdict SIGNOFF PARTIAL, so nothing in the
constraints needed a change. It notes that the power handshake pins of the
top and the band's outputs to the ports are timed by ``set_max_delay``
alone, with no port budget, as the constraints intend for these crossings.
The top's run took 17 minutes on four cores.

With the smaller outline the top met setup after placement at +14.4 ps, and
the band at +28.8 ps. The switched reset into the ports' reset synchronizers,
which missed by 3.4 ps when this netlist was placed on the old outline, now
meets by 21 ps on the smaller die.

Continuous integration
----------------------

``make ci`` from a clean checkout (commit eadd2c3, ``bash .ci/run``) took 50
minutes. It placed both levels to the same figures as above, and the layout
steps passed: the early sign-off of ``tl_aon`` (327 s, with both syntheses and
placements) and of the top (1,217 s, with the band's views) and the floorplan
check (30 s). Both function steps failed on the mutant check alone, which
judges the testbench: at ``tl_aon`` the unmutated design failed the workload
run as the mutant tool reads it (166 s), and at the top 20 of 30 mutants were
caught, 10 of 20 on control, against 85% and 70% (1,245 s). A second clean
run at commit 01d2ba1, with later testbench changes, took 52 minutes with the
same layout verdicts and figures. Its function steps failed on the mutant
check again: 25 of 30 caught at ``tl_aon`` (13 of 20 on control) and 20 of 30
at the top (11 of 20 on control).

Open
----

* The band is at 60.3%, under the planned 70%, because its width is held at
  the 22 um floor. A narrower band would reach 70% but leaves the planned
  range.
* No clock tree, hold repair or routing has been run, so the top's 66% with
  tree and hold is not measured, and hold is not judged.
* The grid was not analysed again on the smaller core, and the drop measured
  in ``first_placement`` is over the top's share.
* The early sign-off of the top is judged with ideal clocks and no parasitics.
