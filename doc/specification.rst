Kratie-NI specification
=======================

Kratie-NI is the ring network interface of one L2 home slice. The chip has 64 tiles on two counter-rotating
rings, and each tile has one Kratie-NI between its two ring stops and its slice. The block sinks the flits
addressed to its tile, passes the others on, injects the slice's own flits, and hands requests and response
beats to the slice, the oldest first among those that it holds. Ordering by age keeps each core from starving
while the buffers stay bounded.

The block is built in ASAP7 for a core clock of 900 MHz (1.111 ns). It holds about 42,000 standard cells and
16 two-port register-file macros, and it is signed off flat as the level ``kratie_ni`` with the top module
``kratie_ni``. A hierarchy was not chosen, because the one-cycle admission decision couples both ring stops,
the admission unit and the anti-starvation buffer, and any partition edge would cut that path.

The slice receives one response beat per cycle, sustained, which is one 64-byte line every two cycles
(28.8 GB/s). The ring cannot wait, so two latencies are fixed. A flit is sunk or passed, with admission
checked against the reserve, in the cycle after its ring stop registers it, and it leaves three cycles after
it arrives. A sunk request reaches an idle slice port within four cycles. The ports, the registers and all
outcome seen at the pins are specified in *Kratie-NI interface*, which this document does not repeat.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - instances
     - contents
   * - ring stop
     - ``ring_stop``
     - ``u_stop_cw``, ``u_stop_ccw``
     - input register with the header decoded on the way in, sink or pass, middle register, output register
       that takes a passed flit or else a held injected flit
   * - admission
     - ``admission``
     - ``u_admit``
     - ``used``, the thermometer flags of ``F``, the reserve rule, grants, the registered oldest pending
       transaction
   * - anti-starvation buffer
     - ``starve_buffer``, ``age_matrix``
     - ``u_starve``
     - escalated requests in two macros, stamps in flops, ordered by an ``AS_ENTRIES`` by ``AS_ENTRIES`` age
       matrix, the record of the oldest deflected request and the held entry
   * - retry bank
     - ``retry_bank``
     - ``u_retry_cw``, ``u_retry_ccw``
     - FIFO of 128 refused requests in two macros, with its head in flops
   * - response buffer
     - ``rsp_buffer``
     - ``u_rspbuf_cw``, ``u_rspbuf_ccw``
     - FIFO of 64 beats in five macros, with a write register and three prefetched beats in flops
   * - request port
     - ``req_port``
     - ``u_req``
     - five queues of two words, oldest-first pick, registered ``slc_req_*``
   * - response port
     - ``rsp_port``
     - ``u_rsp``
     - picks the older buffer head, registered ``slc_rsp_*`` with one skid entry
   * - injection port
     - ``inject_port``
     - ``u_inject``
     - ``slc_inj_*``, direction by shortest path, one skid register, one holding register and one park
       register per ring
   * - control registers
     - ``csr``
     - ``u_csr``
     - AXI4-Lite slave, ``ADMIT`` on ``aclk``, status, ``ERROR`` and counters on ``clk``
   * - wrappers
     - ``sram_64x64_2p``, ``sram_128x64_2p``, ``clock_gate``, ``reset_sync``
     -
     - kit macros, ICG cells and the two-flop reset synchronizers

The clockwise buffers sit in the west half of the block, where the clockwise ring enters, and the
counterclockwise ones mirror them in the east half. The admission unit, the age matrix and the request port
sit in the centre, between the two ring stops.

Flits and words
---------------

The flit, the request word and the response beat with its sideband are defined in *Kratie-NI interface*,
section Words and fields. The 32 check bits of the payload are stored and forwarded and never checked.

Stamp ``a`` is older than stamp ``b`` when ``(b - a) mod 65536`` lies in ``[1, 32768)``. Senders keep all
pending stamps within one arc of fewer than 32768 ticks, and the block relies on that without checking it.
Pairwise distances below 32768 alone are not enough, since they allow three stamps each older than the next in
a circle. What the block does with such stamps is given in section Stamps outside one arc. Equal stamps are
ordered by fixed tie orders, given where each choice is made below. A request stamp orders admission and the
request port. A response stamp orders the response port, and all beats of a line carry the stamp of their
line.

Header bits 15 and 47 belong to the ring slot rather than to the flit: bit 47 marks a slot that carries
only response beats, and bit 15 reserves an empty slot for one stop (section Injection, reservations and the
park path). Empty slots carry both bits, every stop passes them on, and the block clears them in each word
and beat that it hands to the slice.

Header bit 14 (deflected) is set by a ring stop on each flit for its tile that it passes on. Such a flit
travels once round the ring, one circuit of 64 stops at three cycles each (192 cycles), and arrives again.
No stop clears the bit, and a request that arrives with it set is escalated when it is refused.

Pipeline
--------

Cycles are counted from the flit's arrival at the input pins (cycle 0). The clockwise stop is described, and
the counterclockwise stop is its mirror.

.. list-table:: Ring stop and sink paths
   :header-rows: 1

   * - cycle
     - ring stop
     - request path
     - response path
   * - 0
     - flit on ``ring_cw_in_*``, captured in the input register in the west strip, with the destination
       compared with ``tile_id`` and the class decoded on the way in
     -
     -
   * - 1
     - admission decision with ``u_admit``, steering. A passed flit goes to the middle register.
     - a granted request is written into its request queue at the end of the cycle
     - a sunk beat goes to the response write register
   * - 2
     - the middle register, or else the held injected flit, goes to the output register in the east strip
     - the request port loads its output register with the oldest queue head
     - the beat is written to its macro row at the end of the cycle, or goes straight to an empty prefetch
       slot
   * - 3
     - the flit leaves on ``ring_cw_out_*``
     - the word is on ``slc_req_*``
     - the beat is a buffer head, and the response port takes it into its output register
   * - 4
     -
     -
     - the beat is on ``slc_rsp_*``

A passed flit therefore leaves three cycles after it arrives. A request granted on arrival is on
``slc_req_*`` in cycle 3, one cycle inside the limit of four. A refused request is written at the end of
cycle 1 into a write register, a retry head or a park register, and a write register reaches its macro row
at the end of cycle 2. A macro row is not read at the edge that writes it. Where a FIFO would read the row
being written, the word is taken from the write register instead.

Sink, pass and deflect
----------------------

The decision in cycle 1 uses only the input register and state registered at the end of cycle 0. A flit for
another tile is passed on unchanged. For this tile, a flit of class 2 or 3 is dropped and counted, a response
beat is sunk into its ring's response buffer when that has room for it (section Response buffers and the
response port), and a request goes through admission. A flit for this tile that is not sunk or dropped is
passed on with bit 14 set and counted in ``DEFLECT_CW`` or ``DEFLECT_CCW``.

A request that admission refuses is placed by these rules, in this order:

#. It wants the anti-starvation buffer when it arrived with bit 14 set, when it is strictly older than every
   pending transaction, or when its ring's retry bank was full at the start of the cycle. It enters the
   buffer when the buffer's write port and a free entry are available to it (section Escalation and the
   held entry).
#. Otherwise, or when the buffer does not take it, it enters its ring's retry bank if the bank has room
   after the cycle's grants and takes no parked request in the cycle, whatever its bit 14.
#. Otherwise, when its ring's holding register holds a flit that has waited 32 cycles, the ring's park
   register was empty at the start of the cycle, and the request arrived in a slot with bit 15 clear, it
   enters the park register (section Injection, reservations and the park path).
#. Otherwise it is passed on with bit 14 set. When it is older than the recorded oldest deflected request,
   or none is recorded, it becomes the recorded one.

Only the recorded request has an entry held for it. Any other deflected request takes a retry row or an
entry only if one is free for it when it comes back, so such requests re-enter in the order in which they
come back, and under sustained overload younger requests can pass them.

Admission
---------

Admission counts tracker slots. ``used`` is the number of slots granted and not yet released, and the free
count is ``F = max(TRK_SLOTS - used, 0)``, so software can change ``TRK_SLOTS`` at any time. A grant adds one
to ``used``. ``slc_trk_release`` is registered at the port, and each release is applied in the next cycle's
decision, where it subtracts one. A release applied in a cycle that begins with ``used`` at 0 is ignored and
sets ``ERROR`` bit 0, even when the same cycle grants a slot.

The comparisons with ``F`` use thermometer flags of ``F`` and of ``F - RESERVE``, registered at the end of
each cycle from the ``used`` that the cycle leaves behind and the ``TRK_SLOTS`` and ``RESERVE`` of that
cycle, so the flags in a cycle give ``F`` exactly. A grant in cycle *t* therefore shows in the flags in
cycle *t* + 1, a release two cycles after ``slc_trk_release`` was high, and a new ``ADMIT`` value in the
second ``clk`` cycle after the edge that writes it.

Pending transactions are the valid anti-starvation entries and the retry heads in their flops. The stamp and
source of the oldest pending transaction are registered each cycle from the state that the cycle leaves
behind. Entries granted in the cycle are left out, the heads that replace them are counted, and requests
refused into a retry head or the anti-starvation buffer in the cycle are counted. No source is ever left out
while it holds requests, because the next retry request and every anti-starvation stamp are in flops. An
arrival is older than every pending transaction only when it is strictly older than each of them, and when
nothing is pending, each arrival counts as older.

Each cycle up to five candidates compete, one from each source: the oldest anti-starvation entry, the two
retry heads and the two arriving requests for this tile. They are ranked oldest first, and equal stamps
rank in the order anti-starvation buffer, clockwise retry head, counterclockwise retry head, clockwise
arrival, counterclockwise arrival. Walking down the ranking with ``f`` starting at ``F``:

- a pending candidate is granted when ``f >= 1``,
- an arriving request is granted when ``f > RESERVE``, or when ``f >= 1`` and it is older than the
  registered oldest pending transaction,
- each grant also needs room in the request queue of its source, and lowers ``f`` by one for the candidates
  after it.

While a park register is full, arriving requests are not granted, and the released slots go to the oldest
anti-starvation entry and the retry heads, oldest first. This is the one exception to oldest-first order.
Each such grant frees an entry or a retry row that the parked request can take. If arrivals took the
released slots, the parked request would wait and the ring could lock up again (section Protocol models,
finding 1), and if only the oldest entry were granted, a retry head that is the oldest pending transaction
would wait for as long as the ring keeps parking (DR-35).

The walk is a chain of five stages, each selecting among the registered flags by the number of grants above
it, and it is the longest path of cycle 1. A granted anti-starvation entry starts a macro read in the cycle
of its grant, and its word reaches its request queue one cycle later. A granted retry head goes from its
flops to its queue at once, the bank's next request takes its place, and the bank starts a read to refill
the next register.

Retry banks
-----------

Each ring has a retry bank, a FIFO of 128 refused requests in two ``fakeregfile_128x64`` macros that hold the
low and high 64 bits of the request word. The head and, when the bank holds two requests or more, the next
request are kept in flops, so the head's stamp is ready for the ranking and a granted head is replaced at the
edge of its grant. A request refused into a bank whose head or next register is free, counting a head
granted in the same cycle as gone, is written straight into the flops and is pending from the next cycle.
Other requests go through the bank's write register into the macros at the end of cycle 2. A bank is full
when its head, next register, rows and write register together hold 128 requests, and ``RETRY_LEVEL`` counts
the same requests.

A head granted in cycle *t* is replaced at the end of cycle *t* by the next request, which competes from cycle
*t* + 1, so a bank can be granted in consecutive cycles. The grant starts the read of the next row in the
same cycle, so the read enable comes straight from the grant, and the row refills the next register at the
end of cycle *t* + 1. When the row is still in the write register, being written at the end of cycle *t*,
the next register takes the word from the write register instead of the macro.

With the next request in flops, the registered oldest value never waits for a macro read, and no retry bank
is ever left out of it. A bank that was masked for the cycle of its read would let an arrival take the last
slots within the reserve, or escalate it to the anti-starvation buffer, while an older request waited in the
bank (finding DR-21 of *Kratie-NI design review*).

Anti-starvation buffer and age matrix
-------------------------------------

The anti-starvation buffer keeps escalated requests in two ``fakeregfile_64x64`` macros, which hold the low
and high halves of the request word in ``AS_ENTRIES`` rows. ``AS_ENTRIES`` is 48. It was set after the first
synthesis, within 24 to 48, to bring the block nearest the planned 48,000 cells: trial synthesis gave about
31,900 cells at 24 entries, 34,300 at 32 and 38,000 at 48. Even 48 entries leave the block short of
48,000, so the planned size is corrected rather than padded, to the count that synthesis gives at 48
entries: 42,119 cells in run 13, 41,876 once the retry grant nets are kept, 41,846 with the bit-15 park rule
and the reset rules of run 18, and 43,329 with the park rule of finding 13 and the ``aclk`` reset re-timing
of run 20. The stamps and sources of the entries stay in flops.

The age matrix holds ``older[i][j]`` for each pair of entries. A new entry compares its stamp with each
stored stamp when it is written, and an equal stamp counts the earlier entry as older. The oldest entry is
the valid one whose row is set for all other valid entries. The buffer takes one new entry per cycle,
because its macros have one write port, and grants at most its oldest entry per cycle. ``STATUS`` bits 21:16
count the valid entries.

An entry is pending from the cycle after it is written into the buffer's write register, while its row is
written at the end of that cycle. When it is granted in that cycle, its word is taken from the write register
instead of the macro. An entry granted in a cycle can be written again in the same cycle, because the new
row is written a cycle after the old one is read.

Escalation and the held entry
-----------------------------

The buffer's write port serves, in each cycle, the first of these that can use it:

#. A parked request, the older of the two when both park registers are full (clockwise on equal stamps). It
   takes any free entry, except that while a request is recorded and only one entry is free, it takes that
   entry only when it is strictly older than the recorded request.
#. The older of the refused arrivals that want the buffer and that the buffer may accept (clockwise on equal
   stamps). While an entry is held, a younger deflected request can therefore enter ahead of an older one
   that is only retry overflow.

The stamp and source tile (bits 11:6) of the oldest deflected request are recorded, and an older one replaces
the record. While a request is recorded, one free entry is held for it as soon as one is free, including an
entry that is already free when the record is made and an entry that the cycle's grant frees. An entry freed
by a grant is held before the cycle's arrivals are placed, so retry overflow arriving in the same cycle
cannot take it. ``STATUS`` bit 24 shows the held entry. While an entry is held, the recorded request may
take any free entry, a request that arrived deflected or is older than every pending transaction may take a
free entry only if a second one is free, and a request that wants the buffer only because its retry bank is
full may not enter. The record ends, and with it the hold, when the recorded request is granted or enters
the buffer, a retry bank or a park register. A recorded request that is granted on arrival ends both within
that cycle, so the other ring's arrival of the same cycle may take the free entry. A parked request that
takes the held entry ends only the hold, and another free entry is held as soon as there is one.

A parked request that the write port does not take enters its own ring's retry bank when that has room
after the cycle's grants, or else the other ring's, ahead of that bank's arrival. The older parked request
chooses first, and a bank takes one request per cycle. When the recorded request takes the last free entry
while a park register stays full, the parked request, the older one when both stay, leaves in the recorded
request's slot with bit 14 set and is not recorded in that cycle. It goes on in the output register at the
end of cycle 2, as a deflected request would, and counts in ``DEFLECT_CW`` or ``DEFLECT_CCW`` of that ring.

The recorded request comes back within one circuit of 192 cycles and finds its entry. Without the hold, a
deflected oldest request that returned on a cycle with ``F`` at 0 found the buffer refilled by younger
retry overflow, and after 2^15 ticks its stamp compared as young. A parked request that took every freed
entry kept it out in the same way (DR-34), and the exchange of its slot lets the park register drain when no
entry or row frees for it (finding 13 of *Protocol model results*).

Injection, reservations and the park path
-----------------------------------------

The slice's flits enter through ``slc_inj_*``. The ring is chosen by shortest path from
``d = (destination - tile_id) mod 64``, clockwise for ``d`` from 0 to 32 and counterclockwise from 33 to 63.
A flit for the tile's own ``tile_id`` therefore goes once round the clockwise ring and is handled as an
arriving flit when it comes back. Each ring has a request holding register, for classes 0, 2 and 3, and a
response holding register, both placed beside its output register. A flit taken while its holding register
is busy waits in the skid register of its class, which both rings share. ``slc_inj_ready`` is the request
skid register's empty flag and ``slc_inj_rsp_ready`` the response skid register's, each ANDed with the
inverse of the synchronized reset, so waiting requests never stop the slice's response beats. A held flit
goes to the output register in a cycle in which the middle register is empty and the slot's bits 15 and 47
allow it. When both holding registers could go, the response beat goes first, unless the request has waited
32 cycles and the slot is unmarked. Without that exception a steady stream of the slice's response beats
would hold its requests back for good (the ring model's variant ``ring_request_wait``).

Three mechanisms keep every injection moving, one for each way in which the ring can refuse it.

*Marked slot.* The trackers are released only when the slice's responses leave, and a line is two beats, so
each tracker release needs two free slots. A ring full of requests for this tile gives none, and parking
requests to make room would need two parked requests for each release, while each release drains one. The
stop of tile 0 therefore marks one empty slot on each ring after its reset by setting bit 47, and a marked
slot never carries a request. Response beats are always sunk in the end (section Response buffers and the
response port), so the marked slot keeps coming back empty, and a waiting response beat can always leave in
it (finding DR-17 of *Kratie-NI design review*).

A stop in reset passes bit 47 on, so a reset of one stop does not take the mark off its ring. After the stop
of tile 0 marks a slot, it clears bit 47 on every other slot that reaches it in the next 191 cycles, until
its own marked slot is back, so a reset of tile 0 alone leaves one marked slot on each ring (finding DR-36).
A reset of tile 0 ends that window after its first edge in reset, at which tile 0 still clears bit 47 on the
slot in its middle register, and tile 0 marks again after the reset. A mark that reaches tile 0 inside its
window is always a stray one, which the window after the reset would clear anyway, so each ring still ends
with one mark.

*Reservation.* A stream of flits for a tile further on can fill every slot that reaches this stop, and
neither the mark nor the park path helps, because none of those flits is for this tile. A holding register
whose flit has waited 32 cycles asks for a reservation, and if the stop has none outstanding on that ring,
it sets bit 15 on the next passed flit for another tile that arrives with bit 15 clear (and with bit 47
clear unless the response holding register asks). The slot's flit is sunk further on, and every stop
passes the empty slot on with bit 15 set and fills it with nothing. The ring has 64 stops of three cycles, so
the stop counts 192 cycles from the cycle in which it set bit 15 and finds its reserved slot in its middle
register again, in cycle 2. It knows the slot by that count and not by bit 15, and only after the decision of
cycle 1 on the flit that the slot brings back, so a flit for this tile in it that is sunk leaves the slot free
for the owner on that circuit. The reservation
belongs to the holding register that asked for it, and when both asked, to each in turn, the request's first
after a reset. A marked slot is always reserved for the response holding register, also when both ask, and
leaves the turn as it was. An empty slot then takes that register's flit, or the other register's when it
holds none, and
leaves with bit 15 clear. A request never takes a marked slot, so a marked slot whose response holding
register has emptied in the meantime leaves empty, with bit 47 set and bit 15 clear. With no waiting flit,
bit 15 is cleared and the slot leaves empty. An occupied slot keeps bit 15 for another
circuit (finding DR-19), and the stop sets bit 15 again on its reserved slot when that comes back occupied
without it. Without the owner, a request that has waited 32 cycles, which it always has before a circuit
ends, would take every reservation that a response beat asked for, and the beat would be left with the
marked slot, which passing beats can keep full (the ring model's variant ``ring_response_wait``).

A stop clears bit 15 from its first edge in reset, on the slot then in its middle register, and on every slot
that reaches it in reset or in the first 190 cycles after its reset, counting the first cycle after reset as
1, apart from its own new reservation. A reservation that it made before the reset therefore does not stay on
the ring without an owner. Another stop's reservation that loses bit 15 there and is filled further on comes
back to its owner occupied, and the owner sets bit 15 again and waits one more circuit (finding DR-36). The stop's
reservation, injection and park decisions read the bits that a slot arrives with. Within these windows a slot
that arrives with another stop's bit 15 is therefore neither reserved nor used for a park, and when it arrives
empty no held flit takes it, so it leaves empty with bit 15 clear. A slot that arrives marked is reserved only
for the response holding register, also when both holding registers ask, and leaves the turn as it was,
although the window clears the bit as it leaves. It comes back unmarked, and its owner's flit takes it.

*Park path.* A ring filled with deflected requests for this tile leaves no free unmarked slot for the
slice's own requests. A request holding register whose flit has waited 32 cycles therefore makes its stop
take the next request for this tile that would be passed on into the ring's park register, if that was empty
at the start of the cycle, and the held request leaves in that slot. The stop reads the wait in cycle 1 of the
arriving request, and the held request takes the slot in cycle 2. A flit taken at the end of cycle *t* has
waited 32 cycles in cycle *t* + 33, so the first request that it can park is at the input pins in cycle
*t* + 32. A park register counts as full in the cycle in which its request enters the anti-starvation buffer,
so a held request that leaves in its parked request's slot parks no second one. The wait still reads 32
cycles in the cycle in which the held request leaves, however, so when it leaves in a free slot that no park
made, the request for this tile in cycle 1 behind it is parked although the held request no longer needs its
slot. That slot goes to the ring's next held request, such as one that moves up from the skid register in
that cycle, or else leaves empty, and the parked request is placed like any other. The park register holds
one request word. A request that arrived in a slot with bit 15 set is not parked: that slot
would leave empty with bit 15 set, reserved for another stop, and the held request could not take it, so the
request is passed on with bit 14 set (finding 8 below). A parked request has first claim on the
anti-starvation buffer's write port and then on a retry bank with room, and while a park register is full no
arrival is granted, so that an entry or a row frees for it (section Escalation and the held entry). Response
beats do not start the park path, since the marked slot carries them.

The slice must take response beats without waiting for its own injections. Both classes share
``slc_inj_valid`` and ``slc_inj_flit``, so a request that waits on the port holds back the beats behind it.
While ``F`` is 0 the block frees a slot for the slice's flits only by storing a request for this tile, and
its stores are finite, so a slice that keeps a request on the port until it is taken can stop the loop of
beats and releases (DR-37, open).

Response buffers and the response port
--------------------------------------

Each ring has a response buffer, a FIFO of 64 beats in five ``fakeregfile_64x64`` macros. A beat is 320 bits,
the 288-bit payload and its 32-bit sideband, across the five macros. A sunk beat goes to the write register
at the end of cycle 1 and to its row at the end of cycle 2. A beat that finds no unread row, no read in
flight and a free prefetch slot also goes straight from the write register to that slot, and its row is
marked read. The macro's write pins thus stay registered, and no row is read at the edge that writes it.

The macros' read enable is registered, so a beat whose read is issued in cycle *t* is in the prefetch flops at
the end of cycle *t* + 2. Both a read and the straight path from the write register may use a prefetch slot
that the port's take of the same cycle frees. Three prefetched beats cover that delay and let one buffer
alone deliver a beat every cycle. With two
a buffer delivered only two beats in three cycles. The beat count covers the write register, the read
pipeline and the prefetch slots, so a buffer holds at most 64 beats, and a beat in cycle 1 is deflected when
the count at the start of the cycle is 64.

A deflected beat comes back after 192 cycles, and without help it could keep returning in cycles in which the
buffer is full. With both rings bringing a beat each cycle and the port draining one, each buffer frees a row
every second cycle, and since 192 is even, such a beat can miss its row on every circuit while younger beats
take the rows. Each buffer therefore records the oldest beat that it deflected for lack of room, by its
stamp, transaction id and beat index (sideband bits 29:0). A later deflected beat replaces the record only
when it is strictly older. While a beat is recorded, one row is held for it: other beats are sunk only while
the count at the start of cycle 1 is below 63, and the recorded beat while it is below 64. The record, and
with it the hold, ends when the recorded beat is sunk, which is on its first return after a row frees
(finding DR-18 of *Kratie-NI design review*).

The response port takes one beat per cycle from the two buffer heads while its skid entry is empty. It takes
the head with the older stamp, and equal stamps go by the lower beat index and then clockwise first, which
keeps the beats of one line in order unless one of them was deflected. A deflected beat reaches the slice
after the later beats of its line, and the slice places beats by transaction id and beat index. The output
register and the skid entry drive ``slc_rsp_*``, and the skid entry lets the take depend on registered state
only.

Request port
------------

The request port has five queues of two words, one for each source: the anti-starvation buffer, the two
retry banks and the two arrival streams. A queue has room when it holds fewer than two words, counted from
its flops without the pop of the same cycle. The anti-starvation queue also keeps room for a read that lands
one cycle after its grant. The output register loads in each cycle in which it is empty or its word is
taken, and it takes the oldest queue head, equal stamps in source order. When the slice stalls, the queues
fill, grants stop for lack of room and refused requests go to the retry banks.

The order of requests is therefore free. A younger request that is granted on arrival reaches the slice
before an older one that waits in a retry bank, also when both come from one source and name one line, and a
sender that needs two requests to take effect in order waits for the completion of the first.

Stamps outside one arc
----------------------

No bound inside the block keeps the pending stamps within one arc. A request stays pending until a slot is
free, slots free only when the slice releases its trackers, which it may hold for any time, and software may
set ``TRK_SLOTS`` to 0. The arc is therefore a requirement on the chip, which must bound how far its senders'
stamps advance while a transaction waits. The outcome outside the arc is specified below so that the
reference model and the testbench can follow it, and it is not a safe one.

Every choice among candidates is made pair by pair. Candidate *a* ranks ahead of candidate *b* when the stamp
of *a* is older, or when neither stamp is older than the other and *a* comes first in the tie order. Within one
arc the ranking is a total order, and the rules of sections Admission and Request port follow from it. Three
stamps that do not lie within one arc can rank in a circle, each ahead of the next, and the block then acts
as follows.

- The registered oldest pending transaction is the pending source that ranks ahead of each other pending
  source. When the anti-starvation buffer and the two retry heads rank in a circle, no source is named, and
  every arrival counts as older than every pending transaction. It may then take slots within the reserve,
  and when it is refused it wants the anti-starvation buffer.
- The place of a candidate in the grant walk is counted pair by pair. A pending candidate is granted when
  ``F`` is at least one more than the number of eligible pending candidates ranked ahead of it and granted
  arrivals older than it. An arrival is granted when ``F``, or ``F - RESERVE`` unless the arrival is older
  than the registered oldest pending transaction, is at least one more than the number of eligible pending
  candidates ranked ahead of it, and two more when the other arrival ranks ahead of it and meets its own
  condition. Within one arc these counts give the walk of section Admission.
- Three pending candidates in a circle therefore count one candidate ahead of each. None is granted at
  ``F`` = 1, and all three are granted at ``F`` = 2, one more than the free slots, so ``used`` exceeds
  ``TRK_SLOTS`` by one and the slice receives a request for which it has no tracker.
- The request port loads the queue head that ranks ahead of each other head. When three heads rank in a
  circle, none does, and the output register loads a word of zeros with ``slc_req_valid`` high in every cycle
  in which it loads. No head can leave while the three stand, because a new head cannot rank ahead of all of
  them, so the port delivers words of zeros until a reset of ``clk``.

The retry pacing revision with ``T`` below 2 acts as the base. With ``T`` of 2 or more, no retry head is exempt
while no source is named, so a circle of pending candidates grants nothing at ``F`` = 1 and only the
anti-starvation entry at ``F`` = 2. The two retry heads then rank in order, and the older one is exempt in the
next cycle. With no arrival in the cycle, the revision never grants more than the free slots in such a
circle.

The order among anti-starvation entries whose own stamps rank in a circle is not specified, and the testbench
does not create it. ``+test=age_circle`` checks the outcomes above.

Control registers
-----------------

The registers are listed in *Kratie-NI interface*, section Registers, with their timing in section
AXI4-Lite port. The AXI4-Lite slave and ``ADMIT`` run on ``aclk``. ``STATUS``, ``ERROR``, the levels and the
event counters run on ``clk`` and are read over synchronous paths, because counters on ``aclk`` would miss
``clk``-rate events. Each event is registered where it enters the control registers and counted one cycle
later, and ``GRANTS`` adds up to five grants per cycle.

The ``ERROR`` clear is registered on ``aclk`` and lasts one ``aclk`` cycle, which is two ``clk`` cycles.
Only its first ``clk`` cycle clears the bit, and an error registered in that ``clk`` cycle wins over the
clear. ``ADMIT`` is read directly by the admission unit, whose registered flags give the one-cycle delay
stated above.

Protocol models
---------------

The ordering and retry rules are the main job of the block, so they were model-checked in Murphi, with
Rumur, before the admission, retry and anti-starvation RTL was written, and again for each later change of
those rules. ``make model`` runs three models outside continuous integration. The message model covers the
protocol with one atomic decision per cycle: requests are issued with stamps, sunk, refused, parked or
deflected, granted, taken by the slice, answered with two-beat lines through the response holding register
and the marked slot, and released, and then issued again with new stamps. The slice's port, responses and
releases fire between cycles in any order, so every speed of the slice is covered. The pipeline model covers
the cycle-1 decision cycle by cycle, with the registered oldest value, the registered flags and release, the
retry heads, next registers, rows and write registers, the anti-starvation entries and the read that returns
a cycle later. The ring model has a few stops with a stream of passing flits and checks the slot reservation
and the order of the two holding registers, and in one variant also refused requests for the tile and the park
path. In every model a request that a state does not expect is an
error.

.. list-table:: Properties checked in every state
   :header-rows: 1

   * - property
     - check
   * - ownership
     - ``used`` equals the granted requests not yet released and stays within ``TRK_SLOTS``, and a release
       with nothing in use is an error
   * - data
     - each request in flight is held in exactly one place, and the slice takes only the request that its
       queue holds
   * - order
     - each candidate is granted exactly when the rules of section Admission grant it, recomputed apart from
       the grant logic, and in the pipeline model the registered oldest value equals the oldest pending
       transaction of the tables
   * - starvation
     - the oldest live request is deflected at most once after an anti-starvation entry has freed since its
       previous deflection, and in the ring model each holding register injects within a bound
   * - deadlock
     - from every reachable state, a state with all requests idle can be reached
   * - macro rows
     - in the pipeline model, no row is read in the cycle in which it is written

The models are far smaller than the design (two tracker slots, a few requests and stamp values, retry banks of
one or two rows, two anti-starvation entries and rings of one to three stops), because larger sizes run past
several minutes. Each rule of the review findings was also undone on its own in a variant of a model, and each
variant gives its expected error. *Protocol model results* lists the sizes, the runs with their state counts
and times, every variant, and what each model leaves out. The counterexamples of DR-1 to DR-6 and of findings
1 to 3 below are kept in ``tests/cases/`` and replayed by ``+test=model_cex``. Those of the masked retry bank,
the marked slot, the reservation, DR-34 and DR-35 have no replay, and the directed tests ``retry_mask``,
``line_escape``, ``reserve``, ``park_takes_held`` and ``park_starves_retry`` cover the same cases in the
testbench.

.. list-table:: Findings
   :header-rows: 1

   * - finding
     - failing case
     - settled by
   * - 1
     - With a park register full, the release that follows the injected response went to a retry head or an
       arrival, so no anti-starvation entry freed for the parked request. The next response's holding
       register waited again, the full park register could take nothing, and with the buffer and retry bank
       full and ``F`` at 0 nothing could move.
     - the park drain rule of section Admission
   * - 2
     - An anti-starvation entry is pending in the cycle in which its row is written, and a retry bank whose
       next request is still in the write register must read its next head at the same time, so a grant
       read a row at the edge that writes it. A stall would leave the oldest transaction ineligible for a
       cycle.
     - taking the word from the write register (sections Retry banks and Anti-starvation buffer)
   * - 3
     - An entry freed by a grant was held only from the end of the cycle, so retry overflow arriving in the
       same cycle took it, and the oldest deflected request was deflected again.
     - holding an entry freed by the cycle's grant before the arrivals are placed (section Escalation and
       the held entry)
   * - 6
     - With response beats always first, a slice that keeps offering beats on one ring held its own
       requests back without limit (ring model, variant ``ring_request_wait``).
     - a request that has waited 32 cycles going first in unmarked slots (section Injection, reservations
       and the park path)
   * - 7
     - With that exception, a request that had waited took every returning reservation that a response beat
       asked for, and the beat was left with the marked slot alone (variant ``ring_response_wait``).
     - the reservation's owner (section Injection, reservations and the park path)
   * - 8
     - A park took a refused request from a slot that another stop had reserved, so the slot left empty with
       bit 15 set and the held request stayed. With the park register draining once in every two circuits,
       just ahead of that stop's next reserved slot, the same state came back without end (variant
       ``ring_park_reserved``).
     - parking only a request whose slot has bit 15 clear, and passing a request in a reserved slot on with
       bit 14 set (section Injection, reservations and the park path; variant ``ring_park``)

Findings 4 and 5 of *Protocol model results* (a parked request costing the oldest deflected request one
circuit, and two-beat lines defeating the park path, which is DR-17) are settled in the sections above, and
so are findings 9 to 13 (DR-34 and DR-35) by the park rule of finding 13, which sections Admission and
Escalation and the held entry give. Finding 14 follows from the record rule: a request with the recorded
request's stamp, deflected in the same cycle, is not recorded, so it can miss the held entry and then the write
port when the recorded request enters, and it is recorded after that. The number of such lost ties is not
bounded on the 64-stop rings. Apart
from these, the models had to decide points that were open, and this specification states them where
they apply: the stamp arc, one grant per source, insertion order for equal stamps in the
buffer, strict age for an arrival, when a retry bank is full and where an overflow goes, which refused
arrival the buffer takes, how the record and the hold move, the registered release, room for the buffer's
read in flight, the retry bank's next register, and the grant walk's ``f`` for the retry pacing threshold.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - mode ``func``
     - mode ``shift``
     - sinks
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - 10 ns
     - all core logic, the 16 macros and the ``clk`` reset synchronizer
   * - ``aclk``
     - ``aclk``
     - 2.222 ns, divided from ``clk`` outside the block, rising edges aligned
     - 10 ns
     - the AXI4-Lite slave, ``ADMIT`` and the ``aclk`` reset synchronizer

Both clocks enter as ports, so the AXI4-Lite port is timed against its own clock at the block edge. The two
clocks are related, and paths between them are timed as synchronous paths, the tightest of which get one
``clk`` period. No synchronizer is needed between them. The set-up target holds at SS, 0.63 V and 100 C with
5% on-chip variation, with 33 ps of set-up and 8 ps of hold uncertainty, and hold also closes at FF. The
chip brings the two clock edges to the pins within 20 ps of each other, so paths between ``clk`` and
``aclk``, in both directions, carry 20 ps more: 53 ps of set-up and 28 ps of hold uncertainty.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is asynchronous and active low
and enters a two-flop ``reset_sync`` in its own domain, which asserts its output at once and releases it at
the second rising edge after the input rises. In the ``clk`` domain that output is the synchronous reset of
the control flops. When ``rst_n`` falls within the set-up time of an edge, each of them takes its reset or
its next value at that edge, and all take their reset values at the next one, so nothing of the mix is left
behind. In the ``aclk`` domain the output passes two more flops (``reset_retime``) before it resets the
domain's control flops. ``ADMIT``, which admission reads at every ``clk`` edge, therefore changes at one
edge from its old value to its reset value, and never shows a mix of the two. The ``aclk`` domain enters
reset at the second ``aclk`` edge after ``aresetn`` falls and leaves it at the fourth after ``aresetn``
rises. Data flops are not reset. Each ready output is its register ANDed with the inverse of its domain's
reset, so no port accepts a transfer at the edge where a reset takes effect or while the logic behind it is
in reset.

A reset of ``clk`` alone empties all buffers, queues and registers of the data path, drops the flits held in
the ring stops and those that arrive while it lasts, and returns ``used`` to 0. ``ADMIT`` keeps its value.
Passing flits of other tiles are dropped with the rest, so the chip must stop ring traffic through the tile
before asserting ``rst_n`` alone. The slice's trackers share ``rst_n``, since a ``used`` of 0 beside 16
trackers still held by the slice would allow 16 grants too many.

A reset of ``aclk`` alone returns ``ADMIT`` to its reset value and ends any AXI4-Lite transfer in progress
without a response. The core goes on with the reset values. The event counters, ``STATUS`` and ``ERROR`` run
on ``clk`` and keep their values. The strap ``tile_id`` is static from power-up. *Kratie-NI interface*,
section Resets at the ports, gives the cycle-by-cycle behaviour.

Modes and scan
--------------

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1, holds both resets inactive, and
shifts 12 chains at 100 MHz on both clocks. Every flop except the four reset synchronizer flops is a scan
flop. Chains 0 to 10 share the ``clk`` flops evenly, 1,179 or 1,180 each. Chain 11 holds the 71 ``aclk`` flops, so
its scan ports are timed on ``aclk``. A chain holds flops of one clock, or changes clock once through a
lockup latch. Clock gates take ``scan_en`` on their test enable, so all flops shift.

Flops are swapped for scan flops after the floorplan, and the chains are stitched by location after a first
global placement. ``scan_out`` is driven as 0 in the RTL and is connected by the stitching. Capture is not a
signed-off mode.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - buffer
     - macro
     - size (um)
     - count
     - word
     - rows used
   * - response, each ring
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 5 + 5
     - one 320-bit beat across five macros
     - 64
   * - retry, each ring
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2 + 2
     - one 128-bit request across two macros
     - 128
   * - anti-starvation
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - one 128-bit request across two macros
     - ``AS_ENTRIES``

The macros are two-port register files with separate read and write clocks, both driven from ``clk``. Their
signal pins are on M4 along one long edge, and M1 to M4 are blocked over them. The kit gives a typical
Liberty view only (218 ps read, 50 ps set-up and hold), so each timing arc of a macro carries a 10% derate
at all corners, and figures that rest on the macros are estimates. The kit's behavioural model has
other ports, so the project has a model of its own, which returns X for a row that is read at the edge that
writes it. The write mask is tied high inside the wrapper.

Floorplan
---------

The outline is a rectangle with width to height near 3:2, at 56% starting utilization, which counts the
synthesized cells with their scan flops and the macros against the core. The outline is derived from the
first synthesis by this rule, on the site and row grid (0.054 um sites, 0.27 um rows), with 0.54 um (two
rows) from the core to the die edge for the pins. Until then it is sized from the planned cell count.

.. list-table:: Planned area
   :header-rows: 1

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - scan flops (``SDFHx1``)
     - 9,500
     - 0.36
     - 3,420
   * - other cells
     - 38,500
     - about 0.10
     - 3,850
   * - ``fakeregfile_64x64``
     - 12
     - 234.1
     - 2,809
   * - ``fakeregfile_128x64``
     - 4
     - 280.9
     - 1,124
   * - total
     -
     -
     - 11,203

At 56% the planned cells and macros need a core of 20,005 um2, 173.2 by 115.5 um at 3:2, and the first
outline is a core near 175 by 117 um. The units named here hold about 9,500 flops, and the first synthesis
gives the real count. ``AS_ENTRIES`` is then set to come nearest 48,000 cells, and if the count stays off,
the planned size is corrected here rather than padded, and the outline is derived again. The sizes below
are derived for a core of width *W*, and the figures given are those of the first outline, a core of 175.01
by 117.18 um (3,241 sites by 434 rows).

The outline is frozen with the RTL, at that of run 13: a die of 176.04 by 117.72 um (20,723 um2) and a core
of 174.96 by 116.64 um, 3,240 sites by 432 rows, with 0.54 um to the die edge. The flow takes it as fixed
numbers and no longer derives it from each synthesis. The synthesis that keeps the retry grant nets
(10,450 um2 of cells and macros and 948 um2 more for the scan flops) starts in it at 55.9%. Its strips are
21.87 and 21.83 um wide and its channels 16.05 um, the south macro row starts at 6.48 um and the north row at
43.2 um, which ends at 76.8 um, 65% of the core height. Abutted macro backs keep 0.064 um between them, the
metal spacing of M1 to M3 rounded up to the site grid.

The 16 macros stand in two rows of eight columns in the southern two thirds of the core. From west to east
the core holds a strip, four pairs of columns and a strip. The columns of each pair face each other across a
channel, with their pin edges toward it, and the backs of neighbouring pairs abut. Macro origins lie on a
2.16 um grid in height, where the macros' M4 pins, at multiples of 0.096 um from the origin, land on the M4
tracks and the macro edges on row boundaries.

.. list-table:: Macros, west to east
   :header-rows: 1

   * - column
     - orientation, pins face
     - south row
     - north row
   * - 1
     - MY, channel 1
     - clockwise response 0
     - clockwise response 3
   * - 2
     - R0, channel 1
     - clockwise response 1
     - clockwise response 4
   * - 3
     - MY, channel 2
     - clockwise response 2
     - clockwise retry 0
   * - 4
     - R0, channel 2
     - anti-starvation 0
     - clockwise retry 1
   * - 5
     - MY, channel 3
     - anti-starvation 1
     - counterclockwise retry 1
   * - 6
     - R0, channel 3
     - counterclockwise response 2
     - counterclockwise retry 0
   * - 7
     - MY, channel 4
     - counterclockwise response 1
     - counterclockwise response 4
   * - 8
     - R0, channel 4
     - counterclockwise response 0
     - counterclockwise response 3

Each ring's buffers are thus in the half where the ring enters. The anti-starvation pair takes the two centre
columns, and the retry banks sit in the north row beside the middle channels, nearest the admission logic.

The width follows from the columns. Every row segment beside a macro must be at least 14 um long, because
shorter ones get no well taps from the flow. Rows stop 0.5 um short of each macro's sides, so a channel of
16.0 um leaves row segments of 15.0 um, and a tap step of the project adds a tap to any row piece
that the flow leaves without one. Eight columns of 8.36 um and four channels span 66.88 + 64.0 = 130.88 um,
which leaves ``(W - 130.88) / 2`` for each strip, 22.07 um at the first outline. The arrangement holds for
any core at least 130.88 + 2 x 14.5 = 159.88 um wide, below which the strips' rows fall under 14 um.

The channel width is also checked against the tracks that it must carry. A macro has 142 routed signal pins
(64 read data, 64 write data, two 6-bit addresses and two enables), and the four macros beside a channel
bring 568 signals into it. A 16.0 um channel has 444 M3, 333 M5 and 250 M7 tracks, 1,027 vertical tracks in
all, of which these signals take 55%. At 13 um they would take 68%. The gap between the macro rows joins the
channels and gives the south row's signals a second way out on the horizontal layers.

The height follows from the rows. The south row of 64x64 macros starts 8.1 um (30 rows) above the core's
south edge and ends at 36.1 um. A gap of 6.56 um follows, and the north row, whose 128x64 retry macros are
the tallest at 33.6 um, ends at 76.26 um, 65% of a 117.18 um core and inside the southern two thirds. That
leaves 40.9 um along the north. Rows stop two rows (0.54 um) above and below each macro.

.. list-table:: Regions of the core
   :header-rows: 1

   * - region
     - size (um), first outline
     - contents
   * - west strip
     - 22.07 wide, beside the macros
     - clockwise input register, counterclockwise output register and the counterclockwise holding register
   * - east strip
     - 22.07 wide, beside the macros
     - the mirror pair and the clockwise holding register
   * - channels 1 to 4
     - 16.0 wide
     - each macro's write register, the flops that take its read data, and their hold buffers
   * - gap between the rows
     - 6.56 high
     - read and write wiring of the south row, spill from the channels
   * - south band
     - 8.1 high
     - control registers at the centre below the anti-starvation columns, near the AXI4-Lite pins, reset
       synchronizers and the clock roots
   * - north band
     - 40.9 high
     - admission unit and age matrix at the centre, the remaining ring stop logic, prefetch slots, the slice
       ports' registers and queues along the north edge

The ring buses cross the block in the north band on M4 and M6, and over the macros on M6. Signals stay on
M1 to M7, and M8 and M9 carry power only. Placement aims at a density of 62% outside the macros. Along
each macro's pin edge, global placement keeps a strip 1.5 um wide to 30% density, because the gcells there
carry the macro's pin wires on M2 and M4 besides the wires that cross the column on M6. The gap between the
macro rows over each column is kept to 30% too: over a column, M2 and M4 are free only there and beyond the
rows, so the gap carries the wires from a strip or channel to the next at mid height. Filled with logic and
its hold buffers, the gap over the west column overflowed at both its ends. Global routing keeps
25% of M2 to M4 for pin access and 15% of M5 and M7 for vias, and no reserve on M6, the only horizontal
layer over the macros. A gcell there holds 8 or 9 M6 tracks, and only 2 or 3 where a power strap crosses it,
and the router rounds each gcell's capacity down, so any reserve would take a whole track from every gcell.

Pins
----

Every pin lies on the edge given in *Kratie-NI interface*, section Ports. The ring pins use M4 on the west and
east edges, and the slice, AXI4-Lite, clock, reset, strap and scan pins use M5 on the north and south edges.
Pins of a group are spread evenly over the tracks of their stretch of edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports and stretch
     - pins
     - pitch (um)
   * - west
     - ``ring_cw_in_*`` and ``ring_ccw_out_*``, bit by bit alternately, over the whole edge but 2 um at each
       end, header and valid bits at the north end
     - 706
     - 0.162
   * - east
     - ``ring_ccw_in_*`` and ``ring_cw_out_*`` at the heights of the matching west pins, so that a ring bit
       leaves one tile at the height where it enters the next
     - 706
     - 0.162
   * - north
     - ``slc_req_*`` and ``slc_trk_release`` from 2 um to 37 um west of the middle
     - 131
     - 0.37
   * - north
     - ``slc_rsp_*`` within 36 um of the middle, above the converging read buses of both halves
     - 322
     - 0.22
   * - north
     - ``slc_inj_*`` from 37 um east of the middle to 2 um short of the corner
     - 355
     - 0.14
   * - south
     - ``clk`` and ``aclk`` at the middle, the AXI4-Lite write channels west and the read channels east of
       them, ``aresetn`` and ``scan_en`` beyond the read channels, ``tile_id`` and ``rst_n`` further west,
       and six scan inputs and outputs near each end
     - 141
     - 0.54 or more

The pitches follow from the edge lengths of the first outline (a die of 176.09 by 118.26 um). A ring pin
takes one M4 track in 3.4, and the densest north group one M5 track in 2.9. Each ring pin meets its
register in the strip beside it within a few microns.

Every port is registered inside the block, and no path runs from an input port to an output port. The
budgets outside the block are counted from the mean clock arrival at the registers, and the set-up
uncertainty is taken from what remains.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock period (ps)
     - outside, in and out (ps)
     - uncertainty (ps)
     - inside the block (ps)
     - load on outputs
   * - ``ring_*``
     - 1,111
     - 600
     - 33
     - 478
     - 8 fF
   * - ``slc_*``
     - 1,111
     - 390
     - 33
     - 688
     - 4 fF
   * - ``s_axi_*``
     - 2,222
     - 890
     - 33
     - 1,299
     - 4 fF

All inputs are driven by ``BUFx2_ASAP7_75t_R``. The port registers sit within a few microns of their pins,
so each of these paths is a buffer and a short wire, and the budgets leave room for the 30 ps by which a port
register may differ from the mean arrival. The scan ports are timed with 40% of the 10 ns shift period
outside the block on each side.

Power grid
----------

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - rails on all rows
   * - M5
     - vertical
     - pairs 0.12 um wide at 5.4 um over the whole block, and pairs at 2.0 um over each macro
   * - M6
     - horizontal
     - pairs 0.288 um wide at 5.4 um over the whole block
   * - M7
     - vertical
     - pairs 0.544 um wide at 10.8 um, one strap under each M9 strap
   * - M8, M9
     - horizontal, vertical
     - pairs 1.6 um wide at 10.8 um over the whole block, the M9 straps being the block's supply pins

The macros' supply pins are horizontal M4 stripes under their blockage, alternating VDD and VSS 0.768 um
apart. Each macro therefore gets its own M5 pairs at 2.0 um, four across its 8.36 um width, tied to each
stripe that they cross, and the M6 straps above tie them to the grid at less than the 6 um asked over the
macro rows. The 5.4 um pitch of the block's M5 straps puts pairs in each channel and strip. The M7 straps
cover about a tenth of the layer and leave the rest to signals. M6, M7, M8 and M9 are joined pair by pair,
with the cuts between M6 and M7 and between M7 and M8 78 nm apart and those between M8 and M9 114 nm apart,
because the default via arrays break the rules for V6 spacing and M7 width.

Static drop stays within 3% of the supply on each rail, 21 mV at 0.7 V, with 1.5 mW for each 64x64 macro and
2.5 mW for each 128x64 macro. The macros alone draw 28 mW, 40 mA at 0.7 V. A 128x64 macro draws 3.6 mA,
under 0.9 mA on each of its four strap pairs. In a hierarchy the limit is shared between the levels, since
their drops add. Kratie-NI is one level, so the whole 3% belongs to it and is measured from its M9 straps,
and the chip's drop to those straps is the chip's share.

Clock structure
---------------

Each clock has one tree, from its pin at the south centre. The ``clk`` tree reaches all ``clk`` flops, the
clock gates and the 32 clock pins of the macros, which hang on the register tree so that a macro and the
registers it talks to share their clock. The ``aclk`` tree is small and reaches the AXI4-Lite slave and
``ADMIT`` in the south band. The two trees are not matched, and the ``aclk`` tree is about 200 ps shorter at
the control registers. The paths between the clocks are timed with the delays of both trees, and the hold
repair after the tree adds the delay that the paths from ``aclk`` to ``clk`` then need.

The register files leave the clock nets before the tree is built, because the tree builder would otherwise
give them a tree of their own, clocked well before their flops. After the tree is built, each register file
hangs on a buffer of its own, fed from the net two levels above the leaf buffer nearest its clock pins, so it
is clocked one buffer stage ahead of the flops around it. The register files need 50 ps of hold at every
corner, and the early clock saves about a quarter of the hold buffers in the channels, at some set-up slack
on the short paths from the write registers.

Every input that switches keeps a buffer at its pin. Timing repair removes a port buffer where it does not pay
for itself, so the clock tree step puts back any input buffer that is missing beside its pin, and keeps the
port buffers that remain on inputs and outputs from later repairs. An output whose buffer a repair removed
before that step stays without one.

Port registers stay within 30 ps of their clock's mean arrival. The tree builder roots each gated branch at
its gate, so each clock gate is moved to the centroid of its registers before the tree is built, and after the
tree a port register more than 12 ps from its clock's mean arrival in the flow's estimate is moved to a nearby
leaf of the same ungated branch that arrives nearer the mean. The ring registers are at the far west and east,
the slice registers along the north, and the AXI4-Lite registers near the root, so the tree is balanced to its
most distant leaves rather than built short. Clock gates sit on wide data registers with a common enable, such
as the holding, skid, park, prefetch and write registers, and they take ``scan_en`` on their test enable.

Cell flavours
-------------

Synthesis and repair choose among RVT, LVT and SLVT cells. SLVT cells are at most 28% of the cells of the
final netlist, a share that a script of the project counts.

Retry pacing
------------

After netlist freeze, one functional ECO is made on the routed database. It is delivered as a second
revision, the retry pacing revision, and the base stepping ships without it.

A retry bank's head may then be granted only when ``f >= T``, or when ``f >= 1`` and the head is the oldest
pending transaction, where ``f`` is the free count at the head's place in the grant walk and the oldest
pending transaction is the one that the registered oldest source names. ``T`` is the field
``RETRY_THRESHOLD`` in ``ADMIT`` bits 13:12, which resets to 2. Values below 2 restore the base rule
``f >= 1``. A head that is refused only by the threshold still lowers ``f`` for every candidate after it in
the walk, as an eligible head does in the base, so its slot stays free for an older transaction in a later
cycle. The rest of admission is unchanged, and only the two retry grant terms change (DR-23).

The new term selects among registered inputs only, so it is folded into each bank's slot flags ahead of
the late count of arrivals granted ahead, and adds no depth behind it:

- ``T`` is copied every cycle into two ``clk`` flops, so a write of ``T`` acts from the second ``clk`` cycle
  after the edge that writes it, as for ``TRK_SLOTS`` and ``RESERVE`` (DR-24),
- up to four candidates can be granted ahead of a head, so ``f >= 3`` there needs ``F >= 7``, and the flags
  of ``F`` are registered up to ``F >= 7`` rather than 5 (DR-25),
- the registered oldest source names each bank's current head, because a bank's next request is in flops
  and replaces a granted head at once.

The revision adds eight flops. ``T`` itself and two more bits of the AXI4-Lite write data that arrive before
their address are ``aclk`` flops, placed on an existing ``aclk`` clock leaf and stitched into chain 11. The
copy of ``T`` and the flags ``F >= 6`` and ``F >= 7`` are ``clk`` flops, placed on the ``clk`` leaf of the
admission unit that drives the other flags and stitched into that leaf's chain (DR-26). The ``ID`` register's
version byte reads 0x02 in the revision, so software can tell the revisions apart after any write of ``ADMIT``
(DR-30).

A paced head waits only for requests older than itself, since each slot that it leaves goes to the oldest
pending transaction or to an arrival older than that, so its wait is bounded by the requests that are older.
The wait can still be long. With ``T`` = 2, ``TRK_SLOTS`` 16, 14 slots used and one release per cycle, a
clockwise head with stamp 1000 and the oldest request, stamp 10, behind it wait while 128 counterclockwise
requests with stamps 100 to 227 are granted one per cycle at ``f`` = 2, about 128 cycles where the base takes
2. With ``TRK_SLOTS`` below ``T`` the retry banks drain only as the oldest transaction (DR-28). Age order has
two more exceptions in the revision. With ``T`` = 3 and ``f`` = 2 at a paced head, a younger arrival is
granted when ``RESERVE`` is 0, and a younger anti-starvation entry when the oldest transaction has no room in
its request queue (DR-29).

Software written for the base that writes ``ADMIT`` whole sets ``T`` to 0 and turns pacing off. Drivers for
the revision read, modify and write ``ADMIT``, or write 2 into bits 13:12.

The retry grants reach a set of cycle-1 endpoints, which synthesis lists from their fanout (1,431 endpoints
in 59 groups in the base's layout). The revision's term sits ahead of all of them, so the base design keeps 150 ps of
set-up slack at SS on each (DR-27). They are:

- the retry banks' head, next and read state, their read enables and clock gates,
- the request port's queue entries, counts and write slot,
- ``used``, the thermometer flags and the registered oldest source,
- the age-order flags between sources and the anti-starvation buffer's held entry and record,
- the park path's valid flags and clock gates, and the middle registers' valid,
- the event flags of the grant, deflection and park counters.

The flow holds that reserve in every repair, before the tree, after it, at global routing and on the routed
wires, as a path delay of one ``clk`` period less 150 ps to each endpoint that the retry grants reach, and
reports the endpoints' slack against 150 ps at each stage.

The base is built so that the change replaces drivers only. Run 14 found that synthesis had built about 70
registers' logic from the grants' own terms, so the change had to copy each of those cones. The last term of
each retry grant is therefore a module of its own, ``retry_grant``, which synthesis keeps, and every reader
takes its one grant net. The grants, each bank's slot flags, the counts of pending candidates ahead of the
heads, the one-hot count of grants and the flags ``F >= k`` for each number of grants are kept wires, so that
nets of those values stay in the netlist for the change to read. From the floorplan on, the layout marks the
grants, the slot flags, the counts ahead and the registered oldest source dont_touch, so no repair buffers,
copies or rebuilds them. Global placement holds three boxes to half density for the change's cells, each
where the cells that the change connects to stand in the placed base:

.. list-table:: Room for the change
   :header-rows: 1

   * - box (um)
     - beside
   * - 64.0 to 72.0 by 38.0 to 42.0
     - the grant drivers and the oldest source, between the macro rows
   * - 16.0 to 22.0 by 35.0 to 39.0
     - the flags ``F >= k``, at the west end of that band
   * - 13.0 to 19.0 by 8.0 to 12.0
     - ``ADMIT`` and the read data registers

The revision's testbench adds a test ``pacing`` to an existing run. It covers ``T`` from 0 to 3, a head at
``f`` = 2 behind the oldest transaction granted ahead, a head at ``f`` = 1 while the oldest transaction's
queue is full, the exempt head at ``f`` = 1, the anti-starvation entry behind a paced head, a write of ``T``
at a known edge and ``aresetn`` alone, ``F`` swept from 3 to 8 with five candidates, an ``ADMIT`` write with
its data before its address, the wait and the two exceptions above, banks that hold one and two requests
(DR-31, DR-32), and ``TRK_SLOTS`` below ``T`` (2 with ``T`` = 3, and 1 with ``T`` = 2), where only the oldest
transaction's head can leave a bank and every delivery is checked against the oldest-pending order. In the
revision, ``+test=age_circle`` also loads its circle of pending candidates at ``T`` = 2. The reference model
applies the rule with the registered oldest source. The pipeline model applies it too, also at ``RESERVE`` 0,
where an arrival can meet a paced head, and at ``T`` = 3.

The ECO keeps the macros, the power grid and the clock tree frozen, adds at most 150 cells and moves at most
300. It is proved equivalent to the changed RTL and signed off to the same targets. The RTL and testbench
changes are a patch in ``eco/``, which ``make`` applies to a copy, so the frozen design still rebuilds from
its own RTL and scripts.

Verification and sign-off
-------------------------

This specification and the testbench's reference model come before the RTL. The self-checking top-level
testbench is written from this specification and *Kratie-NI interface*. Its runs are named by their
arguments. ``+test`` takes one test or a comma-separated list. The tests of a list run one after another in
one simulation, each from a reset of the block and a fresh reference model, scoreboard and counters, and the
run passes only when every one of them passes.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - checks
   * - ``+test=smoke``
     - the three-cycle pass, a request on an idle slice port in cycle 3, injection, a transfer on each port
   * - ``+test=workload``
     - sustained response beats on both rings and on one ring alone, printing ``FIGURE rsp_beats_per_kcycle``
       from a window after fill, and the activity for power
   * - ``+test=oldest,rsp_hold,retry_mask,overtake,age_low_bits,retry_order``
     - ``oldest``: oldest-first grants with one slot released every four cycles and mixed stamps in the
       anti-starvation buffer and the retry banks, two arrivals with one free slot and then a release, equal
       stamps on both rings, and a counterclockwise retry bank's next request against a younger clockwise
       arrival, differing in the low four stamp bits, in the cycle after the bank's head is granted

       ``rsp_hold``: a deflected first beat of a line, its second beat sunk first, then both rings full of
       beats with the port draining one per cycle. The recorded beat is sunk on its first return.

       ``retry_mask``: ``RESERVE`` 1, one retry bank full of older requests and one release per cycle. No
       arrival takes a slot within the reserve, and younger refused arrivals go to their retry bank.

       ``overtake``: a write refused behind 20 retry requests and a younger read of the same line granted on
       arrival, which reaches the slice first

       ``age_low_bits``: a clockwise and a counterclockwise candidate whose stamps differ only in the low four
       bits, with each of them the older in turn. Two arrivals meet one free slot, two retry heads behind an
       older anti-starvation entry are granted one slot at a time, and two deflected arrivals meet no free slot,
       where the older takes the buffer's one write and the younger goes to its retry bank. Last, the oldest
       entry is granted in the cycle in which a new entry arrives, one cycle after the third entry was written,
       and the new and third entries, which differ only in the low four bits, leave oldest first. The new entry
       is an arrival, and then a clockwise request parked while the third entry took the buffer's last free entry.

       ``retry_order``: a counterclockwise retry head stays pending while the clockwise bank takes a younger head.
       The new head is the granted head's next request, the row returning for a second grant in a row, or a
       refused arrival or a parked request written straight into the bank. The parked request is either a
       counterclockwise one, parked while the buffer and its own bank were full, or a clockwise one, parked
       because an older counterclockwise parked request took the empty bank in its cycle. The stamps differ only
       in the low four bits, and the one slot of the next cycle goes to the counterclockwise head.
   * - ``+test=starve,park_takes_held,park_starves_retry``
     - ``starve``: saturated requests to this tile with slow releases, a bound on the deflections of the oldest
       request, simultaneous deflected arrivals

       ``park_takes_held``: both rings full of requests for this tile, every store full, one release every 64
       cycles and a clockwise ring that parks after each drain. The oldest request is deflected at most once
       after an entry has freed since its previous deflection (DR-34).

       ``park_starves_retry``: the same load with a counterclockwise retry head that becomes the oldest pending
       transaction while the clockwise ring parks. It is granted within two releases (DR-35).
   * - ``+test=clk_reset``
     - ``rst_n`` alone in mid-traffic, exactly the specified drops, no grant beyond ``TRK_SLOTS`` after the
       reset, valid held across the reset edge, an access in the first cycle after the reset
   * - ``+test=aclk_reset``
     - ``aresetn`` alone with an AXI4-Lite transfer in progress, core traffic going on, the ready outputs low
       from the second ``aclk`` edge after the fall to the fourth after the rise, an access in the first
       ``aclk`` cycle after the reset
   * - ``+test=backpressure``
     - random ready on both slice output ports, injection bursts, stalls on every slice port
   * - ``+test=csr``
     - all registers, W1C, strobes, SLVERR and the counters, with drops on both rings in one cycle and in
       consecutive cycles
   * - ``+test=random +seed=1``
     - random mixed traffic against the reference model
   * - ``+test=random +seed=2 +tile=0``
     - the same with another seed at tile 0, with ``TRK_SLOTS`` and ``RESERVE`` changed during the run and
       exactly one slot marked on each ring after reset
   * - ``+test=model_cex``
     - the protocol models' counterexamples, replayed from ``tests/cases/``
   * - ``+test=fullring,line_escape,reserve,reserve_owner,request_first,marked_reserve,withdraw_offer``
     - ``fullring``: a ring full of requests for this tile and a waiting injection, which leaves through the
       park path

       ``line_escape``: both rings full of requests for this tile, every store full, two-beat lines owed by the
       slice with releases after both beats. Lines keep leaving in the marked slot, and no request uses it.

       ``reserve``: every slot that reaches a waiting injection carries a flit for another tile. The stop
       reserves one, the slot comes back empty after 192 cycles and the flit leaves in it.

       ``reserve_owner``: both holding registers ask. Reservations alternate owners and each owner's flit
       takes its slot, and a beat behind a passing stream, with the slice always offering requests, leaves
       within three circuits.

       ``request_first``: the slice offers a response beat every cycle. A request that has waited 32 cycles
       takes the next unmarked slot, never a marked one.

       ``marked_reserve``: a marked slot reserved for a response beat comes back after the beat has left in
       another slot, and again when both holding registers ask with the turn the request's. No request takes
       it.

       ``withdraw_offer``: both rings full of requests for this tile, every store and a park register full,
       and requests of the slice's own waiting on the port. The slice withdraws them for its beats, and both
       lines leave.
   * - ``+test=age_circle``
     - stamps outside one arc: an anti-starvation entry and both retry heads in a circle, no grant at ``F`` = 1,
       a refused arrival entering the buffer while no source is named, three grants at ``F`` = 2 with the slice
       holding one tracker more than ``TRK_SLOTS``, then three request queue heads in a circle, which give words
       of zeros until a reset
   * - ``+test=park_reserved``
     - a request that has waited 32 cycles, with the buffer and the clockwise retry bank full. A request for
       this tile in a slot with bit 15 set is passed on with bits 14 and 15 set and not parked, and one in a
       slot with bit 15 clear is parked and the waiting request leaves in its slot.
   * - ``+test=park_to_retry,park_exchange,park_bank_choice,park_exchange_own,park_exchange_own_ccw,park_exchange_older``
     - ``park_to_retry``: a parked request enters the other ring's retry bank at once when only that bank has
       room, its own bank when that bank's head is granted, and the other ring's bank when only that bank's
       head is granted, whose own arrival of that cycle is then deflected.

       ``park_exchange``: the recorded request takes the last free entry while the clockwise park register
       stays full, and the parked request leaves in its slot with bit 14 set.

       ``park_bank_choice``: both park registers full, the buffer and both banks full, and one bank freeing a
       row per release. When both parked requests want the one bank with room, the older takes it, also when
       it is the other ring's bank, the clockwise one on equal stamps, and the other takes the next row freed in
       the other bank. When both banks free a row in one cycle, each parked request enters its own bank.

       ``park_exchange_own``, ``park_exchange_own_ccw``: the recorded request arrives on the ring of the parked
       request, clockwise and counterclockwise, and the parked request leaves on that ring in its slot.

       ``park_exchange_older``: both park registers stay full when the recorded request takes the last entry on
       the clockwise ring, and the older, counterclockwise parked request leaves in its slot.
   * - ``+test=reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window``
     - ``reset_mark_pass``: ``rst_n`` alone while marked slots pass the stops. They leave with bit 47 set.

       ``reset_reserve_orphan``: ``rst_n`` alone while a reservation of the tile is outstanding. The slot
       leaves the stop without bit 15 when it comes back.

       ``reset_reserve_lost``: the stop's reserved slot comes back occupied without bit 15, and the stop sends
       it on with bit 15 set.

       ``reset_park_window``: in the first circuit after ``rst_n`` alone, with a request waiting 32 cycles and
       the buffer and the clockwise retry bank full, a request for this tile in a slot that arrives with
       another stop's bit 15 is passed on with bit 14 set and bit 15 clear and is not parked, and one in a slot
       with bit 15 clear is parked and the waiting request leaves in its slot.
   * - ``+test=reserve_stage,reset_foreign_empty,park_wait_stage,park_on_leave``
     - ``reserve_stage``: the stop's reserved slot comes back with bit 15 set and a request for this tile, as
       after a stop in reset cleared the bit and the owner set it again. The request is granted in cycle 1,
       and the held request leaves in the slot on that circuit, which is not reserved again.

       ``reset_foreign_empty``: in the first circuit after ``rst_n`` alone, a held request and a held beat
       pass over an empty slot that arrives with another stop's bit 15, which leaves empty with bit 15 clear,
       and take the empty slot after it.

       ``park_wait_stage``: the buffer and the clockwise retry bank full, no tracker free, and requests for
       this tile at the input pins 30 to 33 cycles after the held request was taken. The one of cycle 32 is
       parked and the held request leaves in its slot, and the others are passed on.

       ``park_on_leave``: the same stores, and the held request leaves in an empty slot in the first cycle in
       which it has waited 32 cycles. The request for this tile behind it is parked and enters the
       counterclockwise retry bank. Its slot leaves empty, and in a second case goes to a request that waited in
       the skid register.
   * - ``+test=reset_mark_twice,reset_mark_window,reset_reserve_window,reset_mark_edge,reset_reserve_both`` at tile 0
     - ``reset_mark_twice``: ``rst_n`` of tile 0 alone while its marked slot is elsewhere on the ring. Each
       ring keeps one marked slot.

       ``reset_mark_window``: ``rst_n`` of tile 0 alone twice within 191 cycles of its marks. Marks that reach
       it in reset leave with bit 47 set, and after the last reset exactly one marked slot passes it on each
       ring in each of four circuits.

       ``reset_reserve_window``: reservations made within the windows after a reset of tile 0. A response
       beat reserves the first marked slot after it asks, which leaves with bit 15 set and bit 47 clear and
       comes back for the beat, and a request reserves a slot that arrives with bits 15 and 47 clear while
       every other slot leaves with both bits clear.

       ``reset_mark_edge``: ``rst_n`` of tile 0 alone inside the window after its mark and again after it. The
       slot in the middle register at the first edge in reset leaves with bit 15 clear, and with bit 47 clear
       only inside the window, and a mark at the second edge leaves with bit 47 set.

       ``reset_reserve_both``: both holding registers ask inside the window after the mark, and a stray marked
       slot is the first that they can reserve. It is the beat's and comes back unmarked for it, and the next
       reservation with both asking is the request's.

Sign-off is the installed ``signoff`` command, configured by ``signoff/kratie_ni.toml`` for the base stepping
and ``signoff/kratie_ni_eco.toml`` for the retry pacing revision. Both include the locked limits in
``signoff/kratie_ni.limits.toml``, and the revision's configuration adds a ``[frozen]`` table for what the
ECO may not touch. The command checks the testbench on the RTL and the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast corners with extracted
parasitics, port budgets and port-register skew, slew, capacitance and fanout, placement, routing, antennas,
the grid, static drop, DRC and LVS. The throughput goal is ``bench_rsp_beats_per_kcycle`` of at least 1000.

Continuous integration runs ``signoff run signoff/kratie_ni.toml --only lock,design,bench``, with mutants and,
from RTL freeze, coverage. It runs the flow through global placement, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. It then proves the
netlist of that flow equal to the RTL and runs ``signoff run --early`` on the placed design. ``make signoff``
rebuilds both revisions from a clean checkout to GDS and runs the command and the project's own scripts. The
design is signed off when one such run gives SIGNOFF PASS for both configurations and those scripts pass.
Until then, each miss stands in ``signoff/pending`` with its figure.

The project's own scripts cover what the command does not measure:

- starting utilization against 56%, for the revision counting the base's synthesized cells with the cells that
  its patch and repair add and remove, since the revision is placed as a patch on the base's layout (a fresh
  synthesis of the revised RTL is reported and not judged),
- port-register skew and clock insertion,
- the SLVT share against 28%,
- a shift simulation through each scan chain,
- a short four-state simulation in which no control output is unknown after reset, on the RTL and the
  synthesized and final netlists,
- a trace of the netlist from the asynchronously asserted ``aclk`` reset, which may reach no data input but
  that of the first re-timing flop,
- the revision's clock wiring against the base's, wire by wire,
- the ECO's added and moved cells against 150 and 300,
- in continuous integration, the placed design and the flow's settings against this floorplan and the scan
  plan (utilization, halos, pin edges, macro orientation, chains and routing layers).

The block is one level, so the command's timing is already flat and no separate flat timing run is needed.

The RTL is frozen from the revision that settles DR-17 to DR-22 on. A later change to it needs a reason from a
report, a review or a failing test, named in its commit, and coverage is part of continuous integration.
Figures that rest on the macros' typical view are marked as estimates wherever they are reported.
