Fifth full sign-off
===================

This run judges the release candidate: the RTL with the framing hunt, the
testbench fixes made since the fourth run and the shift constraints of
73415c7. Both levels were rebuilt from an empty build folder by ``make
signoff`` in a clean clone at commit 11adb53, with the locked limits beside
the clone, and the sign-off command ran on each level with ``--record``.

Changes since the fourth run
----------------------------

The framing hunt (run record ``framing_hunt``) is in the RTL: a hunting
receiver locks only on the partner's echo of its own 11-bit value followed by
a header that passes. It adds 1,876 cells at the top (93,043 against
91,167), and the band is unchanged. The run ``framing`` passes and runs in CI
and ``make signoff`` beside ``hol``, since the sign-off bench holds twelve
runs.

The testbench changed in four places, none of them in the design:

- Output HopIDs of path generations 4 and above were wider than 11 bits, which
  Verilator wrapped and the four-state simulator did not (``config_race``).
- The power-down drain bound is 71 cycles, not 65: the read stage picks the
  next packet while up to 6 cycles of the packet before are still queued, so
  a maximum-size packet picked in the cycle before stop ends up to 71 cycles
  after it. The specification states the new figure.
- The run ``power`` now powers down in the middle of a maximum-size packet on
  each port in turn and checks that ``pwr_sw_ack`` waits for every port to
  finish its packet and follows the last lane word within 8 ``clk_cfg``
  edges. It catches the top's surviving mutant 27 (an idle clamp's enable
  stuck at 1) on a scratch copy of the RTL, on port 0 and on port 3.
- The skew run's partner ended its lossy window only on a mark sent in a
  later cycle than the flip of the lane skew (below).

Skew run on the band's final netlist
------------------------------------

A ``--release`` run of the band on the layouts of this commit's RTL, before
the last testbench change, failed one gate-level item on every start:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1822 s
         fail final/test=skew,period_clock=clk_cfg: fails from seed1, seed2,
         seed3, ones: BENCH ERROR cycle 6518: port 3 has hunted with value
         0x2e6 for 600 cycles

The port had locked at cycle 5960, 43 cycles into its hunt, on the partner's
echo of 0x2e6. The run had flipped port 3's lane skew at cycle 5904, the cycle
of a mark, and the partner counts only marks of a later cycle as the end of
the damaged window, so it ignored the echo and still expected the hunt to go
on. Whether the run's flip or the partner's mark comes first in that cycle is
a race between two processes at one clock edge. With the band's netlist in
place the run came first, the mark carried the new skew, and the port
realigned on it. The partner now ends the window on a mark of the flip's own
cycle as well, which is right in either order. The skew run passes on the
band's final netlist from the four starts, all twelve runs pass on it from
three starts, and the fourteen runs pass in Verilator on seeds 1 to 3.

Results
-------

``make signoff`` ran every step, the band's sign-off and the top's beside
the own checks:

.. code-block:: text

   signoff step signoff-tl_aon passed after 2071 s
   SIGNOFF PASS tl_aon: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   signoff step signoff-barberry_tl FAILED after 10969 s
   SIGNOFF FAIL barberry_tl (not signed off): 25 passed; failed: clocks, sdc,
     constrained, exceptions; not applicable: frozen, antenna, rebuilt,
     faults, record
   signoff step checks FAILED after 27 s
   FAIL utilization 73.3% is outside 58% to 70%

The top's four failed checks share one error:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 10943 s
         error run: openroad had not finished after 60 minutes (patience = 3
         triples every time-out); see
         build/signoff/barberry_tl/timing/func/SS/audit.log

The timing audit of the functional mode at SS is a single-threaded session
that the clocks, sdc, constrained and exceptions checks all read. It started
48 minutes into the run and was stopped at its 60-minute time-out. In the
fourth run the same audit finished inside that time, and clocks, sdc and
exceptions passed. This time the machine ran CI, two streams of DRC draws
and the band's and the top's ``--release`` runs beside it, with a load
average of 13 to 18 on 15 cores. The configuration of the top now sets
``patience = 3``. The four checks were not run again: a run of them alone
takes over an hour, which this session did not have.

Every other own step passed: ``hol`` and ``framing``, the route check, the
floorplan check, flat timing, port skew, the own checks' refusal of their bad
cases, equivalence of both netlists, and the gate-level scan, reset and
power-down simulations. ``make checks`` fails only on the top's utilization,
which ``signoff/pending`` lists, and its other checks (power intent, SLVT,
cycles per port) passed behind it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth run (2490086, 5886d6e)
     - This run (11adb53)
   * - Band sign-off
     - FAIL (coverage, mutants, gatesim, constrained)
     - PASS, and PASS with ``--release``
   * - Top sign-off
     - not signed off (coverage and gatesim on a testbench race)
     - FAIL: 25 checks pass; clocks, sdc, constrained and exceptions end on a time-out
   * - Band setup at SS, hold at FF (sign-off)
     - +77.9 ps, +11.2 ps
     - +77.7 ps, +10.7 ps
   * - Top setup at SS, hold at FF (sign-off)
     - slack passes (63 of 63 items)
     - +27.0 ps, +6.8 ps (63 of 63 items)
   * - Top, route check (setup at SS, hold at FF)
     - +16.1 ps, +10.3 ps
     - +23.8 ps, +8.2 ps
   * - Flat timing, setup at SS, hold at FF
     - +16.1 ps, +10.3 ps (shift +299.9 ps, +10.3 ps)
     - +26.0 ps, +8.2 ps (shift +299.5 ps, +8.2 ps)
   * - Port-register offset, ``clk_tl``, SS and FF
     - 14.4 ps, 10.9 ps
     - 9.0 ps, 10.0 ps (bound 37)
   * - Mutants caught, band (all, control)
     - 28 of 30, 15 of 20 (CI at 73415c7)
     - 28 of 30, 18 of 20
   * - Mutants caught, top (all, control)
     - 27 of 30, 19 of 20 (CI at 73415c7)
     - 29 of 30, 17 of 20
   * - Band line and branch coverage
     - 98.3%, 98.4%
     - 98.3%, 98.4%
   * - Top IR drop, VDD_SW, VSS, VDD_AON
     - 0.56%, 0.56%, 0.21%
     - 0.63%, 0.75%, 0.26%
   * - Cells synthesized, both levels
     - 98,385
     - 100,261 (top 93,043, band 7,218)
   * - SLVT, top and both levels
     - 10.4%, 9.5%
     - 7.6%, 6.9%
   * - Utilization, top placed and final
     - 68.2%, 72.4%
     - 69.0%, 73.3% (over the check's 70%)
   * - Gate-level scan, reset, power-down
     - pass
     - pass (1,260 shifts; 34 outputs never unknown; 3,405 cycles off, 3,260 checks)
   * - Equivalence of both final netlists
     - pass
     - pass

The top's setup margin is +23.8 ps in the route check against +16.1 ps in
the fourth run, with the same flow and the framing hunt added, and the SLVT
share fell from 10.4% to 7.6%. The two runs' worst paths were not compared,
so the cause of the gain is not known.

The hand-off (``make handoff``) was built in the same clone after the
layouts: the abstract check passed (1,210 signal pins; 2, 6 and 7 ports of
VDD_AON, VDD_SW and VSS on M8 and M9) and refused the tool's own abstract,
and the top's models were written at SS, TT and FF.

DRC draws
---------

The top's DRC runs on 80 of its 400 windows in each draw. Besides the
sign-off run's draw, seeds 2 to 12 were run on the same layout with ``make
drc-draw-N`` (``signoff run --only drc --seed N``) from the build folder in
which the layouts of this commit's RTL were first built. That folder's DEF
files equal those of the clean clone, line for line past their headers, and
its GDS differ from the clone's only in their time stamps. Every draw passed
with no marker outside the rules that stock blocks break:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Seed
     - Time
     - Stock markers, not judged
   * - sign-off run
     - 7,509 s (with the run)
     - 156,770
   * - 2
     - 1,590 s
     - 151,112 in 16 rules
   * - 3
     - 2,190 s
     - 158,705 in 14 rules
   * - 4
     - 2,572 s
     - 156,190 in 16 rules
   * - 5
     - 2,669 s
     - 153,539 in 16 rules
   * - 6
     - 2,804 s
     - 160,203 in 16 rules
   * - 7
     - 2,517 s
     - 158,942 in 16 rules
   * - 8
     - 2,445 s
     - 154,945 in 16 rules
   * - 9
     - 2,681 s
     - 161,729 in 15 rules
   * - 10
     - 2,736 s
     - 157,442 in 16 rules
   * - 11
     - 2,124 s
     - 156,351 in 16 rules
   * - 12
     - 2,143 s
     - 155,676 in 16 rules

The command does not list which windows a draw takes. Taking each draw as 80
windows chosen at random, twelve draws leave about 0.8^12, or 7%, of the
windows expected never to have been drawn. Fourteen draws would bring that
under 5%.

Release run
-----------

The band's ``--release`` run was made on the same layouts from a clean clone
of the commit that records the band's figures (b227a3c), and passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tl_aon: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults

An earlier ``--release`` run of the band, made before ``make signoff`` had
written the band's figures, failed its record check on the fourth run's
figures and found the skew run's failure above. The top's ``--release`` run
was started from the same clean clone with the band's passing run in place.
It passed every check up to routing, and was then stopped: its functional
audit at SS had run 37 minutes and written about half of what the fourth
run's audit wrote in 53 minutes, and its clone predates the longer time-out,
so it was heading for the same error. ``v1.0`` is not tagged.

What failed or went unchecked
-----------------------------

- The top is not signed off: clocks, sdc, constrained and exceptions ended on
  the time-out of one timing audit and were not run again.
- The top's utilization, 73.3% final and 69.0% placed, is over the check's
  70% (``signoff/pending``).
- The top's DRC ran on twelve draws, about 7% of windows expected undrawn,
  against 5% aimed at.
- The top's draw of mutants left three new survivors in control logic (95,
  97 and 105) without a better test (``runs/mutants.rst``).
- The top's ``--release`` run was stopped before its timing checks, and
  ``v1.0`` is not tagged.
- CI passed at 11adb53 on a clean clone with ``CI=true`` and an empty
  ``HOME``: 8 of 8 steps in 4,693 s (function checks and mutants of both
  levels, ``hol`` and ``framing``, the route check, early sign-off of both
  placed levels, the floorplan check and equivalence).
