Kratie-NI design review
=======================

Before design work began, the plan was checked against the requirements by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every finding was shown with a failing case, and the plan was
fixed as stated. A later change to the architecture is checked the same way.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-1
     - serious
     - Grants went in source order. With ``F`` = 1 after each release, the oldest anti-starvation entry
       (stamp 400) took the slot ahead of an older retry head (stamp 100), and as the buffer kept refilling
       the head waited without bound.
     - Slots are granted oldest first across pending transactions and arrivals. An arrival older than every
       pending transaction needs only ``F`` >= 1.
     - ``+test=oldest`` (one slot released every four cycles, mixed stamps), message model (grant order),
       ``+test=model_cex``
   * - DR-2
     - serious
     - The registered oldest pending value still named entries granted in the cycle and missed requests
       refused in it, so an arrival (stamp 80) used the reserve ahead of a refused older request (stamp 50).
       With nothing pending the rule was undefined.
     - The oldest is registered from the state the cycle leaves behind. A request refused into an empty
       retry bank goes straight into its head flops. With nothing pending each arrival counts as older.
     - pipeline model, ``+test=oldest`` (two arrivals with one free slot, then a release),
       ``+test=model_cex``
   * - DR-3
     - serious
     - The anti-starvation buffer admitted first come. With the retry banks and the buffer full, a deflected
       oldest request returned every 192 cycles on the parity where ``F`` = 0, found the buffer refilled by
       younger retry overflow, and starved until its stamp compared as young.
     - The oldest deflected request is recorded and the next free entry is held for it. Retry overflow enters
       only while no entry is held. Of two requests for the buffer the older enters.
     - message model (bounded deflections of the oldest request), ``+test=starve``, ``+test=model_cex``
   * - DR-4
     - serious
     - A ring full of deflected requests for the tile left no free slot, so the slice could not inject the
       responses that release its trackers. ``F`` stayed 0 and all cores stopped.
     - A holding register that has waited 32 cycles makes its stop park the next request for the tile that
       would be passed on, and inject into that slot. A parked request has first claim on the
       anti-starvation buffer's write port and then on a retry bank with room (DR-34).
     - message model (deadlock freedom with the full ring), ``+test=fullring``, ``+test=model_cex``
       (including a full park register)
   * - DR-5
     - serious
     - A ``clk`` reset alone in mid-traffic dropped passing flits of other tiles, and returned ``used`` to 0
       while the slice still held 16 trackers. Sixteen extra grants followed and later releases drove
       ``used`` negative.
     - The specification states which flits ``rst_n`` alone drops, and the chip stops ring traffic through
       the tile first. ``used`` stays at 0 and a release with nothing in use sets an error bit. The slice's
       trackers share ``rst_n``.
     - ``+test=clk_reset``
   * - DR-6
     - serious
     - With retry pacing and ``F`` = 1, the registered oldest source still named a bank in the cycle after it
       started a read, so that bank read its next head ahead of an older head in the other bank.
     - A bank that has just started a read was masked in the registered oldest value until its new head was
       in its flops. DR-21 replaced the mask: the next request waits in flops and replaces a granted head at
       once, so the registered oldest source always names the bank's current head.
     - pipeline model (variant ``dr6_no_mask``), ``+test=model_cex``, ``+test=oldest`` of the retry pacing
       revision (threshold 2, ``F`` = 1, stamps interleaved across both banks)
   * - DR-7
     - serious
     - The retry grant lowers ``F`` for the arrivals after it, so the pacing threshold sits ahead of arrival
       admission, the write enables, the middle-register select and ``used``, where only the retry read
       enable had a timing reserve.
     - The thermometer flags of ``F`` are registered, so the threshold selects among them. The base design
       keeps 150 ps of set-up slack at SS on each cycle-1 endpoint that the retry grant reaches.
     - routed timing report of those endpoints, with their slack against 150 ps, in each run record, sign-off
       of the retry pacing revision
   * - DR-8
     - serious
     - Channels of 13 um and the strips beside the macros left row segments under 14 um, which get no well
       taps from the flow, so placement failed the 30 um tap rule.
     - Channels of 16 um, backs of the inner columns abutted, and every row segment beside a macro at least
       14 um long or tapped by a step of the project's own.
     - continuous integration floorplan check, ``signoff run --early`` on the placed design (tap rule),
       sign-off placement check
   * - DR-9
     - serious
     - The area was sized from 25,000 to 32,000 cells. The planned flops alone take 2,700 um2, and 48,000
       cells need a core near 20,900 um2, so a core of 151 by 101 um would start near 77%.
     - The first outline is sized from 48,000 cells, a core near 175 by 117 um, and is derived again from the
       first synthesis.
     - first synthesis cell and area report, utilization script, sign-off size check
   * - DR-10
     - minor
     - Sparse M5 straps can miss a macro, whose supply pins are M4 stripes, and one 0.12 um strap per macro
       drops 7 to 21 mV against a limit of 21 mV.
     - Each macro gets M5 strap pairs at 2 um pitch or less, with M6 straps at 6 um or less over the macro
       rows. Channels and strips get straps of their own.
     - sign-off grid, macros and ir checks
   * - DR-11
     - minor
     - A response buffer with two prefetched beats and a registered read enable delivers two beats in three
       cycles from one buffer alone.
     - Three prefetched beats per buffer.
     - ``+test=workload`` (``FIGURE rsp_beats_per_kcycle`` from one ring and from both), sign-off goal of
       1000
   * - DR-12
     - minor
     - Equal stamps had no computable order between the buffers or between the anti-starvation buffer and
       the retry heads, and the last beat of a line could go first.
     - Fixed tie orders. Requests go anti-starvation buffer, clockwise head, counterclockwise head,
       clockwise arrival, counterclockwise arrival. Beats go by beat index, then clockwise first.
     - ``+test=oldest`` (equal stamps on both rings), message model
   * - DR-13
     - minor
     - A ready output still high at the edge where the synchronized reset takes effect lets a transfer be
       accepted and then cleared.
     - Each ready output is its register ANDed with the inverse of the synchronized reset.
     - ``+test=clk_reset`` and ``+test=aclk_reset`` (valid held high across the reset edge)
   * - DR-14
     - minor
     - Event counters on ``aclk`` miss ``clk``-rate pulses.
     - The counters run on ``clk`` and are read over the synchronous path.
     - ``+test=csr`` (drops on both rings in one cycle and in consecutive cycles)
   * - DR-15
     - minor
     - Two deflected requests arrive in one cycle. The anti-starvation buffer took one, and the other was
       deflected again although its retry bank was empty.
     - The buffer takes the older, and the other goes to its retry bank if that has room.
     - ``+test=starve`` (simultaneous deflected arrivals), message model
   * - DR-16
     - serious
     - Found by the message model after the plan was fixed. With a park register full, the release that
       follows the injected response went to an older retry head, so no anti-starvation entry freed for the
       parked request. The next response waited 32 cycles, could not park, and with the buffer and retry
       bank full and ``F`` at 0 nothing moved.
     - While a park register is full, slots go only to the oldest anti-starvation entry (the park drain
       rule, the one exception to oldest-first order).
     - message model ``messages_park`` (and ``park_full`` without the rule), ``+test=model_cex``
       (``cex_park_full_deadlock``)
   * - DR-17
     - serious
     - Both rings full of requests for this tile, every store full, and the slice owing a two-beat line.
       Beat 0 parks a request and leaves, another tile refills the slot, and beat 1 finds the park register
       still full. Each tracker release frees one entry but needs two parked requests, so the ring locks up.
     - One marked slot on each ring, made by tile 0, carries only response beats. The injection port has a
       response holding register per ring and its own skid register and ready, so waiting requests never
       block response beats. Response beats no longer start the park path.
     - ``+test=line_escape``, message model with two-beat lines (and its variant without the mark)
   * - DR-18
     - serious
     - A beat deflected from a full response buffer returns every 192 cycles. With both rings bringing a beat
       each cycle and the port draining one, a row frees every second cycle, so the beat can keep returning
       to a full buffer while younger beats take the rows. Its line's later beat reaches the slice first.
     - Each buffer records its oldest deflected beat and holds the next free row for it. Beats of a line may
       reach the slice in any order, placed by transaction id and beat index.
     - ``+test=rsp_hold``
   * - DR-19
     - serious
     - A stream of flits for a tile further on fills every slot that reaches a waiting injection. The park
       path waits for a request for this tile that never comes, so the injection and all after it wait for
       as long as the stream lasts.
     - After 32 cycles the stop reserves a passing slot in bit 15. Once its flit is sunk, no other stop fills
       it, and it returns empty to the reserving stop after exactly 192 cycles.
     - ``+test=reserve``, ring model (and its variant without the reservation)
   * - DR-20
     - serious
     - ``clk`` and ``aclk`` enter on separate pins from a divider outside the block. With the ``aclk`` edge
       25 ps early at its pin, a path from ``aclk`` to ``clk`` that closed hold with 0 ps of slack fails by
       17 ps on the chip, and block sign-off with aligned pins does not see it.
     - The integration notes bound the pin skew to 20 ps, and paths between the two clocks carry 20 ps more
       uncertainty in both directions (53 ps set-up, 28 ps hold).
     - ``signoff run`` timing of the paths between ``clk`` and ``aclk`` at both corners, with the
       constraints' added uncertainty
   * - DR-21
     - serious
     - With ``RESERVE`` 1 and 100 old requests in one retry bank, the bank was masked for the cycle after each
       read started, so an arrival counted as older than every pending transaction and took the last slot,
       or with no slot was escalated to the anti-starvation buffer, while 99 older requests waited.
     - Each retry bank keeps its next request in flops, which replaces a granted head at once, so no bank is
       ever masked.
     - ``+test=retry_mask``, pipeline model (and its variant with the masked bank)
   * - DR-22
     - minor
     - A write refused behind 20 retry requests and a younger read of the same line granted on arrival reach
       the slice in the wrong order, and the plan did not say whether requests keep their order.
     - Request order is free, also from one source to one line, and a sender that needs order waits for
       the first request's completion.
     - ``+test=overtake``

DR-17 to DR-22 were found by a second reading of the plan against the requirements, after the RTL was
written, and were fixed in the specification, the RTL and the testbench as stated.

The park drain rule and the injection port's skid register were added after the first review. The park drain
rule was checked only by the protocol models, and the skid register only by the testbench. Neither has had a
separate review.

Retry pacing revision
---------------------

The plan of the retry pacing revision was read against the requirements in the same way before its RTL was
written. The plan was then fixed as the table states. The revision's RTL and testbench are patches in
``eco/``, and the testbench's ``pacing`` test, run by ``make eco-bench``, covers DR-23 to DR-25 and DR-28 to
DR-32 and the data-before-address write of DR-26. The chain and scan checks of DR-26 and the reserve report of
DR-27 wait for the revision's layout, and the sign-off command's mutants have not run on the revision.

.. list-table:: Findings on the retry pacing revision
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-23
     - serious
     - ``T`` = 2, ``TRK_SLOTS`` 2, ``RESERVE`` 1, ``F`` = 2. The oldest pending transaction is the
       counterclockwise head and is granted at ``f`` = 2, the clockwise head is paced at ``f`` = 1, and the
       oldest anti-starvation entry is younger than both. The pipeline model, whose free count drops only on
       a grant, grants the entry, and the RTL, in which every eligible head ahead counts as granted, refuses
       it. The plan does not say which is meant.
     - A head refused only by the threshold lowers ``f`` for the candidates after it, so its slot stays free
       for the oldest pending transaction. Only the two retry grant terms change, and their new select uses
       registered inputs. The pipeline model is changed to match and gets a variant with ``RESERVE`` 0.
     - directed pacing cases with an entry, an arrival and a full request queue, pipeline model
   * - DR-24
     - minor
     - A write of 0x0000_0210 takes ``T`` from 2 to 0. Selecting among registered flags with the ``aclk``
       register itself, the grant follows the new ``T`` in the first ``clk`` cycle after the write, where the
       interface promises the second, as for ``TRK_SLOTS`` and ``RESERVE``.
     - ``T`` acts from the second ``clk`` cycle, through a ``clk`` copy of its two bits.
     - a write of ``T`` at a known edge with ``F`` = 1 and the oldest transaction's queue full, and
       ``aresetn`` alone
   * - DR-25
     - minor
     - Four candidates granted ahead of a head with ``T`` = 3 need ``F`` >= 7, and the base registers flags
       up to ``F`` >= 5. A compare on the unregistered count instead sees a new ``TRK_SLOTS`` one cycle before
       the other flags do (``used`` 14, ``TRK_SLOTS`` from 16 to 63), so the flags stop being a thermometer.
     - Register ``F`` >= 6 and ``F`` >= 7 like the other flags, as two ``clk`` flops.
     - ``TRK_SLOTS`` >= 7, ``T`` = 3, five candidates, ``F`` swept from 3 to 8
   * - DR-26
     - minor
     - An ``ADMIT`` write whose data arrives before its address loses bits 13:12, because the slave holds
       only the bits of the base's fields. The plan's new flops are all ``aclk`` flops on chain 11, but the
       flags of DR-25 and a copy for DR-24 are ``clk`` flops, and the floorplan check fails a ``clk`` flop on
       chain 11.
     - Two more held write-data bits. The ``clk`` flops go on the admission unit's ``clk`` leaf and its
       chain, so the revision adds eight flops.
     - an AXI4-Lite write with data before address, the chain check and scan shift on the revision's layout
   * - DR-27
     - minor
     - The plan's list of cycle-1 endpoints that the retry grant reaches names the arrival grants, which the
       base RTL's retry grants do not reach, and leaves out the registered oldest source, the age-order flags
       between sources, the park path's flags and the counters' event flags, which they do reach (synthesis
       lists 1,431 endpoints in 59 groups in the present base).
     - The list follows the fanout of the retry grants, which synthesis lists and the flow holds. A paced
       head keeps its slot (DR-23), so the arrival grants stay off the new path.
     - the flow's reserve report of the revision, timing of the arrival grant endpoints
   * - DR-28
     - minor
     - ``T`` = 2, ``TRK_SLOTS`` 16, ``used`` 14, one release per cycle. The clockwise bank holds a head with
       stamp 1000 and the oldest live request, stamp 10, behind it, and the counterclockwise bank holds 128
       requests with stamps 100 to 227. Each cycle the counterclockwise head is granted at ``f`` = 2 and the
       clockwise head is paced at ``f`` = 1, so the request with stamp 10 waits about 128 cycles, where the
       base takes 2. The wait is bounded, because every slot goes to a request older than the paced head.
     - The plan states the bound and the cost, and that with ``TRK_SLOTS`` below ``T`` the retry banks drain
       only as the oldest transaction.
     - this case, with a bound on the wait of the oldest request
   * - DR-29
     - minor
     - Even with the slot kept free, a younger arrival passes a paced head when ``T`` = 3, ``RESERVE`` 0 and
       ``f`` = 2 at the head, and a younger anti-starvation entry passes it when ``T`` = 3, ``f`` = 2 and the
       oldest transaction has no room.
     - The plan lists both as exceptions to age order.
     - both as directed cases
   * - DR-30
     - minor
     - Software written for the base writes ``ADMIT`` whole (0x0000_0210 after ``aresetn``), which sets ``T``
       to 0 and turns pacing off, and bits 13:12 then read 0 on both revisions, so reading ``ADMIT`` no
       longer tells them apart.
     - Drivers read, modify and write ``ADMIT``, or write 2 into bits 13:12, and the revision reports itself
       in the ``ID`` register's version byte.
     - the control register test with byte strobes, a whole write and ``aresetn`` alone
   * - DR-31
     - minor
     - The rule paces a retry-bank read, but a read starts only when the head is granted and rows are ready.
       A bank that holds only its head reads nothing, so the wording allows a grant that the interface
       forbids.
     - The rule is worded on the grant.
     - pacing with banks holding one and two requests
   * - DR-32
     - minor
     - The planned pacing check (``T`` = 2, ``F`` = 1, interleaved stamps) grants the older head with and
       without pacing, so removing the pacing term passes it.
     - The test covers ``T`` = 0, 1, 2 and 3, ``F`` = 2 with the oldest transaction granted ahead, ``F`` = 1
       with its queue full, and the exempt head at ``f`` = 1.
     - the revision's pacing test and its mutants

No fault was found in the registered oldest source when the head it names is granted or replaced in the same
cycle, or in the interplay with the park path and the held anti-starvation entry. The delay of letting a
younger candidate take a paced head's slot, and whether the new ``T`` wires route cleanly through the middle
channels, were not worked out.

Slot marks, reservations, resets and the injection port
-------------------------------------------------------

A reading of the specification against the requirements, after the RTL was frozen, worked cases through the slot
marks, the reservations, the holding and skid registers, the park path and the park drain rule. It found five
serious faults. Each was then run on the RTL as a directed test of the testbench. A test that fails on the RTL
stays in the bench as a listed miss (``make bench-misses``), kept out of the run list of continuous integration
and sign-off until its fix is in the RTL.

.. list-table:: Findings on the slot marks, reservations, resets and the injection port
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-33
     - serious
     - Only the response holding register asks, so the stop reserves the marked slot for it. The beat leaves in an
       empty unmarked slot before the reservation comes back, and a request then waits in the request holding
       register. The specification gave the returning slot to "the other register's" flit, a request in a marked
       slot, which brings back the deadlock of DR-17. The same holds when both registers ask with the turn the
       request's and the next slot that can be reserved is marked.
     - Specification only. The RTL lets a request take only an unmarked slot, and reserves a marked slot for the
       response holding register alone without passing the turn on. The returning marked slot leaves empty with
       bit 47 set and bit 15 clear. Section Injection, reservations and the park path now says so.
     - ``+test=marked_reserve`` (both cases), passes. It fails with the marked-slot term taken out of the
       request's take.
   * - DR-34
     - serious
     - The ring parks once after each drain of its park register, and a parked request takes any free entry, the
       held one included. With releases once every 64 cycles, the entry that each release frees goes to the
       parked request in the cycle it frees, and the recorded oldest request, which returns in a phase where
       ``F`` is 0, is deflected on every circuit.
     - Fixed in the RTL and the specification (sections Admission and Escalation and the held entry) by the
       park rule of finding 13 of *Protocol model results*, which fixes DR-34 and DR-35 together. A parked
       request leaves the only free entry to a recorded request unless it is strictly older, and otherwise
       enters its own or the other ring's retry bank when one has room. When the recorded request takes the
       last free entry while a park register stays full, the parked request leaves in its slot with bit 14
       set. The rule proposed first, a parked request taking the held entry only when older than the recorded
       request, deadlocks the message model (variant ``dr34_rule_deadlock``, finding 10).
     - ``+test=park_takes_held``, which fails on the RTL without the fix (the oldest request is deflected twice
       with entries freed since its previous deflection, where the bound is once) and passes with it, the
       message model at its default rule, and its counterexample variant ``dr34_park_takes_held`` for the old
       rule
   * - DR-35
     - serious
     - In the load of DR-34 the park register is full in every cycle in which ``F`` is 1, so the park drain rule
       gives every release to the anti-starvation buffer, and a retry head that has become the oldest pending
       transaction is never granted.
     - Fixed in the RTL and the specification by the rule given under DR-34. While a park register is full,
       arrivals wait and the oldest entry and both retry heads are granted oldest first. A ring parking again
       only after a grant by the walk without the park drain rule deadlocks the message model (variant
       ``dr35_rule_deadlock``, finding 11), and so does the rule with only the parked ring's head granted
       (variant ``park_drain_own_head``).
     - ``+test=park_starves_retry``, which fails on the RTL without the fix (after the retry head has become the
       oldest pending transaction, the next two releases both grant anti-starvation entries) and passes with
       it, and the message model's pending starvation invariant (finding 12), which the old rule fails in
       variant ``dr35_park_starves_retry``
   * - DR-36
     - serious
     - ``rst_n`` alone at a stop other than tile 0 while the marked slot passes it leaves the ring with no marked
       slot. A reservation outstanding at the reset comes back after it with bit 15 set, and no stop clears it.
       A reserved slot that lost bit 15 and was filled by another stop comes back occupied and leaves with
       bit 15 clear, so its owner can wait without bound. A reset of tile 0 alone makes a second marked slot.
     - Fixed in the RTL and the specification (section Injection, reservations and the park path): a stop
       passes bit 47 through in reset, clears bit 15 on every slot for its first circuit after its reset apart
       from its own new reservation, and sets bit 15 again on its reserved slot when that comes back occupied,
       and tile 0 clears every other mark for 191 cycles after it marks a slot. The reference model follows
       the same rules. Reservation and park decisions read the bits that a slot arrives with, which the
       specification now says. On its first edge in reset a stop sends bit 15 clear, and tile 0 still
       clears bit 47 there while its window is open. A marked slot that the window clears is reserved for the
       response holding register by the bit that it arrives with, also when both holding registers ask, and
       leaves the turn as it was. A held flit does not take an empty slot that arrives with another stop's
       bit 15, which leaves empty with bit 15 clear. The specification states all three.
     - ``+test=reset_mark_pass``, ``+test=reset_reserve_orphan``, ``+test=reset_reserve_lost`` and
       ``+test=reset_mark_twice +tile=0``, which fail on the RTL without the fix and pass with it, and
       ``+test=reset_mark_window +tile=0``, ``+test=reset_reserve_window +tile=0`` and
       ``+test=reset_park_window`` for a reset of tile 0 within its mark window, reservations within the
       windows and a request in a slot whose bit 15 the window clears, which pass. Each of these three was seen
       to fail on a bad input. ``+test=reset_mark_edge +tile=0``, ``+test=reset_reserve_both +tile=0`` and
       ``+test=reset_foreign_empty`` cover the three details above and pass; the main check of each was seen
       to fail on a faulty copy of the RTL, as was the check of bit 15 after the window in
       ``reset_park_window``. Not seen to fail: the per-slot bit checks of ``reset_reserve_window`` and the
       check of ``reset_mark_edge`` that the ring outputs stay invalid in reset.
   * - DR-37
     - serious
     - Both rings full of requests for this tile, every store full and the clockwise park register full. The
       slice owes two lines, and four requests of its own for the clockwise ring fill the holding and skid
       registers and wait on the port. A slice that keeps valid and its request until the transfer, as
       valid/ready allows, never offers the beats, no tracker is released and no line leaves.
     - Open. No change within the present ports mends it. While ``F`` is 0 and no tracker is released, every
       slot that reaches the stop carries a request for this tile, and the block frees one for the slice's
       flits only by storing that request, in an entry, a row or a park register. Its stores are finite, so a
       slice that offers more requests ahead of its beats than the block can store meets a port that no
       longer takes them. A fix needs a response injection channel of its own or a bound on the requests that
       the slice offers while it owes beats, which is the customer's decision.
     - ``+test=keep_offer``, a listed miss that fails on the RTL (no line leaves in 1,152 cycles), and
       ``+test=withdraw_offer``, the same case with a slice that withdraws its request, which passes
   * - DR-38
     - serious
     - ``aresetn`` alone, falling a few picoseconds before an ``aclk`` edge, with ``TRK_SLOTS`` 12 and 12 slots
       in use. The reset synchronizer asserts at once and its output was the synchronous reset of ``ADMIT``,
       so each bit resolved on its own at that edge and ``TRK_SLOTS`` could read 28 for a cycle. Admission
       takes ``ADMIT`` into its flags at every ``clk`` edge, so it granted up to five slots a cycle, beyond
       the slice's trackers.
     - Fixed in the RTL: the synchronizer's output passes two more ``aclk`` flops (``reset_retime``) before it
       resets the ``aclk`` domain, so no register of that domain samples a reset asserted between edges, and
       ``ADMIT`` changes at one edge from its old value to its reset value. The ``aclk`` domain now enters
       reset at the second edge after ``aresetn`` falls and leaves it at the fourth after it rises
       (*Kratie-NI interface*, section Resets at the ports). In the ``clk`` domain a control flop that takes
       its next value at the first edge in reset is reset at the next one, and its readers are in reset with
       it, except a flit on the ring outputs and an AXI4-Lite read in the following cycle, which the
       interface lists.
     - ``make check-reset-paths``, which traces the synthesized netlist from the asynchronously asserted
       ``aclk`` reset and fails on any flop input that it reaches other than the first re-timing flop: it
       fails on the netlist without the fix (``ADMIT`` and every other ``aclk`` control flop) and passes with
       it. ``+test=aclk_reset`` checks the new timing.
   * - DR-39
     - serious
     - The revision's route destroyed and rerouted the wires of every net that is not special, clock nets
       included, when three router calls on the changed nets left violations. The frozen comparison counts the
       clock tree's cells and connections, not its wires, so it passed, while the port registers moved from
       20.5 to 28.6 ps from the clock mean and hold at FF fell from +11.0 to +1.3 ps.
     - Fixed in the revision's layout script: every routing step keeps the base's clock wiring, and a check of
       the project compares each clock net's wires with the base's.
     - ``make eco-clock-wires``, which fails on the revision of run 19 and passes on the new one
   * - DR-40
     - minor
     - The four-state check left ``slc_inj_rsp_ready`` unconnected and unjudged, and the revision's check
       simulated a fresh synthesis of the revised RTL instead of the routed, patched netlist that ships.
     - The check judges ``slc_inj_rsp_ready`` and runs on each revision's final netlist.
     - ``make check-xprop``, seen to fail with ``slc_inj_rsp_ready`` unknown

The same reading noted four smaller points. A request for this tile in a slot that another stop reserved could
start the park path, which the rule of finding 8 of *Protocol model results* has since settled: such a request
is passed on, and ``+test=park_reserved`` checks it. The other three are now settled in the specification and
pinned by directed tests that pass. A stop finds its reserved slot in its middle register in cycle 2, by its
count and after the decision of cycle 1 (``+test=reserve_stage``). The park path reads the request holding
register's wait in cycle 1, so the first request that a flit taken at the end of cycle *t* can park reaches the
pins in cycle *t* + 32 (``+test=park_wait_stage``). A park decided in the cycle in which the held request leaves
in a free slot that no park made parks a request that is not needed. Its slot goes to the next held request or
leaves empty, the parked request is placed like any other, and no request is lost or parked twice
(``+test=park_on_leave``). Each test's main check was seen to fail on a faulty copy of the RTL, except that of
``reserve_stage``, whose committed form was not run on one. Neither were the departure and park-counter checks
of ``park_wait_stage`` or the register reads and the empty-slot check of ``park_on_leave``. One more case was
found by reading the RTL and is not tested: a request for this tile can come back in the stop's own reserved
slot after that slot lost bit 15 while the reservation belongs to the response holding register. The request is
parked and stored, the beat takes the slot, and the held request waits on with the park register full.
