===========================
Zumbrota-L1D specification
===========================

The design
==========

Zumbrota-L1D is the L1 data cache of one core in a 16-core server processor, and
the chip carries 16 instances of it. It holds 32 KB in 4 ways of 64 sets with
128-byte lines. Lines are indexed and tagged with the virtual address. The
processor has a single address space, so two virtual addresses never name one
line and the tags need no synonym handling. Stores write through to L2 and also
update a line that hits. A store that misses allocates nothing.

Translation is needed only for what goes to L2: store write-through, reload reads
and the walker's own reads. A load that hits therefore never waits for the
translation buffer and never faults. When the buffer misses, a hardware walker
hashes the page number into an anchor table and follows an inverted page table
chain in memory over the L2 port.

The block is one level, module ``l1d``, on one clock ``clk`` at 850 MHz
(1.176 ns) at the SS corner (0.63 V, 100 C) of ASAP7.

This specification is that of release 1.3. It has the function of release 1.1,
which added the TLB_FLUSH configuration select to release 1.0, with two repairs
of the request order (rows W1 and W2 of the design review table), and it is
built anew from its RTL. Every release and the run that built it are named in
the README.

=============================  =================================================
Item                           Value
=============================  =================================================
Capacity                       32 KB, 4 ways, 64 sets, 128-byte lines
Load-hit latency               3 cycles, 4 when displaced by a critical beat
Critical quadword              on the response port 3 cycles after its beat
Throughput                     one request per cycle for consecutive addresses
Translation buffer             ``TLB_ENTRIES`` entries (20, 12 to 20 allowed)
Reloads                        2 lines outstanding, 8 beats each
Gathering queue                8 quadwords
Macros                         8 data (256x128), 4 tag (64x64)
Size                           about 48,000 cells planned
=============================  =================================================

Three facts come from the store-through data cache's commit history. That cache
updates a line on a store hit and writes through. It writes reload beats into
the array as they arrive, and a read of a quadword in the cycle of its write
gets the new data. It takes the array read address from the incoming request
rather than from a register, which saves the cycle that our hit latency needs.

The ports, the configuration registers and every rule visible at the ports are
given in the interface specification. This document explains how the block
meets them.

The RTL is frozen at the version that this specification describes. A later
change to it needs a reason from a run report, a design review finding or a
failing test, and the design review table records the change with that reason.

Addresses
=========

A virtual address is 64 bits and a real address 50 bits. Pages are 4 KB.

===============  ===============  ====================================================
Field            Bits             Use
===============  ===============  ====================================================
byte             ``addr[3:0]``    byte within the quadword, rotation amount
quadword         ``addr[6:4]``    quadword within the line
bank             ``addr[4]``      data macro of the way that holds the quadword
set              ``addr[12:7]``   row of every tag macro
tag              ``addr[63:13]``  51-bit virtual tag
page number      ``addr[63:12]``  52-bit VPN, the translation buffer's key
page offset      ``addr[11:0]``   kept in the real address
===============  ===============  ====================================================

For example, address ``0x0000_0000_0001_2345`` has byte 5, quadword 4 (bank 0),
set 6 and tag 9.

Memories
========

=========  ===================  =====  ============================================
Memory     Macro                Count  Organization
=========  ===================  =====  ============================================
tag        fakeregfile_64x64    4      one per way, one read and one write port,
                                       bit write mask, row = set
data       fakeram_256x128      8      two per way, single port, no write mask,
                                       bank b holds quadwords with ``qw[0]`` = b,
                                       row = ``{set, qw[2:1]}``
=========  ===================  =====  ============================================

The tag row is one 64-bit regfile word:

=========  ====================================================
Bits       Content
=========  ====================================================
[50:0]     virtual tag, ``addr[63:13]``
[51]       valid
[52]       parity, the even parity of bits [51:0]
[60:53]    pointer-tag bits of quadwords 0 to 7
[63:61]    unused, written 0
=========  ====================================================

Parity covers the tag and the valid bit only. A store writes its quadword's
pointer-tag bit alone through the bit mask, so no store rewrites a tag row and
two back-to-back stores to one line cannot undo each other's bit. Covering the
pointer-tag bits would need a read-modify-write of the row on every store.

A row whose parity is wrong counts as a miss in that way, and nothing else
happens. The cache is write-through, so L2 holds the current data, and the way
is refilled when the pseudo-LRU next picks it.

The data macro has no write mask, so every store is a read-modify-write through
the array write buffer. The row address and the write data are one bus per
bank, shared by that bank's four macros, and each macro has its own enable and
write strobe. The tag macros share their read set, write set, write row and
write mask, and each has its own write enable.

Every macro sits behind a wrapper. We use our own simulation models of both
macros. The kit's regfile model has other ports than the macro, and the kit's
data macro model ORs each write into the row and drives X on an idle cycle, so
a reload over an old line would read back the OR of both lines.

Pipeline
========

Every request passes through three stages. We count cycles port to port: a
request that is on the port in cycle 0, and accepted at the edge that ends it,
has its response on the response port in cycle 3. That is what "a 3-cycle hit"
means here and in the interface specification.

=====  =====  ====================================================================
Stage  Cycle  Work
=====  =====  ====================================================================
AC     0      The address goes from the port, or from the request queue when it
              reissues, straight to the four tag macros and to the four data
              macros of its bank. The translation buffer compares the page
              number and the match is registered. The request is written into
              the request queue and copied into the TC request register.
TC     1      Tag compare and tag parity. The matched translation entry gives
              the real page and write permission. The reload entries, array
              write buffer and gathering queue are looked up as they stand in
              this cycle. Each way's 128 data bits, pointer-tag bit and hit bit
              are registered at the east edge of the logic band. The decision
              is made at the end of the cycle.
FM     2      Way select, overlay from the array write buffer or a reload beat,
              byte rotate or store merge. The result goes to the response
              register.
\      3      The response is on the port.
=====  =====  ====================================================================

The data macros are read in AC and their output is registered per way at the
end of TC, before the way select. The split costs 512 flip-flops and keeps the
far macros' read, the tag compare and the way select out of one cycle. The
port-to-macro path is the tightest part of AC, so the address multiplexer puts
the port's address in its last stage.

Every response leaves in cycle 3 except in four cases. A request whose FM slot
is taken by a critical beat answers in cycle 4. A cancelled request answers 3
cycles after its last reissue. A load that allocates a reload answers 3 cycles
after its critical beat enters. A configuration write that remaps answers after
its drain and tag walk.

Decision point
--------------

Nothing is written before the end of TC. At that edge a request does one of
three things:

- It completes. It goes on to FM and answers in cycle 3.
- It allocates a reload. A load miss takes a free reload entry and is answered
  when its critical beat arrives.
- It is cancelled. It stays in its request queue entry with the reason it waits
  for, and is reissued when that reason has cleared.

Each kind of request checks its conditions in a fixed order, and the first that
applies decides:

=========================  ==================================================
Request                    Order of checks
=========================  ==================================================
load                       older store to the same quadword waiting, cancel.
                           Line being reloaded and its beat not yet written,
                           cancel. Hit in the tags or on a written beat,
                           complete. Older request to the same line waiting,
                           cancel. Translation fault, complete with status 1.
                           Translation miss with any older request waiting,
                           cancel. Translation miss, cancel and start the
                           walker. No free reload entry, cancel. Otherwise
                           allocate.
store                      any older request waiting, cancel. Translation
                           miss, cancel and start the walker. Translation
                           fault, status 1. Page not writable, status 2. Line
                           being reloaded, cancel. Gathering queue full,
                           cancel. Hit with the write buffer full, cancel.
                           Otherwise complete.
configuration write        any older request waiting, cancel. Otherwise
                           complete, with status 3 for an unknown select.
op 3                       complete at once with status 3.
=========================  ==================================================

A load translates only when it misses, and only a store checks write
permission. A faulting or illegal request has no effect.

A hit waits only for an older store that writes its own quadword, whose data it
needs. Other older requests to its line, waiting for a reload, the gathering
queue, the write buffer or a walk, change nothing that the hit reads, so it
completes and answers in cycle 3. A load that misses still waits behind any
older request to its line, so its line read follows the write of every older
store to the line. For example, with the gathering queue full, a store hit to
quadword 0 of a line waits, and a load of quadword 1 of that line in the next
cycle answers in the hit time. A load of quadword 0 waits for the store and
returns its bytes.

A cancelled request waits for one of these reasons:

========  ===============================================  =========================
Reason    Cause                                            Clears when
========  ===============================================  =========================
older     an older request to be kept in order waits       at once, order alone
                                                           holds it back
walk      translation miss on a store, or on a load that   the walker is idle
          misses, with walking on
reload    load miss with both reload entries busy          a reload entry is free
line      store to a line being reloaded, or load of such  the reload completes, or
          a line whose beat has not been written           for a load, its beat is
                                                           written
gather    store with the gathering queue full              an entry is free
buffer    store hit with the array write buffer full       an entry is free
========  ===============================================  =========================

The cancel rules keep program order with the fewest cancels. A store or a
configuration write behind any waiting request waits too, so stores reach L2 in
order. A load behind a waiting request waits only if that request is to its own
line. Other loads complete and are answered under their own ids, so a hit never
waits behind another request's replay, and responses can leave in another order
than the requests came.

The load rule closes a gap that a check made only at the moment of a replay
would leave. Say store S to line A is cancelled on a full gathering queue. A
load of line A accepted later, while S still waits, would otherwise hit and
return the old bytes. It is cancelled instead and reissues behind S.

A line counts as present from the cycle after the TC cycle that allocates its
reload. The request directly behind a miss is compared in its own TC cycle, so
it already sees the new reload entry and cannot allocate a second copy of the
line.

Request queue and ready
-----------------------

The request queue holds 4 entries. Every accepted request holds one from its
acceptance until it leaves FM, and FM reads the store data and byte enables
from it. TC works on its own request register (op, pointer bit, id and
address), loaded from the port or from the reissued entry as the request
enters. The choice between the two is made by ``lsu_req_ready``, which is a
flip-flop. Reading the queue entry through an index instead put a wide
multiplexer at the head of every TC path and cost about 540 ps at placement.

A cancelled request keeps its entry. The oldest waiting request is reissued
once its reason has cleared, and the waiting requests behind it follow in age
order, one a cycle, each decided afresh in TC. A request that is cancelled
again waits again with its new reason. Nothing is reissued in a beat's write
cycle.

``lsu_req_ready`` is a register. Apart from reset and the tag walk, it is low in
these cycles:

- while any cancelled request waits, until the cycle after the last one is
  reissued, so that a reissued request always finds AC free,
- from the cycle after a configuration write is accepted up to its response
  cycle, in which it can rise,
- in the write cycle of a reload beat, the cycle after the beat enters,
- for one cycle when the array write buffer would otherwise fill.

The last rule is the fix for a store stream to one bank. At each edge we count
the write buffer entries still held after the edge, one more for the store in
TC and one more for a store being accepted, and ready drops for the next cycle
when the count reaches 4. The store in TC does not count when its row is
already in the buffer or being written, and the accepted store does not count
when it is to the row of the store in TC. For example, 8-byte stores at a
32-byte stride all read bank 0. Each needs a write of that bank, and the only
free cycles of the bank are those in which ready is low, so the stream settles
at one store per two cycles without a single replay. Without the rule, load
hits to that bank could keep it read in every cycle, the buffer could never
drain and a store waiting for an entry would starve. Consecutive streams never
trigger it. Ready also requires room for one more entry in the request queue.
The count keeps an entry until the head passes it, so after a replay the room
test alone can hold ready low for a cycle (326 cycles over the twelve bench
runs, counted by a probe in a copy of the RTL).

Loads
-----

A load reads its quadword from all four ways of one bank in AC. In FM the way
that hit is selected, together with its pointer-tag bit. If the array write
buffer holds an entry for that row and way, the entry replaces the array data
and pointer-tag bit. The row match is taken in TC and includes the entry that
the store in FM writes at the end of that cycle, so it also forwards a store
directly ahead of the load. A load of a reload beat takes the beat data instead.
The result is rotated so that the addressed byte becomes byte 0 and registered
for the response.

Loads do not search the gathering queue. A load can only hit a line whose stores
also hit, because stores to a line being reloaded wait and a reload read waits
for every queued store. The array, the write buffer and the store in FM
therefore always hold the newest bytes of a cached line, and an overlay from
the gathering queue would be logic that no input can reach.

Stores
------

A store is a load that also writes. It reads its quadword like a load, and FM
merges the enabled bytes into it. The merged quadword goes into the gathering
queue in every case and, on a hit, also into the array write buffer, whose
entry carries the new pointer-tag bit. A pointer store sets the bit and an
ordinary store clears it. A store with no byte enabled still writes through, so
that L2 updates the pointer-tag bit.

Array write buffer
------------------

The data macros are single-port, and reads own them except in a reload beat's
write cycle. A store hit therefore leaves its update in the array write buffer,
which has 4 entries. An entry holds the whole new quadword of one row and way
and its pointer-tag bit. A later store hit to the same row and way overwrites
the entry in place, so a stream of byte stores to one quadword needs one array
write. A store hit in TC finds room when two entries are free, or one when no
store hit is in FM.

The buffer drains at most one entry a cycle, into a bank that no request reads
in that cycle. It never drains in a beat's write cycle, during the tag walk or
in the cycle before the walk. The data goes to the data macro in the drain
cycle. The pointer-tag bit goes to the tag macro (one bit through the bit mask)
from a register in the next cycle, or one cycle later when a reload's last beat
writes its tag row in that cycle. The tag write port is thus driven from
flip-flops only. When it took the bit straight from the drain choice, the
port's valid and address reached the tag macros' write pins through about 12
levels of logic.

Until the drain, loads see the buffered bit through the overlay. After it, only
the request whose tag read in AC falls on the cycle of the bit's write can still
meet the old row. A copy of the write is kept for one cycle, and that request
takes the bit from it in TC. Nothing reads the tags in a beat's write cycle,
because ready is low and nothing is reissued then, so the cycle that a last
beat adds to the write never opens a second gap.

When a reload takes a set and way as its victim, the buffer drops every entry of
that set and way in the next cycle, which includes the entry of a store then in
FM. The gathering queue still carries those stores to L2, and the reload read
waits for them, so nothing is lost. Without this rule a late drain of the
evicted line would overwrite the reloaded one.

Gathering queue
---------------

The gathering queue holds 8 quadwords in order. Each entry keeps the real
quadword address, the data, the byte enables and the pointer-tag bit. A new
entry takes all 16 data bytes of its store, and a store merged into it changes
only its enabled bytes, so the bytes of a WRITE_QW outside its byte enables
carry the first store's data, which L2 ignores. The head
is taken into the L2 request register when the port is free, and from then on
the entry counts as sent. It is freed when L2 accepts it.

With gathering on, a store merges into the youngest unsent entry of its real
quadword instead of taking a new entry, unless that entry is the next one to be
sent, which could leave in the same cycle. Merging into a sent entry would lose
the store's bytes, because L2 may already have taken the data.

L2 requests
-----------

One request register feeds the L2 port. When it is free it takes, in this order
of priority, a walker read, reload 0's line read, reload 1's line read, or the
head of the gathering queue. Once loaded it holds until L2 accepts.

Misses and reloads
==================

Two reload entries track a line each, with eight beat-written bits. A load that
misses, translates and finds a free entry allocates the lower free entry at the
end of TC. The victim way is chosen by a pseudo-LRU tree of 3 bits per set. If
the tree names the way of the other active reload in the same set, its sibling
in the pair is taken instead. The pseudo-LRU is updated in FM on every hit, load
or store, and on every allocation, where the victim becomes the most recent. The
tag walk clears it.

From the allocation, the victim way is left out of the tag compare until the
reload completes, so it counts as a miss for every following request. This has
the same effect as writing an invalid tag at allocation and keeps the tag write
port free for the last beat.

The line read (READ_LINE, with the real address of the critical quadword) is
sent once every gathering-queue entry that was unsent at allocation has been
sent, including one written by the store in FM in that cycle. That is stricter
than waiting only for entries to the same line. L2 answers a read after every
write sent before it, so the line comes back with every older store to it.

L2 returns the eight beats back to back, critical quadword first. Each beat is
registered as it enters and written into its macro (the victim way, in the bank
of its quadword) in the next cycle, with ``lsu_req_ready`` low in that cycle so
that no read competes for the macro. The last beat writes the tag, valid bit,
parity and the eight pointer-tag bits, and frees the entry.

A load of the line in flight is handled by the state of its beat:

- the beat was written earlier: the load reads the array and takes the
  pointer-tag bit from the reload entry,
- the beat is written while the load is in TC: the load takes the beat data,
- the beat has not arrived: the load is cancelled until it is written.

The critical beat answers its load 3 cycles after the beat enters. The beat
enters in cycle 0, is written in cycle 1, and the load takes FM in cycle 2 with
a copy of the beat. The request that was in TC in cycle 1 would have used FM in
cycle 2, so it waits one cycle in its TC registers and answers in cycle 4
instead of 3. No request entered AC in cycle 1, because ready was low, so the
waiting request finds FM free in cycle 3.

Translation and the walker
==========================

The translation buffer holds ``TLB_ENTRIES`` fully associative entries with a
52-bit page number, a 38-bit real page number and a write-permission bit. It is
replaced round-robin when a walk succeeds. The lookup is made in AC on the
entering address and registered for TC, so the decision does not wait for a
20-entry compare. A request that is in AC in the very cycle a walk installs its
page, or records its fault, therefore still sees a miss and walks again. The
result is the same translation, in a second identical entry, or the same fault,
at the cost of the extra walker reads. Likewise, an entry that a walk replaces
at the edge that ends a request's AC drops out of that request's registered
match. TC would otherwise read the new page's real page number for the old
page. The request walks again instead and finds its own translation. Neither
case arises as the block stands, because no request is accepted during a walk,
and the walking request, the oldest that waits, is reissued only after the walk
has ended. The match drop is kept as a guard. With
translation off, the real address is ``addr[49:0]`` and every page is writable.

On a miss, with walking on, the request is cancelled and starts the walker if it
is idle. The walker hashes the page number, masks the hash with HASH_MASK, reads
the anchor entry and then follows the chain of inverted page table entries, one
dependent L2 quadword read a step. The formats and the walk are given in the
interface specification. A chain that ends, or that would need more than 64
entries, gives a translation fault. One walk runs at a time. One adder forms
the entry base, the anchor address and each entry address on quadword addresses
modulo 2^46. The first READ_QW is offered at the earliest 4 cycles after the TC
cycle of the request that starts the walk, and each later one 4 cycles after
the previous beat is on the return port.

A walk must see every store accepted before the request that starts it, and an
older store can still be waiting in the request queue without a
gathering-queue entry (its line being reloaded, a full gathering queue or write
buffer, its own walk, or an older waiting request ahead of it). A request that
would start a walk is therefore cancelled while any older request waits, and
starts the walk only when it is reissued with none waiting. By then every older
store has completed, and the youngest of them is in FM in the starting
request's TC cycle at the latest, so its gathering-queue entry exists before
the walker's first read. A walker read is sent only when no gathering-queue
entry is unsent. While the walk runs no younger store can complete, because
the walking request waits and every younger store is held behind it. Each
walker read thus follows the write of every older store, and the walker sees
the page tables as older stores left them.

A success is installed in the translation buffer, and the reissued request
hits it. A fault is held, as its page number alone, in the one-entry outcome
register, and the reissued request completes with a fault response instead of
walking again. Without that register a faulting request would walk forever,
because a buffer entry cannot hold a fault. The register is cleared when the
next walk starts or at a flush, so until then every request to that page gets
the fault without walking. With walking off, a miss faults at once.
A TLB_FLUSH clears the register as well.

Configuration
=============

Configuration writes ride the request port and set TABLE_BASE, HASH_MASK and
ENABLE (translate, walk and gather). A configuration write is cancelled while
any older request waits, so it starts only when every older request has been
decided and the walker is idle. A load that waits only for its critical beat has
been decided, so it does not hold back a write that does not remap. The
register is written when the configuration write leaves FM, and ready stays low
until it has answered.

A write to TABLE_BASE or HASH_MASK, or an ENABLE write that changes the
translate bit, remaps the addresses under cached lines and buffered
translations. Such a write then waits until the gathering queue is empty and
both reloads are done. In that cycle it flushes the translation buffer and the
outcome register, then runs the 64-cycle tag walk, which also clears the
pseudo-LRU, and answers in the cycle after the walk's last row. The array write
buffer is not drained first. Its entries drain later into lines that are no
longer valid, and a reload that takes such a set and way drops them.

For example, a core that boots with translation off and then turns it on finds
the cache empty, so a load to an address cached under the old mapping misses
and is translated.

TLB_FLUSH
---------

A configuration write to select 0x18 drops every translation-buffer entry and
the outcome register without the tag walk. The interface specification gives
what software may change in the tables with it and what needs a full flush.
In release 1.0, 0x18 is an unknown select.

The select is decoded in TC, where the write's status becomes OK, and the
write is marked in FM by ``fm_ptr_load``, which a configuration write leaves
unused otherwise. In FM the write starts like any other that does not remap.
When the gathering queue is empty and no critical beat takes the response slot,
the translations are dropped at once and the write answers through the normal
FM response. Otherwise it waits in IDLE with the ``respond`` flag set, a state
that no other write leaves behind, with the response held and ready low, until
L2 has taken the last gathering-queue entry. It then drops the translations,
answers with its held id, clears the flag, and ready may rise in the response
cycle. The ENABLE bits are not written, because a write to 0x18 would otherwise
take the ENABLE item's default. The reloads are not waited for, since no line
changes, and their critical beats keep the response port first.

The change was made this way so that it needs no new register. Each changed
register keeps its old next-state logic, and a few gates in front of its D
pin read registers only, so the gate-level change and the RTL patch are the
same logic (63 cells, record of run P11).

Throughput
==========

A stream of loads, or of stores of any size, to consecutive addresses runs at
one request per cycle. Byte stores to consecutive addresses read one bank for
16 cycles, but the array write buffer keeps one entry for each row and way, and
the other bank's idle cycles drain it.

Stores with a 32-byte stride all hit one bank. Each needs a read and a write of
that bank, and a single-port macro gives one of the two per cycle, so such a
stream runs at one store per two cycles. This is a property of the macros and
is listed as a known limitation.

The workload run of the testbench measures the two hit streams on 1,024 requests
each (loads to consecutive quadwords, 8-byte stores to consecutive doublewords)
and reports ``load_hits_per_kcycle`` and ``store_hits_per_kcycle``. The
specification's bar is 1,000 for each, which is one per cycle.

Clocks, reset and test
======================

The block has one clock domain and no asynchronous input, so it has no
crossings. A reset therefore always resets the whole block, and the L2 side of
the port is reset by the same ``rst_n``. The functional mode ``func`` runs
``clk`` at 1.176 ns with ``scan_en`` held at 0. The scan shift mode ``shift``
runs ``clk`` at 10 ns with ``scan_en`` held at 1.

``rst_n`` is synchronous and active low. ASAP7's scan flip-flops have no
asynchronous reset, which settles the choice. Reset clears the request queue's
states and pointers, the valid bits and pointers of the reload entries, the
array write buffer, the gathering queue and the translation buffer, the
round-robin pointer, the walker, the outcome register, the configuration
registers, the credit count and every handshake and response register. Wide
payload registers are not reset. The four handshake outputs
(``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_req_valid`` and ``l2_ret_credit``)
come straight from reset registers. A combinational path from ``rst_n`` to them
would not fit the port budgets, so instead no transfer counts at an edge where
``rst_n`` is low. After reset the 64-cycle tag walk clears the valid bits of all
four tag macros while ready stays low.

The block owes L2 its 4 credits after reset and pulses ``l2_ret_credit`` in the
first 4 cycles after ``rst_n`` rises. Each beat received adds one owed credit,
and one is paid a cycle while any is owed, so a beat's credit normally leaves
in the cycle after the beat. The block takes a beat in every cycle and never
holds one back.

The flip-flops are swapped for scan flip-flops after floorplanning and stitched
into 8 chains of balanced length by location after global placement (871 or
872 flip-flops each). The RTL leaves ``scan_out`` tied low and ``scan_in``
unread for that. Each chain's last flip-flop drives its ``scan_out`` port
through a buffer at the pin, like every other output.

Once the clock tree is built, the chains are stitched again
(``flow/scan_restitch.tcl``), because a hop between flip-flops below different
clock gates shares only the top of the tree. Its hold check then carries the
derate of both branches, about 0.1 x 300 ps at FF, on top of the skew between
the groups, and in run P8 such hops took 6,253 of the 7,445 hold cells. The
second stitch orders the flip-flops by one walk through the built tree. The
flip-flops of a leaf net stay together, and among the branches below one net the
one whose clock arrives latest is taken first (within 5 ps, then the nearest),
so that a hop between branches runs from a later clock to an earlier one. The
walk is cut into the same eight chains of 871 or 872. On P8's placement the
tree stage then needed 1,483 hold cells instead of 7,256, with the same setup,
hold and skew. In run P9, the first full build with the second stitch, 6,383
of the 6,963 hops stayed within a leaf net and 45 crossed between gate groups.

Clock gates are ICGx4 LVT cells behind a wrapper, with the test enable on
``scan_en``. One gate serves each rarely loaded wide register, 46 gates in all
at 20 translation buffer entries: the request queue entries, the TC request
register, the translation buffer entries, the gathering-queue and write-buffer
entries, the reload entries, the TC data registers, the beat copy, the response
data, the L2 request address and payload, the L2 return data and the walker's
page number.

The clock tree uses only LVT buffers, inverters and clock gates of drive 4 and
up. The macros and the clock gates hang on one branch of the tree and the
ungated registers on another, and the tree builder balances the two with delay
buffers. Hanging each macro on the nearest register leaf instead left the east
macros far from any leaf and their clock several hundred picoseconds late.

The tree builder does not balance the subtrees below the clock gates. In the
first clock tree the register groups arrived between 367 ps (the 520 TC data
registers below one gate) and 494 ps at SS, and hold repair stalled at -42 ps.
A balancing step therefore runs after clock tree synthesis and before any
repair. It treats the registers below each clock gate, the ungated registers
and each macro as a group, and delays every early group with BUFx4 clock
buffers where its own part of the tree starts, until its mean arrival is within
15 ps of the latest group's. For a gated group the buffers go ahead of the
gate, so the gate's enable keeps its timing. The latest group is taken once,
before the first buffer, and a buffered group can end later than it. In run P9
the step added 64 buffers in 5 rounds and left the group means within 69.8 ps
of each other. The routed tree still met the skew target (integration notes,
Clocks).

A macro clock pin loads its balancing buffer with about 25 fF, and a BUFx4 that
drives both pins of a tag macro takes about 90 ps at SS. In run P6 that left the
tag macro of way 0 62 ps after the registers' mean. The balancing buffer in
front of each macro is therefore sized among the clock buffers (BUFx4 to BUFx24)
to bring the macro's mean arrival nearest the registers' mean after the tree. A
macro that is more than 20 ps early behind the slowest size also gets one more
BUFx4 in front of its pins. Both steps rest on the estimate of the long clock
wires to the far data macros, which is why clock wires are estimated with M5's
values (Layer RC below). In run P7, estimated with the mean clock wire, the data
macros of ways 2 and 3 were placed within 8 ps of the registers' mean and
arrived 51 to 56 ps before it once extracted. In run P9 the sizing found every
macro within 7 ps of the registers' mean and added no buffer. Routed and
extracted, every macro clock pin was within 25 ps of that mean at SS, the
earliest being the data macro of way 2, bank 1 (24.3 ps early).

A clock gate's clock arrives about 100 ps ahead of the clock of the registers
below it, so its enable has about 100 ps less than a path between registers.
An enable should therefore come straight from a register or through a few gates
after one.

Sign-off limits the slew at a register's clock pin to 60 ps at the typical
corner. On this block a leaf's slew is set by its wire rather than its driver.
The registers below one reload entry's gate are spread along the compare logic,
and in run P21 a BUFx24 leaf of reload entry 0 served sinks 110 um apart and
reached 61.3 ps. The tree's estimate cannot judge this, since with clock wires
estimated on M5 it puts the TC data leaves near 88 ps where they extract well
under 60. The ECO round therefore times every register clock pin at the typical
corner on extracted parasitics. A leaf net with a pin over 57 ps is split in two
halves along the longer side of its loads, each behind a BUFx8 at its centre,
and the next round times the result afresh. In run P22 the first round found
15 pins over 57 ps on three leaves (67.3 ps at worst) and split them, and the
second read 56.8 ps at worst with setup at +43.2 ps and hold at +7.1 ps. The split
registers arrive up to 50 ps after the mean, which raised the skew at SS to
68.5 ps (target 80 ps).

Technology set-up
=================

The flow does not read the installed ASAP7 platform directly.
``flow/platform.py`` builds the block's own platform in ``build/platform/asap7``
from the installed kit (``make platform``, which every flow target runs first in
a clean build and again whenever the script or a cell list changes). Every file
of the kit is linked there unchanged, except ``config.mk``, which is the kit's
with three settings replaced and three added, and ``setRC.tcl``, which is
written anew. The block's own choices are the three cell lists in
``flow/cells``. The set-up may only remove or tighten. The table gives each item
and its reason, and the notes below it say where an item does more than that.

.. list-table::
   :header-rows: 1
   :widths: 18 22 28 32

   * - Item
     - Kit
     - Block
     - Reason
   * - Signal layers (``MAX_ROUTING_LAYER``)
     - M2 to M7, clocks M4 to M7, as a default
     - the same, with M7 fixed as the top
     - M8 and M9 carry the power grid. The top layer is written so that no
       command line can raise it, and the script stops if the kit's top layer
       is below M7, where M7 would raise it.
   * - Cells that no tool may choose (``DONT_USE_CELLS``)
     - ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*``
     - the kit's four patterns and eight more (``dont_use.txt``)
     - flip-flops that the scan swap cannot replace, latches, and delay cells
       outside hold repair (below)
   * - Clock tree buffers (``CTS_BUF_LIST``)
     - not set, so the tree builder may use any buffer
     - BUFx4, BUFx8, BUFx12f, BUFx16f and BUFx24, LVT
     - The tree uses only LVT cells of drive 4 and up.
   * - Clock cells (``clock.txt``, ``CLOCK_CELLS``)
     - none
     - 27 LVT buffers, inverters and clock gates of drive 4 and up
     - The tree buffers above and the macro clock sizing take their cells
       from this list. The script rejects an entry that is not LVT, drives
       less than 4 or is on the don't-use list.
   * - Hold cells (``hold.txt``, ``HOLD_CELLS``)
     - BUFx2 (``HOLD_BUF_CELL``)
     - HB1xp67, HB2xp67 and BUFx2
     - Delay cells are used for hold alone, and only the two smallest, so
       that delay is added in small steps (Hold).
   * - Layer RC (``setRC.tcl``)
     - a fit to four other designs
     - one line that sources ``flow/parasitics.tcl``
     - Estimates before extraction use the block's own fit (Layer RC).
   * - Macros without layout (``GDS_ALLOW_EMPTY``)
     - ``fakeram.*``
     - ``fake.*``
     - The kit has no layout for the regfile macro either.

The patterns that ``dont_use.txt`` adds are these:

- ``DFFHQx4``, ``DFFLQx4``, ``DFFLQN*``, ``DFFASRHQN*`` and ``SDFL*``.
  The scan swap replaces every ``DFFHQN`` flip-flop with the ``SDFH`` of its
  drive, and ASAP7's scan flip-flops have an inverted output only. Synthesis
  therefore gets no flip-flop without such a twin: none with a true output,
  on the falling edge or with an asynchronous set or reset.
- ``DHL*`` and ``DLL*``, the latches. The block has none.
- ``HB*``, the delay cells. Hold repair releases ``hold.txt`` for its own run
  and sets the don't-use list back at once, after the tree, after global
  routing and in the ECO round.

The don't-use list keeps the kit's patterns and adds to them. The clock, tree
and hold lists are sets of the kit's cells, and the script stops on an entry
that matches no cell of the kit. The top routing layer stays at the kit's own
M7. These items only narrow what the kit allows. Three more need a closer look,
and the last two of them widen a default of the kit.

- The kit bars ``SDF*`` and ``ICG*``, and the set-up keeps them barred, so no
  tool picks either on its own. The block still contains 6,971 SDFHx1 and 46
  ICGx4 (run P9), because the scan swap places each SDFH by name and the clock
  gate wrapper instantiates ICGx4, for the full scan and clock gating that the
  block needs. A don't-use setting does not stop a cell that is named.
- The kit's ``*xp*`` pattern also bars HB1xp67 and HB2xp67. Hold repair lifts
  that bar for the cells of ``hold.txt`` alone while it runs. This is the one
  place where a tool may choose a cell that the kit's list bars, and hold is
  the one use that the requirements allow delay cells. HB3xp67 and HB4xp67
  stay barred.
- ``GDS_ALLOW_EMPTY`` widens the kit's ``fakeram.*`` to ``fake.*``. Neither
  fake macro has a layout in the kit, and the kit's own setting already lets the
  data macro stand as an empty cell in the GDS. The wider pattern lets the
  regfile macro do the same. It applies to the GDS merge alone.

The layer RC file neither removes nor tightens. It changes the estimates that
placement, the clock tree and repair work from, not a rule or a limit. Every
extraction, in the flow's final report, in the own checks and in sign-off, uses
the kit's extraction rules unchanged, so an estimate that is too optimistic
shows as a miss there. The estimate is also held to extraction on the worst
setup endpoints (Layer RC). One more value is set outside the platform. The
kit gives M8 and M9 no resistance, which stops the flow's own final grid report,
so ``flow/final_rc.tcl`` gives them the extraction rules' values for that report
alone. Sign-off's grid analysis takes its resistances from the kit, whatever the
flow sets.

The design settings narrow the kit further. ``ASAP7_USE_VT = LVT`` in
``flow/config.mk`` reads the LVT libraries only, so no SLVT cell can be placed.

To check these statements we compared the platform that run P9 generated with
the kit. Its ``config.mk`` differs from the kit's in ``DONT_USE_CELLS``,
``MAX_ROUTING_LAYER`` and ``GDS_ALLOW_EMPTY`` and adds ``CTS_BUF_LIST``,
``CLOCK_CELLS`` and ``HOLD_CELLS``, and every other file but ``setRC.tcl`` is a
link into the kit. The kit's LVT library has five more buffers of drive 4 and
up (BUFx4f, BUFx5, BUFx6f, BUFx10 and BUFx12), which the clock list leaves out.
In P9's final netlist every one of the 35,834 standard cells is LVT, and the
clock nets are driven by BUFx24 (856), BUFx4 (61), BUFx8 (2), BUFx16f (1) and
ICGx4 (46) alone. The only cells that match a don't-use pattern are the 6,971
SDFHx1, the 46 ICGx4 and 1,665 HB2xp67 placed by hold repair.

Floorplan
=========

The outline follows from the macro area, the estimated cell area and a starting
utilization of 53%.

==========================================  ==================
Item                                        Area (um2)
==========================================  ==================
8 data macros, 16.72 x 84.00 um each        11,236
4 tag macros, 8.36 x 28.00 um each          936
cells, about 48,000 (estimate)              5,500
total                                       17,672
core at 53% utilization                     33,343
==========================================  ==================

At 1.5:1 that core would be 149.0 x 224.6 um. The cell area is an estimate. The first synthesis came out near 36,000 cells,
about a quarter below the planned 48,000, and the frozen RTL synthesizes to
31,401 cells with the flow's settings (run P4), the 12 macros included. The logic maps
to fewer and larger cells than the estimate assumed, so the outline was fixed at
RTL freeze from the synthesized area instead.

==========================================  ==================
Item                                        Area (um2)
==========================================  ==================
8 data macros and 4 tag macros              12,172
cells of the frozen RTL, synthesized        4,369
total                                       16,541
core at 53% utilization                     31,209
==========================================  ==================

Rows are 0.27 um and M4 tracks 0.048 um, so heights are kept to multiples of
2.16 um, and widths to 0.432 um (whole sites and M5 tracks). The die adds a
2.16 um margin on every side. A die on steps of 4.32 um in width and 6.48 um in
height is then exactly 1.5:1, and its core stays on both grids. The step
nearest 53% gives:

==============================  ======================  ==============
Quantity                        Width x height (um)     Area (um2)
==============================  ======================  ==============
die                             146.880 x 220.320       32,361
core                            142.560 x 216.000       30,793
==============================  ======================  ==============

The core's starting utilization is 53.7%. The next step down would give 57.1%
and the next up 50.6%. ``flow/config.mk`` holds the die as ``DIE_SIZE``, and
``flow/outline.tcl`` derives the same die from the synthesized area on every
run and reports any difference.

The data flow runs from the west edge, where all four buses enter, eastward to
the macros and back. The floorplan follows it in three parts.

- The data field holds four columns, one per way, with way 3 flush with the
  east edge and way 0 farthest west. Each column has its bank 0 macro flush
  with the north edge and its bank 1 macro flush with the south edge, pins
  facing west. The bank 0 macros are mirrored north to south (MX), because
  the macro's clock pin sits in its top-left corner. Mirrored, their signal
  pins still face west and the clock pin faces the rows between the data rows,
  where the clock buffers that drive it can stand. Unmirrored, those buffers
  landed over the north macros, far from any row, and could not be legalized.
  Between the columns run 5 um routing channels with placement blocked,
  because ASAP7 gets no tap cells in rows shorter than 14 um.
- The tag column holds the four tag macros, one channel west of way 0,
  stacked at mid-height with way 0 on top and pins facing west. Each macro
  starts on a 2.16 um step, so the stack is 3 x 28.08 + 28 = 112.2 um tall. The
  tag column sits closest to the hit registers because the tag compare is the
  longest path of TC.
- The west band holds all pipeline logic, the queues, the translation buffer,
  the walker and the per-way TC registers. Port registers line the west edge,
  the LSU group in the north half and the L2 group in the south half.

Across the core, the data field takes 4 x 16.72 + 3 x 5 = 81.9 um, and the
channel and the tag column 5 + 8.4 = 13.4 um. The rest is the west band. The
two data rows take 2 x 84 = 168 um of the height, and the gap between them holds
cells and gives the band room to spread east at mid-height.

With the fixed outline the quantities compare with the estimate as follows:

==============================  ==================  ==================
Quantity (um)                   From the estimate   Fixed outline
==============================  ==================  ==================
core, width x height            149.0 x 224.6       142.6 x 216.0
die, width x height             153.3 x 228.9       146.9 x 220.3
west band                       53.8                47.3
gap between the data rows       56.6                48.0
==============================  ==================  ==================

A 1.08 um row halo on each side of the macros leaves about 2 um less of rows in
the gap.

Signals cross the macros on M6 and M7. About 540 nets cross way 0's north macro
(the other three macros' 384 read bits, the bank's 128 write bits, address and
control), against 1,312 M6 tracks over its 84 um height (64 nm pitch). The
farthest address pins are about 200 um from the west edge, and the last 80 um of
that wire runs over macros and channels where no buffer can stand.

All 709 signal pins (690 bus pins and 19 for clock, reset and scan) are on M4
on the west edge, north to south in the order lsu request, lsu response, clock,
reset and scan, L2 request, L2 return. The pin script spreads them evenly over
the usable M4 tracks of the edge, which puts one pin on every sixth track,
0.288 um apart (run P9), so the pins take 204 um of the 220 um edge.

Power grid
==========

Signals use M1 to M7, and power uses the rails and M8 and M9. The cells take
power from M1 and M2 rails on every row. Vertical M9 straps, 0.8 um wide, run in
VDD and VSS pairs at a 10.8 um pitch. The rails join the M9 straps above them
through via stacks, and so do the macros' M4 supply pins. Horizontal M8 straps,
0.288 um wide at the same pitch, join M9 over the rows. Each is centred on a
rail of its own net, because an M8 strap over a rail of the other net would
block that rail's via stacks. The M9 straps are the block's supply pins.
A macro pin's stack is four cuts wide (0.374 um), so that its pads on M5 and M7,
which lie across those layers' direction, stay within their width limits of 0.48 and
0.64 um. The rail stacks' M3 pads are drawn 38 nm tall (``flow/pdn_pads.tcl``). At
pdngen's 34 nm their upright sides are short edges, which the design rules keep 25 nm
from a wire's side, while the router keeps 18 nm. Every via stack and array uses a cut
pitch of 0.114 um, the one that V8 needs.
At pdngen's default pitch the V6 and V8 cuts of the stacks stood 34 and 57 nm
apart and broke the deck's spacing rules. Because each M8 strap lies on a rail
of its own net, the M8-M9 array of the upper grid and the rail's M2-M9 stack
land on the same M9 crossing, and their cuts stand 17 nm apart. The flow's
final step removes each such array (``flow/pdn_vias.tcl``, 251 of 270 in runs
P7, P8 and P9), since the stack already joins the strap to M9 there.

No M8 strap can cross a macro, whose via stacks take that layer, and the tag
column cuts the rows between the two data rows off from the west band. Those
rows reach the rest of the grid only through the M9 pair that stands in the
2.5 um of rows east of the tag column. The pairs are therefore laid out from the
tag column, so that one pair crosses the tag macros and the next lands in that
strip.

The static drop limit is 3% per rail. Sign-off judges it with the power of the
workload run at the typical corner, against that corner's 0.70 V supply, so the
limit is 21.0 mV. At the assumed 4 mW for each data macro and 1.5 mW for each
tag macro, the macros draw 8 x 4 mW + 4 x 1.5 mW = 38 mW. In run P9 sign-off
counted 88.5 mW in all, 76.5 mW of it in the macros from their Liberty views and
those figures, and the drop from the M9 pins was 16.9 mV (2.41%) on VDD and 13.1
mV (1.88%) on VSS, both worst at the tag macro of way 3. The macro power is an
estimate, so the drop is one too. The share that this leaves for the chip's grid
is given in the integration notes.

Timing budgets
==============

The clock period is 1,176 ps, with 35 ps setup uncertainty and a 5% derate on
cell and net delays. The macros have a typical-only timing model, so their
delays get a 10% derate instead. The data macro's clock-to-output of 218 ps
becomes 240 ps, and its setup time is 50 ps. A flip-flop's setup is about 30 ps
at SS.

Setup slack must be at least +117.6 ps (10% of the period) after placement,
+58.8 ps (5%) after clock tree synthesis and zero or better when routed and
extracted. Run P10 met all three (+134.0, +64.2 and +53.1 ps), as did release 1.3's
run P22 (+150.6, +60.8 and +42.8 ps), and the
stage-margin table gives each stage's worst path. The placement figure is the
one that sizes the logic, so the budgets below are the nominal delay that a
path may use at placement:

    budget = (1,176 - outside - 35 - setup - 117.6 - macro output) / 1.05

=========================================  =======  ======  =====  ==========
Path                                       Outside  Setup   Start  Budget
=========================================  =======  ======  =====  ==========
LSU input to request register              470      30      0      498
LSU input to data macro address (AC)       470      50      0      479
tag macro to hit register (TC)             0        30      240    717
data macro to TC data register             0        30      240    717
TC registers to response register (FM)     0        30      0      946
register to LSU output                     470      0       0      527
L2 input to register                       590      30      0      384
register to L2 output                      590      0       0      413
=========================================  =======  ======  =====  ==========

All figures are in ps. The register-to-register budgets include the launching
flip-flop's clock-to-output of about 70 ps. Every figure that rests on a macro
is an estimate, because the macro timing is typical-only.

The expected use of each budget is:

- AC carries the input buffer, the address multiplexer and about 200 um of wire
  to the farthest data macro, the last 80 um unbuffered. It also carries the
  translation buffer's page compares, from the port to the registered match,
  and the drain choice, which must keep the write buffer out of the bank that
  the entering request reads. In a placement of the frozen RTL the two tightest
  groups were the match register (+130 ps) and the data macros' write strobes
  through the drain choice (+134 ps), against the +117.6 ps target.
- TC's tag path is 240 ps of macro read, a 51-bit compare and parity and the
  wire to the hit register, about 500 ps in all.
- FM is the way select across the band, the write-buffer overlay, the 16:1
  byte rotate and the store merge, about 600 ps.
- The port paths hold no logic. Inputs go to a register at the west edge and
  outputs leave one.

The step from +117.6 ps to +58.8 ps after clock tree synthesis leaves room for
the 80 ps skew target and the derate on the clock paths that are not shared.
The last 58.8 ps covers the difference between estimated and extracted wires.

After the tree, setup repair aims at +70 ps, and setup and hold repair run twice
in turn. A hold cell that lands on a net shared with a setup path takes back
margin that the first setup pass left. In run P21, with one pass aimed at +60 ps,
setup repair stopped at +49 ps on the gathering queue's gate enables and a delay
cell on ``lsu_req_valid`` left the path to ``lsu_req_ready`` at +50 ps. On the
same placement the two passes end at +60.8 ps.

Hold
----

Hold is checked at FF with 8 ps uncertainty. The macro pins are the hard part.
Both macros have a hold time of 50 ps, and a macro's clock may arrive up to the
80 ps skew later than the launching register's, while an FF clock-to-output is
only about 20 ps. A macro input can thus need about 50 + 8 + 80 - 20 = 118 ps of
added delay, so we plan for 120 ps on each macro-input net. There are about 430
of them: 288 to the data macros (two row buses of 8 bits, two write-data buses
of 128 bits and an enable and a write strobe for each macro) and 145 to the tag
macros. The hold buffers stand in the logic band, not in the channels.

Hold repair may insert only HB1 and HB2 delay cells and BUFx2, so that delay is
added in small steps. With the larger delay cells allowed, the repair put three
of them (102, 158 and 152 ps at SS) on the path from ``lsu_req_addr`` to a data
macro's row address, an input with a minimum delay of 0, and that path lost
nearly all its setup slack. In run P8 hold repair placed 7,443 HB2xp67 and 2
BUFx2, and no HB1xp67. Only 11 of them were on macro inputs, because the macros'
clocks are balanced to the registers (Clocks, reset and test). Most were on scan
hops, which the second stitch after the tree removes, and about 800 on paths
from input ports, whose minimum delay is 0, into the gathering-queue and L2-port
registers, whose clock gates put them later than the registers' mean. In run
P9, with the second stitch, the routed block carried 1,668 cells placed by hold
repair and no HB1xp67: 1,665 HB2xp67, 2 BUFx2 and one that a later repair step
resized to BUFx3.

Layer RC
--------

Every estimate before extraction, in the flow and in the project's own checks,
comes from ``flow/parasitics.tcl``. The generated platform's ``setRC.tcl`` sources
it, and so does ``LAYER_PARASITICS_FILE``, because ORFS reads one or the other
depending on the step. It takes the per-layer resistance and capacitance and the
signal wire fitted to OpenRCX extraction of a routed run (``flow/layer_rc.tcl``,
written by ``make check-rc``, at present the fit to run P7). The fit takes the
routed length of every net on each layer and its vias, and solves for the
values that reproduce the extracted totals. Layers and vias with less than 2%
of the length or the cuts keep the kit's values.

Clock wires are estimated with M5's fitted values, not with the fit's mean clock
wire. That mean is dominated by short leaf nets on M2 and M3, but the delay that
matters is on the trunk nets to the far data macros, 80 to 160 um long, which the
router puts on M5 to M7. On run P7's final placement the mean clock wire put the
clock of way 2's data macros at 397 ps, extraction at 319 ps, and the tree was
balanced to the wrong figure. With M5's values the estimate reads 341 ps.

The estimate is held to extraction on the arrivals at the 200 worst setup
endpoints, within 5% on average and 10% at worst.

=============================  =============  ==========  ==========
Figure                         Kit's values   Used        Limit
=============================  =============  ==========  ==========
signal wire (ohm/um)           32.3           40.6
clock wire (ohm/um)            51.4           19.0 (M5)
mean arrival error, run P10                   1.23%       5%
worst arrival error, run P10                  +6.24%      10%
=============================  =============  ==========  ==========

The values were fitted to run P7, and the errors are those of run P10, which was
built with them, so the fit is judged on a run that it was not fitted on. The
endpoints are timed as sign-off times them. A fresh fit to P10, with the fit's
mean clock wire in place of M5's, gives 1.71% and 7.31%. The layer RC and
correlation report gives every layer's values, the endpoints with the largest
errors and the figures of earlier runs.

The 950 MHz grade (release 1.2)
===============================

The faster part of the processor takes a faster grade of the block: release
1.1's function and cycle timing, built again from synthesis with a 1,050 ps
clock (952 MHz, sold as 950 MHz) at SS. Its outline, signal pins, pin order and
supply straps are release 1.1's, so it drops into the same slots of the chip.
The grade is built on release 1.1's RTL and database, and its work is deferred
until it is taken up again on release 1.3's RTL. Its make targets
(``grade/grade.mk``) are therefore left out of the build and CI, and they run at
commit e2859b9, where ``make grade`` builds it. The figures below are those of
its runs P16 to P18.

What stays and what changes
---------------------------

=====================================  ===================  ===================
Item                                   850 MHz              950 MHz grade
=====================================  ===================  ===================
period, ``func``                       1,176 ps             1,050 ps
port budgets, LSU / L2 / other         470 / 590 / 470 ps   unchanged
scan shift clock and budgets           10 ns, 3 ns          unchanged
uncertainty, setup / hold              35 / 8 ps            unchanged
stage margins                          +117.6 / +58.8 / 0   +105.0 / +52.5 / 0
skew                                   80 ps                80 ps
SLVT share                             at most 35%          at most 35%
macro power for IR, data / tag         4.0 / 1.5 mW         4.48 / 1.68 mW
static IR drop, the block's own        3%                   2.3%
=====================================  ===================  ===================

The port budgets are absolute. The L2 ports run through the LSU's channel, whose
wire does not get faster with the part, and no other figure has been given for
a faster part. The macro power scales with the clock. The IR limit is the
block's share of the whole path from the chip's supply (integration notes,
Power).

The grade differs from release 1.1's build in five points, each from the trial
placement of run P16:

- Synthesis maps for delay at 1,050 ps (``ABC_AREA = 0``) on LVT cells alone.
  The later stages load SLVT as well, and timing repair swaps a cell to SLVT
  only where a path needs it. The first Vt named gives the flip-flops, the tie
  cells and the clock tree, which stay LVT.
- The RTL gets a timing patch of its own, ``grade/late_inputs.patch``, applied
  on top of the TLB_FLUSH patch. Wherever a late input (the L2 return, L2's
  ready, the LSU request) went through logic into a register, each next state
  is now made from registers alone for every value that the input can take,
  and the input selects last. The select is a small wrapper,
  ``l1d_late_select``, of two kit cells (an inverter and an AO22), because
  delay-mapped synthesis assumes every input to arrive with the clock and
  buried a plain RTL select 7 to 12 cells deep. Every register and port keeps
  its cycle behaviour, and ``make grade-proof`` proves each register's next
  state and each output equal to release 1.1's RTL.
- Each clock gate is split, ahead of the tree, into clones of at most 24 nearby
  registers (``grade/gate_clones.tcl``). A gathering-queue entry's 191 registers
  span 176 um of the band, and with one gate the tree below it clocked the gate
  141 to 146 ps before its registers, which that much shortened the enable's
  cycle. With clones the lead is about 80 ps. The clones share the gate's
  clock, enable and test enable, so the function is unchanged.
- Hold repair keeps 25 ps of margin instead of 15 ps. Release 1.0's closest
  hold at FF, +7.1 ps, was an LSU input with a minimum delay of 0 into the
  request queue, where routing took 8 ps of the 15.
- The power grid is strengthened on M8 and in the via stacks for the lower IR
  limit at the higher current, with the M9 straps, the supply pins, placed from
  the die exactly where release 1.1 has them.

Timing budgets at 1,050 ps
--------------------------

With the same derivation as at 850 MHz and the grade's +105 ps placement margin,
a path may use at placement:

=========================================  =======  ======  =====  ==========
Path                                       Outside  Setup   Start  Budget
=========================================  =======  ======  =====  ==========
LSU input to request register              470      30      0      390
LSU input to data macro address (AC)       470      50      0      371
tag macro to hit register (TC)             0        30      240    610
data macro to TC data register             0        30      240    610
TC registers to response register (FM)     0        30      0      838
register to LSU output                     470      0       0      419
L2 input to register                       590      30      0      276
register to L2 output                      590      0       0      305
=========================================  =======  ======  =====  ==========

All figures are in ps. The L2 input budget is the tightest: 276 ps for the pin's
wire, its buffers and the logic behind it, which is why the late inputs select
last. In run P16, before the patch, the beat's id took 340 ps into the reload's
completion register.

Known limitations
=================

- The pointer-tag bits of a tag row are not covered by parity. A flipped bit
  turns an ordinary quadword into a pointer or back without detection.
- Stores that all fall in one bank, such as a 32-byte stride, run at one per two
  cycles, because the single-port macro gives the bank either a read or a write
  in a cycle.
- A load of a quadword that an older waiting store writes waits for that store
  and answers 3 cycles after its last reissue, because the store's data is not
  forwarded from the request queue. Every other hit answers within 4 cycles.
- A translation fault is held until the next walk starts or the next
  translation flush. A page table that is fixed after a fault takes effect at
  the next translation flush, such as a TLB_FLUSH.
- A TLB_FLUSH keeps every cached line, so it serves only the table changes that
  leave cached data right for its virtual address (interface specification,
  Tables and the translation buffer).
- The size of 48,000 cells was an estimate. With 20 translation buffer entries,
  the top of the accepted 12 to 20 and the setting nearest the estimate, the
  frozen RTL still synthesizes to about a third fewer cells. Nothing is added
  to reach the figure.
- Macro timing and the macro-based budgets rest on a typical-only model and are
  estimates.

Verification
============

The reference model in ``model/l1d_ref.py`` computes, from a sequence of
requests and an L2 memory image, each response's status, data and pointer tag
and the L2 writes with gathering off. It takes requests one at a time in
acceptance order and translates from the page tables in memory. That matches
the block as long as no page-table quadword that a walk has read is rewritten,
and walking is not turned off while translation stays on, between two
translation flushes (a TLB_FLUSH or a full flush), and no page moves to another
real page or loses its mapping between two full flushes. The model raises an
error on such a sequence rather than guess. Release 1.1's model has TLB_FLUSH. Its own tests
(``model/test_l1d_ref.py``) run in CI with pytest.

The self-checking testbench is written from this specification and the
interface specification. It has twelve runs, named by their plusargs, and its
directed cases are listed in ``tests/cases/directed_cases.txt``. The workload
run measures the throughput figures. The design review table lists each finding,
and each change that the RTL made to the reviewed architecture, with the run and
case that cover it.

The mutant check draws 30 mutants over all modules and 20 more in control logic.
On the draw of release 1.3's RTL the bench catches 29 of 30 and 19 of 20
(``signoff run signoff/l1d.toml --only mutants``, the testbench of commit
3dfc769). Earlier draws, of release 1.0's RTL, left six survivors before the
cases below were added. Five of them change behaviour that the specification
fixes, and each now has a directed case that fails on it. The numbers are those
of the check's report on the RTL that it drew from: 0, 10, 21, 26 and 95 on
release 1.0's, and 26 again on release 1.3's, where it names another mutant.

===  ======================================  ==============  ====================================
No.  Mutant                                  Run             Case that catches it
===  ======================================  ==============  ====================================
0    A load waiting for its beat in a line   test=streams    Both reloads busy and a load of each
     being reloaded reads the reload number                  line waiting for its own beat in
     of the neighbouring queue entry, so it                  neighbouring queue entries, each
     wakes on the other line's beat and                      answered exactly 5 cycles after its
     answers late.                                           beat enters.
10   Entry 2 of the gathering queue stops    test=pipeline   Ten stores to four quadwords while
     being the youngest of its quadword in                   L2 holds off give exactly five
     every cycle without an allocation, so                   writes.
     a later store takes a new entry.
26   A load that misses behind an older      test=pipeline   Both reloads held in L2 while an
     waiting request to its line waits for                   older request to an unmapped page
     a free reload entry instead of its                      walks and faults, with L2 answering
     turn behind that request (release                       the walker reads first: the load
     1.3's draw).                                            gets the held fault 1 cycle after
                                                             the older request.
95   The FM copy of the victim way is        test=pipeline   A miss displaced from FM by a
     loaded in every cycle, so an                            critical beat, then two more misses
     allocation held in FM by a critical                     in its set.
     beat makes the sibling way the most
     recent.
21   The request queue's room test counts    test=pipeline   A store to a reloading line cancelled
     to 5 instead of 4, so ready rises in                    twice with a request accepted in each
     the cycle in which the head is in FM                    cancel cycle, then a store and a load
     and the new request takes the head's                    to another quadword of its line
     entry.                                                  (twelve variants).
===  ======================================  ==============  ====================================

Mutant 21 compares the request queue's count with 5 instead of 4 in the room
test. The count keeps an entry until the head pointer passes it, so after a
replay the room test alone can hold ``lsu_req_ready`` low for a cycle, and the
mutant raises ready in those cycles. It is not equivalent. When the head
request is in FM, the mutant accepts a new request into the head's own entry
at the edge that releases it, so the head steps over the new entry while it is
in TC, and a load behind a cancelled store to its quadword completes ahead of
the store with stale data. This takes a store cancelled twice (its line
reloading, then a full gathering queue) with a request accepted in each cancel
cycle, and ``test=pipeline`` now has that case in twelve variants, which the
mutant fails with the load's old data. The mutant check then catches 30 of 30
over all modules (one of them proved equivalent by the check and one set
aside) and 19 of 20 in control logic. An unbounded proof (``make proofs``, sby
with abc pdr on the request queue, its pipeline inputs free) shows that the
RTL never accepts into an entry that holds a request, counting one that FM
releases at the same edge, and the same harness fails on the mutant and on a
room test at 6.

Two survivors remain, and neither can be told apart at the ports. Mutant 28 of
release 1.3's draw inverts bit 4 of the translation buffer's victim where the
entry replaced at a walk's install edge drops out of the match of the request
in AC (release 1.0's mutant 26, which a directed case caught there). In release
1.3 no request is in AC at an install edge. A walk starts only when no older
request waits, the walking request itself waits until the walk ends, ready is
low while it waits, and only the oldest waiting request can be reissued, which
happens after the install. The drop therefore never acts, and the mutant is
equivalent. This rests on that argument, not on a proof. Mutant 103 lets
entry 1 of the gathering queue take only the enabled bytes of a new store, so
the bytes of its WRITE_QW outside the byte enables keep older data. The
interface lets those bytes hold any value and L2 ignores them, so the mutant is
equivalent at the ports. With those bytes masked, the port traces of all twelve
runs match the RTL's in every cycle.

Model checking
--------------

The ordering rules are checked in two Murphi models, which ``make model`` runs
outside CI. Both check data (every load and every critical beat returns
the youngest older store's value), order (L2 ends with every store of a
quadword), messages that a state does not expect, queue overflows, and that a
state with nothing outstanding can always be reached. Each model runs in under
five minutes on four threads.

=================  ================================================  ==================
Model              Scope and size                                    Result
=================  ================================================  ==================
``l2_messages.m``  reloads, gathering queue, walker reads, credits   no error, 12.9
                   and one reset, with 2 lines of 2 beats, 2         million states,
                   reloads, a gathering queue of 2 and 2 credits,    181 to 253 s
                   and a store that waits at the head
``pipeline.m``     request queue, AC, TC, FM, replays, array write   no error, 1.2
                   buffer, forwarding, beat writes and victim        million states,
                                                                     135 s
                   choice, cycle by cycle, with 1 set of 2 ways, 2
                   lines of 2 quadwords, 2 reloads, a request queue
                   of 2, a gathering queue of 2 and a write buffer
                   of 1
=================  ================================================  ==================

With the rules as first written, the pipeline model found seven faults and the
message model one. Each is a row of the design review table, and the block
carries every fix:

- A store that arrives while an older store waits must wait too. In the block,
  ready stays low while any cancelled request waits, and a store behind a
  waiting request is cancelled.
- The gathering queue's full check in TC counts the store in FM and assumes that
  every store needs a new entry, because a merge can fail when its target is
  sent in between.
- The write buffer's room check in TC counts the entry that the store in FM
  takes.
- A store never merges into the entry that the L2 port takes at the same edge.
- The overlay for a load is chosen in TC and its data held until FM, so an entry
  that drains in between still serves the load.
- A reload read is sent at the earliest in the cycle after its allocation, so
  that it sees the queue entry of a store that was in FM at the allocation.
- At reset, the L2 side drops every read it has taken and not finished
  returning, not only beats already on the wire.

Two more rules were checked when the block's walk and hit rules changed, and
each model fails when its rule is put back as it was:

- A walk starts only while no older request waits. With the old rule, the
  message model finds a store to a page-table quadword waiting for its line's
  reload while a younger load of another line walks, and the walker's read
  returns the old value because no gathering-queue entry is unsent.
- A hit waits only for an older waiting store to its own quadword, and a miss
  for any older waiting request to its line. Letting a load of the waiting
  store's quadword pass gives a stale value, and letting a miss pass an older
  store to its line fails the new check that no older store to the line is
  still queued when a reload is allocated.

The models leave out what would make their state space explode, and the bench
covers those parts. The pipeline model has no reset, credits, translation,
configuration writes, pointer tags, byte enables or ids, and only two lines, so
it cannot keep a victim's bank busy with a third line until the beats arrive.
The rule that discards buffered updates of a victim way is therefore checked by
the bench alone. The message model decides requests one at a time and has no
configuration writes, chains of more than one step, gathering or cycle timing of
credits. Its younger load behind a waiting store exists only to show the old
walk rule failing. With the new rule that load would only wait, and keeping it
in the state pushed the reachability check past five minutes, so the model as
run leaves it out. A run with it and without the reachability check found no
error in 45.7 million states. Liveness is checked in the weak sense that an idle state stays
reachable, so starvation under an endless request stream is left to the bench's
throughput runs and watchdog.

The pipeline model lets new requests in while a cancelled request waits,
which the block does not. Every sequence of the block is thus also one of the
model's, and the model's result holds for it.
