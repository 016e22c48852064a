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
     - ``tl_aon``, the isolation clamps and the always-on strips of port
       buffers and clamps
     - 2, in the column over the band (x = 15.336 um), at y = 25.6 and
       125.6 um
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
  The band clears that bit only at the port's next fill request, so right
  after a reset of ``clk_tl`` alone it can still show the refill from before
  the reset. Software waits 150 ``clk_tl`` cycles after ``rst_tl_n`` rises
  before it polls the bit.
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

Power intent
------------

The power intent of the block is written in UPF 2.1 (IEEE 1801-2013) in
``upf/barberry_tl.upf``, with ``barberry_tl`` as its top. The kit has no power
switch, so the block contains none. VDD_SW enters as a supply port whose
power states include OFF, and the chip's power intent must switch it outside
the block and connect the switched rail to that port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Domain
     - Supply set
     - Supplies
     - Elements
   * - ``PD_SW``
     - ``SS_SW``
     - VDD_SW, VSS
     - the top's own logic (default domain), the four ports and the SRAMs
   * - ``PD_AON``
     - ``SS_AON``
     - VDD_AON, VSS
     - ``u_aon`` and the 13 clamp instances ``u_clamp_*``

The port buffers of the west edge, and of the north edge over the band, belong
to ``PD_SW`` but take ``SS_AON`` through the repeater strategy
``strip_buffers``. They stand in the always-on strip, whose taps and endcaps
are on VDD_AON as well.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Power state
     - VDD_AON
     - VDD_SW
     - Use
   * - ``ports_on``
     - ON
     - ON
     - normal operation and scan
   * - ``ports_off``
     - ON
     - OFF
     - power-down, with the clamps closed

Both supplies are ON at 0.63, 0.7 and 0.77 V (minimum, nominal and maximum,
the kit's slow, typical and fast corners), so a level-shifter strategy with
``-no_shift`` covers each domain. There is no retention strategy, because
the path configuration is kept on VDD_AON and every port rebuilds the rest
after power-up.

Three isolation strategies on the inputs of ``PD_AON`` describe the clamps,
each on the data port ``d`` of its clamp instances and with its own enable
from the band.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 32

   * - Strategy
     - Clamps
     - Value
     - Isolation signal
   * - ``clamp_west``
     - ``u_clamp_lane<n>``, ``u_clamp_scan``
     - 0
     - ``u_aon/iso_west_n``, active low
   * - ``clamp_east``
     - ``u_clamp_handshake<n>``
     - 0
     - ``u_aon/iso_east_n``, active low
   * - ``clamp_idle``
     - ``u_clamp_idle<n>``
     - 1
     - ``u_aon/iso_east``, active high

The clamps are the RTL's own ``iso_clamp`` instances of the top, one AND2x2 or
OR2x2 per bit, which synthesis keeps cell for cell. Each strategy names them
with ``-instance``, one pair of clamp instance and port each, so that no
isolation cell is inserted by a tool.

``make check-upf`` holds the layouts of both levels to this intent. Every cell
must be on the supplies of its domain (repeaters, the buffers of the isolation
enables and the strips' physical cells on VDD_AON, and a tie cell on the
domain of the pins it ties), and VSS must be the only ground net. At the top,
each cell of a clamp instance must be one two-input gate of its strategy's
function, AND for 0 and OR for 1, whose enable on pin B comes from the
strategy's isolation signal through buffers and inverters with the right
sense, whose data on pin A comes from a VDD_SW driver, and whose output drives
only always-on loads. A VDD_SW driver may meet a VDD_AON cell only at a clamp's
data pin. In the band, each isolation signal must be an output driven by the
band's own logic.

Clocks and resets
-----------------

``clk_tl`` (1.35 GHz) and ``clk_cfg`` (250 MHz) are asynchronous to each
other and enter as top ports, ``clk_tl`` on the east edge between ports 1 and
2, ``clk_cfg`` on the north edge over the band. Both run at 100 MHz in scan
shift. There are no generated or divided clocks in the block.

While a port is powered, the ``clk_cfg`` period must be at most 8 ``clk_tl``
periods (5.93 ns with ``clk_tl`` at 740.7 ps, against 4.0 ns specified) and
at least 1.5 ``clk_tl`` periods (1.11 ns). A port holds ``fill_req`` low for
24 ``clk_tl`` cycles after each reset, and the band's synchronizer sees that
only if it spans 3 ``clk_cfg`` cycles. The copy engine abandons a send after
16 ``clk_cfg`` cycles, and a port's answer to a clear takes about 11
``clk_tl`` cycles (its synchronizer, the update and the 4-cycle clear) plus up
to 3 ``clk_cfg`` cycles in the band's synchronizer, which the lower bound
keeps well within the time-out.
``clk_tl`` must keep running while the ports are out of reset. A port whose
clock stops cannot answer a copy send, and the engine then abandons the send
every 16 ``clk_cfg`` cycles and tries it again.

``rst_tl_n`` enters on the west edge beside the band and ``rst_cfg_n`` on the
north edge. Both are active low and may be asserted asynchronously. The clock
of the domain must be running while its reset is released, and the release is
synchronized inside. ``rst_tl_n`` resets all four ports and ``rst_cfg_n``
resets ``tl_aon`` and, through the power controller, the ports as well. A
reset of ``clk_cfg`` clears the path configuration, which software must then
reprogram. Either reset can cut a packet on the lanes and on the adapter
links. The adapters must be reset with ``rst_tl_n``, or must restart a cut
packet and discard a cut receive packet.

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
- It carries count messages (packets with HopID 0) as ordinary stream
  bytes, in order with the packets around them.

The link partner must follow the credit protocol of *Barberry-TL
specification*, section Credit protocol. Its transmitter sends count messages
and takes a sync in any state, and its receiver sets its limit from the count
message and answers it. Either end can be reset, powered down, or have a path
cleared and set again on its own, and each transmitter path rebuilds its
credit by asking for a sync. The two directions of a path entry need not be
set up together with the partner's entries, and nothing assumes that they
pair with one partner path. After a reset of this block, the partner must
answer count messages, and have delivered every message sent before the
reset, well within a port's refill (at least 23 copy handshakes of several
``clk_cfg`` cycles each), because a grant that answers a count message sent
before the reset is in the old count base. For the same reason the link's
round trip, from a count message's first byte at ``ln<n>_tx_data`` to the
partner's answer at ``ln<n>_cg``, must stay below 240 ``clk_tl`` cycles. A
port takes no sync for a newly valid path until 255 cycles after its last
clear, so that a path given an output HopID that another path index used
never takes an answer to the other index's count messages.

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
     - ``ln<n>_*``, ``rst_tl_n`` at mid-height, ``pwr_*`` at the north end,
       ``scan_*`` and ``test_mode`` at the south end
     - port 0 northmost, each port in its own quarter of the edge (36.72 um)
   * - north
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - over the band, at the west end
   * - east
     - ``ad<n>_*``, ``clk_tl`` at mid-height
     - port 0 northmost, in the same quarters as on the west edge

Pin positions and layers are given in *Barberry-TL specification*, section
Routing and pins. The die is 240.192 x 150.12 um, as *Barberry-TL
specification*, section Floorplan, gives it. Signals use M2 to M7, and
M8 and M9 carry the block's power mesh. Chip-level signals must not cross the
block.

Hardened band
-------------

``tl_aon`` is hardened, 22.032 x 144.18 um, and placed by the top's floorplan
at x 4.32 to 26.352 um, y 2.16 to 146.34 um. It is handed to the top as these
views:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - LEF
     - abstract with the VDD_AON and VSS pins, signal pins on its west edge
       toward the strip, its east edge toward the ports and its north end for
       the register port, obstructions on M1 to M5, and M6 left free between
       the straps for the crossing lane inputs and outputs
   * - Liberty
     - timing on ``clk_cfg`` at SS, TT and FF, each built with that corner
       alone, from the placed block until it is routed
   * - netlist, SPEF
     - the routed block, for flat timing across the hierarchy
   * - GDS
     - merged into the top's GDS; its via cells carry the band's name
       (``tl_aon_VIA_*``), since the top's grid has via cells of the same
       generated names with other shapes, and a merge by name would change
       the band
   * - UPF
     - the domain ``PD_AON``, written in the top's power intent together with
       the clamps that feed the band (section Power intent)

The top's hand-off views are the GDS, the UPF, the netlist, an abstract
showing both supplies, Liberty, SPEF, SDC and the sign-off records, all built
by ``make``.

Hand-off files
--------------

``make handoff`` gathers the views of both levels in ``build/handoff`` and
builds first whatever is missing or out of date. ``MANIFEST.txt`` there has
one line per file with its path, level, corner or mode (``-`` where the file
serves all of them) and the make target that built it (``source`` for files
kept in the repository).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - the final layout; the top's contains the band's own layout
   * - ``LEVEL/LEVEL.lef``
     - the abstract
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model at one corner, on the extracted wires of the final
       layout
   * - ``LEVEL/LEVEL.v``
     - the final netlist, without supply pins
   * - ``LEVEL/LEVEL.spef``
     - the parasitics of the final layout, one extraction for every corner
   * - ``constraints/LEVEL_MODE.sdc``, ``constraints/LEVEL_ports.sdc``
     - the constraints of ``func``, ``pdown`` and ``shift``, and the ports
       file that they source
   * - ``upf/barberry_tl.upf``
     - the power intent of both levels

The top's abstract has VDD_AON, VDD_SW and VSS as power and ground pins with
one port for each bump of the net. A port holds the M9 and M8 straps of that
net whose center line lies under the 16 um pad, cut to the pad's length. The
bumps are the ones whose feed points the power grid stage lists, and the
abstract is not written if the saved layout gives other ones. M1 to M7 are
obstructed over the whole die, and M8 and M9 everywhere outside the supply
pins. ``make check-abstract``, which ``make handoff`` runs, reads the abstract
back, lists its pins by layer and fails unless every supply pin has shapes on
M8 and M9, the layers below M8 are closed, the M8 and M9 obstructions and
supply pins tile the die, and every signal pin touches the die's edge. It must
also refuse the abstract that the tool writes, whose supply pins are the whole
M9 straps under an obstruction of the whole layer.

Each timing model is written in a session that has only its corner's
libraries loaded (the band's model at that corner among them for the top),
from the flow's constraints without ``set_driving_cell``. The models have
these limits:

- The register files have a typical-only view. No arc of either model passes
  through one: the band has none, and in the top every port meets a register
  before the TX buffers and leaves from a register after the RX buffers. A
  trace in ``sta`` on the routed top (die of 238.572 x 151.2 um, extracted,
  TT) found no path from an input to a register-file pin and none from a
  register-file clock to an output. The typical view therefore affects only
  paths inside the top, whose slack is an estimate.
- ``write_timing_model`` leaves out exceptions given with ``-through`` or
  ``-to``. The top's include the bounds through the reset synchronizers'
  bypass, the bounds from the band's clock through its lane and word pins,
  and the bound to ``pwr_sw_ack``. The chip's timing must take them from the
  hand-off constraints, or the lane outputs show arcs from ``clk_cfg`` that
  fail against ``clk_tl``.
- The ports files source the sign-off command's ``sdc.tcl``, which gives the
  ports' clock arrival, so the constraints read only where that script is
  installed.

The target was run on the layouts that ``make signoff`` built from an empty
build folder at commit 3b13598, release 1.0 (run ``sixth_signoff``): the abstract check
passed, with 1,210 signal pins (581 on M6, 544 on M4, 85 on M5) and 2, 6 and
7 ports of VDD_AON, VDD_SW and VSS, and it refused the tool's own abstract.
The trace for register-file arcs above was made on the previous floorplan
and has not been repeated.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Chains
     - Clock
     - Domain
     - Notes
   * - ``scan_in_tl[5n+4:5n]`` to ``scan_out_tl[5n+4:5n]``
     - ``clk_tl``
     - VDD_SW
     - five per port, 20 in all, 967 to 968 flops each, outputs held at 0
       while isolation is on (``test_mode`` turns it off), and showing each
       chain's last flop whenever the ports are powered
   * - ``scan_in_cfg[4:0]`` to ``scan_out_cfg[4:0]``
     - ``clk_cfg``
     - VDD_AON
     - five in ``tl_aon``, 650 to 651 flops each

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
       ps, adapter ports 370 ps, register port 1.8 ns on ``clk_cfg``, and the
       ``pwr_`` ports bounded at 2.0 ns inside. ``test_mode`` and ``scan_en``
       held at 0. The crossings have max delays of one ``clk_tl`` period and
       no hold check. The path from the isolation register through the west
       clamps to the lane and scan pins is not timed on ``clk_tl``, because
       isolation changes only while those outputs are static. The reset pins have a max delay of one period of their
       clock and no hold check, and the paths of ``rst_tl_n`` and
       ``sw_rst_n`` through the ``reset_sync`` bypass are bounded at 4.0 ns.
   * - ``pdown``
     - As ``func`` for ``tl_aon``, the clamps and the always-on strips, with
       the band's isolation enables held at their clamping values. Every clamp
       is then at its value and nothing from VDD_SW is timed.
   * - ``shift``
     - Both clocks at 10 ns, same uncertainties. ``test_mode`` and
       ``scan_en`` held at 1, and the band's isolation enables held open.
       Scan ports 3.0 ns, and the other ports keep their functional budgets.

Known limitations
-----------------

- An adapter that offers a first word on a path whose bit of
  ``ad<n>_tx_path_ready`` is 0 blocks its own later packets until the bit
  rises, since valid and sidebands must stay stable. The port blocks no other
  path: a stalled path holds at most 4 of the 7 TX slots and only the credit
  the partner has granted it, and received packets of other paths overtake
  one whose adapter is not ready.
- Packets lost while a receiver hunts for framing return their credit only
  through the transmitter's next count message. A synced path whose credit has
  been 0 for 256 cycles is starved, and each port sends at most one such count
  message every 256 cycles, to its starved paths in turn, so a path can stall
  for several times 256 cycles when many are starved. Drops at the header
  lookup return their credit at once.
- Packets that reach a receiver path before its count message, after a reset
  or a clear and set, are dropped without being counted in any counter. The
  next count message returns their credit.
- A path set valid within 255 cycles of a clear of any path of its port takes
  its first sync only once those 255 cycles have passed, then within a request
  period and a round trip. Two valid paths of one port with the same output
  HopID send nothing until one of them is cleared.
- A hunting receiver locks only on the partner's echo of its own hunt value,
  so the link partner must answer hunt requests as *Barberry-TL
  specification*, section Credit protocol, describes. A partner that does not
  leaves the receiver hunting after its first reset, and nothing is received.
- The lock can still be fooled by a payload that carries, while the receiver
  hunts, the echo of the current hunt value followed by a header that passes.
  A payload that cannot know the 11-bit value matches with a chance of 1 in
  2,047 for each such image that arrives during a hunt, which lasts one round
  trip and at most the partner's packet in flight. Header images, count
  message images and echoes of other values do not fool it (testbench run
  ``framing``). The value is drawn from a free-running LFSR at the first
  request of each hunt, so after a reset it depends only on when the refill
  ends, and a payload source that knows that time could predict it.
- While a receiver hunts, its partner's transmitter spends 2 lane cycles on
  each echo, one for every request, which comes every 32 cycles.
- When a share moves to a newly valid path while packets of the old path are
  still in the RX buffer, the total outstanding can exceed 15 for a time.
  Packets that find no slot are dropped, counted in ``rx_drop_slot``, and
  their credit returns at once.
- The protocol models leave out scheduling, the stop phase of power-down, the
  status handshake and the register port's own timing. They cover a move of
  an output HopID between two path indices at share 1 only, without the hunt,
  and not the delay that a clear gives the first sync of the port's other
  paths. They do not cover two paths at a share above 1, progress with more than
  one path, the hunt with more than one path, or more than one port per
  engine. Cycle timing enters them only
  as conditions: the refill outlasting the link's round trip, the copy
  time-out of 16 ``clk_cfg`` cycles and the hold of ``fill_req`` for 24
  ``clk_tl`` cycles.
  The details are in *Barberry-TL protocol models*, section What the models
  leave out.
- A reset of ``clk_cfg``, or a power-down timeout, closes the clamps without
  the stop sequence, and the lane layer can see a word cut.
- A status read waits while ``rst_tl_n`` is held low, which holds the
  register port.
- A port starts at most one packet every 8 cycles, so packets of fewer than
  28 payload bytes leave with idle bytes between them. Only maximum-size
  packets carry a throughput target.
- The outline is the specification's die, 240.192 x 150.12 um, and was not
  sized again after the per-path logic added 12% of cells, so the top's final
  layout fills about 73% of its core against the planned 66%.
- The SRAM has a typical-only timing view, and any figure that rests on it is
  an estimate.
