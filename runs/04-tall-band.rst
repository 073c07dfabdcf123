Tall crossing band
==================

The third run, on the RTL of commit 21294c2, placed the crossing registers in a 16 um band. Timing met through global
routing, and 39 tracks of overflow were left on single gcell edges (53 after the first pass), all with free tracks.
The router's estimate put the tightest area at (25.1, 50.2) to (27.4, 52.4) um, at 111% of what detailed routing
can fill::

    [INFO CTS-0901]  Latency 319.7 - 329.4 ps, skew 9.7 ps, largest slew at a register 37.8 ps
    [INFO RSZ-0032] Inserted 7569 hold buffers.
    M2     326434   119655   36.66%   1 / 0 / 5
    M4     399518   222940   55.80%   1 / 0 / 13
    M6     357641   203540   56.91%   1 / 0 / 34

Cause
-----

What is left lies in the west half: 34 tracks on M6 over the outer macro column and the west pair, 13 on M4 and 5 on
M2. Most edges are over by one track, and several sit on the gcell beside a macro's pin edge, where M6 keeps three
tracks. The nets are mostly the clockwise response buffer's own (22%) and its write data from the clockwise input
register (10%): the placer fills the west strip with the buffer's prefetch registers, whose macros face the channel
on the other side of the outer column.

No decision within the floorplan removed it. Each trial below ran from placement (or from this run's clock tree, for
the adjustments) to global routing:

.. list-table::
   :header-rows: 1

   * - trial
     - tracks over
     - of the die over 100% of what detailed routing fills
   * - this run
     - 39
     - 3.4%
   * - strips beside the macros capped at 30% density during global placement
     - 42
     - 3.7%
   * - the same at 45%
     - 47
     - 5.0%
   * - channels capped at 40% and 50% during global placement
     - 55
     - 3.9%
   * - placement density 0.58, 0.66 (0.62 in this run)
     - 46, 64
     - 2.6%, 3.7%
   * - band 5 um tall, 14 um above the macros
     - 74
     - 2.7%
   * - counterclockwise output register in the band as well
     - 35
     - 3.2%
   * - timing left out of global routing, or 100 rounds of rerouting
     - 42, 39
     - 3.6%, 3.4%
   * - M5 to M7 at 12%, 10%, 5%
     - 28, 10, 11
     - 4.2%, 7.1%, 6.9%

Lower adjustments only move the overflow into areas that the router's own estimate puts over what detailed routing
can fill, and even 5% leaves single edges over at the macros' pin edges. An M6 grid strap of one track, which would
have given M6 another 6%, cannot be built (PDN-0179).

Decision
--------

This global route, 39 tracks over on single edges with free tracks, was taken to detailed routing, with the
adjustments of 25% on M2 to M4 and 15% on M5 to M7. The detailed router's violation count is the judge of it.
