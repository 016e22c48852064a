Third full sign-off
===================

Both levels were rebuilt from an empty build folder (``make final views``,
commit 70ec5bc) and judged with ``signoff run signoff/LEVEL.toml -j 4
--record``, the band first, in the ``func``, ``pdown`` and ``shift`` modes at
SS, TT and FF. The second run (``runs/second_signoff.rst``) had left the top
with 1.7 ps of hold margin at FF. This run raises the margin and fixes two
faults of the Makefile that the empty build folder showed.

Hold margin of the ECO stage
----------------------------

The ECO stage repaired hold on extracted wires to a 2 ps margin, and
sign-off then read 1 to 3 ps less on both levels (top +2.8 ps in the flow
against +1.7 ps in sign-off, band +6.5 ps against +3.7 ps). The worst top
paths were the adapters' inputs into their ingress registers:

.. code-block:: text

   Startpoint: ad2_tx_pdf[3] (input port clocked by clk_tl)
   Endpoint: u_port2.u_tx.u_ingress.in_pdf_q[3]$_DFF_P_
              2.80   slack (MET)

The margin is now 8 ps on both levels. The band's functional pass inserted
223 hold buffers (89 before) and its shift pass 184, and the top's
functional pass 1,724 (none before). The flow's setup slack at SS stayed
positive, +28.2 ps in the band and +30.0 ps at the top.

Stale views in one make run
---------------------------

A rebuilt band left its timing models and the top's placement and clock tree
as they were, although its SPEF had changed: the band's SPEF, GDS, DEF and
netlist were named as by-products of the final stage with no recipe, so make
kept their old dates for the rest of the run, and a second ``make`` would
have been needed. They now have empty recipes, and the band's views and the
top's stages behind them follow in the same run. ``make checks`` on the empty
build folder also failed in the cycle check, because the testbench's Verilator
step wrote its log into a folder that nothing had made yet; the step now makes
it.

The band's port-buffer item, tried again
----------------------------------------

The band's electrical check still wants a buffer at each of its 328 switched
inputs, with sign-off 1.6d:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 328 ports meet logic with no buffer or pad between:
         sw0_cp_ack, sw0_fill_req, sw0_ln_cr_hopid[0], ... and 323 more

Each of these inputs must meet its clamp first, so the item stays in
``signoff/pending`` as a tool item and keeps both levels OPEN.

More DRC windows
----------------

The deck runs on a draw of 10 um windows in each run, 36 of the band's 45
and 77 of the top's 384. More draws were run with ``--only drc --seed N``:
seeds 2 and 3 on the band, and seeds 2 to 5 on the top, each with no marker
outside the stock rules. The command does not list which windows a draw
takes. The band's three draws are likely, but not shown, to cover all 45
windows. The top's five draws took 385 windows in all, some of them more than
once, and with independent draws about a third of its 384 windows are expected
never to have been drawn, so the top's DRC is still sampled.

Route check against sign-off
----------------------------

The second run's record noted that the route check read the band's setup at
+6.8 ps where sign-off read +28.2 ps. On this layout the route check reads
+26.1 ps and sign-off +28.2 ps. A session with only SS or only FF loaded gives
the same worst setup as the check's two-corner session (+26.1 ps) and a hold
within 0.3 ps of it (+7.9 ps at FF alone, +8.2 ps with both), so the two-corner
session is not the cause that the second record suspected. The cause of the
earlier gap was not examined further.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second run (8a39308)
     - This run (70ec5bc)
   * - Band sign-off
     - OPEN (tool item), setup +28.2 ps, hold +3.7 ps
     - OPEN (tool item), setup +28.2 ps, hold +5.7 ps
   * - Top sign-off
     - OPEN (levels only), 28 checks pass
     - OPEN (levels only), 28 checks pass
   * - Top setup at SS, hold at FF (extracted)
     - +24.9 ps, +1.7 ps
     - +33.9 ps, +9.5 ps (63 of 63 slack items)
   * - Flat timing, setup at SS, hold at FF
     - +20.7 ps, +2.3 ps (shift +241.9 ps, +2.3 ps)
     - +30.0 ps, +9.9 ps (shift +245.1 ps, +9.9 ps)
   * - Route check, top and band (setup, hold)
     - +20.7 / +2.8 ps, +6.8 / +6.5 ps
     - +30.0 / +10.0 ps, +26.1 / +8.2 ps
   * - Port-register offset, ``clk_tl``, SS and FF
     - 6.2 ps, 6.5 ps
     - 10.6 ps, 13.4 ps (bound 37)
   * - Top LVS, DRC
     - 0 of 100,762 nets open; 0 markers in 77 of 384 windows
     - 0 of 102,093 nets open; 0 markers in 77 of 384 windows
   * - Top IR drop, VDD_SW, VSS, VDD_AON
     - 0.69%, 0.65%, 0.24%
     - 0.52%, 0.58%, 0.21%
   * - Top cell area (standard cells)
     - 14,556 um2
     - 14,666 um2
   * - Utilization, top placed and final
     - 64.1%, 67.8%
     - 64.0%, 68.1%
   * - SLVT share, top, band, both
     - 7.7%, 0.0%, 7.0%
     - 10.9%, 0.0%, 9.9%
   * - Mutants caught, top (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The top's run ended as follows:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        63 of 63 items passed
         setup/func/SS 0.03389 ns, ad1_rx_ready to u_port1.u_rx.u_deliver.queue_count[2]
         hold/func/FF 0.009495 ns, u_port1.u_rx.u_deliver.ad_rx_data[24] to ...queue_word[3][4] (SI)
   PASS  electrical   19 of 19 items passed
   OPEN  levels       0 of 1 items passed
         fail tl_aon: build/signoff/tl_aon/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN barberry_tl (not signed off): 28 passed; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

The top's SLVT cells come from the setup repair after the clock tree (4,182
after placement, 10,776 after the tree, 10,763 at the end), and the share
stays far under its 25% bound. Why that repair swapped about 3,000 more cells
than in the second run was not examined. The mutant check left the same kind of survivors as before at
the top: a bit of the receive credit's share sum, an index bit of the receive
aligner, the status unit's ``loaded`` flag and the scheduler's start
condition.

The project's own checks (``make -k check-route check-floorplan checks
flat-timing port-skew check-extra-bad equiv gate``) all passed on these
layouts, and each refused its bad case: route check (0 router violations),
floorplan and chains, power intent, SLVT share, utilization, 65.00 cycles per
packet on every port both ways, flat timing, port skew, equivalence of both
final netlists with their RTL, and the gate-level scan shift (25 chains,
1,168 shifts, no error), reset (34 control outputs never unknown over
1,462 cycles) and power-down simulations (VDD_SW off for 3,406 cycles, 2,250
checks, no error, traffic resumed on every port). CI passed on a clean clone
of commit 70ec5bc in 57 minutes.
