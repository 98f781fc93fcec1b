================================
Zumbrota-L1D integration notes
================================

Zumbrota-L1D is one core's L1 data cache, hardened as the block ``l1d``, and the
chip places one instance beside each core's load-store unit (LSU). These notes
give what chip integration needs to place, connect, clock, test and time it. The
behaviour at the ports is in the interface specification and the design in the
specification.

Views
=====

The block is delivered as GDS, LEF, Liberty (slow and fast corners), a
gate-level netlist, SPEF from the routed layout and the SDC of each mode.
``make views`` builds them from the repository, and the README gives the
sign-off state of the build they come from. Instantiate ``l1d`` without overriding
``TLB_ENTRIES``, because the views are built at its default.

Outline and pins
================

The outline is a rectangle with the long side west, at a height of 1.5 times
its width. It was fixed at RTL freeze from the synthesized cell area at 53%
utilization: the die is 146.880 x 220.320 um and the core, 2.16 um inside it on
every side, 142.560 x 216.000 um. The exact size of
the delivered block is in the LEF. Every signal pin is on M4 on the west edge,
facing the LSU, which sits next to the block there. The L2 buses reach the block through the
LSU's routing channel.

The pin order is kept in one file, ``flow/pin_order.txt``, read by the flow that
places the pins. North to south it runs:

#. LSU request (``lsu_req_*``),
#. LSU response (``lsu_rsp_*``),
#. ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
#. L2 request (``l2_req_*``),
#. L2 return (``l2_ret_*``).

Within a bus, bit 0 is farthest north. The LSU should lay out its own pins in the
same order, so that the 690 bus wires between the two blocks run straight.

Clocks
======

The block has one clock, ``clk``, and no asynchronous input. The functional
mode runs it at 1.176 ns (850 MHz). Scan shift runs it at 10 ns (100 MHz). The
block's tree reaches every register and the macros' clock pins, with a skew
target of 80 ps. After the tree is built, a balancing step delays the early
groups of registers (those below each clock gate, and the ungated ones) and the
macros until every group's mean arrival is within 15 ps of the latest. The
insertion delay was about 0.5 ns at SS in the latest clock tree run, and the
delivered value comes with the Liberty view. The chip's tree should balance
that delay against the LSU's registers, because every port is timed against
``clk`` at the block's pin.

Reset
=====

``rst_n`` is synchronous and active low. It must reach the block already
synchronized to ``clk``, within the 470 ps input budget of the functional mode.
One edge that samples it low resets the block, and it can be held low for any
number of cycles.

The L2 side of the port must reset with the same ``rst_n``, on the same edges.
At reset it clears its beat credits and drops every return still owed to the
block. The block then grants its 4 credits again after reset ends.

After reset ends the block clears its tags for 64 cycles with
``lsu_req_ready`` low. The LSU may offer a request at once, which then waits.

Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location after placement and balanced in length. In scan shift ``scan_en`` is 1
and ``clk`` runs at 10 ns. In functional mode ``scan_en`` must be held at 0.
ASAP7's scan flip-flop has only an inverted output, so a chain can invert the
data it shifts. The test program takes each chain's length and inversion from
the stitched netlist. The clock gates let the clock through while ``scan_en`` is
1.

Power
=====

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. It uses M1 to
M7 for signals and M8 and M9 for its own grid, so chip-level signals must route
around it, not over it. The chip grid connects to the M9 straps.

The block holds its static drop to 3% per rail, measured from its M9 pins. The
drop of the chip's grid down to those pins adds to it, so the chip budget must
leave room for both. The macros draw 38 mW (4 mW for each data macro and
1.5 mW for each tag macro), and the block's sign-off reports the total on its
workload.

Timing at the boundary
======================

Every port is driven from, or captured by, a register at the west edge, so the
block's share of each boundary path is short. The budgets are the
specification's and hold in the functional mode at SS:

=====================  ===========  ============  ===================  ========
Ports                  Input delay  Output delay  Driver               Load
=====================  ===========  ============  ===================  ========
``lsu_*``              470 ps       470 ps        BUFx4_ASAP7_75t_L    5 fF
``l2_*``               590 ps       590 ps        BUFx4_ASAP7_75t_L    15 fF
``rst_n``, scan ports  470 ps       470 ps        BUFx4_ASAP7_75t_L    5 fF
=====================  ===========  ============  ===================  ========

The delays count from ``clk`` at the block's pin. The LSU's side of a path may
thus take 470 ps, and the L2 side, including the channel through the LSU,
590 ps. In scan shift every port has 3 ns on each side. The minimum delays are
0, so the outside logic must hold each input stable until just after the edge.
The block meets hold against that with its own delay cells, which matters most
on the paths from ``lsu_req_addr`` straight to the data macros.

What the LSU must do
====================

- Offer requests on the valid/ready port and keep at most 16 in flight, with
  distinct ids.
- Take a response in every cycle that one is offered, because the response port
  has no back-pressure, and match responses by id, since they can come out of
  order.
- Set up translation through configuration writes. The usual order is to write
  the page tables with translation off, then TABLE_BASE and HASH_MASK, then
  ENABLE. To change a page table entry that is in use, write the entry and then
  write TABLE_BASE again, which flushes the translation buffer and the cache.

What L2 must do
===============

- Keep requests in order, and answer a read after every write taken before it.
- Return a line's eight beats back to back, critical quadword first and then
  wrapping, with no other beat between them. Idle cycles between beats are
  allowed.
- Send a beat only while holding a credit. The block grants 4 after reset and
  one more for each beat it takes.
- Write only the bytes whose enable is set, and set the quadword's pointer-tag
  bit from ``l2_req_tag``.
- Reset with the block, as given above.
