Kratie-NI interface
===================

Kratie-NI is verified at its pins. This manual gives every port and register, the cycle timing seen at the
ports, and the outcome wherever two requests can meet on one resource. The block's internal structure is in
the specification.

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
     - spare, sent as zero
   * - 31:16
     - age stamp
   * - 43:32
     - transaction id
   * - 45:44
     - beat index
   * - 46
     - last beat
   * - 47
     - spare, sent as zero
   * - 63:48
     - request opcode and attributes

A request word is 128 bits: bits 63:0 are the header and bits 127:64 are payload bits 63:0. A response beat
is the 288-bit payload with a 32-bit sideband, which is header bits 47:16. Sideband bits 15:0 are
therefore the beat's age stamp, bits 27:16 its transaction id, bits 29:28 its beat index and bit 30 its
last-beat flag.

Stamp ``a`` is older than stamp ``b`` when ``(b - a) mod 65536`` lies in ``[1, 32768)``. Senders keep
every pending stamp within 32768 ticks of the others.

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
     - the block takes the injected flit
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
     - scan chain inputs and outputs; ``scan_out`` is 0 in the RTL and is connected when the chains are stitched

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
     - 0x0000_1000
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
``ERROR`` and the levels are also cleared by ``rst_n``. Registers marked ``aclk`` are cleared by
``aresetn`` alone.
