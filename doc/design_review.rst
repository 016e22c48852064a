Barberry-TL design review
=========================

The plan was reviewed before design work by working concrete cases through it
against the requirements: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with its failing case, and
the plan was fixed as stated. The fixes are part of *Barberry-TL
specification*.

Tests are runs of the top-level testbench, selected with ``+test=NAME``. Flow
runs are recorded under ``runs/``. The status column gives the state of each
covering test or run and is updated as they are run.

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
     - not run yet
   * - DR2
     - After an HEC fault, a reset or power-up, the receiver restarted at byte
       0 after the next lane mark. Headers are not aligned to marks, so at
       offsets 1 to 3 it framed on payload, failed 255 times in 256 and
       returned no credit, and the port's receive side died.
     - serious
     - Framing by HEC, hunting at all four byte offsets and locking only when
       the predicted next header also passes. The mark serves deskew only.
     - ``errors`` (HEC faults at each offset), ``resets``, ``power``
     - not run yet
   * - DR3
     - After power-up, a ``clk_tl`` reset or a path change, the port's
       transmit credits were 0 while the partner believed they were granted,
       and the partner's credits for lost RX slots were gone, so no path sent
       again. Clearing a path to change its weight lost grants as well.
     - serious
     - Credits are absolute cumulative limits modulo 256, with a sync sent
       when a path becomes valid, after reset and after power-up. Weight and
       priority may change while the path is valid.
     - ``power`` (full RX slots, no TX credit), ``config_race`` (weight
       change on a live path), credit model
     - not run yet
   * - DR4
     - A clear of an entry followed 16 ns later by a write with a new HopID,
       while the engine was busy, reached the port as the second value only.
       The port never saw the path stop and spent the old HopID's credit on
       the new one.
     - serious
     - A clear is sent on its own, and the register port holds a later write
       to that entry until the port has acknowledged the clear.
     - ``config_race`` (clear and rewrite racing the copy engine), copy model
     - not run yet
   * - DR5
     - Three torn-down paths with queued packets held all 7 TX slots, so
       ingress stalled for every path, and a reused path index later sent the
       old packets with the old HopID.
     - serious
     - Ingress drops and counts packets of an invalid path, and a clear drops
       the path's queued packets, frees their slots and zeroes its state
       before it is acknowledged.
     - ``config_race`` (teardown with queued packets)
     - not run yet
   * - DR6
     - With shares adding to more than 15, or a partner sending past its
       credit, a valid packet reached the buffer write with every slot in
       use and overwrote a slot in delivery or overran the deskew FIFO.
     - serious
     - R3 drops and counts a packet whose path has its whole share
       outstanding or that finds no free slot. Shares over 15 are flagged in
       port status, and only credit of 1 to 15 makes a path eligible.
     - ``errors`` (oversubscribed shares, a partner sending past credit)
     - not run yet
   * - DR7
     - Isolation, switched by a ``clk_cfg`` flop at any point of a ``clk_tl``
       cycle, let the lane layer capture a word with valid 1 and some bits
       clamped, or a credit return with half its HopID clamped.
     - serious
     - On a power-down request each port finishes the packet on its lanes,
       drives its lane outputs and credit returns idle and reports idle, and
       isolation follows, with a timeout. Clamp values are the idle values.
     - ``power`` (power-down at each point of a maximum-size packet)
     - not run yet
   * - DR8
     - The master table alone is 3,840 scan flops (about 1,400 um2), so a band
       of 14 to 18 um was 75% to over 100% full, and the outline left 0.052
       um2 for each cell other than a register.
     - serious
     - Band of 22 to 25 um sized from its flop area at about 70% density, and
       the outline derived again with scan-flop area (28,900 um2, 215 x 134
       um) and a width condition for the macro rows.
     - first synthesis of both levels, first placement of ``tl_aon``
     - not run yet
   * - DR9
     - The kit's SRAM view charges 1.345 pJ on every edge of both clock pins,
       7.3 mW per free-running macro, and sign-off adds 2.5 mW on top, about
       237 mW for 24 macros against the 60 mW planned.
     - serious
     - The wrapper gates both macro clocks on their enables, and straps and
       bumps are sized from the power that sign-off reports.
     - power and IR on the first routed top
     - not run yet
   * - DR10
     - The lane receive interface had one valid bit, so a last cycle with one
       valid byte was read as three header bytes.
     - minor
     - A valid per byte on ``ln<n>_rx``, as on ``ln<n>_tx``.
     - ``latency`` (a short packet followed by idle)
     - not run yet
   * - DR11
     - With the header at byte 1, payload word 0 completes two cycles later,
       and the stages as first allotted reached exactly 12 cycles.
     - minor
     - Latency counted from the header's first byte, half-entry writes, R3
       beside the realigner, 10 cycles worst case.
     - ``latency`` (each header byte offset)
     - not run yet
   * - DR12
     - The drop counters sit on ``clk_tl`` and VDD_SW, and register reads
       returned only the master. They could not be read.
     - minor
     - A status read handshake per port, with clamped read data.
     - ``errors`` (each counter after a provoked drop), ``power`` (read while
       the port is off)
     - not run yet
   * - DR13
     - A gated register group with no enable during reset stayed unknown, so
       the four-state check and the power-up half of the acceptance test
       failed.
     - minor
     - ``clock_gate`` ORs the synchronized reset into its enable.
     - ``resets`` (from an unknown state), four-state reset simulation
     - not run yet
   * - DR14
     - A second ``clk_tl`` reset during a refill could accept the
       copy-complete meant for the first.
     - minor
     - The port raises a copy request after each reset, and the engine
       answers only when that port's dirty bits are clear.
     - ``resets`` (two ``rst_tl_n`` pulses 30 ns apart), copy model
     - not run yet
   * - DR15
     - The power controller's reset state was undefined, and either choice
       broke a case, clamps opening over an unpowered domain or four ports
       cut on a live link.
     - minor
     - A ``clk_cfg`` reset clears the master and runs the power-up sequence.
       The clamps close at once, which is listed as a limitation.
     - ``resets`` (``rst_cfg_n`` in mid-traffic), ``power`` (``rst_cfg_n``
       during power-down)
     - not run yet
   * - DR16
     - A transfer could be accepted on the edge where reset first acts.
     - minor
     - Each port's ready is gated by its synchronized reset, whose assertion
       is asynchronous.
     - ``resets`` (reset asserted while ready is 1, access in the first cycle
       after)
     - not run yet
   * - DR17
     - M7 is vertical in the kit and cannot carry the lane inputs across
       the band.
     - minor
     - The lane inputs cross on M6 between the straps.
     - first routed top
     - not run yet
   * - DR18
     - At the fast corner the macro's 50 ps hold (55 ps derated) plus 8 ps of
       uncertainty exceeds a flop's clock-to-output of about 32 ps on every
       input pin, which would need about 3,500 hold buffers.
     - minor
     - The macro clock pins hang on the tree about 40 ps early, and the
       remaining hold buffers are budgeted.
     - fast-corner hold after the clock tree
     - not run yet

Second review
-------------

The fixed plan was reviewed again, mainly against the credit, copy and
framing rules, and these cases were raised against it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - A path gets no transmit credit if its transmitter becomes valid after
       the partner's receiver sent its sync.
     - serious
     - Fixed by the periodic resend with sync while the receiver has seen
       nothing, and by the transmitter's rule for accepting a sync. Open and
       listed: packets in flight that reach a restarted receiver can end its
       sync repeats, and so can traffic from before a one-sided restart.
     - ``resets``, ``power``, credit model
   * - 2
     - Packets lost while the receiver hunts never return credit, so a path
       with a share of one hangs at power-up.
     - serious
     - Open and listed. Partly answered by the immediate credit return on
       drops at the header lookup.
     - ``power``
   * - 3
     - One stalled path blocks every other path of its port in both
       directions, through the single adapter ready.
     - serious
     - Open and listed. The fix needs per-path ready bits, an interface
       change.
     - none
   * - 4
     - The register port hangs when software clears and rewrites a path while
       VDD_SW is off.
     - serious
     - Fixed. ``clear_pending`` is released for an isolated port.
     - ``power`` (clear and rewrite while off)
   * - 5
     - Clearing a path forgot its packets still in the RX buffer, so their
       slots were granted twice.
     - serious
     - Fixed. O is kept through a clear, freed slots of a cleared path return
       no credit, and the sync of a newly valid path waits for O to reach 0.
       Residual when the share moves to another path, where the drops are
       counted and their credit returned.
     - ``config_race`` (teardown with queued packets)
   * - 6
     - After a header error, constant payload can lock the receiver to a
       false boundary.
     - serious
     - Fixed for all-zero payload by the HEC coset 0x55. Open and listed: a
       payload that carries a valid header image at the same place in
       successive packets can still lock falsely.
     - ``errors`` (HEC faults at each offset)
