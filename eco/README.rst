Retry pacing revision
=====================

The retry pacing revision is kept as patches against the frozen base, and ``rtl/`` and ``tb/`` hold the base
only. ``eco/rtl.patch`` changes ``csr``, ``admission`` and the wiring in ``kratie_ni``, and ``eco/tb.patch``
changes the testbench, its reference model and the run list of ``design.json``, so that the revision's
sign-off runs the directed test ``pacing`` too. The rule is in *Kratie-NI specification*, section Retry pacing,
and the register change in *Kratie-NI interface*, section Retry pacing revision.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-src``
     - copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` to ``build/eco/src`` and applies every
       ``eco/*.patch`` in name order. It fails when a patch does not apply.
   * - ``make eco-synth``, ``eco-guide``, ``eco-patch``, ``eco-layout``
     - synthesize the revised RTL, synthesize the guide copies, find the netlist patch, and apply it to the
       routed base (below). Each is redone only when its inputs' content changes.
   * - ``make eco-equiv``
     - proves the revision's routed netlist equal to the revised RTL.
   * - ``make eco-clock-wires``
     - compares the wiring of every clock net in the base's and the revision's final DEF (section Layout) and
       writes ``build/eco/checks/clock_wires.txt``.
   * - ``make eco-signoff``
     - checks that ``signoff/kratie_ni_eco.frozen.toml`` matches the build, runs ``eco-clock-wires``, the
       sign-off command on ``signoff/kratie_ni_eco.toml``, the project's own checks on the revision's netlists
       and layout (in ``build/eco/checks``), and ``eco-equiv``. ``make signoff`` runs it after the base.
   * - ``make eco-frozen``
     - writes ``signoff/kratie_ni_eco.frozen.toml`` from the patch and its layout, for review.
   * - ``make eco-bench``
     - runs the ``bench`` target of the patched ``tb/bench.mk`` inside ``build/eco/src``, with its own run
       list, and writes the logs to ``build/eco/bench``. It fails when ``eco/tb.patch`` is missing or leaves
       the testbench unchanged, because the base testbench expects the base rule and register values.

Grant rule
----------

A retry head is granted when it is eligible and, at its place in the grant walk, ``f >= 1`` if ``T`` is
below 2 or the registered oldest source names its bank, and ``f >= T`` otherwise. As in the base, ``f`` is
``F`` less the eligible pending candidates ahead of the head and the arrivals granted ahead of it. Every
other grant keeps the base logic, so a paced head still counts as ahead of the candidates after it and its
slot stays free.

The base builds each bank's slot flags ``F >= 1 + p``, ``2 + p`` and ``3 + p`` from the pending count ``p``,
and picks one of them with the late count of arrivals granted ahead. The revision forms the same three flags
for ``f >= 2`` and ``f >= 3`` (``retry_*_two_free``, ``retry_*_three_free``) and selects one set with the
copy of ``T`` and the oldest source, both flops, so the arrival count still makes the last pick. The largest
flag needed is ``F >= 7``, with ``T`` = 3 and four candidates ahead.

.. list-table:: Changed signals
   :header-rows: 1

   * - signal
     - block
     - change
   * - ``retry_threshold[1:0]``
     - ``csr``
     - new ``aclk`` register, ``ADMIT`` bits 13:12, reset 2, written with byte strobe 1 and read back
   * - ``held_data[11:10]``
     - ``csr``
     - bits 13:12 of write data taken before its address
   * - ``read_word``
     - ``csr``
     - ``ID`` version byte 0x02, ``ADMIT`` bits 13:12
   * - ``cfg_retry_threshold[1:0]``
     - ``csr``, ``admission``, ``kratie_ni``
     - new port and wire
   * - ``retry_threshold[1:0]``
     - ``admission``
     - ``clk`` copy of ``cfg_retry_threshold`` without reset, so a write acts from the second ``clk`` cycle
       after the edge that writes it, as ``TRK_SLOTS`` and ``RESERVE`` do
   * - ``free_ge[7:6]``
     - ``admission``
     - new flags ``F >= 6`` and ``F >= 7``, formed like ``free_ge[5:1]``
   * - ``retry_*_paced_slots``
     - ``admission``
     - slot flags of each bank after the threshold select
   * - ``grant_retry_cw``, ``grant_retry_ccw``
     - ``admission``
     - picked from the paced slot flags

Size
----

.. list-table:: New flops
   :header-rows: 1

   * - flops
     - clock
     - block
   * - ``retry_threshold[1:0]``
     - ``aclk``
     - ``csr``
   * - ``held_data[11:10]``
     - ``aclk``
     - ``csr``
   * - ``retry_threshold[1:0]``
     - ``clk``
     - ``admission``
   * - ``free_ge[7:6]``
     - ``clk``
     - ``admission``

The revision adds eight flops. A generic synthesis of the two blocks to simple gates, as an estimate only,
gives 47 more cells in ``admission`` (5,335 to 5,382) and 12 more in ``csr`` (1,578 to 1,590), about 51 gates
besides the flops.

Netlist patch
-------------

No tool computes a functional patch, so ``eco/netlist_patch.py`` finds one by simulation and
``eco/cone_check.py`` proves it. The finder reads three flat netlists: the base's routed netlist and two guide
syntheses (``make eco-guide``) of the base and revised RTL. The base keeps the two retry grants as nets of their
own: the last term of each grant is the kept module ``retry_grant``, and the slot flags, the counts ahead of the
heads, the one-hot count of grants and the flags ``F >= k`` for each count are kept wires (run 14 is the reason).
In the revision's guide (``eco/guide.py``) each grant is the choice between the base module's grant, where the
head is exempt, and a second instance of the module on the paced flags, and the select and the paced grant are
kept wires. The choice equals the revised expression in every state. The admission unit's own readers take
each grant back from the kept top wire through an input port, as the base's readers take it from the kept
module. Without that, synthesis built the choice from its terms into 58 of the unit's endpoints on run 18's
base, and the patch copied their cones (498 cells against 131).

Every register output, port and macro output takes 65,536 values drawn from its name, so that all netlists see
the same values, and every net gets the signature of its values. Random draws almost never make two 16-bit
stamps equal or hold a grant back, so a quarter of the draws give every bus bit the value of its index modulo
16, half of them hold ``T`` at 2 or 3 with no bank the oldest, and the counterexamples in ``eco/patterns`` are
drawn too. The patch is made in these steps, with the counts of release 1.2's base (run 21):

1. The nets of the routed netlist whose signature equals a base grant or its inverse are the grant nets (49).
   The two that are not driven by a buffer or inverter of another, the kept module's outputs, get an AO22
   between their driver and their loads, which chooses the driver where the head is exempt and the copied
   paced grant elsewhere. The paced grant's copy reads the kept terms by their signatures (46 cells for both).
2. With every grant net of both netlists set to the same free value, no endpoint reads the grants through
   terms of its own logic. Four endpoints still differ from the revised guide, the control registers' read
   data for the ``ID`` version and ``ADMIT`` bits 13:12, and take a copy of their revised cone (38 cells).
3. The eight new registers become scan flops of the same drive, with the gates of their revised cones (50
   cells with the two input buffers below). Each takes the scan enable of a register of its unit and
   clock, and enters that register's scan chain just ahead of it. Its clock leaf is chosen once it is placed
   (section Layout). The two write data bits that
   the base left unread get input buffers.
4. Cells that drive nothing once the patch is in place are removed (23).

The finder then compares the patched netlist with the revised guide and with the revised RTL's own synthesis
at all 16,560 endpoints, and writes the patch as OpenROAD Tcl (``build/eco/patch/patch.tcl``), the patched
netlist and the list of endpoints that a grant or a new register reaches. ``make eco-cones`` proves each of
those endpoints' cones (1,443) equal to the revised synthesis's with Yosys's SAT solver, in eight groups. A
group that fails leaves its counterexample in ``build/eco/cones/patterns``; copied to ``eco/patterns``, it
becomes a draw of the next patch. The patch adds 134 cells, 8 of them flops.

Layout
------

``eco/layout.tcl`` reads the base's final database, removes the filler cells and starts an incremental global
route, so that the router follows every change of the netlist. It applies the patch, lifting the dont_touch
marks of the kept nets while it does, and puts each new cell at the middle of the placed cells that it connects
to, leaving clock, scan enable and scan input pins out (an interposed gate stays at the grant net's driver). New
cells whose neighbours are all new wait for a later pass, and three more passes move each to the middle of its
neighbours' new places. The base keeps three rooms at half density beside the grant drivers, the free-slot flag
registers and the control registers for these cells.

Every base cell is locked, whatever its status, through each placement and each repair. Run 14 locked them only
around detailed placement, and its repairs on the global routes moved 1,977 of them: a repair places the cells
that it adds or resizes itself and pushes unlocked neighbours aside, whether they are dont_touch or not (22
moved in ``repair_design``, 722 in the set-up repair and 1,252 in the hold repair). The repairs here size and
buffer only the patch's own cells and nets, with every other cell and net marked dont_touch and no cell moves:
slew and load, set-up with a 40 ps aim on the placement's estimate, hold to zero except on paths from ``aclk``
to ``clk``, which get 20 ps more, and set-up once more by sizing alone. The hold repair uses the kit's delay
cells, which the flow bars to ease routing, because the new paths from ``aclk`` to the ``clk`` copy of ``T``
need about 150 ps of hold delay, which took 24 buffers and takes 12 delay cells. Base cells keep their size, so
a base net that the patch loads beyond the slew limit gives the patch's loads a buffer of their own, at the
net's driver (four nets). The repairs and these buffers add 15 cells.

Once placed, each new register takes the clock leaf of the same clock source and polarity (the port or clock
gate above the tree's buffers and inverters) whose nearest register stands closest to it, fewer loads first on
a tie. Run 16 left each on its scan sibling's leaf, and the ``clk`` copy of ``T``, 94 um from every other
register of that leaf, broke the clock slew limit at TT (62.6 ps against 60).

Only the signal nets whose pins changed lose their wires. The global router routes them again incrementally,
with M6 over the register files closed to them, because the base's wires take every M6 track there that the
straps leave while the global router still counts room in each gcell. The detailed router follows in up to
three calls, and the stage stops with an error if violations remain.

The clock nets keep the base's wiring. They are the nets marked CLOCK, the nets on a clock pin of a register,
macro or clock gate, and every net above them through buffers, inverters and clock gates. Their wires are
marked fixed through every router call, so that the router neither moves nor routes them, and restored to
routed afterwards. The new registers' clock pins join their leaves only after the other nets are routed,
because an incremental global route of a leaf whose pins changed takes parts of its wires off. Each leaf that
gains registers is then routed on from its own wires, with every other clock net still fixed.

``make eco-clock-wires`` (``eco/clock_wires.py``) reads both final DEF files and compares every clock net's
wires, vias and patches, with their layers and coordinates. It fails on any difference, on a clock net that the
revision lacks or adds, and on a line of the nets or components that it cannot read. A net that gains clock
pins of new registers passes only if it keeps every element of its base wiring, and the wiring that it gains is
listed. A base wire that a new branch splits in two counts as kept where the pieces cover it on the same layer
and track.

A report in ``build/eco/layout/changes.txt`` compares every base cell's place and orientation with the routed
base after each step: none moves. Filler cells come back, and the flow variant ``eco`` writes the final
database, netlist, parasitics and GDS (``build/eco/final``).
