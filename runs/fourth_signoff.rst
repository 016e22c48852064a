Fourth full sign-off
====================

This run judges the design after three changes to its architecture: the
clamps moved out of ``tl_aon`` into always-on cells of the top, the adapter
links gained per-path ready bits with transmit admission against credit, and
the die became 240.192 x 150.12 um (1.6:1). Both levels were rebuilt from an
empty build folder by ``make signoff`` in a clean clone at commit 2490086,
and the sign-off command ran on each level with ``--record``.
The band's and the top's runs were started again by hand at commit 5886d6e
on the same layouts (see Restarted runs below). The changes are described in
*Barberry-TL design review*, section Review of the changes after freeze, and
in *Barberry-TL specification*.

Clamps at the parent
--------------------

The band's sign-off had wanted an input buffer at each of its 328 switched
inputs, which had to meet their clamps first. The clamps are now single kit
gates (AND2 with an active-low enable for a value of 0, OR2 for a value of 1)
in the top's always-on strips: the lane and scan outputs' clamps in the west
strip beside their port buffers, the clamps of the handshakes into the band
in a new strip of 30 sites along the band's east edge. The band drives three
enables, each spread by always-on buffers placed in its strip (16 buffers).
Every input of the band now has its buffer, and the band's electrical check
passed all 19 items on its first layout (``--only electrical``), so the tool
row left ``signoff/pending``.

Per-path flow control and the input paths
-----------------------------------------

Per-path admission added about 9,300 cells. Its lookup of the offered path's
room was written behind the adapter's path pins, which enter at the east
edge about 125 um from the TX buffers' ingress, and 97 um of that wire hung
on the pin because the placer pulled the port buffer towards its loads:

.. code-block:: text

   Startpoint: ad0_tx_path[2] (input port clocked by clk_tl)
   Endpoint: u_port0.u_tx.u_ingress.room_selected_q$_SDFF_PP0_
    370.00  700.01 v input external delay
     25.51  725.52 v ad0_tx_path[2] (in)
     49.52  775.04 v input62/Y (BUFx6f_ASAP7_75t_SL)
   ...       -25.13   slack (VIOLATED)          (global route)

The lookup now reads each path's room from registers settled in the cycle
before (with the room left after one more packet for a path whose first word
was taken in that cycle), so the pins see only a decode and one OR tree, and
placement puts every east input's port buffer back beside its pin (280
buffers). A first rewrite as a loop of overrides became a 23-stage priority
chain (-307 ps at global route) and was replaced by the decode form.

The receive credit pick's round robin found its lowest request with two
23-bit borrow chains, 28 gates deep, and missed the clock by 10 ps once the
setup repair stopped resizing every cell. It is now a prefix OR in five steps.

Threshold flavours after the clock tree
---------------------------------------

The rise of SLVT cells in the previous layout came from the setup repair
after the clock tree, which by default sizes every cell together for slack
and area once an endpoint fails: for 23 failing endpoints it swapped about
19,000 cells between flavours, and SLVT went from 4,182 to 10,776. A trial
that limited the repair to failing paths kept SLVT at about 5,400 but left
the top 8 to 10 ps short after the repair on extracted wires, so the default
stays (tools/README.rst). The SLVT share is 10.4% at the top and 9.5% over both levels (``make checks``).

Band setup after the shift pass
-------------------------------

The band's shift-mode hold repair padded the register port's input paths
into D pins, which do not capture while the chains shift, and cut the
functional setup slack from +75 ps to -30.5 ps (route check). The shift mode
of both levels now checks no hold into scan flops' D pins, with the reason in
the constraints and in *Barberry-TL specification*, section Modes. The
band's setup is then +70.3 ps in the flow.

Restarted runs
--------------

``make signoff`` at 2490086 started the top's run beside the band's and the
own checks, which all ran on the layouts that it built. The top's design
check failed at once:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 137 s
         fail bench/runs: 13 runs (at most 12)

The sign-off bench takes at most 12 runs, and the new run ``hol`` had made 13.
``design.json`` lists 12 again, and ``hol`` runs in CI and ``make signoff``
on its own (commit 5886d6e). Both levels' runs were then started again by
hand in the same clone and build folder, and also because the clone had no
copy of the locked limits beside it, so the first runs could not compare the
lock (``N/A lock``). The layouts, GDS and netlists are those that ``make
signoff`` built at 2490086; commit 5886d6e changes no input of the layout.

Results
-------

The band's run and the top's ended as follows:

.. code-block:: text

   SIGNOFF FAIL tl_aon (not signed off): 22 passed; failed: coverage, mutants,
     gatesim, constrained
   barberry_tl, at the time of this record: lock, size, placement, structure,
     design, grid, equiv, crossings, lvs, macros, power, electrical,
     parasitics, slack, corners, bench, routing, ir, rtl, drc and mutants
     passed; coverage (error) and gatesim failed on the testbench race below;
     the constraint, clock and levels checks were still running

Three faults account for the failures, and each is fixed at commit 73415c7,
which no sign-off run has judged yet:

- The testbench read each adapter's ``ad<n>_tx_path_ready`` bits at the
  clock edge at which the port's registers change them. In Verilator on the
  plain RTL its check that a first word is taken only with its path's bit at
  1 passed, but on the RTL as Yosys reads it (the mutant check's run without
  a mutant), in the coverage build and on the netlists the check saw the next
  cycle's bits and failed (``first word of path 1 taken while its
  tx_path_ready bit is 0``). The bits are now read mid-cycle, and the check
  follows the interface, which now states that ready counts the room of the
  cycle before: a first word is taken only in a cycle in which its path's
  bit is 1 or after one in which it was 1. The runs pass in Verilator on
  seeds 1 to 3, and the band's coverage and bench checks pass in CI at
  73415c7.
- In the band's shift mode the exception on scan flops' D pins left 37
  register-port inputs timed for setup without hold (``fail port_hold``);
  cutting setup as well left 82 handshake inputs with no timing at all. The
  register-port inputs are now held at 0 in the shift mode, which keeps the
  shift pass's hold repair off them: the band's setup is +70.8 ps in the
  flow with this constraint.
- The top's shift constraints kept the D-pin exception in this run; at
  73415c7 they are back as in the third run, since the top's shift pass had
  not hurt its functional setup.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third run (70ec5bc)
     - This run (2490086)
   * - Band sign-off
     - OPEN (tool item), setup +28.2 ps, hold +5.7 ps
     - FAIL (coverage, mutants, gatesim, constrained), setup +77.9 ps, hold +11.2 ps
   * - Top sign-off
     - OPEN (levels only), 28 checks pass
     - not signed off: coverage and gatesim fail on the testbench race, 21 other checks pass (run still going when recorded)
   * - Top setup at SS, hold at FF (extracted)
     - +33.9 ps, +9.5 ps
     - sign-off slack passes (63 of 63 items); route check +16.1 ps, +10.3 ps
   * - Flat timing, setup at SS, hold at FF
     - +30.0 ps, +9.9 ps (shift +245.1 ps, +9.9 ps)
     - +16.1 ps, +10.3 ps (shift +299.9 ps, +10.3 ps)
   * - Route check, top and band (setup, hold)
     - +30.0 / +10.0 ps, +26.1 / +8.2 ps
     - +16.1 / +10.3 ps, +69.9 / +10.8 ps
   * - Port-register offset, ``clk_tl``, SS and FF
     - 10.6 ps, 13.4 ps
     - 14.4 ps, 10.9 ps (bound 37)
   * - Top LVS, DRC
     - 0 of 102,093 nets open; 0 markers in 77 of 384 windows
     - LVS passes (7 of 7 items); DRC passes on one draw of windows
   * - Top IR drop, VDD_SW, VSS, VDD_AON
     - 0.52%, 0.58%, 0.21%
     - 0.56%, 0.56%, 0.21%
   * - Cells synthesized, both levels
     - 88,479
     - 98,385
   * - SLVT, top and both levels
     - 10.9%, 9.9%
     - 10.4%, 9.5%
   * - Utilization, top placed and final
     - 64.0%, 68.1%
     - 68.2%, 72.4% (over the check's 70%)
   * - Die
     - 238.572 x 151.2 um
     - 240.192 x 150.12 um (36,057.6 um2)
   * - Gate-level scan, reset, power-down
     - pass
     - pass (1,243 shifts; 34 outputs never unknown; 3,405 cycles off, 3,127 checks)
   * - Equivalence of both final netlists
     - pass
     - pass

What failed or went unchecked
-----------------------------

- Neither level is signed off, and the fixes above have not been judged by a
  sign-off run; the band's layout changes with its new shift constraint.
- ``make checks`` fails on the top's utilization (72.4%), which is listed in
  ``signoff/pending``, and its cycles check did not run behind that failure
  in ``make signoff``; run again with ``make -k checks``, it could not read
  the workload figure because the testbench was being rebuilt beside it, so
  the 65.00 cycles per packet come from the bench run ``workload`` alone.
  ``make signoff`` now passes ``-k`` to each step.
- The run ``framing`` fails as listed.
- The DRC ran on one draw of windows for each level.
- The top's setup margin, +16.1 ps in the route check, is under the 20 ps
  aimed at.
- ``runs/signoff.csv`` holds the band's figures of this run and still the
  top's of the third run, because the top's run had not written its record
  when this one was written.
- CI passed at commit 73415c7 in 68 minutes, 8 of 8 steps, with the fixed
  testbench and constraints: mutants and coverage of both levels, ``hol``,
  the route check (top +11.8 ps setup, +8.9 ps hold; band +70.5 ps, +10.8 ps),
  early sign-off of both placed levels, the floorplan check and equivalence.
