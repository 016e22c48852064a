Eighth full sign-off
====================

This run signs off both levels with the port fixes. The seventh run's top
sign-off had not ended when its record was written, so ``make signoff`` ran
again from an empty build folder in a clean clone at commit 1050e34, with the
locked limits beside the clone. The sign-off command renewed
``runs/signoff.csv`` (``--record``). Commit 1050e34 holds the same RTL,
constraints, flow scripts and settings as 7f0f6c7. The commits between them
changed the floorplan check's handling of listed items, the pending list and
documents.

Results
-------

.. code-block:: text

   signoff step signoff-tl_aon passed after 2268 s
   SIGNOFF PASS tl_aon: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   signoff step signoff-barberry_tl passed after 10151 s
   SIGNOFF PASS barberry_tl: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   13 passed, 1 failed
   signoff step checks FAILED after 19 s
   FAIL utilization 74.5% is outside 58% to 70%

Every other own step passed: the extra testbench runs, route check,
floorplan check (which reports the placed 70.1% as listed), flat timing,
port skew, the extra checks' bad cases, equivalence, and the gate-level scan,
reset, power-down and bad-netlist simulations. The ``checks`` step failed on
the final utilization alone, which ``signoff/pending`` lists.

The whole run took 224 minutes. The top's sign-off took 10,151 s, of which
the routing check alone ran until 7,184 s, beside six DRC draws and the
testbench work below on the same machine.

Every layout figure equals the seventh run's, as the inputs were the same.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - This run (1050e34)
   * - Band setup at SS, hold at FF (sign-off)
     - +77.7 ps, +10.7 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +13.2 ps, +9.2 ps (63 of 63 slack items)
   * - Top mutants caught (all, control)
     - 28 of 30, 18 of 20 (survivors 7, 14, 105 and 109)
   * - Top power (sign-off), wire length
     - 135.4 mW, 769,052 um
   * - Route check, top and band (setup at SS, hold at FF)
     - +6.8 / +9.9 ps, +70.5 / +10.8 ps
   * - Flat timing, setup at SS, hold at FF (shift)
     - +10.5 ps, +9.9 ps (+297.5 ps, +9.9 ps)
   * - Port registers off the mean arrival, routed and extracted
     - ``clk_tl`` 9.1 ps SS, 7.1 ps FF; ``clk_cfg`` 8.4 ps, 4.9 ps
   * - SLVT share, top and both levels
     - 13.2%, 12.1%
   * - Utilization of the top's core, placed and final
     - 70.1%, 74.5% (listed)
   * - Power intent, cycles per packet
     - 328 of 328 crossings clamped, 65.00 on every port and direction
   * - Gate level: power-down, scan, reset
     - 3,405 cycles off and 3,260 checks; 25 chains, 1,276 shifts; 34
       outputs never unknown and 32 read answers
   * - Equivalence of each final netlist with its RTL
     - both equivalent
   * - Static IR drop at the peak (sign-off), top and band
     - top 0.59% on VDD_SW, 0.68% on VSS, 0.21% on VDD_AON (limit 2.1%);
       band 0.03% on VDD_AON and VSS (limit 0.3%)
   * - Receive latency, lanes aligned (bench ``latency`` in the sign-off)
     - 11 cycles, the worst on every port and byte offset

Mutants
-------

The top's mutant check caught 28 of 30 mutants and 18 of 20 in control
logic, which meets its bars. Survivor 14 is the status load, traced before
as free of any output effect. Survivors 7, 105 and 109 are new. Each changes
the logic that takes the sync from a path whose output HopID a newly set
path of the same port takes (``hopid_taken`` in ``tl_path_copy``), in port
3's copy for 7 and 109 and port 0's for 105. Only ``hopid_move`` sets a path
with another valid path's HopID, and it runs beside the sign-off bench,
which takes at most 12 runs. And ``hopid_move`` kills none of them, since
its old path is already unsynced, or shares the HopID, when the new path is
set.

After this run, ``teardown`` (in the sign-off bench) got a segment on every
port (72322f7, 5a85fc1). Path 8 is set on the HopID of a synced path while
the far end answers 100 cycles late, and both paths must then ask for a sync
within 16 cycles of each other, while a third synced path keeps its sync.
Scratch copies of the RTL with each mutant in its own port's copy alone fail
``teardown`` on the new segment. Mutants 7 and 105 give "port 3: 1 count
messages with request 1 on HopID 0x1c0 within 16 cycles of the first after
path 8 took it, expected 2" (port 0 for 105). Mutant 109 gives "port 3 path
1: 2 count messages with request 1 after path 8 was set on the HopID of
path 0". ``teardown`` grew from 9,924 to about 12,900 cycles.

Rerun alone on that bench, the command's mutant check still left 7, 105 and
109, because each changes one path index of one port (22, 12 and 2), and the
segment takes only index 0. A sweep that takes every index on every port
(6e496f9) caught all three in a second rerun, 29 of 30 and 20 of 20, with
survivor 14 left (run record ``mutants``, section Draw of the eighth
sign-off).

DRC draws
---------

Beside the sign-off run, ``signoff run --only drc`` drew seeds 3, 4, 5, 6,
8 and 9 of the top on this run's layout, each in a folder of its own. All
passed, with 155,000 to 160,000 markers in the rules that stock blocks break,
which are not judged. Seeds 2, 7 and 11 passed on the seventh run's layout,
built from the same inputs. With the sign-off run's own draw, ten draws of 80
of the 400 windows leave about 11% of the windows expected undrawn, against
41% after four. The command does not say which windows it drew.

Later, seeds 10 and 12 to 20 were drawn on this run's layout in the same way,
two at a time beside other work, in 1,880 to 2,260 s each. All passed with no
violation, and with 153,000 to 161,000 markers in the rules that stock blocks
break. The 20 draws leave about 1.2% of the windows expected undrawn
(0.8 to the power 20).

Testbench after this run
------------------------

The commits after 1050e34 change only the testbench and documents:

* The reference model keeps each path's grant log as an object of its own
  (5abf264). Verilator 5.046 changes a queue in an array whose dimension is
  not a power of two through a temporary that starts empty, so the array of
  23 paths a port had kept only the latest grant, and the admission check
  had judged each first word on that one state.
* The link partner checks every count message with request 0, in every run,
  against the path's requests, the grants it sent and the port's previous
  such message (4273196). Run ``count_sync`` resets port 0 with five paths
  once for each answer delay from 0 to 23 cycles. On the release RTL it fails
  with 40 errors at delays 11 to 21, the first being "count message with
  request 0 for path 5, loaded 32 to 32 cycles after one with request 1".
* Run ``count_ahead`` (321a6e6) starves path 1 of port 0 and gives its
  credit back while a 90-byte packet of path 0 is read, with the packet's
  offset swept over 9 cycles and two grant times. At one offset the
  starvation message is loaded as the long packet is taken. With the fix of
  ``first_q`` reverted, and on the release RTL, it fails with "count message
  for path 1 says 9 sent, 10 came out". The run also fails when no point of
  its sweep puts the message between the two packets.
* The request-0 check also fails when the last packet that the message's S
  counts had its first word taken at the adapter port less than 250 cycles
  before the load (0e3e645), because that packet was picked with credit
  inside the 256 cycles. The grant rule misses this case when the path has
  spent the credit. With a scratch fault that keeps the starvation timer
  across a credit return, ``paths`` fails first on the new rule ("count
  message with request 0 for path 6 (S 15), loaded 76 to 76 cycles after the
  first word of a packet it counts"), and ``count_ahead`` fails on the grant
  rule alone ("loaded 241 to 241 cycles after a grant that left 4 credits").
  Without the fault the closest packet in the 18 runs (four-state simulator,
  seed 1) was 38 cycles clear of the bound.

All 18 testbench runs pass at 321a6e6 in Verilator and in the four-state
simulator, on seeds 1 to 3. With ``teardown`` extended (see Mutants), they pass at
5a85fc1 in Verilator on seed 1 and in the four-state simulator on seeds 1 to
3, and the 12 runs of the sign-off bench in Verilator on seeds 2 and 3. With
the packet rule of the request-0 check, all 18 pass at 0e3e645 in Verilator
and in the four-state simulator on seeds 1 to 3. CI at 921bba1 ran the design,
testbench, mutant and coverage checks of both levels on the new link partner
and model, and passed them.

Weaknesses of these checks, as found: ``count_ahead`` reaches its cycle
alignment at one offset of the nine, so a change of the transmit pipeline's
timing could move the hazard out of the sweep, which the run then reports.
On the release RTL the request-1 rule of the request-0 check fires first,
and its grant rule was first seen to fail on its own on the scratch fault
above. Its allowance of two idle
lane cycles between items was taken from observed runs. It is now one cycle,
derived from the read stage and the packer: an item is taken in the cycle of
the last entry before it, so the words reach the packer back to back, and
only a short last word leaves one idle cycle. A probe of the four-state
simulator on all 18 runs (seed 1) found 2,364 gaps between items read back to
back, all of one cycle. With no allowance ``count_ahead`` fails on correct RTL,
and with one cycle all 18 runs pass on seeds 1 to 3.

Not run
-------

The ``st_data`` hold assertion was compiled only into the project's Verilator
builds in this run. Later, ``make sim`` defines it too: a scratch copy whose
status word loads in every cycle fails ``reset_tl`` there with "port 1
status: st_data changes from 0x001b to 0x0000 while the band holds st_ack",
and all 18 runs pass in the four-state simulator on seeds 1 to 3 with it. It
stays out of the sign-off bench, which may not reach inside the design.

``make handoff`` ran in the same clone after the sign-off and gathered every
hand-off view, and the abstract check passed. CI passed at 921bba1 on a clean
clone with ``CI=true`` and an empty ``HOME``, 9 of 9 steps in 5,950 s,
beside the DRC draws. CI passed again at 897a4ce, with the later testbench,
9 of 9 steps in 5,135 s.
