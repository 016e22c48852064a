Barberry-TL design review
=========================

The plan was reviewed before design work by working concrete cases through it
against the requirements: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with its failing case, and
the plan was fixed as stated. The fixes are part of *Barberry-TL
specification*.

Tests are runs of the top-level testbench, selected with ``+test=NAME``. Flow
runs are recorded under ``runs/``, and the model runs are those of
*Barberry-TL protocol models*. The status column gives the state of each
covering test or run. All twelve testbench runs pass in Verilator at
testbench commit e32066b, on seeds 1 to 6 and in the sign-off bench check.
With the framing hunt by the partner's echo, all fourteen runs of the current
bench, ``hol`` and ``framing`` included, pass on seeds 1 to 3 (run record
``framing_hunt``), and the sign-off bench check has not been run since.
The sign-off mutant and coverage checks of the testbench run in CI. Both
levels meet the mutant bars: the top catches 27 of 30 mutants and 19 of 20 in
control logic, and the band 28 of 30 and 15 of 20 (*Mutant check of the
testbench*).

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - Back-to-back 255-byte packets arrive in 64.75 lane cycles but made 65
       internal words each (header plus 64), so the depth-4 deskew FIFO
       overflowed after about 17 packets with no backpressure to stop it.
       1-byte packets were worse, at 1.6 words per lane cycle.
     - serious
     - The header travels in a per-packet register beside the stream and is
       written beside payload word 0. A packet of n bytes is then ceil(n/4)
       words in (n+4)/4 cycles.
     - ``linerate``
     - ``linerate`` passes, and ``workload`` sustains 65.00 cycles per
       maximum-size packet
   * - DR2
     - After an HEC fault, a reset or power-up, the receiver restarted at byte
       0 after the next lane mark. Headers are not aligned to marks, so at
       offsets 1 to 3 it framed on payload, failed 255 times in 256 and
       returned no credit, and the port's receive side died.
     - serious
     - Framing by HEC, hunting at all four byte offsets and locking only when
       the predicted next header also passes. The mark serves deskew only.
     - ``errors`` (a bad HEC at each byte offset), ``reset_tl``,
       ``reset_cfg``, ``power``, ``skew``
     - all pass
   * - DR3
     - After power-up, a ``clk_tl`` reset or a path change, the port's
       transmit credits were 0 while the partner believed they were granted,
       and the partner's credits for lost RX slots were gone, so no path sent
       again. Clearing a path to change its weight lost grants as well.
     - serious
     - Credits are absolute cumulative limits modulo 256. Each transmitter
       path sends its sent count in band and asks for a sync when it becomes
       valid, after reset and after power-up, and the receiver takes its base
       from that count. Weight and priority may change while the path is
       valid. The sync first specified failed the credit model (CR1 to CR6)
       and was replaced by the count message.
     - ``power`` (full RX slots, no TX credit), ``config_race`` (weight
       change on a live path), ``reset_tl``, model runs ``credit_one``
       and ``credit_two``
     - all pass
   * - DR4
     - A clear of an entry followed 16 ns later by a write with a new HopID,
       while the engine was busy, reached the port as the second value only.
       The port never saw the path stop and spent the old HopID's credit on
       the new one.
     - serious
     - A clear is sent on its own, and the register port holds a later write
       to that entry until the port has acknowledged the clear. After its
       reset a port serves a copy request only once it has seen it low, and
       the engine abandons a send without acknowledge after 16 ``clk_cfg``
       cycles, which the copy model needed (CP1).
     - ``config_race`` (clear and rewrite racing the copy engine), model run
       ``copy``
     - both pass
   * - DR5
     - Three torn-down paths with queued packets held all 7 TX slots, so
       ingress stalled for every path, and a reused path index later sent the
       old packets with the old HopID.
     - serious
     - Ingress drops and counts packets of an invalid path, and a clear drops
       the path's queued packets, frees their slots and clears the path's
       ``synced`` flag before it is acknowledged.
     - ``teardown`` (seven paths, each with one packet admitted on credit
       that the far end then withdraws, holding all TX slots, then torn down
       and the index reused)
     - passes
   * - DR6
     - With shares adding to more than 15, or a partner sending past its
       credit, a valid packet reached the buffer write with every slot in
       use and overwrote a slot in delivery or overran the deskew FIFO.
     - serious
     - R3 drops and counts a packet whose path has its whole share
       outstanding or that finds no free slot. Shares over 15 are flagged in
       port status, and only credit of 1 to 15 makes a path eligible.
     - ``errors`` (oversubscribed shares, a partner sending past credit)
     - passes
   * - DR7
     - Isolation, switched by a ``clk_cfg`` flop at any point of a ``clk_tl``
       cycle, let the lane layer capture a word with valid 1 and some bits
       clamped, or a credit return with half its HopID clamped.
     - serious
     - On a power-down request each port finishes the packet on its lanes,
       drives its lane outputs and credit returns idle and reports idle, and
       isolation follows, with a timeout. Clamp values are the idle values.
     - ``power`` (three power-downs at random points in traffic)
     - passes
   * - DR8
     - The master table alone is 3,840 scan flops (about 1,400 um2), so a band
       of 14 to 18 um was 75% to over 100% full, and the outline left 0.052
       um2 for each cell other than a register.
     - serious
     - Band sized from its cell area at about 70% density, and the outline
       derived from the synthesized cell area with scan twins, with a width
       condition for the macro rows.
     - ``paths_sizing`` (first synthesis of both levels), ``first_placement``,
       ``second_placement``
     - passed in ``signoff`` at 23 paths, with the outline fixed at RTL
       freeze: top core 236.412 x 146.88 um at 64.1% placed and 68.0% final,
       band 22.032 um wide, both levels routed with setup and hold met. The
       band stands at 59%, under 70%, because its width stops at the 22 um
       floor of its range
   * - DR9
     - The kit's SRAM view charges 1.345 pJ on every edge of both clock pins,
       7.3 mW per free-running macro, and sign-off adds 2.5 mW on top, about
       237 mW for 24 macros against the 60 mW planned.
     - serious
     - The wrapper gates both macro clocks on their enables, and straps and
       bumps are sized from the power that sign-off reports.
     - power and IR on the first routed top
     - passed in ``signoff``: with the workload's activity and 2.5 mW for
       each macro, the top's worst static drop is 0.62% on VDD_SW, 0.77% on
       VSS and 0.21% on VDD_AON, under the 2.1% share
   * - DR10
     - The lane receive interface had one valid bit, so a last cycle with one
       valid byte was read as three header bytes.
     - minor
     - A valid per byte on ``ln<n>_rx``, as on ``ln<n>_tx``.
     - ``latency`` (a short packet followed by idle)
     - passes
   * - DR11
     - With the header at byte 1, payload word 0 completes two cycles later,
       and the stages as first allotted reached exactly 12 cycles.
     - minor
     - Latency counted from the header's first byte, half-entry writes, R3
       beside the realigner, 10 cycles worst case.
     - ``latency`` (each header byte offset)
     - passes at 10 cycles worst case
   * - DR12
     - The drop counters sit on ``clk_tl`` and VDD_SW, and register reads
       returned only the master. They could not be read.
     - minor
     - A status read handshake per port, with clamped read data.
     - ``errors`` (each counter after a provoked drop), ``power`` (counters
       read 0 while the port is off)
     - both pass
   * - DR13
     - A gated register group with no enable during reset stayed unknown, so
       the four-state check and the power-up half of the acceptance test
       failed.
     - minor
     - ``clock_gate`` ORs the synchronized reset into its enable.
     - ``reset_tl`` (two-state), four-state reset simulation
     - ``reset_tl`` passes. The four-state reset simulation is not yet run.
   * - DR14
     - A second ``clk_tl`` reset during a refill could accept the
       copy-complete meant for the first.
     - minor
     - The port raises a copy request after each reset, and the engine
       answers only when that port's dirty bits are clear. The port holds
       ``fill_req`` low for at least 24 ``clk_tl`` cycles after its reset, so
       the engine sees every reset, which the copy model needed (CP2).
     - ``reset_tl`` (two ``rst_tl_n`` pulses 30 ns apart), model run ``copy``
     - both pass
   * - DR15
     - The power controller's reset state was undefined, and either choice
       broke a case, clamps opening over an unpowered domain or four ports
       cut on a live link.
     - minor
     - A ``clk_cfg`` reset clears the master and runs the power-up sequence.
       The clamps close at once, which is listed as a limitation.
     - ``reset_cfg`` (``rst_cfg_n`` in mid-traffic and during power-down)
     - passes
   * - DR16
     - A transfer could be accepted on the edge where reset first acts.
     - minor
     - Each port's ready is gated by its synchronized reset, whose assertion
       is asynchronous.
     - ``reset_tl``, ``config_race`` (reset asserted between clock edges,
       and ready must be 0 at the edge where it first acts)
     - both pass
   * - DR17
     - M7 is vertical in the kit and cannot carry the lane inputs across
       the band.
     - minor
     - The lane inputs cross on M6 between the straps.
     - first routed top
     - passed in ``signoff``: the top routes with no router violation, the
       band blocks M1 to M5 and the lane inputs cross it on M6; the M6 straps
       start 1 um clear of the band's top pins (``first_route``)
   * - DR18
     - At the fast corner the macro's 50 ps hold (55 ps derated) plus 8 ps of
       uncertainty exceeds a flop's clock-to-output of about 32 ps on every
       input pin, which would need about 3,500 hold buffers.
     - minor
     - Each macro's clock comes from a clock gate one level deep on the
       register tree, like the registers that launch its inputs, with no
       early offset, and the hold repair after the tree meets hold on the
       macro inputs within the budgeted hold buffers.
     - fast-corner hold after the clock tree
     - passed in ``signoff``: each macro clock comes from a clock gate on the
       register tree, one level deep like the registers that launch its
       inputs, and hold at FF is met (+5.9 ps on extracted wires). The clock
       tree stage added about 6,600 hold buffers, most on scan and lane-input
       paths; about 190 sit on macro inputs

Second review
-------------

The fixed plan was reviewed again, mainly against the credit, copy and
framing rules, and these cases were raised against it. The credit cases were
then worked through in the protocol models, whose count message answers cases
1, 2 and 5.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 16 12

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
     - Status
   * - 1
     - A path gets no transmit credit if its transmitter becomes valid after
       the partner's receiver sent its sync.
     - serious
     - Fixed by the count message. An unsynced transmitter path asks for a
       sync every 32 cycles, and a sync no longer zeroes the sent count, so a
       sync that meets a packet in flight is harmless (CR1, CR2, CR6).
     - ``reset_tl``, ``power``, ``errors``, model runs ``credit_one`` and
       ``credit_two``
     - all pass
   * - 2
     - Packets lost while the receiver hunts never return credit, so a path
       with a share of one hangs at power-up.
     - serious
     - Fixed by the count message. A synced path that has had a packet queued
       and no credit for 256 cycles sends its count, and the receiver's limit
       is rebuilt from it (CR4). Drops at the header lookup still return their
       credit at once.
     - ``errors``, ``power``, ``reset_tl``, model run ``credit_one``
     - all pass
   * - 3
     - One stalled path blocks every other path of its port in both
       directions, through the single adapter ready.
     - serious
     - Fixed by per-path ready bits in both directions. A packet enters the
       TX buffer only against credit that queued packets have not claimed,
       at most 4 of the 7 slots a path, and the receiver delivers the oldest
       packet whose path the adapter can take (*Barberry-TL specification*,
       sections Admission and Delivery order).
     - ``hol`` (a path without credit on transmit, a path the adapter does
       not take on receive, each beside a path that must keep 65 cycles per
       maximum-size packet)
     - ``hol`` failed in both directions before the change (0 packets in
       1,950 cycles) and passes after it, at 65.48 cycles a packet on
       transmit and 65.50 on receive, the half cycle being the held path's
       starvation count messages
   * - 4
     - The register port hangs when software clears and rewrites a path while
       VDD_SW is off.
     - serious
     - Fixed. ``clear_pending`` is released for an isolated port.
     - ``power`` (a path set up, cleared and set up again while the ports
       are off), model run ``copy``
     - both pass. ``power`` fails with the band's release of held clears
       removed.
   * - 5
     - Clearing a path forgot its packets still in the RX buffer, so their
       slots were granted twice.
     - serious
     - Fixed by the count message and the kept O. O is kept through a clear,
       freed slots of a cleared path return no credit, and the limit that a
       count message sets is S + share - O (CR5). Residual when the share
       moves to another path, where the drops are counted and their credit
       returned.
     - ``teardown``, ``config_race``, model runs ``credit_one`` and
       ``credit_two``
     - all pass
   * - 6
     - After a header error, constant payload can lock the receiver to a
       false boundary.
     - serious
     - Fixed by the echo hunt. The HEC coset 0x55 ruled it out for all-zero
       payload only, and a payload that carried a valid header image at the
       same place in successive packets still locked the first rule falsely.
       A hunting receiver now locks only on a count message that echoes the
       value of its own hunt request, followed by a header that passes
       (*Barberry-TL specification*, section Framing by HEC). Residual: a
       payload carrying the echo of the current value, 1 chance in 2,047 per
       such image during a hunt, listed in *Barberry-TL integration notes*.
     - ``errors`` (a bad header among all-zero maximum-size packets),
       ``framing`` (a header image, and then the image of an echo with the
       previous value, at one payload offset in every packet), model runs
       ``credit_hunt`` and ``credit_hunt_break_hec``
     - ``framing`` failed at all eight offsets from 0 to 252 before the
       change and passes at all sixteen after it, losing only the bad packet
       (run record ``framing_hunt``). ``errors`` and ``credit_hunt`` pass,
       and the first rule fails the model.

Review of the changes after freeze
----------------------------------

Three changes after RTL freeze altered the architecture: the clamps moved out
of ``tl_aon`` into always-on cells of the top, so that every input of the
band is always-on and has its buffer; per-path ready bits on the adapter links
with transmit admission against credit; and the die went to 1.6:1. The
changed plan was reviewed against the requirements alone before its RTL was
written, and these cases were raised against it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 16 12

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
     - Status
   * - 1
     - Buffers that the flow inserts on the ports, on the isolation enables or
       on always-on nets are created after synthesis and can stand in
       always-on rows while the netlist has them on VDD_SW, or on VDD_SW
       after a clamp, where they are unknown at power-down.
     - serious
     - Port buffers, clamps and the isolation enables' buffers are placed by
       script in the always-on strips, join the region's group, take VDD_AON
       and are kept from repair, as are the nets into and out of each clamp.
       The region is exclusive, and every other cell that legalization leaves
       there is moved out.
     - ``make check-floorplan`` (strip rule), ``make checks`` (power
       intent), ``make gate-power``
     - all pass on the layouts of ``fourth_signoff``: 328 of 328 crossings
       from VDD_SW into VDD_AON are clamped, and the power-down simulation
       passes
   * - 2
     - A clamp to 0 as "data AND NOT isolation" is no single cell in the kit,
       and a NOR2 with an inverter on the data would put an always-on
       inverter on a switched input.
     - serious
     - The band drives active-low enables. Each clamp bit is one kit gate
       instantiated in ``iso_clamp``, an AND2 with the active-low enable for
       a value of 0 and an OR2 with the active-high enable for a value of 1,
       kept cell for cell by synthesis.
     - synthesis (328 clamp cells, each driven by the band's enable), power
       intent check
     - both pass
   * - 3
     - Isolation at the STOPPING time-out rises while the lane registers
       still change, if a port cannot go idle within 256 ``clk_cfg`` cycles.
     - serious
     - Rejected. Idle depends only on the transmit lane side, which finishes
       within 71 ``clk_tl`` cycles of stop (a packet whose read began in the
       cycle before stop, behind the tail of the one before), and receive
       delivery never holds it. The time-out (1,382 ``clk_tl`` cycles) is
       reached only by a port whose clock has stopped, whose outputs are then
       static.
     - ``power``
     - passes
   * - 4
     - Shifting a 1 through the isolation register would clamp the switched
       scan outputs and break the chains.
     - serious
     - Already answered. Isolation is open while ``test_mode`` is 1, and the
       shift mode holds it at 1.
     - gate-level scan simulation
     - passes (20 ``clk_tl`` and 5 ``clk_cfg`` chains, 1,243 shifts)
   * - 5
     - The new outline lowers utilization from 66% of the core.
     - serious
     - Rejected. The outline is the specification's, and the freeze areas
       fill 65.6% of the new core, which is reported.
     - ``make checks`` (utilization)
     - reported: 68.2% after placement and 72.4% final, over the
       utilization check's 70%, because the per-path logic added 12% of
       cells after freeze; listed in ``signoff/pending``
   * - 6
     - A band narrowed for 70% density could leave the first bump column's
       VDD_AON pads partly over VDD_SW.
     - serious
     - The band keeps 22.032 um (section Floorplan), and its pads lie over
       the always-on region.
     - sign-off IR and grid checks
     - both pass in ``fourth_signoff`` (VDD_AON 0.21% at the top)
   * - 7
     - The macro rows' offset from the band was stated inconsistently.
     - minor
     - Absolute positions are given in section Floorplan.
     - ``make check-floorplan``
     - passes
   * - 8
     - A starvation trigger on zero credit alone sends a count message every
       256 cycles for every path whose partner's adapter is stalled, up to
       17% of the link.
     - minor
     - At most one starvation count message per port every 256 cycles,
       rotating over the starved paths.
     - ``workload``, ``hol``, ``paths``, model run ``credit_one``
     - all pass (65.00 cycles a packet in ``workload``, 65.48 and 65.50
       beside a starved path in ``hol``)
   * - 9
     - One path admitted up to the whole TX buffer blocks every other path if
       a sync then lowers its credit.
     - minor
     - A path holds at most 4 of the 7 TX slots.
     - ``hol``, ``teardown``, ``paths``
     - all pass
   * - 10
     - Locking only on a count message can still be forged by a payload that
       carries a count message image, and needs the partner's help.
     - serious
     - Fixed. The hunting receiver's request carries an 11-bit value drawn
       afresh for each hunt, the partner echoes it between packets, and the
       receiver locks only on the echo of its current value. The credit
       protocol changed with it and was model-checked first.
     - ``framing`` (images of a count message echoing the previous value),
       model runs ``credit_hunt``, ``credit_hunt_break_echo`` and
       ``credit_hunt_break_value``
     - ``framing`` and ``credit_hunt`` pass. Locking on a count message
       without the echo, or keeping the value of the hunt before, fails the
       model.
