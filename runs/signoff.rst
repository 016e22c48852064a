First full sign-off
===================

Both levels were rebuilt from commit aee0691 (``make final views``) and
judged with ``signoff run signoff/LEVEL.toml -j 4``, the band first. These
are the first complete runs, all checks in the ``func``, ``pdown`` and
``shift`` modes at SS, TT and FF. The layout pictures are
``runs/final_barberry_tl.png`` and ``runs/final_tl_aon.png`` (``make
picture-LEVEL``, scaled down).

Layout figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``tl_aon``
     - ``barberry_tl``
     - Source
   * - Die (um)
     - 22.032 x 144.18
     - 238.572 x 151.2
     - floorplan
   * - Router violations after the ECO stage
     - 0
     - 0
     - ``make check-route``
   * - Setup WNS at SS, extracted (ps)
     - +26.9
     - +10.5
     - ``make check-route``
   * - Hold WNS at FF, extracted (ps)
     - +9.9
     - +5.9
     - ``make check-route``
   * - Utilization, cells of both levels and macros over the core
     - 59% (placed)
     - 64.1% placed, 68.0% final
     - ``make check-floorplan``, ``make checks``
   * - SLVT share of cells
     - 0.0%
     - 5.8% (5.2% both levels)
     - ``make checks``
   * - Port-register offset from the mean, SS and FF (ps)
     - 7.5 (``clk_cfg``)
     - 6.7 (``clk_tl``, bound 37)
     - ``make port-skew``

Flat timing across the hierarchy (``make flat-timing``, both final netlists
and SPEFs, the band under ``u_aon``) met every mode: setup +10.5 ps at SS and
hold +5.9 ps at FF in ``func`` and ``pdown``, and in ``shift`` setup
+221.1 ps and hold +5.9 ps. The port-register offsets are measured after the
clock tree (``5_cts``).

The band
--------

The band's first run (layout of aee0691) passed every check but two:

.. code-block:: text

   FAIL  sdc          26 of 29 items passed
         fail input_delay/func: cfg_addr[10], cfg_addr[11], cfg_addr[12] and 47 more:
         [-0.2851, 1.665] ns against the mean clock arrival at SS (min at most 0, max at least 1.9)
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 328 ports meet logic with no buffer or pad between
   ERROR record       runs/signoff.csv has no row for tl_aon

The band times its early register-port inputs from the clock's edge at its
pin, so that it pads its own hold. The second ``set_input_delay`` named no
reference pin, which moved the maximum's reference as well. Both now use the
mean-arrival reference, with a minimum of 50 ps plus the session's mean
latency, and the slack check passes on the same layout with the new
constraints. The port-buffer rule conflicts with the power intent at the 328
switched inputs, which must meet their clamps first, and stays open as a tool
item, with ``make check-upf`` standing in. A second run with ``--record``
judged the new constraints and wrote the band's row of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
   PASS  slack        57 of 57 items passed
   SIGNOFF OPEN tl_aon (not signed off): 25 passed; open: electrical;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack was +27.4 ps at SS and hold +9.9 ps at FF; IR drop, DRC, LVS,
crossings, equivalence, mutants (28 of 30 and 15 of 20), coverage and the
gate-level runs passed.

The top
-------

The top's run (``--record``) had not finished when this record was written:
placement, structure, design, grid, crossings, macros, bench, power,
coverage, IR (0.62% on VDD_SW, 0.77% on VSS, 0.21% on VDD_AON), routing,
electrical, parasitics, slack (63 of 63 items, every mode and corner) and
corners had passed, then the gate-level runs, and mutants, clocks,
constraints and the record were still running. Four checks had failed, DRC
with the same refusal of the band's GDS cell and 124 M4 markers of the top
cell (M4.W.3, M4.AUX.3, M4.S.1) between x 22.98 and 23.76 um and y 132 and
145.5 um, inside the band's outline, whose cause was not found:

.. code-block:: text

   FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the
                      database: tl_aon is not drawn as in its library
   FAIL  equiv        fail macros: 20 of 3893 macro inputs differ from the
                      synthesised netlist: u_aon/sw_scan_out_tl[0] ...
   FAIL  rtl          error registers: 103 of 19432 registers' next states are
                      undecided ... u_port0.u_rx.u_align.held_partial[0][0] ...

- The band's cell in the top's GDS holds the same 170,459 instances, shapes
  per layer and outline as the band's own GDS, compared in KLayout. The cause
  of the LVS refusal was not found in this pass.
- The ports' chain ends reach the band's ``sw_scan_out_tl`` pins, which the
  RTL ties to 0 until the chains are stitched after placement.
  ``[[inserted]]`` names top ports only.
- The undecided registers are 95 bits of ``rx_align``'s ``held_partial`` and
  a few flags of ``rx_header``, whose cones repair rebuilt. ``make equiv``
  proves both final netlists equal to their RTL (band about 10 s, top about
  40 s).

The early run on the placed top, in CI, also found no path for the two
register-clock bounds through the band's clamp and word pins, which the
timer applies on the routed netlist (``ln0_tx_data[0]`` and
``u_port0.u_path_copy.data[0]`` against 4 ns). The timer finds no path from
the clock object through the band's model, so the bounds now start at the
band's clock pin, where it finds both; with them the routed top meets setup
by 10.9 ps and hold by 18.6 ps at SS. The other items stand in
``signoff/pending`` with their causes.

Own checks
----------

All passed on the final layouts of aee0691: the route check of both levels,
the floorplan check, the power-intent check (328 switched pins, all meeting
their clamps first), SLVT share, utilization, cycles per port and direction
(65.00 on every port both ways), flat timing, port skew, equivalence of both
levels, and the gate-level scan shift (20 ``clk_tl`` and 5 ``clk_cfg``
chains, 1,168 shifts), reset and power-down simulations, with every bad case
refused.
