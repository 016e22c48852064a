Mutant check of the testbench
=============================

The sign-off mutant check draws single-bit mutants from the RTL as Yosys reads
it and runs every testbench run on each. A mutant is caught when a run fails
or hangs. The bars are 26 of 30 mutants drawn over all modules and 14 of 20
drawn from control logic, and with no mutant on every run must pass. The check
was run with ``signoff run signoff/barberry_tl.toml --only mutants`` on the
top level and with ``signoff/tl_aon.toml`` on the band. The top was checked at
testbench commits a1cbbba and c206440 with eleven runs, and at 2619586,
41cf014, e32066b and a907599 with twelve, the last four on the RTL of commit
b4849f7. The band was checked at a1cbbba, c206440, 29370b6, e32066b and
a907599. The draw follows the text of each
expression. Commit b4849f7 changed the receive delivery's output register, so
one mutant drawn there before left the top's draw, and the others were drawn
again.

First failure
-------------

The first attempt on the top level stopped before any mutant was drawn. With
no mutant on, the ``skew`` run failed on the RTL as Yosys reads it (Verilator
seed 1), with ``rx_packets`` reading 177 against an expected 178 to 181 on
port 3, while it passed on the plain RTL. The RTL was right: it counted the
177 packets that it delivered. The testbench had counted as certain a packet
whose header left the link partner one cycle before the mid-traffic skew flip.
The flip cut that header before R3 saw it, so the packet was neither written
nor counted. The run marked such packets as droppable but kept their count as
certain. It now moves them back to uncertain, and the window of uncertainty
lasts until the first lane mark after the flip, which realigns the deskew,
instead of a fixed 160 cycles.

Two further causes came out while the runs were repeated over seeds:

- The register, power and reset pins were driven from tasks on the rising edge
  that the design samples. Verilator ordered these assignments differently
  for the plain RTL and for the RTL as Yosys reads it, so a register access
  took 16 lane cycles in one and 27 in the other, and local runs followed
  other random paths than the sign-off runs. The pins are now driven and
  sampled on the falling edge.
- The ``errors`` run failed on about one seed in three. Four bytes across the
  joint of a bad-HEC packet and the next header passed as a header, the hunt
  skipped up to 260 bytes to confirm them, and certain packets behind were
  lost. The framing behaved as specified. The link partner now sends no false
  header image on the lanes, and after a skew flip it allows for a hunt held
  for 264 bytes past the realigning mark.

Two more came out later, in repeats over seeds and in a new step of a run:

- The ``config_race`` run failed on seed 5. A packet that the link partner
  had queued before a path was cleared and set up again left ahead of the new
  path's sync, and the port dropped it without counting it, as specified for
  a path that no count message has reached. The partner now treats such a
  packet as uncertain.
- A status read held across a long ``rst_tl_n`` showed that the runs could
  take the band's filled bit of the refill before a reset as the new one,
  because the band clears it only at the port's next refill request, and then
  count drops of a port that was not yet enabled. The runs now read the copy
  register for a refill only 150 lane cycles after ``rst_tl_n`` rises.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Level
     - All modules
     - Control logic
     - Bar met
     - Survivors
   * - ``barberry_tl``, a1cbbba and c206440
     - 20 of 30
     - 10 of 20
     - no
     - 10 and 10
   * - ``barberry_tl``, 2619586, 41cf014, e32066b and a907599
     - 27 of 30
     - 19 of 20
     - yes
     - 3 and 1
   * - ``tl_aon``, a1cbbba
     - 24 of 30
     - 13 of 20
     - no
     - 6 and 7
   * - ``tl_aon``, c206440
     - 27 of 30
     - 14 of 20
     - yes
     - 3 and 6
   * - ``tl_aon``, 29370b6
     - 28 of 30
     - 14 of 20
     - yes
     - 2 and 6
   * - ``tl_aon``, e32066b
     - 28 of 30
     - 15 of 20
     - yes
     - 2 and 5
   * - ``tl_aon``, a907599
     - 28 of 30
     - 18 of 20
     - yes
     - 2 and 2

With no mutant on, the twelve runs took 20.8 s together in the top's sign-off
build at e32066b, and 20.5 s at a907599, against a limit of 40 s. The longest are ``paths`` at
3.3 s, ``registers`` at 2.9 s and ``power`` at 2.7 s. At a1cbbba the eleven
runs had taken 23.2 s.

Band
~~~~

On the band, four survivors at a1cbbba were entry bits or entry clock-gate
enables of paths that no run wrote (15, 16, 19 and 20 on various ports). The
``registers`` run now writes every entry of every port with a pattern and its
complement while the entry is invalid, and reads each back, which catches
them. The band's survivors at c206440 are the power controller's acknowledge
and stop flag on the way to OFF, a dirty bit of entry 20 at refill, the
status read's request, index and wait counter around its 16-cycle time-out,
the copy engine's fill start and acknowledge terms, and the first stage of the
band's reset synchronizer. At 29370b6, with the ``paths`` run added, the
power controller's stop flag still survives, and so do its acknowledge at the
end of POWERUP, the status read's start match, request and wait counter, the
copy engine's fill start and acknowledge terms, and the first stage of the
band's reset synchronizer. At e32066b the ``reset_tl`` run starts a status
read of each port while ``rst_tl_n`` is low, which the band must drop after
16 cycles and raise again until the port answers after its reset. This
catches the status read's wait counter.

At a907599 three checks were added for the band's control survivors:

- Power-up latency. A power-up that follows the release of ``rst_cfg_n``
  (with ``pwr_sw_req`` and ``pwr_sw_good`` already high) must take exactly
  two ``clk_cfg`` edges more to the fall of ``pwr_sw_ack`` than one asked for
  while the band runs (25 against 23 edges), since both pass the same
  synchronizers and only the first passes the band's reset synchronizer. This
  catches the first stage of that synchronizer stuck at 1, which releases the
  band one edge early. The ``power`` and ``reset_cfg`` runs check it.
- A reset that cuts a clear's acknowledge. In the ``config_race`` run, seven
  queued packets of a path without credit fill port 0's transmit buffer, the
  path is cleared, and ``rst_tl_n`` falls just after the first ``clk_cfg``
  edge that sees the port's acknowledge. If the copy register then shows the
  engine idle, the send was answered and not abandoned, so a rewrite of the
  entry must be acknowledged within six ``clk_cfg`` cycles. This catches the
  copy engine's acknowledge term, which releases the clear only in its send
  state. If the band takes no acknowledge before the reset, the check fails
  as not run.
- Status reads at other clock ratios. The ``registers`` run reads every
  port's status counters again with 3.1, 2.5 and 2.1 lane periods per
  register period. The mutant that inverts the status request's next state
  makes the request toggle while the read is idle. At the nominal ratio the
  toggling stays in step with the reads, and at the slower ratios a read
  returns the previous index's word.

The four that survive were each traced through the RTL, and none changes a
pin or a register read under any stimulus that the specification allows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Cause
   * - ``tl_power_ctrl.sv:78``, ``pwr_sw_ack`` stuck at 1 at the end of
       POWERUP
     - POWERUP is entered only from OFF, with the acknowledge high, so it is
       high in every reachable POWERUP cycle. The proof starts from all-zero
       registers without a reset, where the other state is reachable.
   * - ``tl_power_ctrl.sv:98``, the stop flag's hold term stuck at 0
     - The stop falls one ``clk_cfg`` cycle early, on the edge at which
       ``sw_rst_n`` is asserted, while the ports are isolated and reset
       asynchronously. The stop shows in no register and no pin.
   * - ``tl_status_read.sv:72``, the start match of the index reload stuck
       at 1 (control)
     - The address is held while the request is high, so the index only ever
       reloads the current request's index. It changes only while the
       request is low, and the port samples it only while it is high.
   * - ``tl_copy_engine.sv:206``, the fill start term stuck at 1 (control)
     - A difference needs the fill request seen high without a fill start,
       which needs it to rise during isolation, where the clamp holds it at 0.
       After an answer the extra branch rewrites values that are already 1.

Changing the lane clock's period in the middle of a run is new to these runs.
The specification allows every ratio used, but does not say that the ratio
may change during operation.

Cycle counts at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

Three weaknesses were left at a907599: a table write could wait 4,000 cycles,
so a write wrongly held by a pending clear was caught only if it hung, and
the POWERUP, STOPPING and synchronizer counts were checked only as outcomes.
The reference model now keeps the pending-clear flag. It is set by a clear of
a valid entry while the ports are not isolated, and dropped when a later write
to the entry is acknowledged, when the port's copy engine is seen idle, and
when ``pwr_sw_ack`` rises. A table write waits beyond the plain bound only
while the flag is set. The counts below are checked exactly, each at the pins,
and each check was seen to fail on a scratch copy of the RTL or the testbench
outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 38

   * - Check
     - Count
     - Run
     - Seen to fail with
   * - A rewrite behind a clear written while ``rst_tl_n`` holds the ports
       gets no ``cfg_ack`` for 120 ``clk_cfg`` cycles, and one within 2,000
       after the reset ends
     - held
     - ``config_race``
     - the copy engine releasing the clear when it abandons the send
   * - A table write that no clear holds
     - 4 (6 with the bench's allowance)
     - every run
     - the model's flag never set, so that a rewrite right after a clear
       takes the plain bound
   * - STOPPING with ``clk_tl`` stopped: lane pins clamped, ``ad<n>_tx_ready``
       down (the port's reset synchronizer asserts without a clock) and
       ``pwr_sw_ack`` up, in ``clk_cfg`` edges after ``pwr_sw_req`` falls
     - 259, 260, 261
     - ``power``
     - the time-out at 255 cycles
   * - POWERUP with ``clk_tl`` stopped: the held lane bytes show through at
       the release of isolation, then ``pwr_sw_ack`` falls, in edges after
       ``pwr_sw_good`` rises
     - 19, 23
     - ``power``
     - isolation released at 15 cycles
   * - ``pwr_sw_ack`` falls after ``pwr_sw_good`` rises, and after
       ``rst_cfg_n`` rises
     - 23, 25
     - ``power``, ``reset_cfg``
     - the expected count lowered by one
   * - ``ad<n>_tx_ready`` falls at the second ``clk_tl`` edge after STOPPING
       begins, and not at the first
     - 2
     - ``power``
     - a third flop in the port's stop synchronizer
   * - No credit message once the port has seen stop, and lanes idle within a
       packet
     - 0, 65
     - ``power``
     - the credit return ignoring stop, and the drain bound lowered to 40
   * - Lane outputs clamped and every ready down one ``clk_cfg`` edge after
       ``rst_cfg_n`` falls
     - 1
     - ``reset_cfg``
     - isolation and ``sw_rst_n`` taken to their reset values only in OFF
   * - Lane outputs, credit returns and ``ad<n>_rx_valid`` idle from the
       first ``clk_tl`` edge in ``rst_tl_n``
     - 1
     - every run
     - the lane valid register reset one cycle late

STOPPING begins at the third ``clk_cfg`` edge that samples ``pwr_sw_req``
low, two for the synchronizer and one for the controller, and POWERUP likewise
at the third that samples ``pwr_sw_good`` high. With ``clk_tl`` stopped the
lane registers keep the bytes of a packet, so the lane pins show isolation
directly, without a path into the band. In ``power`` seed 1 the lanes went
idle 63, 38, 12 and 0 cycles after the ports saw stop.

With the per-path ready ports connected, at testbench commit f77dd14, every run
of ``TB_RUNS``, ``hol`` now included, passed ``make bench`` in Verilator on
seeds 1, 2 and 3. The mutant check was not run again at this commit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Seed 1 (s)
     - Seed 2 (s)
     - Seed 3 (s)
   * - ``workload``
     - 1.0
     - 1.1
     - 1.6
   * - ``latency``
     - 0.7
     - 0.7
     - 0.9
   * - ``linerate``
     - 1.6
     - 1.6
     - 1.8
   * - ``reset_tl``
     - 2.3
     - 2.9
     - 2.6
   * - ``reset_cfg``
     - 2.1
     - 2.2
     - 2.3
   * - ``power``
     - 3.7
     - 4.4
     - 3.9
   * - ``config_race``
     - 2.5
     - 3.0
     - 3.7
   * - ``errors``
     - 1.3
     - 1.7
     - 1.9
   * - ``teardown``
     - 1.3
     - 1.9
     - 1.9
   * - ``skew``
     - 2.0
     - 2.1
     - 2.2
   * - ``registers``
     - 3.3
     - 3.4
     - 4.2
   * - ``paths``
     - 3.7
     - 3.8
     - 3.7
   * - ``hol``
     - 1.2
     - 1.2
     - 1.0
   * - all thirteen
     - 26.7
     - 30.0
     - 31.7

``framing`` fails on seed 1 as described in *Barberry-TL design review* and
is not part of this table.

The checks added with the per-path ready ports were each seen to fail once, on
seed 1, against a copy of the RTL with one fault switched on at a time (the
copy stays outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Check
     - Fault
     - Run
   * - First word taken with its path bit 0
     - ready ignores the path's room, adapter offers every path
     - ``hol``
   * - First word taken without an offer in the cycle before
     - ready ignores the offer flag
     - ``linerate``
   * - Admission without credit above Q[p]
     - room compares Q[p] with credit by less or equal
     - ``paths``
   * - Admission past 4 packets of a path
     - cap of 7 in place of 4
     - ``paths``
   * - Older packet of a ready path overtaken on receive
     - age order reversed
     - ``linerate``
   * - More than six packets of a held path start
     - ``ad<n>_rx_path_ready`` ignored
     - ``hol``, ``linerate``
   * - Starvation message earlier than 256 cycles at credit 0
     - starvation after 128 cycles
     - ``paths``
   * - Bits at 0 with all seven transmit slots held
     - full buffer ignored in the bits
     - ``teardown``, ``paths``

These stated counts cannot be seen at the pins and stay unchecked: the
release of ``rst_tl_n`` two edges after the pin rises (a port shows nothing
until its refill is answered), the ``sync_2ff`` latencies of ``cp<n>_req``,
``fill<n>_ack``, ``st<n>_req``, ``cp_ack``, ``fill_req``, ``st_ack`` and
``pw_idle``, the 24-cycle low time of ``fill_req``, and the 16-cycle time-outs
of a copy send and a status read. A STOPPING that ends on idle rather than on
the time-out is checked only as an outcome.

Top level
~~~~~~~~~

At c206440 most survivors sat in per-path logic of path indices that no run
used, because the runs carried traffic on paths 0 and 1 and only briefly on
2, 3 and 21. The others were the scheduler's priority compare, the
count-message timer, the status register's load flag, a clock-gate reset
term, a reset synchronizer's test-mode bypass, the last-word validity check at
ingress and the shares-over-15 sum.

The ``paths`` run was added for them. It sets up all 23 paths of every port
and sends traffic on each of them in both directions, in two layouts of the
receive shares (the odd paths, then the even ones, with 1 each and the last
path with 4), so that the shares of each layout add up to exactly 15 spread
over the table. Between the layouts it checks the following:

- Count messages of path 6 on every port leave every 32 cycles while the far
  end withholds its sync. Once its credit is spent and stays 0, the first
  starvation message leaves 256 to 535 cycles later and the next ones 256 to
  281 cycles apart, and a packet offered meanwhile stays at the adapter.
- With a packet of every credited path held in its receive slot and paths 3
  and 7 cleared, a ``rst_tl_n`` pulse that falls between two clock edges
  resets every port. The cleared paths keep their outstanding and sent counts
  through the clear, and the reset must zero both, which the count messages
  and the credit after the reset show.
- With ``test_mode`` at 1 and ``scan_en`` at 0 the same pulse resets nothing,
  because in test mode the pin drives the synchronous resets, which no edge
  sees low. Traffic goes on without loss and the counters keep counting.
- A packet whose path is cleared while its last word is held back is dropped
  and counted in ``tx_drop_invalid``.
- One packet of each of seven paths waits in its own transmit slot, because
  the far end lowers each path's limit to its sent count while the packet
  still arrives. Every bit of ``ad<n>_tx_path_ready`` must then be 0, and all
  seven leave once the credit comes back.

The ``registers`` run gained a scheduling round on paths 3, 5 and 19 at
priorities 0, 1 and 1, run twice. The second time the clears have zeroed the
counters, and the picks at priority 0 must not reload the counters of
priority 1, so the first pick at priority 1 goes to path 5, after path 3.

These caught 16 of the 20 survivors: the credit pick of path 6, the count
message's HopID of path 17, the receive share compare of path 22, the receive
credit change, clear and counted flag of paths 7, 10, 12 and 19, the sent-count
reset of path 10 and the pick of path 13, the starved timer of path 6, the
reset synchronizer's test-mode bypass, the clock-gate reset terms of the
transmit credit of path 7 and the receive credit of path 3, the last-word
validity drop, the slot-3 lookup of path 2, and the priority compare of the
counter reload.

Four survive, none of which a run can catch from the pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Cause
   * - ``rx_credit.sv:273``, bit 3 of the shares sum inverted at the last path
     - The sum is 5 bits wide and the flag compares it against 15, which
       depends on bit 4 alone. The mutant changes no output, but its proof did
       not finish within the check's minute.
   * - ``rx_align.sv:294``, bit 1 of the window index stuck at 1 in the range
       compare of byte 1
     - For byte 1 the index is 1 to 4, and with bit 1 forced it stays within
       6, so the compare never changes. This is another unfinished proof of
       an equivalent mutant.
   * - ``tl_status.sv:75``, the load flag's term stuck at 1
     - The port loads its status word a second time in the cycle before it
       raises ``st_ack``, so the band reads the counters one lane cycle later.
       The exact cycle at which a status read samples the counters is free in
       the specification, so no run can tell the two apart.
   * - ``tx_sched.sv:181``, the eligible term of the pick start stuck at 1
       (control)
     - The scheduler starts picks with no path eligible. They commit nothing,
       and a path that becomes eligible during one waits up to 7 more cycles
       for its pick. The specification bounds no delay from queueing to the
       lanes, and the line rate is unchanged.

CI at commit 73415c7
--------------------

CI ran the mutant check of both levels on the per-path RTL and the testbench
that reads the ready bits mid-cycle, and both met the bars. The band's
survivors were 1, 18, 91 and 94, the same lines as before. The top's were 9
(the carry of the share sum in ``rx_credit``), 13 and 14 (traced before as
equivalent or free) and 27, a new one: the enable of port 0's idle clamp stuck
at 1, which holds ``pw0_idle`` at 1. No run catches it, because a port that
reports idle at once only ends STOPPING early, and the runs' ports are idle by
then. A run that powers down in the middle of a packet and checks that
isolation waits for the packet's end would catch it.

The ``power`` run now does this. After its other power cycles it powers down
once more for each port in turn, with that port sending maximum-size packets
and the others packets of at most 16 bytes, and with ``pwr_sw_req`` falling
just after one of the port's headers. The port then ends its packet about 35
cycles after the other ports go quiet, so an isolation that followed their
idle alone would cut it. When ``pwr_sw_ack`` rises, no port may still have a
packet open on its lanes, and ``pwr_sw_ack`` must follow the last lane word
within 8 ``clk_cfg`` edges, which a port whose idle never rises breaks by
running into the timeout. The run also fails when the port under test did not
finish at least 20 cycles after the others, since the check would then prove
nothing. On the RTL, ``pwr_sw_ack`` rises 5 or 6 edges after the last word:

.. code-block:: text

   power-down mid-packet, port 0: 236 bytes left as pwr_sw_req fell, lanes quiet 36 cycles after the other ports', pwr_sw_ack 5 clk_cfg edges after the last word
   power-down mid-packet, port 1: 248 bytes left as pwr_sw_req fell, lanes quiet 37 cycles after the other ports', pwr_sw_ack 6 clk_cfg edges after the last word

All fourteen runs pass in Verilator (``make bench THREADS=4``) on seeds 1, 2
and 3. The twelve runs of the sign-off bench took 24.8, 25.9 and 30.0 s
together, the last with the machine's load average near 11, and ``power`` took
3.9, 4.0 and 5.7 s of that, against 4.0 s before. The check was seen to fail
on a scratch copy of the RTL, never committed, with the enable of port 0's
idle clamp tied to 1, and again with the enable of port 3's (``make verilate
TEST=power SEED=1``):

.. code-block:: text

   BENCH ERROR cycle 21533: power-down mid-packet: pwr_sw_ack rose while port 0 still had a packet on its lanes, 96 bytes short; isolation did not wait for its idle
   BENCH ERROR cycle 28332: power-down mid-packet: pwr_sw_ack rose while port 3 still had a packet on its lanes, 100 bytes short; isolation did not wait for its idle

The bound on ``pwr_sw_ack`` was seen to fail on a scratch copy with port 1's
idle tied to 0 ahead of its clamp, at 250 edges against 8. The first error of
that run came earlier, from the run's existing bound on the stop, with port
2's lanes busy 68 cycles after it saw stop against 65. That was the drain
overrun that the four-state simulator had shown, since corrected to a bound
of 71 cycles in the specification and the testbench (run record
``framing_hunt``, section Simulator). The guard on the 20 cycles has not been seen to
fail, as no input at hand makes the port under test finish early without
cutting its packet. The sign-off run at commit 11adb53 (``fifth_signoff``) then caught
mutant 27 with the run ``power``.

Draw of the fifth sign-off
--------------------------

The sign-off runs of ``make signoff`` at 11adb53 met the bars on both levels.
The band's draw is the same as before: 28 of 30 caught over all modules and
18 of 20 in control logic, with survivors 1, 18, 91 and 94 (the lines traced
above). The top's draw caught 29 of 30 over all modules and 17 of 20 in
control logic, counting runs that hung as caught, with one mutant set aside
by the command's rule and two replaced as equivalent. Its survivors are:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - State
   * - 14
     - ``rtl/tl_status.sv:75``, ``!loaded`` stuck at 1 in port 1's status
     - the same line as in the draws above, where it was traced
   * - 95
     - ``rtl/tx_sched.sv:179``, ``|eligible_q`` stuck at 1 in port 2's
       scheduler start
     - caught by ``latency``, which now sends single packets to every idle
       port and checks the transmit latency of 15 cycles exactly.
   * - 97
     - ``rtl/tx_read.sv:150``, ``start`` stuck at 1 as the condition of the
       echo length in port 1's read stage
     - caught by ``workload``, in which the far end now hunts while the lanes
       carry maximum-size packets.
   * - 105
     - ``rtl/tx_count.sv:125``, the starvation index compare inverted in port
       0's count messages
     - caught by ``paths``, in which paths 0 and 6 are now starved together
       and their starvation messages must take turns.

Of the top's survivors only 14 is left, the status load traced above. The
checks for 95, 97 and 105 were added at commit 263f3d5. Each was seen to fail on a scratch copy of the
RTL, never committed, with the mutant in its own port alone (``make
verilate``, seed 1):

.. code-block:: text

   BENCH ERROR cycle 3773: port 2: transmit latency 18 cycles from the last word to the header, the specification gives 15
   BENCH ERROR cycle 5943: port 1 lanes: echo of 0x500, which this end never asked for
   BENCH ERROR cycle 9666: port 0: starvation messages to path 6 twice in a row, while path 0 was starved too and the search from path 6 meets it first

Mutant 97 reloads the echo's limit in every cycle after the echo starts. It
shows only when the echo's entry is issued a cycle late, which happens when
the packet before it still fills the read queue, and the echo then carries a
limit of 0. The far end used to hunt only when the link came back after a
reset or a power-up, before the port carried traffic, and in ``framing``,
which is outside the sign-off bench. In ``workload`` it now hunts once after
the rate has been measured. Every port must answer with the value asked for,
and the headers around the echo must be 67 cycles apart (65 for the packet
and 2 for the echo). These two conditions were also seen to fail on scratch
faults of the read stage: a packet held back for a few cycles after an echo
gave 69 cycles, and echoes stopped after the rate was measured left the far
end hunting.

Mutant 105 inverts the compare for one index k of the search loop. The
search then never stops at k, and at an index below k it stops exactly when
path k is starved, whatever path it is at. On a scratch copy that selects k,
path 6 starved alone caught k = 6 to 22, and k = 0 to 5 passed ``paths``. With
path 0 starved beside path 6, every k from 0 to 22 fails on seed 1: k = 0 to
5 skip path 0, so path 6 is served twice in a row, and k = 6 to 22 send fewer
than three messages in the 1,300 cycles.

Mutant 95 is the line traced in section Top level above, then at line 181. A
pick started with nothing eligible commits nothing, and a packet that becomes
eligible during it waits up to 7 cycles more. One that becomes eligible in
the pick's first cycle, on a path of priority 0, leaves a cycle early instead,
because the empty pick found priority 0 best. *Barberry-TL specification*,
section Transmit latency, now gives 15 cycles from the last word taken at
``ad<n>_tx`` to the header at the lane pins of an idle port, derived stage by
stage from the RTL. ``latency`` sends 16 single packets to every idle port,
of 1 and 64 bytes, and the last words of each length fall in every cycle
modulo 8, so they meet every phase of the empty picks. It checks 15 cycles for
each packet. On the RTL every port measures 15 on seeds 1 to 3. With the
mutant in port 2 alone, 14 of port 2's 16 packets fail at 14 to 21 cycles and
the other ports pass. With it in all four ports, every port fails the same
way.

With no mutant on, the twelve runs took 17.0 s together both before and after
these checks, run one after the other on a loaded machine. ``workload`` grew
by 81 cycles and ``paths`` by 1,076. All fourteen runs pass in Verilator on
seeds 1 to 3, and ``workload`` and ``paths`` pass in the four-state simulator
on seeds 1 to 3.

The transmit latency check adds 1,109 cycles to ``latency`` (6,768 against
5,659). The twelve runs took 19.3 s on seed 1 before it, with the machine's
load average near 13, and 16.9, 17.5 and 16.2 s on seeds 1 to 3 after it,
near 7. All fourteen runs pass in Verilator on seeds 1 to 3, and ``latency``
passes in the four-state simulator on seeds 1 to 3.

Draw of the eighth sign-off
---------------------------

The top's draw in the eighth sign-off (``eighth_signoff``) left mutants 7,
105 and 109 as new survivors, all in the logic of ``tl_path_copy`` that takes
the sync of a path whose output HopID a newly set path takes. The loop over
the path indices is unrolled, and each mutant changes one index of one port:
index 22 of port 3 for 7, index 12 of port 0 for 105 and index 2 of port 3
for 109 (read from the mutated netlist of the command's check). A segment
added to ``teardown`` at 5a85fc1 took the HopID of path 0 on every port, which
catches these faults only at index 0. The command's check, rerun alone on
b8339e5 (``signoff run --only mutants``, 1,225 s), left all three surviving,
and the mutated bench passes ``teardown`` with each of them.

At 6e496f9 ``teardown`` ends with a sweep over the indices on all four ports
at once. The free index is set on the HopID of a synced path, both must ask
for a sync within 16 cycles of each other while the far end answers 100
cycles late, and no other valid path may ask. The taken path is then cleared
and its index is the next one set, until all 23 indices have been taken.
Scratch copies of ``tl_path_copy`` with each fault in its own index alone fail
the sweep in the four-state simulator:

.. code-block:: text

   BENCH ERROR cycle 25097: port 0: 1 count messages with request 1 on HopID 0x100 within 16 cycles of the first after path 21 took it from path 22, expected 2
   BENCH ERROR cycle 20503: port 0: 1 count messages with request 1 on HopID 0x10c within 16 cycles of the first after path 11 took it from path 12, expected 2
   BENCH ERROR cycle 15005: port 0: count message with request 1 on HopID 0x102 after path 22 was set on the HopID of path 0

The command's check, rerun alone on 6e496f9 (930 s), caught all three with
``teardown``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 930 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 14 (all): rtl/tl_status.sv:82: '!loaded' stuck at 1, in the logic of u_port1.u_status.loaded

``teardown`` grew from 12,924 to 27,049 cycles, 5.1 s in Verilator on a
loaded machine, and the twelve runs of the sign-off bench took 43.4 s
together there. All 18 runs pass in Verilator on seed 1 and ``teardown`` on
seeds 2 and 3, and ``teardown`` passes in the four-state simulator on seeds 1
to 3. The RTL did not change, so the draw is the eighth run's.
