Barberry-TL specification
=========================

Barberry-TL is the transport layer of a four-port USB4 host router, built in
ASAP7 for 1.35 GHz. On transmit, each port takes tunneled packets of up to 256
bytes from the protocol adapters, holds them in a TX buffer, picks the next
path by priority and weighted round robin against the link partner's credits,
prepends a 4-byte header with its HEC, and interleaves the stream over two
bonded lanes. On receive, it deskews the lanes, finds packet boundaries by the
HEC, looks up the HopID, writes the packet into an RX buffer, returns credit
and delivers the packet to the adapters. Every port moves one 32-bit word per
cycle in each direction, and a maximum-size packet takes 65 cycles.

The lane logical layers (64b/66b or 128b/132b framing, scrambling and FEC) lie
outside the block to the west and stay powered. The adapters lie to the east
and share the switched supply. Path configuration, the register port and the
power controller sit in an always-on band along the west edge, where the
configuration survives while the platform has the switched rail off.

The signals, registers and handshakes seen at the block's pins are specified in
*Barberry-TL interface*. What the chip must provide is in *Barberry-TL
integration notes*, and the faults found in the plan's review are in
*Barberry-TL design review*.

Levels and partition
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 12

   * - Level
     - Supply
     - Contents
     - Own cells
   * - ``barberry_tl`` (top)
     - VDD_SW, plus a VDD_AON strip
     - four ``tl_port`` instances laid out flat, 24 SRAM macros, the
       ``tl_aon`` instance, isolation clamps, top port buffers
     - 74,770
   * - ``tl_aon`` (hardened)
     - VDD_AON
     - register port, master path table, copy engines, status read, power
       controller
     - 7,350

``tl_port`` is a soft module instantiated four times (``u_port0`` to
``u_port3``) and placed flat with the top. Inside it, ``tl_path_copy`` holds
the port's copy of the path table, ``tl_tx`` the transmit path, ``tl_rx`` the
receive path and ``tl_status`` the status read. Only the always-on band is
hardened, because a second supply is cleanest as a block of its own.

The sizing parameter ``PATHS`` (paths per port, accepted 8 to 40) lives in
``tl_pkg`` and is 23. It was set once from the first synthesis of both levels
(run ``paths_sizing``), as the value that brings their total nearest 82,000
cells: 82,120 cells at 23 paths against 98,717 at the first default of 32. The
cell counts in the table above are from that run, without scan flops. Each path
costs about 1,690 cells over both levels. Every path index port is 6 bits wide
whatever ``PATHS`` is.

The planned size is now the synthesis of the current RTL: 93,043 cells at the
top and 7,218 in the band, 100,261 in all, 22% over the estimate of 82,000.
``PATHS`` stays at 23, and the growth comes from function added after the
sizing run, not from padding:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cells, both levels
   * - Sizing run at 23 paths
     - 82,120
   * - Count messages of the credit protocol (in-band counts, requests,
       starvation and resend timers per path)
     - about +6,400
   * - Clamps moved to the top as single kit gates
     - about +50
   * - Per-path admission and delivery order (admitted counts, the RX slots'
       path and age order, the two-stage choice of the next packet)
     - about +9,850
   * - Framing hunt (hunt requests, echoes and the hunt value's LFSR, section
       Framing by HEC)
     - about +1,880
   * - Current synthesis
     - 100,261

The first two steps are the synthesis figures at freeze (88,479) and after the
clamps moved (88,533), the third that of the per-path change (98,385) and the
last that of the framing hunt. The flow's outline was fixed at freeze and is
not sized again, so the top's utilization rises with these cells (section
Floorplan).

Port datapath
-------------

Transmit path
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Work
   * - T1
     - ``tx_ingress``
     - Accepts ``ad<n>_tx`` words with the path tag and PDF, a first word
       only while its path has room (see Admission). Allocates a TX slot at
       the first word and writes each word as a half-entry. Drops and counts
       a packet whose path is invalid or that runs past 64 words.
   * - T2
     - ``tx_ingress``
     - In the cycle after the last word, builds the header (output HopID from
       the port's path copy, length, HEC) into half 0 of the slot's first
       entry, and queues the slot on its path.
   * - T3, T4a to T4c
     - ``tx_sched``
     - Pick over ``PATHS`` paths from a registered eligible set. T3 finds the
       best priority present, and T4a to T4c make the weighted round-robin
       choice within it. The next stage looks up the path's oldest slot, and
       the commit, decided a cycle early, counts the packet as sent.
   * - T5 to T7
     - ``tx_read``
     - Reads the chosen slot through a small prefetch queue, header first, one
       entry (two words) per read.
   * - T8
     - ``tx_packer``
     - A 2-bit offset register steers a 32-bit byte rotator and a 3-byte
       carry. This is the one-cycle loop of the transmit path.
   * - T9
     - ``tx_lanes``
     - Maps stream bytes to the lanes and registers the lane outputs with a
       valid per byte.

The TX buffer is store-and-forward. A packet becomes eligible only when its
header has been written, and its slot is freed after its last word is read.
Ingress stalls for one cycle after each last word (the header write) and
takes a maximum-size packet in exactly 65 cycles, matching the lane side, when
the adapter offers the next first word in the stall cycle.

The packer's offset and byte counts are computed from the slot descriptor (the
packet length known at T2), never from read data, and the rotator is two mux
levels deep. This keeps the loop from the offset register through the rotator
and back within one cycle.

The scheduler works on one pick at a time and overlaps it with the packet on
the lanes. A pick takes 8 cycles, six stages and two more for the eligible set
to take in the commit, so a port starts at most one packet every 8 cycles.
Packets of 28 or more payload bytes leave back to back with no idle byte
between them, except where a clear reaches the port during the pick, and
shorter packets leave with idle bytes between them. A pick neither starts nor
commits while a clear is in progress, so a clear of any path of the port
restarts it. Only
maximum-size packets carry a throughput target.

Admission
~~~~~~~~~

A packet enters the TX buffer only when the partner has credit for it. The
packets of a path without credit wait at the adapter, so they cannot fill the
buffer and block the other paths of the port.

Per path p the port keeps Q[p], the packets of p whose first word it has
taken and which the scheduler has neither picked nor dropped. The credit of
the path is the one of the transmitter rules, (P - S) modulo 256 while the
path is synced and the difference lies between 1 and 15, and 0 otherwise. Path
p has room when it is not valid, or when its credit is greater than Q[p] and
Q[p] is less than 4. Credit (0 to 15) and Q[p] (0 to 7) are compared as plain
numbers, without wrap. The limit of 4 leaves at least 3 of the 7 slots to the
other paths.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Event
     - Q[p]
   * - first word of a packet of valid path p taken
     - + 1
   * - packet of p picked by the scheduler
     - - 1, together with S + 1, so credit less Q[p] does not change
   * - admitted packet of p dropped at its last word or at its 65th word
     - - 1
   * - clear of p
     - - the number of complete packets dropped from the buffer

A packet that is still arriving when its path is cleared leaves Q[p] at its
last word. A grant that lowers the credit below Q[p] (a sync with a smaller
limit) leaves the admitted packets queued until credit returns, which the
share bounds. A first word taken in cycle t is admitted only if its path was
valid in the port's copy in cycle t - 2, when the room that let it in was
judged, and is still valid in cycle t + 1, when it is looked up. A packet
taken as its path turns valid was let in as a packet of an invalid path, and
it is dropped and counted in ``tx_drop_invalid`` like one. A path without
credit therefore never holds a TX slot.

``ad<n>_tx_path_ready[p]`` is 1 while the port is filled, not stopping and
out of reset, has a free TX slot, and path p has room. It is driven from
registers loaded with the next state, so in every cycle it shows the
conditions of that cycle, with these delays from the events that change them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event, in cycle t
     - First cycle of the bits that show it
   * - first word taken (valid and ready in cycle t)
     - t + 2
   * - last word taken of a packet that is dropped
     - t + 2
   * - grant on ``ln<n>_cg`` at the pins
     - t + 5
   * - pick of a packet (S and Q[p] together)
     - t + 3
   * - new path entry in the port's copy, from cycle t
     - t + 1
   * - slot freed after its last word is read
     - t + 2

A first word is taken only in a cycle in which it was already offered in the
cycle before, the cycle before did not take a last word, and the bit of its
path is 1. For a path index of ``PATHS`` or more, the bit is replaced by the
conditions common to all paths (filled, not stopping, out of reset, a free
slot), so packets of such an index, like those of an invalid path, are taken
at full rate and dropped. The offer of one cycle lets the port look the path
up in a register, because the adapter's pins arrive 370 ps into the cycle, too
late for a lookup in front of ready. It costs nothing between packets, since
the cycle after a last word is the header write. Words after the first are
taken as before.

The testbench run ``unsynced_fill`` sets paths 1 to 7 of port 0 valid one
after another, each while the adapter offers one-word packets of it, on output
HopIDs for which the partner has no receiver path. Every packet of those paths
must be counted in ``tx_drop_invalid``, and path 0, synced with credit 15, must
then send 6 packets within 3,000 cycles.

Transmit latency
~~~~~~~~~~~~~~~~

Transmit latency counts from the cycle in which the packet's last word is
taken at ``ad<n>_tx`` (``ad<n>_tx_valid`` and ``ad<n>_tx_ready`` both 1, cycle
0) to the cycle in which the header's first byte is at the ``ln<n>_tx_data``
pins. It holds for a port with no packet, count message or echo queued or
being sent, and for a path that is valid and synced and has credit. The
packet's eligibility then waits on nothing but its own header write.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Input register, last word written to its slot (T1)
     - 1
   * - Header register, header written and slot queued on its path (T2)
     - 1
   * - Slot table marks the slot queued
     - 1
   * - Eligible-set register
     - 1
   * - Best priority (T3) and weighted round-robin choice (T4a to T4c)
     - 4
   * - Lookup of the path's oldest slot, commit decided
     - 1
   * - Commit, descriptor valid
     - 1
   * - Read of the slot's first entry (T5 to T7): descriptor taken, read
       address register, macro read, prefetch queue
     - 4
   * - Packer (T8) and lane register (T9)
     - 1
   * - Total
     - 15

The pick starts in the first cycle in which the eligible set shows the path,
and no step depends on the packet's length. The figure is therefore exact
under these conditions. On an idle port the packer's offset is 0, and the
whole header leaves in that cycle. The testbench run ``latency`` checks 15
cycles on every port. Packets, count messages or echoes ahead of the packet, a
pick already under way and a path that waits for credit add their own cycles
and are outside this figure.

Receive path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Work
   * - R1
     - ``rx_deskew``
     - Input register, then a depth-4 FIFO per lane aligned on
       ``ln<n>_rx_mark``.
   * - R2
     - ``rx_align``
     - Compacts the valid bytes, finds packet boundaries by the HEC and the
       partner's echo (see Framing by HEC), extracts the header into a
       per-packet register and realigns payload words.
   * - R3
     - ``rx_header``
     - Looks up the path numbered HopID minus 8 in the port's copy, alongside
       R2. Drops and counts a packet whose HopID is out of range or whose path
       is invalid, whose path has its whole credit share outstanding, or that
       finds no free slot. Passes a count message (HopID 0) to R6.
   * - R4
     - ``rx_write``
     - The wrapper's input register. Writes the header beside payload word 0
       in entry 0, then the payload words as half-entries as they arrive.
   * - R5
     - ``rx_deliver``
     - Chooses the next packet (see Delivery order), cut-through read of its
       slot, read data register, output register to ``ad<n>_rx`` with the
       header fields as sideband.
   * - R6
     - ``rx_credit``
     - Answers count messages and, when a slot's last word leaves, returns
       the path's credit on ``ln<n>_cr``. Sends R2's hunt requests.

The header is never a word of the internal stream. A packet of n payload bytes
becomes ceil(n/4) words, which arrive in (n+4)/4 cycles. The receive side
therefore keeps up with any mix of lengths without lane backpressure. At most
one header starts in a cycle, since a header is 4 bytes long.

R3 checks its drop conditions in this order, and a dropped packet is counted
once, under the first that holds: unknown HopID or invalid path
(``rx_drop_hop``), outstanding count equal to the share (``rx_drop_credit``),
no free slot (``rx_drop_slot``). A packet of a valid path that no count message
has yet reached is dropped after the first check and counted nowhere (see
Credit protocol). An accepted packet takes the lowest free slot of a bitmap,
and a slot is freed once its last word has been taken by the adapter, in any
order.

Delivery order
~~~~~~~~~~~~~~

The adapter gives one bit per path on ``ad<n>_rx_path_ready``, and the port
delivers, among the packets in the RX buffer that have not started, the oldest
one whose path bit is 1. A packet's age is the order in which R3 accepted
its header. Packets of one path are therefore delivered in arrival order. A
path that the adapter holds back keeps at most its share of the slots, so the
other paths go on as long as the shares of valid paths add up to 15 or less.

The bits are registered at the port. The next packet is chosen in the cycle in
which the last word of the packet before is read from the buffer, or in any
cycle while no packet is being read, and the choice uses the bits as they were
at the pins three cycles earlier. It is made in two stages from registers: the
first marks the waiting packets whose path bit is 1, and the second finds the
oldest of them by an age order of one bit per pair of slots (105 bits), set
when a header is accepted. A packet accepted at R3 in cycle h can be chosen
from cycle h + 2 on.

The choice commits the packet. It is then delivered in full, at the pace of
``ad<n>_rx_ready`` alone, whatever its path bit does, and no other packet
starts before its last word has been taken. Delivery stays cut-through: a
packet can be chosen while its later words are still arriving, and each read
waits for its word to be written. Because the choice is made when the last
word of the packet before is read, at least 4 cycles before that word is
offered, back-to-back packets leave at one word per cycle. At most 5 words
read ahead wait for ``ad<n>_rx_ready``, so after a path bit falls at the pins
in cycle t, the packets of that path chosen up to cycle t + 2 are still
delivered, at most six of them.

Receive latency
~~~~~~~~~~~~~~~

Receive latency counts from the cycle that carries the header's first byte at
the lane pins (cycle 0) to the cycle in which ``ad<n>_rx_valid`` is 1 with the
first payload word, with lanes aligned and the adapter ready. Payload word 0
ends at stream byte b + 7, where b is the header's byte offset in cycle 0, so
it is complete at the pins in cycle 1 for b = 0 and in cycle 2 for b = 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Payload word 0 complete at the pins (worst offset)
     - 2
   * - Input register and deskew FIFO
     - 2
   * - Realign (R3 works on the header in parallel)
     - 1
   * - Write register
     - 1
   * - Macro write, then cut-through read
     - 2
   * - Wait for the choice of the packet
     - 1
   * - Read data register
     - 1
   * - Output register
     - 1
   * - Total, worst case
     - 11

The requirement is 12 cycles, which leaves 1 cycle. The testbench run
``latency`` measures 11. No stage may be added between the lane pins and the
buffer without removing one. Lane skew adds its own cycles and is outside
this figure.

Stream and header
-----------------

A packet on the stream is its 4-byte header followed by its payload bytes,
back to back. Stream bytes travel in time order, up to four per cycle, and the
mapping of stream bytes to lane bits is given in *Barberry-TL interface*,
section Stream format.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Byte
     - Bits 7 to 0
     - Meaning
   * - 0
     - PDF[3:0], reserved, HopID[10:8]
     - PDF from the adapter, reserved bit sent as 0
   * - 1
     - HopID[7:0]
     - output HopID of the path (input HopID at the receiver)
   * - 2
     - Length[7:0]
     - payload bytes, 0 stands for 256
   * - 3
     - HEC
     - CRC-8 of bytes 0 to 2, XOR 0x55

The HEC is the CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07) and initial
value 0, taken over bytes 0, 1 and 2 in that order, each byte most significant
bit first, with no reflection. The result is XORed with the coset 0x55, so an
all-zero header does not pass. The receiver ignores the value of the reserved
bit, which the HEC still covers.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 40

   * - PDF
     - HopID
     - Length
     - Header bytes 0 to 3
   * - 0x0
     - 0x000
     - 0
     - 0x00 0x00 0x00 0x55
   * - 0x1
     - 0x008
     - 0 (256)
     - 0x10 0x08 0x00 0x5F
   * - 0x2
     - 0x008
     - 1
     - 0x20 0x08 0x01 0xB9
   * - 0x3
     - 0x123
     - 64
     - 0x31 0x23 0x40 0x89
   * - 0xF
     - 0x7FF
     - 255
     - 0xF7 0xFF 0xFF 0x0B

Framing by HEC
~~~~~~~~~~~~~~

Once locked, R2 checks the HEC of each header at the place that the length
of the header before predicts. A bad HEC counts ``rx_hec_errors`` and starts
a hunt. The receiver hunts after reset, after power-up and after each HEC
fault. Bytes received while hunting are discarded and not counted. The lane
mark serves deskew only.

A hunting receiver locks only on the partner's echo of a value that it has
sent itself. While R2 hunts and the port is filled and not stopping, R6 sends
a hunt request at once and then every 32 cycles, and the partner's
transmitter answers each request with an echo between its packets (section
Credit protocol). In every cycle R2 looks for the count message header
0x00 0x00 0x04 0x49 at each of the four byte positions of the compacted
stream. It locks when all of these hold:

- a count message header is found (the candidate),
- the payload word after it is the echo of the current value,
- the header that follows the echo, 8 bytes after the candidate's start,
  passes its HEC.

The echo is discarded, and the packet whose header confirmed the lock is the
first one received. When the echo does not match, the hunt goes on, and a
count message header that starts where the false echo word did is taken as
the next candidate. When the confirming header fails, the hunt goes on with
the same value.

The value is 11 bits. It is drawn at the first request of each hunt from a
free-running LFSR (x^11 + x^9 + 1, which never holds 0), and it differs from
the value of the hunt before. Every request of one hunt carries the same
value, and no echo is taken before the first request. The value register
resets to 0, which no draw produces.

A header image in the payload, the image of a count message, or the image of
an echo with any other value leaves the receiver hunting. The lock can be
fooled only by a payload that carries, while the receiver hunts, the image
of the echo of the current value followed by a header that passes. If the
payload cannot know the value, an image of an echo matches with a
probability of 1 in 2,047. A hunt lasts one round trip and at most the
partner's packet in flight (the testbench run ``framing`` measures answers
within 74 cycles of a request), so only the images that arrive in that time
can match. Random payload carries such an image with a probability of about
2^-72 per byte position.

Each echo takes 2 lane cycles of the partner's transmitter and is sent only
while the receiver hunts. A hunt request takes the credit message slot of its
cycle, and a path's message due in that cycle leaves one cycle later.

Buffers and slot layout
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 18 40

   * - Buffer
     - Macros
     - Entries
     - Slots
     - Use
   * - TX
     - 2 x ``fakeregfile_128x64``
     - 256
     - 7 (231 entries)
     - store-and-forward, any order across paths, in order within a path, at
       most 4 packets of a path admitted and not picked
   * - RX
     - 4 x ``fakeregfile_128x64``
     - 512
     - 15 (495 entries)
     - one slot per credit, allocated from a bitmap, oldest first among the
       paths the adapter takes, cut-through

A slot holds one maximum-size packet, 65 words in 33 entries of 64 bits, and
slot s starts at entry 33s. Both buffers use the same layout. Slot word w is
written to entry base + w/2, half w mod 2 (half 0 is bits 31 to 0). Word 0 is
the header and word k + 1 is payload word k, which puts the header beside
payload word 0 in entry 0. Entry e lies in macro e/128 of its buffer, at row e
mod 128.

The macro is the kit's 1R1W 128x64 register file, 8.36 x 33.6 um, with all pins
on its west edge in M4 and a typical timing view only, for which it carries the
10% derate. Each macro sits behind ``ram_1r1w_128x64``, which registers the
address, write data and two-bit half-entry mask at the macro, gates ``rclk``
and ``wclk`` with ``clock_gate`` on their registered enables, and leaves read
data to the next edge. The macro clock gates do not open in reset. The
project's own simulation model of the macro is used because the kit's has the
wrong ports.

Scheduler
---------

A path is eligible when it is valid, has at least one complete packet queued,
is synchronized with the partner, and has credit between 1 and 15. The
scheduler picks among eligible paths of the best priority (priority 0 is the
highest). Within a priority it uses weighted round robin. Each path has a
counter loaded with its weight (weight 0 counts as 1). The pick is the next
eligible path after the last path picked at any priority, in index order
with wrap, whose
counter is nonzero, and that counter is decremented. When every eligible path
of the priority has counter 0, all counters of that priority are reloaded with
their weights before the pick.

Packets of one path leave in ingress order. Across paths the order is free
apart from these rules. The sent count of a path increments when its packet is
picked, and its admitted count Q[p] (see Admission) decrements. The commit of
a pick checks the path again, with any grant taken during the pick applied,
and abandons the pick if the path is no longer valid or its credit is no
longer between 1 and 15. A grant that leaves the credit in that range does not
hold the pick back. A weight change on a live path takes effect at the next
reload of its priority, and a priority change at the next pick.

Credit protocol
---------------

Credits travel as absolute counts, so a lost or repeated message does no harm.
Two messages carry them. A credit message carries valid, sync, an 11-bit HopID
and an 8-bit limit from a receiver to the partner's transmitter. It names the
receiver's input HopID (path i + 8) and carries that path's cumulative limit
modulo 256. This port's receiver sends on ``ln<n>_cr`` and grants from the
partner arrive on ``ln<n>_cg``. A count message carries a transmitter's sent
count to the partner's receiver. It travels in band on the lanes, so it stays
in order with the packets of its path. A grant is matched against the output
HopID of every valid path, and all matches are updated by the transmitter
rules below.

The same two messages carry the framing's hunt (section Framing by HEC). A
hunt request is a credit message with sync 1 and a HopID below 8, which is
never a path's input HopID. Its HopID carries bits 10:8 of the hunt value and
its limit bits 7:0. The answer is an echo, a count message that carries the
request's HopID and limit back on the lanes. A grant with a HopID below 8
updates no path, and one with sync 0 is ignored.

The rules below replace the first ones, in which a sync restarted both counts.
The models in *Barberry-TL protocol models* showed those rules failing in six
ways (CR1 to CR6), the first in normal operation with no fault, and the count
message answers all six.

Count message
~~~~~~~~~~~~~

A count message is a packet with HopID 0, PDF 0 and Length 4, so its header is
0x00 0x00 0x04 0x49. Input HopIDs 0 to 7 are reserved, and HopID 0 is the
count message. Any other packet with a HopID below 8 is an unknown HopID at R3.
The one payload word, little-endian like an adapter word, holds these fields.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 10:0
     - HopID of the path at the receiver (the transmitter's output HopID), or
       in an echo the hunt request's HopID, below 8
   * - 15
     - request, 1 when the transmitter asks for a sync, 0 in an echo
   * - 23:16
     - the transmitter's sent count S for the path, 0 in an echo
   * - 31:24
     - 0, or in an echo the hunt request's limit
   * - others
     - 0

An echo is a count message whose HopID field is below 8 and whose request
bit is 0. Its word is the hunt value v as {v[7:0], 21 zero bits, v[10:8]}. A
count message with a HopID field below 8 and request 1 comes from a path that
was cleared as its message was loaded, or from one given an output HopID
below 8, and names no path.

A count message takes no credit and no RX slot. It is never delivered to the
adapter and is counted in neither ``tx_packets`` nor ``rx_packets``. One whose
HopID field names no valid path, an echo included, is ignored by a locked
receiver and is not counted as a drop. A count message takes 2 cycles on the
lanes, and it is sent only for a path that is unsynced or starved of credit,
or as the answer to a partner that hunts, so it costs nothing in normal
traffic.

Transmitter rules
~~~~~~~~~~~~~~~~~

Per path, the transmitter keeps the partner's limit P, its sent count S and a
flag ``synced``.

- S increments when a packet of the path is picked. Only the port's reset
  zeroes it, and a clear, a path becoming valid or a sync leaves it as it is.
- When the path becomes valid or is cleared, ``synced`` is 0. P is kept and is
  ignored while ``synced`` is 0.
- A grant with sync 1 sets P to the limit and ``synced`` to 1, if the path
  is synced already or the port is settled.
- The port is settled from its reset on, and again once 255 cycles have
  passed since any of its paths turned invalid in the port's copy. An
  unsynced path takes no sync while the port is not settled.
- When a path is set valid with the output HopID of another valid path of
  the port, ``synced`` of the other path is 0 from the cycle of the copy's
  update, and a pick of it under way is not committed. A grant whose HopID
  matches more than one valid path updates none of them and sets ``synced``
  of all of them to 0. While two valid paths of the port have the same output
  HopID, both are therefore unsynced and neither is picked. Once one of them
  is cleared, the other syncs when the port has settled.
- A grant with sync 0 sets P to the limit when ``synced`` is 1 and is ignored
  otherwise.
- Credit is (P - S) modulo 256. The path is eligible only when ``synced`` is 1
  and the credit is between 1 and 15. A credit count that has wrapped
  therefore never lets a path send.
- A valid path whose ``synced`` is 0 sends a count message with request 1 at
  once, and again every 32 cycles while it stays unsynced.
- A valid, synced path whose credit has been 0 for 256 consecutive cycles or
  more is starved. The port sends at most one count message for starvation
  every 256 cycles. Once 256 cycles have passed since the last one (or since
  the port's reset), it steps through the paths in index order, one per cycle,
  starting after the last path served, and the first starved path it meets
  gets a count message with request 0. A path that stays starved is therefore
  served again in turn. The trigger does not wait for a queued packet, because
  admission keeps packets without credit out of the buffer. It recovers the
  credit of a lost packet. Starvation messages take at most 2 lane cycles in
  256, also while a path is held at credit 0 for long (a share of 0, or a
  receiver that keeps its slots).
- Count messages leave between packets, never inside one. At most one is
  pending per path, and paths with one pending are served round robin, ahead
  of data packets not yet picked. The S that a count message carries counts
  exactly the packets of its path that leave ahead of it on the lanes. After
  the port sees stop, no new count message is started.
- A read starts in the cycle in which the port takes a packet, count
  message or echo for the lanes, and its first byte is at the lane pins 5 to
  7 cycles later (5 on idle lanes, up to 7 behind the tail of a packet).
- A hunt request taken while the port is filled makes an echo pending with
  the request's HopID and limit. A request at the ``ln<n>_cg`` pins in cycle
  r makes the echo pending in cycle r + 3. What the port starts reading by
  cycle r + 2 goes ahead of it, which can be one packet or a few count
  messages, and nothing later does. With nothing ahead, the echo's read
  starts in cycle r + 3 and its first byte is at the lane pins in cycle
  r + 8. The echo leaves between packets. At most one echo is pending. A
  later request, at the pins in cycle r2, replaces the value of the pending
  echo if the echo's read has not started by cycle r2 + 2, and otherwise
  gets an echo of its own. Such a request can reach the pins up to 9 cycles
  before the first echo's first byte. After the port sees stop,
  no echo is started, and a reset drops a pending one. The partner asks again
  every 32 cycles, so a request that is lost or not answered is answered
  later.

The testbench run ``count_ahead`` keeps path 1 of port 0 synced at credit 0,
so the port sends it a count message with request 0 once a period, which the
run measures from two such messages at the lane pins. For each point a
one-word packet of path 1 waits at the adapter, and a 90-byte packet of path 0
is offered 37 to 45 cycles before the next message is due at the lanes. The
far end gives path 1 credit 8 or 4 cycles before that, which reaches the port
after the message is loaded. At one of these offsets the message is loaded in
the cycle in which the read of the long packet starts, and the packet of path
1 is picked while the message waits behind it. The message must still leave
ahead of that packet, and every count message must carry exactly the packets
of its path that came out ahead of it. The run also fails when no point puts
the message between the two packets on the lanes.

The link partner of the testbench checks every count message with request 0
in every run. The message is an error when the path sent a count message with
request 1, or took a grant that left it credit between 1 and 15 over the S
that the message carries, within the 256 cycles before the load. A packet is
picked with credit after its first word is taken at the adapter port, so the
message is also an error when the last packet that its S counts had its first
word taken less than 250 cycles before the load. It is also an error when the
port's previous one was started less than 256 cycles before it. The load lies between 6 cycles before the message's first byte at the lane
pins and that less the busy stretch of the lanes just before it. That stretch
runs through single idle cycles, which the packer leaves between two items
read back to back when the first ends in a short word. The run
``count_sync`` resets port 0 with five valid paths once for each answer delay
of the far end from 0 to 23 cycles, so that syncs land in the cycle in which a
path's request timer lapses, and no count message with request 0 may follow.

Receiver rules
~~~~~~~~~~~~~~

Per path, the receiver keeps a limit L (8 bits), an outstanding count O (4
bits) and a flag ``counted``, which records that a count message has given the
path the transmitter's count.

- When the path becomes valid or is cleared, ``counted`` is 0. O is kept
  through a clear, because packets of the old configuration are still
  delivered and their slots freed.
- While ``counted`` is 0 the path sends no credit message, and a data packet
  for it is dropped at R3 without being counted and without changing O or L.
- A count message for a valid path (its HopID field less 8 is the path index)
  sets L to S + share - O modulo 256 and ``counted`` to 1, and queues a credit
  message whose sync is the message's request bit.
- A packet accepted into a slot on a counted path increments O.
- A packet dropped at R3 for credit or for want of a slot on a counted path
  increments L and queues a message. The partner counted the packet as sent,
  so its credit comes back at once.
- When a slot's last word is delivered, O decrements. If the path is valid and
  counted, L increments and a message is queued with sync 0. Otherwise
  nothing is sent.
- Every 32 cycles the next valid, counted path, in round-robin order, is
  queued for a resend of L with sync 0.
- At most one message leaves per cycle, and paths with a message pending are
  served round robin. A pending message carries L as it is when the message
  leaves, and several events of one path before it leaves produce one
  message. Sync is 1 only in the answer to a count message with request 1
  and in a hunt request.
- While the framing hunts and the port is filled, a hunt request leaves at
  once and then every 32 cycles until the receiver locks. It takes the
  message slot of its cycle, and no path's message is delayed by more than
  one cycle.
- After the port sees stop, no new message is started.

Sync and count base
~~~~~~~~~~~~~~~~~~~

A sync is the answer to a transmitter's own request. It tells the transmitter
that the limit is in its count base: when the count message arrived, L - S was
the share less the slots then outstanding at the receiver. The transmitter
takes a sync in any state and never zeroes S on it, so a sync that is repeated,
or that meets a packet in flight, does no harm. While a path is counted, the
transmitter's credit is the share less O less the packets in flight or lost
since its last count message. The next count message returns a lost packet's
credit, a transmitter that restarts asks for a sync itself, and a receiver that
restarts, or whose path is cleared and set again, takes the transmitter's base
from the next count message.

A grant carries no sent count, so it is in the base of the path index whose
count message it answers. Two conditions keep every grant that a path takes
in its own base. After a port's reset its transmitter must take no grant that
answers a count message sent before the reset. The port's refill, at least
``PATHS`` copy handshakes of several ``clk_cfg`` cycles each, lasts far longer
than a round trip on the link, so the lanes and the credit wires have drained
when the port leaves it. A path given an output HopID that another index of
the port used must take none of the answers to the other index's count
messages. The port takes no sync for an unsynced path until it has settled,
255 cycles after the last path turned invalid, and a grant that finds two
valid paths with its HopID updates neither. The answers to the other index's
messages have arrived by then, because the
link's round trip, from a count message's first byte at ``ln<n>_tx_data`` to
its answer at ``ln<n>_cg``, must be less than 240 cycles (*Barberry-TL
integration notes*, section Lane layer).

Events of one path in the same cycle combine as follows. At the receiver, O
changes by the packets accepted less the slots freed, and L by the slots freed
on a valid, counted path plus the drops that return credit. A clear in the
same cycle as other events wins, and the freed slot returns nothing. At the
transmitter a grant is applied first and a pick of the same cycle then adds 1
to S. A clear or a path becoming valid wins over a grant of the same cycle,
and the grant is lost.

Cases that stay open are listed in *Barberry-TL integration notes*, section
Known limitations.

The testbench run ``hopid_move`` moves an output HopID of port 0 from path 1
to path 2 and back, while the partner answers count messages 200 cycles late
and holds its 3 slots, and then once more with the new path set before the old
one is cleared. The path that takes the HopID over must send no more than the
share until the partner frees a slot, and every packet of it must be
delivered.

Path configuration
------------------

The master table, four ports by ``PATHS`` entries of 29 bits, lives in
``tl_aon`` on ``clk_cfg`` and survives power-off. Each port holds a copy on
``clk_tl``. Schedulers and lookups read local flops and only a narrow bus
crosses the domain boundary (about 80 signals per port in place of about 930).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - valid
     - 28
     - the path is set up
   * - out_hopid
     - 27:17
     - HopID written into transmitted headers
   * - adapter
     - 16:11
     - adapter number given with received packets
   * - share
     - 10:7
     - RX slots (credits) the path may hold, 0 to 15
   * - weight
     - 6:3
     - weighted round-robin weight, 0 counts as 1
   * - priority
     - 2:0
     - 0 is the highest

The input HopID of path i is i + 8. The shares of valid paths must add up to
15 or less, and a copy that breaks this is flagged in port status word 0 but
still used.

Register writes
~~~~~~~~~~~~~~~

A write to an entry whose master valid bit is 0 stores all 29 bits. A write
with valid 1 to a valid entry changes only weight and priority. Output
HopID, adapter and share change only while valid is 0. A write with valid 0 to
a valid entry is a clear. It stores all 29 bits written and sets the entry's
``clear_pending`` bit. Until the port has acknowledged the send of that clear,
a later write to the same entry is held without ``cfg_ack``. A send of the
clear that the engine abandons keeps ``clear_pending`` set, and the clear is
sent again. The hold ends at once if the port is isolated, and
``clear_pending`` is not set for a port that is isolated when the clear is
written. Reads of the table return the master.

Copy protocol
~~~~~~~~~~~~~

Every entry has a dirty bit, set by each write to it. A copy engine per port
sends the current master value of a dirty entry over a four-phase handshake
(``cp<n>_req`` with ``cp<n>_index`` and ``cp<n>_data`` held stable while the
request is 1) and clears the dirty bit when it starts the send. A write that
lands during a send sets the bit again, so the last value always arrives, and
a repeated send is harmless. The order in which dirty entries of a port are
sent is free, and so is the time a write takes to reach the port's copy.
Every write to port n is in its copy once bit n of the copy register reads 0.

The port synchronizes the request, updates its copy entry and raises
``cp_ack``. If the send turns valid from 1 to 0, the port first performs the
clear. The transmit side drops the path's queued packets, frees their slots,
counts them in ``tx_drop_clear`` and clears ``synced``, while a packet already
picked for the lanes is finished. The receive side clears ``counted``. Only
then is ``cp_ack`` raised. Because a later write to the entry is held until
this acknowledgement, a clear is never merged with a rewrite.

After its reset, a port serves ``cp<n>_req`` only once it has seen it low. The
reset value of the port's synchronizer does not count as low, so a request
that was already 1 at the reset is never served. The engine abandons a send
that gets no ``cp_ack`` within 16 ``clk_cfg`` cycles. It drops the request,
waits for ``cp_ack`` to be low, and keeps the entry dirty (and its
``clear_pending`` bit, for a clear), so the entry is sent again. Together these
two rules stop a port that is reset just after it acknowledged a send from
answering that send a second time, which the engine would take as the answer to
its next one (counterexample CP1 of *Barberry-TL protocol models*).

Refill
~~~~~~

After each reset of its domain, including power-up, a port accepts no
traffic. It holds ``fill_req`` low for at least 24 ``clk_tl`` cycles after its
reset is released and until ``fill<n>_ack`` is 0, then raises ``fill_req``. The
engine sets all of that port's dirty bits, sends them, and raises
``fill<n>_ack`` only when none is left and no send is in flight. The port then
drops ``fill_req`` and starts, and the engine drops ``fill<n>_ack``. If
``fill_req`` falls before the answer, the engine keeps the dirty bits and
answers only a later request. While a port is isolated its engine sends
nothing. A send in flight at isolation is abandoned and its dirty bit stays
set.

The low time of ``fill_req`` lets the band see every port reset, even two
resets close together within a refill, and so start the refill again
(counterexample CP2). Without it the engine could finish the first refill and
answer a port that has lost entries since.

The hold and the time-out rest on the ratio of the two clocks. 24 ``clk_tl``
cycles cover the 3 ``clk_cfg`` cycles that the band's synchronizer needs only
while the ``clk_cfg`` period is at most 8 ``clk_tl`` periods. At the
specified periods the ratio is 5.4. A port's answer to a send, two
synchronizers and a few ``clk_tl`` cycles of update and clear, fits well
within the 16-cycle time-out at that ratio.

Model checking
~~~~~~~~~~~~~~

The credit protocol and the copy protocol are model-checked in Murphi
(``make model``), at the smallest size at which requests collide. The models,
their sizes and scope, the counterexamples of the first rules (CR1 to CR6 and
CP1, CP2) and the runs are described in *Barberry-TL protocol models*. The
rules of this specification are the ones those models check, and the runs
``credit_one``, ``credit_two``, ``credit_hunt``, ``credit_move`` and ``copy``
pass with them. ``credit_move`` moves a path's output HopID between two path
indices, and the settle wait and the unsync of a path whose HopID another is
given each keep it from failing.

``credit_hunt`` adds the framing's hunt to the credit model: hunt requests on
the credit wires, echoes on the lanes, damaged headers that make a locked
receiver hunt, and payloads that carry images of a header, a count message or
an echo. It checks that a hunting receiver locks only on a true boundary,
given that no payload in flight carries the echo of a value drawn after it
was made, and that credit safety, order and progress hold with packets lost
to the hunt. Locking on a count message without its echo, keeping the value
of the hunt before, the HEC hunt of the first rule and a single request per
hunt each fail it.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_tl``
     - top port
     - 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C
     - every port and the SRAMs
   * - ``clk_cfg``
     - top port
     - 4.0 ns, asynchronous to ``clk_tl``
     - ``tl_aon`` only
   * - shift
     - both clock ports
     - 10 ns in ``shift``
     - each domain shifts on its own clock

Setup uncertainty is 22 ps and hold uncertainty 8 ps in every mode, with 5%
OCV. Every crossing goes through ``sync_2ff`` or ``reset_sync``, and each
multi-bit crossing is qualified by a synchronized request or acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signals
     - Direction
     - Method and constraint
   * - ``cp<n>_req``, ``fill<n>_ack``, ``st<n>_req``, ``pw<n>_stop``
     - cfg to tl
     - ``sync_2ff`` in the port, max delay of one ``clk_tl`` period
   * - ``cp<n>_index``, ``cp<n>_data``, ``st<n>_index``
     - cfg to tl
     - set one ``clk_cfg`` cycle before the request rises and stable while
       it is 1, max delay of one ``clk_cfg`` period, datapath only
   * - ``sw_rst_n``
     - cfg to tl
     - ``reset_sync`` in each port
   * - ``cp_ack``, ``fill_req``, ``st_ack``, ``pw_idle``
     - tl to cfg
     - through the top's clamps, ``sync_2ff`` in ``tl_aon``, max delay of one
       ``clk_tl`` period
   * - ``st_data``
     - tl to cfg
     - stable while ``st_ack`` is 1, max delay of one ``clk_tl`` period,
       datapath only
   * - ``pwr_sw_req``, ``pwr_sw_good``
     - pins to cfg
     - ``sync_2ff`` in ``tl_aon``

The data of a handshake is stable from before its request rises until after
the acknowledge is seen, and it is sampled no earlier than two destination
edges after the request arrives. A max delay of one ``clk_tl`` period, no more
than one destination period in either direction, therefore keeps the data
ahead of its qualifier. The copy and status words from the band are set a full
``clk_cfg`` cycle before their request, so their bound is one ``clk_cfg``
period, since the band's timing model folds its own clock tree into every arc
from ``clk_cfg``, which a bound of one ``clk_tl`` period could not hold.
Crossings have no hold check, and no false path is used inside a clock.

The path from the isolation register through the west clamps to the lane and
scan pins is excluded from ``clk_tl`` timing in ``func``. Isolation closes only
once every port reports idle, or at the STOPPING time-out (256 ``clk_cfg``
cycles, 1,382 ``clk_tl`` cycles), which only a port whose clock has stopped
reaches, and it opens 4 ``clk_cfg`` cycles before the ports' reset is
released. A port finishes the packet it is reading on the lanes within 71
cycles of stop, and receive delivery never holds idle. The lane outputs are therefore static
at their clamp values whenever isolation changes. The paths from the enables
through the east clamps to the band's synchronizers stay timed on ``clk_cfg``.

The reset pins are asynchronous. Each has a max delay of one period of its own
clock and no hold check. With ``test_mode`` at 0, ``reset_sync`` passes only
its last stage, but synthesis keeps a hazard cover in its multiplexer that
joins the raw ``rst_tl_n``, and ``sw_rst_n`` behind it, to the output. The
timer cannot see that path as held, so in ``func`` it is bounded at one
``clk_cfg`` period (4.0 ns), which keeps it off the adapters' ready budget.

Clock trees
~~~~~~~~~~~

``clk_tl`` enters on the east edge between ports 1 and 2 and is balanced from
the middle of the logic region to the registers of all four ports and the
clock gates of the 24 macros. Each macro's clock comes from a clock gate one
level deep on the register tree, like the registers that launch its inputs,
with no early offset, and hold on the macro inputs is met by the repair after
the tree (see Budgets). ``clk_cfg`` enters on the north edge over
the band and serves only ``tl_aon``, whose tree is built inside the hardened
block. Clock gates sit beside the groups they gate, and the macro clock gates
in the channels beside the macro pins.

Resets
------

``rst_tl_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through ``reset_sync`` in each domain, two edges after the pin
rises. Every other flop has a synchronous reset from its domain's synchronized
reset. Each port's reset is ``rst_tl_n`` AND ``sw_rst_n`` from the power
controller. ``clock_gate`` ORs the synchronized reset into its enable, and gated
registers take their reset value. No port accepts a transfer while the logic
behind it is in reset. The ready of each adapter port is gated by its
synchronized reset, whose assertion is asynchronous, so no transfer is taken
on the edge where reset first acts.

A reset of ``clk_tl`` alone resets all four ports and leaves ``tl_aon`` as it
is. The ports lose the contents of both buffers, their counters, their copies
and all per-path credit state. Lane outputs and credit returns go idle at
the next edge, which can cut a packet on the lanes, and ``ad<n>_rx_valid``
falls, which can cut a packet to the adapter. A send of the copy engine that
was in flight is not served after the reset. The engine abandons it after 16
``clk_cfg`` cycles, and the refill sends the entry again. Each port then
refills its copy, hunts for framing and accepts adapter traffic once the
refill is answered. Its first hunt request leaves when the refill is
answered, and a pending echo for the partner is lost, which the partner's
next request replaces. Its transmitter sends a count message with request 1 for
each valid path, and each receiver path waits for the partner's count message.
A status read in flight returns the word that the port loaded before the
reset if the band had seen the acknowledge, and otherwise is answered after
the reset ends, with the counters at 0. The status word that the port drives
has no reset and changes only at a load, which follows a request that the
port has seen low and then high, so it is stable under the band's capture.

A reset of ``clk_cfg`` alone clears the master table, the dirty and
``clear_pending`` bits and the copy engines, and sets the power controller to
its off state. Within one ``clk_cfg`` cycle isolation is 1 and ``sw_rst_n`` is
asserted. Every port is then reset and its lane outputs are clamped at once,
without the stop sequence. When ``pwr_sw_req`` and ``pwr_sw_good`` are 1 the
controller then runs the power-up sequence, and all ports restart with no
valid path. Every handshake restarts from idle on both sides, since the ports
are reset with ``tl_aon``.

An access in the first cycle after a reset ends is defined for each port. A
register request seen in the first ``clk_cfg`` cycle after ``rst_cfg_n`` is
released is served normally, against the cleared table. An adapter word
offered in the first ``clk_tl`` cycle after a port's reset ends waits, because
ready stays 0 until the refill is answered. Lane bytes in that cycle enter the
deskew FIFO and framing hunt, but packets are dropped without counting until
the refill is answered. A grant in that cycle matches no valid path and is
ignored. A status read in that cycle is answered with the reset values.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Conditions
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, isolation 0
     - both clocks at their functional periods, all port budgets
   * - ``pdown``
     - VDD_SW off, isolation 1, ``test_mode`` 0, ``scan_en`` 0
     - ``tl_aon`` and the always-on strip on ``clk_cfg``, clamped outputs at
       their values
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - both clocks at 100 MHz, each chain on its own clock

In ``test_mode`` the reset synchronizers pass the pin resets straight through,
the power controller holds isolation at 0 and ``sw_rst_n`` at 1, and
``pw<n>_stop`` is 0.

In ``shift`` the band's register-port inputs are held at 0, since the port is
idle and no flop captures at D while the chains shift. Timed as in ``func``,
their hold repair in this mode had padded the functional setup paths from the
register port, to -30 ps in the band.

Power domains
-------------

VDD_AON feeds ``tl_aon``, the isolation clamps and the top's always-on
strips. VDD_SW feeds the rest, the SRAMs included. VSS is shared and joined in
metal. Both supplies have the same nominal voltage and need no level shifters.
Signals from VDD_AON into VDD_SW need no clamp. The power intent is written in
UPF (``upf/barberry_tl.upf``) and agrees with the netlist.

Every input of ``tl_aon`` is always-on: the register port, the ``pwr_`` pins,
clocks, resets, scan and test inputs, and the handshake and idle signals after
their clamps. No signal from VDD_SW enters the band, so each of its inputs can
take an input buffer.

Clamps
~~~~~~

Every signal from VDD_SW to an always-on receiver passes a clamp of the top
level, an ``iso_clamp`` instance on VDD_AON. Each clamp bit is one kit gate,
instantiated in the RTL and kept by synthesis: an AND2x2 with the active-low
isolation enable for a value of 0, and an OR2x2 with the active-high enable
for a value of 1. The data enters on pin A and the enable on pin B. Every clamp
value is the idle value of its signal.

.. list-table::
   :header-rows: 1
   :widths: 30 38 10 8 14

   * - Instance
     - Signals
     - Count
     - Value
     - Enable
   * - ``u_clamp_lane<n>``
     - ``ln<n>_tx_*``, ``ln<n>_cr_*``
     - 4 x 57
     - 0
     - ``iso_west_n``
   * - ``u_clamp_scan``
     - ``scan_out_tl``
     - 20
     - 0
     - ``iso_west_n``
   * - ``u_clamp_handshake<n>``
     - ``cp<n>_ack``, ``fill<n>_req``, ``st<n>_ack``, ``st<n>_data``
     - 4 x 19
     - 0
     - ``iso_east_n``
   * - ``u_clamp_idle<n>``
     - ``pw<n>_idle``
     - 4 x 1
     - 1
     - ``iso_east``

The three enables are outputs of ``tl_aon``, all taken from its one isolation
register, and all are open while ``test_mode`` is 1. ``iso_west_n`` leaves
from the band's west edge, ``iso_east_n`` and ``iso_east`` from its east edge.
A lane output runs from its T9 register on VDD_SW over the band to its clamp
and port buffer in the west strip, and does not enter the band. The handshake
and idle clamps stand in a strip east of the band, beside its pins, and drive
only the band's inputs. No buffer may be added on an enable net or on a net
from a VDD_SW driver into a clamp, so that no VDD_SW cell drives an always-on
input other than a clamp's data pin, and the enables reach their clamps
through always-on buffers only.

Power-down and power-up
~~~~~~~~~~~~~~~~~~~~~~~

The power controller in ``tl_aon`` runs on ``clk_cfg`` with synchronized
``pwr_sw_req`` and ``pwr_sw_good``.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - State
     - Outputs
     - Leaves when
   * - OFF
     - ``pwr_sw_ack`` 1, isolation 1, ``sw_rst_n`` 0
     - ``pwr_sw_req`` and ``pwr_sw_good`` are 1, to POWERUP
   * - POWERUP
     - after 16 cycles isolation 0, 4 cycles later ``sw_rst_n`` 1 and
       ``pwr_sw_ack`` 0
     - at the release of ``sw_rst_n``, to ON
   * - ON
     - ``pwr_sw_ack`` 0, isolation 0, ``sw_rst_n`` 1
     - ``pwr_sw_req`` is 0, to STOPPING
   * - STOPPING
     - ``pw<n>_stop`` 1 to all ports
     - all four ``pw_idle`` are 1, or 256 cycles have passed, then isolation
       1, next cycle ``sw_rst_n`` 0, next cycle ``pwr_sw_ack`` 1, to OFF

A port that sees stop drops its adapter ready at once, even within a packet,
picks and starts reading no new packet, finishes the packet it is reading (71
cycles at most), drives its lane outputs and credit returns idle and then
reports idle. A packet that was picked but whose read had not started stays in
the buffer and is lost with it at power-off. A maximum-size packet whose read
began in the cycle before stop takes its 65 cycles behind up to 6 cycles of
the packet before it, still in the read queue.
Delivery to the adapters goes on until the rail is removed. Isolation follows
idle, so the clamps close on idle outputs and never cut a word. The timeout
(1,024 ns) covers a port whose clock has stopped and is far longer than these
71 cycles (53 ns).

At power-up the ports are held in reset for 16 ``clk_cfg`` cycles (64 ns, about
86 ``clk_tl`` cycles) before isolation is released, and 4 more before reset is
released. That is long enough for every flop of VDD_SW to take its reset and
for the outputs to be idle when the clamps open. Each port then refills its
copy and resynchronizes its credits before it accepts traffic. Packets held in
the buffers at power-off are lost.

Floorplan
---------

The floorplan is built by the flow from the settings in ``flow/outline.tcl``.
The core's size was derived once from the synthesized area of both levels at
RTL freeze (commit b4849f7, 23 paths), and the die is the specification's
outline, 1.6:1 at that area. Later RTL changes leave both as they are.
Coordinates below are in um from the die's south-west corner.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 20

   * - Item
     - Area (um2)
   * - ``barberry_tl`` cells as synthesized
     - 11,641
   * - ``tl_aon`` cells as synthesized
     - 1,419
   * - Scan twins, 22,601 flops at 0.0729 um2 each
     - 1,648
   * - Repair, clock tree and hold buffers, 10%
     - 1,471
   * - 24 macros at 8.36 x 33.6 um
     - 6,742
   * - Core at 66% utilization
     - 34,727

Utilization is the cell area of both levels plus the macro area over the core
area. The synthesized areas are those of each level's synthesis figures at
freeze, and a scan twin adds one 0.27 um site to each flop. At 1.6:1 with the
long side east-west the core would be 147.3 um tall. The height is rounded to
a whole multiple of eight rows, which keeps the north macros' pins on M4
tracks, giving 544 rows (146.88 um).

The die is 240.192 x 150.12 um (36,058 um2), exactly 1.6:1 and under the
specification's goal of 36,100 um2. The core keeps its 544 rows and takes the
die's width less 1.08 um a side, 4,408 sites (238.032 um). The margins are
1.08 um east, west and north and 2.16 um south, so the core spans x 1.08 to
239.112 and y 2.16 to 149.04 (34,962 um2), and the freeze areas above fill
65.6% of it. The first die, 238.572 x 151.2 um, was 1.58:1 with the same rows
and 4,378 sites.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Region
     - Place (um)
     - Contents
   * - west strip
     - x 1.08 to 3.78, full core height, and y 146.88 to 149.04 over the band
     - port buffers of all west-edge and north-edge pins, the clamps of the
       lane and scan outputs and their isolation buffers, on VDD_AON
   * - band
     - x 4.32 to 26.352, y 2.16 to 146.34, with a 0.54 um halo
     - ``tl_aon``, register port at its north end, each port's handshake pins
       in its quarter of the east edge, scan pins at its south end
   * - east strip
     - x 26.892 to 28.512, full core height
     - clamps of the handshake, status and idle signals into the band, each
       beside its pin, and their isolation buffers, on VDD_AON
   * - macro rows
     - x 32.832 to 227.112, y 115.44 to 149.04 and 2.16 to 35.76
     - ports 0 and 1 north, 2 and 3 south, TX pairs west of RX pairs
   * - logic
     - x 28.782 to 239.112, y 35.76 to 115.44, and the macro channels
     - the four ports, placed without fences

The west strip is 50 sites (2.7 um) wide along the west edge and 8 rows
(2.16 um) deep along the north edge over the band. The east strip is 30 sites
(1.62 um) wide, beyond the band's halo. Both hold only port buffers, clamps and
the buffers of the isolation enables, placed by script and kept from repair,
as are the nets into and out of each clamp. The scan chains' last links are
the exception: each is made when the chains are stitched after placement, and
repair may buffer it on the switched side. A clamp stands beside its
receiver, the port buffer of its lane or scan pin in the west strip, or the
band's pin in the east strip. Each isolation enable leaves the band mid-height
and reaches its clamps through one always-on buffer for every 24 clamps. The
buffers of the lane inputs are always-on as well, which is harmless, because
an always-on driver into VDD_SW needs no clamp. The supplies split halfway
across a 0.54 um halo east of the east strip, at x 28.782.

The band is as tall as the core less the north strip and the halos
(144.18 um). Its width would put the band's synthesized cells, with their
scan twins and 10% for repair, the clock tree and hold, at 70% density,
rounded up to the 0.432 um grid that sites and the M4 and M5 tracks share.
With the clamps gone from the band, its 1,394.6 um2 of synthesized cells and
3,253 flops need 1,795 um2, which is 44 steps (19.008 um). The east strip,
though, has rails only where one of the always-on grid's M5 power straps
(4.32 um pitch, at x 1.98 + 4.32k) falls within it, and of the widths from
41 steps up only 41 (17.712 um, 75% density) and 51 (22.032 um) put a strap
there. The band therefore stays 51 steps, 22.032 um wide, at 60% density. Its centre, x 15.336, carries the first bump column, whose 16 um
pads lie over the always-on region.

Macro rows
~~~~~~~~~~

Each row holds twelve macros as six mirrored pairs, whose pins face a shared
channel of 11.0 um. A macro's 212 pins stand in one column on M4, 0.144 um
apart, at its inner edge. Each macro is put on the 0.108 um grid where that
column lies midway between two M5 tracks, so the channel is 10.8 to 11.2 um
wide. With the column on an M5 track every pin's via falls on that one track,
and the router left up to 450 violations at such a macro.
From west to east the north row holds the TX pairs of ports 0 and 1, then two
RX pairs of port 0 and two of port 1, and the south row does the same for
ports 2 and 3. TX macros sit west because the packer that reads
them is at the lane side, and RX macros sit east because delivery reads them
at the adapter side. The wrapper registers of each pair are placed in its
channel, beside the pins, and every macro has a 1.08 um halo.

The rows start 4.05 um east of the split, as they did before the east strip,
31.75 um from the core's west edge, and leave at least 12.0 um at its east
edge. The five gaps between pairs take the rest, 5.57 um each at this core
width. Six pairs of 2 x 8.36 + 11.0 um take 166.4 um, so the rows fit while
the core is at least 31.75 + 166.4 + 12.0 = 210.2 um wide. The rows are 33.6 um tall, flush with the north and
south core edges, which leaves 79.68 um of height for the logic. The top's
utilization in ``second_placement``, counted as above, is 64.2% after
placement.

Routing and pins
~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry
power only. ``tl_aon`` routes on M2 to M5. Nets pass over the macros, which
block M1 to M4, on M5 to M7. The lane inputs and outputs, ``rst_tl_n`` and the
``clk_tl`` scan inputs and outputs, 505 nets, cross the band on M6, the only
horizontal signal layer above it, between the power straps, since the lane and
scan outputs now run from the ports to their clamps in the west strip. Per
port that is 121 nets in a quarter of the core height (36.72 um, about 570 M6
tracks). M7 is vertical
in the kit and runs parallel to the band's edge.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 8 26

   * - Edge
     - Pins
     - Count
     - Layer
     - Place (um)
   * - west
     - ``ln<n>_rx_*``, ``ln<n>_cg_*`` of port n
     - 4 x 59
     - M6
     - port n's quarter, y 149.04 - 36.72(n+1) to 149.04 - 36.72n
   * - west
     - ``ln<n>_tx_*``, ``ln<n>_cr_*`` of port n
     - 4 x 57
     - M4
     - port n's quarter
   * - west
     - ``rst_tl_n``
     - 1
     - M6
     - y 75.6, beside the band's ``sw_rst_n``
   * - west
     - ``pwr_*``
     - 3
     - M4
     - y 143.34 to 146.34, beside the band
   * - west
     - ``scan_in_tl``
     - 20
     - M6
     - y 2.16 to 8.16, beside the band
   * - west
     - ``scan_out_tl``, ``scan_in_cfg``, ``scan_out_cfg``, ``scan_en``,
       ``test_mode``
     - 32
     - M4
     - y 2.16 to 8.16, beside the band
   * - north
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - 85
     - M5
     - x 4.82 to 25.852, over the band
   * - east
     - ``ad<n>_*`` inputs of port n
     - 4 x 70
     - M4
     - port n's quarter
   * - east
     - ``ad<n>_*`` outputs of port n
     - 4 x 81
     - M6
     - port n's quarter
   * - east
     - ``clk_tl``
     - 1
     - M4
     - y 75.6, between ports 1 and 2

Ports are ordered north to south, port 0 northmost, on both edges. The lane
pins of port 0 stop short of the ``pwr_`` pins and those of port 3 above the
test pins. Pins are spread evenly over the free tracks of their span, clear of
the power straps. There are 1,210 pins in all. ``rst_tl_n`` enters beside the
band's ``sw_rst_n``, because one gate joins the two for all four ports.

Power grid and bumps
--------------------

Bumps are on a 50 um grid whose first column is centered on the band and
whose middle row is centered on the core. The columns are at x = 15.336,
65.336, 115.336, 165.336 and 215.336 um and the rows at y = 25.6, 75.6 and
125.6 um. The band's column carries VDD_AON at the outer rows and VSS in the
middle. The other twelve sites alternate VDD_SW and VSS in a checkerboard.
Sign-off is given the straps of the top layer under each 16 um pad as power
sources.

Each domain has its own grid, split at x 26.622. VSS is continuous, its straps
joined across the split on M2, M6 and M8.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Top
     - ``tl_aon``
   * - M1, M2
     - rails
     - rails
   * - M5
     - 0.312 um on a 4.32 um pitch, and 0.12 um on 2.16 um over the macros
       down to their M4 pins
     - 0.12 um on a 4.32 um pitch, the block's supply pins
   * - M6
     - 0.288 um on a 4.32 um pitch
     -
   * - M7
     - 0.544 um on an 8.64 um pitch
     -
   * - M8, M9
     - 2.0 um on a 6.0 um pitch, fed at the bumps
     -

A first static analysis of VDD_SW in ``first_placement``, at 0.63 V with
guessed activity (368 mW), gave an average drop of 12.1 mV and a worst drop of
39.4 mV, which is 1.9% and 6.3% against the top's 2.1% share, and the band
0.10% on VDD_AON. The M8 and M9 straps are at the layers' 2 um limit, and the
M5 straps were widened for the local drop in the pin channels. The grid is
sized again from the power that sign-off reports, which is not measured yet.

The SRAM share of the power drives the grid over the macro rows. The kit's
view charges 1.345 pJ on every edge of each clock pin, so a free-running macro
would draw 2 pins x 2 edges x 1.345 pJ x 1.35 GHz = 7.3 mW, and 24 of them 174
mW before the 60 mW (2.5 mW each) that sign-off adds. With both clocks gated,
a port writes one half-entry per cycle and reads a whole entry every two
cycles in each buffer, 3 clock pulses per cycle. Four ports then draw about 44
mW, and the SRAM share at peak is about 104 mW. These are estimates from the
typical-only view.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Budget
   * - ``clk_tl`` setup
     - 740.7 ps less 22 ps uncertainty, 718.7 ps, with 5% OCV. Placed timing
       of the trial netlist within 37 ps (5% of the period).
   * - lane ports
     - 296 ps outside, 422 ps inside from the mean clock arrival, clamp
       and port buffer included
   * - adapter ports
     - 370 ps outside, 348 ps inside
   * - register port
     - 1.8 ns outside, 2.18 ns inside, on ``clk_cfg``
   * - SLVT
     - under 25% of cells
   * - throughput
     - 65 cycles per maximum-size packet, each port and direction, all four
       ports running both ways
   * - receive latency
     - 12 cycles, 10 planned
   * - static IR at peak
     - 2.1% at the top, 0.3% inside ``tl_aon``

The inside budget of a port is the period less the uncertainty and the
outside delay: 740.7 - 22 - 296 = 422 ps for the lanes and 740.7 - 22 - 370 =
348 ps for the adapters. A lane output runs from the T9 register over the band
to its clamp and port buffer in the strip and out to the pin, all within the
top, which therefore holds the whole 422 ps. The path from the isolation
register through the clamps to the lane pins is a crossing from ``clk_cfg``
that the power sequence holds (section Clocks and crossings).

Static IR must be 3% or less on each rail at 1.25 times the peak power. Drop
scales with current, so at the peak workload that sign-off simulates the limit
is 3% / 1.25 = 2.4%. A cell in the band sees the top's drop to the band's
supply pins plus the band's own, and the limit is shared out between them. The
band draws little current and has bumps straight above it, so it takes 0.3% and
the top 2.1%.

The macro's hold time, 50 ps (55 ps with the derate), plus 8 ps of uncertainty
exceeds a flop's clock-to-output at the fast corner (about 32 ps) on every
input pin, which would need about 3,500 hold buffers (24 macros of about 145
input pins). The macro clock pins have no early offset. Each macro's clock
comes from a clock gate one level deep on the register tree, like the
registers that launch its inputs, and the hold repair after the tree meets
hold on the macro inputs with about 190 buffers there, within the hold buffers
budgeted after the clock tree (*Barberry-TL design review*, DR18).

Test
----

Scan is full, with mux-D flops and synchronous functional resets, because the
kit's scan flops have no asynchronous reset. Chains stay within one clock and
one supply domain, and each is at most 1,100 flops and stitched by
placement. The 20 ``clk_tl`` chains hold about 1,040 flops each.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Chains
     - Clock
     - Domain
     - Count
     - Flops per chain
   * - ``scan_in_tl[5n+4:5n]`` for port n
     - ``clk_tl``
     - VDD_SW
     - 20
     - 967 to 968 (19,348 flops, ``second_placement``)
   * - ``scan_in_cfg[4:0]``
     - ``clk_cfg``
     - VDD_AON
     - 5
     - 650 to 651 (3,253 flops, ``second_placement``)

The ``clk_tl`` chain outputs reach the pins through the clamps of
``u_clamp_scan``, which are open in ``test_mode``. A load takes about 9.7 us at 100 MHz.

Clock gates are the kit's ICG behind ``clock_gate``, with ``scan_en`` on its
test enable. The gated groups are the table entries (master and copies), the
per-path counters, pipeline stages and the macro clocks. Synchronizers sit
behind ``sync_2ff`` and reset synchronizers behind ``reset_sync``.
