First SIGNOFF PASS
==================

The RTL and scripts of commit dc2ac77 were rebuilt from an empty build folder on a newly installed machine with
``make final`` (5 minutes 11 seconds from synthesis to GDS), and ``signoff run signoff/kratie_ni.toml -j 6`` was
run on the result whole, comparing its figures with ``runs/signoff.csv`` from run 9. It took 78 minutes, of which
the single-threaded port audit of the clocks, constrained and sdc checks took 51 while other work shared the
machine. Every check passed::

    PASS  crossings    5 of 5 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  slack        39 of 39 items passed, 586 s
    PASS  routing      6 of 6 items passed, 1277 s
    PASS  bench        16 of 16 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 1647 s
    PASS  mutants      2 of 2 items passed, 1757 s
    PASS  clocks       16 of 16 items passed, 4662 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kratie_ni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuild repeated run 8 exactly: 37,537 synthesized cells, 55,633 placed, setup +52.6 ps at SS, hold +6.8 ps
at FF, port-register skew 15.7 ps, clock skew 39 ps, IR drop 1.25% and power 128.9 mW, each equal to run 9's
figures. The flow therefore repeats from committed files at a fixed thread count.

This pass covers the design as it stood before the second reading of the plan (DR-17 to DR-22). The project's
own checks were not all run on this layout: ``check-skew`` still failed on it as in run 8 (38.4 ps at FF against
30 ps), and the DR-7 reserve stayed below 150 ps on 11 register groups. The RTL changes that followed call for
a new layout and another whole run.
