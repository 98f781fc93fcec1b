================================
Zumbrota-L1D integration notes
================================

Zumbrota-L1D is one core's L1 data cache, hardened as the block ``l1d``, and the
chip places one instance beside each core's load-store unit (LSU). These notes
give what chip integration needs to place, connect, clock, test and time it. The
behaviour at the ports is in the interface specification and the design in the
specification. Figures come from run P22, the release build of release 1.3, except where a
section names another run.

Releases
========

Release 1.3 (run P22) is the block to integrate. It has release 1.1's function
(release 1.0 with the TLB_FLUSH configuration select) with two repairs of the request
order, and it is built anew from synthesis by the same floorplan, pin, grid and clock
scripts. Its outline, signal pins and pin order are therefore those of releases 1.0 and
1.1, and its VDD and VSS pins match release 1.0's LEF shape for shape
(``make check-supply-pins``), so it drops into the same slots. Its timing views are its own.
Releases 1.0 and 1.1 carry both faults that 1.3 repairs: a walk can read a page table
entry before the write of an older store to it that waits in the request queue, and a load
hit can wait behind any older waiting request to its line. Software on them avoids the
first by waiting for a page-table store's response before it offers any access that may
walk. On release 1.0 software gets status 3 from
select 0x18.

Release 1.2, the 950 MHz grade of release 1.1, is deferred and not signed off (run P17e).
Its make targets run at commit e2859b9.

A TLB_FLUSH acts on its own core's translation buffer only. To make a table
change visible on every core, each core that may hold the page's translation or
fault writes its own TLB_FLUSH after the changing core's TLB_FLUSH has
answered. This relies on L2 returning a write accepted on one core's port to a
later read from any core (interface specification, Tables and the translation
buffer).

Views
=====

The block is delivered as the views below. ``make views`` builds them into
``build/views`` from the database that ``make signoff`` judges, and the README
gives the sign-off state of that build. Instantiate ``l1d`` without overriding
``TLB_ENTRIES``, because the views are built at its default.

==================  ==========================================================
File                Contents
==================  ==========================================================
``l1d.gds``         layout, as streamed by the flow
``l1d.lef``         abstract with the outline, pins and obstructions
``l1d_slow.lib``    timing model at SS (0.63 V, 100 C), arcs of both modes
``l1d_fast.lib``    timing model at FF
``l1d.v``           netlist for timing, without taps and fillers
``l1d_physical.v``  netlist of every cell, with supply connections
``l1d.spef``        parasitics from OpenRCX, one set for both corners
``l1d_func.sdc``    constraints of the functional mode
``l1d_shift.sdc``   constraints of scan shift
==================  ==========================================================

Each SDC is written by the timing tool after it has read the block's
constraints in that mode, so it needs no script or variable of ours. It holds
the clock at ``clk``, propagated, ``scan_en`` held by case analysis and every
port delay as a number. The port delays count from the clock pin of one
register (``-reference_pin``), moved so that they end where sign-off's do at
both corners (see below). The Liberty views leave out the derates, the uncertainty
and the input drivers, so a top that reads them applies its own. Their arcs
count from the ``clk`` pin and so include the block's insertion delay.

``make views-check`` reads each view back with the tool that uses it. OpenROAD
compares the LEF with the database's pins and die, and KLayout's reading of the
GDS with both. A fresh timing session per mode and corner reads the netlist,
SPEF and SDC and must give sign-off's worst setup and hold slack within 1 ps,
and the slow Liberty view's arcs plus the port budgets must fit in the period
less the setup uncertainty. ``VIEWS_REPORT`` names the sign-off report to
compare with. In scan shift, OpenSTA passes no clock through a clock gate whose
``SE`` is held at 1 while the kit's model puts a condition on the gate's clock
arc, so these sessions read the kit's sequential libraries with that condition
removed. A top that times scan shift with the kit's own libraries leaves the
registers behind every clock gate untimed.

Sign-off times each corner in a session of its own and counts the port budgets
from the register nearest that corner's mean clock arrival. On run P10 these
are ``u_write_buffer.entry[0].data_q[64]`` at SS and ``u_l2_port.l2_req_data[4]``
at FF. A file of one mode serves both corners, so it can name only one
register, and no single register is within 1 ps of both (the nearest is 1.41 ps
off). ``make views`` therefore names the register whose early and late
arrivals at both corners stand at the most even distance from those two
registers', and moves every port delay by that distance. On run P10 that is
``u_datapath.way_data[2][19]``, whose clock arrives 6.27 ps before the other two,
within 0.36 ps at both corners and both edges. Every input delay is 6.27 ps
longer and every output delay 6.27 ps shorter than the budget, so that each
port path ends where sign-off's does, within the 0.36 ps spread. A comment at the head of each
file gives the register and the distance. The read-back of run P10's views:

=====  ======  =====  ==========  =============  ==========
Mode   Corner  Check  Views (ps)  Sign-off (ps)  Difference
=====  ======  =====  ==========  =============  ==========
func   SS      setup  53.130      53.130         +0.000
func   SS      hold   32.548      32.789         -0.241
func   FF      setup  298.891     299.130        -0.239
func   FF      hold   6.775       7.130          -0.355
shift  SS      setup  6347.837    6348.200       -0.363
shift  SS      hold   32.548      32.789         -0.241
shift  FF      setup  6606.377    6606.600       -0.223
shift  FF      hold   6.775       7.130          -0.355
=====  ======  =====  ==========  =============  ==========

Every figure is within 0.37 ps of sign-off, and every difference is on the
pessimistic side. With the register nearest both corners and no move, as
in the views of run P9, 5 of the 8 figures were up to 1.40 ps off.

The budget check times the slow Liberty view with an ideal clock, so that its
arcs count from the registers' clock as the port budgets do (see Timing at the
boundary). Counted so on run P10, the worst L2 output (``l2_req_addr[26]``) takes
229.7 ps and every group fits. Counted from the ``clk`` pin, with the block's
insertion delay of about 372 ps at SS in every arc, the same output takes
601.8 ps and 49 L2 outputs would be over, which is why the chip's tree must
bring ``clk`` to the block early by that delay.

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

The pins are 0.024 um wide and 0.24 um deep, one on every sixth M4 track,
0.288 um apart. In run P10 the groups took these stretches of the edge, measured
from the south side of the die to the pin centres:

=========================  =====  ===================
Group                      Pins   y (um)
=========================  =====  ===================
LSU request                217    212.124 to 149.916
LSU response               136    149.628 to 110.748
clock, reset and scan      19     110.460 to 105.276
L2 request                 201    104.988 to 47.388
L2 return                  136    47.100 to 8.220
=========================  =====  ===================

The pin script places the pins from the pin order and the track grid alone, so
these positions hold for every build of this outline.

The block asks for no halo. Its cells, wires and straps lie inside the die (run
P10), and the core stands 2.16 um inside the die on every side. The spacing
between the block and the cells and wires of the chip around it has not been
checked, because the block is built and signed off on its own.

Clocks
======

The block has one clock, ``clk``, and no asynchronous input. The functional
mode runs it at 1.176 ns (850 MHz). Scan shift runs it at 10 ns (100 MHz). The
block's tree reaches every register and the macros' clock pins, with a skew
target of 80 ps. After the tree is built, a balancing step delays the early
groups of registers (those below each clock gate, and the ungated ones) and the
macros toward the latest group's mean arrival.

The insertion delay from the ``clk`` pin, routed and extracted, was as follows
in run P22, over the 6,971 registers and the 16 macro clock pins:

======  ========  =======  ========  ======
Corner  Earliest  Mean     Latest    Skew
======  ========  =======  ========  ======
SS      498.5     517.3    566.9     68.5
FF      307.3     324.4    356.3     49.0
======  ========  =======  ========  ======

All figures are in ps, and the skew is taken before rounding. They are late
arrivals with the 5% derate, from the
block's own skew check. Every port is timed against the mean clock arrival at
the block's registers, which sign-off put at 483.5 ps at SS, 368.6 ps at TT and
303.4 ps at FF in the same run. Release 1.0's tree (run P10) was about 120 ps shorter
at SS, so a chip tree balanced to 1.0's views must be balanced again for 1.3's. The chip's tree should deliver ``clk`` to the
block's pin that much ahead of the clock of the LSU's and L2's registers. The
Liberty view carries the delay of the build that it comes from.

Reset
=====

``rst_n`` is synchronous and active low. It must reach the block already
synchronized to ``clk``, within the 470 ps input budget of the functional mode.
In run P10 no path from it was among the five worst setup paths that sign-off
reports at SS, which end at +63.2 ps, so every path from ``rst_n`` had more
slack than that. One edge that samples it low resets the block, and it can be
held low for any number of cycles.

The L2 side of the port must reset with the same ``rst_n``, on the same edges.
At reset it clears its beat credits and drops every return still owed to the
block. The block then grants its 4 credits again after reset ends.

After reset ends the block clears its tags for 64 cycles with
``lsu_req_ready`` low. The LSU may offer a request at once, which then waits.

Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced
in length. In scan shift ``scan_en`` is 1 and ``clk`` runs at 10 ns. In
functional mode ``scan_en`` must be held at 0. The clock gates let the clock
through while ``scan_en`` is 1.

The chains are stitched by location after placement and again along the clock
tree once it is built, so that each hop stays below one branch of the tree or
runs from a later clock to an earlier one (specification, Clocks, reset and
test). The walk through the tree is cut into eight chains of equal count.
ASAP7's scan flip-flop has only an inverted output, and each one feeds the next
through it. A chain of odd length therefore inverts the data that it shifts,
and one of even length does not. The buffer in front of each ``scan_out`` does
not invert. The chains are these:

=====  ==========  =======
Chain  Flip-flops  Inverts
=====  ==========  =======
0      871         yes
1      871         yes
2      872         no
3      871         yes
4      871         yes
5      872         no
6      871         yes
7      872         no
=====  ==========  =======

The lengths follow from the count of flip-flops alone (6,971 in 8 chains), so
they hold for every build of the frozen RTL. The order of the flip-flops within
a chain follows the clock tree and the placement, so the test program takes it
from the stitched netlist of the delivered build. The block's scan shift
simulation of the routed netlist shifts a pattern through every chain and
checks every bit at ``scan_out``. On run P10 it found the lengths and the
inversions of the table and every bit right over 1,745 shift cycles.

Power
=====

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 13 of each.
They are 0.8 um wide and run north to south over the whole core, from 2.151 um
to 218.169 um above the south edge of the die. They come in pairs at a 10.8 um
pitch, the VDD strap centred at 6.902 um plus a multiple of 10.8 um from the
west edge (6.902 to 136.502 um) and the VSS strap 1.2 um east of it. The grid
script aligns the pairs to the tag column, so the positions hold while the
macros stay where they are (run P10). The chip grid connects to these straps.

The block uses M1 to M7 for signals and M8 and M9 for its own grid, so no
routing layer is free over the block. Chip-level signals must route around it.

The specification's limit of 3% per rail holds for the whole path from the
chip's supply to the cells, and the drop of the chip's grid down to the
block's M9 pins adds to the block's own. Sign-off measures the block's own
static drop from its M9 pins, taken as ideal supplies, with the workload's power
at the typical corner and against that corner's 0.70 V. In run P10:

======  ==================  ========  =======================
Rail    Block's own drop    Limit     Left for the chip grid
======  ==================  ========  =======================
VDD     16.9 mV (2.41%)     21.0 mV   4.1 mV (0.59%)
VSS     13.1 mV (1.88%)     21.0 mV   7.9 mV (1.12%)
======  ==================  ========  =======================

Both rails drop most at the tag macro of way 3, as in run P8, and by the same
figures. The chip's grid must therefore hold its own drop down to the block's
straps to 4.1 mV on VDD and 7.9 mV on VSS at the block's current. These figures
are estimates, because the macros' power is only what their Liberty views and
the specification's 4 mW for each data macro and 1.5 mW for each tag macro give.

On the workload run (load and store hit streams at one request a cycle) the
block drew 88.5 mW at the typical corner in run P10:

=====================  ==========
Part                   Power (mW)
=====================  ==========
macros                 76.54
clock tree             4.21
registers              3.03
logic                  4.68
total                  88.47
=====================  ==========

The activity comes from a simulation without cell delays, so glitch power is
left out.

Timing at the boundary
======================

Every port is driven from, or captured by, a register at the west edge, except
``lsu_req_addr``, which also goes from the port straight to the tag and data
macros in AC (specification, Pipeline, and its budget row "LSU input to data
macro address"). The block's share of each boundary path is short. The budgets are the
specification's and hold in the functional mode at SS:

=====================  ===========  ============  ===================  ========
Ports                  Input delay  Output delay  Driver               Load
=====================  ===========  ============  ===================  ========
``lsu_*``              470 ps       470 ps        BUFx4_ASAP7_75t_L    5 fF
``l2_*``               590 ps       590 ps        BUFx4_ASAP7_75t_L    15 fF
``rst_n``, scan ports  470 ps       470 ps        BUFx4_ASAP7_75t_L    5 fF
=====================  ===========  ============  ===================  ========

The delays count from the mean clock arrival at the block's registers, not from
``clk`` at the block's pin (see Clocks). The LSU's side of a path may thus take
470 ps, and the L2 side, including the channel through the LSU, 590 ps. In scan
shift every port has 3 ns on each side. The minimum delays are 0, so the
outside logic must hold each input stable until just after the edge. The block
meets hold against that with its own delay cells, which matters most on the
paths from ``lsu_req_addr`` straight to the data macros.

In the sign-off of run P10, routed and extracted, every port path met these
budgets. The tightest input path (``lsu_req_addr[22]`` to the translation
buffer's match register) had +54.2 ps of setup at SS, every output at least
+285.9 ps (``l2_req_addr[26]``), and the tightest hold (``lsu_req_addr[19]`` at
FF) +7.1 ps. The registers on port paths were within 18.2 ps of the mean clock
arrival at SS, against the 58.8 ps that sign-off allows.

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

- Answer a read after every write taken before it.
- Return a line's eight beats back to back, critical quadword first and then
  wrapping, with no other beat between them. Idle cycles between beats are
  allowed.
- Send a beat only while holding a credit. The block grants 4 after reset and
  one more for each beat it takes.
- Write only the bytes whose enable is set, and set the quadword's pointer-tag
  bit from ``l2_req_tag``.
- Reset with the block, as given above.
