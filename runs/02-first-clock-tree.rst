First clock tree and global route
=================================

The first run past placement used the 48-entry anti-starvation buffer (37,553 synthesized cells, 11,596 scan
flops), the outline derived from that synthesis (169.7 x 113.1 um core at 56%) and the ring registers in their edge
columns. The M6 grid straps were narrowed from 0.288 to 0.16 um to give the ring buses more of M6 (run 6 took that
back). The register files' clock pins were taken off the clock net before the tree and hung on the register tree
after it. Timing met, but global routing did not, so detailed routing was not started::

    [INFO CTS-0901]  Latency 322.5 - 335.0 ps, skew 12.5 ps, largest slew at a register 45.5 ps
    [INFO RSZ-0032] Inserted 9011 hold buffers.
    M6    315389   203286   64.46%   2 / 0 / 1135
    Total 2371699  965719   40.72%   7 / 4 / 1739

Cause
-----

With the output registers in the edge columns, three 352-bit buses must still cross the block: the clockwise ring
from the input register in the west to the output register in the east, and the counterclockwise middle register and
injection holding register, both placed in the east, to the output register in the west. All three crossed at the
height of their registers, over the macro rows on M6. Sorting the overflow over the west macro pair by driver and load
gave the counterclockwise ring 16%, the clockwise ring 12% and the clockwise response buffer 27%.

The 9,011 hold buffers came from two places. Every input port has a minimum delay of 0 from the registers' mean clock
arrival, so with 5% derates on the clock paths an input register at the mean already misses hold by about 11 ps at
the fast corner (1,066 endpoints before repair). The register files need 50 ps of hold, and their write registers
sit on the same leaves (905 endpoints).

Fix
---

The three crossing registers were given a band across the north of the block, above the macros, where M2, M4 and M6
are free, and the register files were clocked one buffer stage ahead of the flops around them. Each was tried on the
same placement and netlist, through the clock tree and global routing:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - tracks over at 25%
   * - this run (edge columns only)
     - 9,011
     - 1,375
   * - band for the counterclockwise middle and holding registers, 60 um in the north west
     - 8,775
     - 515
   * - band for all three, 8 um tall, on the macros' top edge
     - 9,793
     - 328
   * - band for all three, 8 um tall, 8 um above the macros
     - 9,535
     - 301
   * - band for all three, 14 um tall, 3 um above the macros
     - 9,984
     - 357
   * - 8 um band, hold margin 0 ps instead of 15 ps
     - 8,500
     - 357
   * - 8 um band, register files one stage early
     - 6,955
     - 307
   * - 8 um band, register files two stages early
     - 6,743
     - 285

The hold margin hardly changes the count, since the misses are far larger than the margin. One stage of early clock
on the register files saved a quarter of the hold buffers, and a second stage little more, so one stage was kept.
Freeing the kit's delay cells for hold repair changed nothing. The trees of ``clk`` and ``aclk`` were left at their
own latencies (322 and 114 ps), so the few synchronous paths from ``aclk`` to ``clk`` take hold buffers. Not checked
here: detailed routing.
