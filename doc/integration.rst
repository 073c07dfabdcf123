Kratie-NI integration notes
===========================

Kratie-NI is placed once in each of the chip's 64 tiles. It abuts its L2 home slice along its north edge,
takes the clockwise ring from the tile to its west and the counterclockwise ring from the tile to its east,
and is controlled over AXI4-Lite from the south. It is a flat hard block with the same view in each tile,
and only the strap ``tile_id`` tells the copies apart. The ports and registers are specified in *Kratie-NI
interface*, and the design in *Kratie-NI specification*.

Clocks
------

The block takes two clocks. ``clk`` runs at 900 MHz (1.111 ns). ``aclk`` runs at 450 MHz and is ``clk``
divided by two outside the block, with the rising edges of the two aligned at the block's pins, so every
``aclk`` edge is also a ``clk`` edge. The block times the paths between the two clocks as synchronous paths
and has no synchronizer between them. Skew between the ``clk`` and ``aclk`` pins at chip level adds directly
to the skew of those paths, so the chip must bring the rising edges of the two clocks to the block's pins
within 20 ps of each other, in either order. The block's constraints add those 20 ps to the uncertainty of
every path between the two clocks, in both directions (53 ps for set-up and 28 ps for hold, against 33 ps and
8 ps within one clock), and it is signed off with them.

In mode ``shift`` both clocks run at 100 MHz from the tester. The clocks must run while a reset is asserted
and for two edges after it is released.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are asynchronous and active low,
and each is synchronized inside the block. Assertion takes effect at once, and the domain leaves reset at the
second rising edge of its clock after its reset input rises. Any pulse length is enough while the clock
runs. The release is bounded by one period of its clock from the pin, and the assertion needs no timing.

At power-up both resets are asserted together, ``tile_id`` is set before ``rst_n`` rises, and the two resets
can be released in either order.

``rst_n`` alone must be preceded by these steps, in this order:

#. Stop all injection into both rings and let the rings drain, so that no flit passes through the tile while
   its ring stops are in reset. The block drops the flits it holds and those that arrive until the reset ends,
   including flits for other tiles, because the ring has no backpressure.
#. Reset the slice's trackers with the same ``rst_n``. The block returns its count of slots in use to 0, and a
   slice that kept its trackers would receive grants beyond its tracker count.
#. Assert ``rst_n`` for at least 192 ``clk`` cycles, so that every slot passes the stop while it is in reset
   and no reservation of the tile is left on the ring. Reset tile 0 within the same period, so that its stops
   mark new slots when it leaves reset.
#. Restart ring traffic from the first cycle after both resets end.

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

A stop in reset sends bits 15 and 47 of every slot as 0. A reset of one tile alone therefore removes the
marks from both rings once it lasts a circuit, and a shorter one can leave a slot that the tile had reserved
empty and reserved for good. An unmarked ring still passes traffic, but a ring full of requests can then hold
back the slices' responses (*Kratie-NI design review*, finding DR-17). The steps below avoid both.

The slice must take response beats without waiting for its own injections, and it must present a response
beat on ``slc_inj_*`` whenever it has one and ``slc_inj_rsp_ready`` is high, even while a request of its own
waits for ``slc_inj_ready``. A slice that holds a request on the port until it is taken can block its own
responses, and with them the tracker releases that the ring needs.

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
mean clock arrival at the block's registers, and an output changes no earlier than that arrival.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - ``ring_cw_in_*``, ``ring_ccw_out_*``
   * - east
     - M4
     - ``ring_ccw_in_*``, ``ring_cw_out_*``
   * - north
     - M5
     - ``slc_req_*``, ``slc_trk_release``, ``slc_rsp_*``, ``slc_inj_*``
   * - south
     - M5
     - ``s_axi_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``tile_id``, ``scan_en``, ``scan_in``,
       ``scan_out``

The clockwise ring enters on the west edge and leaves on the east edge, and the counterclockwise ring does
the reverse. Each ring pin on the east edge is at the height of the matching pin on the west edge, so the
blocks of neighbouring tiles line up bit for bit when they are placed side by side in the same orientation.
The LEF gives the position of each pin. The slice's pins must match the block's north pins in order and
position.

Supply
------

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 1.6 um wide at a 10.8 um pitch over the whole
block, and the chip's grid connects to them on M9. Signals inside the block use M1 to M7, and M8 and M9 carry
the block's power, so the chip routes no signals over the block.

The block is signed off for a static drop of at most 3% of the supply on each rail, measured from ideal
sources at its M9 straps, at the power of its workload run and with 1.5 mW for each 64x64 macro and 2.5 mW
for each 128x64 macro. The drop in the chip's grid down to those straps adds to the block's drop, so the
chip must hold its own share of the chip's budget on top of it. The block's power under the workload is in
its sign-off report.

Scan
----

The block has 12 scan chains. Chains 0 to 10 hold the ``clk`` flops and chain 11 holds the ``aclk`` flops,
so ``scan_in[11]`` and ``scan_out[11]`` are timed on ``aclk``. Every flop except the four reset synchronizer
flops is on a chain, and the clock gates are open while ``scan_en`` is 1.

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
supported without further timing at chip level. The chain order and lengths come with the netlist.
``scan_en`` must be held at 0 in functional operation.

Hand-off views
--------------

Both revisions are handed off, the base stepping and the retry pacing revision, each with the views below.
``make handoff`` builds the base stepping's views from a clean checkout into ``build/handoff``, and
``make check-handoff`` reads them back. ``make eco-handoff`` builds the retry pacing revision's views into
``build/handoff-eco`` and reads them back the same way. The revision keeps the base's outline, pins and
grid, so its LEF equals the base's, and its Liberty differs only in the timing of the ports.

.. list-table:: Views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full layout, with the kit's cells merged in and the register-file macros as empty cells
   * - LEF
     - outline and pins, with the whole outline blocked on M1 to M9 and the M9 supply straps as the VDD and
       VSS pins, so the chip connects to the block on M9 only
   * - Liberty
     - timing of each port at the slow, typical and fast corners, each written in a session that loads its
       own corner's libraries alone, from the block's constraints without their driving cell, so that the
       chip's drivers count once
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the final layout, extracted once for each corner with the kit's one set of rules
   * - SDC
     - the block's constraints as the views were timed, ``scan_en`` left free, without the driving cell.
       They count port delays from the mean clock arrival at the port registers through the sign-off
       command's SDC helper, which the chip's timing run must also load

Timing that rests on the register-file macros uses their typical view with a 10% derate, so those figures
are estimates.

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
  ``TRK_SLOTS``. Outside the arc the block can grant one request more than ``TRK_SLOTS`` and can stop its
  request port with words of zeros until a reset (*Kratie-NI specification*, section Stamps outside one arc).
- Response beats are delivered oldest first between the two rings, but a deflected beat can arrive after
  younger beats of its line, so the slice must place beats by transaction id and beat index.
- The slice must take response beats without waiting for its own injections, because the park path frees
  ring slots for requests only.
- There is no interrupt output. Software polls ``ERROR`` and the counters.
- ``tile_id`` cannot change during operation, and the block has no power gating or retention.
