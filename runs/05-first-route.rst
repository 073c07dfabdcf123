First detailed route
====================

The tall-band global route (39 tracks over) was routed in detail, filled and streamed. The router closed every
overflow of the global route and stopped with 18 violations after five rounds::

    [INFO DRT-0199]   Number of violations = 5725.
    [INFO DRT-0199]   Number of violations = 385.
    [INFO DRT-0199]   Number of violations = 18.

Cause
-----

All 18 are metal spacing on M1, M2 and M3 between the backs of abutted macros, six pairs on three layers, each a
strip 10 nm wide and as tall as the macros::

    srcs: inst:u_rspbuf_cw.u_sram_1.u_macro inst:u_rspbuf_cw.u_sram_2.u_macro
    bbox = (52.2080, 6.4800) - (52.2180, 34.4800) on Layer M1

The register files' obstructions cover their whole 8.36 um width on M1 to M3, and 8.36 um is no whole number of
0.054 um sites. The macro script put each column on the site grid by rounding up, which left 10 nm between abutted
backs, under the 18 nm spacing of those layers.

Fix
---

Abutted backs now keep the 18 nm metal spacing, which the site grid rounds up to 64 nm (``flow/macros.tcl``), and the
floorplan check accepts a back gap from 18 nm up to one site more. No row fits in the gap, so the rows beside the
macros stay as long as before.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - next run
   * - back gap between abutted macros
     - 10 nm
     - 64 nm
   * - router violations
     - 18
     - 0
   * - setup slack after routing, slow corner (ps)
     - +31.1
     - +31.9
   * - hold slack after routing, fast corner (ps)
     - +7.8
     - +7.9
