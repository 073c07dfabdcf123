Crossing band and layer adjustments
===================================

The second run put the clockwise middle register, the counterclockwise middle register and the counterclockwise
injection holding register in an 8 um band, 8 um above the macros, clocked the register files one buffer stage
early, cut the hold margin to 10 ps and set the global-routing adjustments in a hook before global routing: 25% on
M2 to M4 as the platform gives, for the access to cell pins and to the macro and ring pins, and 15% on M5 to M7,
which hold no pins. The placer still reads the platform's 25%. The overflow fell from 1,375 to 118 tracks (168
after the first pass, every overflowing edge with free tracks left)::

    [INFO RSZ-0032] Inserted 6441 hold buffers.
    M2              326339        112258           34.40%             2 /  0 / 40
    M4              399518        218773           54.76%             2 /  0 / 84
    M6              357641        198158           55.41%             1 /  0 / 42
    Total          2514439       1024147           40.73%             5 /  1 / 168
    [INFO RSZ-0032] Inserted 1351 hold buffers.

Cause
-----

The rest of the overflow lay in and just below the band (43% of it on the two ring buses), where 1,056 registers in
8 um of height brought their buses together. Trials on the same floorplan, through the clock tree and global
routing with the new adjustments:

.. list-table::
   :header-rows: 1

   * - trial
     - tracks over
     - setup after global route (ps)
   * - this run, 8 um band
     - 118
     - +43.9
   * - M4 at 20%
     - 87
     - 
   * - M2 at 30%, M3 and M4 at 20%
     - 77
     - 
   * - band 16 um tall, 8 um above the macros
     - 39
     - +26.4
   * - two bands, 6 um for the clockwise middle register and 10 um for the others
     - 48
     - +26.1

Fix
---

The band was made 16 um tall, so that the three buses spread over twice the tracks. Lower adjustments on M4 gained
little and were not taken. Not checked here: detailed routing.
