Mutant check of the testbench
=============================

The sign-off mutant check draws single-bit mutants from the RTL as Yosys reads
it and runs the eleven testbench runs on each. A mutant is caught when a run
fails or hangs. The bars are 26 of 30 mutants drawn over all modules and 14 of
20 drawn from control logic, and with no mutant on every run must pass. The
check was run with ``signoff run signoff/barberry_tl.toml --only mutants`` on
the top level at testbench commits a1cbbba and c206440, and with ``signoff/tl_aon.toml``
on the band at a1cbbba and again at c206440.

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

With no mutant on, the eleven runs took 23.2 s together in the top's sign-off
build at a1cbbba and 16.5 s in the band's at c206440, against a limit of
40 s. The longest is ``power`` at 3.9 s. The ``registers`` run at c206440
adds about 10,000 lane cycles to the one at a1cbbba.

On the band, four survivors at a1cbbba were entry bits or entry clock-gate
enables of paths that no run wrote (15, 16, 19 and 20 on various ports). The
``registers`` run now writes every entry of every port with a pattern and its
complement while the entry is invalid, and reads each back, which catches
them. The band's remaining survivors are the power controller's acknowledge
and stop flag on the way to OFF, a dirty bit of entry 20 at refill, the
status read's request, index and wait counter around its 16-cycle time-out,
the copy engine's fill start and acknowledge terms, and the first stage of the
band's reset synchronizer.

Most survivors on the top level sit in per-path logic of path indices that no
run uses (paths 6, 7, 10, 12, 13, 19 and 22), because the runs carry traffic
on paths 0 and 1 and only briefly on 2, 3 and 21. Others are the scheduler's
priority compare and start condition, the RX credit change and clear terms,
the count-message timer, the status register's load flag, clock-gate reset
terms, a reset synchronizer's test-mode bypass, the last-word validity check
at ingress, and the shares-over-15 sum. These need runs with traffic on every
path index, with paths of several priorities eligible together, and with
``test_mode`` raised, and they are open.
