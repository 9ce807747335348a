Top-level trial placement
=========================

The top ``dory_ecmp`` was synthesized with the eight ``ecmp_bank`` instances as a hardened block,
floorplanned with the two rows of four partitions and placed at 0.709 ns. Runs 1 to 8
used a stand-in abstract of the planned partition, since the partition's own did not exist yet: a
140.4 x 140.4 um block with all its pins on the north edge on M5, the clock at the middle, M6 supply
straps every 5.4 um, and one Liberty file a corner in which every input goes straight to a flop (setup
10 ps, hold 25 ps at the slow corner) and every output comes from one (210 ps after the clock at the
slow corner). Runs 9 and 10 used the partition's own abstract, written from its layout after the
clock tree (120.96 x 140.40 um, 377 pins on the north edge on M5, M6 supply pins, clock-to-output
about 340 ps and a clock tree path of 162 to 231 ps at the slow corner). That abstract comes from a
partition that is not yet routed, so every slack at a partition pin is still an estimate.

Setup
-----

Timing was read at the slow corner after detailed placement, with the placement parasitics estimate,
ideal clocks, the functional constraints, 5 % derates and the clock uncertainties. Scan flops were
swapped in after the floorplan and left unstitched.

The outline is derived from the abstract's size. Across, it holds four partitions and three 12 um
channels with 7 um at each side, and upward 8 um, the south row, the 12 um middle channel, the north
row and the 40 um strip. With the stand-in the die was 611.712 x 341.010 um (1.79:1). With the
partition's own abstract it is 533.952 x 341.010 um (1.57:1), the north row's partitions stand at
y = 160.38 um and the south row's at y = 7.98 um, with x = 7.056, 140.016, 272.976 and 405.936 um
from west to east. Runs 1 to 8 had channels of 12.096 um, because the partitions were snapped to a
0.432 um grid. They now step on the M5 grid, and the channels are exactly 12 um.

=================  ==========  ==========  ========  ===========
RTL                Cells       Registers   SLVT      Area (um2)
=================  ==========  ==========  ========  ===========
runs 1 to 4        66,375      16,451      16.1 %    168,434.6
runs 5 and 6       64,221      16,717      9.3 %     168,190.6
run 7              56,891      17,215      8.1 %     167,381.0
run 8              57,240      17,471      9.9 %     167,458.3
runs 9 and 10      57,214      18,348      6.1 %     97,781.3
=================  ==========  ==========  ========  ===========

The top's RTL was still being revised while these runs were made, so the table gives the synthesis
of each. Cells include the eight partitions. The stand-in gave each partition its full outline as
area (19,712 um2), while the partition's own Liberty gives a smaller figure, so the areas of the last
row do not compare with the others.

Runs
----

===  ============================================  ========  ==========  =========  ========  ======
Run  Change                                        WNS (ps)  TNS (ns)    Hold (ps)  Cells     Util.
===  ============================================  ========  ==========  =========  ========  ======
1    first placement                               -2,626.2  -816.7      -2.8       n/a       n/a
2    stage and column regions, scan swap, no       -967.1    -1,035.6    13.0       n/a       50.7 %
     rows under the south row
3    stage regions only                            -913.0    -142.1      12.8       83,235    46.3 %
4    result FIFOs in one region in the middle      -512.2    -129.9      12.0       85,076    47.0 %
5    repair after legalization, scan flops         -329.0    -143.0      16.7       84,944    47.5 %
     sized, current RTL
6    crossing wires and partition scan wires on    -247.3    -124.8      16.7       85,749    46.8 %
     M7
7    ``scan_en`` on M5 to M7, newer RTL            -108.4    -40.4       16.6       73,540    43.3 %
8    newer RTL, same flow                          -87.4     -19.0       16.7       74,887    43.6 %
9    partition's own abstract, clock pins of the   -331.5    -31.5       -66.4      69,402    50.6 %
     partitions set 203 ps early
10   partition's own abstract, no offset           -131.0    -18.5       19.8       70,359    50.7 %
===  ============================================  ========  ==========  =========  ========  ======

Hold is the worst hold slack with ideal clocks at the same corner. Cells are the instances after
repair, taps and port buffers included, and the utilization is the detailed placer's figure for the
standard-cell rows. Global routing was not run, so no overflow is known. The target is a slow-corner
WNS of -35 ps or better, which run 10 misses by 96 ps, and run 8 on the stand-in by 52 ps.

Run 1: regions and the rows under the south row
-----------------------------------------------

The region script compared instance names with plain prefixes, while the database keeps the brackets
of flattened names escaped (``g_stage\[0\].u_bank_stage...``), so no region took a cell. The worst
path ran from bank 4's return stage in the middle channel to its result FIFO at the east end of the
strip, through buffers that repair had legalized into the rows under the south row::

  g_stage[4].u_return_stage.res_next_hop[12]   137.3  150.7
  rebuffer12464                                 202.1    5.7
  rebuffer6815                                  278.1    5.4
  rebuffer32821                                 602.8  150.9
  u_reorder.fifo[4][2][14]                      589.7  325.1
  slack -2626.2

The region script now strips the escapes, and the rows under the south row are removed after the
rows are cut, because nothing there serves the logic.

Runs 2 to 4: where the result FIFOs go
--------------------------------------

Run 2 also placed the issue queues and result FIFOs of both banks of a column in the strip above that
column. That moved the crossbar into the read side of the reorder logic: every result lane then
gathered its bank's FIFO head from across the whole width, and ``u_reorder.res_next_hop`` missed by
967 ps. In run 3 the placer spread each FIFO's sixteen entries along the strip, so the write data
from a return stage fanned out over about 500 um (90 fF on one net, -913 ps). Since run 4 the eight
FIFOs stay in one region in the middle of the strip, under the result lanes, and only the plain
register transfer from each return stage crosses the die.

Runs 5 to 8: repair and layers
------------------------------

The kit's list of barred cells holds every SDF cell, which after the scan swap froze each flop at its
synthesized drive. Since run 5 the flow is given the project's list, which leaves the SDFH sizes free.
Legalizing into the regions moved the buffers that repair had placed on the long wires, so repair runs
once more after detailed placement. In run 5 the worst path was then a south-row partition's scan
output to its port at the west end of the edge (-329 ps), and the return-stage to FIFO writes followed
at -228 ps.

Run 6 gives M7 to the nets into the south row's bank stages, out of their return stages, and to every
partition scan pin, as the floorplan intends, so that repair prices them on M7 (12.5 ohm/um) rather
than the average signal layer (32.3 ohm/um). Run 7 also keeps the ``scan_en`` tree on M5 to M7, and
took a newer RTL, so its gain is partly the RTL's. In run 6 ``scan_en`` had taken 603 ps from the port
to the SE pins of the south row's stages::

  scan_en (in)                                    292.1
  rebuffer30495/Y (INVx8)                         368.3
  rebuffer27213/Y (BUFx6f)                        466.4
  rebuffer19948/Y (INVx5)                         582.5
  rebuffer16974/Y (BUFx2)                         886.6
  g_stage[7].u_return_stage.res_next_hop[5]/SE    893.4
  slack -248.5

After run 8 the stage endpoints miss by at most 41 ps.

Runs 9 and 10: the partition's own abstract
-------------------------------------------

Run 9 tried to stand in for the clock tree by setting the partitions' clock pins 203 ps early, the
mean insertion delay to the partition's port registers. The abstract already carries its clock tree
path (162 to 231 ps), so the offset was counted twice: the clock network delay at the partitions came
to -364.8 ps, partition inputs missed by 331 ps, and bank 0's ``rd_data`` missed hold by 66 ps. Run 10
drops the offset and times the partitions by their Liberty as given.

In run 10 the worst endpoints are the partitions' own ``scan_en`` pins. The partition needs 261 ps
after its pin to reach its flops, so the pin is due 427 ps after the clock edge, while the top
delivers ``scan_en`` there 470 to 561 ps after it, of which 285 ps is the port budget::

  scan_en (in)                        292.7
  ...                                 (nine buffers on M5 to M7)
  u_bank4/scan_en                     561.0   required 430.0   slack -131.0

The two levels' shares of ``scan_en`` do not fit in one period as they stand: 285 ps outside, 185 to
275 ps across the top and 261 ps inside a partition, against 688 ps. The partition's ``scan_en``
budget has to be agreed between the levels (a shorter tree in the partition, or a partition pin due
later), since no placement of the top gains the 131 ps.

Worst paths after run 10
------------------------

=============================  ========  =========  ====================================================
Endpoints                      WNS (ps)  Violating  Cause
=============================  ========  =========  ====================================================
``u_bank*/scan_en``            -131.0    8          partition ``scan_en`` due 261 ps before the edge
``scan_out[20..21]``           -94.0     3          south-row partition scan outputs to the ends of the
                                                    edge
``u_core_regs.gap_data``       -57.1     12         RTL: gap table read select to the AHB read register
``u_table_arbiter``            -53.2     37         RTL: down-list dirty bits to the grant data
``u_ingress.hash_set``         -53.0     117        RTL: both CRC-32 of a 128-bit key (edge 0 to 1)
``u_reorder.res_next_hop``     -48.7     239        RTL: head position select to the result port
                                                    register (edge 11 to 12)
``g_stage[4]`` and others      -48.2     68         ``scan_en`` to the SE pins of the south row's
                                                    stage flops
=============================  ========  =========  ====================================================

The run has 942 violating endpoints. Hold with ideal clocks is met (19.8 ps).

Worst paths after run 8 (stand-in)
----------------------------------

=============================  ========  =========  ====================================================
Endpoints                      WNS (ps)  Violating  Cause
=============================  ========  =========  ====================================================
``scan_out[16..27]``           -87.4     12         scan outputs of the south row's partitions to the
                                                    ends of the edge, after the stand-in's 210 ps
``u_ingress.g_slot``           -67.3     352        RTL: both CRC-32 of a 128-bit key and the slot
                                                    write in one cycle (edge 0 to 1)
``u_bridge.reply``             -60.3     16         RTL: ``command_addr`` through the bank 0 read
                                                    completion to the reply register
``u_reorder.res_next_hop``     -48.2     119        RTL: reorder head to the result port register
                                                    (edge 11 to 12)
``g_stage[6]``                 -41.1     88         ``scan_en`` to the south row's stage flops
=============================  ========  =========  ====================================================

Of the 805 violating endpoints, 487 lie on the three RTL paths above. The scan outputs rest on the
stand-in's clock-to-output, and the real abstract will tell whether they hold.

RTL paths
---------

The long paths of the first RTL (``u_down_list.entry_valid`` to ``dirty``, -363 ps,
``u_core_regs.latency_max``, -986 ps, where the eight return stages' ``write_done`` pulses were
combined from up to 600 um apart in one cycle, and the admission into the bank queues, -359 ps at
synthesis) no longer lead since the RTL was revised. The paths that the RTL must still shorten are
these:

- ``u_ingress.port_key`` to ``u_ingress.g_slot[*].stored`` (edge 0 to 1): in run 6, 18 cells, among
  them the XOR trees of both CRCs and a full adder, 837 ps against 651 ps; -67 ps in run 8.
- ``u_bridge.command_addr`` to ``u_bridge.reply``: in run 6 this came from ``u_ingress.port_mask``
  through 21 cells with nets of fan-out 44, 37 and 21; -60 ps in run 8.
- ``u_reorder.head`` to ``u_reorder.res_next_hop``: -48 ps in run 8.

Outline
-------

The partition's own floorplan gives it 120.96 x 140.40 um, and the derived die of 533.952 x
341.010 um is 1.57:1, short of the 1.8:1 that the specification asks for. A partition
of about 130 x 130 um at the same area gives about 571 x 321 um (1.78:1), so the partition's outline
should be made near square before the top's outline is fixed.

Early sign-off
--------------

The constraints and taps of run 10's placed DEF were judged by the early sign-off run with the
partition's own views (run 8's DEF with the stand-in passed the same checks). Every check that it
runs passed::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
          note: 18340 scan pins have no driver yet, which only an early run allows
          note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
  PASS  sdc          23 of 23 items passed
  figures: timed_endpoints=59932 exceptions=11 excepted_endpoints=2100 max_delays_ns=0.709
  SIGNOFF PARTIAL dory_ecmp (not signed off): 5 passed

What was not run
----------------

No clock tree, routing, scan stitching or timing at the fast corner was run, so hold is with ideal
clocks and no overflow is known. The partition pins are timed by an abstract written after the
partition's clock tree, before its routing. The supply grid
was built (cell rails on M1 and M2, M5 and M6 straps in the strip and channels, M7 to M9 over the die,
and M7 joined to the partitions' M6 straps by 338 vias a net a partition) but no IR drop was analysed
and no supply sources were given.
