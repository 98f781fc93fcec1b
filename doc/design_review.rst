=============================
Zumbrota-L1D design review
=============================

The plan was reviewed before design work, against the customer's requirements
only, by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second review of the revised plan found five
more faults, and the two Murphi models of the ordering rules eight more. Every
fault below was shown with a failing case, and the specification carries every
fix. The RTL then changed six points of the reviewed architecture, and the
last table gives each change with the failing case it avoids or the reason it
is safe.

A row stays open until every run that covers it exists and passes. The runs are
the testbench's twelve runs, named by their plusargs. Each case named below is a
directed case of its run as listed in ``tests/cases/directed_cases.txt``, and
the checks that every run makes on every request (data and pointer tag, L2 write
order, latency, ready, reset and credits) apply to it as well. The states are
those of ``signoff run signoff/l1d.toml --only design,bench`` on the frozen RTL,
in which the design checks and all twelve runs passed, and of the whole sign-off
of the release build, run P10, in which all twelve runs passed again on the RTL,
on the synthesized netlist and on the final netlist. The model results are
those given in the specification's Model checking section. Port timing was run
in the sign-off of run P10, routed and with extracted parasitics. Every port path
met its budget at SS and FF in both modes, the closest hold being
``lsu_req_addr[19]`` to the request queue (+7.1 ps at FF), and every output
port had at least +285.9 ps of setup at SS.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Load L0 to line A misses and allocates reload 0. Load L1 to A compared
       the reload entries in AC of that cycle, found none and allocates reload 1
       in another way, so A is valid in two ways. A store in L1's place would
       miss and reach L2 behind reload 0's read.
     - high
     - The reload-line compare is made in TC against the entries as they are in
       that cycle, so the entry allocated just ahead counts.
     - ``test=pipeline``: two loads, a load, a store and a load back to back
       into one missing line at L2 latencies 2 to 17, with exactly one line
       read. A store then a load into one missing line, the store at each of the
       eight gathering-queue positions. ``test=random``, every seed
     - passes
   * - R2
     - Store S0 creates gathering-queue entry E for quadword X, and E is taken
       by L2. At that edge S1 to X merges into E as the youngest entry of X, and
       its bytes never reach L2.
     - high
     - An entry is marked sent when it is offered to L2 and freed at
       acceptance. A store merges only into the youngest unsent entry.
     - ``test=pipeline``: store pairs and triples to one quadword with
       ``l2_req_ready`` alternating and then random. Runs of stores to one
       quadword while the queue's head waits for L2, at every queue position.
       The L2 write check of every run
     - passes
   * - R3
     - Store S to an unmapped page misses the translation buffer, walks, faults
       and replays. It misses again, because a buffer entry cannot hold a
       fault, and walks forever. With walking off the cause never clears.
     - high
     - A fault is held with its page number in a one-entry outcome register,
       and the reissued request completes with a fault response. A success is
       installed in the translation buffer. With walking off a miss faults at
       once.
     - ``test=translate``: a chain of 70 pages on one anchor (the 64th entry
       found, the 65th and 70th fault). A cyclic chain, an invalid anchor, the
       same fault twice. Walking off. A read-only page
     - passes
   * - R4
     - Ready and ``l2_req_valid`` are registered, so a transfer completes at the
       first edge that samples ``rst_n`` low and is never answered. Beats of a
       reload from before the reset arrive after it with a reused id, and
       credits are granted twice.
     - high
     - The L2 side resets with the same ``rst_n``, clearing its credits and
       dropping returns in flight. Nothing transfers at an edge where ``rst_n``
       is low (see C5).
     - ``test=reset``: reset during the tag walk, after 0 to 8 beats of a
       reload, while a line read waits for ``l2_req_ready``, in a burst of 40
       stores and during the tag walk of a table change
     - passes
   * - R5
     - A TABLE_BASE write flushes the translation buffer at its decision point,
       but the store behind it compared against the old entries in that cycle
       and writes through to the old real page. Lines cached with translation
       off keep hitting after it is turned on.
     - high
     - Nothing is accepted behind a configuration write until it completes. A
       change of TABLE_BASE, HASH_MASK or the translate bit drains the
       gathering queue and reloads, flushes the buffer and reruns the tag walk.
     - ``test=translate``: TABLE_BASE and HASH_MASK written, then at once a
       store to the remapped page and loads of it. 24 buffered pages remapped
       and used again. A TABLE_BASE write right behind a miss whose line still
       arrives. A line cached with translation off, then translation on
     - passes
   * - R6
     - The kit's model of the data macro ORs a write into the row and drives X
       when not enabled. A reload over an old line reads back the OR of both,
       and a store of zeros over ones reads back ones.
     - high
     - The project uses its own models of both macros. The kit's regfile model
       also has the wrong ports.
     - every run on the project's models. ``test=pipeline``: a zero store
       over a line of ones, and six lines rotating through one set
     - passes
   * - R7
     - Byte stores to consecutive addresses read one bank for 16 cycles. The
       array writes queue up, gathering-queue entries wait for them, the queue
       fills and stores replay. Stores that all fall in one bank cannot exceed
       one per two cycles on single-port macros.
     - high
     - The array write buffer combines updates of one row and way, a queue entry
       is freed at L2 acceptance and write data is split per bank. The
       specification states one per cycle for consecutive addresses and one per
       two cycles for a same-bank stride.
     - ``test=workload``: 1,024 load hits and 1,024 store hits, 1,000 per
       kcycle each. ``test=streams``: byte stores 1,000, 2-, 4- and 16-byte
       stores at least 1,000, and 8-byte stores at a 32-byte stride 503 per
       kcycle
     - passes
   * - R8
     - Reload beats waited in the write buffer for a cycle with their bank
       unread. A stream of hits to one bank held them back and replays followed.
     - high
     - Each beat is written into its macro in the cycle after it enters, with
       ready low in that cycle. A load of the line reads written beats, takes
       the beat as it is written while in TC, and replays otherwise.
     - ``test=streams``: a reload under a 60-load hit stream to bank 0, four
       times. Loads of each quadword around its beat at L2 latencies 1 to 12.
       Pointer loads of a line whose beats come with idle cycles. Loads of a
       written beat and of the beat in its write cycle, beats two cycles apart
     - passes
   * - R9
     - A hit behind a store that replays on a full gathering queue was cancelled
       with it and answered 8 cycles after it entered. With a register in front
       of the arrays, a hit displaced by a critical beat took 5 cycles.
     - medium
     - A replay cancels only its request, younger stores, younger loads of a
       quadword that it writes and younger misses to its line (W2 narrowed the
       line rule to the quadword). The array address comes from the port, so a
       hit takes 3 cycles, 4 when displaced. The counting convention is
       stated.
     - the latency check of every run. ``test=pipeline``: hits behind each
       replay reason and a critical beat. Faults, illegal requests and hits
       offered in every cycle while a critical beat arrives
     - passes
   * - R10
     - Stores S0 and S1 to quadwords 0 and 1 of one line each read the tag row in
       AC and write back a whole row, or a parity, computed from the row they
       read. S0's pointer bit is undone, or the parity fails on the next access.
     - high
     - Parity covers tag and valid only, and a pointer-tag bit is written alone
       through the bit mask. The pointer-tag bits are then unprotected, a known
       limitation.
     - ``test=pipeline``: back-to-back pointer and ordinary stores to every
       quadword of a cached line (eight patterns, one with no byte enabled),
       then pointer loads. 300 random pointer stores and loads to eight rows of
       bank 0
     - passes

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Store S to line A replays and waits in the request queue. A younger load
       of A, accepted after the replay, hits and returns the old bytes, so it
       overtakes S.
     - high
     - A younger load of the quadword that an older cancelled store still in
       the request queue writes, or a younger load of its line that misses, is
       cancelled too, until that store has completed (W2 narrowed the first
       from the line to the quadword).
     - ``test=pipeline``: a store that walks after its page left the
       translation buffer, and a store replayed on a full gathering queue, each
       followed at once by loads of its quadword, at four request queue
       positions. ``test=random``, every seed
     - passes
   * - C2
     - A store hit leaves an update for way w of set s in the array write
       buffer. A reload allocates way w of set s as its victim, and the update
       drains after the beat of that row is written, overwriting it.
     - high
     - From the end of the allocating TC cycle the victim way counts as a miss,
       and pending updates to that set and way, including a store then in FM,
       are discarded. The gathering queue still carries their data to L2.
     - ``test=pipeline``: four lines fill a set, a store hits one of them and
       a fifth line misses at once (eight orders), then loads of every quadword
       of the five lines. ``test=random``, every seed
     - passes
   * - C3
     - A configuration write changes the tables while a walk is in progress, or
       while older requests wait to reissue. The walk finishes under the old
       tables, or an older request is translated under the new ones.
     - high
     - A configuration write starts only when every older request has
       completed and the walker is idle. The walk outcome register is cleared
       with the translation buffer.
     - ``test=translate``: a store walking and a load walking, each followed
       at once by a table change
     - passes
   * - C4
     - A store waits for a free array write buffer entry. A stream of load hits
       keeps its bank read in every cycle, no entry drains and the store never
       completes.
     - high
     - While a request waits for a free entry, ``lsu_req_ready`` is low until an
       entry has drained and the request has been reissued.
     - ``test=pipeline``: stores to bank 0 under a 200-load hit stream to
       bank 0, every store answered within 64 cycles
     - passes
   * - C5
     - Forcing ``lsu_req_ready``, ``l2_req_valid`` and ``l2_ret_credit`` low
       from ``rst_n`` through logic puts ``rst_n`` on a path to the output
       ports, which cannot meet the 470 ps and 590 ps port budgets.
     - high
     - These outputs and ``lsu_rsp_valid`` come straight from synchronously
       reset registers, and no transfer counts at an edge where ``rst_n`` is
       low on any port.
     - the reset checks of every run. ``test=reset``: a request offered
       through reset and in the first cycle after it. The four-state reset
       check (``make check-reset``). Placed timing of run P4: ``l2_req_valid``
       +357 ps, ``l2_ret_credit`` +373 ps, ``lsu_req_ready`` +386 ps. Sign-off
       of run P10, routed and extracted: every output port at least +285.9 ps
       at SS
     - passes

Model checking
==============

The two Murphi models of the ordering rules found these faults in the rules as
first written. Each flag named below switches its rule back in the model and
reproduces the failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - Store S3 to quadword X is cancelled on a full gathering queue. Store S4
       to X, accepted after the replay, finds room in TC and completes, so L2
       gets S4 before S3 and ends with S3's data. A store can likewise pass an
       older waiting load of its line.
     - high
     - Ready stays low while any cancelled request waits. A store or
       configuration write behind a waiting request is cancelled, and so is a
       load behind a waiting request to its own line.
     - pipeline model (``CANCEL_BEHIND_WAITING``). ``test=pipeline``: eight
       stores fill the gathering queue while L2 holds off, then two stores to
       one quadword and one to another, L2 ready for one cycle at 8 offsets.
       Three misses, the third waiting for a reload entry, then a store to its
       quadword
     - passes
   * - P2
     - Store S2 in FM takes the last gathering-queue entry while store S3 in TC
       still counts it as free, so S3 overflows the queue in FM.
     - high
     - The full check in TC counts the store in FM as one more entry.
     - pipeline model (``QUEUE_CHECK_COUNTS_FM``). ``test=pipeline``: stores
       that merge and stores that do not fill the gathering queue while its
       first entry is handed to L2, one ready cycle at 12 offsets
     - passes
   * - P3
     - Store S3 to X plans in TC to merge into entry E1 of X, which is handed
       to the L2 port at that edge. In FM it needs a new entry, and none is
       free.
     - high
     - The full check in TC assumes that every store needs a new entry. Merging
       is decided in FM.
     - pipeline model (``QUEUE_CHECK_IGNORES_MERGE``). ``test=pipeline``: the
       same case as P2
     - passes
   * - P4
     - Store hit S1 in FM takes the last array write buffer entry while store
       hit S2 in TC still counts it as free. A load keeps the bank busy, nothing
       drains, and S2 overflows the buffer.
     - high
     - A store hit in TC needs two free entries, or one when no store hit is in
       FM.
     - pipeline model (``BUFFER_CHECK_COUNTS_FM``). ``test=pipeline``: the
       array write buffer one to three entries short of full, then two store
       hits back to back and loads of the bank
     - passes
   * - P5
     - Store S2 in FM merges into entry E1 at the edge where E1 is loaded into
       the L2 request register with S1's data only. S2's bytes never reach L2.
     - high
     - A store never merges into the entry that is next to be sent.
     - pipeline model (``MERGE_SKIPS_SENDING``). ``test=pipeline``: two
       stores to one quadword back to back, L2 ready and then ready every other
       cycle
     - passes
   * - P6
     - A load matches a write buffer entry in TC but reads it in FM. The entry
       drains between the two, and the load returns the old data of its array
       read.
     - high
     - The match is registered in TC. A drained entry keeps its data until a
       store takes it again, which is at the end of the load's FM cycle at the
       earliest.
     - pipeline model (``FORWARD_CAPTURED_IN_TC``). ``test=pipeline``: a
       store hit with two loads of it right behind, L2 taking the write in the
       second load's TC cycle at 8 offsets
     - passes
   * - P7
     - Store S to missing line A is in FM when load L of A allocates a reload.
       S's queue entry appears only at the end of that cycle, so a line read
       sent in the allocation cycle passes S and L returns the old data.
     - high
     - The line read waits for every queue entry that was unsent at
       allocation, including the one written by the store in FM.
     - pipeline model (``READ_AFTER_ALLOCATION_CYCLE``). ``test=pipeline``: a
       store to a missing line and a load of it, 0 to 2 cycles apart
     - passes
   * - L1
     - L2 accepts the walker's READ_QW, then reset. After reset L2 returns the
       beat, and the block has no walk outstanding, or a reused reload entry
       takes the old line's beats.
     - high
     - At reset the L2 side drops every read it has taken and not finished
       returning, as well as beats in flight.
     - message model (``L2_DROPS_READS_AT_RESET``). ``test=reset``: reset in
       the cycle after L2 takes a line read, and at once and two cycles after
       L2 takes a walker read
     - passes

The pipeline model also passes without the rule that discards write buffer
updates of a victim way (C2), because two lines cannot keep the victim's bank
busy until the beats arrive. The rule stays, and the bench covers it.

Changes in the RTL
==================

The RTL made these changes to the reviewed architecture, for timing or to leave
out logic that no input can reach. The specification describes the block with
them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 43 25 5

   * - Id
     - Change
     - Reason
     - Covered by
     - State
   * - A1
     - Loads are not overlaid from the gathering queue, and its entries keep
       no virtual address.
     - Safe, because a load can only hit a line whose stores hit too. A store
       to a line being reloaded waits, and the line read waits for every store
       queued before it (A4), so a reloaded line arrives with every older store
       in it. A store to a cached line goes to the array write buffer. The
       array, the write buffer and the store in FM therefore hold the newest
       bytes of every cached line, and no queue entry can be newer. A load hit
       is never translated, so the overlay would have needed a virtual address
       and a compare in each of the 8 entries.
     - the data check of every run. ``test=pipeline``: a store then a load
       into one missing line, the store at each of the eight gathering-queue
       positions. A store to a missing line and a load of it, 0 to 2 cycles
       apart. ``test=streams``: quadwords whose real addresses differ in one
       bit fill the gathering queue while L2 holds off, first missing and then
       cached
     - passes
   * - A2
     - The translation lookup is made in AC on the entering address, and the
       match is registered for TC.
     - For timing. In TC the 20-entry compare of a 52-bit page number sat in
       one cone with the decision and the queue update, and placement missed
       its target there. Two cases change. An entry that a walk replaces at
       the edge that ends a request's AC is dropped from that request's match,
       because TC would otherwise take the new page's real page for the old
       page. A request in AC in the cycle in which a walk installs its page or
       records its fault still misses and walks again. That walk reads the
       tables as every older store left them, so its result is one the
       interface allows, and only the walker's reads are extra. No request is
       accepted during a walk, so only a reissued request meets this.
     - every translated request of ``test=translate`` and of the random runs
       with ``+translate=1`` and ``+translate=2``. ``test=translate``: 32 pages
       through the translation buffer twice. 16 new pages walked one after
       another, one walk each, the last 12 used again with no walker read. The
       repeated walk itself is reached only by chance in the random runs
     - passes
   * - A3
     - At allocation the victim way is masked out of the tag compare until
       the reload completes, instead of having an invalid tag written.
     - Safe, because from the cycle after the allocation every request sees
       the miss that an invalid tag would give, and the last beat rewrites the
       whole tag row. Buffered updates of that set and way are dropped (C2).
       Reset clears the reload entries and reruns the tag walk, and a
       remapping write waits for both reloads. A tag write at allocation would
       start from the decision at the end of TC and compete for the tag write
       port with the last beat and the pointer-tag bits.
     - ``test=pipeline``: four lines fill a set, a store hits one of them and a
       fifth line misses at once (eight orders). The replacement case, with six
       lines through one set, two misses in consecutive cycles and a load of
       the line just evicted while the new line is on its way. ``test=reset``: reset after 0
       to 8 beats of a reload, then the same line loaded again
     - passes
   * - A4
     - A line read waits for every gathering-queue entry that was unsent at
       its allocation, not only for the entries of its line.
     - It avoids P7's failing case without an address compare. A store in FM
       to the missing line has no queue entry yet when the load allocates, so a
       compare against the queued lines at allocation misses it, and the line
       read passes the store. A mask of the unsent entries, plus the one that
       the store in FM writes, needs no compare. The cost is latency, because
       a miss can wait behind up to 8 writes to other lines.
     - the L2 order check of every run. ``test=pipeline``: a store to a
       missing line and a load of it, 0 to 2 cycles apart. A store then a load
       into one missing line while L2 holds off, at each of the eight queue
       positions. Three misses, the third waiting for a reload entry, then a
       store to its quadword and a load
     - passes
   * - A5
     - A remapping configuration write does not wait for the array write
       buffer. Its entries drain after the tag walk.
     - Safe, because after the tag walk no line is valid, so no load can hit a
       row that an old entry writes. An entry whose set and way a later reload
       takes as its victim is dropped at the allocation (C2), before any beat
       of that line is written. The data of every entry has already reached
       L2, because the write waits for the gathering queue to empty. The buffer
       does not drain during the walk or in the cycle before it, so a late
       pointer-tag write never meets the walk's row writes.
     - ``test=translate``: TABLE_BASE and HASH_MASK written, then at once a
       store to the remapped page and loads of it. 24 buffered pages remapped
       and used again. A line cached with translation off, then translation on
       and off again. The random run with ``+translate=2``, which switches
       translation in traffic. A write that meets buffered entries is reached
       only by chance
     - passes
   * - A6
     - A drained entry's pointer-tag bit is written into the tag macro from a
       register one cycle after its data, or two when a last beat's tag row
       write takes that cycle.
     - For timing. Taken straight from the drain choice, the write reached the
       tag macros from the port's valid and address through about 12 levels.
       Safe, because the write buffer overlay covers the bit until the drain.
       After it, only a tag read in the cycle of the bit's write sees the old
       row, and that request takes the bit from a copy of the write. Nothing
       reads the tags in a beat's write cycle, so the later write in the second
       case opens no gap.
     - ``test=pipeline``: back-to-back pointer and ordinary stores to every
       quadword of a line, then pointer loads. 300 random pointer stores and
       loads to eight rows of bank 0. Two directed cases sweep a pointer load
       across the cycle of the bit's write (432 rounds, set and clear), and
       across that write when a reload's last beat delays it (384 rounds, last
       beat 1 to 4 cycles behind the seventh)
     - passes

Review of the TLB_FLUSH change
==============================

Release 1.1 adds the TLB_FLUSH select as a functional ECO on release 1.0's
routed database. The change went through the same kind of review before any
design work, in two rounds. A first reviewer, given the requirements, the
interface and specification of release 1.0, its RTL and the change, found five
faults (E1 to E5), which the change as specified already carries. A second
reviewer, given only the specification, the interface and the change with its
timing, worked the cases through it (a TLB_FLUSH behind a store and a load
waiting for their walks, behind a faulted request, with gathering-queue entries
unsent and both reloads busy, back to back with a TABLE_BASE write, in the first
cycle after reset, with reset arriving in its wait, and the software cases on
one core and across cores) and found six faults in the change's wording
(F1 to F6). Sixteen other cases held, and the directed cases below cover them
as well. The testbench then found two faults in the first RTL (T1, T2).

The runs are those of the release 1.1 testbench, ``signoff run
signoff/l1d_tlb_flush.toml --only design,bench``, on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - Core A stores a page-table entry that clears page P's write bit, and L2
       holds ready low, so the store waits in A's gathering queue. A's
       TLB_FLUSH answers at once, software asks core B to flush, and B's walk
       reads the old entry from L2 and lets a store to P through.
     - high
     - TLB_FLUSH waits until L2 has accepted every gathering-queue entry
       before it drops the translations and answers. It does not wait for
       the reloads.
     - ``test=translate``: TLB_FLUSH behind 1 to 8 queued stores, the first
       the table store, while L2 holds ready low, then released at once, at
       30% and every other cycle. It answers exactly 2 cycles after L2 takes
       the last write, the writes arrive in order and unchanged, and the
       page's next store walks and faults. ``test=reset``: reset while it
       waits
     - passes
   * - E2
     - A line of page P is cached. P is removed from the tables without a full
       flush, faults later and is mapped to a new real page. TLB_FLUSH and a
       retry then return the old line's data for a quadword still cached.
     - high
     - The interface limits TLB_FLUSH to adding a mapping for a page with no
       line cached since the last full flush and to clearing a write bit.
       Removing or moving a page needs a full flush before reuse.
     - ``test=translate``: a page removed and mapped to a new real page. With
       TLB_FLUSH alone a load of the cached line returns the old data, as
       specified, and a miss reads the new page. After a TABLE_BASE write the
       line misses and returns the new data
     - passes
   * - E3
     - With the other nets as ordinary wiring, the router routes every net
       again (33 minutes a pass, then DRT-1231), so the ECO would miss any
       goal on rerouted nets.
     - high
     - The ECO route holds every other net, then checks the routed area with
       the router's checker and routes again only the nets at new markers,
       held neighbours included, until none is left.
     - Run P14: the route's rounds and markers, 0 router violations and 0
       sign-off routing and DRC errors
     - passes: four rounds, 15 minutes on 8 threads, 159 nets rerouted
   * - E4
     - A rebuild of release 1.0 that needs a repair would be routed by a method
       that 1.0 was never signed off with.
     - low
     - Release 1.0 was built on the timing round's no-op path, which the new
       route does not touch. The rebuilt database must equal P10's.
     - Run P12 (the release build): 1.0's database compared with P10's
     - passes: the databases are equal byte for byte
   * - E5
     - The RTL patch narrows ENABLE's write to its own select while the
       gate-level change only excludes TLB_FLUSH. With select 0x20 the
       netlists differ in the ENABLE registers' next state, which the
       equivalence check compares in every state.
     - low
     - The RTL patch is written as exactly the gate-level logic: ENABLE keeps
       its ``default`` item, which holds only when the write is a TLB_FLUSH.
     - ``signoff`` equiv on the ECO's netlist against the patched RTL's own
       synthesis (run P11)
     - passes
   * - F1
     - The change said that ready is low until the cycle after the response
       but may rise in cycle 3, the response cycle of a write that finds the
       queue empty, so a testbench cannot tell which to check.
     - medium
     - One rule for every configuration write of both releases: ready is low
       from the cycle after acceptance up to the response and may rise in the
       response cycle. The interface states it, with the response cycle of a
       TLB_FLUSH as a formula.
     - Every run: ready is checked low through the response of every
       configuration write, and the TLB_FLUSH response cycle is checked exactly
       where it can be seen at the ports
     - passes
   * - F2
     - A critical beat displaces the write's FM cycle, so it answers in cycle 4,
       but the change let ready rise in cycle 3. A store accepted then would be
       translated before the flush and could pass a write bit that was just
       cleared.
     - high
     - The flush happens at the edge that launches the response, and ready
       never rises before the response cycle.
     - ``test=translate``: TLB_FLUSH with the queue empty, taken 2 cycles
       before to in the cycle of a critical beat, answered in cycle 3 or 4
     - passes
   * - F3
     - The reference model's precondition and the interface's meaning of a
       flush did not allow a flush that keeps cached lines, so the model
       either refused the main use or predicted new data where the block
       correctly returns old data.
     - medium
     - The interface separates a translation flush from a full flush, and the
       model's precondition follows it.
     - ``model/test_l1d_ref.py`` (patched): TLB_FLUSH cases, and
       ``test=translate``: the mapped faulted page and the removed page
     - passes
   * - F4
     - The 1.0 texts that the change makes wrong were not listed: the latency
       of configuration writes, 0x18 as an unknown select in tests, the
       register and status tables, the table of requests that meet, the held
       fault's wording and the specification's limitations.
     - medium
     - The interface and specification of release 1.1 update each of them and
       say where release 1.0 differs.
     - ``test=translate``: selects 0x04, 0x19, 0x20 and 0xFF answer status 3 in
       cycle 3, and 0x118 is a TLB_FLUSH
     - passes
   * - F5
     - A TLB_FLUSH acts only on its own core's buffer, so another core keeps a
       writable translation of a page that was just made read-only.
     - low
     - The interface says that every core that may hold the translation
       writes its own TLB_FLUSH after the changing core's has answered, and
       which L2 ordering this needs.
     - Not testable on one block. The single-block part, a page changed
       behind the buffer and then flushed, is ``test=translate``: the write
       bit taken away and TLB_FLUSH
     - passes
   * - F6
     - With translate set and walk clear, a request after TLB_FLUSH faults
       whatever the tables say, which the change's wording contradicted.
     - low
     - The interface states it.
     - ``test=translate``: TLB_FLUSH with walking off, where a buffered page
       then faults at once and walks again once walking is back on
     - passes
   * - T1
     - RTL: while a TLB_FLUSH waited for the drain, its id stayed on
       ``lsu_rsp_id`` for a cycle without a response.
     - medium
     - The held answer clears the id as well as the valid bit.
     - Every run: every response output is 0 in a cycle without a response
     - passes
   * - T2
     - RTL: a critical beat's response that fell due while a TLB_FLUSH waited
       for the drain was dropped, and the flush answered with the load's data.
     - high
     - Only the write's own answer in FM is held. A critical response during
       the wait goes out, and the flush answers after it.
     - ``test=translate``: TLB_FLUSH waiting while a line returns, with L2
       taking the last write from 3 cycles before to 6 cycles after the
       critical beat. ``test=random`` with translation on
     - passes

Faults in releases 1.0 and 1.1
==============================

Working the interface's ordering rules and the latency target through the
signed-off releases, case by case at the ports, found two faults that both
releases carry. Release 1.3 repairs both in one RTL change, laid out anew. The
runs are those of ``signoff run signoff/l1d.toml --only design,bench`` on its
RTL, and each case was seen to fail on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - A load of the page table's line misses, and a store to that line, which
       rewrites the entry that maps page P, waits for the reload. A pointer
       load of P in the next cycle misses the translation buffer and walks.
       L2 takes the walker's READ_QW of the entry in cycle 55 and the store's
       WRITE_QW only in cycle 56, so the walk reads the old entry and P faults
       until the next flush. With the store clearing P's writable bit, the
       walk buffers a writable translation and a later store to P writes L2.
     - high
     - A request that would start a walk is cancelled while any older request
       waits, so a walk starts only once every older store has its
       gathering-queue entry, and walker reads still wait for every unsent
       entry.
     - ``test=translate``: both cases, and the older store waiting for a full
       gathering queue, its own walk and an older waiting request, with the
       walk started by a load and by a store. The message model's waiting
       store. The wait for a full array write buffer has no case
     - passes
   * - W2
     - Eight stores fill the gathering queue while L2 holds off until cycle
       23. A store hit to quadword 0 of a cached line waits, and a load of
       quadword 1 of that line, in the next cycle, is cancelled with it and
       answers 19 cycles after it entered (47 with L2 holding off to cycle
       51, and 54 or 78 when the store waits for its page's walk).
     - medium
     - A hit waits only for an older waiting store to its own quadword. A load
       that misses still waits behind any older waiting request to its line.
       The testbench's latency check bounds every other hit.
     - ``test=pipeline``: both cases, a load of the store's own quadword, which
       waits and returns its bytes, and a miss to its line, which waits. The
       latency check of every run. The pipeline model's quadword rule
     - passes

Review of the 950 MHz grade
===========================

Release 1.2 is a faster grade of release 1.1's function, built again from
synthesis at 1,050 ps. One reviewer, given the requirements, the grade's plan
with a first draft at 1 GHz and its draft limits, and the project as built,
worked cases through it for ordinary operation, limits and mode changes, and
budgets, and found five faults (G1 to G5). The grade was then set at 950 MHz,
and its limits and plan carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - G1
     - The block's supply pins are its 26 M9 straps, which release 1.0's grid
       lays out from the tag column. If the grade moved the tag column 2 um,
       every supply pin would move, and straps added for IR would be new pins.
       Sign-off's frozen pins item skips supply terminals, so the grade would
       pass and no longer fit the chip grid of the 16 slots.
     - high
     - The grade keeps release 1.1's M9 straps exactly, placed from the die
       rather than from a macro, and the grid work is done on M8 and in the
       vias. An own check compares the VDD and VSS pin shapes of the grade's
       LEF with release 1.1's.
     - ``scripts/supply_pins.py`` (``make check-supply-pins``), seen to fail on
       a strap moved 2 um, added or resized (``tests/test_supply_pins.py``,
       in CI). Release 1.1's pins equal 1.0's (run P15), and P17's equal
       1.1's (26 shapes). P17 still had the grid laid out from the tag column,
       so the check is to be repeated on the grid placed from the die (P18)
     - open
   * - G2
     - The integration notes apply the specification's 3% to the whole path
       from the chip's supply, and release 1.0 left the chip grid 4.1 mV. At
       the grade's 12% higher current the chip grid drops about 4.6 mV and the
       block on release 1.0's grid about 2.7% (18.9 mV): 23.5 mV against 21.0
       mV, yet a 3% block limit passes it.
     - high
     - The grade's locked limit is the block's share, 2.3% (16.1 mV), and the
       grid is designed again to meet it. The integration notes give the
       grade's share for the chip grid.
     - sign-off's ir check on the grade: 2.69% on VDD in run P17, on release
       1.0's grid, which fails as the case says. The new grid gave 1.37% with
       sign-off's method on release 1.0's routed netlist at the grade's power;
       its routed run is P18
     - open
   * - G3
     - The 1 GHz draft scaled the port budgets to 400 and 500 ps. The L2 ports
       run through the LSU's channel, whose wire does not speed up, so an
       output that used the draft's 465 ps inside would be 90 ps late at the
       chip.
     - medium
     - The grade locks the specification's absolute budgets, 470 and 590 ps.
       The L2 input path into ``lsu_req_ready`` then has 320 ps at placement
       against about 417 ps used at 850 MHz, so the RTL is restructured so
       that the late input selects last.
     - sign-off's sdc and slack checks on the grade: sdc passes and setup
       is +2.7 ps at SS in run P17, but hold at FF fails on the shortened
       inputs (-16.4 ps, and -15.0 ps on 4 endpoints after the ECO round's
       delay cells in P17e). Stage-margin table: the input class, +58.6 ps placed
       before the patch (P16) and +120.4 ps with it (P17)
     - open
   * - G4
     - The draft took whole paths to shrink with the period, but the clock
       gates' clocks arrive 174 to 184 ps before their registers' and the
       macros' derated clock-to-output stays 240 ps. At 1 GHz the gate enables
       and the macro paths needed 18% and 21% less delay, against about 15%
       from SLVT on cells alone.
     - medium
     - Each path class gets its own budget and fix: the RTL for the late
       inputs, gate clocks near their registers', macro and TC-register
       placement, delay-oriented synthesis and SLVT.
     - the placed trial, run P16, with the worst path of each class placed and
       after the tree
     - passes
   * - G5
     - The ``cells`` key is the planned size, and the size check allows 1.5
       times it, so the locked 96,000 let a 144,000-cell netlist pass.
     - low
     - Both locked files state 48,000 cells, a bar of 72,000.
     - sign-off's size check: release 1.0 29,425 cells and release 1.1 29,351
       (run P15), the grade 27,973 (run P17), each against 72,000
     - passes
