Seventh full sign-off
=====================

This run signs off the port fixes after release 1.0. Both levels were rebuilt
from an empty build folder by ``make signoff`` in a clean clone at commit
7f0f6c7, with the locked limits beside the clone, and the sign-off command
renewed ``runs/signoff.csv`` (``--record``), since the design changed.

Changes since the sixth run
---------------------------

Release 1.0 broke rules of its own specification in five cases, found by
directed cases against the RTL, and ``make signoff`` judged port skew on the
wrong stage. Each RTL change has a testbench run or check that fails on the
release RTL and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fault
     - Cause and fix
     - Check
   * - A path given another index's output HopID took that index's late
       sync, and the partner dropped packets for credit
     - A grant carries no sent count, but every matching path took it.
       An unsynced path now takes a sync only once the port has settled, 255
       cycles after a path last turned invalid. A path set with another valid
       path's HopID unsyncs that path, and a grant matching two paths updates
       neither (cacb6c9, d5e6603, ab7aab8).
     - ``hopid_move`` (CI), Murphi run ``credit_move`` and its two broken
       variants
   * - Paths set valid while their adapters offered packets each kept one
       packet in the TX buffer, and seven of them stopped the port
     - A first word let in as a packet of an invalid path is now dropped
       even if the path is valid at its lookup (b26b7e3).
     - ``unsynced_fill`` (CI), ``tx_drop_invalid`` exact
   * - A count message loaded as a descriptor was taken carried S one short
     - It now stays ahead of every later packet (bb5e096).
     - the link partner's S check on every count message
   * - A path just synced with credit got a count message with request 0
     - Starvation, the request timer, the pending bit and the load now
       follow the current sync state (bb5e096).
     - see below
   * - The lanes kept the cut word for a cycle after ``rst_tl_n`` fell
     - The lane data register is reset (066414d).
     - idle-byte check at the lane pins, a reset inside a 256-byte packet
       in ``reset_tl``
   * - A reset during a status answer could change ``st_data`` under the
       band's capture
     - The status word has no reset and changes only at a load (46e684c).
     - ``st_data`` hold assertion (RTL builds only), reset swept over a
       status read in ``reset_tl``, 13 of 17 points fail on the release RTL
   * - ``make signoff`` judged port skew after the clock tree, on wires
       estimated from placement
     - ``SKEW_STAGE`` is ``6_final`` by default, with the extracted SPEF
       (f86142a).
     - ``make port-skew`` in this run

The count-message fixes (faults 3 and 4) have no directed run in this
commit. The link partner checks the S of every count message in every run,
which the release RTL passed, so fault 3 needs a case that reaches its cycle
alignment. Directed runs for both are open.

The fixes cost cells. Synthesis of the top went from 93,068 cells to 96,780,
of which about 620 are the settle timer and the two-path match, about 2,270
the compare of a newly set path's output HopID with the other entries, and the
rest the admission and count-message changes. A first version that compared
every pair of entries for a shared HopID cost about 16,000 cells at 23 paths
a port and was replaced before any layout.

Results
-------

``make signoff`` at 7f0f6c7 built both levels in about 30 minutes and then
ran the band's sign-off, and the top's beside the own checks:

.. code-block:: text

   signoff step signoff-tl_aon passed after 1783 s
   SIGNOFF PASS tl_aon: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   signoff step check-floorplan FAILED after 38 s
   FAIL utilization 70.1% is outside 58% to 70%
   signoff step checks FAILED after 15 s
   FAIL utilization 74.5% is outside 58% to 70%

Both failed steps failed on the top's utilization alone, which
``signoff/pending`` lists. The placed figure rose from 69.0% to 70.1% and
crossed the floorplan check's range too, which failed CI at 7f0f6c7 on that
step (4,824 s, every other step passed). At d15d3e9 the floorplan check
reports a utilization that the pending list names as open, as the route check
does for its items, and still fails its bad layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sixth run (3b13598)
     - This run (7f0f6c7)
   * - Band sign-off
     - PASS with ``--release``
     - PASS (26 checks, record renewed)
   * - Band setup at SS, hold at FF (sign-off)
     - +77.7 ps, +10.7 ps
     - +77.7 ps, +10.7 ps
   * - Route check, top, setup at SS and hold at FF
     - +23.8 ps, +8.2 ps
     - +6.8 ps, +9.9 ps
   * - Route check, band
     - +70.5 ps, +10.8 ps
     - +70.5 ps, +10.8 ps
   * - Flat timing, setup at SS, hold at FF (shift: setup, hold)
     - +26.0 ps, +8.2 ps (+299.5, +8.2)
     - +10.5 ps, +9.9 ps (+297.5, +9.9)
   * - Port registers off the mean arrival, ``clk_tl`` SS and FF
     - 9.0 ps, 10.0 ps (after the clock tree, estimated wires)
     - 9.1 ps, 7.1 ps (routed, extracted)
   * - Port registers off the mean arrival, ``clk_cfg`` SS and FF
     - --
     - 8.4 ps, 4.9 ps (bound 200 ps)
   * - SLVT share, top and both levels
     - 7.6%, 6.9%
     - 13.2%, 12.1%
   * - Utilization of the top's core, placed and final
     - 69.0%, 73.3%
     - 70.1%, 74.5% (listed)
   * - Cells synthesized, top and band
     - 93,043, 7,218
     - 96,780, 7,218
   * - Band mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 1, 18, 91, 94)

The power-down simulation on the final netlists ran 3,405 cycles with VDD_SW
off and made 3,260 checks with no error. The gate-level scan shifted all 25
chains 1,276 times. The reset simulation checked 34 control outputs over 1,462
cycles, none ever unknown, and 32 read answers. The power-intent check found
328 of 328 crossings clamped, the cycles check 65.00 cycles on every port and
direction, and both final netlists are equivalent to the RTL.

The top's setup margin fell from +23.8 ps to +6.8 ps on the route check, and
the repair after the tree swapped about 8,000 more cells to SLVT than before
(13.2% of the top's cells, bound 25%). Both follow from the 3,700 added cells
at the same die, and neither was examined further.

DRC draws
---------

Seeds 2, 7 and 11 of ``make drc-draw-N`` ran on a layout built from the same
commits in the working tree, whose final DEF, netlist and SPEF of both levels
equal this run's line for line apart from date lines. Each passed, with
151,845, 157,990 and 157,940 markers in the rules that stock blocks break,
which are not judged. With the sign-off run's own draw, four draws of 80 of
400 windows leave about 41% of the windows expected undrawn. More draws were
still running when this record was written.

Not run
-------

The four-state simulator was not run on the fixed RTL. The new
``st_data`` hold assertion is compiled only into the project's Verilator
builds, since the sign-off bench may not reach inside the design. No
``make handoff`` ran on these layouts.
