..
   ===========================================================================
   spares.rst: runs that placed, clocked and routed the spare cells
   ===========================================================================

Spare cells (tree-1 to tree-3, route-59 to route-61, rebuild-10 to rebuild-11)
==============================================================================

Release 1.2 adds 78 spare clusters of 20 cells to release 1.1 (specification,
section 9.7). The runs below were made with ``make`` in the working build of
the commit named, with 8 threads, except the rebuilds, which ran with 4. Each
tree run started from the same placement with the spares, whose synthesized
netlist has 66,918 cells, as release 1.1's.

1 Placement with the spares
---------------------------

The spare stage placed the clusters on their planned points after global
placement, and the chains were stitched after it: chains 0 to 7 hold 1,849 or
1,850 flops and chain 8 79, with 234 spare flops among them. Placement
legalized the spares with little effect on the rest, as the table below shows
against release 1.1's placement on the same global placement (run rebuild-11).

=================================================  ===============  ============
Figure (placed, ss_100C_1v60, max RC estimate)     Release 1.1      With spares
=================================================  ===============  ============
Worst setup slack of ``clk``, ideal clocks         -0.094 ns        -0.094 ns
Setup endpoints of ``clk``                         38,160           38,394
Cell area, macros included                         3,884,569 um2    3,899,023 um2
Utilization of the placement report                48%              48%
=================================================  ===============  ============

The spare report on this placement passed every rule. It measured 47.42% of
cell and macro area over the core with the spares and 47.25% without them
(taps left out), and the farthest band point, on the band's west edge at
(19.8, 1429.7) um, 148.0 um from the nearest cluster centre against 150 um.

2 Tree runs
-----------

The tree stage first gave each spare flop to the nearest ungated leaf with
room after the leaves were drawn (run tree-1, commit 20670f4). It stopped at
the thirteenth flop, ``spare_band_0_04_dfr1``: no ungated leaf had room left
within the budget of 0.100 pF. The flops before it had passed up to 15 full
leaves and ended up to 403 um from their leaf. The ungated leaves are packed
close to their budget, and the spare flops stand 92 um (median) and up to 353
um from the nearest ungated register.

Tree-2 put each spare flop into the ungated group of the unit of its nearest
ungated register before the leaves were drawn. That kept every leaf within its
budget, but it drew 1,553 leaves against 1,530 without the spares, and one
side then needed 13 second-level nets against the twelve that its three
first-level cells can take, so the stage stopped.

Tree-3 gave the three flops of a cluster to one leaf, the nearest with room
within 60 um of the nearest leaf, and otherwise the least loaded of those. No
leaf was added, but 32 of the 78 clusters went to leaves over the budget, up
to 0.215 pF, which would break the clock-pin slew at tt, and one side again
needed 13 second-level nets.

Route-59 (commit 8867801) combines the two: a cluster's flops join the nearest
leaf with room within reach, and where none has room they join the nearest
leaf's unit and region, whose leaves are cut again within the budget. The cut
of taps into areas also tries other starting points and keeps the fewest
areas. The table below gives the tree stage's printed counts against release
1.1's (run rebuild-11, commit bd70215).

===============================================  ============  ============
Tree stage                                       Release 1.1   Route-59
===============================================  ============  ============
Leaf cells, SRAM leaves included                 1,531         1,545
Gate copies among them                           1,307         1,306
Spare clusters joining a leaf with room          --            50 of 78
Spare clusters joining their unit's new cut      --            28 of 78
Leaves added for them                            --            15
Heaviest leaf with spare flops (estimate)        --            0.0996 pF
Taps                                             120           123
Third-level cells                                66            65
Second-level cells                               24            23
Areas a quarter (00, 01, 10, 11)                 6, 6, 6, 6    5, 7, 5, 6
===============================================  ============  ============

The other starting points gave no quarter fewer areas than its first cut in
route-59 to route-61, so the multi-start only guards a side that comes out
over twelve.

3 Routed runs
-------------

Route-59 routed the tree, and its trunk repair converged after six rounds (14,
4, 1, 5, 1, 3 and 0 trunk nets tapered past their pin access). On sign-off's
parasitics the clock report gave 2.363 to 2.885 ns and a skew of 0.522 ns at
ss, but failed the clock-pin slew at tt: 154 ps at
``u_sequencer.item_2[13]$_DFF_PP0_/CLK`` against 150 ps. The leaf of that pin
carried no spare flop. The leaf sizing had kept it a ``clkbuf_8`` because it
let a cell that was already over the slew bound keep its size for its arrival
(0.256 ns at ss against the bound of 0.22 ns).

Route-60 (commit 455f798) sizes up any leaf over the bound. It resized 81 of
1,545 leaves on the routed trunks and passed the clock report. Route-61
(commit 9127981) tried the other starting points only on a side over twelve
areas. It made the same cuts but created the tree's cells in another order,
and its routing came out differently: the first trunk repair took two rounds,
and the skew rose to 0.553 ns. Commit 6fd8071 went back to route-60's tree
stage. The table gives the clock report of each on sign-off's parasitics.

==============================================  ======  =============  =============  =============
Figure                                          Limit   Route-59       Route-60       Route-61
==============================================  ======  =============  =============  =============
``clk`` insertion at ss, first to last          3.5 ns  2.363 - 2.885  2.367 - 2.889  2.374 - 2.927
``clk`` skew at ss                              0.6 ns  0.522          0.521          0.553
Spare flops at ss, first to last                --      2.365 - 2.809  2.369 - 2.787  2.412 - 2.814
Worst clock-pin slew at tt                      150 ps  154            137            141
Leaves resized on the routed trunks             --      54             81             83
==============================================  ======  =============  =============  =============

Against release 1.1 (2.474 to 2.885 ns, 0.411 ns), the latest pin is where it
was and the earliest comes 0.107 ns sooner. The earliest pins are the port-1
address registers of ``u_resp`` in the south edge channel. On release 1.1's
tree their second-level net drove five third-level cells. With the spares, the
leaves and taps of the south-east quarter are cut differently, and that net
drives three, so the branch is lighter and faster. The sizing left the leaf
above those registers a ``clkbuf_4`` and its tap a ``clkinv_8``. Why it did not
slow them further was not examined. The skew stays within the limit, with 79 ps
to spare against release 1.1's 189 ps. The difference between route-60 and
route-61, with the same tree, shows that the routed skew moves by about 30 ps
with the router's order alone.

4 Rebuilds of the earlier releases
----------------------------------

Each earlier release was rebuilt with ``make THREADS=4
build/jd_engine/6_final.gds`` in a fresh worktree of the commit that the
README names for it, so that its GDS checksum could be given in the
integration notes. The GDS is written without time stamps.

=============  ========  =====================================================================
Run            Commit    SHA-256 of ``6_final.gds``
=============  ========  =====================================================================
rebuild-10     d050950   610852101116671941cbf731047f5326ce240ca10b08fbcd1a5e7d709ddc923f
rebuild-101    6703b91   610852101116671941cbf731047f5326ce240ca10b08fbcd1a5e7d709ddc923f
rebuild-11     bd70215   e40dbb99fa70d676380a0f04522169f176b6649d53b639de2e992083f2089d40
=============  ========  =====================================================================

Releases 1.0 and 1.0.1 give the same GDS, and their routed DEFs are equal
byte for byte, because release 1.0.1 carries release 1.0's layout with new
hand-off views. Rebuild-11 printed the figures of route-58 and signoff-7: the
trunk repair cleared 18 nets in one round, the leaf sizing changed 45 of 1,531
leaves, and the skew at the leaves went from 0.417 to 0.428 ns by the flow's
own measure. The rebuilds of releases 1.0 and 1.0.1 were not compared with
figures of their sign-off runs.
