=============================
Zumbrota-L1D design review
=============================

The plan was reviewed before design work, against the customer's requirements
only, by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second review of the revised plan found five
more faults, and the two Murphi models of the ordering rules eight more. Every
fault below was shown with a failing case, and the specification carries every
fix.

A row stays open until every run that covers it exists and passes. The runs are
the testbench's runs, named by their plusargs, and the directed cases of each
run are listed in ``tests/cases/``. The states below are those of
``signoff run signoff/l1d.toml --only design,bench``, in which all eight runs
passed, of the four-state reset check and of ``make model``, which passed too.
Port timing has not been run yet, and the directed bench tests that the model
checking asks for are not written yet.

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
     - ``test=pipeline`` (loads and stores back to back into one missing line,
       one line read), ``test=random``
     - pass
   * - R2
     - Store S0 creates gathering-queue entry E for quadword X, and E is taken
       by L2. At that edge S1 to X merges into E as the youngest entry of X, and
       its bytes never reach L2.
     - high
     - An entry is marked sent when it is offered to L2 and freed at
       acceptance. A store merges only into the youngest unsent entry.
     - ``test=pipeline`` (store pairs and triples with ``l2_req_ready``
       toggling), the L2 write check of every run
     - pass
   * - R3
     - Store S to an unmapped page misses the translation buffer, walks, faults
       and replays. It misses again, because a buffer entry cannot hold a
       fault, and walks forever. With walking off the cause never clears.
     - high
     - A fault is held with its page number in a one-entry outcome register,
       and the reissued request completes with a fault response. A success is
       installed in the translation buffer. With walking off a miss faults at
       once.
     - ``test=translate`` (a 70-page chain, a cyclic chain, walking off, an
       unmapped and a read-only page)
     - pass
   * - R4
     - Ready and ``l2_req_valid`` are registered, so a transfer completes at the
       first edge that samples ``rst_n`` low and is never answered. Beats of a
       reload from before the reset arrive after it with a reused id, and
       credits are granted twice.
     - high
     - The L2 side resets with the same ``rst_n``, clearing its credits and
       dropping returns in flight. Nothing transfers at an edge where ``rst_n``
       is low (see C5).
     - ``test=reset`` (reset during a reload, a store burst, a walk and the
       tag walk, an access in the first cycle after)
     - pass
   * - R5
     - A TABLE_BASE write flushes the translation buffer at its decision point,
       but the store behind it compared against the old entries in that cycle
       and writes through to the old real page. Lines cached with translation
       off keep hitting after it is turned on.
     - high
     - Nothing is accepted behind a configuration write until it completes. A
       change of TABLE_BASE, HASH_MASK or the translate bit drains the
       gathering queue and reloads, flushes the buffer and reruns the tag walk.
     - ``test=translate`` (table change then a store to the remapped page,
       translation turned on under cached lines)
     - pass
   * - R6
     - The kit's model of the data macro ORs a write into the row and drives X
       when not enabled. A reload over an old line reads back the OR of both,
       and a store of zeros over ones reads back ones.
     - high
     - The project uses its own models of both macros. The kit's regfile model
       also has the wrong ports.
     - every run on the project's models, ``test=pipeline`` (zero stores over
       ones, reloads into used ways)
     - pass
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
     - ``test=workload`` (load and store figures 1,000), ``test=streams``
       (byte stores 1,000, 32-byte stride 503)
     - pass
   * - R8
     - Reload beats waited in the write buffer for a cycle with their bank
       unread. A stream of hits to one bank held them back and replays followed.
     - high
     - Each beat is written into its macro in the cycle after it enters, with
       ready low in that cycle. A load of the line reads written beats, takes
       the beat as it is written while in TC, and replays otherwise.
     - ``test=streams`` (a reload under a bank 0 hit stream, loads around each
       beat at L2 latencies 1 to 12)
     - pass
   * - R9
     - A hit behind a store that replays on a full gathering queue was cancelled
       with it and answered 8 cycles after it entered. With a register in front
       of the arrays, a hit displaced by a critical beat took 5 cycles.
     - medium
     - A replay cancels only its request, younger stores and younger accesses
       to the same line. The array address comes from the port, so a hit takes
       3 cycles, 4 when displaced. The counting convention is stated.
     - the latency check of every run, ``test=pipeline`` (hits behind each
       replay cause and a critical beat)
     - pass
   * - R10
     - Stores S0 and S1 to quadwords 0 and 1 of one line each read the tag row in
       AC and write back a whole row, or a parity, computed from the row they
       read. S0's pointer bit is undone, or the parity fails on the next access.
     - high
     - Parity covers tag and valid only, and a pointer-tag bit is written alone
       through the bit mask. The pointer-tag bits are then unprotected, a known
       limitation.
     - ``test=pipeline`` (pointer and ordinary stores to every quadword of a
       line, then pointer loads)
     - pass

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
     - A younger load whose line matches an older cancelled store still in the
       request queue is cancelled too, until that store has completed.
     - ``test=pipeline`` (loads behind a store that walks or waits on a full
       gathering queue), ``test=random``
     - pass
   * - C2
     - A store hit leaves an update for way w of set s in the array write
       buffer. A reload allocates way w of set s as its victim, and the update
       drains after the beat of that row is written, overwriting it.
     - high
     - From the end of the allocating TC cycle the victim way counts as a miss,
       and pending updates to that set and way, including a store then in FM,
       are discarded. The gathering queue still carries their data to L2.
     - ``test=pipeline`` (a store hit followed by a miss that evicts its way,
       eight orders), ``test=random``
     - pass
   * - C3
     - A configuration write changes the tables while a walk is in progress, or
       while older requests wait to reissue. The walk finishes under the old
       tables, or an older request is translated under the new ones.
     - high
     - A configuration write starts only when every older request has
       completed and the walker is idle. The walk outcome register is cleared
       with the translation buffer.
     - ``test=translate`` (a store and a load walking, each followed at once
       by a table change)
     - pass
   * - C4
     - A store waits for a free array write buffer entry. A stream of load hits
       keeps its bank read in every cycle, no entry drains and the store never
       completes.
     - high
     - While a request waits for a free entry, ``lsu_req_ready`` is low until an
       entry has drained and the request has been reissued.
     - ``test=pipeline`` (stores to bank 0 under a 200-load hit stream, each
       answered within 64 cycles)
     - pass
   * - C5
     - Forcing ``lsu_req_ready``, ``l2_req_valid`` and ``l2_ret_credit`` low
       from ``rst_n`` through logic puts ``rst_n`` on a path to the output
       ports, which cannot meet the 470 ps and 590 ps port budgets.
     - high
     - These outputs and ``lsu_rsp_valid`` come straight from synchronously
       reset registers, and no transfer counts at an edge where ``rst_n`` is
       low on any port.
     - the reset checks of every run, the four-state reset check
       (``make check-reset``), port timing at sign-off
     - open (port timing)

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
     - pipeline model (``CANCEL_BEHIND_WAITING``); a directed bench test of a
       store behind a store on a full queue
     - open (bench)
   * - P2
     - Store S2 in FM takes the last gathering-queue entry while store S3 in TC
       still counts it as free, so S3 overflows the queue in FM.
     - high
     - The full check in TC counts the store in FM as one more entry.
     - pipeline model (``QUEUE_CHECK_COUNTS_FM``); a directed bench test that
       fills the queue with ``l2_req_ready`` released for one cycle
     - open (bench)
   * - P3
     - Store S3 to X plans in TC to merge into entry E1 of X, which is handed
       to the L2 port at that edge. In FM it needs a new entry, and none is
       free.
     - high
     - The full check in TC assumes that every store needs a new entry. Merging
       is decided in FM.
     - pipeline model (``QUEUE_CHECK_IGNORES_MERGE``); a directed bench test
       sweeping the release of ``l2_req_ready`` around the merging store
     - open (bench)
   * - P4
     - Store hit S1 in FM takes the last array write buffer entry while store
       hit S2 in TC still counts it as free. A load keeps the bank busy, nothing
       drains, and S2 overflows the buffer.
     - high
     - A store hit in TC needs two free entries, or one when no store hit is in
       FM.
     - pipeline model (``BUFFER_CHECK_COUNTS_FM``); a directed bench test with
       the buffer one short of full and loads holding the bank
     - open (bench)
   * - P5
     - Store S2 in FM merges into entry E1 at the edge where E1 is loaded into
       the L2 request register with S1's data only. S2's bytes never reach L2.
     - high
     - A store never merges into the entry that is next to be sent.
     - pipeline model (``MERGE_SKIPS_SENDING``); ``test=pipeline`` (store pairs
       to one quadword with the port idle and with ``l2_req_ready`` toggling)
     - pass
   * - P6
     - A load matches a write buffer entry in TC but reads it in FM. The entry
       drains between the two, and the load returns the old data of its array
       read.
     - high
     - The match is registered in TC. A drained entry keeps its data until a
       store takes it again, which is at the end of the load's FM cycle at the
       earliest.
     - pipeline model (``FORWARD_CAPTURED_IN_TC``); a directed bench test of
       two loads behind a store hit with the entry draining in between
     - open (bench)
   * - P7
     - Store S to missing line A is in FM when load L of A allocates a reload.
       S's queue entry appears only at the end of that cycle, so a line read
       sent in the allocation cycle passes S and L returns the old data.
     - high
     - The line read waits for every queue entry that was unsent at
       allocation, including the one written by the store in FM.
     - pipeline model (``READ_AFTER_ALLOCATION_CYCLE``); ``test=pipeline`` (a
       store then a load into one missing line)
     - pass
   * - L1
     - L2 accepts the walker's READ_QW, then reset. After reset L2 returns the
       beat, and the block has no walk outstanding, or a reused reload entry
       takes the old line's beats.
     - high
     - At reset the L2 side drops every read it has taken and not finished
       returning, as well as beats in flight.
     - message model (``L2_DROPS_READS_AT_RESET``); ``test=reset`` (reset
       during a walk and after 0 to 8 beats of a reload)
     - pass

The pipeline model also passes without the rule that discards write buffer
updates of a victim way (C2), because two lines cannot keep the victim's bank
busy until the beats arrive. The rule stays, and the bench covers it.
