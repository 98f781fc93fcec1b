=====================================
Zumbrota-L1D interface specification
=====================================

The block talks to the core's load-store unit (LSU) through a request port and a
response port, and to L2 through a request port and a credited return port. All
four buses and every other pin are on one clock, ``clk``. This document gives
what is seen at the pins and in the configuration registers, which is what a
testbench checks. How the block does it is in the specification.

This is the interface of release 1.3. Releases 1.0 and 1.1 break two of its
rules: a walk there can read the page tables before the write of an older store
that waits, and a load hit there waits behind any older waiting request to its
line. Release 1.0 also has no TLB_FLUSH, so select 0x18 is an unknown select
there (status 3, no effect).

Conventions
===========

A transfer on a valid/ready port happens at a rising edge of ``clk`` where
``rst_n`` is 1 and both valid and ready are 1. At an edge where ``rst_n`` is 0
nothing transfers on any port, whatever valid, ready and credit show.

Cycles are counted port to port. A request is on the port in cycle 0 and is
accepted at the edge that ends cycle 0. A response "in cycle 3" is on the
response port during cycle 3, so it is launched by the edge that ends cycle 2,
two edges after the acceptance. A hit runs like this:

=====  ===================================================
Cycle  Seen at the ports
=====  ===================================================
0      request on the LSU request port, accepted at the end
1      nothing (TC inside the block)
2      nothing (FM inside the block)
3      response on the LSU response port
=====  ===================================================

The same counting applies from a beat on the L2 return port.

Byte i of a 128-bit data bus is bits [8i+7:8i], and it is the byte at offset i
of the quadword in memory. Bit k of a quadword is bit k mod 8 of byte k/8. A
quadword address has bits [3:0] at 0. Every quadword of memory carries one
pointer-tag bit beside its 16 bytes.

Ports
=====

The pins are listed north to south in the block's pin order file
(``flow/pin_order.txt``). Within a bus, bit 0 is farthest north.

LSU request
-----------

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
lsu_req_valid      in   1      a request is offered
lsu_req_ready      out  1      the block takes a request at this edge if offered
lsu_req_op         in   2      0 load, 1 store, 2 configuration write, 3 illegal
lsu_req_ptr        in   1      pointer load (load), or the new pointer-tag bit (store)
lsu_req_id         in   4      returned with the response
lsu_req_addr       in   64     virtual address, or the register select
lsu_req_wdata      in   128    store data in memory byte lanes, or the register
                               value in bits [63:0]
lsu_req_be         in   16     store byte enables, lane i enables byte i
=================  ===  =====  =====================================================

LSU response
------------

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
lsu_rsp_valid      out  1      a response is on the port in this cycle
lsu_rsp_id         out  4      the request's id
lsu_rsp_status     out  2      0 OK, 1 translation fault, 2 protection fault,
                               3 illegal request
lsu_rsp_data       out  128    rotated load data, 0 for every other response
lsu_rsp_tag        out  1      pointer-tag bit for a pointer load, else 0
=================  ===  =====  =====================================================

L2 request
----------

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
l2_req_valid       out  1      a request is offered
l2_req_ready       in   1      L2 takes the request at this edge if offered
l2_req_cmd         out  2      0 READ_LINE, 1 READ_QW, 2 WRITE_QW
l2_req_id          out  2      0 and 1 reload entries, 2 walker, 3 write
l2_req_addr        out  50     real address, quadword aligned
l2_req_data        out  128    write data in memory byte lanes
l2_req_be          out  16     write byte enables
l2_req_tag         out  1      write: the quadword's new pointer-tag bit
=================  ===  =====  =====================================================

L2 return
---------

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
l2_ret_valid       in   1      a beat is on the port in this cycle
l2_ret_id          in   2      id of the read that the beat answers
l2_ret_qw          in   3      quadword index of the beat within its line
l2_ret_data        in   128    the quadword, in memory byte lanes
l2_ret_tag         in   1      the quadword's pointer-tag bit
l2_ret_credit      out  1      one beat credit returned to L2 in this cycle
=================  ===  =====  =====================================================

Clock, reset and scan
---------------------

=================  ===  =====  =====================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================
clk                in   1      the only clock, 1.176 ns functional and 10 ns in shift
rst_n              in   1      synchronous reset, active low
scan_en            in   1      0 in functional mode, 1 in scan shift
scan_in            in   8      scan chain inputs
scan_out           out  8      scan chain outputs
=================  ===  =====  =====================================================

Requests
========

The LSU offers a request with ``lsu_req_valid``. ``lsu_req_ready`` comes from a
register and depends on no input in the same cycle, so the LSU may use it to
decide what to offer. The block samples the request only at the transfer edge,
so while ready is low the LSU may change or withdraw an offered request. The
cycles in which ready is low are listed in Ready and replays. The LSU keeps the ids of the
requests in flight distinct, so at most 16 are in flight. An id is free again in
the cycle of its response.

Every accepted request gets exactly one response. The response port has no
back-pressure. ``lsu_rsp_valid`` is high for one cycle with the id, status, data
and tag. In a cycle without a response every ``lsu_rsp_*`` output is 0.
Responses to different requests can come in any order, and each carries its own
id.

Load
----

A load reads the aligned quadword that holds ``addr``. The response data is that
quadword rotated so that the addressed byte becomes byte 0:

    response byte i = quadword byte ((addr[3:0] + i) mod 16)

For example, a load at an address ending in ``0x5`` returns bytes 5 to 15 of the
quadword in response bytes 0 to 10 and bytes 0 to 4 in response bytes 11 to 15.
The LSU picks the size it needs from the low bytes. ``lsu_req_be`` and
``lsu_req_wdata`` are ignored.

With ``lsu_req_ptr`` at 1 the load is a pointer load, and ``lsu_rsp_tag`` is the
quadword's pointer-tag bit. With ``lsu_req_ptr`` at 0, ``lsu_rsp_tag`` is 0.

A load that faults returns status 1 with data 0 and tag 0.

Store
-----

For every lane i with ``be[i]`` at 1, byte i of ``wdata`` replaces byte i of the
aligned quadword. The data is in memory byte lanes and is not rotated. The
quadword's pointer-tag bit becomes ``lsu_req_ptr``: a pointer store sets it and
an ordinary store clears it. That happens even when ``be`` is all zero, so a store
with no byte enabled still sets or clears the tag.

Every store that does not fault goes to L2 as a write. On a hit it also updates
the cached line. A store miss allocates no line. The response has status 0,
data 0 and tag 0.

A faulting store (status 1 or 2) has no effect. It writes neither the cache nor
L2.

Configuration write
-------------------

``addr[7:0]`` selects a register and ``wdata[63:0]`` is the value. ``be``, ``ptr``
and the rest of ``addr`` and ``wdata`` are ignored, so ``0x118`` selects
TLB_FLUSH as well. The response has status 0, data 0 and tag 0. An unknown
select (``0x04``, ``0x19`` or ``0xFF``, for example) returns status 3 in cycle 3
and has no effect.

Op 3
----

A request with op 3 returns status 3 and has no effect.

Status
------

======  ==================  ===================================================
Value   Name                Given to
======  ==================  ===================================================
0       OK                  every request that completes normally
1       translation fault   a load or store whose translation fails
2       protection fault    a store to a page without write permission
3       illegal             op 3, or a configuration write to an unknown select
======  ==================  ===================================================

Pointer tags
============

Every quadword of memory has one pointer-tag bit, held in L2 and in each cached
line. The rules are:

- A store sets the bit of its quadword to ``lsu_req_ptr``, whatever its byte
  enables.
- A pointer load returns the bit in ``lsu_rsp_tag``. An ordinary load returns 0.
- A WRITE_QW carries the bit in ``l2_req_tag``, and L2 sets the quadword's bit to
  it. A reload beat and a walker beat carry it in ``l2_ret_tag``.

For example, a pointer store of 8 bytes to ``0x1000`` followed by a 1-byte
ordinary store to ``0x100F`` leaves the quadword at ``0x1000`` with its tag bit
clear, and a pointer load of ``0x1000`` then returns tag 0.

Configuration registers
=======================

The registers are written by configuration writes and cannot be read. All reset
to 0.

===============  ==========  ============  ============================================
Register         Select      Bits used     Meaning
===============  ==========  ============  ============================================
TABLE_BASE       0x00        [49:4]        real address of the page table, with
                                           bits [3:0] taken as 0
HASH_MASK        0x08        [19:0]        mask applied to the walker's hash, and
                                           the anchor table's size less one
ENABLE           0x10        [2:0]         see below
TLB_FLUSH        0x18        none          not a register: drops every buffered
                                           translation and the held fault
===============  ==========  ============  ============================================

=====  =========  ================================================================
Bit    Name       When set
=====  =========  ================================================================
0      translate  addresses are translated (when clear, real = ``addr[49:0]``)
1      walk       a translation buffer miss starts a walk (when clear, it faults)
2      gather     a store may merge into an unsent gathering-queue entry
=====  =========  ================================================================

A configuration write starts only when every older request has been decided
and the walker is idle. Every request accepted after it is handled with the new
value. ``lsu_req_ready`` is low from the cycle after the write is accepted up
to its response, and can rise in the response cycle at the earliest, so no
request is accepted in between.

A write to TABLE_BASE or HASH_MASK, whether or not the value changes, or an
ENABLE write that changes the translate bit, also does the following before it
answers:

#. it waits until every gathering-queue entry has been accepted by L2 and both
   reloads have completed,
#. it flushes the translation buffer and the held fault,
#. it runs the 64-cycle tag walk that invalidates every cached line.

It answers in cycle D + 65, D being the first cycle after its FM cycle that
follows L2's acceptance of the last gathering-queue entry and the write cycle of
every reload's last beat. After it, every access misses at first and is translated under the new
settings. An ENABLE write that changes only the walk or gather bit does none of
this. Such a write is a full flush in the sections below.

TLB_FLUSH
---------

A write to TLB_FLUSH, of any value, drops translations without the tag walk.
It

#. waits until L2 has accepted every gathering-queue entry, so that every older
   store is in L2 before it answers and before any younger request walks. It
   does not wait for the reloads, which run on meanwhile,
#. invalidates every translation-buffer entry and the held fault, at the edge
   that launches its response,
#. answers with status 0, data 0 and tag 0.

Nothing else changes: no configuration register, no cached line, no reload and
no credit. A TLB_FLUSH and every full flush are translation flushes in the
sections below.

Let cycle F be the write's FM cycle, cycle 2 when it is not cancelled or
displaced. When the gathering queue is empty in cycle F, the response is in
cycle F + 1, as for an ENABLE write that changes only the walk or gather bit.
Otherwise, with A the cycle in which L2 accepts the last gathering-queue entry,
the response is in cycle A + 2. When a critical beat's response falls in that
cycle, the TLB_FLUSH response and the flush come one cycle later, and the beat's
response keeps its latency. For example, a TLB_FLUSH accepted in cycle 0 behind
two stores whose WRITE_QWs L2 takes in cycles 9 and 14 answers in cycle 16, and
a request accepted in cycle 16 is the first to see the empty translation buffer.

Translation
===========

With translate clear, the real address is ``addr[49:0]``, nothing faults and
every page is writable.

With translate set, the page number ``VPN = addr[63:12]`` maps to a 38-bit real
page number ``RPN`` and a write bit, and the real address is
``{RPN, addr[11:0]}``. Translation is needed only for what goes to L2, so only a
store, or a load that misses the cache, can fault. A load that hits is answered
without translation. A store to a page whose write bit is 0 gets a protection
fault.

The block buffers successful translations in a translation buffer of
``TLB_ENTRIES`` entries. When the buffer misses, a walk decides, or a
translation fault is given at once when walk is clear. The block also holds the
latest fault with its page number until the next walk starts or the next
translation flush, and every request to that page faults without walking until
then.

Page tables
-----------

The tables are in real memory at TABLE_BASE. The anchor table comes first, with
HASH_MASK + 1 quadwords, followed by the inverted page table, which has one
quadword for each real page N. Addresses wrap modulo 2^50.

======================  ================================================
Quadword                Real address
======================  ================================================
anchor entry i          TABLE_BASE + 16 * i
page table entry N      TABLE_BASE + 16 * (HASH_MASK + 1 + N)
======================  ================================================

An anchor entry:

==========  ==================================================
Bits        Field
==========  ==================================================
[37:0]      first real page N of the chain
[63]        valid
others      ignored
==========  ==================================================

A page table entry for real page N:

==========  ==================================================
Bits        Field
==========  ==================================================
[51:0]      VPN mapped to real page N
[52]        writable
[63]        valid
[101:64]    next real page in the chain
[127]       next valid
others      ignored
==========  ==================================================

The pointer-tag bits of table quadwords are ignored.

Walk
----

A walk for page number VPN runs as follows.

#. ``hash = VPN[19:0] ^ VPN[39:20] ^ {8'b0, VPN[51:40]}`` and
   ``index = hash & HASH_MASK``.
#. Read anchor entry ``index``. If it is not valid, the walk faults. Otherwise
   let N be its first page.
#. Read entry N.
#. If the entry is valid and its VPN equals VPN, the walk succeeds with
   ``RPN = N`` and the entry's writable bit.
#. Otherwise, if next valid is set and fewer than 64 entries have been read, let
   N be the next page and go to step 3.
#. Otherwise the walk faults.

A walk reads at most 65 quadwords, the anchor and 64 entries, so a cyclic chain
faults after 64 entries. Note that an entry that is not valid but has next
valid set continues the chain. Every read is a READ_QW with id 2 and waits for
the previous beat, so at most one walker read is outstanding.

A page is not walked while the translation buffer holds it.

For example, with TABLE_BASE at ``0x40000`` and HASH_MASK at ``0xF``, VPN
``0x12345`` has hash ``0x12345`` and index 5. If the anchor at ``0x40050`` holds
valid and page 3, and entry 3 at ``0x40130`` holds VPN ``0x12345``, valid and
writable, then a load at virtual ``0x1234_5678`` reads real ``0x3678``.

A request whose walk faults gets the fault in its response.

Tables and the translation buffer
---------------------------------

The translation buffer, the held fault and the cached lines are not kept
coherent with the page tables in memory. A store that changes a page table
quadword takes effect for a page whose translation or fault is already held
only at the next translation flush, and for a page whose lines are cached only
at the next full flush (a write to TABLE_BASE or HASH_MASK, or a change of the
translate bit). Until then the block may use the old or the new table. Likewise,
clearing walk while translate stays set leaves buffered translations in use, so
a request may then succeed or fault. After a translation flush with walk clear,
every request that needs a translation faults, whatever the tables say.

A load that hits needs no translation, so a TLB_FLUSH serves only the table
changes that leave every cached line's data right for its virtual address:

- adding a mapping for a virtual page that has had no line cached since the
  last full flush, and
- clearing a writable bit.

Removing a page, or mapping a virtual page to other data, needs a full flush
before that virtual page is used again. Two examples:

- A load to page P faults. Software stores P's anchor and table entry, writes
  TLB_FLUSH and retries the load, which walks, finds the new entry and reloads
  the line. Every other cached line stays valid, and a load that hits answers
  in cycle 3 right after the TLB_FLUSH.
- Page P is removed from the tables while its line X is cached, faults later
  and is then mapped to a new real page. After a TLB_FLUSH a load of X still
  hits and returns the old page's data. A TABLE_BASE write instead invalidates
  X, and the load then reloads the new page's data.

A TLB_FLUSH acts on this block's translation buffer only. In a system of
several cores, every core that may hold a translation or fault of the changed
page writes its own TLB_FLUSH (its own full flush, to remove or move a page)
after the core that changed the table has had its TLB_FLUSH answered. The
drain then makes the table store visible to those cores only if L2 returns a
write accepted on one core's port to a later read from any core.

L2 requests
===========

====  ==========  ====  =============================================================
Cmd   Name        Id    Meaning
====  ==========  ====  =============================================================
0     READ_LINE   0, 1  read the line for reload entry 0 or 1, answered by 8
                        beats, with ``addr`` at the critical quadword
1     READ_QW     2     walker read of one quadword, answered by 1 beat
2     WRITE_QW    3     write the bytes with ``be`` set and set the quadword's
                        pointer-tag bit to ``tag``
====  ==========  ====  =============================================================

``l2_req_valid`` and the payload come from registers. Once valid is raised, it
stays high and the payload stays unchanged until the transfer, unless a reset
intervenes. While valid is low the payload may hold any value, and it is
unknown after reset until the first request. The data bytes of
a WRITE_QW whose ``be`` bit is 0 may hold any value, and L2 ignores them.

The order of L2 requests follows these rules:

- With gather clear, each store that does not fault gives exactly one WRITE_QW,
  and the writes leave in the order the stores were accepted.
- With gather set, a store may instead merge into the youngest gathering-queue
  entry of its real quadword that has not yet been offered to L2. L2 then sees
  its bytes and tag bit within that entry's write. The writes that remain still
  leave in acceptance order.
- A READ_LINE leaves only after every write of an older store to its line.
- A READ_QW leaves only after every write of a store accepted before the
  request that started the walk.
- The block never has two READ_LINE of one line outstanding, and at most two
  READ_LINE in all.

Any other order between reads and writes is free.

L2 returns
==========

Each beat is one quadword with its pointer-tag bit. The eight beats of a line
come back to back, critical quadword first and then wrapping (qw, qw + 1, and so
on modulo 8), with no other beat between them. Idle cycles between them are
allowed, and each beat needs a credit. ``l2_ret_id`` is the read's id, and
``l2_ret_qw`` is the beat's quadword index, which for a walker beat is
``addr[6:4]`` of its read. A line's beats are never interleaved with another
line's beats or with a walker beat. L2 may answer reads in any order, each line's
eight beats together.

The block holds 4 beat credits. L2 may send a beat only while it holds a credit,
and each beat uses one. ``l2_ret_credit`` comes from a register and returns one
credit in each cycle that it is high. The block grants its 4 credits in the
first 4 cycles after reset ends. After that it returns one credit for every beat
received, a cycle or more after the beat, and normally in the next cycle. The
block takes a beat in every cycle.

Reset
=====

``rst_n`` is synchronous and active low, and resets the block and the L2 side of
the port together. From the first edge that samples ``rst_n`` low, and for as
long as it stays low:

- ``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_req_valid`` and ``l2_ret_credit``
  are 0, each straight from a reset register,
- every request in flight is dropped without a response,
- gathering-queue entries not yet accepted by L2 are dropped,
- the configuration registers return to 0.

These outputs can still be 1 in the cycle in which ``rst_n`` first goes low.
That is harmless, because nothing transfers at an edge where ``rst_n`` is low.

The L2 side resets with the same ``rst_n``. Its credit count goes to 0 and it
sends no beat for a read taken before the reset.

After the first edge that samples ``rst_n`` high, the block runs the 64-cycle
tag walk that clears every valid bit. The walk clears one set at each of the 64
edges from the first edge that samples ``rst_n`` high, and ``lsu_req_ready`` can
rise in the cycle after the last of them. A request offered in the first cycle after reset is therefore
held until ready rises and is then taken like any other. The block also grants
its 4 credits. After reset the cache and the translation buffer are empty,
translation is off and every access misses at first.

Latency
=======

The latencies count port to port as defined in Conventions.

- A load that hits is on the response port in cycle 3.
- A critical beat on the return port in cycle 0 has its waiting load's response
  on the response port in cycle 3.
- The request that was on the request port in the same cycle as a critical
  beat on the return port answers in cycle 4 instead of 3, because the beat
  takes its FM slot.

Here a load hits when, at its first pass, its quadword is in the cache or its
beat has been written. Every hit answers by cycle 4, except a load of a
quadword that an older waiting store writes. That load waits for the store,
returns its bytes and answers 3 cycles after its last reissue. Older requests
to other quadwords of its line, or to other lines, never delay a hit.

Stores, faults, illegal requests and configuration writes that do not remap
answer in cycle 3 as well (4 when displaced by a critical beat), unless they are
cancelled. A load that misses answers after its critical beat, a remapping
configuration write after its drain and tag walk, and a TLB_FLUSH that finds
the gathering queue busy after its drain (see TLB_FLUSH).

Ready and replays
=================

``lsu_req_ready`` is low in at least these cycles:

- from the first edge that samples ``rst_n`` low, through the 64-cycle tag walk
  after reset,
- while any cancelled request waits, until the cycle after the last one has been
  reissued,
- from the cycle after a configuration write is accepted up to its response
  cycle, in which it can rise,
- in the cycle after a reload beat enters, when the beat is written, once for
  each of a line's eight beats.

It can also be low for one cycle at a time to keep the array write buffer from
filling, which happens in a stream of stores to one bank. A request is cancelled
for one of these reasons: an older store to its quadword waits (a load), an
older request to its line waits (a load that misses), any older request waits
(a store, a configuration write, or a load that misses the translation buffer),
a translation miss that starts a walk, no free reload entry, a line being
reloaded, a full gathering queue or a full array write buffer.

A load that hits is never cancelled by another request's replay unless that
request is an older store to the same quadword. While a store waits for a free entry in
the array write buffer, ready stays low until an entry has drained and the
store has been reissued, so load hits cannot starve it.

Throughput
==========

A stream of loads, or of stores of any size, to consecutive addresses that hit
runs at one request per cycle. A stream of stores that all fall in one bank,
such as a 32-byte stride, runs at one per two cycles.

The workload figures are ``N = 1000 * requests / cycles``, with the cycles
counted from the first to the last acceptance of the stream, both included. The
streams are 1,024 hits each, loads to consecutive quadwords and 8-byte stores to
consecutive doublewords. The bar for each is 1,000.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource. "Acceptance order" is the order in which the block accepted the
requests on the request port.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
load after a store to the same byte            The load returns the youngest byte stored
                                               before it in acceptance order, else the
                                               memory byte, also through replays.
load before a store to the same byte           The load never sees the younger store.
pointer load after stores to the quadword      It returns the tag of the youngest older
                                               store, even one with no byte enabled.
two stores to one quadword                     L2 gets them in acceptance order, or as
                                               one merged write with gather set. The
                                               younger store's bytes and tag win.
load or store to a line that is being          The data is as if the reload had
reloaded                                       completed first. Only latency differs.
two loads that miss in one line                There is one READ_LINE for the line.
store that misses                              It gives a WRITE_QW only. A later load
                                               misses, and its READ_LINE leaves after
                                               the write.
reload victim with stores still buffered       The stores reach L2 through the queue,
                                               and the reloaded line is not overwritten.
configuration write and older requests         Older requests are decided under the
                                               old values before the write starts.
configuration write and younger requests       Younger requests see the new values.
TLB_FLUSH and older stores                     They are accepted by L2 before the
                                               TLB_FLUSH answers.
TLB_FLUSH and younger requests                 They miss the translation buffer and
                                               walk or fault afresh. Loads that hit
                                               are answered as before.
TLB_FLUSH and reloads in flight                The reloads run on. The order of their
                                               responses and the TLB_FLUSH response is
                                               free.
TLB_FLUSH and a held fault                     The fault is dropped, so the next
                                               request to that page walks.
store to a page table entry and a walk         A walk for a younger request sees the
                                               store, also while the store waits. A
                                               buffered translation may not (see
                                               Tables and the translation buffer).
load hit to a line with an older store         The load answers in the hit time unless
waiting                                        the store writes its quadword. Then it
                                               waits and returns the store's bytes.
responses of different requests                The order is free. Ids tell them apart.
reads and writes on the L2 port                The order is free, except as given in
                                               L2 requests.
reload beat and a new request                  Ready is low in the beat's write cycle.
two walks                                      One runs at a time, the other waits.
request that faults, and younger requests      The faulting request has no effect, and
                                               younger ones run as if it were absent.
request to a page whose walk has faulted       It faults without a walk until the next
                                               walk starts or the next translation
                                               flush.
reset and requests in flight                   They are dropped with no response.
=============================================  ==========================================

Obligations of the LSU and L2
=============================

The LSU must:

- keep the ids of requests in flight distinct,
- take a response in every cycle that one is offered.

L2 must:

- answer a read after every write taken before it,
- send a line's eight beats back to back, critical quadword first and then
  wrapping, with no other beat between them,
- send a beat only while it holds a credit,
- return each beat with its read's id, and its quadword index in ``l2_ret_qw``
  (``addr[6:4]`` of the read for a walker beat),
- reset with the block's ``rst_n``, dropping its credits and every return still
  owed.
