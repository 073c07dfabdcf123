Kratie-NI integration notes
===========================

Kratie-NI is placed once in each of the chip's 64 tiles. It abuts its L2 home slice along its north edge,
takes the clockwise ring from the tile to its west and the counterclockwise ring from the tile to its east,
and is controlled over AXI4-Lite from the south. It is a flat hard block with the same view in each tile,
and only the strap ``tile_id`` tells the copies apart. The ports and registers are specified in *Kratie-NI
interface*, and the design in *Kratie-NI specification*.

Revisions
---------

Two revisions are delivered, the base stepping and the retry pacing revision. They share the outline, a die
of 176.04 by 117.72 um frozen at the outline of run 13, the pins, the supply grid and the clock trees, so
either revision fits the same place in the tile and the same wiring of the chip. The revision changes the
admission rule for retry heads, adds eight flops and gives a spare field of ``ADMIT`` a meaning
(*Kratie-NI specification*, section Retry pacing).

.. list-table:: Sign-off of the revisions
   :header-rows: 1

   * - revision
     - result
     - record
   * - base stepping
     - SIGNOFF PASS with the release bars, 29 checks, release 1.2 (commit c9d89b5)
     - run 21
   * - retry pacing revision
     - SIGNOFF PASS with the release bars, 30 checks, release 1.2 (commit c9d89b5)
     - run 21

Release 1.2 was built from a clean checkout of its commit with an empty build folder. The revision adds 147
cells to the routed base, removes 23 that the patch leaves without a reader, and moves none of the base's
cells. The figures below are run 21's.

.. list-table:: Register changes between the revisions
   :header-rows: 1

   * - address
     - register
     - base stepping
     - retry pacing revision
   * - 0x000
     - ``ID``
     - 0x4B4E_01xx, version byte 0x01
     - 0x4B4E_02xx, version byte 0x02
   * - 0x004
     - ``ADMIT``
     - reset 0x0000_0210, bits 13:12 spare and read as 0
     - reset 0x0000_2210, bits 13:12 are ``RETRY_THRESHOLD`` (RW, ``aclk``, reset 2)

Software tells the revisions apart by the version byte of ``ID`` (bits 15:8), which no write changes.
``ADMIT`` bits 13:12 do not tell them apart, because software written for the base writes ``ADMIT`` whole,
which sets ``RETRY_THRESHOLD`` to 0 and turns pacing off, and the field then reads 0 on both (*Kratie-NI
design review*, finding DR-30). A driver for the revision reads, modifies and writes ``ADMIT``, or writes 2
into bits 13:12. A write of ``RETRY_THRESHOLD`` acts from the second ``clk`` cycle after the edge that writes
it, and ``aresetn`` alone returns it to 2.

Clocks
------

The block takes two clocks from one source. ``clk`` runs at 900 MHz (1.111 ns). ``aclk`` runs at 450 MHz and
is ``clk`` divided by two outside the block, with the rising edges of the two aligned at the block's pins, so
every ``aclk`` edge is also a ``clk`` edge. The block times the paths between the two clocks as synchronous
paths and has no synchronizer between them. Skew between the ``clk`` and ``aclk`` pins at chip level adds
directly to the skew of those paths, so the chip must bring the rising edges of the two clocks to the block's
pins within 20 ps of each other, in either order. The block's constraints add those 20 ps to the uncertainty
of every path between the two clocks, in both directions (53 ps for set-up and 28 ps for hold, against 33 ps
and 8 ps within one clock), and it is signed off with them. With the 20 ps included, the paths between the
clocks kept +193.8 ps of set-up slack at SS and +47.0 ps of hold slack at FF in the base, and +105.6 ps and
+15.1 ps in the revision, in the flow's report of run 21.

In mode ``shift`` both clocks run at 100 MHz (10 ns) from the tester. The constraints keep the 20 ps between
the clocks in this mode too, so the tester's two clocks must also reach the pins with their rising edges
within 20 ps of each other. The clocks must run while a reset is asserted and for two edges after it is
released.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are asynchronous and active low,
and each is synchronized inside the block. ``rst_n`` takes effect at once and ``aresetn`` at the second
``aclk`` edge after it falls. The ``clk`` domain leaves reset at the second rising edge of ``clk`` after
``rst_n`` rises, and the ``aclk`` domain at the fourth rising edge of ``aclk`` after ``aresetn`` rises. Any
pulse of ``rst_n`` is enough while the clocks run. ``aresetn`` must stay low across at least four rising
edges of ``aclk``; a shorter pulse can leave a response from before the reset valid after ``aresetn`` rises, or
drop an access taken in the cycles after the rise. The release is bounded by one period of its clock from the
pin. The assertion is not timed, because the ``aclk`` domain samples it through two more flops, and a ``clk``
control flop that takes its next value at the first edge in reset is reset at the next one.

At power-up both resets are asserted together with the clocks running, ``tile_id`` is set before ``rst_n``
rises, and the two resets of a tile can be released in either order. The tiles' ``rst_n`` can rise in any
order. Each stop clears bit 15 in reset and on every slot in the circuit after it, so no reservation of
unknown origin is left, and tile 0 clears bit 47 on every slot but its own marked one in the circuit after it
marks, so each ring ends with one marked slot (section Rings).

``rst_n`` alone must be preceded by these steps, in this order:

#. Stop all injection into both rings and let the rings drain, until no stop holds a flit waiting to be
   injected. The block drops the flits it holds and those that arrive until the reset ends, including flits
   for other tiles, because the ring has no backpressure.
#. Reset the slice's trackers with the same ``rst_n``. The block returns its count of slots in use to 0, and a
   slice that kept its trackers would receive grants beyond its tracker count.
#. Restart ring traffic from the first cycle after the reset ends.

The reset can be of any length, and tile 0 can be reset alone in the same way. A mark passes a stop in reset,
except a stray one that tile 0 clears at its first edge in reset. A reservation that the tile made before the
reset is cleared in its first circuit after it, and a reservation of another stop that loses bit 15 there is
set again by its owner (*Kratie-NI design review*, finding DR-36).

``aresetn`` alone ends any AXI4-Lite transfer in progress without a response, so the AXI4-Lite master must
be reset with it or must give up the transfer. ``ADMIT`` returns to its reset value, ``TRK_SLOTS`` 16 and
``RESERVE`` 2 (and ``RETRY_THRESHOLD`` 2 in the retry pacing revision), and the core goes on with those
values, so software rewrites ``ADMIT`` after such a reset. The counters, ``STATUS`` and ``ERROR`` are not
affected.

Rings
-----

All 64 tiles of a ring must be Kratie-NI stops, each three cycles deep, with no register between one stop's
output pins and the next stop's input pins, because the slot reservation counts on a circuit of exactly 192
cycles. The stop of tile 0 marks one slot on each ring as a response slot after its reset (*Kratie-NI
interface*, section Ring ports), so the chip must have a tile 0, and every stop must pass bits 15 and 47 of
empty slots on unchanged.

A stop in reset sends bit 15 of every slot as 0 and passes bit 47 on, except that tile 0 still clears bit 47
at its first edge in reset while its window after a mark (below) is open. A stop also clears bit 15 on every
slot that arrives while it is in reset and in the first 190 cycles after it, counting the first cycle after
reset as 1, but its own new reservation. A stop whose reserved slot comes back occupied
without bit 15 sets it again. After tile 0 marks a slot, it clears bit 47 on every other slot for 191 cycles,
until its own marked slot is back. A ring without a marked slot would still pass traffic, but a ring full of
requests could then hold back the slices' responses (*Kratie-NI design review*, finding DR-17). A marked slot is reserved only for a response beat, and when the beat leaves in another slot first, the
marked slot comes back empty with bit 47 set and bit 15 clear (DR-33).

The slice must take response beats without waiting for its own injections. Both classes share
``slc_inj_valid`` and ``slc_inj_flit``, so a request that waits for ``slc_inj_ready`` holds back the beats
that the slice offers after it, and with them the tracker releases that the ring needs. With both rings full
of requests for the tile, every store full and ``F`` at 0, a slice that keeps its request on the port until
it is taken, as valid/ready allows, releases no tracker and no line leaves (DR-37, open).

The tile strap
--------------

``tile_id[5:0]`` gives the tile's position on the rings, 0 to 63, and no two tiles may share one.
It is tied at chip level and must be stable from power-up, before ``rst_n`` rises, and never change. The
block bounds its paths from ``tile_id`` to one ``clk`` period and gives them no hold check, so a change of
``tile_id`` during operation is not supported.

Ports, budgets and loads
------------------------

Every port is registered inside the block, and no path runs from an input to an output. The budgets below
are what the block leaves outside it, counted from the mean clock arrival at the block's registers. Inside
the block each of these paths is a buffer and a short wire to the port register, and the hand-off Liberty
gives their real delays, from which the chip's wires can be budgeted.

.. list-table:: Port budgets and loads
   :header-rows: 1

   * - ports
     - clock
     - outside the block, in and out
     - least outside delay
     - load the outputs are signed off with
     - driver the inputs are signed off with
   * - ``ring_*``
     - ``clk``
     - 600 ps
     - 0 ps
     - 8 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``slc_*``
     - ``clk``
     - 390 ps
     - 0 ps
     - 4 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``s_axi_*``
     - ``aclk``
     - 890 ps
     - 0 ps
     - 4 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chain 11 on ``aclk``)
     - 40% of the 10 ns shift period
     - 0 ps
     - 4 fF
     - ``BUFx2_ASAP7_75t_R``

The ring budget covers the wire from the next tile's stop, a tile away. A longer ring wire, or a load above
8 fF, needs a repeater outside the block. The slice ports assume an abutted slice, whose pins meet the
block's pins across the north edge. With a least outside delay of 0 ps, an input may change as early as the
mean clock arrival at the block's registers, and an output changes no earlier than that arrival. Port
registers stayed within 17.5 ps of their clock's mean arrival at SS and 9.8 ps at FF in the base in run 21,
and within 17.3 ps at SS and 9.7 ps at FF in the revision, against the 30 ps that the budgets allow.

Pins
----

Every signal pin lies on the die edge, on M4 on the west and east edges and on M5 on the north and south
edges. Pins of a group are spread evenly over the tracks of their stretch of edge, at the pitches of
*Kratie-NI specification*, section Pins, and the LEF gives the position of each pin. Both revisions have the
same pins in the same places.

.. list-table:: Pin order
   :header-rows: 1

   * - edge
     - layer
     - order
     - stretch
   * - west
     - M4
     - from south to north: ``ring_ccw_out_flit[351]``, ``ring_cw_in_flit[351]``, ``ring_ccw_out_flit[350]``,
       ``ring_cw_in_flit[350]`` and so on to ``ring_cw_in_flit[0]``, then ``ring_ccw_out_valid`` and
       ``ring_cw_in_valid``
     - the whole edge but 2 um at each end
   * - east
     - M4
     - ``ring_ccw_in_*`` at the heights of the matching ``ring_ccw_out_*`` pins, and ``ring_cw_out_*`` at the
       heights of the matching ``ring_cw_in_*`` pins
     - as west
   * - north
     - M5
     - from west to east: ``slc_req_valid``, ``slc_req_ready``, ``slc_req_data[0]`` to ``[127]``,
       ``slc_trk_release``
     - 2 um from the west corner to 37 um west of the middle
   * - north
     - M5
     - ``slc_rsp_valid``, ``slc_rsp_ready``, ``slc_rsp_side[0]`` to ``[31]``, ``slc_rsp_data[0]`` to ``[287]``
     - within 36 um of the middle
   * - north
     - M5
     - ``slc_inj_valid``, ``slc_inj_ready``, ``slc_inj_rsp_ready``, ``slc_inj_flit[0]`` to ``[351]``
     - 37 um east of the middle to 2 um from the east corner
   * - south
     - M5
     - from west to east: ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - 10 to 40 um from the west corner
   * - south
     - M5
     - ``tile_id[0]`` to ``[5]``, ``rst_n``
     - 42 to 52 um from the west corner
   * - south
     - M5
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0]`` to ``[11]``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_wdata[0]`` to ``[31]``, ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_bvalid``,
       ``s_axi_bready``, ``s_axi_bresp[0]`` and ``[1]``
     - 32 to 2 um west of the middle
   * - south
     - M5
     - ``clk``, ``aclk``
     - within 1 um of the middle
   * - south
     - M5
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[0]`` to ``[11]``, ``s_axi_rvalid``,
       ``s_axi_rready``, ``s_axi_rdata[0]`` to ``[31]``, ``s_axi_rresp[0]`` and ``[1]``
     - 2 to 30 um east of the middle
   * - south
     - M5
     - ``aresetn``, ``scan_en``
     - 32 to 36 um east of the middle
   * - south
     - M5
     - ``scan_in[6]`` to ``[11]``, ``scan_out[6]`` to ``[11]``
     - 40 to 10 um from the east corner

The clockwise ring enters on the west edge and leaves on the east edge, and the counterclockwise ring does
the reverse. Each ring pin on the east edge is at the height of the matching pin on the west edge, so the
blocks of neighbouring tiles line up bit for bit when they are placed side by side in the same orientation,
with the valid bits and the headers at the north end. The slice's pins must match the block's north pins in
order and position.

Supply
------

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 1.6 um wide at a 10.8 um pitch over the whole
block, and the chip's grid connects to them on M9. Signals inside the block use M1 to M7, and M8 and M9 carry
the block's power, so the chip routes no signals over the block.

The block is signed off for a static drop of at most 3% of the supply on each rail, measured from ideal
sources at its M9 straps, at the power of its workload run and with 1.5 mW for each 64x64 macro and 2.5 mW
for each 128x64 macro. The drop in the chip's grid down to those straps adds to the block's drop. Run 21
measured 1.24% on ``VSS`` and 1.14% on ``VDD`` at 129.64 mW in the base, and the same at 129.66 mW in the
retry pacing revision. Within a chip budget of 3% from the chip's sources to the cells, the chip's grid must
therefore keep its own drop down to the block's straps within 1.76% of the supply on ``VSS`` and 1.86% on
``VDD``, about 12 mV and 13 mV at 0.7 V.

Scan
----

The block has 12 scan chains. Chains 0 to 10 hold the ``clk`` flops and chain 11 holds the ``aclk`` flops,
so ``scan_in[11]`` and ``scan_out[11]`` are timed on ``aclk``. Every flop except the four reset synchronizer
flops is on a chain, and the clock gates are open while ``scan_en`` is 1.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - ports
     - pins
   * - 0 to 5
     - ``clk``
     - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - west end of the south edge
   * - 6 to 10
     - ``clk``
     - ``scan_in[6]`` to ``[10]``, ``scan_out[6]`` to ``[10]``
     - east end of the south edge
   * - 11
     - ``aclk``
     - ``scan_in[11]``, ``scan_out[11]``
     - east end of the south edge

In run 21 the base's ``clk`` chains held 1,179 or 1,180 flops each and chain 11 held 71. The retry pacing
revision puts its four new ``aclk`` flops on chain 11 and its four new ``clk`` flops on chains 1 (two), 2 and 3,
each just ahead of a register of the admission unit, and its 12 chains held 13,053 flops. The scan flops have only
an inverted output, so a chain can invert between its input and its output. The chain order, lengths and
inversion follow from the netlist, and ``make check-scan`` lists them for a build and shifts a pattern through
every chain.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - resets
   * - ``func``
     - 0
     - ``clk`` 900 MHz, ``aclk`` 450 MHz
     - normal operation
   * - ``shift``
     - 1
     - both 100 MHz
     - both held high

Only these two modes are signed off. The capture cycle of a test pattern is not, so at-speed capture is not
supported without further timing at chip level. ``scan_en`` must be held at 0 in functional operation.

Hand-off views
--------------

Both revisions are handed off, each with the views below. ``make handoff`` builds the base stepping's views
from its final layout into ``build/handoff``, and ``make eco-handoff`` builds the retry pacing revision's
views into ``build/handoff-eco``. Each then reads its views back with ``make check-handoff``, which fails on
a missing or unreadable view. The revision keeps the base's outline, pins and grid, so its LEF equals the
base's, while its netlists, SPEF, Liberty models and SDCs are its own.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``kratie_ni.gds``
     - the full layout, with the kit's cells merged in and the register-file macros as empty cells
   * - netlist
     - ``kratie_ni.v``
     - the final Verilog netlist with scan stitched, without supply pins and without fillers and taps
   * - netlist with supply pins
     - ``kratie_ni_power.v``
     - the same instances with ``VDD`` and ``VSS`` on every cell and macro, and as ports of the block
   * - DEF
     - ``kratie_ni.def``
     - the final placement and routing
   * - LEF
     - ``kratie_ni.lef``
     - outline and pins, with the whole outline blocked on M1 to M9 and the M9 supply straps as the ``VDD`` and
       ``VSS`` pins, so the chip connects to the block on M9 only
   * - SDC
     - ``kratie_ni_func.sdc``, ``kratie_ni_shift.sdc``
     - the constraints of each mode as the block was signed off, for this layout
   * - Liberty
     - ``kratie_ni_slow.lib``, ``kratie_ni_typ.lib``, ``kratie_ni_fast.lib``
     - timing of each port at the slow, typical and fast corners
   * - SPEF
     - ``kratie_ni_slow.spef``, ``kratie_ni_typ.spef``, ``kratie_ni_fast.spef``
     - parasitics of the final layout, extracted once for each corner with the kit's one set of rules, so the
       three are the same

The block's constraints are one file for both modes. The sign-off configuration declares the modes ``func``
and ``shift`` with that file and names the mode when it reads it, and the file then sets the clocks, holds
``scan_en`` at 0 or 1, and in ``shift`` holds both resets inactive. Read without a mode, as the layout flow
reads it, it sets the ``func`` clocks and leaves ``scan_en`` free. The hand-off reads it once for each mode on
the final layout with the parasitics of all three corners and writes the result out. Each mode's SDC
therefore holds plain commands with propagated clocks, and counts the port delays from the clock pin of a
register near the mean clock arrival at every corner, named as the reference pin. It needs no script of the
sign-off command, and it applies to the netlist of its own revision read as the top design, since the
reference pins can differ between the revisions.

``check-handoff`` reads the GDS with KLayout and compares its outline and placed cells with the DEF. It reads
the LEF and each Liberty model in one session and times each corner's model in a small top. It links each
netlist with the kit's LEFs and compares its cells and ports with the DEF, checks every supply pin of the
netlist with supply pins on ``VDD`` or ``VSS``, and reads the netlist without supply pins with the SPEF of
each corner and each mode's SDC, failing on any warning of those reads and on a loaded net without
parasitics.

Timing models
-------------

The Liberty models describe the block at its pins and have these limits.

- They hold the arcs at the ports only. Every port is registered, so no path inside the block crosses its
  edge, and the chip relies on the block's sign-off for the paths inside.
- Each is written in a session that loads only its own corner's libraries, from the block's constraints
  without their driving cell, so that the chip's drivers count once. Those constraints use the ``func``
  clocks and leave ``scan_en`` free, so each model holds the functional and the scan arcs. The typical model
  takes the kit's TT cells.
- The register files have a typical view only, at every corner. The slow and fast figures that rest on them,
  inside the block, use that view with a 10% derate and are estimates. The register files do not lie on the
  ports' paths, so the arcs of the models do not rest on them.
- A chip timing run that reads the block's netlist and SPEF in place of its model must load, at each corner,
  the kit's cell libraries of that corner and the register files' typical views
  (``fakeregfile_64x64.lib`` and ``fakeregfile_128x64.lib`` of the kit's ASAP7 platform), with the mode's
  SDC, whose ``set_timing_derate`` lines give those views their 10% derate. Its figures that rest on the
  register files are estimates too.
- The register files' Liberty views have no supply pins. A tool that takes supply pins from Liberty finds
  none on the register files, where the LEFs and the netlist with supply pins have them.

What the block does not do
--------------------------

- The ring has no backpressure. The block never stalls a ring, and a flit that reaches it while its
  ``clk`` domain is in reset is lost.
- The 32 check bits of each payload are stored and forwarded but never checked or generated. Checking is left
  to the flit's receiver.
- Injected flits are sent as the slice gives them. The block does not check or fill in their source, stamp,
  class or deflected bit.
- The block relies on the chip to keep all pending stamps within one arc of fewer than 32768 ticks, and it
  cannot bound on its own how long a request waits, since that depends on the slice's tracker releases and on
  ``TRK_SLOTS``. Outside the arc three pending stamps can rank in a circle (*Kratie-NI specification*, section
  Stamps outside one arc). The base then grants nothing at one free slot and one request more than
  ``TRK_SLOTS`` at two, so the slice receives a request for which it has no tracker, and three request queue
  heads in a circle make the request port deliver words of zeros until a reset of ``clk``. The revision with
  ``RETRY_THRESHOLD`` of 2 or more grants the anti-starvation entry first instead and never grants more than
  the free slots in such a circle when no request arrives. The order among anti-starvation entries whose
  stamps rank in a circle is neither specified nor tested.
- Response beats are delivered oldest first between the two rings, but a deflected beat can arrive after
  younger beats of its line, so the slice must place beats by transaction id and beat index.
- The slice must take response beats without waiting for its own injections, because the park path frees
  ring slots for requests only.
- There is no interrupt output. Software polls ``ERROR`` and the counters.
- ``tile_id`` cannot change during operation, and the block has no power gating or retention.
- The block shows no status of its injection holding registers, so the chip cannot read from the block that
  the rings have drained before a reset of one tile.
- The register files have no layout of their own in the kit, so their cells in the GDS are empty, and the
  chip's merge must supply them.

Open points
-----------

These points stand open in the README or in *Kratie-NI design review*, and each can matter to the chip.

- The least hold slack at sign-off is +5.9 ps in the base and +6.0 ps in the revision, at SS, on the path
  from ``u_admit.oldest_source[1]`` to the scan input of ``u_inject.ccw_park_data[23]`` (+7.3 and +7.6 ps at
  FF), although the repair on the routed database aims at 10 ps. A chip timing run that reads the block flat,
  with the chip's own clock arrivals, may find less.
- The block's limit is the whole 3% of static drop at its straps. The share left to the chip in section
  Supply follows from run 21's measured drop, and a later layout may take more of that limit.
- A slice that keeps an offered request on ``slc_inj_*`` until it is taken can stop the loop of beats and
  releases (section Rings, DR-37). While ``F`` is 0 the block frees a slot for the slice's flits only by
  storing a request for this tile, and its stores are finite, so no change within the present ports mends
  it. A fix needs a response injection channel of its own or a bound on the requests that the slice offers
  while it owes beats, which is the customer's decision.
- The protocol models bound the injection waits on rings of three stops. The bounds for the 64-stop ring,
  about 991 cycles for a request and 735 for a response beat, are argued from the models' traces and not
  checked.
- No counterexample variant of the pipeline model shows what a paced head's kept slot changes. This concerns
  verification and changes nothing at the pins.
