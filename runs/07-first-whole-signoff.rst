First whole sign-off run
========================

The layout of run 7 (the flow of commit aaa9d6b, final DEF written at the end of the route and fill stages)
was given to ``signoff run signoff/kratie_ni.toml`` whole. The function checks passed as in CI (bench 16 of
16, lines and branches 100%, mutants 30 of 30 and 19 of 20 in control logic). The layout steps that had
finished when this record was written gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routing (router's checker, opens, shorts)
     - no violation listed in ``routing/violations.txt``
   * - grid
     - every shape of VDD and VSS connected
   * - ir, at the workload's power, typical corner
     - worst drop 9.08 mV on VDD (1.30%) and 10.1 mV on VSS (1.44%), against 3%
   * - drc, 41 windows
     - 29,151 markers, of which two rules are beyond a stock block's: ``V6.S.1-2-3`` (771) and ``M7.W.2`` (72)

The two DRC rules sit in the grid's via stacks from M6 to M9. Every M8 strap lies over an M6 strap of its own
net, so each crossing stacks V6, M7 and V7 cuts. The stack's V6 cuts are placed at the router's default pitch,
34 nm apart against the deck's 45 nm, and the M7 landing pads of the stack are 0.26 um by 1.58 um, which breaks
the M7 width rule::

    V6.S.1-2-3 ...
    M7.W.2 77.352 28.61 78.928 28.87
    M7.W.2 69.752 31.31 71.328 31.57

The fix is a wider cut pitch on the M6 to M7 connection of the stack (the closing notes of the sign-off
command give ``-cut_pitch {0.34 0.08}``) and M7 pads of legal width. It needs a rebuild from the floorplan and
was not made in this session.

The clocks check, a single-threaded audit of every port register, was still running when this record was
written, as it had been for 39 minutes on run 6, so the run's verdict, the power figure and LVS are not known
here.
