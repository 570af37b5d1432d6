Divided trees by script, run 15
===============================

Run 14's clock report missed insertion, skew and the crossing pairs at SS.
Its divided trees were as deep as clk_core's, six and seven buffer stages
under roots that the divider stage already puts about 130 ps behind
clk_core's root buffer, and every macro sat behind a buffer of its own one
stage below the registers. Inside each clock the tree builder balanced well
(registers within 32 ps on clk_half and 36 ps on clk_qtr after routing), but
the means stood 98 and 132 ps after clk_core's, and the crossing pads that
made up for it on u_capture's registers took clk_core's own maximum to
382.5 ps.

From run 14's clock path at SS, after routing::

    u_clock_reset/qtr_divider$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_SL)      59.5   87.7
    u_clock_reset/u_qtr_buf/Y (BUFx4_ASAP7_75t_SL)                     20.7  116.9
    u_clock_reset/u_qtr_mux/qtr_clock_root31408/Y (BUFx16f_ASAP7_75t_L) 21.0  157.7
    clkbuf_0_qtr_clk/Y (BUFx12_ASAP7_75t_SL)                           27.5  185.2
    clkbuf_1_1__f_qtr_clk/Y (BUFx12_ASAP7_75t_SL)                      21.4  206.6
    delaybuf_9_clk_qtr/Y (BUFx12_ASAP7_75t_SL)                         19.9  226.5
    delaybuf_10_clk_qtr/Y (BUFx12_ASAP7_75t_SL)                        18.6  245.2
    delaybuf_11_clk_qtr/Y (BUFx12_ASAP7_75t_SL)                        21.8  267.0
    ...
    u_table/shadow_a[109]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                    381.3

The three delay buffers balance the shadow words against the solver's
gated tree of 1,011 registers, the deepest branch of clk_qtr.

What changed
------------

``flow/divided_trees.tcl`` builds clk_half and clk_qtr before the tree
builder runs, which then skips their nets. Registers hang on leaf buffers of
up to 24, leaves on taps, and taps and clock gates on mids, so that gated and
free registers are equally deep. Gates with more than 160 registers are
cloned (the solver's gate became seven, the correlation lane's two). Each
macro gets a BUFx16f of its own at the leaf level. ``flow/post_cts.tcl``
then pads clk_core behind its divider taps, or clk_qtr ahead of its tree,
until their means agree, and ``flow/scan_restitch.tcl`` orders every chain
by gate, leaf and location (commits 0a3b562 and 9f7e503).

Trials
------

Each trial built the trees on a placed database and stopped after the
balancing pads, with wires estimated on M5. The means are the slow corner's,
as ``post_cts.tcl`` prints them before it pads.

============================================ ========= ======== ======== ======= ==============================
structure                                    placement clk_core clk_half clk_qtr what decided it
============================================ ========= ======== ======== ======= ==============================
tree builder (run 14's 4_cts.odb)            run 14    318.0    411.1    436.9   the clock report's means
4 stages, mids of 10, LVT mids               run 14    315.6    356.7    345.3   mid stage 73 to 79 ps
mids of 6, taps of 8, SLVT mids              run 14    315.6    334.9    354.8   clk_qtr's root drove 11 mids
3 stages, small gates drive registers        run 14    315.5    338.1    348.8   112 ps of slew behind a gate
clk_half mids of 6, clk_qtr mids of 10       run 14    315.6    334.9    335.3   clk_half's mids part by 74 ps
clk_half one mid at the centre               run 14    315.6    362.2    335.3   skew 69 ps, one stage deeper
clk_half root buffer at the centre           run 14    315.6    394.5    335.3   the mux drove 110 um of wire
clk_half one mid at the centre               run 15    302.2    348.9    331.0   chosen (9f7e503)
============================================ ========= ======== ======== ======= ==============================

With mids of 6 for clk_half, its far mid stood 170 um from the root at the
north edge, and its branch ended 74 ps after the nearest. The clock report on
the whole tree stage of that structure (clock tree, repair and pads, run 14's
placement, estimated wires, SS in func) read a clk_half skew of 98.0 ps, and
105.7 ps on run 15's placement (run 15a, stopped after its pads). One mid at
the centre of clk_half's sinks costs a stage but starts every branch equally
far from it.

Clock report after the tree, estimated wires, SS in func:

======================= ======================== ======================== ========================
figure                  run 14 (tree builder)    run 15a (mids of 6)      one mid (run 15's probe)
======================= ======================== ======================== ========================
clk_core min/mean/max   296.6 / 318.0 / 395.8    308.2 / 327.1 / 343.1    306.2 / 325.9 / 342.0
clk_core skew           99.2                     35.0                     35.7
clk_half min/mean/max   396.1 / 411.1 / 489.9    283.8 / 328.9 / 389.5    323.6 / 343.1 / 385.7
clk_half skew           93.8                     105.7                    62.1
clk_qtr min/mean/max    423.8 / 436.9 / 537.5    311.1 / 326.1 / 345.1    310.4 / 325.4 / 344.4
clk_qtr skew            113.7                    33.9                     33.9
core to half            78.1                     57.4                     57.2
half to core            104.8                    34.5                     21.6
core to qtr             87.3                     10.2                     10.7
qtr to core             142.3                    24.6                     25.1
======================= ======================== ======================== ========================

The probe's figures are before repair and the crossing pads. With the trees
aligned, the pads stage found nothing to pad (0 pads in the whole tree stage
on run 14's placement, against 84 in run 14).

Hold buffers
------------

Aligning the trees removes the 150 ps by which clk_qtr used to trail
clk_core, and that margin had carried the hold of the shadow-to-active
table transfer (1,898 pairs). The tree stage on run 14's placement with mids
of 6 inserted 8,685 hold buffers in its functional repair and 1,225 in the
shift repair, 9,921 in all before global route, against 6,935 and 770 (8,045
with the pads' stage) in run 14.

Estimate and layout
-------------------

Run 14's clock report read every mean earlier after routing than after the
tree: clk_core by 25.0 ps (318.0 against 293.0), clk_half by 20.6, clk_qtr by
12.0 and clk_rx by 12.9. The tree is estimated on M5 alone, and the routed
trunks ran on M4 to M7 while the leaves ran on M2 and M3. We have not split
the difference net by net.

Run 15 after the tree
---------------------

Run 15 takes the RTL of eeb710c (pd_datapath's prefix adders) through the
tree stages of 4a6f084 (clk_half with one mid, leaf groups within 30 um, the
divided nets held from the tree builder) and the crossing pads of ca5c151. The
adders cost 3,294 cells and 365 um2, so the core is sized at 53.6% (320bee8)
to keep the die inside its goal. Run 15's die is 279.157 x 140.579 um
(39,244 um2), with a starting utilization of 53.7%, and its placement repair
ended at +9.9 ps at SS with a 10 ps margin, against -1.6 ps in run 14.

Its clock report on ``4_cts.odb``, with estimated wires, meets every row at SS
and FF in both modes:

=================== ============================= ============================= =========================
figure              SS func                       FF func                       SS / FF shift
=================== ============================= ============================= =========================
clk_core            308.2 / 327.1 / 343.1, 34.9   197.3 / 212.3 / 227.0, 29.6   skew 34.9 / 29.6
clk_half            324.6 / 345.9 / 397.5, 72.8   207.1 / 220.6 / 255.2, 48.1   skew 72.8 / 48.1
clk_qtr             311.8 / 327.5 / 348.5, 36.7   202.8 / 211.2 / 222.5, 19.6   skew 36.7 / 19.6
clk_rx              229.7 / 230.5 / 231.0, 1.3    159.7 / 160.2 / 160.8, 1.1    skew 1.3 / 1.1
core to half        48.9                          33.6                          52.4 / 35.7
half to core        32.6                          20.3                          36.1 / 22.4
core to qtr         10.6                          5.3                           17.1 / 9.0
qtr to core         28.3                          18.7                          34.8 / 22.4
worst clock slew    37.4 (clk_half)               24.4                          37.4 / 24.4
=================== ============================= ============================= =========================

Arrivals are min / mean / max and skew, in ps. The tree stage's setup repair
ended at +10.3 ps (run 14: -11.2 ps on 5 endpoints), and hold repair put in
7,392 buffers in func and 660 in shift, 8,055 with the pads stage's (run 14:
8,045 and 84 crossing pads). The pads stage placed no pad: 73 registers on 16
leaves were over the 40 ps aim, each by less than half a pad. In shift,
``scripts/table_hold.tcl`` lists 3,456 endpoints into the active table, with
hold met by 33.3 ps at SS and 10.6 ps at FF at worst (table_b[631]'s SI).
The second scan stitch left 192 of 2,122 links in clk_core's first chain between
two leaves, and removed 24 buffers that had served old links.

The check in ``post_cts.tcl`` that fails on a buffer the tree script did not
place was run once on the trial's database from before the divided nets were
held, and failed as it should::

    post_cts: max_length31410 (BUFx16f_ASAP7_75t_SL) on clk_half's tree net half_clk was not placed by divided_trees.tcl

.. image:: r15_clock_tree.png

The clock trees after run 15's tree stage: clock buffers and gates, with a
line from each driver to every load (clk_core red, clk_half blue, clk_qtr
green, clk_rx yellow). The flight lines are drawn from ``4_cts.odb`` by
``scripts/clock_boxes.tcl`` and ``scripts/clock_picture.py``.

Global route
------------

With the adjustments of 0.7 on M2 and 0.6 on M3, run 15's first global route
had not removed its overflow, all of it in the region tables between x = 91
and 136 um, after 30 extra iterations and 24 more with one rule taken off a
clock net (GRT-0273), and was stopped after 47 minutes. With 0.6 and 0.5
(04492a5) the overflow went from 211 congested tiles after 5 extra
iterations to 40 after 10 and none after 14::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              443234        271431           61.24%             0 /  0 /  0
    M3              804718        445019           55.30%             0 /  0 /  0
    M4             1040333        364362           35.02%             0 /  0 /  0
    M5             1051585        197609           18.79%             0 /  0 /  0
    M6              726040        106349           14.65%             0 /  0 /  0
    M7              735301         38508            5.24%             0 /  0 /  0

The stage's repair_design then added 312 buffers, and the incremental route
after it took the clock rule off two nets of clk_core's table branch
(GRT-0273) and had not ended 25 minutes later, so run 15 was stopped there.
In the window of the overflow (91 to 136 um by 66 to 102 um, the region
tables) run 15's tree stage had left 9,446 cells, 1,754 of them hold
buffers, on 1,549 um2 of its 1,620, against 8,882 cells, 1,001 hold buffers
and 1,457 um2 in run 14. The extra hold buffers are the shadow-to-active
table transfer's, whose 150 ps of clock offset the aligned trees took away.
Since bf04e08 the tree stage pads the shadow registers' clk_qtr leaves
before hold repair so that they stand about 30 ps after their active table
partners, within the pairs' 40 ps aim, and the transfer needs no buffer.

Run 16: the shadow table's lead
-------------------------------

Run 16 repeats run 15 from its tree stage with the stages of bf04e08. Before
hold repair the tree stage padded 142 of clk_qtr's leaves, holding 1,897
shadow registers, with 138 pads so that they stand about 30 ps after their
active table partners. Hold repair after the tree then put in 4,190 buffers
in func and 893 in shift, 5,124 in all with the pads stage's (7,392, 660 and
8,055 in run 15, and 8,045 and 84 crossing pads in run 14). The region tables'
window held 8,796 cells, 934 of them hold buffers, on 1,503 um2 of its
1,620.

Its first global route needed 2 extra iterations and ended with no
overflow, and the incremental route after repair_design took 25 s, with no
clock rule taken off::

    M2              443234        266803           60.19%             0 /  0 /  0
    M3              804718        431981           53.68%             0 /  0 /  0
    M4             1040333        347307           33.38%             0 /  0 /  0
    M5             1051585        158451           15.07%             0 /  0 /  0
    M6              726040         63039            8.68%             0 /  0 /  0
    M7              735301          3069            0.42%             0 /  0 /  0

Its clock report after the tree, estimated wires, SS in func, misses one
row: clk_qtr's clock-pin slew, 63.9 ps, where the pads drove the shadow
leaves' registers themselves. clk_qtr ends later (327.6 / 353.6 / 383.7 ps,
skew 56.1) and its pairs with clk_core reach 56.3 ps (317 over the 40 ps
aim, none over 80). The other rows are as in run 15. Since ace3b23 the pads
go ahead of each leaf buffer instead, which takes effect from the next
build of the tree stage.

Run 17: pads ahead of the leaf buffers
--------------------------------------

Run 17 repeats the tree stage with ace3b23, whose 138 pads stand ahead of the
shadow leaves' buffers (about 29 ps each at SS). Its clock report after the
tree, estimated wires, meets every row at SS and FF in func:

=================== ============================= =============================
figure              SS func                       FF func
=================== ============================= =============================
clk_core            307.9 / 327.1 / 343.1, 35.2   197.2 / 212.3 / 227.0, 29.8
clk_half            324.6 / 345.9 / 397.5, 72.8   207.1 / 220.6 / 255.2, 48.1
clk_qtr             326.6 / 344.0 / 368.0, 41.3   204.6 / 220.6 / 236.9, 32.4
core to half        48.9                          33.6
half to core        32.6                          20.3
core to qtr         10.6                          5.3
qtr to core         41.8 (4 pairs over 40)        26.7
worst clock slew    37.4 (clk_half)               24.4
=================== ============================= =============================

With the pads behind the leaf buffers the shadow registers see a sharper
edge and about 29 ps of lead, against roughly 45 ps in run 16, so hold
repair still put in 5,680 buffers in func and 899 in shift, 6,590 in all
(1,469 in the region tables' window, 1,539 um2 of its 1,620). Global route
cleared its overflow in 4 extra iterations, and the incremental route after
repair_design took 40 s with no clock rule taken off. A delay cell in place
of the BUFx4 pad, for a lead nearer 40 ps, is untried.
