First routed layouts
====================

These runs took both levels from placement through the clock tree, global
and detailed routing, the ECO passes and the final stage for the first time.
Each trial ran the whole flow of the top from synthesis in a build folder of
its own (``make route`` or ``make final`` with ``BUILD``), four threads a
run. Timing is at SS for setup and FF for hold, on the estimate up to global
route and on extracted wires after detailed routing. Overflow counts the gcell
edges over their adjusted capacity after global routing. The band routed
clean with setup and hold met in every trial (after its ECO, setup +18.3 ps,
hold +9.5 ps in trial 1) and is not repeated below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 11 12 10 12 10 23

   * - Trial
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Change before it
   * - 1
     - 5_grt
     - -122.8
     - -27,288
     - -191.5
     - 25 edges
     - 3,643
     - first pass of the new stages
   * - 2
     - 5_grt
     - 0
     - 0
     - +10.1
     - 55 edges
     - 3,670
     - constraints, RTL and placement margin (below)
   * - 3
     - 5_grt
     - 0
     - 0
     - +5.8
     - 215 edges
     - 3,945
     - 2.16 um macro halo, channels at 50% density
   * - 4
     - 6_eco
     - 0 (+11.8)
     - 0
     - +2.7
     - 35 edges
     - 28, then 0
     - pin columns between M5 tracks, M6 straps moved

Setup after the clock tree
--------------------------

Trial 1 missed setup by up to 123 ps once the clocks were propagated. Two
causes held most of the 27 ns of TNS:

- The band's clamp outputs (``ln<n>_tx_*``, ``ln<n>_cr_*``, ``scan_out_tl``)
  read 545 ps from ``clk_cfg`` at the band's pin against a bound of one lane
  period less the 296 ps output budget. The band's timing model folds its own
  clock tree into every arc from ``clk_cfg``. These arcs carry only the clamp
  enable, which switches while the lanes already sit at the clamp values, and
  the copy and status words, which are set a full ``clk_cfg`` cycle ahead of
  their request. Both now take a bound of one ``clk_cfg`` period.
- ``ad<n>_rx_ready`` ran through four levels of select logic to the 56 bits
  of the receive output register (-56 ps, 316 ps of logic and buffers), and
  ``ad<n>_tx_valid`` reached the input clock gate's enable against the gate's
  early clock (-28 ps). ``rx_deliver`` now chooses the next word without
  ready, which only enables the load, and ``tx_ingress`` loads its input
  register every cycle.

The remaining internal misses (``rx_align``, ``rx_credit``, ``rx_header``,
down to -52 ps) had met at placement by 14 ps and lost 15 to 40 ps to the
derated skew of a 330 ps tree. Placement now repairs with a 37 ps margin.
Hold at FF missed by 191 ps at the band's register-port inputs, which the top
could not pad behind its kept always-on buffers. The band now times its early
inputs from the clock's edge at its pin, 50 ps ahead, and pads them itself.

Trial 2 then met setup and hold through global route (WNS 0, hold +10.1 ps).

Router violations at the register files
---------------------------------------

Trials 1 and 2 ended detailed routing with about 3,650 violations, 92% of them
on M4, all within 3 um of ten of the 24 register files:

.. code-block:: text

   Violations left: 1833 Metal Spacing on M4, 514 Lef58SpacingEndOfLine on M4,
   449 Lef58EolKeepOut on M4, 398 Short on M4, 190 Corner Spacing on M4, ...
     29 at ( 205.79 118.08 ) - ( 205.90 119.40 ): pins or wires hemmed in by
        obstructions or supply wires

Trial 3 widened the halo and thinned the cells in each pair's channel. Global
routing overflowed more (215 edges) and the count rose to 3,945, so the
change was taken back. The violations sat at the pin edge itself, between the
pins and the macro's M4 obstruction 0.1 um inside it. Each file's 212 pins
stand in one column, 0.144 um apart. The files with over 300 violations had
that column within 4 nm of an M5 track, and those with under 10 had it 12 to
32 nm off a track. Trial 4 placed every file where its column lies midway
between two M5 tracks. The count fell to 28.

Ten of the 28 were M6 shorts to VSS where a ground strap crossed the band's
register-port pins at its top edge, and the M6 straps now start 1 um higher.
The rest were M4 spacing faults at pins that stand 24 nm from the file's own
supply bar. The ECO stage now takes the wires off each net that the router's
check still flags and routes it again, and trial 4 ended with none. Its ECO
left setup +11.8 ps and hold +2.7 ps on extracted wires.

The flat timing check then found the resets' removal checks 38 ps short in
shift mode, which the flow's functional constraints do not time. A second ECO
pass (``6_hold``) repairs with shift mode's constraints. Its first run read
setup 488 ps short, from the band's switched reset through the test-mode
reset bypass, because the band's model keeps only its register-clock arc to
``sw_rst_n``. In test mode the power controller holds ``sw_rst_n`` at 1 and
the stop requests at 0, and the shift constraints now set these constants on
the band's pins.

Not checked here
----------------

These trials ran the project's own stage reports and the router's checker.
The sign-off runs of the final layouts are recorded in ``runs/signoff.rst``.
