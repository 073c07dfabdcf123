Global-route overflow at the register files
==========================================

Run 11 ended global routing with 103 single-track overflows after the first route (14 on M2, 26 on M4 and 63
on M6) and 99 after the repairs of the stage. All were on horizontal edges, and every one had free tracks
beyond the adjusted capacity, so the detailed router closed them with 0 violations. The plan asks for none.

Cause
-----

The register files block M1 to M4, so M6 is the only horizontal layer over a column. The overflowing edges
sat in two kinds of place:

- over the lone columns at 22.4 and 145.3 um and over the outer macros of the column pairs, which the ring
  wires cross. The ring pins span the whole west and east edges on M4, and about 55% of them lie at the
  heights of the macro rows;
- in the first gcell beside a register file's pin edge (46.2 um beside the clockwise response macros,
  62.7 um at the pin edge of ``u_retry_cw.u_sram_hi``), where the macro's pin wires on M2 and M4 meet the
  wires that cross the column.

A gcell is 0.57 um high and holds 8 or 9 M6 tracks. The 15% reserve for M5 to M7 rounded that down to 6 or 7,
a cut of two tracks, where M6 carries no pins and needs room only for the vias at the ends of its wires.

Variants
--------

Each variant was built from the floorplan on the same netlist with 8 threads, and judged at global route.
Overflow counts single-track edges after the first route and after the repairs of the global-route stage.

.. list-table::
   :header-rows: 1

   * - variant
     - first route
     - after repairs
     - router violations
     - flow slack after routing, setup / hold (ps)
     - outcome
   * - run 11 (M6 reserve 15%)
     - 103
     - 99
     - 0
     - +59.1 / +8.8
     -
   * - M6 reserve 10%
     - 8
     - 19
     - 0
     - +61.9 / +6.5
     - kept (commit d4fcc48)
   * - M6 reserve 10%, M6 straps at 10.8 um
     - 4
     - 6
     - 0
     - +41.5 / +5.9
     - dropped: DR-10 asks for M6 straps at 6 um or less over the macro rows
   * - M6 reserve 10%, M6 straps 0.160 um wide
     - 5
     - 8
     - 18 (cut spacing on V5 and V6, end-of-line spacing on M5, mostly over ``u_retry_cw.u_sram_hi``)
     - not timed
     - dropped
   * - M6 reserve 10%, M4 reserve 15%
     - 5
     - 5
     - 0
     - +61.5 / +3.0
     - dropped: M4 carries the macro and ring pins
   * - M6 reserve 10%, pin-edge strips at 30%
     - 4
     - 6
     - 0
     - +61.7 / +3.9
     - kept (commit 6dbcb58)
   * - both reserves and the strips
     - 6
     - 8
     - 0
     - +36.2 / +4.4
     - dropped

The strips are placement blockages 1.5 um wide along each register file's pin edge, at 30% density, removed
again before detailed placement. ``signoff run --only slack`` on the kept layout passed with +69.2 ps of set-up
slack and +2.4 ps of hold slack. The worst hold path is a scan shift path from ``u_rspbuf_ccw.write_beat[25]``
to ``u_starve.u_age.stamp[4][1]``, across two leaves 38.6 ps apart.

What is left
------------

Six single-track overflows remain after the stage's repairs, on edges that all have free tracks, and the
global router stops its rounds there. The repairs of the stage add some 2,500 hold buffers and 500 others, and
their new wires bring the count from 4 back to 6. The overflow is therefore not closed. Hold slack after
routing fell from +8.8 to +3.9 ps in the flow's figure, because the routes near the strips changed, and is not
repaired after detailed routing.
