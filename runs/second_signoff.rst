Second full sign-off
====================

Both levels were rebuilt from the checkout (``make final views``, commit
8a39308) and judged with ``signoff run signoff/LEVEL.toml -j 4 --record``,
the band first, in the ``func``, ``pdown`` and ``shift`` modes at SS, TT and
FF. The first full run (``runs/signoff.rst``) had left the top's LVS, DRC,
equiv and rtl checks failing. Those causes, and two more that the rebuilt
layouts showed, were found and fixed.

GDS merge by cell name
----------------------

The top's LVS refused the band's cell, and its DRC found 124 M4 markers
inside the band's outline:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database:
        tl_aon is not drawn as in its library
   error run: the connections were not traced, since the cells differ

Both levels' grids generate via cells with the same names, such as
``VIA_VIA45_1_2_58_58``, but the top's holds a 120 x 96 nm M4 pad that the
band's lacks. The GDS writer merges cells of one name, so the band's power
vias inside the top gained that pad. Its 96 nm height breaks M4.W.3 (a
vertical width may not be an even multiple of the minimum), and the merged
pads gave the bends and spacing markers. The two sampled DRC windows over the
band showed them; every band via column carried the pad. The final stage now
renames each level's via cells after the level (``tl_aon_VIA_*``,
``barberry_tl_VIA_*``, ``flow/gds_prefix.py``). The band's cell in the top's
GDS is then identical to the band's own GDS, and the top's LVS and DRC pass.

Early input budgets read before parasitics
------------------------------------------

The rebuilt band, placed and routed with the constraints that the first run
had judged, missed hold in sign-off:

.. code-block:: text

   FAIL  slack  53 of 57 items passed
     fail hold/func/FF: -0.002949 ns, cfg_addr[5] to g_port[3].u_status.st_index[3]
     fail removal/shift/FF: -0.005813 ns, rst_cfg_n to u_reset_sync/stage2

The register port's early budget counts from the mean clock arrival, which
the constraints measure as they are read. The ECO stage read them before any
parasitics, where the band's mean arrival at FF is 108.4 ps, while sign-off
reads them on extracted wires (135.5 ps), so the flow's budget was 27 ps
loose. The ECO stages, the final report and the route check now read the
constraints again after extraction. The ECO pass then saw the miss
(-1.7 ps in ``func``, -200.6 ps in ``shift``, where the scan inputs and the
reset count from the same budget), inserted 82 and 92 hold buffers, and the
band's slack check passed all 57 items.

Flat timing of the band's words
-------------------------------

Flat timing of the rebuilt top failed setup at SS by 37.8 ps on 11 endpoints,
all from the band's status-index registers to the ports' ``word_hold``
registers. The top bounds the paths through the band's clamp and word pins by
a register clock period, starting at the band's clock pin, where the band's
model starts them. With the band's netlist in place, that pin is hierarchical
and starts no path, so the lane clock's 740.7 ps bound applied. The bounds now
start at the clock as well as at the pin. Flat setup at SS was then
+13.8 ps on that layout, equal to the top's own, and the model-based top
still times the same paths against 4 ns.

Port buffer removed by repair
-----------------------------

An intermediate top, rebuilt with the constraints above, failed one item of
the electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ad2_rx_ready

Setup repair at placement had removed the port's buffer, one of 243 buffers
that it removed there. The placement stage now keeps the nets between the
ports and their buffers from repair (1,025 nets at the top, 510 in the
band). The new placement left 19 router violations for the ECO stage, where
the extraction added ahead of the repair refused the layout (6 faults); that
extraction now hands its result to the timer and only warns, and the ECO
stage cleared the violations as before.

Chain ends and undecided registers
----------------------------------

The equiv and rtl checks compared the band's ``sw_scan_out_tl`` pins, which
the RTL ties low, with the ports' chain ends. The band passes these pins only
to its clamped scan outputs, so ``[[inserted]]`` now holds them low for the
functional comparison, and 3,893 of 3,893 macro inputs match. On the rebuilt
top, the rtl check also proves all 19,432 registers' next states, where the
first run had left 103 undecided, so no ``[[retimed]]`` entry is needed (a
trial run without it passed both checks).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run (aee0691)
     - This run (8a39308)
   * - Band sign-off
     - OPEN (tool item)
     - OPEN (tool item), setup +28.2 ps, hold +3.7 ps
   * - Top LVS, DRC
     - gds/cells refused, 124 M4 markers
     - pass (0 of 100,762 nets open; 0 markers in 77 of 384 windows)
   * - Top equiv, rtl
     - 20 macro inputs differ, 103 registers undecided
     - pass
   * - Top setup at SS, hold at FF (extracted)
     - +10.5 ps, +5.9 ps
     - +24.9 ps, +1.7 ps (63 of 63 slack items)
   * - Flat timing, setup at SS, hold at FF
     - +10.5 ps, +5.9 ps
     - +20.7 ps, +2.3 ps (shift +241.9 ps, +2.3 ps)
   * - Port-register offset, ``clk_tl``
     - 6.7 ps
     - 6.2 ps at SS, 6.5 ps at FF (bound 37)
   * - Utilization, top placed and final
     - 64.1%, 68.0%
     - 64.1%, 67.8%
   * - SLVT share, both levels
     - 5.2%
     - 7.0% (top 7.7%, band 0.0%)

   * - Top IR drop, VDD_SW, VSS, VDD_AON
     - 0.62%, 0.77%, 0.21%
     - 0.69%, 0.65%, 0.24%

The top's run ended as follows:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  levels       0 of 1 items passed
         fail tl_aon: build/signoff/tl_aon/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN barberry_tl (not signed off): 28 passed; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

The band's run was OPEN on its port-buffer tool item alone, as before. DRC
ran on sampled windows, 77 of the top's 384 and 36 of the band's 45, and the
other windows were not checked. The mutant check caught 27 of 30 mutants
and 19 of 20 in control logic at the top, as in the first run.
The top's hold margin at FF is 1.7 ps in sign-off and 2.3 ps flat.

The route check reads the band's setup slack at SS as +6.8 ps, where
sign-off reads +28.2 ps. The worst path is a register-port input behind the
hold buffers that its early budget needs. A likely cause is the reference
register of the input budget, which the check's session picks with both
corners loaded and sign-off at each corner alone; this was not examined
further.

The project's own checks (``make -k check-route check-floorplan checks
flat-timing port-skew check-extra-bad equiv gate``) all passed on these
layouts, and each refused its bad case: route check (0 router violations,
figures below), floorplan and chains (20 ``clk_tl`` chains of 967 to 968 flops, 5 ``clk_cfg`` chains
of 650 to 651), power intent, SLVT share, utilization, 65.00 cycles per
packet on every port both ways, flat timing, port skew, equivalence of both
final netlists with their RTL, and the gate-level scan shift, reset and
power-down simulations (VDD_SW off for 3,406 cycles, 2,250 checks, no error).
The route check's figures there are top setup +20.7 ps and hold +2.8 ps,
band +6.8 ps and +6.5 ps.
