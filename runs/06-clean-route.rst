Clean route and the first timing sign-off
=========================================

With the macro backs at the metal spacing, the whole flow ran from the floorplan to the GDS in 5 minutes 36 seconds
on eight threads, and the router closed on a global route 57 tracks over::

    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cell area (um2)
   * - clock tree (7,218 hold buffers)
     - +11.1
     - +10.0
     - 8,068
   * - global route (1,601 more hold buffers)
     - +25.8
     - +9.8
     - 8,231
   * - detailed route, extracted
     - +31.9
     - +7.9
     - 8,231
   * - final, extracted
     - +31.9
     - +8.0
     - 8,231

The sign-off's own timing (``--only slack,electrical,clocks``) passed slack in every mode and corner and failed one
electrical item::

    PASS  slack        39 of 39 items passed, 390 s
    FAIL  electrical   12 of 13 items passed, 388 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The clocks check had not ended after 39 minutes, in a single-threaded pass over the 2,335 ports, and was stopped so
that the fix below could be built; the whole run covers it.

Causes and fixes
----------------

``rst_n`` drives only the two flops of its reset synchronizer. The timing repair after the clock tree took out its
port buffer, which bought no time on a path bounded at one period. The clock tree hook now puts back a buffer on any
input port left without one, beside its pin, and marks every port buffer so that later repairs keep it.

The final report's grid analysis at the slow corner gave a worst drop of 23.8 mV on VDD and 23.2 mV on VSS, 3.8% of
0.63 V. A run of the same flow with the M6 straps at their first width showed that the narrow straps had not bought
the routing they were meant to:

.. list-table::
   :header-rows: 1

   * - M6 straps
     - tracks over
     - router violations
     - worst drop VDD, VSS (mV)
   * - 0.16 um (this run)
     - 57
     - 0
     - 23.8, 23.2
   * - 0.288 um
     - 58
     - 0
     - 19.3, 16.2

The straps went back to 0.288 um. The drop is the flow's estimate, at the slow corner and without the workload's
activity; the sign-off's ``ir`` check is the measure against the 3% limit.
