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
