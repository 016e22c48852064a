Barberry-TL gate-level simulation
=================================

The gate-level runs simulate the final netlists of both levels together: the
top netlist of ``barberry_tl``, with its instance ``u_aon`` taken from the
band's own netlist. The four ports, the SRAMs, the isolation clamps and the
top's port buffers are cells of the top netlist, and the band is a netlist of
its own on VDD_AON.
The runs check what the RTL testbench cannot see: the stitched scan chains,
the reset of every control output from an unknown start, and the removal of
VDD_SW under traffic. The design is described in *Barberry-TL specification*
and its pins in *Barberry-TL interface*.

Netlists and models
-------------------

Cells are simulated with the kit's Verilog models at zero delay and without
timing checks. The kit provides models of the regular-threshold cells only,
so the low and super-low threshold cells are renamed copies of them, written
to ``build/gate`` at run time. The clock gate and the two clamp cells are the
project's models ``sim/ICGx1_ASAP7_75t_R.sv``, ``sim/AND2x2_ASAP7_75t_R.sv``
and ``sim/OR2x2_ASAP7_75t_R.sv``, which replace the kit's regular-threshold
models of those cells, and the register files are
``sim/fakeregfile_128x64.sv``. Every flop and every SRAM word starts unknown.

The netlists are make variables, so that a run can be pointed at any layout
of both levels.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Variable
     - Default
     - Contents
   * - ``GATE_TOP_NETLIST``
     - ``build/barberry_tl/6_final.v``
     - top netlist
   * - ``GATE_BAND_NETLIST``
     - ``build/tl_aon/6_final.v``
     - band netlist, for ``u_aon``
   * - ``GATE_TOP_DEF``
     - ``build/barberry_tl/6_final.def``
     - top layout, read for the supply of each cell
   * - ``GATE_KIT_MODELS``
     - the platform's ``verilog/stdcell``
     - cell models

Before each run, ``tb/gate/gate_setup.py`` reads both netlists and the top's
layout. It traces every ``clk_tl`` chain from its ``scan_out_tl`` pin back to
the data pin of its clamp in ``u_clamp_scan``, and from there through buffers
and scan flops to its scan input, and fails on any other cell in the path. It
sorts the cells of the top by the supply that the layout joins to their VDD
pin, and fails on a cell joined to both supplies or to neither. Only the cells
on VDD_SW are switched off in the power-down run. The cells on VDD_AON are the
strip's port buffers, the clamps and the buffers of the isolation enables, and
``u_aon`` is always-on as a whole.
A missing netlist, a setup or compile error, a run longer than 600 s, and a
bench that ends without its verdict all fail the target.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Target
     - Run
   * - ``gate-scan``
     - Scan shift through all 25 chains at 100 MHz, with ``test_mode`` and
       ``scan_en`` at 1.
   * - ``gate-reset``
     - Reset of both domains from an unknown start, then power-up and refill.
   * - ``gate-power``
     - Power-down of VDD_SW under traffic and power-up, as the statement of
       work asks for acceptance.
   * - ``gate-bad``
     - Each run on a bad netlist from ``tests/cases``, which it must refuse.

``make gate`` runs all four. On the final netlists each run takes under a
minute, and ``gate-bad`` about two.

Scan shift
~~~~~~~~~~

Each chain is sent a random bit in every shift cycle, 200 more than the
longest chain holds. A bit sent must come out after exactly the chain's
length in flops, inverted when the chain holds an odd number of inverting
links (every SDFH link inverts, because the flop has only QN). The output
after one shift fewer than the length must still be unknown, so that a
shorter chain cannot pass.

The clamps are then checked out of test mode. With the power controller reset
to OFF and ``clk_cfg`` held low, the ``clk_tl`` chains shift 64 times behind
the closed clamps, and ``scan_out_tl`` must stay 0 while the chains' own ends,
at the data pins of the scan clamps, carry ones. After the controller has powered the ports up, ``scan_out_tl``
must equal the chains' ends in each of 64 more shifts.

Reset
~~~~~

Both reset pins are low from time 0 with both clocks running, ``pwr_sw_req``
and ``pwr_sw_good`` at 1 and the lane and adapter inputs at rest. The checks
start after 4 ``clk_cfg`` cycles of reset and run in every ``clk_tl`` cycle
through the release, the power-up and the refill, until all ports are filled
and 200 cycles more. Registers 0x0000, 0x0004 and 0x0008 are read on the way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Rule
   * - ``ad<n>_tx_ready``, ``ad<n>_rx_valid``, ``ln<n>_tx_bvalid``,
       ``ln<n>_cr_valid``, ``ln<n>_cr_sync``, ``pwr_sw_ack``, ``cfg_ack``
     - known in every cycle (34 bits)
   * - ``ad<n>_rx_last``
     - known while ``ad<n>_rx_valid`` is 1, since it belongs to the word that
       valid qualifies
   * - ``cfg_rdata``
     - known while ``cfg_ack`` answers a read

The data and sideband outputs that a valid qualifies (``ad<n>_rx_data``,
``bytes``, ``adapter``, ``hopid``, ``pdf`` and the credit fields) are not
checked here, and neither are the scan outputs.

Power-down
~~~~~~~~~~

The run reuses the testbench's link partner, adapter, register port driver and
power driver, and its model of the block, which check every packet delivered.
After reset, each port gets two valid paths with traffic in both directions
(1 to 256 bytes a packet), and a few entries that are not valid hold other
values. After 1,200 ``clk_tl`` cycles of traffic the platform lowers
``pwr_sw_req``, waits for ``pwr_sw_ack`` and lowers ``pwr_sw_good``, as
*Barberry-TL interface*, section Power handshake, describes.

VDD_SW is then removed. For the run, every cell that the layout puts on
VDD_SW is replaced by a wrapper that drives X on its outputs while the rail is
off, every switched flop loses its state to X, and every SRAM bit reads X until
it is written again. While the rail is off the run checks:

- in every ``clk_tl`` cycle, that ``ln<n>_tx_*``, ``ln<n>_cr_*`` and
  ``scan_out_tl`` are 0 and ``pwr_sw_ack`` is 1, and that the adapter outputs
  are unknown, which shows that the rail is really off,
- over the register port, that the power register reads 0x0000_0006, the copy
  register 0, all 16 status words of every port 0, and every path entry of
  every port the value written.

The rail then comes back and the platform raises ``pwr_sw_req`` and
``pwr_sw_good``. The adapter word registers, which have no reset, must be
unknown at that point, which shows that the state was lost. The power
controller alone applies the switched reset. The lane outputs stay at 0 until
``pwr_sw_ack`` falls, and from then on the control and lane outputs must be
known in every cycle. Each port must deliver at least 4 packets in each
direction within 1,500 cycles after its refill, and the traffic then drains
with every packet accounted for.

Bad netlists
------------

``make gate-bad`` builds each bad netlist from the final ones by the edit in
``tests/cases/CASE/edits.txt``, runs the matching bench, and passes only if the
run fails with the messages in ``expected.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Edit
     - Refused by
   * - ``gate_scan_bad``
     - scan enable of the 100th flop of chain 7 tied to 0
     - ``gate-scan``, wrong bits out of ``scan_out_tl[7]``
   * - ``gate_reset_bad``
     - the flop behind ``ad1_rx_valid`` takes its own output and so has no
       reset
     - ``gate-reset``, ``ad1_rx_valid`` unknown
   * - ``gate_power_bad``
     - the strip's buffer of ``ln2_tx_bvalid[0]`` on VDD_SW
     - ``gate-power``, an unclamped lane output while off

Results
-------

The runs below are on the final netlists of both levels, identified by the
start of their SHA-256: the top netlist ``fadfc162ee252a10``, its layout
``d8fb809014b0c67b`` and the band netlist ``ef1c3894d283b8fa``. Netlists written
from the placed databases of both levels, before the final ones existed, gave
the same figures in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Run
     - Figures
     - Result
   * - ``gate-scan``
     - 20 ``clk_tl`` chains of 967 to 968 flops (19,348), 12 of them
       inverting, and 5 ``clk_cfg`` chains of 650 to 651 flops (3,253), 3
       inverting. 1,168 shifts, 200 to 518 bits checked a chain, no error.
       ``scan_out_tl`` 0 over 64 shifts with isolation on (618 ones behind the
       clamps) and equal to the chains over 64 with isolation off.
     - pass
   * - ``gate-reset``
     - 34 control outputs known in all 1,462 ``clk_tl`` cycles checked, 32
       read answers known. ``ad<n>_rx_last`` unknown with valid 0 in all
       1,462 cycles on every port, and never delivered.
     - pass
   * - ``gate-power``
     - 96,817 cells on VDD_SW, 605 strip cells and the band on VDD_AON. 38 to
       39 packets out on each port's lanes and 31 to 38 to its adapter before
       the power-down. ``pwr_sw_ack`` rose 15 ``clk_cfg`` cycles after
       ``pwr_sw_req`` fell and fell 23 cycles after ``pwr_sw_good`` rose.
       Clamps held in 3,746 cycles, 3,406 of them with the rail off, and 158
       register reads while off. 38 to 40 packets on the lanes and 37 to 42 to
       the adapter of each port in 1,500 cycles after power-up. 83 packets
       delivered on each port's lanes and 79 to 82 to its adapters, with 1 and
       3 to 5 lost at the power-down, as held packets are, and 2,250 checks.
     - pass
   * - ``gate-bad``
     - The three bad netlists are refused with the expected messages.
     - pass

The clamps of ``scan_out_tl`` follow isolation, not ``test_mode``. Out of test
mode with the ports powered, ``scan_out_tl`` shows the last flop of each chain,
and in the 4 ``clk_cfg`` cycles between the release of isolation and the fall
of ``pwr_sw_ack`` a power-down run on the placed netlists, which still checked
it there, saw it carry ones and unknown bits, since some chains end on data
registers without reset. It is 0 outside test mode only
while the ports are isolated, where *Barberry-TL integration notes*, section
Scan chains, has it clamped to 0 whenever ``test_mode`` is 0. The platform must
therefore ignore ``scan_out_tl`` outside scan test.

What the runs leave out
-----------------------

- Timing. The runs are at zero delay, so they show function and
  connectivity, and the timing of the netlists is left to sign-off.
- ``ad<n>_rx_last`` has no reset and stays unknown from reset until the first
  word is delivered, while ``ad<n>_rx_valid`` is 0. *Barberry-TL interface*,
  section Adapter protocol, makes it meaningful only with valid, so this is
  allowed, and the reset run reports it without failing.
- A clock gate keeps its latch through the power-down, because the latch is
  loaded again in every low phase of its clock.
- One power cycle, at one point of the traffic, with one seed.
