Sixth full sign-off
===================

This run is the release run. Both levels were rebuilt from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit
3b13598, with the locked limits beside the clone. The sign-off command judged
each level with the release bars: every check must pass, nothing may be
pending, and the main figures must match ``runs/signoff.csv``. The RTL and the
flow are those of the fifth run (11adb53).

Changes since the fifth run
---------------------------

- The testbench catches the three new survivors of the fifth run's draw
  (263f3d5, ``runs/mutants.rst``):

  - In ``workload`` the far end hunts once while the lanes carry
    maximum-size packets back to back. Every port must answer with the echo
    between two packets, 67 cycles from header to header (mutant 97).
  - In ``paths`` two paths starve together, and their starvation messages
    must take turns (mutant 105).
  - In ``latency`` the transmit latency of an idle port must be exactly 15
    cycles, which *Barberry-TL specification*, section Transmit latency, now
    derives (mutant 95).

- ``make signoff`` runs the band's sign-off before the top's, and takes
  ``SIGNOFF_FLAGS`` (``--record`` by default, or ``--release``) (1fd22c2).
  An earlier release attempt of the same design, whose commits are not in
  this history, started both levels together. The top's levels check then
  found no band report, although the band's run had passed long before.
- ``runs/signoff.csv`` holds the top's timing-audit figures: excepted and
  timed endpoints, exceptions and maximum delays (daf5765). The fifth run's
  time-out had left them out, and the release bars want every figure. A
  ``--record`` run of the four audit checks alone wrote them, on layouts equal
  to the fifth run's.
- The cycles check reads the lines that ``workload`` now writes about the
  far end's hunt (3b13598, below).

First attempt
-------------

The first ``make signoff SIGNOFF_FLAGS=--release`` ran at daf5765 in a clean
clone, 6,415 s in all. Both levels passed the release bars:

- band: 27 checks, record 17 of 17, in 911 s
- top: 30 checks, record 17 of 17, in 5,149 s

Twelve of the thirteen own steps passed. ``make checks`` failed on the
top's utilization (listed) and on the cycles check:

.. code-block:: text

   FAIL unparsed line: port 0: 1 requests of the far end's hunt answered, 67 cycles between the headers around an echo
   (the same for ports 1 to 3)
   worst 65.00 cycles per packet, target 65
   cycles check: 4 faults

The rates were 65.00 on every port and direction. The check fails on any
``port`` line that it cannot read, and the new hunt lines of ``workload``
were such lines. At 3b13598 the check knows those lines and skips them,
since the bench judges them itself. A misspelled rate line still fails it.
CI had not run the cycles check, so it had not seen this. It now runs it as
a step of its own.

Results
-------

At 3b13598, ``make signoff SIGNOFF_FLAGS=--release`` ran every step in
6,555 s. The band's sign-off ran first, then the top's beside the own
checks:

.. code-block:: text

   signoff step signoff-tl_aon passed after 1065 s
   SIGNOFF PASS tl_aon: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults
   signoff step checks FAILED after 9 s
   FAIL utilization 73.3% is outside 58% to 70%
   cycles check: passed
   signoff step signoff-barberry_tl passed after 5057 s
   PASS  sdc          30 of 30 items passed, 5039 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS barberry_tl: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   13 passed, 1 failed

Every own step passed except ``make checks``, which failed only on the top's
utilization (``signoff/pending``). Its power-intent, SLVT and cycles checks
passed.

The layouts are the same as the first attempt's. DEF, netlists and SPEF of
both levels are equal line for line apart from date lines. The GDS files are
equal record for record, except the date records: 1 BGNLIB and 87 BGNSTR in
the band's, and 1 and 270 in the top's. The figures below are also those of
the fifth run to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth run (11adb53)
     - This run (3b13598)
   * - Band sign-off
     - PASS, and PASS with ``--release``
     - PASS with ``--release`` (27 checks, record 17 of 17)
   * - Top sign-off
     - FAIL: clocks, sdc, constrained and exceptions ended on a time-out
     - PASS with ``--release`` (30 checks, record 17 of 17)
   * - Top setup at SS, hold at FF (sign-off)
     - +27.0 ps, +6.8 ps
     - +27.0 ps, +6.8 ps
   * - Band setup at SS, hold at FF (sign-off)
     - +77.7 ps, +10.7 ps
     - +77.7 ps, +10.7 ps
   * - Route check, top, setup at SS and hold at FF
     - +23.8 ps, +8.2 ps
     - +23.8 ps, +8.2 ps
   * - Flat timing, setup at SS, hold at FF (shift: setup, hold)
     - +26.0 ps, +8.2 ps (+299.5, +8.2)
     - +26.0 ps, +8.2 ps (+299.5, +8.2)
   * - Port registers off the mean arrival, ``clk_tl`` SS and FF
     - 9.0 ps, 10.0 ps
     - 9.0 ps, 10.0 ps
   * - SLVT share, top and both levels
     - 7.6%, 6.9%
     - 7.6%, 6.9%
   * - Utilization of the top's core, final
     - 73.3%
     - 73.3%
   * - Top mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 20 of 20
   * - Band mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Top DRC draws, windows expected undrawn
     - twelve, 7%
     - fourteen, 4.4%
   * - Own steps passing
     - 12 of 13
     - 13 of 14 (utilization)

The power-down simulation on the final netlists of both levels ran 3,405 cycles
with VDD_SW off and made 3,260 checks with no error, and traffic resumed on
every port. The gate-level scan shifted all 25 chains 1,260 times. The reset
simulation checked 34 control outputs over 1,462 cycles, and none was ever
unknown. The power-intent check found 328 of 328 crossings clamped.

The top's draw of mutants left only 14, the status load that was traced
before as free of any effect at the pins. The new checks caught 95
(``latency``), 97 (``workload``) and 105 (``paths``). The band's draw left
1, 18, 91 and 94, the same lines as before. The top's timing audit, which
ended on the time-out in the fifth run, finished 5,039 s into the top's run.
``make handoff`` in the same clone passed its abstract check: 1,210 signal
pins, and 2, 6 and 7 ports of VDD_AON, VDD_SW and VSS on M8 and M9. It
refused the tool's own abstract.

DRC draws
---------

The top's DRC samples 80 of its 400 windows in each draw. Seeds 2 to 14 ran
on the first attempt's layout, whose DEF and GDS equal this run's. Each ran
as ``signoff run signoff/barberry_tl.toml --only drc --seed N`` with its own
output folder (the command of ``make drc-draw-N``), two at a time beside the
sign-off runs. Every draw passed, with no marker outside the rules that stock
blocks break. For seeds 2 to 12 the count of stock markers equals the count that the
fifth run's record gives for the same seed, which shows again that the
layouts are the same.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Seed
     - Time
     - Stock markers, not judged
   * - sign-off run
     - with the run
     - 156,770 in 16 rules
   * - 2
     - 1,061 s
     - 151,112 in 16 rules
   * - 3
     - 1,083 s
     - 158,705 in 14 rules
   * - 4
     - 1,041 s
     - 156,190 in 16 rules
   * - 5
     - 990 s
     - 153,539 in 16 rules
   * - 6
     - 1,178 s
     - 160,203 in 16 rules
   * - 7
     - 1,160 s
     - 158,942 in 16 rules
   * - 8
     - 1,143 s
     - 154,945 in 16 rules
   * - 9
     - 1,216 s
     - 161,729 in 15 rules
   * - 10
     - 1,150 s
     - 157,442 in 16 rules
   * - 11
     - 1,098 s
     - 156,351 in 16 rules
   * - 12
     - 1,084 s
     - 155,676 in 16 rules
   * - 13
     - 1,061 s
     - 152,324 in 16 rules
   * - 14
     - 1,121 s
     - 159,372 in 16 rules

If each draw takes 80 windows at random, fourteen draws leave about 0.8^14,
or 4.4%, of the windows expected never to have been drawn. The aim was under
5%.

Simulation
----------

At daf5765, whose RTL and testbench equal 3b13598's, all fourteen testbench
runs pass on seeds 1 to 3 in Verilator and in the four-state simulator (42
runs each). ``latency`` gives 15 cycles of transmit latency on every packet,
and ``workload`` gives 67 cycles around every echo.

CI
--

CI passed at daf5765 on a clean clone with ``CI=true`` and an empty
``HOME``: 8 of 8 steps in 2,350 s. CI passed again at 3f2a31e, which adds the cycles check as a
step of its own: 9 of 9 steps in 2,823 s.

What failed or went unchecked
-----------------------------

- The top's utilization is 73.3% final and 69.0% placed, over the check's
  70%, with the die fixed at the specification's outline
  (``signoff/pending``).
- The DRC sample leaves about 4.4% of the top's windows expected undrawn. The
  command does not say which windows a draw takes.
- Mutant 14 of the top and 1, 18, 91 and 94 of the band survive, within the
  bars. Each was traced as free of any effect at the pins
  (``runs/mutants.rst``).
- Paths through the register files are timed by their typical-only views.
