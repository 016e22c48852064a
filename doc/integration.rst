Barberry-TL integration notes
=============================

Barberry-TL is delivered as one hardened block, ``barberry_tl``, which
contains the hardened always-on band ``tl_aon``. It sits between the two-lane
logical layers of four USB4 ports to the west and the protocol adapters to
the east, with the register port of the connection manager at the west end of
the north edge. Its design is given in *Barberry-TL specification* and its
pins, protocols and registers in *Barberry-TL interface*.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Supply
     - Feeds
     - Bumps
   * - VDD_AON
     - ``tl_aon`` and the always-on strip of port buffers
     - 2, in the column over the band (x = 14 um), at y = 17.2 and 117.2 um
   * - VDD_SW
     - the four ports and the 24 SRAM macros
     - 6, alternating with VSS in the other four columns
   * - VSS
     - both domains, joined in metal
     - 7, the middle of the band's column and 6 elsewhere

Bumps lie on the chip's 50 um grid, with the block's first column centered on
the band. Both supplies have the same nominal voltage. The platform regulator
switches VDD_SW, and VDD_AON stays up whenever the processor is powered. LVS
keeps VDD_SW and VDD_AON as separate nets, and the chip must not join them.
The static IR budget is 2.1% at the top level and 0.3% inside ``tl_aon`` at
the peak workload, which together are the 3% at 1.25 times peak power. The
chip's own grid drop to the bumps is outside these figures.

Power sequencing
----------------

The platform must follow these rules.

- VDD_AON is up and ``clk_cfg`` is running before ``rst_cfg_n`` is released.
  ``tl_aon`` leaves reset with VDD_SW isolated and in reset and with
  ``pwr_sw_ack`` at 1.
- To power up, the platform brings VDD_SW up, waits until it is stable, then
  raises ``pwr_sw_good`` and ``pwr_sw_req``. ``clk_tl`` must run from then
  on, because the ports are reset synchronously during the 16 ``clk_cfg``
  cycles before isolation is released. Traffic may start once
  ``pwr_sw_ack`` is 0 and the port's filled bit (register 0x0008) is 1.
- To power down, the platform lowers ``pwr_sw_req`` and waits for
  ``pwr_sw_ack``. It may remove VDD_SW only while ``pwr_sw_req`` is 0 and
  ``pwr_sw_ack`` is 1, and lowers ``pwr_sw_good`` no later than the rail
  starts to fall. ``clk_tl`` should keep running until ``pwr_sw_ack`` rises,
  so that the ports can finish their packets. Otherwise the controller's
  timeout (256 ``clk_cfg`` cycles) isolates them, possibly within a word.
- ``pwr_sw_ack`` at 1 after a reset of ``clk_cfg`` does not by itself allow
  the rail to be removed.

Packets held in the buffers at power-off are lost. The path configuration is
kept, so software need not reprogram it after power-up.

Clocks and resets
-----------------

``clk_tl`` (1.35 GHz) and ``clk_cfg`` (250 MHz) are asynchronous to each
other and enter as top ports, ``clk_tl`` on the east edge between ports 1 and
2, ``clk_cfg`` on the north edge over the band. Both run at 100 MHz in scan
shift. There are no generated or divided clocks in the block.

``rst_tl_n`` and ``rst_cfg_n`` are active low and may be asserted
asynchronously. The clock of the domain must be running while its reset is
released, and the release is synchronized inside. ``rst_tl_n`` resets all four
ports and ``rst_cfg_n`` resets ``tl_aon`` and, through the power controller,
the ports as well. A reset of ``clk_cfg`` clears the path configuration, which
software must then reprogram. Either reset can cut a packet on the
lanes and on the adapter links. The adapters must be reset with
``rst_tl_n``, or must restart a cut packet and discard a cut receive packet.

Lane layer
----------

The lane logical layer of each port must meet these conditions:

- It takes a lane word in every ``clk_tl`` cycle, since the block has no lane
  backpressure, and accepts the idle value (``bvalid`` 0, data 0) that the
  clamps hold while VDD_SW is off.
- It delivers received bytes as a prefix of each cycle in stream order, with
  the lane mapping of *Barberry-TL interface*, section Stream format.
- It raises the deskew mark on both lanes in the same stream cycle, at least
  every 64 and at most every 4,096 cycles, and keeps the skew at the pins
  within 3 cycles.
- It carries the credit messages between this block and the partner's
  transport layer (``ln<n>_cr_*`` outward, ``ln<n>_cg_*`` inward) without
  backpressure, at up to one message per cycle in each direction.

The link partner must follow the credit protocol of *Barberry-TL
specification*, section Credit protocol, including the periodic resend with
sync while its receiver has seen nothing. Paths are set up and torn down at
both ends of the link. After this block is reset or powered up, the partner
must re-create its paths (or restart its transport layer) so that its
receivers send a sync, because a transmitter that restarts alone gets credit
only from a sync.

Adapters
--------

The adapters share VDD_SW and ``clk_tl``. Each must follow the valid/ready
rules of *Barberry-TL interface*, section Adapter protocol, tag each packet
with a path index below ``PATHS``, and accept receive packets whose words have
gaps. The receive link of a port has one ready for all paths, and an adapter
that holds ready low stalls every path of that port. An adapter must therefore
not wait on another port's traffic or on software before it takes a packet.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins
     - Order
   * - west
     - ``ln<n>_*``, ``pwr_*`` at the north end, ``scan_*`` and
       ``test_mode`` at the south end
     - port 0 northmost, each port in its own 16.8 um strip
   * - north
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - over the band, at the west end
   * - east
     - ``ad<n>_*``, ``clk_tl``, ``rst_tl_n``
     - port 0 northmost, in the same strips as on the west edge

Pin positions are given in *Barberry-TL specification*, section Routing and
pins. Signals use M1 to M7, and M8 and M9 carry the block's power mesh.
Chip-level signals must not cross the block.

Hardened band
-------------

``tl_aon`` is hardened and placed by the top's floorplan at x 3.0 to 25.0 um,
y 0 to 131.4 um. It is handed to the top as these views:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - LEF
     - abstract with the VDD_AON and VSS pins, signal pins on its west edge
       toward the strip, its east edge toward the ports and its north end for
       the register port, obstructions on M1 to M5, and M6 left free between
       the straps for the crossing lane inputs
   * - Liberty
     - timing on ``clk_cfg``, and combinational arcs of the clamps from
       ``sw<n>_ln_*`` to ``ln<n>_*`` on ``clk_tl``, built from the routed
       block
   * - netlist, SPEF
     - the routed block, for flat timing across the hierarchy
   * - GDS
     - merged into the top's GDS
   * - UPF
     - the band's part of the power intent, on VDD_AON

The top's hand-off views are the GDS, the UPF, the netlist, an abstract
showing both supplies, Liberty, SPEF, SDC and the sign-off records, all built
by ``make``.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Chains
     - Clock
     - Domain
     - Notes
   * - ``scan_in_tl[4n+3:4n]`` to ``scan_out_tl[4n+3:4n]``
     - ``clk_tl``
     - VDD_SW
     - four per port, about 870 flops each, outputs clamped to 0 outside
       ``test_mode``
   * - ``scan_in_cfg[4:0]`` to ``scan_out_cfg[4:0]``
     - ``clk_cfg``
     - VDD_AON
     - five in ``tl_aon``, about 860 flops each

Scan test needs VDD_SW on and ``test_mode`` at 1, which opens the clamps and
hands the resets to the reset pins. Flops are mux-D with synchronous resets,
and clock gates take ``scan_en`` as their test enable.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Constraints
   * - ``func``
     - ``clk_tl`` 740.7 ps and ``clk_cfg`` 4.0 ns, asynchronous to each other.
       Uncertainty 22 ps for setup and 8 ps for hold, 5% OCV. Lane ports 296
       ps, adapter ports 370 ps, register and ``pwr_`` ports 1.8 ns on
       ``clk_cfg``. ``test_mode`` and ``scan_en`` held at 0. The crossings
       have max delays of one destination period, and the reset pins and
       ``sw_rst_n`` are false paths into the ``reset_sync`` clears only.
   * - ``pdown``
     - As ``func`` for ``tl_aon`` and the always-on strip, with isolation held
       at 1. Every clamp is then at its value and nothing from VDD_SW is timed.
   * - ``shift``
     - Both clocks at 10 ns, same uncertainties. ``test_mode`` and
       ``scan_en`` held at 1. Scan ports 3.0 ns, and the other ports keep
       their functional budgets.

Known limitations
-----------------

- One stalled path blocks every other path of its port in both directions,
  because each adapter link has a single ready. Per-path ready bits would fix
  this and need an interface change.
- Packets lost while a receiver hunts for framing never return their credit.
  At power-up a path with a share of one can hang. Drops at the header lookup
  do return their credit at once.
- A transmitter gets credit after a restart only from a sync of the partner's
  receiver. Packets in flight that reach a restarted receiver set its seen
  flag and end its sync repeats, and a path re-created at one end only stays
  without transmit credit until the partner re-creates its end.
- A payload that carries a valid header image at the same place in successive
  packets can lock the receiver to a false boundary after a header error. The
  coset 0x55 rules this out for all-zero payload only.
- When a share moves to a newly valid path while packets of the old path are
  still in the RX buffer, the total outstanding can exceed 15 for a time.
  Packets that find no slot are dropped, counted in ``rx_drop_slot``, and
  their credit returns at once.
- A reset of ``clk_cfg``, or a power-down timeout, closes the clamps without
  the stop sequence, and the lane layer can see a word cut.
- A status read waits while ``rst_tl_n`` is held low, which holds the
  register port.
- A port starts at most one packet every two cycles, so packets of 1 to 3
  payload bytes leave with idle bytes between them. Only maximum-size
  packets carry a throughput target.
- The outline, power and IR figures are estimates until the first synthesis
  and the first routed top. The SRAM has a typical-only timing view, and any
  figure that rests on it is an estimate.
