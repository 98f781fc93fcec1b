=====================================
P16: the 950 MHz grade, placed trial
=====================================

Release 1.1's RTL, synthesized for delay at 1050 ps (``ABC_AREA = 0``, LVT cells only) and
placed and clocked with release 1.0's floorplan and scripts, SLVT cells loaded for the
repairs to swap to. Commit dab4e8b's flow on 7 threads (``make grade-synth grade-floorplan
grade-place grade-cts``). Synthesis gave 30,507 cells and 16,327 um2 with the macros, about
the size of release 1.0's area-mapped netlist.

The worst path of each class, from ``scripts/stage_margins.py --period-ps 1050 --classes``
(slow corner, placement parasitics, ideal clock when placed and the built tree after it):

=====================  ==========  ==========  ==========  ===========================================================
class                  placed      tree        tree,       worst path (tree, no clones)
                                               clones
=====================  ==========  ==========  ==========  ===========================================================
input to register      **+58.6**   **+21.3**   **+34.5**   ``l2_ret_id[0]`` to ``u_reload.complete``
input to macro         +113.9      **+25.6**   +57.5       ``lsu_req_addr[4]`` to way 3's bank 0 address
clock gate enable      +175.0      +57.4       +62.6       ``u_pipeline.gather_addr[18]`` to a gathering-queue gate
macro to register      +152.4      +94.0       +89.6       way 2's tag to ``u_reload.requested[1]``
register to macro      +145.6      +60.7       +70.4       ``u_queue.head[1]`` to way 3's bank 0 address
register to output     +197.2      +202.1      +171.3      ``u_l2_port.l2_req_addr[43]`` to its port
logic in the band      +152.3      +68.4       +72.1       ``u_datapath.fm_hit[3]`` to ``lsu_rsp_data[23]``
stage bar              +105.0      +52.5       +52.5
=====================  ==========  ==========  ==========  ===========================================================

Bold figures miss the stage's bar. Placed, one path misses, and it is the only endpoint under
+105 ps::

   590.0  590.0 v input external delay
    81.1  671.1 v l2_ret_id[0] (in)
    45.6  716.8 v wire5000/Y (BUFx12f_ASAP7_75t_SL)
    48.1  764.8 v place7079/Y (BUFx12f_ASAP7_75t_SL)
   ...five gates of the reload's beat decode...
    37.4  932.5 v _51609_/Y (OA211x2_ASAP7_75t_SL)
          991.1   data required time
           58.6   slack (MET)

Of 340 ps inside the block, 175 ps are the pin's wire and two buffers to the reload logic,
and five gates decode the beat's id and quadword against the two reload entries. Only three
more endpoints come within 130 ps: ``l2_ret_valid`` to ``lsu_req_ready`` (+111.8 ps) and
``lsu_req_valid`` to the write enables of ways 3 and 2 (+113.9, +127.1 ps). The fix is the
RTL's: the late return inputs select last between next states made from registers alone.

After the tree the macro and band classes hold their bars, and the input class misses on the
same path. The clock gate class passes, but only because repair spent SLVT and sizing on
it. The gates lead their registers by 84 to 163 ps (median 133 ps, the gathering queue's
eight at 141 to 146 ps), measured by ``scripts/gate_lead.tcl`` as the mean late arrival of
a gate's registers minus that of its clock pin. Each gathering-queue entry's 191 registers
span 176 um of the band, so the tree below one gate is several buffers deep. The "clones"
column is the same tree step with ``grade/gate_clones.tcl`` ahead of it, which splits each
gate into clones of at most 24 nearby registers (284 clones of 46 gates). The leads fell to
77 to 122 ps (median 81 ps), and the balancing buffers ahead of the gates rose from 63 to
479. The plan's 30 ps is not reached, because each clone still drives its registers through
a buffer that the tree builder adds, and the gate itself takes about 45 ps.

.. image:: p16_grade_trial.png
   :width: 400

The placed picture shows release 1.0's floorplan with the grade's cells. SLVT was 2.6% of
the cells when placed and 2.9% after the tree (3.0% with clones).

The first attempt at this trial was discarded: a later stage's make re-synthesized the
netlist with SLVT cells mapped in, because the LVT-only setting was given on one make
command line only. ``grade/config.mk`` now sets it for every Yosys step. The first tree step
also stopped with EST-0104 in ``flow/macro_clock.tcl``, in a branch that inserts a buffer in
front of an early macro, which release 1.0 never takes. It now re-estimates the parasitics
around the insertion. Not run on this trial: routing, extraction and the IR analysis.
