North-edge pin order
====================

Every port of ``dory_ecmp`` is on the north edge of the die, on M5. The ingress pipeline of the
switch abuts that edge, so the order follows its lanes: each request lane is placed beside its own
result lane, in lane order from west to east, and the clock enters at the middle. AHB-Lite, the
next-hop-down events and the scan ports take the two ends. The list that the floorplan script reads
is ``flow/dory_ecmp/pin_order.txt``, one port a line from west to east, and the table below matches
it.

Placement rules
---------------

``clk`` is placed on the M5 track nearest the middle of the north edge. The pins west of it and the
pins east of it are each spread at a whole number of M5 tracks (48 nm), the largest that keeps the
outermost pin of that side at least 10 um from the corner. The outline follows the partition's
size, so the pitches do too. With the partition's current abstract (120.96 x 140.40 um) the die is
632.016 x 351.000 um, and the west side's 449 pins are 0.672 um apart and the east side's 369 pins
0.816 um apart. Every pin is 24 nm wide and 0.3 um deep, and touches the die edge.

Bit order
---------

Every bus runs from its least significant bit in the west to its most significant bit in the east.
Lane ``i`` of a request is ``req_valid[i]``, ``req_group[7*i+6:7*i]`` and
``req_key[128*i+127:128*i]``, and lane ``i`` of a result is ``res_valid[i]``, ``res_new_flow[i]``,
``res_moved[i]`` and ``res_next_hop[16*i+15:16*i]``. Each scan chain has its input and output side
by side, input first. Chain ``4*b+c`` is chain ``c`` of bank ``b``, chains 32 to 38 are the top's
core chains and chain 39 is the top's fabric chain.

Order
-----

Positions count from 1 at the west end.

========= ============================ ======================================================== =====
Positions Group                        Pins, west to east                                       Count
========= ============================ ======================================================== =====
1-8       scan, bank 0                 ``scan_in[0]``, ``scan_out[0]`` ... ``scan_out[3]``      8
9-16      scan, bank 4                 ``scan_in[16]``, ``scan_out[16]`` ... ``scan_out[19]``   8
17-24     scan, bank 1                 ``scan_in[4]``, ``scan_out[4]`` ... ``scan_out[7]``      8
25-32     scan, bank 5                 ``scan_in[20]``, ``scan_out[20]`` ... ``scan_out[23]``   8
33-38     scan, top core chains 32-34  ``scan_in[32]``, ``scan_out[32]`` ... ``scan_out[34]``   6
39-40     scan, top fabric chain       ``scan_in[39]``, ``scan_out[39]``                        2
41-69     AHB-Lite, address phase      ``hresetn``, ``hsel``, ``htrans[1:0]``, ``hwrite``,      29
                                       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
                                       ``hmastlock``, ``hready``, ``haddr[11:0]``
70-101    AHB-Lite, write data         ``hwdata[31:0]``                                         32
102-136   AHB-Lite, clock and response ``hclk``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``     35
137-272   lane 0, request              ``req_valid[0]``, ``req_group[6:0]``,                    136
                                       ``req_key[127:0]``
273-291   lane 0, result               ``res_valid[0]``, ``res_new_flow[0]``, ``res_moved[0]``, 19
                                       ``res_next_hop[15:0]``
292-427   lane 1, request              ``req_valid[1]``, ``req_group[13:7]``,                   136
                                       ``req_key[255:128]``
428-446   lane 1, result               ``res_valid[1]``, ``res_new_flow[1]``, ``res_moved[1]``, 19
                                       ``res_next_hop[31:16]``
447-452   clock, reset and handshakes  ``req_ready``, ``rst_n``, ``scan_mode``, ``clk``,        6
                                       ``scan_en``, ``res_ready``
453-588   lane 2, request              ``req_valid[2]``, ``req_group[20:14]``,                  136
                                       ``req_key[383:256]``
589-607   lane 2, result               ``res_valid[2]``, ``res_new_flow[2]``, ``res_moved[2]``, 19
                                       ``res_next_hop[47:32]``
608-743   lane 3, request              ``req_valid[3]``, ``req_group[27:21]``,                  136
                                       ``req_key[511:384]``
744-762   lane 3, result               ``res_valid[3]``, ``res_new_flow[3]``, ``res_moved[3]``, 19
                                       ``res_next_hop[63:48]``
763-779   next-hop-down events         ``down_valid``, ``down_next_hop[15:0]``                  17
780-787   scan, top core chains 35-38  ``scan_in[35]``, ``scan_out[35]`` ... ``scan_out[38]``   8
788-795   scan, bank 2                 ``scan_in[8]``, ``scan_out[8]`` ... ``scan_out[11]``     8
796-803   scan, bank 6                 ``scan_in[24]``, ``scan_out[24]`` ... ``scan_out[27]``   8
804-811   scan, bank 3                 ``scan_in[12]``, ``scan_out[12]`` ... ``scan_out[15]``   8
812-819   scan, bank 7                 ``scan_in[28]``, ``scan_out[28]`` ... ``scan_out[31]``   8
========= ============================ ======================================================== =====

``clk`` is position 450, with 449 pins to its west and 369 to its east.

Notes on the order
------------------

The scan chains of the banks in the two western columns (0, 4, 1 and 5) are at the west end and those
of the two eastern columns at the east end, each bank nearest the end that its column is closest to.
``scan_en`` and ``scan_mode`` are placed beside the clock rather than at an end, because ``scan_en``
also carries a mission-mode budget of 285 ps and fans out to all eight partitions. The fabric chain
sits next to the AHB-Lite group, whose logic it threads.
