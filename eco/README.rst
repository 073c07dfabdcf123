Retry pacing revision
=====================

The retry pacing revision is kept as patches against the frozen base, and ``rtl/`` and ``tb/`` hold the base
only. ``eco/rtl.patch`` changes ``csr``, ``admission`` and the wiring in ``kratie_ni``, and ``eco/tb.patch``
changes the testbench and its reference model. The rule is in *Kratie-NI specification*, section Retry pacing,
and the register change in *Kratie-NI interface*, section Retry pacing revision.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-src``
     - copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` to ``build/eco/src`` and applies every
       ``eco/*.patch`` in name order. It fails when a patch does not apply.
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
