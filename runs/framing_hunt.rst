Framing by the partner's echo
=============================

The testbench run ``framing`` failed on the RTL of commit f4e95f9. After one
bad header, the receiver's hunt by HEC took the first four bytes that passed
as a header. The payload of every maximum-size packet carried a valid header
image of length 256 at one offset, and the header that the image predicted,
260 bytes on, was the next image, so the hunt locked on the images and false
packets reached the adapter. It did so at all eight offsets tried:

.. code-block:: text

   FIGURE framing_offset_0 port 0: 0 of 6 packets after the error delivered, 3 of 3 before, 7 stray packets, rx_hec_errors +1
   FIGURE framing_offset_252 port 0: 0 of 6 packets after the error delivered, 3 of 3 before, 7 stray packets, rx_hec_errors +1

A hunting receiver now locks only on a count message that echoes a value it
sent itself, followed by a header that passes. The receiver's credit return
carries a hunt request at once and every 32 cycles while it hunts, with an
11-bit value drawn afresh for each hunt, and the partner's transmitter
answers each request with an echo between its packets. The rules are in
*Barberry-TL specification*, sections Framing by HEC and Credit protocol.

Model
-----

The credit model gained the hunt (``HUNT`` 1) and was checked before the RTL
was written, with ``make model THREADS=2`` and ``make model-bad THREADS=2`` at
commit 810bfcd:

.. code-block:: text

   credit_hunt: pass, 5282116 states, 37724476 rules fired, 121 s
   credit_hunt_break_echo: fail (assertion hunting receiver locks inside a payload), 6971 states, 32256 rules fired, 1 s
   credit_hunt_break_value: fail (assertion hunting receiver locks inside a payload), 9003 states, 49626 rules fired, 1 s
   credit_hunt_break_hec: fail (assertion hunting receiver locks inside a payload), 6421 states, 30391 rules fired, 0 s
   credit_hunt_break_repeat: fail (liveness property "offered packet goes" violated), 111796 states, 566803 rules fired, 3 s

The other passing runs and every other broken variant gave the same verdicts
as before. *Barberry-TL protocol models* lists them all.

Testbench
---------

The link partner answers the port's hunt requests after the packet it is
sending, and its own receiver hunts after every reset of the port and when a
run asks, with requests on ``ln<n>_cg`` that the port must answer within 81
cycles. It checks that a port's requests of one hunt are 32 cycles apart and
that a new hunt draws a new value, and it counts a packet as certain again
once it has sent the echo of the port's current value. ``framing`` gained two
rounds whose image is a whole start of framing, an echo of the port's previous
value followed by a header, and a step in which the far end hunts while the
port sends maximum-size packets. With the echo sent right behind the bad
packet, the run now allows the bad packet alone to be lost.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``framing``, per port and offset
     - Before (f4e95f9)
     - After
   * - packets after the error delivered, of those the run requires
     - 0 of 6
     - 8 of 8
   * - false packets at the adapter
     - 7
     - 0
   * - offsets passing
     - 0 of 8
     - 16 of 16

In the last step each port answered every request of the far end, the slowest
74 cycles after it, and the two packets around an echo left 67 cycles apart,
65 for the packet and 2 for the echo.

With the change, the adapter model's check that a first word is taken only
while its path's bit of ``ad<n>_tx_path_ready`` is 1 failed on seed 2 in
``reset_cfg`` and ``registers``. It fails on the RTL and testbench of f4e95f9
as well, on seed 5 in ``reset_cfg`` and seed 9 in ``registers``. In the cases
traced, a path turned valid in the cycle its first word was taken, while the
adapter was already sending on it. The port admits such a word on the invalid path's bit of the cycle before,
as *Barberry-TL specification*, section Admission, states, so the check now
leaves out a path whose entry is being written.

Bench, ``make bench THREADS=2``, seeds 1 to 3:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - pass
     - pass
     - pass
   * - ``latency``
     - pass
     - pass
     - pass
   * - ``linerate``
     - pass
     - pass
     - pass
   * - ``reset_tl``
     - pass
     - pass
     - pass
   * - ``reset_cfg``
     - pass
     - pass
     - pass
   * - ``power``
     - pass
     - pass
     - pass
   * - ``config_race``
     - pass
     - pass
     - pass
   * - ``errors``
     - pass
     - pass
     - pass
   * - ``teardown``
     - pass
     - pass
     - pass
   * - ``skew``
     - pass
     - pass
     - pass
   * - ``registers``
     - pass
     - pass
     - pass
   * - ``paths``
     - pass
     - pass
     - pass
   * - ``hol``
     - pass
     - pass
     - pass
   * - ``framing``
     - pass
     - pass
     - pass

``workload`` measures 65.00 cycles per maximum-size packet on every port and
direction, and ``latency`` 11 cycles, on each seed.

Checks seen to fail
-------------------

Each new check of the link partner and of ``framing`` was seen to fail on a
design or partner changed on purpose, in Verilator builds of a copy outside
the repository whose changes plusargs switch on, with ``framing`` on seed 1.
The same run passes with every change off. The first failure of each:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - First failure
   * - the port locks on any count message, echo or not
     - framing: echo image at payload byte 0 on port 0: 8 of the 8 packets
       due after the error lost, 8 packets delivered that were never sent
   * - the port's hunt keeps the value of the hunt before
     - port 3 starts a hunt 1036 cycles after its last request with the
       value of the hunt before
   * - the port never locks
     - port 3 still asks for 0x407 224 cycles after its echo left
   * - the port's requests go on after it locks
     - port 3 still asks for 0x407 224 cycles after its echo left
   * - the port draws the value 0
     - port 3 asks for an echo of 0, a value its hunt never draws
   * - requests of one hunt 31 cycles apart
     - port 3 starts a hunt 31 cycles after its last request with the value
       of the hunt before
   * - the port loses lock on a good header
     - port 3 hunts with no damaged header sent to it
   * - the far end never answers the port
     - port 3 has hunted with value 0x407 for 600 cycles
   * - the port never answers
     - port 0 left a hunt request unanswered for 81 cycles
   * - the port's echo waits behind waiting packets
     - port 3 left a hunt request unanswered for 81 cycles
   * - the port's echo has its sent field set
     - port 3 lanes: echo word 0x08010003 has bits set outside its fields
   * - the port echoes the limit plus 1
     - port 3 lanes: echo of 0x309, which this end never asked for
   * - the far end's hunt never ends
     - port 0: the far end still hunts, or only 20 of its requests were
       answered

Simulator
---------

The fourteen runs were also run in the four-state simulator (``make sim
THREADS=2``) on seeds 1 to 3. Twelve passed on every seed, ``framing`` with
the same figures as in Verilator. Two failed, on the RTL and testbench of
f4e95f9 as well, and neither failure came from the hunt:

- ``config_race`` failed on every seed: port 0's ingress stayed closed after
  the clear of path 5. The testbench formed the output HopID of path 5's
  fifth generation as 0x905, wider than 11 bits, and marked that index in an
  array of 2,048 entries. Verilator wraps the index to 0x105, the HopID that
  the table keeps, and the four-state simulator drops the out-of-range write,
  as the language requires. The far end then granted credit to path 5, all
  seven packets left before the clear, and no packet was left to show the
  ingress opening again. The testbench now forms generations modulo 4, which
  gives the HopIDs that Verilator already used, and only ``config_race``
  reaches generations of 4 and above.
- ``power`` failed on seeds 1 and 2 (port 1's lanes busy 69 cycles after it
  saw stop). The read stage picks the next packet in the cycle that the
  packet before issues its last entry, while up to 6 cycles of that packet
  are still in the read pipeline and prefetch queue. A maximum-size packet
  picked in the cycle before stop therefore ends up to 71 cycles after stop,
  not 65. The RTL follows the rules of *Barberry-TL specification*, section
  Power-down and power-up, and only its number was wrong. A separate sweep of
  the read stage, packer and lane registers over every length of the packet
  before, with the scheduler's spacing of at least 7 cycles between picks,
  gave 71 cycles at most. The specification and the testbench's bound now
  say 71 cycles, which is far inside the STOPPING time-out of 1,382 cycles.
  Verilator reached at most 64 cycles on seeds 1 to 16, and the four-state
  simulator 69 on seed 10 and 67 on seed 16 before the change.

After both changes ``config_race`` and ``power`` pass in the four-state
simulator on seeds 1, 2, 3, 10 and 16, and all fourteen runs pass in
Verilator on seeds 1 to 3.

Synthesis of the changed units
------------------------------

Synthesis of the whole design was not run. The changed units were
synthesized alone, before and after, with a clock of 740.7 ps, inputs and
outputs at the clock edge and the flow's libraries. The slacks are the
tool's estimates by ideal clocks and fan-out wires, before any repair.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 18 48

   * - Unit
     - Cells before
     - Cells after
     - Worst slack of the unit, before and after
     - Registers the change touches, slack after (before)
   * - ``rx_align``
     - 1,623
     - 1,910
     - -29 ps, -15 ps
     - state +28 ps (+52), distance +34 ps (+22), hunt value +148 ps, hunt
       request +310 ps
   * - ``rx_credit``
     - 2,619
     - 2,635
     - -4 ps, -19 ps
     - message limit +14 ps (+23), pending +30 ps (+13), message index +24
       ps (+13), hunt message +552 ps
   * - ``tx_credit``
     - 3,793
     - 3,874
     - +45 ps, +31 ps
     - grant match and request decode, from the registered grant
   * - ``tx_count``
     - 1,976
     - 1,977
     - -2 ps, -4 ps
     - echo register, loaded from registers
   * - ``tx_read``
     - 766
     - 826
     - +16 ps, -1 ps
     - entry register, arrival 690 ps (692 ps)

The changed units grow by about 450 cells a port, 1,800 for the four. The
worst paths of ``rx_align``, ``rx_credit``, ``tx_credit`` and ``tx_count``
lie in logic the change left alone (the lane byte compaction, the limit and
share adders, the credit registers and the round robin of count messages), and
their differences come from synthesis structuring that logic differently. In
``tx_read`` the choice of the next item is now made from registers, so the
late ``take_ready`` meets it in one gate, and the arrival at the entry
register did not grow. Its slack fell only because synthesis chose a flop
with a longer setup there. Every new register has a reset, and every new input of a unit comes
from a register, so the change adds no path from the pins.

Not run
-------

Synthesis of both levels, the layout flow, sign-off, equivalence, the
gate-level simulations and the mutant and coverage checks were not run on
this RTL. The layouts, timing and cell counts recorded elsewhere are those of
the RTL before the change.
