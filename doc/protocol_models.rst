Barberry-TL protocol models
===========================

The credit protocol and the path copy protocol are checked in Murphi with the
rumur model checker before their RTL is trusted. Each model is a small
state machine of both ends and the wires between them, written at the smallest
size at which messages and requests collide. Every state reachable through any
interleaving of events and faults is explored, and every check is evaluated in
every state. The models are ``model/credit.m`` and ``model/copy.m``.

Both models keep the protocol as specified in *Barberry-TL specification*
(sections Credit protocol and Path configuration) behind a constant ``RULES``.
With the specified rules both models fail, and the changes that make them pass
are described below as proposed rules. The models run the proposed rules by
default.

Running the models
------------------

``make model`` runs the five passing checks from ``build/model/`` and fails on
any violation. ``make model-bad`` runs the specified rules and the
deliberately broken variants, and fails if any of them passes. Neither target
is part of CI. Both need rumur (Debian package ``rumur``) and a C compiler, and
stop with a message when rumur is missing.

``model/check.sh`` copies a model into ``build/model/``, sets its constants,
generates the verifier with ``THREADS`` threads (4 unless given, as in ``make
model THREADS=2``) and deadlock detection off, compiles it with ``cc -O2
-mcx16`` and runs it with a 300 s limit. It prints one line per
run with the verdict, the first failed check, the state count and the time. A
time-out, a verifier that ends without a verdict or a constant that the model
lacks is a failure. Counterexample traces are in ``build/model/RUN.log``.

Deadlock detection is off because a quiet system (nothing offered, nothing to
send) is a legal end state. Progress is checked with rumur's ``liveness``
property instead, which requires that a goal state can be reached from every
reachable state. Faults could reach the goal by themselves (a reset that
restarts a stuck path), so each model has a rule ``stop faults`` that turns
faults, new writes and new packets off for good. The goal is true in every
state before that rule, and after it the goal must be reached by normal
operation.

Credit model
------------

The model is one direction of one link. The transmitter side (T) sends
packets on its paths, and the receiver side (R) returns credit. The other
direction runs the same protocol on its own state, so one direction with
resets at both ends covers it.

.. list-table:: Credit model events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Model
   * - adapter offers a packet
     - one flag per path, cleared when the packet is sent
   * - lanes T to R
     - FIFO of depth 2 holding packets (and count messages with the proposed
       rules), with loss of the head item (packets lost while R hunts). With
       ``HUNT`` at 1 the fault is a damaged header instead, after which a
       locked R hunts, and the items lost are those that R discards while it
       hunts.
   * - credit wires R to T
     - FIFO of depth 2 holding grants, with loss of the head and a repeated
       head (taken without being removed)
   * - R grant
     - a grant of the current L may leave at any time for a path that has sent
       its sync, which covers the immediate returns and the 32-cycle resend
   * - slot freed
     - any path with O above 0, in any order across paths
   * - T reset or power-down
     - all T state is lost and T refills. T leaves the refill only when both
       channels are empty and R owes no answer, because the refill takes far
       longer than a round trip on the lanes. The count of the new T starts at
       any offset from R's count.
   * - R reset or power-down
     - O, L and the path states are lost and R refills. Packets that arrive
       during the refill are dropped without counting.
   * - path clear and set
     - at T and at R independently, including clear and set while the other
       end is busy
   * - hunt request (``HUNT`` 1)
     - R, while it hunts and runs, puts a request with its value on the
       credit wires at any time. The value is drawn at the first request of
       a hunt and kept until R locks.
   * - echo (``HUNT`` 1)
     - T, running, takes a request as one pending answer, a later request
       replacing the value, and puts the echo on the lanes at any time. A T
       that refills ignores requests, and a reset drops the answer.
   * - payload images (``HUNT`` 1)
     - a packet may carry in its payload the image of a header, of a count
       message, or of an echo with any value but that of a hunt under way

The checks are these.

.. list-table:: Credit model checks
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Kind
   * - no overflow at the receiver
     - assertion at R3 that a packet on a valid path finds O below the share
       and a free slot (a packet sent within credit)
   * - credit never exceeds the share
     - invariant on every synced T path that (P - S) mod M is at most the
       share, or at least M minus the share (a negative credit, which is
       never eligible)
   * - no deadlock
     - liveness, once faults stop, that no packet stays offered on a path that
       is valid at both ends
   * - order within a path
     - assertion at R that a packet carries the next count of its path, or a
       later one after a loss (proposed rules only, where packets carry T's
       count)
   * - lock only on a true boundary
     - assertion at R, while it hunts, that no image in a payload would be
       taken as the start of framing (``HUNT`` 1)

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Paths
     - Share
     - Modulus M
     - Channel depth
     - Progress
   * - ``credit_one``
     - 1
     - 2
     - 8
     - 2
     - checked
   * - ``credit_two``
     - 2
     - 1
     - 4
     - 2
     - not checked
   * - ``credit_hunt``
     - 1
     - 2
     - 8
     - 2
     - checked
   * - ``credit_move``
     - 1 (2 T indices)
     - 1
     - 4
     - 2
     - checked

The eligibility window is 1 to share + 1 (1 to 3 at share 2) in place of 1 to
15, so that an inflated credit is used and its overflow is seen. Two paths at
share 2 and modulus 8 did not finish in 300 s (over 3 million states still
queued), and two paths with the progress check spent most of 300 s in the
liveness pass. The two-path run therefore checks safety alone, at share 1 and
modulus 4, where packets and grants of both paths still share the channels
and the slots.

``credit_hunt`` has three hunt values, a scalarset, so that states that
differ only by a renaming of the values count once. Without the scalarset it
passed 20 million states in 300 s and did not finish.

Credit model decisions
~~~~~~~~~~~~~~~~~~~~~~

- Every grant carries sync = not ``seen``. The specified rules give the sync
  value only for the resend and the first sync.
- A packet that arrives while R waits for O == 0 counts in O and sets
  ``seen``, because R3 treats the path as valid.
- Power-down of a side is a reset at any point. The stop phase only narrows
  the points at which it can happen.
- With the proposed rules all counts of a path are shifted after every step so
  that T's sent count is 0. The protocol uses only differences of counts, so
  this keeps the meaning and cuts the states by M.
- An item on the lanes is whole, so an echo always lies between packets, and
  a candidate that R takes is a true count message. R's checks of the echo
  word and of the header after it are one step: an echo of the current
  value makes R confirm, and the next item, if not damaged, locks it.
- A damaged item has a damaged header and an intact payload, which the hunt
  still sees. This is how a header image fooled the first rule in the
  testbench.
- The payload cannot know the hunt value. A value drawn at a hunt's first
  request is one that no echo image in flight carries, and no payload made
  while R hunts with it carries it. A payload made while R is locked may
  carry R's last value, as the replay of an echo seen on the link.
- R sends requests and T answers at any time, which covers the 32-cycle
  repeat and any delay of the answer behind packets.

Findings with the specified credit rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the specified rules the model fails with no fault at all. Each fault
type, run alone, fails in its own way. To see the faults other than the first
race, the constant ``QUIET_SYNC`` lets T take only a sync that left R after
T's own packets had landed.

.. list-table:: Counterexamples of the specified credit rules
   :header-rows: 1
   :widths: 6 24 50 20

   * - ID
     - Case
     - Trace
     - Failing rule
   * - CR1
     - sync resend races a packet, no fault
     - R sends its sync twice (first sync and a resend). T takes the first,
       sends a packet (S = 1), then takes the resend, which left R before the
       packet landed. Because S is not 0, T clears ``synced``, and the next
       resend (``seen`` still 0) is taken with S = 0. The packet then lands,
       is counted in O and, when freed, raises L to share + 1. T's credit is
       share + 1.
     - T's sync rule, and R's resend of sync while ``seen`` is 0
   * - CR2
     - T restarts alone (reset, power-down, or clear and set of its path)
     - After any traffic R has ``seen`` = 1 and sends only sync 0. The new T
       has ``synced`` = 0 and ignores them, so the path never sends again.
     - R sends sync only while ``seen`` is 0, T ignores sync 0 while not
       synced
   * - CR3
     - R restarts with a packet in flight
     - R refills and its path becomes valid. The packet sent under the old
       credit lands before the sync leaves, so ``seen`` = 1 and every grant
       has sync 0. T, still synced on the old base (S = 5), takes limit 2 and
       its credit is 2 - 5 mod 8. With modulus 256 that is 253, never
       eligible, so the path waits for a sync that never comes. With a small
       wrap it is a credit above the share.
     - R's sync on path valid, T's sync 0 rule
   * - CR4
     - packet lost while R hunts (credit leak)
     - Each lost packet is counted in S and never in L. After share losses the
       credit is 0 for good while R is empty.
     - none of the rules returns a lost packet's credit
   * - CR5
     - R path cleared and set while T is synced
     - As CR3 without a reset. A packet sent under the old credit lands before
       the new sync leaves, so the sync is never sent and T takes the new
       limit in its old base. With a packet landing after the sync instead,
       T's packets sent within the new credit find the share full at R3.
     - R's sync on path valid
   * - CR6
     - lost or repeated grant
     - A repeated sync taken after a packet was sent gives the CR1 race
       without a resend.
     - T's sync rule

CR2 to CR4 are listed as open in *Barberry-TL integration notes*, section
Known limitations, as stalls. The model shows more. CR1 needs no fault, so the
specified rules fail in normal operation whenever a resend of the first sync
(every 32 cycles) meets a packet on the lanes, and a packet of 65 cycles is
longer than the resend period. CR3 and CR5 end in a stall only when the
stale credit falls outside 1 to 15. Otherwise the transmitter sends beyond
the receiver's share.

No rule change on R alone can avoid CR2 and CR4. R cannot tell a transmitter
that restarted from one that is idle, and it cannot count packets it never
received. T has to tell R its count.

Proposed credit rules
~~~~~~~~~~~~~~~~~~~~~

T sends its sent count in band. A count message is a short packet on the
lanes with a reserved input HopID (below 8, so today's R3 drops it as an
unknown HopID) and one payload word holding the partner's input HopID, S and a
request bit. It takes no credit and no slot. The rules that change are these.

.. list-table:: Proposed credit rules
   :header-rows: 1
   :widths: 25 75

   * - Where
     - Rule
   * - T, path valid, clear, reset
     - P = 0 and ``synced`` = 0. S is zeroed only by the port's reset, so a
       clear and set keeps S.
   * - T, count message
     - sent for a valid path while it is not synced (request 1), repeated
       every 32 cycles until a sync arrives, and sent for a synced path whose
       credit has been 0 for 256 cycles (request 0), to one such path per
       port every 256 cycles in turn. It carries S.
   * - T, grant with sync 1
     - P = limit and ``synced`` = 1. S is not zeroed, and a synced path is no
       longer unsynced by a sync.
   * - T, grant with sync 0
     - P = limit when ``synced`` is 1
   * - R, path valid or reset
     - the path has no base. It sends nothing and drops packets without
       counting until a count message arrives. The wait for O == 0 and the
       ``seen`` flag go.
   * - R, count message with S
     - A = S and L = S + share - O, and the path has a base. With request 1
       the next grant carries sync 1.
   * - R, packet on a path with a base
     - A increments, then accept (O + 1) or drop at R3 (L + 1, send) as before
   * - R, slot freed
     - O - 1, and L + 1 and send when the path has a base

While a path has a base, L - A = share - O holds at R and every grant is in
T's count base, so T's credit is share - O - (packets in flight or lost since the last
count message). A lost packet is returned by the next count message (CR4), a
restarted T asks for a sync itself (CR2), and a restarted R takes T's base
from the next count message (CR3, CR5). A sync no longer resets S, so a sync
that meets a packet is harmless (CR1, CR6).

The model lets an unsynced path send a count message at any time, and a
synced path at any time while its credit is 0 (constant ``STARVED_ONLY``, 1
by default, where 0 lets every path send at any time). Any schedule that
serves such paths in turn is covered, and the progress check shows that the
trigger on credit 0 is enough. A lost packet leaves its path at credit 0 at
the latest once the rest of the credit is spent. The trigger does not wait for
a queued packet, because admission keeps packets without credit out of the
transmit buffer, so a trigger that needed one would never fire, which is the
broken variant ``credit_break_no_count``. Sending count messages only to
unsynced and starved paths keeps them off the lanes in normal traffic, where a
count message (a header and one word, 2 cycles) would cost the throughput of
65 cycles per maximum-size packet.

One assumption remains. After a reset T takes no grant until both directions
of the link have drained, which the refill guarantees (a refill is at least
``PATHS`` copy handshakes of several ``clk_cfg`` cycles each). Without it, an
answer to a request of the previous T would be taken in the new base. The
first run of the proposed rules found this through R's owed answer, and the
refill guard includes it.

Path moves
~~~~~~~~~~

A grant names an output HopID and carries no sent count. Every valid path
index with that HopID takes it, although it is in the count base of the index
whose count message it answers. With ``MOVE`` at 1 each R path has two T path
indices, each with its own S, which only a T reset zeroes. Software moves the
path from one index to the other, and the port's copy can hold both valid for
a while, because the copy engine sends the entries in any order. The settle
rule of *Barberry-TL specification*, section Transmitter rules, must keep
every grant that an index takes in its own base.

.. list-table:: Path move events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Model
   * - software write
     - a clear of an index in the master table, or a set of an index while no
       index of the R path is valid there and the index's own clear has
       reached the port
   * - copy send
     - any entry whose copy differs from the master, in any order, so the set
       of the new index can reach the port before the clear of the old one
   * - grant
     - taken by every valid index of its R path. An unsynced index takes a
       sync only while T is settled, and a synced index takes every grant.
   * - two valid indices of one R path
     - both are unsynced, the older one from the set of the newer one
   * - settle
     - T is settled after its reset. An index that turns invalid makes T
       unsettled and marks every item in flight on both channels and every
       answer that R owes. An answer to a marked count message is marked
       too. T settles once every marked item has been delivered or lost.

The marks stand for the 255-cycle settle timer and the bound on the round
trip, as the refill guard stands for the length of the refill. Both channels
are FIFOs, so the marked items are always at their heads, and the model keeps
one count of them per channel.

The checks are those of the credit model, applied to every index. R sees one
stream per HopID, so the order check also fails when a packet of the old
index lands behind a count message of the new one. Once faults stop, the
master table holds at most one valid index per R path, the copy engine brings
the port to it, and every packet offered on that index must go, so the moved
index has to settle, sync and send.

``credit_move`` runs one R path with two indices, share 1 and modulus 4, with
every fault type. The fault needs an answer in one index's base taken by the
other index at a different S. At share 1 an offset of one packet gives a
credit of 2, which lies in the eligibility window (1 to 2) and above the
share, so it is both used and caught. At modulus 4 the offset between the two
counts takes every value, and the credit that results is 0, negative, within
the share or above it, as at modulus 256. Depth 2 lets an answer and a new
count message, or a packet of the old index and a count message of the new
one, be in flight together. Share 2 at modulus 8 did not finish in 300 s. The run passes with 3,384,760
states in 92 s at 4 threads.

Two broken variants fail it, one for each half of the rule.

.. list-table:: Broken move rules
   :header-rows: 1
   :widths: 24 50 26

   * - Run
     - Trace
     - Failing check
   * - ``credit_move_break_settle``
     - An unsynced index takes a sync while T is unsettled, as release 1.0
       did. Index A is synced and has sent a packet (S 1), which R has freed.
       A count message of A sent before the packet is answered after the free
       with limit 2 and sync 1. Software clears A and sets B (S 0), and the
       copy engine sends B first. The answer reaches B, which takes it as its
       own sync with credit 2 at share 1. In the shortest trace the answer is
       a repeated grant, taken by A before, and R still holds A's packet, so
       B's first packet carries count 0 where R expects 1 while R's share is
       full.
     - credit never exceeds the share, or order within a path
   * - ``credit_move_break_shared``
     - Indices of one R path stay synced while both are valid. A is synced
       with credit, and B is set before A's clear reaches the port. B sends a
       count message with request 1, A sends a packet behind it, and R counts
       that packet in B's base.
     - order within a path, or credit never exceeds the share

The first check to fail depends on the search order of the threads.

Copy model
----------

The model is one port, its copy engine and the master table, with two entries.
An entry is its valid bit and one route bit, which stands for output HopID,
adapter and share together. A write with valid 1 to a valid entry changes
only weight and priority, which the model does not track, so it only sets the
dirty bit.

.. list-table:: Copy model events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Model
   * - register write
     - one at a time, any entry, valid and route, held while the entry's
       ``clear_pending`` is set and the port is not isolated
   * - copy engine
     - idle, request, release. It sends a dirty entry only when not isolated
       and its synchronized ``cp_ack`` is low, and latches index and data.
   * - synchronizers
     - ``cp_req`` and ``fill_ack`` into the port, ``cp_ack`` and ``fill_req``
       into the band (clamped to 0 while isolated). Each is a rule that
       copies the current value, so a pulse shorter than the synchronizer can
       be missed. A port reset sets the port's synchronizer outputs to their
       reset value.
   * - port reset
     - any time while the port is powered, so two resets can come close
       together
   * - power
     - on, isolated (engine abandons a send, ``clear_pending`` released), off
       (port in reset), up (isolation released, port in reset), on (reset
       released, port refills)
   * - ``rst_cfg_n``
     - master, dirty and ``clear_pending`` bits, engine and handshakes
       cleared, power off, port in reset

.. list-table:: Copy model checks
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Kind
   * - copy equals the master
     - invariant that, with the port running and filled, the engine idle, both
       handshake wires low and no dirty bit, every copy entry equals the
       master entry
   * - a clear reaches the port first
     - assertion at the port that an update never changes the route of an entry
       that is valid in the copy and stays valid
   * - no stale fill_ack
     - assertion at the port that, when it takes ``fill_ack``, every entry has
       been received since its last reset
   * - no unexpected acknowledge
     - assertion that ``cp_ack`` never rises at the band while the engine is idle
   * - no hang, refill completes
     - liveness, once faults stop, that no write is pending and the port is off or
       running with no dirty entry and the engine idle

Copy model decisions
~~~~~~~~~~~~~~~~~~~~

- An abandoned send (isolation, or the time-out below) drops ``cp_req`` and
  waits for the synchronized ``cp_ack`` to be low before the engine is idle.
- Index and data stay on the bus after a send, because a port that has not
  yet seen ``cp_req`` fall samples them.
- ``clear_pending`` is not set by a clear written while the port is isolated.

Findings with the specified copy rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Counterexamples of the specified copy rules
   :header-rows: 1
   :widths: 6 24 50 20

   * - ID
     - Case
     - Trace
     - Failing rule
   * - CP1
     - port reset just after it acknowledged a send
     - The band sees ``cp_ack``, drops ``cp_req`` and sees ``cp_ack`` low
       during the reset, so the engine is idle. The reset port still sees
       ``cp_req`` high, serves the same send again and raises a second
       ``cp_ack``. The engine takes that acknowledge as the answer to its
       next send, a clear, which the port never sees. ``clear_pending`` is
       released, the held rewrite is sent, and the port changes the route of
       a valid entry (the fault of design review DR4 returns).
     - a send in flight at a port reset is served after the reset
   * - CP2
     - two port resets close together during a refill
     - The second reset drops ``fill_req`` for less than the band's
       synchronizer, so the engine never sees it fall. It goes on with the
       first refill, does not send again the entries the port has lost, and
       answers. The port takes ``fill_ack`` with entries missing (the fault
       of design review DR14 returns). When the port's ``fill_ack``
       synchronizer resets to 0, the port can also take a ``fill_ack`` still
       high from the previous refill.
     - the port waits only for ``fill_ack`` == 0 before raising ``fill_req``

Hunt for framing
~~~~~~~~~~~~~~~~

With ``HUNT`` at 1 the model checks the hunt of *Barberry-TL specification*,
section Framing by HEC, and four broken variants fail it. A hunt of R uses the
lanes from T and the credit wires back to T, and shares no state with the
hunt of the other direction, so both ends hunting at once is covered like the
rest of the other direction.

.. list-table:: Broken hunt rules
   :header-rows: 1
   :widths: 24 50 26

   * - Run
     - Trace
     - Failing check
   * - ``credit_hunt_break_echo``
     - A damaged header makes R hunt, and R takes a count message image in
       that packet's payload as the start of framing, with no echo.
     - lock only on a true boundary
   * - ``credit_hunt_break_value``
     - R locks on an echo of value v. T then sends a packet that replays the
       echo of v in its payload, and that packet's header is damaged. R
       hunts with v again and locks on the payload.
     - lock only on a true boundary
   * - ``credit_hunt_break_hec``
     - R hunts by the HEC alone, as the first rule did. A damaged header is
       followed by its payload, whose header image passes.
     - lock only on a true boundary
   * - ``credit_hunt_break_repeat``
     - R sends one request per hunt. The request is lost on the credit wires,
       and R hunts for good.
     - liveness

The hunt takes credit from the packets it discards, which the count messages
return as before, and ``credit_hunt`` passes every credit check with it.

Proposed copy rules
~~~~~~~~~~~~~~~~~~~

.. list-table:: Proposed copy rules
   :header-rows: 1
   :widths: 25 75

   * - Where
     - Rule
   * - port, after its reset
     - serves ``cp_req`` only once it has seen it low (a request already high
       at the reset is not served). The reset value of the port's ``cp_req``
       synchronizer does not count as seeing it low.
   * - engine
     - abandons a send that gets no ``cp_ack`` within a time-out, keeping the
       entry dirty. The time-out must exceed the round trip to a live port
       (16 ``clk_cfg`` cycles is ample), so the model allows it only while
       the port cannot answer.
   * - port, after its reset
     - holds ``fill_req`` low for at least 3 ``clk_cfg`` cycles (24
       ``clk_tl`` cycles) after its reset is released, so the band sees every
       restart. The model states this as the band having seen ``fill_req``
       low.

The first two rules remove CP1, because a port that ignores a request never
answers it late, and the time-out frees the engine from a request that the
reset port will not serve. The third removes CP2. A ``fill_ack``
synchronizer that resets to 1 was tried as well and is not needed, because
the engine drops ``fill_ack`` as soon as it sees ``fill_req`` low.

Runs
----

The runs below are ``make model`` and ``make model-bad`` with four threads
(``THREADS=4``) on a shared machine, at commit 99bc31e, which added the path
moves to the credit model.

.. list-table:: Passing runs (``make model``)
   :header-rows: 1
   :widths: 20 40 14 14 12

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
   * - ``credit_one``
     - 1 path, share 2, modulus 8
     - 137,304
     - 918,322
     - 2 s
   * - ``credit_two``
     - 2 paths, share 1, modulus 4, no progress check
     - 1,955,126
     - 23,005,396
     - 46 s
   * - ``credit_hunt``
     - 1 path, share 2, modulus 8, the hunt, all faults and images
     - 5,282,116
     - 37,724,476
     - 84 s
   * - ``credit_move``
     - 1 path with 2 T indices, share 1, modulus 4, all faults
     - 2,434,952
     - 19,433,195
     - 60 s
   * - ``copy``
     - 2 entries
     - 5,768,836
     - 33,916,055
     - 129 s

The run with two threads at commit 810bfcd, before the moves, explored the
same states and took 3 s, 91 s, 121 s and 173 s for ``credit_one``,
``credit_two``, ``credit_hunt`` and ``copy``. With count messages of synced paths at any time
(``STARVED_ONLY=0``), the credit runs explore 137,376 and 1,959,214 states and
pass as well.

Each failing variant stops at its first error. The states explored before it,
and for some variants the first check to fail, vary from run to run with the
thread timing.

.. list-table:: Failing runs (``make model-bad``)
   :header-rows: 1
   :widths: 28 34 26 12

   * - Run
     - Change
     - First failed check
     - States
   * - ``credit_specified``
     - specified rules, no fault
     - share full at R3 (CR1)
     - 498
   * - ``credit_specified_transmitter_reset``
     - specified rules, T reset only
     - liveness (CR2)
     - 3,372
   * - ``credit_specified_transmitter_clear``
     - specified rules, T path change only
     - liveness (CR2)
     - 3,884
   * - ``credit_specified_receiver_reset``
     - specified rules, R reset only
     - credit never exceeds the share (CR3)
     - 5,462
   * - ``credit_specified_receiver_clear``
     - specified rules, R path change only
     - credit never exceeds the share (CR5)
     - 8,355
   * - ``credit_specified_lost_packet``
     - specified rules, lost packets only
     - liveness (CR4)
     - 2,316
   * - ``credit_specified_grant_faults``
     - specified rules, lost and repeated grants only
     - credit never exceeds the share (CR6)
     - 195
   * - ``credit_break_limit``
     - R sets L = S + share, ignoring O
     - credit never exceeds the share
     - 10,572
   * - ``credit_break_unsynced``
     - an unsynced T takes any grant
     - credit never exceeds the share
     - 2,697
   * - ``credit_break_no_count``
     - no count message while synced
     - liveness
     - 83,640
   * - ``credit_break_slots``
     - one slot fewer than the shares
     - no free slot
     - 2,589
   * - ``credit_break_order``
     - the lanes swap two items
     - order within a path
     - 3,694
   * - ``credit_break_overrun``
     - T sends one packet beyond its credit
     - share full at R3
     - 9,300
   * - ``credit_hunt_break_echo``
     - a hunting R locks on a count message without its echo
     - lock only on a true boundary
     - 6,162
   * - ``credit_hunt_break_value``
     - a hunt keeps the value of the hunt before
     - lock only on a true boundary
     - 13,077
   * - ``credit_hunt_break_hec``
     - a hunting R locks on any header that passes its HEC
     - lock only on a true boundary
     - 4,792
   * - ``credit_hunt_break_repeat``
     - one request per hunt (R reset and lost grants only)
     - liveness
     - 111,796
   * - ``credit_move_break_settle``
     - an unsynced index takes a sync while T is unsettled
     - credit never exceeds the share
     - 72,094
   * - ``credit_move_break_shared``
     - indices of one R path stay synced while both are valid
     - order within a path
     - 350,479
   * - ``copy_specified``
     - specified rules
     - unexpected acknowledge (CP1)
     - 64,769
   * - ``copy_specified_fill_hold``
     - specified rules with the ``fill_req`` hold only
     - unexpected acknowledge (CP1)
     - 55,954
   * - ``copy_specified_merged_clear``
     - as above, the unexpected acknowledge not flagged
     - a clear reaches the port first (CP1)
     - 1,716,757
   * - ``copy_specified_armed``
     - specified rules with the first two proposed rules only
     - stale fill_ack (CP2)
     - 1,277,846
   * - ``copy_break_merge``
     - a clear does not hold a later write
     - a clear reaches the port first
     - 680,390
   * - ``copy_break_fill``
     - ``fill_ack`` with a send in flight
     - stale fill_ack
     - 1,074
   * - ``copy_break_isolated``
     - ``clear_pending`` kept across isolation (1 entry, power faults only)
     - liveness (a write hangs after power-up)
     - 216,320
   * - ``copy_break_dirty``
     - a write to the entry in flight leaves its dirty bit clear
     - copy equals the master
     - 2,013

Every failing run takes under 6 s. ``copy_break_isolated`` runs at one entry
with power faults only, because at full size its liveness pass did not end
within 300 s, and ``credit_hunt_break_repeat`` runs with R resets and lost
grants only, because with every fault its liveness pass takes 134 s.

What the models leave out
-------------------------

- Scheduling (priority and weighted round robin), the stop phase of
  power-down, the status handshake and the register port's own four-phase
  timing.
- Moves across R paths and the settle timer's effect on other paths.
  ``credit_move`` has one R path, so an index that changes between two
  HopIDs that R answers, and the delay of up to 255 cycles that a clear gives
  the first sync of the port's other paths, are not covered. Moves run at
  share 1 and modulus 4 only, and without the hunt.
- Cross-path effects at share 2. Two paths are run at share 1 and modulus 4
  for safety only.
- The delivery order at the adapter. Slots free in any order, which
  includes delivery by path.
- More than one port per engine. Each port has its own engine and
  handshakes, and ``rst_tl_n`` resets the ports together.
- Cycle timing. The refill drain in the credit model, the copy engine's
  time-out and the ``fill_req`` hold are stated as guards, and the RTL must
  meet them with the counts given above. The settle timer is stated as the
  drain of the marked items. An index turns unsynced in the step in which
  another index of its R path turns valid, so the RTL must keep every packet
  that the old index picked ahead of the new index's first count message on
  the lanes. The hunt's 32-cycle repeat, the answer after the packet on the
  lanes and the byte positions of the compacted stream are left out, since
  items are whole.
- The chance that a payload carries the echo of the current hunt value. The
  model rules it out as a guard, and *Barberry-TL specification*, section
  Framing by HEC, gives the figure.
- The hunt with two paths. ``credit_hunt`` has one path, because framing
  belongs to the link and not to a path.

Testbench cases
---------------

Every counterexample is a directed testbench case.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Case
   * - CR1
     - One path, share 2. The partner model sends the first sync twice, 32
       cycles apart, while the port's first maximum-size packet is on the
       lanes. The partner model must never hold more than 2 packets of the
       path. In the other direction, the partner model checks the port's own
       sync resends against a packet in flight.
   * - CR2
     - After traffic, reset the port alone (and, separately, clear and set
       one path at the port only) while the partner keeps its receiver. The
       path must send again.
   * - CR3
     - Reset, and separately power down and up, the port while the partner
       model has a packet of each path on the lanes toward it. The partner
       must get credit again and no packet may be dropped at R3.
   * - CR4
     - Corrupt the header of as many packets in a row as the path's share, so
       the port's receiver hunts and loses them. The partner must get its
       credit back.
   * - CR5
     - Clear and set a path at the port while the partner model has a packet
       of that path on the lanes. No packet sent within the new credit may be
       dropped at R3, and the path must send again.
   * - CR6
     - The partner model repeats a sync grant after the port has sent a
       packet. The port must never send beyond the share.
   * - CP1
     - While the engine sends a valid entry, write a clear of it and then a
       rewrite with a new output HopID. Pulse ``rst_tl_n`` for one to two
       ``clk_cfg`` cycles just after the port raises ``cp_ack``. The port must
       see the clear before the rewrite, and the band must see no
       acknowledge while its engine is idle.
   * - CP2
     - Two ``rst_tl_n`` pulses 30 ns apart, the second during the refill and
       short enough that the port raises ``fill_req`` again within two
       ``clk_cfg`` cycles. The port must not start before every entry has
       been sent to it again, and its copy must equal the master.
   * - Hunt, HEC rule
     - Run ``framing``, first two rounds: a header image of length 256 at one
       offset of every maximum-size payload, then a bad header. Only the bad
       packet may be lost, and no false packet may reach the adapter.
   * - Hunt, no echo or kept value
     - Run ``framing``, last two rounds: the image is a count message, the
       echo of the port's previous hunt value and a header that passes. The
       port must not lock on it.
   * - Hunt, repeat
     - Run ``skew``: echoes sent before the realigning mark reach the port
       damaged, and its later requests must lock it. After every reset the
       far end's requests go unanswered until the port has refilled.
