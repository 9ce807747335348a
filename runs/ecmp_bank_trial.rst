Partition trial to placement
============================

The first real netlist of ``ecmp_bank`` (WAYS = 8) was taken through synthesis, scan flop swap,
floorplan, macro and pin placement, power grid, global placement, scan stitching by place, setup
repair and detailed placement. The clock tree and routing were not run. Timing is at the slow corner
with 5% derates on cells and nets and 10% on the SRAMs, ideal clocks and placement parasitics.

======================== ====================== ======================
Figure                   First placement        With setup repair
======================== ====================== ======================
Cells after synthesis    19,254 (1,743 flops)   19,254
Cells placed             25,538                 25,538
Area after synthesis     10,220 um2 (macros     same
                         7,865 um2)
Die                      120.96 x 140.40 um     same
Utilization              62.2% at floorplan     66.1% placed
WNS / TNS (setup)        -217 ps / -6,928 ps    -5.2 ps / -5.2 ps
Worst hold, ideal clock  not read               +3.6 ps
SLVT share of cells      13.0% in synthesis     38.7% placed
Early sign-off           not run                SIGNOFF PARTIAL
======================== ====================== ======================

Cause and fix
-------------

Without setup repair, placement left -217 ps. The worst path ran from the issue stage's SRAM select
(``u_issue.slot_word_select``) through a buffer tree of 512 loads into the bucket word mux and the
down-list match, ending at ``u_check.u_word``. Setup repair after the scan chains are stitched brought
it to -5.2 ps::

   u_check.u_word.q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  662.96  668.16   -5.21 (VIOLATED)
   u_check.u_word.q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    647.53  637.32   10.21 (MET)
   u_check.u_flow.q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    651.34  639.18   12.16 (MET)

The remaining worst path starts at a bucket SRAM (240 ps to ``rd_out`` with its derate), passes the
four-to-one word mux, fans out to the 32-entry down-list match of one bucket and ends at its ``live``
bit in ``u_check.u_word``. All ten worst endpoints are in ``u_check`` (stage 6 to 7). Moving the
down-list match of the bucket word one stage later, or registering the selected word first, would take
it off the SRAM's read path.

Open
----

The SLVT share rose from 13% to 39% in repair and placement buffering, over the limit of 25%. A second run with threshold swaps
turned off gave +20 ps but still 37.5% SLVT, and the floorplan check then traced only 1,377 of 1,743
scan flops in the chains, which is not yet explained; that setting was taken back, and the kept flow repeated the first figures exactly. The bucket channels
have no placement blockage yet: partial blockages over them covered the fixed tap and end cells and
failed the placement check. Clock tree, routing, IR drop and the full sign-off were not run.
