Trial global route of the placed design
=======================================

The placed design of the first layout commit (32,800 cells, 32-entry age matrix, 10,566 scan flops) was routed
globally with the platform's layer adjustment of 25% on M2 to M7. It overflowed, with M6 the fullest layer::

    M4     365387   191724   52.47%   2 / 0 / 311
    M6     277592   170175   61.30%   2 / 0 / 1265
    Total 2165478   836873   38.65%   6 / 3 / 1908

The router's own estimate put the tightest area at (74.1, 25.1) to (76.4, 27.4) um, at 109% of what detailed
routing can fill.

Cause
-----

The congestion map puts almost all of the overflow over the two abutted macro pairs in the west and the centre,
where M1 to M4 are obstructed and M6 is the only horizontal layer, and none in the channels. Sorting the nets of
the overflowing gcells by the registers that drive and load them (through buffers) gave, over the centre pair: the
counterclockwise output register to the west pins 19%, the clockwise input register to the clockwise middle
register 16%, the clockwise response buffer's own nets 16% and the clockwise input register to that buffer 10%.

The placer had put the counterclockwise output register and the clockwise middle register in the east, next to the
injection port that feeds both output registers. Both 352-bit buses then ran across the block at the height of
their pins, and two thirds of the pins lie beside the macro rows, so about 400 ring wires and the response buffers'
read buses shared M6 over the macros.

Fix
---

The ring stops' input registers and the other ring's output registers are held in a 5 um column along their pins'
edge, as the floorplan asks (``flow/ring_registers.tcl``). Each setting was placed with three seeds of global
placement and routed at the platform's adjustment, on the same netlist:

.. list-table::
   :header-rows: 1

   * - placement
     - seed 1
     - seed 2
     - seed 3
   * - placer alone (tracks over)
     - 1,906
     - 2,108
     - 1,855
   * - ring registers in the edge columns
     - 470
     - 461
     - 330
   * - setup slack after placement with columns (ps)
     - +18.6
     - +51.1
     - +51.5

The columns cut the overflow by three quarters in every draw, and the rest still lay over the macros. Not checked
here: timing after the clock tree, which the later runs report.
