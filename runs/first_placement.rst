First placement of both levels
==============================

Both levels were placed at full size from their first synthesized netlists
(``make place``), on the floorplan of ``flow/outline.tcl``. Timing is the
placement estimate at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints; the top times the band by the band's own placed model.

.. image:: first_placement_barberry_tl.png

The band sits at the west edge behind the always-on strip, and the register
files stand in mirrored pairs flush with the north and south edges, TX pairs
west of RX pairs.

Results
-------

=========================  ================  ================
Figure                     ``tl_aon``        ``barberry_tl``
=========================  ================  ================
Die (um)                   22.464 x 150.66   246.024 x 157.68
Core (um)                  21.384 x 149.58   243.864 x 153.36
Synthesized cells          9,270             85,340
Scan flops                 4,337             20,040
Utilization                72.6%             62.9%
WNS at SS (ps)             0 (+31 worst)     0 (+14 worst)
TNS at SS (ps)             0                 0
WNS after global route     +27               +1.4
Global route overflow      7 tracks          56 tracks
Track usage                44%               24%
Scan chains                5 of 867 to 868   16 of 1,252 to 1,253
=========================  ================  ================

The top's utilization counts the cells of both levels and the register files
over the top's core, as the plan defines it. Every edge that global routing
overflows still has free tracks. The top's overflow sits over the south macro
row, where only M5 and M6 cross the macros; the band's is on M3 and M5.

Causes and fixes
----------------

The first placement of the band missed by 98 ps on the clamped scan outputs:
the chains' ends entered the band in each port's quarter of its east edge and
crossed up to 115 um inside the band to the scan pins at the south end. The
band's ``sw_scan_out_tl`` pins moved beside the scan outputs, so the switched
side carries that wire on the lane clock's larger share, and the band met
timing.

The top then missed by 356 ps from the band's ``sw_rst_n`` to the adapters'
ready outputs and the ports' reset synchronizers. Synthesis shares one gate
for ``rst_tl_n & sw_rst_n`` across the four ports, and with ``rst_tl_n`` on
the east edge that gate sat at the east edge, so the switched reset crossed
the die twice. ``rst_tl_n`` moved to the west edge beside the band's
``sw_rst_n`` pin, which took 190 ps off the path. The rest lay through the
reset synchronizers' test bypass, which synthesis had merged with a hazard
cover so that the timer still saw it with ``test_mode`` at 0; the functional
constraints now cut the raw resets' setup paths through the synchronizers'
outputs, and the paths that remain meet with 107 ps to spare.

Setup repair after legalization took the lane clock from -50 ps to +14 ps,
with no growth in cell area. Timing-driven placement had also put a switched
inverter between ``scan_en`` and the band before the strip buffers were made;
the ports are now buffered before the first placement, and the floorplan check
traces every band pin to its port. As the specification's floorplan asks, the
strip holds the buffers of every west-edge pin and of the register port, 596
in all, the lane inputs' buffers among them.

Power grid
----------

A first static analysis of VDD_SW on the placed top, at the slow corner's
0.63 V with 0.2 input and 0.15 global activity (368 mW, half of it in the
register files' clock pins, and without sign-off's 2.5 mW a macro), fed from
the six VDD_SW bumps as 16 um sources:

==========================================  ==========  ==========
Grid                                        Average     Worst
==========================================  ==========  ==========
M8 and M9 at 1.6 um on an 8 um pitch        24.0 mV     89.1 mV
M8 and M9 at 2.0 um on a 6 um pitch         13.8 mV     76.0 mV
the same, fed over every M9 strap           2.5 mV      60.4 mV
M5 straps at 0.312 um in place of 0.12 um   12.1 mV     39.4 mV
the same, fed over every M9 strap           1.6 mV      21.5 mV
==========================================  ==========  ==========

Most of the average drop is spread from the sparse bumps across M8 and M9,
so those straps were widened to the layers' 2 um limit. The worst drop stayed
nearly the same when every M9 strap was fed, so it was local: it sat among the
read data registers at the north end of a south-row pin channel (x = 153 um,
y = 34 um). The currents there showed the M5 straps and their single
two-cut vias to M6 carrying each channel's rails, so the M5 straps were
widened from 0.12 to 0.312 um, which took the local part from 60 to 22 mV.
The band, at 4 mW and fed over its own M5 pins, drops 0.10% on VDD_AON.

Open
----

* Each lane-clock chain holds 1,253 flops against the plan's limit of about
  1,000. The ports hold 20,040 flops, and the sixteen ``scan_in_tl`` chains
  cannot carry them within the limit; the floorplan check fails on it.
* The core is 243.9 x 153.4 um against the plan's first estimate of 215 x
  134 um, because the synthesized cell area of both levels (about 16,300 um2
  with scan twins) exceeds the plan's 12,300 um2.
* No clock tree, hold repair or routing has been run. The grid's drop above
  rests on guessed activity and has no sign-off power behind it; at 6.3% worst
  and 1.9% average on VDD_SW it is well over the top's 2.1% share, with only
  six VDD_SW bumps on the 50 um grid.
