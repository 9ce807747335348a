Top-level scan, clock tree and global route
===========================================

The top ``dory_ecmp`` was taken from synthesis through scan stitching, the clock tree with its own
trunk to the eight partitions, timing repair at both corners, and global routing. The partitions are
timed by the abstract and Liberty views written from the routed partition (its ``5_route`` stage), so
every slack at a partition pin and every flat clock figure below is an estimate. The RTL was being
revised for timing while these runs were made: runs 1 and 2 used a synthesis of 57,764 cells and
18,805 registers, runs 3 to 8 a later one of 57,731 cells and 18,815 registers.

Slack is from the layout's own timer after each stage with the functional constraints read again
once the tree exists, 5% derates, the slow and the fast corner in one session and placement
parasitics. The flat clock figures add the partition's own insertion behind its clock pin, as its
latency report gives it (port registers 172.4 ps at the slow corner and 91.8 ps at the fast one,
registers 142.3 to 179.6 ps and 75.2 to 95.7 ps).

Scan
----

Every register of the top is a scan flop except the eight flops of the reset synchronizers, which
have an asynchronous clear. After global placement the core_clk flops are cut into seven bands of
equal count from west to east, in the order of their ports on the north edge, and the fabric_clk flops
form one chain. The clock domain of a flop is found by tracing its clock pin back through clock gates
and buffers to ``clk`` or ``hclk``. The first stage of each of the three bridge synchronizers is
stitched right ahead of its own second stage, so no chain ends on one. Flops that capture the bridge's
held data straight from the other domain feed logic and are plain chain members.

=========  ===========  ======  ========================================
Chain      Clock        Flops   Ports
=========  ===========  ======  ========================================
0 to 31    core_clk     n/a     through the partitions' own chains
32 to 38   core_clk     2,619   ``scan_in[38:32]``, ``scan_out[38:32]``
           or 2,620
39         fabric_clk   468     ``scan_in[39]``, ``scan_out[39]``
=========  ===========  ======  ========================================

The floorplan check passes on the placed top and again after the clock tree and hold repair, where
hold buffers stand between many flops and the next scan input. ``scan_en`` reaches its 19,268 pins
through 885 buffers after placement (largest fan-out 66, at most 20 buffers deep), built by the
placement repair.

Clock tree
----------

The tree builder builds the register trees of both clocks with the partition clock pins taken off
``clk``. The trunk is then built from ``clk`` to the eight pins, 23 buffers of the same cell, each pin
behind a root, half, column, branch and pin buffer. The south pin's branch wire runs down over the
north partition to the middle channel, and the north pin's branch buffer stands the same distance
east or west of its pin, so every branch wire is equally long. Pad buffers are then added at the root
of the register tree or of the trunk, whichever is early, until the top's stage registers and the
partitions' port registers meet within 6 ps at the slow corner.

====  ===========================================  ==========  ========  ===========  ===========  ========  ========
Run   Change                                       Tree (ps)   Pads      Pins slow    Pins fast    Flat      Flat
                                                                                                   insert.   skew
====  ===========================================  ==========  ========  ===========  ===========  ========  ========
1     first tree, clock gates kept at size x1      446 - 620   6 trunk   326 - 332    215 - 220    621       177
2     clock gates may be resized                   435 - 546   4 trunk   296 - 302    196 - 201    545       111
8     new RTL, arbiter region, crossing nets on    493 - 559   7 trunk   346 - 352    228 - 233    560       72
      M6 and M7
====  ===========================================  ==========  ========  ===========  ===========  ========  ========

Figures are at the slow corner in ps unless marked. The tree column is the tree builder's own
report of the core_clk register tree. In run 1 every register behind an ``ICGx1`` came 100 to 190 ps
after the others, since the layout flow's list of barred cells holds every ``ICG`` cell. Nearly all
of the top's registers (17,275 of 18,343) are behind one of 453 clock gates, so the top now lets
layout size them.

The partition pins sit within 5.9 ps of each other at the slow corner and 4.6 ps at the fast one in
run 8, the north row about 4 ps after the south row. The trunk carries about 70 ps of wire delay,
which does not scale with the corner, so with the stages aligned at the slow corner they come 35 ps
ahead of the partitions' port registers at the fast corner (286.6 against 321.9 ps), which hold
repair pays for on the paths into the partitions. Run 8 at the slow corner::

  slow top_flops 18343 min_ps 493.5 mean_ps 507.9 max_ps 559.9
  slow partition_pins spread_ps 5.9
  slow partition_port_registers mean_ps 520.9 against stages 513.4
  slow flat insertion_ps 559.9 register_skew_ps 71.7

Timing after the tree
---------------------

=====================================  ===============  ===============  ===============
Figure (run 8)                         Placement        Clock tree       Global route
=====================================  ===============  ===============  ===============
Setup WNS, slow (ps)                   -66.6 (ideal)    -45.5            -641.4
Setup TNS (ps)                         -774.2           -103.2           -64,963.9
Hold WNS, fast / slow (ps)             1.4 (ideal)      5.2 / 19.7       -176.0 / -212.2
Cells (without partitions and taps)    69,368           75,234           78,798
Cell area (um2)                        12,306.6         13,310.2         14,044.0
Hold buffers, share of the area        0                4.2%             5.9%
Overflow (tracks)                      n/a              n/a              9,764
Flat insertion, slow (ps)              n/a              559.9            919.4
Flat register skew, slow (ps)          n/a              71.7             386.3
Partition pin spread, slow / fast      n/a              5.9 / 4.6        29.7 / 24.6
=====================================  ===============  ===============  ===============

The worst setup path after the tree is the partition scan input ``scan_in[27]`` to
``u_bank6/scan_in[3]`` (-44 ps), which the mission-mode constraints time from the 285 ps port
budget. About 3,000 of the hold buffers in run 2 sat on scan inputs, where neighbouring flops of a
chain hang on different clock-gate branches. The global-route column is timed on the routes of an
overflowed design, whose clock and data wires go round the crowded channel and strip: the north
row's partition pins then come 20 to 25 ps after the south row's, and the register tree spreads from
554 to 919 ps. Those figures show the cost of the overflow rather than a tree to repair.

Global route
------------

No run routed without overflow, so detailed routing was not run.

====  ==============================================  ==============  ===========================
Run   Change                                          Overflow        Worst place
                                                      (tracks)
====  ==============================================  ==============  ===========================
3     new RTL                                         11,497          161% at (255.4, 159.6)
4     table-write arbiter held in the middle of the   9,972           148% at (388.7, 147.1)
      strip
5     as 4, global router given 95% of every layer    1,010           145% at (388.7, 159.6)
6     buffers for south-row stage nets in regions     n/a             placement -2,301 ps, stopped
      in the strip
7     such buffers above each stage register after    about 68,000    stopped
      global placement, their nets on M7 alone
8     crossing nets on M6 and M7, no such buffers     9,764           137% at (391.0, 150.5)
====  ==============================================  ==============  ===========================

Every run overflowed in the middle channel, which is 12 um tall, holds the south row's bank and
return stages and faces every pin of the four south partitions. In run 3 the placer had put the
table-write arbiter at the west end of the channel, and 384 of the nets in the worst area were its
write data, which goes to all eight stages. Run 4 holds the arbiter in a region in the middle of the
strip. The write data still runs along the channel, since a tree that joins the four south stages
in the channel is shorter than four drops from the strip, and the south stages' own write data to
their partitions' ``tbl_`` pins (256 nets in the worst area of run 8) spreads along it too.

Run 5 only hides the shortage from the global router, which warned that the detailed router could
not fill the worst places, and was not kept. Buffers that split each strip-to-stage net in the strip
did not help: in run 6 their regions walled the strip off across most of its width, and in run 7
their nets were limited to M7, which runs only north and south. Run 8 lets the crossing nets, and the
buffers that repair strings along them, use M6 as well. The shortage in the channel stays at 137%.
The partitions' pins and the south row's stages need more horizontal tracks there than a 12 um
channel has, so this is a floorplan question (the channel height, or the south stages' write data
and the partition pin order) and not one that placement settings can answer.

What was not run
----------------

Detailed routing, extraction, DRC and sign-off timing were not run, so no DRC count is known. Flat
timing across both levels was not run: the flat clock figures add the partition's reported insertion
to the top's arrival at each partition pin. The shift mode was not timed, and the chains were not
simulated.
