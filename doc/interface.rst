Barberry-TL interface
=====================

Every top-level port of ``barberry_tl`` is listed below. In the tables, n is
the port number, 0 to 3, and a budget is the external delay allowed outside
the block, for input and output alike. A clamp value is the value that an
output holds while VDD_SW is isolated. Outputs driven from the always-on band
need no clamp and keep working in every mode. The design behind these ports is
described in *Barberry-TL specification*.

Ports
-----

Clocks, resets and power
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 22 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Clamp
     - Meaning
   * - ``clk_tl``
     - in
     - 1
     -
     - 740.7 ps period
     -
     - every port and the SRAMs
   * - ``clk_cfg``
     - in
     - 1
     -
     - 4.0 ns period
     -
     - ``tl_aon``, asynchronous to ``clk_tl``
   * - ``rst_tl_n``
     - in
     - 1
     - async
     - asynchronous
     -
     - active low, resets all four ports
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - asynchronous
     -
     - active low, resets ``tl_aon`` and, through it, the ports
   * - ``pwr_sw_req``
     - in
     - 1
     - async
     - 2.0 ns inside
     -
     - 1 asks for VDD_SW on, a fall starts power-down
   * - ``pwr_sw_good``
     - in
     - 1
     - async
     - 2.0 ns inside
     -
     - 1 when VDD_SW is up and stable
   * - ``pwr_sw_ack``
     - out
     - 1
     - ``clk_cfg``
     - 2.0 ns inside
     - none
     - 1 when the ports are stopped, isolated and in reset

The ``pwr_`` inputs are asynchronous and synchronized inside, and the platform
synchronizes ``pwr_sw_ack``. Their paths inside the block are bounded at 2.0
ns with no hold check, and there is no budget outside.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 22 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Clamp
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - held
     -
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - both
     - 3.0 ns in ``shift``
     -
     - 1 while shifting
   * - ``scan_in_tl``
     - in
     - 20
     - ``clk_tl``
     - 3.0 ns in ``shift``
     -
     - chains of the ports, bits 5n to 5n + 4 for port n
   * - ``scan_out_tl``
     - out
     - 20
     - ``clk_tl``
     - 3.0 ns in ``shift``
     - 0
     - chain outputs of the ports
   * - ``scan_in_cfg``
     - in
     - 5
     - ``clk_cfg``
     - 3.0 ns in ``shift``
     -
     - chains of ``tl_aon``
   * - ``scan_out_cfg``
     - out
     - 5
     - ``clk_cfg``
     - 3.0 ns in ``shift``
     - none
     - chain outputs of ``tl_aon``

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 22 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Clamp
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - 1.8 ns
     -
     - request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1.8 ns
     -
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - 1.8 ns
     -
     - byte address, bits 1 and 0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - 1.8 ns
     -
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - 1.8 ns
     - none
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - 1.8 ns
     - none
     - read data, valid while ``cfg_ack`` is 1 after a read

Lanes, per port
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 22 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Clamp
     - Meaning
   * - ``ln<n>_rx_data``
     - in
     - 32
     - ``clk_tl``
     - 296 ps
     -
     - lane 0 in bits 15 to 0, lane 1 in bits 31 to 16
   * - ``ln<n>_rx_bvalid``
     - in
     - 4
     - ``clk_tl``
     - 296 ps
     -
     - bit k marks byte ``data[8k+7:8k]`` valid
   * - ``ln<n>_rx_mark``
     - in
     - 2
     - ``clk_tl``
     - 296 ps
     -
     - deskew mark, bit 0 for lane 0
   * - ``ln<n>_cg_valid``
     - in
     - 1
     - ``clk_tl``
     - 296 ps
     -
     - credit grant from the partner's receiver
   * - ``ln<n>_cg_sync``
     - in
     - 1
     - ``clk_tl``
     - 296 ps
     -
     - grant is a sync, answering this port's count message, or a hunt
       request
   * - ``ln<n>_cg_hopid``
     - in
     - 11
     - ``clk_tl``
     - 296 ps
     -
     - partner's input HopID, below 8 in a hunt request
   * - ``ln<n>_cg_limit``
     - in
     - 8
     - ``clk_tl``
     - 296 ps
     -
     - partner's cumulative limit, modulo 256
   * - ``ln<n>_tx_data``
     - out
     - 32
     - ``clk_tl``
     - 296 ps
     - 0
     - same mapping as ``ln<n>_rx_data``
   * - ``ln<n>_tx_bvalid``
     - out
     - 4
     - ``clk_tl``
     - 296 ps
     - 0
     - valid per byte
   * - ``ln<n>_cr_valid``
     - out
     - 1
     - ``clk_tl``
     - 296 ps
     - 0
     - credit return from this port's receiver
   * - ``ln<n>_cr_sync``
     - out
     - 1
     - ``clk_tl``
     - 296 ps
     - 0
     - return is a sync, answering the partner's count message, or a hunt
       request
   * - ``ln<n>_cr_hopid``
     - out
     - 11
     - ``clk_tl``
     - 296 ps
     - 0
     - input HopID of the path (index + 8), below 8 in a hunt request
   * - ``ln<n>_cr_limit``
     - out
     - 8
     - ``clk_tl``
     - 296 ps
     - 0
     - cumulative limit, modulo 256

Adapters, per port
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 22 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Clamp
     - Meaning
   * - ``ad<n>_tx_valid``
     - in
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - word offered
   * - ``ad<n>_tx_ready``
     - out
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - word taken when valid and ready are 1
   * - ``ad<n>_tx_data``
     - in
     - 32
     - ``clk_tl``
     - 370 ps
     -
     - byte k in bits 8k + 7 to 8k, byte 0 first on the stream
   * - ``ad<n>_tx_last``
     - in
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - last word of the packet
   * - ``ad<n>_tx_bytes``
     - in
     - 2
     - ``clk_tl``
     - 370 ps
     -
     - valid bytes in the last word, 0 for 4
   * - ``ad<n>_tx_path``
     - in
     - 6
     - ``clk_tl``
     - 370 ps
     -
     - path index, sampled on the first word
   * - ``ad<n>_tx_pdf``
     - in
     - 4
     - ``clk_tl``
     - 370 ps
     -
     - PDF, sampled on the first word
   * - ``ad<n>_tx_path_ready``
     - out
     - ``PATHS``
     - ``clk_tl``
     - 370 ps
     -
     - bit p is 1 when a first word of path p would be taken
   * - ``ad<n>_rx_valid``
     - out
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - word offered
   * - ``ad<n>_rx_ready``
     - in
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - word taken when valid and ready are 1
   * - ``ad<n>_rx_path_ready``
     - in
     - ``PATHS``
     - ``clk_tl``
     - 370 ps
     -
     - bit p is 1 when the adapter can take a packet of path p
   * - ``ad<n>_rx_data``
     - out
     - 32
     - ``clk_tl``
     - 370 ps
     -
     - same byte order as ``ad<n>_tx_data``
   * - ``ad<n>_rx_last``
     - out
     - 1
     - ``clk_tl``
     - 370 ps
     -
     - last word of the packet
   * - ``ad<n>_rx_bytes``
     - out
     - 2
     - ``clk_tl``
     - 370 ps
     -
     - valid bytes in the last word, 0 for 4
   * - ``ad<n>_rx_adapter``
     - out
     - 6
     - ``clk_tl``
     - 370 ps
     -
     - adapter field of the path entry
   * - ``ad<n>_rx_hopid``
     - out
     - 11
     - ``clk_tl``
     - 370 ps
     -
     - received HopID
   * - ``ad<n>_rx_pdf``
     - out
     - 4
     - ``clk_tl``
     - 370 ps
     -
     - received PDF

The adapter ports sit on VDD_SW, like the adapters themselves, and have no
clamp. ``ad<n>_tx_path_ready`` is driven from registers, and
``ad<n>_rx_path_ready`` is registered at the port before any use. Both are 23
bits wide at 23 paths.

Adapter protocol
----------------

Both adapter links are valid/ready links. A word transfers on a rising edge of
``clk_tl`` at which valid and ready are both 1. Once valid is 1 it stays 1 until
the transfer, and data and sidebands are stable while valid is 1 and ready is
0. Valid may be 0 between the words of a packet. A packet is 1 to 64 words,
and its last word has ``last`` 1. Its payload length is 4 (words - 1) plus the
byte count of the last word. Bytes of a last word beyond its count carry no
meaning.

On transmit, the port takes a packet into its buffer only when the partner
has credit for it. ``ad<n>_tx_path_ready[p]`` is 1 while the port is filled,
not stopping and out of reset, has a free TX slot, and path p either is not
valid or has credit greater than Q[p] with Q[p] less than 4. Q[p] counts the
packets of p taken and not yet picked or dropped, and the credit is the
transmitter's (P - S) modulo 256 while synced and between 1 and 15, else 0
(*Barberry-TL specification*, sections Admission and Transmitter rules). The
bits do not depend on whether a packet is in progress.

``ad<n>_tx_ready`` is 1 at the first word of a packet only in a cycle in which
all of these hold:

- the word was offered (valid 1) in the cycle before as well,
- the cycle before did not take a last word, and
- the port is filled, not stopping, out of reset and has a free TX slot in
  this cycle, and
- the word's path had room for one more packet in the cycle before, in which
  the word was offered, counting a first word of the same path taken in that
  cycle (which the bits count only from the next cycle); a path index of
  ``PATHS`` or more always has room.

The bits show room and the port's conditions together, so a first word is
taken only in a cycle in which its path's bit is 1 or after one in which it
was 1.

A first word is therefore taken one cycle after it is first offered at the
earliest. An adapter that offers the next first word in the cycle after a
last word loses no cycle, and a maximum-size packet takes 65 cycles. Within a
packet ready stays 1 except in the cycle after a last word is taken, when the
header is written. The path tag and PDF are sampled on the first word. A packet
whose path index is ``PATHS`` or more, or whose path is not valid at its first
word or at its last word, is taken at full rate whatever the credit, dropped
and counted in ``tx_drop_invalid``. A first word taken in cycle t counts as
valid only if its path was valid in the port's copy in cycles t - 2 and
t + 1, so a packet taken as its path turns valid is dropped too. A packet
that reaches a 65th word is dropped and counted in ``tx_drop_invalid`` at
that word, and its remaining words are taken and discarded up to its last.
The count changes 2 cycles after the word that decides the drop: the first
word for a path that is invalid then, the last word for one cleared
meanwhile, and the 65th word of an oversize packet. On stop, ready falls at once,
even within a packet.

An adapter should offer a first word only for a path whose bit is 1. A packet
offered on a path whose bit is 0 waits, with valid, data and sidebands stable,
until the bit is 1, and blocks the packets behind it at that adapter. The bits
show a first word taken in cycle t (valid and ready both 1 in that cycle) from
cycle t + 2 on, so an adapter that
chooses its next packet from the bits must count its own packets of the two
cycles before. A grant from the partner reaches the bits 5 cycles after it
arrives at the pins. The other delays are listed in *Barberry-TL
specification*, section Admission.

On receive, the adapter sets ``ad<n>_rx_path_ready[p]`` to 1 for each path
whose packets it can take. The port delivers, among the packets in its RX
buffer that have not started, the oldest one (by the order in which their
headers were accepted) whose path bit was 1 at the pins three cycles before
the choice. The choice is made when the last word of the packet before is read
from the buffer, at least 4 cycles before that word is offered, or at once
while no packet is being read. It commits the packet: its words then follow
``ad<n>_rx_ready`` alone, whatever its path bit does, and no other packet
starts before its last word has been taken. Packets of one path are delivered
in arrival order, and packets of different paths can overtake one another.
After a bit falls at the pins in cycle t, no packet of that path is chosen
after cycle t + 2, and at most six packets chosen by then are still to start.
With every bit at 1, delivery is in arrival order across all paths.

``ad<n>_rx_adapter``, ``ad<n>_rx_hopid`` and ``ad<n>_rx_pdf`` are stable for
the whole packet. The adapter field is the one in the path's copy when the
header passed R3. A packet of a path that was cleared afterwards is still
delivered with its old adapter. Because delivery is cut-through, valid can be 0
between the words of a packet when the lanes bring it with gaps.

After a reset of the port, the first word taken is the first word of a packet.
An adapter that was within a packet when the reset began must start that
packet again, and a receive packet that was cut by the reset is never
completed.

Lane protocol
-------------

Stream format
~~~~~~~~~~~~~

Stream bytes travel in time order, up to four in a cycle (s0 to s3). Lane 0
carries s0 in ``data[7:0]`` and s2 in ``data[15:8]``, and lane 1 carries s1 in
``data[23:16]`` and s3 in ``data[31:24]``. Even stream bytes of a cycle go to
lane 0 and odd ones to lane 1. The valid bytes of a cycle are a prefix in
stream order, and only these ``bvalid`` patterns occur:

.. list-table::
   :header-rows: 1
   :widths: 20 20 40

   * - Stream bytes
     - ``bvalid[3:0]``
     - Valid bytes
   * - 0
     - 0000
     - none
   * - 1
     - 0001
     - s0
   * - 2
     - 0101
     - s0, s1
   * - 3
     - 0111
     - s0, s1, s2
   * - 4
     - 1111
     - s0 to s3

The transmitter never sends a gap inside a cycle and drives each byte whose
valid bit is 0 to 0. An idle lane output is ``bvalid`` 0 and data 0. A packet
can have a cycle with no valid byte inside it, because a last word of fewer
than 4 bytes waits a cycle for the word that follows it, and the receive side
accepts such cycles. A
receiver given a pattern outside the table takes the valid bytes in the stream
order of their valid bits (bits 0, 2, 1, 3), which is a protocol error of the
partner and not checked.

A packet on the stream is its 4-byte header followed by its payload. Payload
byte j is adapter word j/4, byte j mod 4. The header format and HEC are given
in *Barberry-TL specification*, section Stream and header. The stream also
carries count messages, which are packets with HopID 0 and one payload word
(header 0x00 0x00 0x04 0x49). A count message whose word has a HopID field
below 8 and request 0 is an echo, the answer to the receiver's hunt request,
and is sent only while that receiver hunts. Their fields and rules are given in
*Barberry-TL specification*, section Credit protocol, and the use of the echo
in section Framing by HEC.

Deskew
~~~~~~

Each lane carries a mark bit per cycle. The lane layer raises the mark on both
lanes in the same stream cycle at the far transmitter, and at the pins the two
lanes may be skewed by up to 3 cycles. Marks arrive at least every 64 and at
most every 4,096 cycles, and a cycle with a mark can also carry data. After
reset the deskew FIFO discards data until it has seen a mark on both lanes
within 3 cycles of each other. The data of the cycle that carries the first
mark pair is discarded too, and data passes with that alignment from the next
cycle. The FIFO realigns on every later mark pair. A mark pair more than 3 cycles apart is
ignored and the current alignment kept. With lanes aligned, deskew adds no
cycle beyond its fixed two.

Credit message
~~~~~~~~~~~~~~

``ln<n>_cr_*`` (sent) and ``ln<n>_cg_*`` (received) carry the same message,
from a receiver to the partner's transmitter. It is taken in any cycle in
which valid is 1, and there is no ready.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - a message is present in this cycle
   * - sync
     - 1
     - the message answers a count message with request 1, and its limit is
       in the count base of the transmitter that sent it, or it is a hunt
       request
   * - hopid
     - 11
     - the sending receiver's input HopID (its path index + 8), or in a hunt
       request bits 10:8 of the hunt value
   * - limit
     - 8
     - that path's cumulative limit, modulo 256, or in a hunt request bits
       7:0 of the hunt value

The block sends at most one message per cycle, and grants may arrive in
every cycle. A receiver path sends nothing until a count message has reached
it. A message with a HopID below 8 is a hunt request of the sending
receiver's framing. It has sync 1 and repeats every 32 cycles with the same
value until that receiver locks. The transmitter that takes it answers with
an echo on its lanes, after the packet it is sending. A message with a HopID
below 8 and sync 0 is ignored. The rules that send and take these messages,
and the count messages that travel the other way on the lanes, are in
*Barberry-TL specification*, section Credit protocol.

Register port protocol
----------------------

The register port is a four-phase handshake on ``clk_cfg``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the
block raises ``cfg_ack`` (with ``cfg_rdata`` valid while it is 1 after a
read), the host drops ``cfg_req``, and the block drops ``cfg_ack``. The host
starts a new request only after it has seen ``cfg_ack`` at 0. Accesses are 32
bits wide.

The block acknowledges a write, and a read of anything but a status word,
within 4 ``clk_cfg`` cycles of seeing the request, unless the write is held by
a pending clear. A status read is acknowledged within 16 ``clk_cfg`` cycles
while the port is running and out of reset, and at once with 0 while the port
is isolated. The exact number of cycles within these bounds is free.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Address
     - Access
     - Contents
   * - 0x0000
     - RO
     - ID, 0x4254_00PP with PP = ``PATHS``, 0x4254_0017 at 23 paths
   * - 0x0004
     - RO
     - power state, below
   * - 0x0008
     - RO
     - copy state, below
   * - 0x1000 + 0x100 port + 4 path
     - RW
     - path entry, bits 28 to 0, bits 31 to 29 read 0. A path of ``PATHS``
       or more reads 0 and ignores writes.
   * - 0x2000 + 0x100 port + 4 index
     - RO
     - port status word ``index`` (0 to 15) through the status handshake, 0
       while the port is isolated
   * - any other
     - RO
     - reads 0, writes are ignored and acknowledged

Port numbers run 0 to 3. The path entries fill 0x1000 to 0x13FC and the
status words 0x2000 to 0x233C.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - power (0x0004)
     - 0
     - ports on, isolation released and reset released
   * -
     - 1
     - isolated
   * -
     - 2
     - ``sw_rst_n`` asserted
   * -
     - 6:4
     - controller state, 0 OFF, 1 POWERUP, 2 ON, 3 STOPPING
   * - copy (0x0008)
     - 3:0
     - engine busy, bit n for port n (dirty bits set or a send in flight)
   * -
     - 7:4
     - port filled, bit 4 + n for port n. Set when the engine answers the
       port's refill, cleared at its next ``fill_req`` and at isolation.

Other bits read 0. The path entry's fields are given in *Barberry-TL
specification*, section Path configuration, together with the rules of a
write.

Status words and counters
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Index
     - Name
     - Contents
   * - 0
     - port status
     - bit 0 filled, bit 1 shares over 15 (shares of valid paths add up to
       more than 15), bit 2 receiver locked, bit 3 transmitter idle (nothing
       is being read for the lanes or sent on them, and packets may wait in
       the buffer), bit 4 stopping
   * - 1
     - ``tx_drop_invalid``
     - adapter packets dropped for an invalid path or more than 64 words,
       counted 2 cycles after the word that decides the drop (section
       Adapter protocol)
   * - 2
     - ``tx_drop_clear``
     - queued packets dropped by a clear of their path
   * - 3
     - ``tx_packets``
     - packets read from the TX buffer for the lanes, counted in the cycle
       after the read starts (the cycle in which the port takes the packet),
       4 to 6 cycles before the header's first byte is at the lane pins,
       count messages excluded. A packet whose read has started is
       always sent in full unless the port is reset, and the reset clears the
       counter.
   * - 4
     - ``rx_hec_errors``
     - bad HEC while locked
   * - 5
     - ``rx_drop_hop``
     - packets with an unknown HopID (below 8 and not a count message, or 8 +
       ``PATHS`` and above) or an invalid path
   * - 6
     - ``rx_drop_credit``
     - packets of a path whose whole share was outstanding
   * - 7
     - ``rx_drop_slot``
     - packets that found no free RX slot
   * - 8
     - ``rx_packets``
     - packets written into the RX buffer (count messages never are)
   * - 9 to 15
     -
     - 0

Counters are 16 bits in bits 15 to 0, saturate at 0xFFFF, and are cleared only
by the port's reset. They read 0 after power-up. Packets discarded while the
receiver hunts, before the refill is answered, or on a path that no count
message has yet reached, are not counted, and neither are count messages. A
dropped
receive packet is counted once, in the order given in *Barberry-TL
specification*, section Receive path.

Power handshake
---------------

The platform lowers ``pwr_sw_req`` to ask for power-down. The block stops the
ports, isolates them, asserts their reset and raises ``pwr_sw_ack``, after
which the platform may remove VDD_SW. To power up, the platform restores the
rail, then raises ``pwr_sw_good`` and ``pwr_sw_req``. The block holds
isolation and reset for 16 ``clk_cfg`` cycles, releases isolation, releases
reset 4 cycles later, and lowers ``pwr_sw_ack``. The platform may remove
VDD_SW only while ``pwr_sw_req`` is 0 and ``pwr_sw_ack`` is 1. ``pwr_sw_ack``
is also 1 after a reset of ``clk_cfg`` until the power-up sequence has run,
which does not by itself allow removal. ``pwr_sw_good`` must fall before or as
the rail goes down. The sequence is described in *Barberry-TL specification*,
section Power-down and power-up.

Scan
----

In ``test_mode`` the reset pins drive the flops' resets directly, isolation
is 0 and ``sw_rst_n`` is 1. With ``scan_en`` 1, each flop shifts on its own
domain's clock at 100 MHz. The 20 ``clk_tl`` chains run from ``scan_in_tl`` to
``scan_out_tl`` through the ports (five per port) and leave through clamps of
the top on VDD_AON. The 5 ``clk_cfg`` chains run from ``scan_in_cfg`` to
``scan_out_cfg`` within ``tl_aon``. Each chain has at most about 1,000 flops,
and the order of flops within a chain is set by placement.

Concurrent requests
-------------------

Where requests can meet on one address or resource, the outcome is as below.
Where the table says that the order is free, both outcomes are correct and the
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one entry
     - The master holds the second. Both set the dirty bit, so the port's copy
       ends with the second value, and it may or may not have held the first
       in between. Reads return the master.
   * - A write during a copy send of the same entry
     - The send finishes with the value captured at its start. The write sets
       the dirty bit again, and a later send brings the new value.
   * - A clear racing traffic on that path
     - On transmit, a packet already picked is finished, complete queued
       packets are dropped into ``tx_drop_clear``, and a packet still
       arriving from the adapter is dropped into ``tx_drop_invalid`` at its
       last word. On receive, a packet whose header passed R3 before the copy
       changed is delivered and returns no credit, and a later one is counted
       in ``rx_drop_hop``. For a packet at the boundary cycle the order is
       free.
   * - A clear, then a rewrite of the same entry
     - The rewrite is held without ``cfg_ack`` until the port acknowledges
       the clear, then stored in full. The port sees the clear and then the
       new path. Its transmitter asks for a sync with a count message and
       takes a sync once 255 cycles have passed since the clear, and its
       receiver waits for the partner's count message. Packets of the old path
       still in the RX buffer are delivered, and their slots count against the
       new path's first limit.
   * - A write while the port is off
     - Stored in the master and acknowledged at once, with the dirty bit set.
       A clear to an isolated port holds nothing. The port receives the value
       in its refill after power-up.
   * - A reset of ``clk_tl`` alone during a copy send
     - The port clears its copy and drops ``cp_ack``. It does not serve the
       request that is still 1, because it has not seen it low since the
       reset. The engine abandons the send after 16 ``clk_cfg`` cycles
       without ``cp_ack`` and keeps the entry dirty. A pending clear goes on
       holding the later write until the clear is sent again and
       acknowledged.
   * - A reset of ``clk_tl`` alone during a refill
     - ``fill_req`` falls and stays low for at least 24 ``clk_tl`` cycles, so
       the engine sees it. The engine keeps its dirty bits, does not answer,
       and sets all the port's dirty bits again at the next ``fill_req``,
       which the port raises once ``fill<n>_ack`` is 0. Two resets close
       together give the same outcome.
   * - A copy send that gets no ``cp_ack`` within 16 ``clk_cfg`` cycles
     - The engine drops ``cp<n>_req``, waits for ``cp_ack`` to be low and
       keeps the entry dirty, and its ``clear_pending`` bit for a clear. The
       entry is sent again.
   * - A reset of ``clk_tl`` alone during a status read
     - The read returns the word loaded before the reset if the band had
       seen the acknowledge. Otherwise it is answered after the reset ends,
       with the reset values. The word never changes under the band's
       capture. While ``rst_tl_n`` is held low the register port waits.
   * - A reset of ``clk_cfg`` alone during any handshake
     - Every request of ``tl_aon`` falls, the ports are reset through
       ``sw_rst_n`` and isolated, and ``cfg_ack`` is 0. Every handshake
       restarts from idle, and a register request still raised after the
       reset is served as a new one against the cleared table.
   * - A status read of an off port
     - Answered at once with 0, without a handshake. A read in flight when
       the port is isolated ends with 0.
   * - Two valid paths with one output HopID
     - The path that was valid first loses its sync when the second is set,
       and a grant for the HopID updates neither, so both stay unsynced,
       neither is picked, and both send count messages with request 1. Once
       one path is cleared, the other takes a sync when the port has settled,
       255 cycles after the clear.
   * - A path set with an output HopID that another path index used
     - It takes no sync until 255 cycles after the last path of the port
       turned invalid, so no answer to the other index's count messages,
       which are in that index's count base, reaches it.
   * - A read of an unmapped or out-of-range address
     - Returns 0 and is acknowledged. A write there is ignored and
       acknowledged. A path of ``PATHS`` or more and a status index of 9 to
       15 are out of range in this sense.
   * - A packet for an invalid path
     - On transmit, taken at full rate, dropped and counted in
       ``tx_drop_invalid``. The bit of an invalid path is 1 whenever the port
       takes first words at all. On receive, dropped and counted in
       ``rx_drop_hop``, with no credit message.
   * - A packet for a valid path that no count message has reached
     - Dropped at R3 without counting, with no change to O or L and no
       credit message.
   * - A count message whose HopID field names no valid path
     - Ignored and not counted.
   * - A sync for a path that is already synced
     - P takes the limit and S is unchanged, so a repeated or late sync is
       harmless.
   * - A grant with sync 0 for a path that is not synced
     - Ignored. The path goes on sending count messages with request 1 every
       32 cycles until a sync arrives.
   * - A packet longer than 64 words
     - Dropped and counted in ``tx_drop_invalid`` at its 65th word, and the
       rest taken and discarded up to its last word. The receive side cannot
       see one, because the length field allows at most 256 bytes.
   * - Simultaneous credit events of one path
     - At the receiver, all events of a cycle apply together, a clear wins
       over a freed slot, and one message with the resulting limit leaves.
       At the transmitter, a grant applies before a pick of the same cycle,
       and a clear or a path becoming valid wins over a grant, which is lost.
   * - A weight or priority change on a live path
     - Weight takes effect at the next reload of its priority's counters,
       priority at the next pick. Credit and queued packets are kept.
   * - A path bit of ``ad<n>_tx_path_ready`` falling in the cycle a first
       word of that path is offered, or in the cycle it would be taken
     - Ready follows the room of the cycle before. A bit that falls in the
       cycle the word is offered keeps the word waiting, stable, until the bit
       has been 1 in a cycle in which it was offered. A bit that falls in the
       cycle the word would be taken does not stop it: the packet is admitted
       on the room of the cycle before, which only a clear or a sync that
       lowers the credit can have taken away since, and then waits in the
       buffer until credit returns.
   * - Two one-word packets of one path back to back
     - The second is taken two cycles after the first at the earliest, and
       only if the path has room for both, which ready counts although the
       bits show the first packet only from the cycle after it.
   * - A clear meeting an admission
     - A first word taken in the cycle before the copy turns invalid is
       looked up as invalid, dropped into ``tx_drop_invalid`` and never
       counted in Q[p]. One taken earlier is admitted and dropped at its last
       word, which lowers Q[p] then. Complete packets in the buffer are
       dropped into ``tx_drop_clear`` and leave Q[p] at the clear. While the
       path is invalid its bit is 1.
   * - A path turning valid as a first word of it is offered
     - The bit seen with the word may still be the invalid path's 1. A
       first word taken on that bit is dropped and counted in
       ``tx_drop_invalid``, so no packet enters the buffer without credit.
   * - A grant that lowers a path's credit below Q[p]
     - The admitted packets stay queued until credit returns, and the bit is
       0 meanwhile. A pick under way is abandoned at its commit if the credit
       is no longer between 1 and 15.
   * - A grant for a path during its pick
     - The commit checks the credit with the grant applied, and a grant that
       leaves it between 1 and 15 does not hold the pick back.
   * - Several starved paths on one port
     - One count message for starvation every 256 cycles at most, to the
       paths in index order after the last one served.
   * - A hunt request that arrives while the transmitter is within a packet
     - For a request at the pins in cycle r, what the port starts reading
       (takes for the lanes) by cycle r + 2 goes first, one packet or a few
       count messages, and the echo follows. Nothing started later goes
       ahead of it. The hunting receiver discards the packet.
   * - Two hunt requests before the echo leaves
     - One echo leaves, with the value of the later request, if the later
       one is at the pins in cycle r2 and the echo's read has not started
       by cycle r2 + 2. Otherwise the later request gets an echo of its own,
       and it can reach the pins up to 9 cycles before the first echo's
       first byte.
   * - Both ends of a link hunting at once
     - Each receiver's requests travel on its own credit wires and each
       transmitter answers on its own lanes, so the two hunts go on
       independently and each locks on its own echo. Each echo costs its
       transmitter 2 lane cycles.
   * - A hunt request in the same cycle as a path's credit message
     - The request leaves in that cycle, and the path's message in the next.
   * - A hunt request at a port that is not filled, is stopping or is in
       reset
     - A port in reset or not yet filled ignores it. A stopping port keeps
       the answer pending but starts no echo, and its reset drops the answer.
       The partner asks again every 32 cycles and is answered once the port
       is filled and running.
   * - An echo of an earlier hunt, or of a request sent before a reset,
       reaching a hunting receiver
     - It does not lock the receiver, because a new hunt draws a new value.
       If the values agree by chance, the receiver locks on a true count
       message, which is a true boundary.
   * - An echo reaching a locked receiver
     - Ignored, like a count message whose HopID field names no valid path.
   * - A path whose output HopID is below 8
     - It takes no grant, since grants with a HopID below 8 update no path,
       so it is never synced and sends nothing.
   * - A path bit of ``ad<n>_rx_path_ready`` falling after its packet was
       chosen
     - The packet is delivered in full, at the pace of ``ad<n>_rx_ready``. The
       bit decides only for packets chosen three cycles or more after it
       changes at the pins.
   * - A path bit of ``ad<n>_rx_path_ready`` rising while older packets of
       other paths wait
     - The oldest waiting packet whose bit is 1 is chosen, so a packet of a
       path that stays at 0 is overtaken, and it is delivered, ahead of any
       younger packet of its own path, once its bit is 1 at a choice.
   * - A packet chosen while its words are still arriving
     - Delivered cut-through. Its reads wait for the writer, which writes
       packets in arrival order, and valid can be 0 between its words.
   * - Isolation during traffic
     - Isolation rises only after all ports report idle, or at the
       timeout, so the lane outputs are idle when the clamps close. After a
       timeout or a reset of ``clk_cfg`` they may be cut within a word.
