Kratie-NI interface
===================

Kratie-NI sits between one tile's stops on two counter-rotating rings and the tile's L2 home slice. It is
seen from outside through two ring inputs and two ring outputs, three valid/ready slice ports, a tracker
release input and an AXI4-Lite control port. All outputs come from registers, and a testbench can check
the block at these pins alone. The units behind the ports are described in *Kratie-NI specification*.

Words and fields
----------------

A flit is 352 bits. Bits 63:0 are the header and bits 351:64 the payload. Payload bits 255:0 are data and
bits 287:256 are check bits, which are stored and forwarded unchanged and never checked.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - destination tile
   * - 11:6
     - source tile
   * - 13:12
     - class: 0 request, 1 response beat, 2 and 3 reserved
   * - 14
     - deflected
   * - 15
     - reserved slot, on the ring only (section Ring ports)
   * - 31:16
     - age stamp
   * - 43:32
     - transaction id
   * - 45:44
     - beat index
   * - 46
     - last beat
   * - 47
     - marked slot, on the ring only (section Ring ports)
   * - 63:48
     - request opcode and attributes

A request word is 128 bits: bits 63:0 are the header and bits 127:64 are payload bits 63:0. A response beat
is the 288-bit payload with a 32-bit sideband, which is header bits 47:16. Sideband bits 15:0 are
therefore the beat's age stamp, bits 27:16 its transaction id, bits 29:28 its beat index and bit 30 its
last-beat flag. Header bits 15 and 47 belong to the ring slot, not to the flit, so the block clears them in
every word and beat that it hands to the slice, and ignores them in the flits that the slice injects.

Stamp ``a`` is older than stamp ``b`` when ``(b - a) mod 65536`` lies in ``[1, 32768)``. Senders keep all
pending stamps within one arc of fewer than 32768 ticks. The outcome at the ports when they do not is given
in *Kratie-NI specification*, section Stamps outside one arc.

Ports
-----

Every output is driven from a register, and no path runs from an input port to an output port. All ports
are synchronous to ``clk`` except the AXI4-Lite port, which is synchronous to ``aclk``.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     - south
     - core clock, 900 MHz
   * - ``aclk``
     - 1
     - in
     - south
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising edges aligned
   * - ``rst_n``
     - 1
     - in
     - south
     - asynchronous active-low reset of the ``clk`` domain
   * - ``aresetn``
     - 1
     - in
     - south
     - asynchronous active-low reset of the ``aclk`` domain
   * - ``tile_id``
     - 6
     - in
     - south
     - this tile's number, static from power-up
   * - ``ring_cw_in_valid``, ``ring_cw_in_flit``
     - 1, 352
     - in
     - west
     - clockwise ring, arriving flit
   * - ``ring_cw_out_valid``, ``ring_cw_out_flit``
     - 1, 352
     - out
     - east
     - clockwise ring, leaving flit
   * - ``ring_ccw_in_valid``, ``ring_ccw_in_flit``
     - 1, 352
     - in
     - east
     - counterclockwise ring, arriving flit
   * - ``ring_ccw_out_valid``, ``ring_ccw_out_flit``
     - 1, 352
     - out
     - west
     - counterclockwise ring, leaving flit
   * - ``slc_req_valid``, ``slc_req_data``
     - 1, 128
     - out
     - north
     - request word to the slice
   * - ``slc_req_ready``
     - 1
     - in
     - north
     - the slice takes the request word
   * - ``slc_rsp_valid``, ``slc_rsp_data``, ``slc_rsp_side``
     - 1, 288, 32
     - out
     - north
     - response beat and sideband to the slice
   * - ``slc_rsp_ready``
     - 1
     - in
     - north
     - the slice takes the response beat
   * - ``slc_inj_valid``, ``slc_inj_flit``
     - 1, 352
     - in
     - north
     - flit from the slice, to be injected
   * - ``slc_inj_ready``
     - 1
     - out
     - north
     - the block takes an injected flit of class 0, 2 or 3
   * - ``slc_inj_rsp_ready``
     - 1
     - out
     - north
     - the block takes an injected response beat (class 1)
   * - ``slc_trk_release``
     - 1
     - in
     - north
     - the slice frees one tracker slot (one per cycle in which it is high)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - 1, 1, 12
     - in, out, in
     - south
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - south
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - 1, 1, 2
     - out, in, out
     - south
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - 1, 1, 12
     - in, out, in
     - south
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - south
     - AXI4-Lite read data
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 12, 12
     - in, out
     - south
     - scan chain inputs and outputs (``scan_out`` is 0 in the RTL and is connected when the chains are
       stitched)

Registers
---------

The registers are reached over AXI4-Lite at byte addresses within a 4 KB window. Every register is 32 bits
wide and word aligned, and address bits 1:0 are ignored. A write takes effect byte by byte under
``s_axi_wstrb``. Bits not named below read as 0 and ignore writes. A read or write of an address not in
the table returns SLVERR and changes nothing. A write to a read-only register returns OKAY and changes
nothing.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - clock
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B4E_01xx
     - none
     - 31:16 0x4B4E, 15:8 version 0x01, 5:0 ``tile_id``
   * - 0x004
     - ``ADMIT``
     - RW
     - 0x0000_0210
     - ``aclk``
     - 5:0 ``TRK_SLOTS`` (16), 11:8 ``RESERVE`` (2); bits 13:12 are spare and read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_1000 with ``TRK_SLOTS`` 16
     - ``clk``
     - 5:0 ``used``, 13:8 free slots ``F``, 21:16 valid anti-starvation entries, 24 an anti-starvation
       entry is held for a deflected request, 25 clockwise park register full, 26 counterclockwise park
       register full
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - ``clk``
     - 0 a tracker release arrived with no slot in use
   * - 0x010
     - ``RETRY_LEVEL``
     - RO
     - 0
     - ``clk``
     - 7:0 clockwise retry bank entries, 23:16 counterclockwise retry bank entries
   * - 0x014
     - ``RSP_LEVEL``
     - RO
     - 0
     - ``clk``
     - 6:0 clockwise response buffer beats, 22:16 counterclockwise response buffer beats
   * - 0x020
     - ``DROP_CW``
     - RO
     - 0
     - ``clk``
     - flits of a reserved class addressed to this tile, dropped from the clockwise ring
   * - 0x024
     - ``DROP_CCW``
     - RO
     - 0
     - ``clk``
     - the same on the counterclockwise ring
   * - 0x028
     - ``DEFLECT_CW``
     - RO
     - 0
     - ``clk``
     - flits addressed to this tile that the clockwise stop passed on with the deflected bit set
   * - 0x02C
     - ``DEFLECT_CCW``
     - RO
     - 0
     - ``clk``
     - the same on the counterclockwise ring
   * - 0x030
     - ``PARK_CW``
     - RO
     - 0
     - ``clk``
     - requests taken into the clockwise park register
   * - 0x034
     - ``PARK_CCW``
     - RO
     - 0
     - ``clk``
     - the same on the counterclockwise ring
   * - 0x038
     - ``GRANTS``
     - RO
     - 0
     - ``clk``
     - tracker slots granted
   * - 0x03C
     - ``RSP_BEATS``
     - RO
     - 0
     - ``clk``
     - response beats delivered on the slice response port

The counters at 0x020 to 0x03C are 32 bits, wrap at 2^32 and are cleared only by ``rst_n``. ``STATUS``,
``ERROR`` and the levels are also reset by ``rst_n``. Registers marked ``aclk`` are cleared by
``aresetn`` alone.

Cycles
------

``aclk`` is ``clk`` divided by two, and every rising edge of ``aclk`` is also a rising edge of ``clk``. Cycle
*n* of a clock is the period that ends at a rising edge. An input is in cycle *n* when it is sampled at the
edge that ends cycle *n*, and an output is in cycle *n* when it is driven during that period. Ports on
``clk`` count ``clk`` cycles and the AXI4-Lite port counts ``aclk`` cycles.

The latencies below are counted from cycle 0, in which the flit or word is at the input pins.

.. list-table:: Latencies at the ports
   :header-rows: 1

   * - from
     - to
     - cycle
     - condition
   * - flit for another tile on ``ring_cw_in_*``
     - the same flit on ``ring_cw_out_*``
     - 3
     - none
   * - request for this tile on a ring input, granted on arrival
     - the request word on ``slc_req_*``
     - 3
     - the request port's output register is empty in cycle 2 or its word is taken in cycle 2, and no word
       that goes ahead of it waits in the request port
   * - response beat for this tile on a ring input
     - the beat on ``slc_rsp_*``
     - 4
     - its response buffer and the response port's output register and skid entry are empty
   * - flit taken on ``slc_inj_*``
     - the flit on the ring output of its direction
     - 2
     - its holding register is empty or sends its flit in cycle 0, and the slot of cycle 2 on that ring is
       empty and one that the flit may use
   * - ``slc_trk_release`` high
     - the freed slot counted in ``F``
     - 2
     - ``used`` is not 0 at the start of cycle 1

The counterclockwise ring has the same timing from ``ring_ccw_in_*`` to ``ring_ccw_out_*``. The limit for the
request path is four cycles, so the design has one cycle of margin there. With ``slc_rsp_ready`` held high
the response port delivers one beat per cycle while either response buffer holds a beat, whether the beats
come from one ring or from both.

Ring ports
----------

The ring has no backpressure. The block samples ``ring_*_in_valid`` and ``ring_*_in_flit`` at each rising
edge of ``clk`` and takes a flit in each cycle in which valid is high, back to back if need be.
``ring_*_out_valid`` is high in each cycle in which a flit leaves. Each cycle at a ring port is a slot, and
a slot with valid low is empty. Bits 15 and 47 belong to the slot and are carried by empty slots too. The
other flit bits of an empty slot are ignored at the inputs and undefined at the outputs.

.. list-table:: Slot bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 47
     - marked
     - The slot carries only response beats. The stop of tile 0 marks one empty slot on each ring after its
       ``clk`` reset, and clears the bit on every other slot that reaches it in the next 191 cycles. The
       mark then stays with the slot for good.
   * - 15
     - reserved
     - A stop whose injection has waited has reserved the slot. Once the slot is empty, only the reserving
       stop may fill it, and that stop clears the bit when the slot comes back to it empty, or sets it again
       when the slot comes back occupied.

Every stop keeps both bits on each slot that it passes on, sinks from or drops from, with two exceptions
after a ``clk`` reset. A stop in reset sends bit 15 as 0 and passes bit 47 on, except that tile 0 still
clears bit 47 at its first edge in reset while its 191-cycle window after a mark is open. A stop also clears
bit 15 on every slot that arrives at its input while it is in reset and in the first 190 cycles after it,
counting the first cycle after reset as 1, but one that it reserves itself in that time. A reset of any tile
alone, tile 0 included, therefore leaves one marked slot on each ring and no reservation without its
stop.

Each arriving flit is sunk, passed on or dropped in its cycle 1.

.. list-table:: Arriving flits
   :header-rows: 1

   * - flit
     - outcome
   * - destination other than ``tile_id``
     - passed on unchanged, and leaves in cycle 3
   * - for this tile, class 2 or 3
     - dropped and counted in ``DROP_CW`` or ``DROP_CCW``
   * - for this tile, response beat, its ring's response buffer has room for it at the start of cycle 1
       (below)
     - sunk into that response buffer
   * - for this tile, response beat, no room for it
     - passed on with bit 14 set
   * - for this tile, request
     - granted into the request port, or stored in its ring's retry bank, the anti-starvation buffer or its
       ring's park register, or passed on with bit 14 set, as *Kratie-NI specification*, section Admission,
       decides

A flit for this tile that is passed on always leaves in cycle 3 with bit 14 set, whatever bit 14 was on
arrival, and ``DEFLECT_CW`` or ``DEFLECT_CCW`` counts it. Bit 15 may be set on a passed flit as section
Injection port says, and all other bits are unchanged. A passed flit always takes the output slot of its
cycle 3. A slot that no passed flit takes is empty and can carry an injected flit, within the rules of its
bits 15 and 47.

A response beat for this tile is sunk when its buffer holds fewer than 64 beats at the start of cycle 1 and
no row is held, or when a row is held and the buffer holds fewer than 63 beats. A buffer holds a row for the
oldest beat that it deflected for lack of room. It records that beat's stamp, transaction id and beat index
(sideband bits 29:0), and a later deflected beat replaces the record only when it is strictly older. The
recorded beat itself is sunk whenever the buffer holds fewer than 64 beats, and the record and the held row
end when it is sunk. The recorded beat therefore finds room when it comes back, one circuit after a row
frees at the latest.

Slice request port
------------------

``slc_req_valid`` and ``slc_req_data`` come from one output register. Once ``slc_req_valid`` is high it
stays high, with the word unchanged, until a cycle in which ``slc_req_ready`` is also high, and the word is
transferred at the end of that cycle. ``slc_req_ready`` may change in any cycle and may depend on
``slc_req_valid``. The output register is loaded in each cycle in which it is empty or its word is
transferred, so words can follow back to back.

Every word is a granted request and holds one tracker slot from its grant on. Granted words wait in five
queues of two words, one for each source: the anti-starvation buffer, the clockwise retry bank, the
counterclockwise retry bank, clockwise arrivals and counterclockwise arrivals. Each load takes the oldest of
the queue heads, and equal stamps go in that source order. The order at the port is therefore oldest first
among the words waiting at each load, and a younger word can leave before an older one that is granted
later.
The header in the word is the header with which the request last arrived, bit 14 included and bits 15 and
47 cleared.

The order of requests at this port is free. A younger request that is granted on arrival can reach the slice
before an older one that waits in a retry bank or the anti-starvation buffer, also when both come from one
source and name one line. A sender that needs two requests to take effect in order must wait for the
completion of the first before it sends the second.

Slice response port
-------------------

``slc_rsp_valid``, ``slc_rsp_data`` and ``slc_rsp_side`` come from an output register backed by one skid
entry, and follow the same valid/ready rule as the request port. In each cycle in which the skid entry is
empty, the port takes one beat from the heads of the two response buffers into its output register, or into
the skid entry when the output register keeps its beat. It takes the head with the older stamp
(``slc_rsp_side[15:0]``). Equal stamps go by the lower beat index and then clockwise first, which keeps the
beats of one line in order. Beats of one ring leave in the order in which they were sunk.

A beat that finds no room in its buffer is deflected and comes back after one circuit of the ring, so it can
reach the slice after younger beats of its own line. The slice places beats by transaction id and beat
index. The row held for the oldest deflected beat (section Ring ports) bounds its wait. The slice must take
response beats without waiting for its own injections.
``RSP_BEATS`` counts the beats transferred at this port.

Injection port
--------------

``slc_inj_ready`` and ``slc_inj_rsp_ready`` are registers ANDed with the inverse of the synchronized ``clk``
reset, so neither depends on ``slc_inj_valid`` in the same cycle. A flit is taken at the end of a cycle in
which ``slc_inj_valid`` is high and the ready of its class is high: ``slc_inj_rsp_ready`` for a response
beat (``slc_inj_flit[13:12]`` = 1) and ``slc_inj_ready`` for any other class. A flit that is not taken may
be replaced or withdrawn in the next cycle. A request that waits on the port holds back the beats that the
slice offers after it (*Kratie-NI integration notes*, section Rings).
The block sends the flit as it was taken, except bits 15 and 47, which come from the slot. The slice fills
in all other header fields and sends bit 14 as 0.

The ring is chosen from ``d = (destination - tile_id) mod 64``. Distances 0 to 32 go clockwise and 33 to 63
go counterclockwise. Each ring has a request holding register for classes 0, 2 and 3 and a response holding
register for response beats. A flit taken in a cycle in which its holding register is empty, or sends its
flit, enters that register at once. Otherwise it waits in the skid register of its class, which both rings
share, and the ready of that class is low from the next cycle until the skid register has passed its flit
on. The port holds at most six flits, three of each class.

A held flit leaves in the first empty slot of its ring that it may use, because passed flits always go first.
A response beat may use an empty slot that is marked or not, and a flit of any other class only an unmarked
one. Neither may use an empty slot that another stop has reserved. When both holding registers of a ring can
use the slot, the response beat goes first, unless the request has waited 32 cycles and the slot is unmarked,
so that a steady stream of response beats cannot hold the slice's requests back for good. A flit that enters
its holding register at the end of cycle 0 leaves in cycle 2 if it can use the slot of cycle 2, and otherwise
in the first later slot that it can use. A flit that enters its holding register at the end of cycle *e* has
waited 32 cycles from cycle *e* + 33 on.

A flit that has waited 32 cycles in its holding register asks for a reservation, unless its stop already has
one outstanding on that ring. The stop sets bit 15 on the next passed flit for another tile that leaves on
that ring with bit 15 clear, and, when only the request holding register asks, with bit 47 clear. The ring has
64 stops of three cycles, so the reserved slot is in the output register again exactly 192 cycles after it
left. The reservation is made for the holding register that asked, and when both asked, for each in turn. If
the slot is then empty, that holding register's flit takes it, or the other one's when that register holds
none, and the slot leaves with bit 15 clear. If no flit waits for it, bit 15 is cleared and the slot leaves
empty. If it is still occupied, bit 15 stays set and the stop waits another 192 cycles. A stream of passing
flits therefore delays an injection by at most the reservation's circuits, and never without limit.

A request that has waited 32 cycles in its holding register also starts the park path. From the next cycle
on, the first request for this tile that arrives on that ring in a slot with bit 15 clear and would be
passed on is taken into the ring's park register instead, and the held request leaves in its slot. ``PARK_CW`` and ``PARK_CCW`` count
parked requests, and ``STATUS`` bits 25 and 26 show a full park register. A parked request enters the
anti-starvation buffer ahead of all other requests, but leaves the only free entry to an older recorded
request, or else enters either ring's retry bank ahead of that ring's arrival. When the recorded request
takes the last free entry while a park register stays full, the parked request leaves on that ring in the
recorded request's slot in cycle 3, with bit 14 set, and counts in ``DEFLECT_CW`` or ``DEFLECT_CCW``
(*Kratie-NI specification*, section Escalation and the held entry). Response beats do not start the park
path, since the marked slot carries them when the ring is full of requests.

Tracker slots
-------------

``TRK_SLOTS`` is the number of slice trackers that the block may hold. ``used`` counts slots granted and
not yet released, and the free count is ``F = max(TRK_SLOTS - used, 0)``. The slice raises
``slc_trk_release`` for one cycle per slot that it frees, in any cycle and back to back if need be.

A grant in cycle *t* is counted in ``used`` from cycle *t* + 1. ``slc_trk_release`` is registered, so a
release in cycle *t* is applied in cycle *t* + 1, counted in ``used`` from cycle *t* + 2, and the slot it
frees is first granted in cycle *t* + 2. Admission in cycle *t* uses ``used`` as it stands at the start of
cycle *t* and ``TRK_SLOTS`` and ``RESERVE`` as they stood in cycle *t* - 1. A release applied in a cycle that
begins with ``used`` at 0 is ignored and sets ``ERROR`` bit 0, even when the same cycle grants a slot, and
the error counts as an event of that cycle. ``used`` therefore never goes below 0, and it stays below 64
because a grant needs ``F`` of at least 1.

While a park register is full, arrivals are not granted, and the oldest anti-starvation entry and the retry
heads are granted oldest first.

The grant rules (oldest first, the reserve, tie orders and room in the request port) are given in
*Kratie-NI specification*, section Admission.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave on ``aclk`` with one write and one read in progress at most. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are registers ANDed with the inverse of the synchronized ``aclk``
reset, and all three are high in the first cycle after reset. The valid, ready, data and response signals
follow the AXI4-Lite rules. In particular a valid, once high, stays high with its payload unchanged until
its handshake.

The write address and write data channels are taken independently, at an edge where each one's valid and
ready are both high, in either order or in the same cycle. ``s_axi_awready`` goes low after an address is
taken and ``s_axi_wready`` after data is taken. The register is written at the edge at which the later of
the two is taken, or at the common edge when both come together. ``s_axi_bvalid`` is high from the next
cycle with ``s_axi_bresp`` OKAY (0) or SLVERR (2). ``s_axi_awready`` and ``s_axi_wready`` are high again in
the cycle after the write response is taken.

``s_axi_arready`` is high while no read response waits. A read samples its register at the edge at which
its address is taken, and ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` are valid from the next
cycle. ``s_axi_arready`` is high again in the cycle after the read response is taken. A read of an unmapped
address returns ``s_axi_rdata`` 0 with SLVERR. With ``s_axi_bready`` and ``s_axi_rready`` held high the port
completes a write every two ``aclk`` cycles and, independently, a read every two ``aclk`` cycles.

The registers on ``clk`` are read over a synchronous path. A counter read returns the events of all
``clk`` cycles before the ``aclk`` cycle in which its address was taken. Events in that ``aclk`` cycle show
in the next read, because events are registered once before they are counted. ``ERROR`` follows the same
rule. ``STATUS`` and the level registers return the values held in the ``clk`` cycle that ends at the
sampling edge.

A write to ``ADMIT`` is used by admission from the second ``clk`` cycle after the edge that writes it. A write
of 1 to ``ERROR`` bit 0 that completes at edge *E* clears the bit at the ``clk`` edge one ``clk`` period after
*E*. A release error in the ``clk`` cycle that ends at *E*, or in any later cycle, leaves the bit set, and
earlier errors are cleared.

Resets at the ports
-------------------

``rst_n`` and ``aresetn`` are asynchronous and active low. Any pulse of ``rst_n`` is enough while the clocks
run. ``aresetn`` must stay low across at least four rising edges of ``aclk``; a shorter pulse can leave a
response from before the reset valid after ``aresetn`` rises, or drop an access taken in the cycles after the
rise.
The ``clk`` domain enters reset as soon as ``rst_n`` falls and leaves it at the second rising edge of
``clk`` after ``rst_n`` rises. The ``aclk`` domain enters reset at the second rising edge of ``aclk`` after
``aresetn`` falls, or at the third when ``aresetn`` falls within the set-up time of the first, and leaves it
at the fourth rising edge after ``aresetn`` rises. The first cycle after reset is the cycle that begins at
that edge. The clocks must run while a reset is asserted.

The ready outputs of a domain are low while it is in reset, so no port accepts a transfer while the logic
behind it is in reset. The ``clk`` ports accept none in the cycle in which ``rst_n`` falls. The valid outputs
of the domain are cleared at its first rising edge in reset. A word or beat whose handshake completes at that
edge counts as transferred. In the first cycle after reset all ports of the domain work normally, and a
flit, word or access in that cycle is taken.

When ``rst_n`` falls within the set-up time of a ``clk`` edge, each register of the ``clk`` domain takes its
reset or its next value at that edge, and all take their reset values at the next one. A flit on
``ring_*_out_*`` and a read of a ``clk`` register in the cycle after that edge can therefore show a mix of
the two.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Every buffer, queue, retry bank, anti-starvation entry, holding, skid and park register is emptied,
       ``used`` returns to 0, and ``STATUS``, ``ERROR``, the levels and the counters are reset. The flits
       in the ring stops are dropped, except those already on ``ring_*_out_*`` in the cycle in which
       ``rst_n`` falls, and so are the flits that arrive from that cycle until the reset ends.
       ``slc_trk_release`` is ignored while the reset lasts. ``ADMIT`` keeps its value, and the AXI4-Lite
       port goes on serving reads and writes, with the ``clk`` registers at their reset values. ``STATUS``
       bits 13:8 then read ``TRK_SLOTS``, since ``used`` is 0.
   * - ``aresetn``
     - ``ADMIT`` returns to its reset value and admission uses that value from the second ``clk`` cycle
       after the first ``aclk`` edge in reset. An AXI4-Lite transfer in progress ends without a response,
       whether its address, its data or its response was outstanding. The ring stops, buffers, slice ports,
       ``STATUS``, ``ERROR`` and the counters go on undisturbed.

``tile_id`` must be stable before ``rst_n`` rises and stay stable.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - requests for this tile arrive on both rings in one cycle
     - Both take part in the same admission decision, oldest first, with the clockwise one first on equal
       stamps. Each grant lowers ``F`` for the later ones. Of two refused requests that both want the
       anti-starvation buffer, the older enters it and the other goes to its own retry bank if that has
       room, or else is passed on with bit 14 set.
   * - equal stamps
     - Grants go in the order anti-starvation buffer, clockwise retry head, counterclockwise retry head,
       clockwise arrival, counterclockwise arrival. The request port loads in the same order. Response
       beats go by beat index and then clockwise first.
   * - response beats arrive on both rings in one cycle
     - Each is sunk into its own ring's buffer, or deflected if that buffer is full.
   * - a release applied in the cycle of a grant
     - Both count, and ``used`` changes by the number of grants minus one from the next cycle. The released
       slot is first granted in the next cycle, two cycles after ``slc_trk_release`` was high.
   * - a release with nothing in use
     - Ignored, and ``ERROR`` bit 0 is set.
   * - ``TRK_SLOTS`` lowered below ``used``
     - ``F`` is 0 and nothing is granted until releases bring ``used`` below ``TRK_SLOTS``. Slots already
       granted are kept. No error is raised.
   * - a write to ``ADMIT`` while requests are admitted
     - Grants made before the new value is used stand. The new ``TRK_SLOTS`` and ``RESERVE`` apply from the
       second ``clk`` cycle after the edge that writes ``ADMIT``.
   * - an AXI4-Lite write and read of one register in the same cycle
     - The read returns the value from before the write, because it samples at the edge that writes. A read
       whose address is taken in any later cycle returns the new value.
   * - write address and write data in the same cycle
     - Both are taken at that edge, the register is written at it, and ``s_axi_bvalid`` rises in the next
       cycle.
   * - a counter event in the ``aclk`` cycle in which the counter is read
     - Not in the value read. It is counted and shows in the next read.
   * - a W1C write to ``ERROR`` and a release error close together
     - An error in the ``clk`` cycle that ends at the write's edge or later leaves the bit set. Earlier
       errors are cleared.
   * - a flit of class 2 or 3 for this tile
     - Dropped and counted. A flit of class 2 or 3 for another tile is passed on unchanged.
   * - a response beat that finds no room in its buffer
     - Passed on with bit 14 set and counted in ``DEFLECT_CW`` or ``DEFLECT_CCW``. When it is the oldest
       beat deflected there, a row is held for it, and it is sunk when it comes back.
   * - two beats of one line, the first deflected and the second sunk
     - The second reaches the slice first. The slice places both by transaction id and beat index.
   * - a younger request for the same line as an older one that waits in a retry bank
     - The younger one can be granted on arrival and reach the slice first. The order is free, and a
       sender that needs order waits for the first request's completion.
   * - an injected flit and a passing flit want the same output slot
     - The passing flit leaves and the injected flit waits in its holding register.
   * - a request and a response beat wait on one ring for the same empty slot
     - The response beat leaves, unless the request has waited 32 cycles and the slot is unmarked. A marked
       slot takes only the response beat in any case.
   * - every slot that reaches a waiting injection carries a flit for another tile
     - After 32 cycles the stop reserves one of those slots. It comes back empty 192 cycles after it left,
       or another 192 cycles later for each circuit on which its flit was not sunk, and the waiting flit
       leaves in it.
   * - an empty slot reserved by another stop
     - Passed on empty with bit 15 set, even while a flit waits.
   * - an injection while the holding register of its class and ring is busy
     - The flit is taken into the skid register of its class, whose ready is low from the next cycle. A
       flit of that class for the other ring waits behind it too. Flits of the other class are still
       taken.
   * - an injected flit for this tile's own ``tile_id``
     - Sent clockwise. It travels once round the clockwise ring and is then handled as an arriving flit on
       ``ring_cw_in_*``.
   * - a request that would be passed on while its ring's park register is full
     - Passed on with bit 14 set.
   * - a request that would be parked, in a slot with bit 15 set
     - Passed on with bit 14 set and bit 15 kept. A park would leave the slot empty and reserved for another
       stop, where the waiting request could not go.
   * - a request for this tile while either park register is full
     - Not granted on arrival, whatever ``F``, and placed as a refused request. The oldest anti-starvation
       entry and the retry heads are granted, oldest first, until the parked request has left.
   * - ``rst_n`` alone during traffic
     - As in the table above. The chip must stop ring traffic through the tile first, and the slice's
       trackers must be reset with the same ``rst_n``. The slot bits follow the rules under *Slot bits*.
   * - ``aresetn`` alone during an AXI4-Lite transfer
     - The transfer ends without a response, and the AXI4-Lite master must be reset with it or give up that
       transfer. Core traffic goes on with the reset value of ``ADMIT``.
   * - an access in the first cycle after a reset ends
     - Taken and served normally.

Retry pacing revision
---------------------

The retry pacing revision adds one field and changes no port.

.. list-table:: Register changes in the retry pacing revision
   :header-rows: 1

   * - address
     - name
     - reset
     - change
   * - 0x000
     - ``ID``
     - 0x4B4E_02xx
     - version 0x02
   * - 0x004
     - ``ADMIT``
     - 0x0000_2210
     - bits 13:12 become ``RETRY_THRESHOLD`` (RW, ``aclk``, reset 2), the free slots a retry bank needs
       before its head is granted unless the head is the oldest pending transaction. Values 0 and 1 give
       the base rule of one free slot.

A write of ``RETRY_THRESHOLD`` is used by admission from the second ``clk`` cycle after the edge that writes
it, as the other fields of ``ADMIT`` are. Software tells the revisions apart by the version byte of ``ID``. A
driver for the revision reads, modifies and writes ``ADMIT``, because a whole write of a base value sets
``RETRY_THRESHOLD`` to 0 and turns pacing off. The rule itself is in *Kratie-NI specification*, section Retry
pacing.
