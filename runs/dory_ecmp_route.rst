Top-level route
===============

The top ``dory_ecmp`` overflowed at global route in every run of the clock-tree record, always in the
12 um middle channel. The runs below looked for the cause and changed the floorplan until the global
route was clean. Every run was taken from synthesis through placement, the clock tree and global
route on the routed partition's views, at four threads unless noted. Figures are the layout flow's own: setup after
placement repair and after the clock tree at the slow corner, and the global router's overflow in
tracks with its tightest place.

Runs
----

====  ==================================================  =============  ============  ==========  ============================
Run   Change                                              Placed WNS     Tree WNS      Overflow    Tightest place
====  ==================================================  =============  ============  ==========  ============================
9     one table-write issue register for each bank, in    +13.7 ps       -45.7 ps      9,779       128% at (389.9, 150.5)
      the strip above its column
10    as 9, each stage's request, result and write        -241.0 ps      -944.4 ps     434,386     stopped
      registers held over their own partition pins                                     (first)
11    as 9, die widened to 1.8:1 (613.872 x 341.010 um)   -40.1 ps       n/a           11,781      164% at (562.0, 159.6)
12    as 11, the south row's stages in the strip          -178.3 ps      -136.7 ps     128,020     239% at (426.4, 298.7)
13    as 11, with the split stage regions of run 10       -4.0 ps        -59.8 ps      55,955      180% at (265.6, 335.2)
      and blockages between partitions
16    as 13, placement density 0.45                       -205.8 ps      -206.8 ps     59,905      134% at (272.5, 298.7)
17    as 11, placement density 0.45                       -93.0 ps       -145.8 ps     17,670      163% at (562.0, 147.1)
18    as 11, both queues of a column in the strip above   -439.8 ps      -1,332.1 ps   n/a         stopped
      the column
19    as 11, all eight queues in one region in the        -1,521.5 ps    n/a           n/a         stopped
      middle of the strip
20    as 11, each queue's issue registers above its       -305.4 ps      -289.6 ps     483,391     1,217% at (430.9, 297.5)
      request pins
21    as 11, no cells in the die's sides below the strip  +8.9 ps        -33.6 ps      22,835      143% at (164.2, 159.6)
22    as 21, the AHB units in the west side and the       -402.5 ps      -384.7 ps     241,904     686% at (564.3, 297.5)
      down list and rebalancer in the east side
23    as 11, at eight threads                             -12.1 ps       -103.1 ps     13,250      180% at (562.0, 145.9)
24    as 23, on the RTL with the ingress's constant       -68.2 ps       -93.8 ps      14,871      167% at (562.0, 159.6)
      lane positions
25    as 24 at four threads, with a 50 um strip           +8.7 ps        -78.1 ps      4,347       134% at (572.3, 151.6)
26    as 25, no cells in the die's sides below the strip  +12.6 ps       -33.4 ps      3,839       127% at (438.9, 151.6)
====  ==================================================  =============  ============  ==========  ============================

Runs 14 and 15 repeated run 13 with the blockages between the partitions left out, in part and in
whole, and gave the same result to the picosecond: the channels between the partitions of a row have
no standard-cell rows, so the blockages changed nothing, and they were dropped.

Causes
------

In run 9 the tightest places were at the east end of each south partition's stage region, next to a
channel between partitions. The nets there were local to the stage: stage register outputs to their
inverters and to the next scan input (1,646 of the 4,000 or so net crossings in the worst area), the
inverters to the partition pins (1,471), and repeaters into the stage registers (1,069). The stage's
request registers sat 50 to 80 um east of the request pins, over the table-write pins, where the
table-write registers also were.

Run 11 gave the top the width that the outline needs, and the strip stopped overflowing. The worst
places moved to the east ends of banks 6 and 7. Tracing the request registers of bank 7's stage
back to their drivers showed why: the bank's queue had been placed in the die's east side at the
height of the middle channel (its issue registers at x 569 to 579 um, y 128 to 175 um), two to three
repeaters from the stage. The queue sat half way between the crossbar in the strip and its stage, and
drew the stage's request registers to the east end of the channel, 90 um from their pins.

Holding the stage registers over their pins (runs 10, 13 and 16) only moved the demand into the
strip, where the queues then had to reach each stage's pin span, and timing fell apart. Placing both
rows' stages in the strip (run 12) crowded the strip's bottom edge. A lower density spread the
strip's logic and cost 100 to 200 ps of setup without clearing the channel.

The strip
---------

Runs 11 to 24 showed that whatever the floorplan took from the middle channel landed in the strip's
middle, and the reverse. The strip was planned at about 40 um. At 50 um (run 25) the overflow fell
from 14,871 to 4,347 tracks, and with the die's sides below the strip left empty (run 26), where a
south-row queue had been placed at the height of the middle channel, to 3,839 tracks, 0.4% of the die
over, at worst 127% at the east end of bank 6's stage region. Setup after the tree was -33.4 ps. The
die is then 632.016 x 351.000 um, still 1.80:1.

Detailed route
--------------

The remaining overflow was left to the detailed router. On the floorplan of run 24 (40 um strip) it
did not converge: its violations went from 328,000 to 177,000, then up again to 374,000 over five
passes, nearly all of them shorts between signal wires on M6 in the middle channel and along the
south edge, where wires went round the crowded channel. On the floorplan of run 26 it converged::

   [INFO DRT-0199]   Number of violations = 175938.
   [INFO DRT-0199]   Number of violations = 107007.
   [INFO DRT-0199]   Number of violations = 63505.
   [INFO DRT-0199]   Number of violations = 20834.
   [INFO DRT-0199]   Number of violations = 1419.
   [INFO DRT-0199]   Number of violations = 188.
   [INFO DRT-0199]   Number of violations = 95.

That run was bounded at eight passes, which left nets unrouted and stopped the flow, so the bound was
removed and the top rebuilt from synthesis with the committed scripts of commit 56e2439 (run 27). It
repeated run 26 to the picosecond up to global route, and the detailed router reached no violation
after 14 passes. The whole flow, synthesis to GDS, took 22 minutes.

Run 27 on the final layout
--------------------------

The project's own checks on run 27 (``make top-metrics flat-timing top-scan-shift top-eq``):

================================================  ======================  ==================
Figure                                            Result                  Target
================================================  ======================  ==================
Detailed-route violations                         0                       0
Global-route overflow before it                   3,839 tracks            0
Flat setup, func, slow                            -210.7 ps               no negative slack
Flat hold, func, fast / slow                      -40.1 / -5.2 ps         no negative slack
Flat hold, shift, fast / slow                     -40.1 / -52.0 ps        no negative slack
Insertion delay, flat, slow / fast                719.3 / 464.1 ps        at most 645 ps
Skew, flat, slow / fast                           218.7 / 184.7 ps        at most 120 ps
Skew within each partition instance, slow         83.4 ps                 at most 120 ps
Hold buffers, top / flat with partitions          6.45% / 4.62%           under 7%
SLVT, top                                         15.9%                   at most 25%
North edge against the pin order                  819 pins, none out      exact
Scan shift, 40 chains through both levels         all pass                all pass
Equivalence of the final netlist with the RTL     equal                   equal
================================================  ======================  ==================

Setup misses by a total of 13.3 ns. The top's own registers spread from 500.6 to 719.3 ps at the
slow corner, the latest a table-write register of bank 6's stage in the middle channel. The
partitions' registers sit between 518 and 628 ps. The tree was balanced at placement and is now routed round the crowded channel, and the top's
timing was not repaired on the routed wires, so both misses are open: the tree of the stages in the
middle channel and a repair on the extracted wires are the next changes.

Runs 28 to 30: clock taps, power mesh and repair on the routed wires
--------------------------------------------------------------------

Run 27 left three causes: the stage registers hung on long branches of the register tree, the
top got no repair on its extracted wires, and the M7 straps between the bumps and the partitions
were too thin. Run 28, on a working tree that commits a61f6a9 and 82191a4 later took in, changed all three. Each bank's
stage registers were taken off the clock before the tree and hung on a tap beside their partition's
clock pin, fed from the same trunk branch and padded to the partition's port registers. The trunk
became RVT, since in LVT it was 1.5 times slower at the slow corner than at the fast one against
1.8 for the trees, which put a trunk aligned at the slow corner 50 ps late at the fast one. The power
mesh went to 1.6 um M8 and M9 straps every 8 um a rail and M7 pairs every 5.4 um, and the top got
the repair on extracted wires after detailed routing, with a hold margin of 6 ps.

Run 29 stitched the top's scan chains gate by gate: the flops behind one clock gate formed one
unit of the walk. It cut the hold cells at global route from 19,177 (10.1% of the top's cell area)
to 12,166 (6.6%), but the flops of one gate lie 40 to 80 um apart (9,600 of the 18,100 gated flops,
and 3,800 more in groups wider still), so the chains ran long: overflow rose from 3,480 to 4,483
tracks, setup at global route fell from -57.9 to -82.1 ps, and the routed design missed setup by
193 ps before repair. It was stopped in that repair and the change taken back. A stitch by the
tree's leaf clusters, once the tree exists, is the next step for the hold cells.

Run 30 is commit c6a0fae: run 28 with a hold margin of 12 ps on the routed wires, stage leaves
kept to 30 um, the scan inputs' hold timed in mission mode and the routed repair allowed to buffer
the scan enable. From placement to GDS it took 27 minutes at eight threads.

======================================  ===================  ===================  ===================
Figure (own checks, flat)               Run 27               Run 28               Run 30
======================================  ===================  ===================  ===================
Global-route overflow                   3,839 tracks         2,914 tracks         3,480 tracks
Detailed-route violations               0                    0                    0
Setup after routed repair (flow)        not repaired         -18.4 ps             -18.5 ps
Flat setup, func, slow                  -210.7 ps            -30.3 ps             -26.2 ps
Flat setup TNS                          -13.3 ns             -10.8 ns             -6.5 ns
Flat hold, func, fast                   -40.1 ps             -3.7 ps              +1.4 ps
Flat hold, shift, slow / fast           -52.0 / -40.1 ps     -46.3 / -25.0 ps     +14.8 / +1.4 ps
Insertion, flat, slow                   719.3 ps             631.0 ps             627.2 ps
Skew, flat, slow / fast                 218.7 / 184.7 ps     134.2 / n/a          146.3 / 111.2 ps
Hold cells, share of the top's area     6.45%                9.88%                10.18%
Hold cells, flat with partitions        4.62%                5.91%                6.03%
SLVT share of the top's cells           15.9%                14.3%                14.5%
======================================  ===================  ===================  ===================

The worst setup paths are inputs: ``req_key`` into the ingress's port registers and
``down_next_hop`` into the down list. In run 28 their registers are clocked 46 ps (fast) to 77 ps (slow)
after the mean arrival that the port budgets count from, so hold repair padded each such input
with seven or eight cells, 40 to 73 ps more than fast-corner hold needs, which setup then misses by
up to 20 ps at the slow corner. About 3,500 of the top's hold cells sit on ``req_key``. The top's
share of hold cells (10.2% against 7%) comes mostly from scan links between clock gates' branches
and from these inputs. Flat skew misses at the slow corner because the top's own registers spread
over 107 ps, from 520.5 to 627.2 ps.

Runs 31 to 35: the input reference, estimates that foretell extraction, and the tree's branches
-----------------------------------------------------------------------------------------------

The -14.5 ps of the make signoff run on 1eb6b09 were all on ``req_key`` and ``down_next_hop``.
Its worst path (``req_key[441]`` into ``u_ingress.port_key[441]``, slow corner) reads::

   0.5855   u_gap_table.select_low[0][0][11]/CLK   reference register, late
   0.8705   input external delay (285 ps)
   1.1855   data arrival, after eight cells (hold21164 ... hold48941)
   1.2126   u_ingress.port_key[441]/CLK, early (709 ps later)
   0.0000   clock reconvergence pessimism

The port budgets count from the reference register that at_mean_arrival picks, the one nearest the
mean arrival at every corner. The input path launches at that register's late arrival and the port
register captures at its own early arrival, and the timer gives no reconvergence credit between them,
so the 5% derates on about 540 ps of unshared clock path cost 54 ps at the slow corner and 31 ps at the
fast one, for setup and hold alike. The 77 ps of run 28 (46 ps at the fast corner) is that derate window
plus the port register's own offset from the mean, measured late against early. The sign-off
``clocks`` window holds each port register's mean arrival, the midpoint of early and late, within
35.45 ps of the mean (5% of 709 ps, more than the 30 ps floor). On 1eb6b09 the port registers were
within 14.6 ps at SS, 18.9 ps at TT and 22.8 ps at FF, so that check passed while the derated
figure read 77 ps.

The padding itself came from the global route. On run 30's layout, with the flow's own two-corner
session, ``req_key[441]`` had three hold cells after the tree's repair and met hold at the fast corner
by 24.4 ps on placement estimates. Global-route estimates then read the long clock nets 45 to 55%
heavier than their extracted wires (``clknet_1_0__f_clk`` 49.7 fF against 35.1 fF,
``clknet_2_1_0__021088_`` 38.2 against 24.6 fF), which put the ingress's port registers 100 ps later
and the reference 57 ps later than the routed tree at the fast corner. The repair there removed 4,235
buffers for setup and inserted 10,657 hold cells, four more on ``req_key[441]``, which the routed
design did not need: its hold slack there was 75.7 ps at the fast corner and 188.9 ps at the slow one.

Run 31 gave the global route a negative hold margin and held the tree's hold cells; it was stopped
after two minutes for run 32, which removes the cause instead. From run 32 on, every stage of the top
estimates its wires from the extraction rules (``tools/README.rst``); on run 30's guides the same nets
then read 33.6 and 23.8 fF at global route and 33.2 and 23.1 fF at placement. Run 32 also gave the
trunk wires twice the width and spacing.

Run 32 halved the hold cells (4,857 at the tree, 4,921 at global route), met setup in the flow's
routed repair (+1.5 ps) and missed sign-off setup by 19.0 ps at one endpoint. But its trunk's M6
branches routed 45% heavier than estimated (``clock_trunk_root_out`` 64.7 fF against 43.2 fF): the
router tapered the wide wires. The partitions came 70 ps later than the tree was balanced for, and the
stage registers, padded to them, reached 668 ps (insertion over 645 ps, flat skew 185.8 ps).

Run 33 kept the trunk at twice the spacing only, and added the rest of this record's changes: the
top's port registers on a branch of their own at the clock port, padded to the mean of all the top's
registers; early leaves of every tap padded before the tap; the top's chains walked again leaf by
leaf after the tree (18,344 of 19,639 links then join flops of one leaf, 6,574 before, for 26% more
link wire); and the scan enable as a planned tree of 1,308 held buffers. The top's registers then
lay within 499 and 539 ps at the slow corner for 90% of them, the partitions from 454 to 558 ps, and
hold cells fell to 3.23% of the top's area. One fault remained: the port branch counted the result
gate itself as a port register and padded it six times with its leaf, so the 72 result registers came
at 642 to 664 ps and set both the insertion (664.4 ps) and the flat skew (210.6 ps). Run 35 repeated
the tree stage with that fixed and with leaf pads that drive only their own registers: the result
registers read 527 ps against a mean of 510 ps on placement estimates.

============================================  ====================  ====================  ====================
Figure                                        Run 30                Run 32                Run 33
============================================  ====================  ====================  ====================
Hold cells inserted at tree / global route    8,587 / 10,657        4,857 / 4,921         3,694 / 2,002
Global-route overflow                         3,480 tracks          3,361 tracks          3,256 tracks
Setup after routed repair (flow)              -18.5 ps              +1.5 ps               -22.5 ps
Sign-off setup, func, SS                      -14.5 ps, 229 ends    -19.0 ps, 1 end       -35.4 ps, 16 ends
Sign-off hold, worst                          +3.0 ps               met                   +10.8 ps
Sign-off data slew over 320 ps, SS            289 pins              148 pins              5 pins
Flat setup, func, slow                        -26.2 ps              -24.5 ps              -22.7 ps
Flat hold, fast                               +1.4 ps               -14.1 ps              +12.0 ps
Insertion, flat, slow                         627.2 ps              668.0 ps              664.4 ps
Skew, flat, slow / fast                       146.3 / 111.2 ps      185.8 / 132.5 ps      210.6 / 108.0 ps
Hold cells, share of the top's area           10.18%                5.95%                 3.23%
============================================  ====================  ====================  ====================

Run 33's sign-off setup misses lie on paths from the strip down to the middle channel, such as
``g_queue[4].u_queue.issue_sig[9]`` into ``g_stage[4].u_bank_stage.req_sig[9]``, and from the channel
up to the landing registers (``g_stage[7].u_return_stage.parity_error`` into
``landed_parity_error[7]``, 450 ps of repeaters). In runs 28 to 32 the stage registers were clocked
30 to 80 ps after the top's registers, which hid these paths' length; aligned to the partitions'
port registers they now carry the crossing alone.

The global route's overflow lies almost whole in the middle channel: of run 30's 3,470 tracks,
3,392 are horizontal at y 140 to 160 um, at x 160 to 180, 280 to 320, 400 to 480 and 560 to 580 um
(``congestion.rpt``). Its nets are repeater chains of the table-write data into the south row's
``tbl_data`` pins and the south stages' request and result nets. The strip carries under 30 tracks
of it, so moving the AHB and down-list units into the die's sides (as run 22 did, which overflowed by
241,904 tracks) would not relieve it, and that was not tried again.

Run 36: the power grid over the partitions, taken back
--------------------------------------------------------

The first make signoff of this series, on 8b7876d, carried the grid of 556111c: an M7 pair (0.544 um
straps 0.136 um apart) astride every partition's centre every 6.648 um, V6 arrays of 28 cuts at a
0.078 um pitch, and 2.0 um M8 and M9 straps. On the sign-off layout of 1eb6b09 with only the grid
rebuilt, the drop analysis read 2.19% on VDD and 2.16% on VSS (3.20% and 3.19% before), with the M7
share over the partitions at 21.9% against 26.7%. In the flow the top's global route then overflowed
by 4,233 tracks (run 33, with the older grid: 3,256), the routed design missed setup by 938 ps before
repair (run 33: 118 ps), and the repair's first round left 10,130 router violations and was undone.
The run was stopped there and the grid taken back (0788038); the cause was not found in the time, so
the drop stays open with the mesh of a61f6a9.

Run 37: make signoff on 0788038
-------------------------------

Run 37 is the top of the make signoff run on a clean checkout of 0788038: run 33 with the port
branch's fault removed (run 35) and the power grid of a61f6a9. From synthesis to GDS the top took
35 minutes, beside the partition's sign-off. The tree's repair inserted 3,815 hold cells and the
global route's 2,066; the global route overflowed by 2,656 tracks and still runs with
``-allow_congestion``; the detailed route ended with no violation, and the routed repair at setup
+0.4 ps and hold 12.0 ps (flow's figures). The top's registers arrived between 495.9 and 590.5 ps at
the slow corner, all but two of bank 6's queue registers below 560 ps.

======================================  ====================  ====================
Figure (own checks, flat)               Run 33                Run 37
======================================  ====================  ====================
Global-route overflow                   3,256 tracks          2,656 tracks
Setup after routed repair (flow)        -22.5 ps              +0.4 ps
Flat setup, func, slow                  -22.7 ps, -111.5 ps   -17.3 ps, -87.6 ps
Flat hold, slow / fast                  +23.6 / +12.0 ps      +6.6 / +12.1 ps
Insertion, flat, slow / fast            664.4 / 379.6 ps      590.5 / 379.7 ps
Skew, flat, slow / fast                 210.6 / 108.0 ps      142.4 / 112.4 ps
Hold cells, share of the top's area     3.23%                 3.41%
SLVT share of the top's cells           15.1%                 13.5%
======================================  ====================  ====================

The flat setup misses are on result outputs (``res_valid[2]`` -17.3 ps, then ``res_next_hop``),
whose budget counts from the mean arrival over both levels' registers when the design is read
flat; the partitions' registers pull that mean earlier than the top's own. The flat skew at the slow
corner is bank 6's ``issue_valid`` (590.5 ps) and ``issue_read`` (579.5 ps) against the partitions'
SRAM clock pins (448.1 ps); without those two registers it would read 112 ps.

Run 38: the tree stage again, leaves and queue registers
--------------------------------------------------------

Run 38 repeated the tree stage of run 37's placement with two changes. The scan enable's leaves are
cut 6 um short of their 30 um span (2 um before): the largest leaf then spans 27.4 um after the
stage's last legalization, with 1,318 buffers, where CI on e4ee2ef had found one of 32.8 um. And the
five registers of the top's register tree that the placer had put below the strip (bank 6's
``issue_valid`` and the four south queues' ``issue_read``) hang on the stage tap of the nearest
partition. On the register tree each had taken a branch of its own from the strip down across the
north row:

.. code-block:: text

   g_queue[6].u_queue.issue_valid    clknet_2_1_0_clk  (360, 319)  ->  clkbuf_3_1_0_clk (442, 158)
                                     -> four more buffers in the channel -> 547.3 ps (placement, slow)
   latest other queue register       517.3 ps

With the tap the latest queue register read 523.7 ps. Global route then read -25.6 ps of setup
against -38.8 ps for the same placement without the change; its overflow was 3,000 tracks.

Run 39 is the make signoff of 193e40f, which carries these changes and the flat check's own
reference register (``scripts/block_reference.tcl``). Its flat timing found the moved registers
too early: they joined the tap's net directly, without the pads of the stage registers, and bank
4's ``issue_read`` came at 399 ps slow and 235 ps fast. As the last flop of scan chain 32 it missed
the chain output's hold in shift mode by 14.0 ps at the fast corner. The tree stage now pads them
with the stages: on run 38's placement the queue and stage registers then lay within 494 and 538 ps
slow and 290 and 332 ps fast (a5be12c).

Runs 40 to 43: the middle channel
---------------------------------

The overflowed gcells of the middle channel on the global route of 58bf653 (3,085 tracks, 2,736 of
them in the channel) were read net by net, each gcell's overflow shared among the nets that cross it:

=================================================  =====  ==================  ====================
Nets on the overflowed channel gcells              Nets   Share of overflow   With a cell in a gap
=================================================  =====  ==================  ====================
Table write, stage register to partition pin       1,239  50.0%               1,234
Table write, strip issue copy to stage             564    19.5%               459
Request, stage to partition pin                    389    12.7%               388
Request, strip queue to stage                      313    9.3%                307
Clock leaves                                       97     4.3%                83
Scan chain, results, scan enable, reset            156    4.3%                128
=================================================  =====  ==================  ====================

The overflow sat at the east end of each south stage fence (x 164 to 176, 300 to 308, 432 to 444
and 568 to 576 um) over the channel's full height, while the fences used about 12% of their area.
The fences take every row of the channel above each south partition, and the legalizer keeps other
cells out of a fence, so the inverters after the stage registers (the scan flops have only QN), the
buffers that repair adds to the stage nets and the last repeater of each wire from the strip went to
the 12 um gaps between the partitions: bank 6's ``tbl_data[41]`` runs from its register at x 406.9
um through a buffer at x 445.4 um back to its pin at x 403.5 um. Only 19 of 2,758 nets have loads in
more than one bank, so the broadcast of table writes was not the cause.

``channel.tcl`` puts those cells into their stage's fence beside the pin they serve, and the other
repeaters of a wire from the strip into the strip above its register, so that the wire drops
straight across the north row on M7. It changes no connection. Run 40 ran it before global
placement and run 42 after detailed placement; both stopped in the tree stage, because the
placement's repair then put inverter pairs into 182 and 156 scan links, which the scan restitch does
not follow (it follows buffers only; a weakness of the restitch that stays open). Run 41 ran it
before global route on the tree stage of 58bf653, and run 43 on that of 193e40f through detailed
route:

==================================  ====================  ====================  ====================
Figure                              58bf653 (flow)        Run 41                Run 43
==================================  ====================  ====================  ====================
Cells joined to fences / lifted     0 / 0                 1,695 / 257           1,689 / 258
Global-route overflow               3,085 tracks          597 tracks            718 tracks
Of it in the middle channel         2,736 tracks          0                     0
Setup at global route (flow)        -38.8 ps              -24.0 ps              not read
Setup / hold, routed repair (flow)  n/a                   not routed            +23.1 / +12.1 ps
Sign-off setup / hold (SS, FF)      n/a                   not routed            +4.2 / -0.7 ps
==================================  ====================  ====================  ====================

Run 43's hold miss is an input (``req_key[409]`` into its port register) at the fast corner: sign-off
picks the port budgets' reference register for that corner alone (``u_table_arbiter.g_issue[7]
.issue_addr[0]``), while the flow's session with both corners loaded takes the one nearest the mean
at both, so sign-off read hold 12.8 ps below the repair's figure. The routed hold margin is 16 ps
from 3c558a2. The strip still overflows by about 600 tracks, so the global route keeps
``-allow_congestion``.

Runs 44 and 45: a third power grid, and the flow's spread
---------------------------------------------------------

Run 36 had left open why the grid of 556111c broke the route. Run 44 took it apart at global route
(four threads, the same netlist):

=============================================================  ================  ==================
Global route                                                   Overflow          Setup (flow)
=============================================================  ================  ==================
Mesh of a61f6a9, flow from the floorplan                       2,820 tracks      -25.6 ps
Grid of 556111c, flow from the floorplan                       4,040 tracks      -184.9 ps
The first run's placement and tree, mesh / 556111c's grid      2,595 / 2,604     not read
The second run's placement and tree, mesh / 556111c's grid     4,096 / 3,967     not read
Mesh of a61f6a9 with M7 moved by one track (0.064 um)          4,770 tracks      -274.5 ps
=============================================================  ================  ==================

On a fixed placement both grids route alike, and 556111c's leaves more M7 capacity; its vias block
no pin, track or fence row. The difference arises in placement: the first point where the two runs
part is the timing-driven repair inside global placement, whose wire estimates see the M7 straps,
and small changes grow from there. A mesh moved by one track did worse than 556111c, so one flow
run is one sample of a spread of about 1,000 tracks and some hundred picoseconds, and run 36 did
not show that 556111c's grid was at fault.

The third grid follows the drop analysis's model. The top's analysis takes each partition's 200 mA
a rail into its 32 M6 straps along the partition's centre column, so most of the drop of run 28's
layer study lay in the M6 straps between that column and the nearest M7 strap of the rail (1.9 and
3.5 um away over bank 7) and in the 8-cut V6 crossings. The grid of the partitions' own puts a VSS
and VDD pair astride each partition's centre, keeps the 5.4 um mesh over the rest of the partition,
joins M6 and M7 by 28 cuts at 0.078 um and widens M8 and M9 to 2.0 um at their 8 um pitch (the bumps
do not move). It takes 27.4% of M7 over a partition against 26.8% for the mesh. On the layout of
1eb6b09 with only the grid rebuilt, the sign-off drop analysis (``--only ir``, with its gate-level
workload, 23 minutes) read 2.03% on VDD (bank 6) and 1.97% on VSS (banks 1 and 5), against 3.20%
and 3.19%. Its global route on 193e40f overflowed by 2,490 tracks at -82.0 ps. Run 45 carried it
with channel.tcl and the routed hold margin of 16 ps through detailed route: global route 473
tracks at -41.2 ps, but the routed repair found the wires crowded and ended at -33.1 ps of setup
with 291 pins at their slew limits (run 43 without the grid: +23.1 ps and 2 pins). One run cannot
tell the grid from the spread above, and the grid was not taken into the flow.

Runs 46 and 47: the flow of 9f187c5
-----------------------------------

Run 46 took the tree stage of run 38 (a5be12c's scripts on run 37's placement) through channel.tcl,
global route and detailed route with the routed hold margin of 16 ps, and run 47 is the top of the
make signoff on a clean checkout of 9f187c5; both gave the same global route, so run 47 repeated run
46. The tree and the registers moved to the stage taps now read as planned. The overflow came out at
2,427 tracks against 718 in run 43, within the spread that run 44 found, and none of it lies in the
middle channel: all of it is in the strip, 163 tracks at y 300 to 320 um, 1,265 at 320 to 340 um
and 999 above:

======================================  ====================  ====================
Figure                                  Run 37 (0788038)      Run 47 (9f187c5)
======================================  ====================  ====================
Global-route overflow                   2,656 tracks          2,427 tracks
Setup at global route (flow)            n/a                   +5.4 ps
Setup / hold, routed repair (flow)      +0.4 / 12.0 ps        +10.5 / 15.9 ps
Sign-off setup, func, SS                -4.3 ps, 1 end        -0.13 ps, 1 end
Sign-off hold, worst                    met                   +13.5 ps
Flat setup, func, slow                  -17.3 ps              +10.4 ps
Flat hold, slow / fast                  +6.6 / +12.1 ps       +23.6 / +15.2 ps
Insertion, flat, slow / fast            590.5 / 379.7 ps      555.5 / 352.1 ps
Skew, flat, slow / fast                 142.4 / 112.4 ps      106.1 / 84.2 ps
Hold cells, share of the top's area     3.41%                 3.13%
SLVT share of the top's cells           13.5%                 15.9%
======================================  ====================  ====================

The routed repair's first round took setup from -24.2 to +10.5 ps and hold to +15.9 ps; its next
two rounds were undone, so it ended short of its 15 ps setup target. Sign-off then read -0.13 ps on
the core reset's path from ``u_reset.bank_rst_n`` in the strip to bank 7's stage ``tick`` register,
through a NOR gate and 18 buffers, launched at 570 ps (late arrival) by a register-tree leaf. The flat skew is now the top's
latest register (555.5 ps) against the partitions' SRAM pins (449.3 ps); the top's own registers
span 64.3 ps.

Run 48: the routed repair, exact
--------------------------------

Run 48 routed run 46's global route again with the routed repair extracting every net exactly and
keeping rounds of small gains (``ROUTED_EXACT``, bd322c8). Its first round matched run 46's; the
second was undone as before, and the third, with as many cells as it needed, was kept:

.. code-block:: text

   Routed: setup slack -24.186, total -76.607, hold slack 9.891, pins at or over limits 8.
   Round 1 kept: setup slack 10.575, total 0.000, hold slack 16.034, pins at or over limits 3.
   Round 2 undone: ... setup slack 9.652, total 0.000, hold slack 16.034, pins at or over limits 1
   Round 3 kept: setup slack 15.744, total 0.000, hold slack 16.035, pins at or over limits 0.

Sign-off's slack and electrical checks on the result read setup +8.5 ps and hold +13.1 ps, with every
electrical limit met (run 46: -0.13 ps and +13.5 ps). The other checks were not run on it; the make
signoff of bd322c8 repeats it.

Run 49 is the top of the make signoff on a clean checkout of bd322c8. It repeated run 48's repair
(round 3 kept at +15.7 ps) and sign-off read the same setup (+8.5 ps) and hold (+13.1 ps); flat
setup +13.2 ps, insertion 555.4 ps, flat skew 106.1 ps, hold cells 3.13% of the top's area, and its
global route was run 47's (2,427 tracks, all in the strip).

Runs 50 to 52: the grid of the partitions' own, from the floorplan and before global route
---------------------------------------------------------------------------------------------

Run 50 is the top of the make signoff on a clean checkout of b617310, whose changes (the partition's
shift budgets and the top's sign-off patience) touch no flow input: its global route (2,427 tracks),
routed repair and sign-off figures repeat run 49's to the last digit.

Run 44 had found that the grid of the partitions' own routes like the mesh on a fixed placement, and
that a flow run from the floorplan is one sample of a spread. Runs 51 and 52 took that grid (a VDD and
VSS pair astride each partition's centre column, the 5.4 um mesh laid from the partition's edge, 28 V6
cuts at each crossing with the partition's M6 straps, 2.0 um M8 and M9) through detailed route on the
netlist and partition views of bd322c8, at the flow's thread count:

* run 51 builds the grid at the floorplan, as the flow does (commit f95d3f5);
* run 52 keeps run 49's placement and tree, built on the mesh, and rebuilds the grid before global
  route (``pdngen -ripup`` and the new grid), to see the grid apart from the placement.

======================================  ========================  ========================  ========================
Figure                                  Run 49 (mesh)             Run 51 (from floorplan)   Run 52 (before GRT)
======================================  ========================  ========================  ========================
Global-route overflow                   2,427 tracks              185 tracks                809 tracks
Setup at global route (flow)            +5.4 ps                   -5.0 ps                   -1.8 ps
Routed, before repair (setup / hold)    -24.2 / 9.9 ps            -7.7 / 9.5 ps             +4.2 / 9.8 ps
Routed repair, last round kept          +15.7 / 16.0 ps           +11.4 / 16.0 ps           +20.0 / 16.1 ps
Router violations                       0                         0                         0
Sign-off setup / hold (slack only)      +8.5 / +13.1 ps           +6.3 / +11.4 ps           not run
Sign-off electrical                     pass                      pass                      not run
======================================  ========================  ========================  ========================

Both runs route; the grid takes no routing from the strip, where all of run 51's 185 tracks lie (y 303
to 350 um, x 150 to 400 um). Run 52's way of building the grid was not taken into the flow.

Run 53: the grid through make signoff, taken back
-------------------------------------------------

Run 53 is the make signoff on a clean checkout of da55bd8, which carries run 51's grid (f95d3f5); its
top repeated run 51 to the track. The sign-off command met the drop limit for the first time, 2.04%
on VDD (14.3 mV) and 1.94% on VSS (13.6 mV) against 2.3%, with setup +6.3 ps, hold +11.4 ps, DRC,
LVS, clocks and electrical passing (its ir check failed only on the pending row that still named the
drop). The project's own checks on the same layout then failed three ways:

====================================================  ====================  ====================
Own check                                             Run 50 (mesh)         Run 53 (grid)
====================================================  ====================  ====================
Flat skew, slow corner (limit 120 ps)                 106.1 ps              140.7 ps
Latest of the top's registers, slow                   555.4 ps              615.9 ps
Top registers after 580 ps, slow                      0                     1,812
Partition clock pins, slow (target 283 +- 30 ps)      279.1 to 297.5 ps     305.0 to 322.3 ps
Partition port registers, slow (518 +- 30 ps)         510.9 to 529.5 ps     536.9 to 554.4 ps
Largest scan-enable leaf (bound 30 um)                27.4 um               35.9 um
Partition budget misses                               28                    46
====================================================  ====================  ====================

Reading the trunk's arrivals in both layouts (slow corner, extracted) placed the shift at the root:
``clock_trunk_root`` arrived alike (59.6 and 60.5 ps), while its loads ``clock_trunk_east`` and
``clock_trunk_west`` came 23 ps later (139.8 to 162.9 ps and 142.2 to 163.2 ps). The root's net,
which crosses the strip from x 318 um to both sides, was routed over 352 um against 280 um, a detour
through the strip where run 53's remaining overflow lies; every partition clock pin then came about
26 ps later, and the top's register tree, padded to meet the partitions' port registers, followed
with a wider spread (top registers from 504.0 to 615.9 ps). The drop had been met at the cost of the
clock tree's balance, so 27a6f68 took the grid back to the mesh of a61f6a9, and run 54 (make signoff
of de6b1c0) builds the layouts of run 50 again. Keeping the trunk's own wires out of the router's
choice (a pre-routed trunk) is the step that the grid needs before it can return.


Runs 55 to 59: the top closes against the partition port budgets
-----------------------------------------------------------------

In run 54 the top's side missed the partition port budgets in 28 places (input setup in four
placements up to 498.7 ps against 355 ps, output hold in six down to -31.4 ps), while flat timing
across both levels met every path: the top's flow repaired against the partition's own timing view,
which lets the top use the partition's slack. Commit 7c5cfbe adds budget views: the partition's timing
view of each corner with every port's arcs moved by the partition's own slack against its budget at
that port (``scripts/port_slacks.tcl``, ``scripts/budget_view.py``). Read on run 54's routed top, the
budget view gave the worst input setup at -150.4 ps and output hold at -43.9 ps, where the project's
budget check reads -143.7 and -31.4 ps (the view's hold carries the 8 ps hold uncertainty on top).

Runs 55 to 59 were made on scratch copies of run 54's partition and top stages, with the working tree
that d991f17 took in, at the flow's thread counts. They differ in the stages that read the budget views
(every stage, the tree stage on, or global route (GRT) on) and in the routed setup margin:

====================================  ==============  ==============  ==============  ==============  ==============
Figure                                Run 55          Run 56          Run 57          Run 58          Run 59
====================================  ==============  ==============  ==============  ==============  ==============
Budget views in                       every stage     tree on         GRT on          GRT on          GRT on
Routed setup margin                   15 ps           15 ps           15 ps           25 ps           30 ps
Placement and tree                    new             as run 54       as run 54       as run 57       as run 57
Hold buffers at global route          3,173           2,201           4,058           as run 57       as run 57
Global-route overflow                 1,782 tracks    3,129 tracks    2,581 tracks    as run 57       as run 57
Routed repair, last round kept        +15.4 / 16.1    -81.2 / 10.2    +15.4 / 16.0    +25.3 / 16.0    +30.5 / 16.0
Partition budget misses               4 (latency)     not run         0               0               0
Worst budget margin                   +8.4 ps         not run         +9.6 ps         +8.6 ps         +8.8 ps
Flat skew, slow corner                133.4 ps        not run         107.2 ps        107.2 ps        107.2 ps
Sign-off setup / hold (slack only)    not run         not run         -4.2 / +3.8     +4.3 / +4.0     +14.4 / +4.1
Sign-off electrical                   not run         not run         pass            pass            pass
====================================  ==============  ==============  ==============  ==============  ==============

Run 55 placed on the budget views: every budget held, but the placement and both of the top's clock
trees changed with it. The register tree's root took 12 pads where run 54 took 11 (its estimate 522.3
ps against the partitions' 511.0 ps), the port registers' tap came 31 ps late at the tree stage, and
once routed the top's registers spread from 497.7 to 597.1 ps, so flat skew rose to 133.4 ps (limit
120 ps). The trunk's root net was also routed round the strip again (353.4 um against 280.1 um, down
to y = 302 um and back), so every partition clock pin came about 18 ps later and bank 0's reached
316.4 ps, outside its 283 +- 30 ps target. Run 56 kept run 54's placement and tree and read the budget
views from the tree stage on; its repair after the tree left the routed top at -81.2 ps, which the
routed repair did not mend. Run 57 read them from global route on: placement and both trees are run
54's, the global-route repair inserted 4,058 hold buffers (2,018 in run 54) for the output-hold
budgets, and the budgets held in all eight placements with the clock targets met.

Sign-off read run 57's setup at -4.2 ps, on two paths from bank 4's queue to its stage registers,
19.6 ps below the routed repair's own +15.4 ps; the earlier gaps were 4.7 ps (run 37) and 12.9 ps
(run 33). Runs 58 and 59 start from run 57's global route with the routed repair aimed at +25 and
+30 ps; the flow keeps 30 ps. Hold is read at the fast corner on a top input port (``req_key[403]``
into the ingress register), 4.1 ps in run 59 against 13.1 ps in run 54; the repair's own hold figure
is 16.0 ps in both.

Run 60 is the top of the make signoff on a clean checkout of d991f17, which repeats run 59 to the last
digit of its routed repair and global route.

Run 61: the partitions' own grid again, with the trunk held to its span
-----------------------------------------------------------------------

Run 61 took the grid of f95d3f5 (runs 51 and 53) through the flow of d991f17 on a scratch copy of its
partition and synthesis, from the floorplan, with every trunk net held to the span of its pins plus 5%
and 10 um by the router's greatest-length setting, which routes such nets first and lets them give way
last (the root net to 289.2 um for a 265.9 um span). Global route overflowed by 519 tracks, but the
grid moved the placement: the register tree's root needed 6 pads where the mesh's placement takes 11,
and setup read -160.9 ps at global route (TNS -19.0 ns, on top-internal paths such as ``u_core_regs``
to ``u_down_list``) and -132.6 ps after three rounds of the routed repair. The run was stopped there,
before its trunk's routed length or the drop could be read, and the flow keeps the mesh.

Run 62: the partitions' own grid rebuilt before global route
------------------------------------------------------------

Run 62 is run 52's way with the flow of 2946d37: on a scratch copy of run 60's placement and tree
(built on the mesh), a hook at the start of global route removed the mesh (``pdngen -ripup`` and
``-reset``), built the grid of f95d3f5 (a VDD and VSS pair astride each partition's centre column,
the 5.4 um mesh from the partition's edge, 28 V6 cuts, 2.0 um M8 and M9) and held every trunk net to
its pins' span plus 5% and 10 um, as in run 61; the bump feed points were those of f95d3f5.

======================================  ========================  ========================
Figure                                  Run 60 (mesh)             Run 62 (grid at GRT)
======================================  ========================  ========================
Global-route overflow                   2,581 tracks              551 tracks
Setup at global route (flow)            +11.9 ps                  -78.8 ps
Routed, before repair (setup / hold)    +3.0 / 9.9 ps             -88.0 / 1.0 ps
Routed repair, last round kept          +30.5 / 16.0 ps           -10.5 / 13.2 ps (TNS -12.8 ps)
Trunk root and north0 nets, routed      296 and 181 um            279 and 196 um
Static drop, sign-off (VDD / VSS)       3.20% / 3.19%             1.05% / 0.74%
Flat skew, slow corner                  107.2 ps                  115.7 ps
Partition budget misses                 0                         5
======================================  ========================  ========================

The drop met its limit with room, its worst points now on clock buffers in the strip, and the trunk's
root net kept its span. Timing did not close: the routed repair stopped 10.5 ps short; bank 0's clock
pin came at 316.7 ps, outside 283 +- 30 ps, with its port registers at 549.0 ps, since its ``north0``
branch net was routed over 196 um against its 189 um hold (181 um in run 60); and one ``shift`` output
hold of bank 3 read -1.9 ps. The run was judged by the sign-off command's drop and grid checks (the grid
check passed: no supply pin or shape cut off, both rails fed) and the project's flat checks; its
slack, DRC and LVS were not run, and the flow keeps the mesh. The next step is this hook in the flow, with the trunk's
branch nets held too and the routed repair taken to its margin.
