Partition to GDS
================

The partition ``ecmp_bank`` (WAYS = 8, 1,743 flops, twelve SRAMs) was taken from the synthesized
netlist through placement, clock tree, global and detailed routing to a merged GDS in one make call
(``make bank-final``), and its views for the top were written from each stage as it was reached. The
whole flow runs in about two minutes at five threads. Timing is at the slow corner (SS, 0.63 V, 100 C)
for setup and at both corners for hold, with the constraints of the main mode, 5% derates on cells and
nets and 10% on the SRAMs. Figures after routing rest on extracted parasitics and on the SRAMs'
typical-only model, so they are estimates until sign-off has run.

Results by stage
----------------

Cells count every standard cell but taps, fill and decap, and the SLVT share is the count of cells
with an ``_ASAP7_75t_SL`` master over those cells. Hold buffers are the cells that hold repair
inserted, and their share is of standard-cell area. The placement row is timed with ideal clocks.

=========== ========= ========= ========== ========== ======== ========= ======= ===============
Stage       WNS (ps)  TNS (ps)  Hold SS    Hold FF    Cells    Area um2  SLVT    Hold buffers
=========== ========= ========= ========== ========== ======== ========= ======= ===============
Placement   +5.4      0         +19.3      +3.1       26,691   3,193     23.1%   none
Clock tree  -12.6     -72.9     +21.1      +14.7      28,146   3,334     10.7%   1,188 (2.9%)
Global rt.  +1.1      0         +27.2      +15.1      28,876   3,438     19.9%   1,569 (3.9%)
Routed      +14.6     0         +31.3      +12.3      28,876   3,438     19.9%   1,569 (3.9%)
Final       +14.6     0         +31.3      +12.3      28,876   3,438     19.9%   1,569 (3.9%)
=========== ========= ========= ========== ========== ======== ========= ======= ===============

The die stays at 120.96 x 140.40 um, and the final design area is 11,391 um2 (68% of the core,
macros included). Global routing ends with no edge over its real track count, and 41 gcell edges
over the derated capacity by 42 tracks in all. Detailed routing ends with no violation. The worst
routed setup paths all end in ``u_check.u_flow``::

   u_check.u_flow.q[237]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)  919.24  904.67   14.56 (MET)
   u_check.u_flow.q[49]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  914.24  897.00   17.23 (MET)
   u_check.u_flow.q[46]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)  911.14  892.82   18.31 (MET)

SLVT share
----------

Layout loads all three flavours, and its list of barred cells named no SLVT cell, so every resized
cell, every repair buffer and every rebuilt cone took the fastest flavour. Counted without taps, the
trial placement had 11,035 SLVT cells of 25,538 (43.2%): 7,220 logic gates, 3,160 inverters, 578
buffers and 77 flops. Turning off threshold swaps alone had left 37.5%, since buffering and rebuilt
logic chose SLVT too.

Layout now bars SLVT on its command line (``LAYOUT_DONT_USE`` in the shared kit settings), so repair
works in LVT and RVT and the SLVT cells of synthesis can only be swapped away. With that alone,
placement missed setup by 52 ps. What setup repair leaves is then given to a threshold swap with SLVT
allowed, which keeps every footprint and so needs no new placement or routes. It runs after placement
and after global routing, and the share stays under the limit of 25% at every stage.

================== ======================= =======================
Figure             Trial flow              This flow
================== ======================= =======================
SLVT after place   43.2% (11,035 cells)    23.1% (6,168 cells)
SLVT routed        not reached             19.9% (5,740 cells)
WNS after place    -5.2 ps                 +5.4 ps
================== ======================= =======================

Clock tree
----------

The tree is built with clock wires estimated on M5 and its skew bounded to 30 ps. The SRAM clock
pins are taken off the clock before the tree is built, so that the tree builder makes no macro tree,
and are hung on the register tree after it. Each SRAM gets a buffer of its own at its pins, fed from a
register leaf net nearby or the net above one, chosen by arrival. The bucket SRAMs are aimed 40 ps
ahead of the registers' mean, since their read data starts the worst path into ``u_check.u_word``,
and the flowlet SRAMs 10 ps ahead. The tree has 199 clock buffers and paths of five to seven levels.

Latency from the partition clock pin, routed and extracted, mid-way between early and late, in
sessions of one corner each without the driving cell on the clock port (as the views see it):

=================== ========================= ========================= =========================
Sinks               Slow mean (min, max)      Typical mean (min, max)   Fast mean (min, max)
=================== ========================= ========================= =========================
Port registers      235.2 (231.3, 248.2)      170.4 (167.9, 178.4)      133.4 (131.0, 139.1)
All 1,743 flops     239.0 (228.9, 263.6)      172.3 (163.7, 187.8)      134.3 (126.4, 144.5)
Bucket SRAM clocks  195 (194.6, 196.2)
Flowlet SRAM clocks 237 (215.7, 258.8)
=================== ========================= ========================= =========================

The port registers are 370 flops that take an input port or drive an output port. The flops spread
over 35 ps at the slow corner. The clock gates of large register groups (``u_check.u_flow``,
``u_issue.u_slot``) are reached up to 184 ps ahead of their registers, and the skew report of the
timer counts their clock pins as sinks (208 ps for setup).

Scan enable to the clock gates
------------------------------

After the first tree, the worst path ran from ``scan_en`` to ``u_check.u_flow.u_gate.u_icg/SE``
at -21 ps. Those gates are clocked far ahead of their registers, and the scan enable reached them
through the buffer tree that feeds all 1,743 scan flops. The 40 clock-gate test enables now get a
branch of their own at the port, placed after global placement, and the path closed.

Other faults met on the way
---------------------------

Global routing first stopped with no access to 2,748 SRAM pins: the macros were placed exactly on
their planned columns, which put their M4 pins between routing tracks. The macros are now placed
without the exact flag, which moves each by less than a track onto the grid, and the floorplan check
still passes. A first choice of SRAM clock nets by arrival alone hung two SRAM buffers on a net three
levels up, whose arrival then rose by 50 ps for every register below it, and the flowlet SRAM clocks
came 100 ps late. Only register leaves and the nets one level above them are now taken, each for at
most two SRAMs.

Hold margin
-----------

Hold is repaired before routing with a margin of 15 ps. Of that, 6 ps is what flat timing across both
levels is known to read worse than the block alone, and 9 ps covers the change from estimated to
extracted wires. The change seen here was 2.8 ps at the fast corner (+15.1 ps at global route, +12.3
ps routed). Once routed, timing is checked again on extracted wires to a hold margin of 6 ps, which
changed nothing in this run. The hold buffers take 3.9% of standard-cell area, under the limit of 7%.

Views
-----

The views are written by ``make bank-views`` into ``build/bank/views`` (``ecmp_bank.lef`` and
``ecmp_bank_slow.lib``, ``_fast.lib`` and ``_typical.lib``), each corner in a session of its own from
a copy of the main-mode constraints without the driving-cell line. They were written from the
placement, then from the clock tree, and last from the final layout. The abstract has every signal
pin on the north edge on M5, the M6 supply straps as pins, and obstructions over the whole die on M1
to M6.

Not run or open
---------------

The early sign-off of the placed layout passes (lock, placement, exceptions, constrained and sdc) with
the driving cell moved out of the shared port constraints.


* Sign-off was not run, so parasitics, slew, skew and IR drop are the flow's own.
* The latest flop is clocked at 264 ps at the slow corner, over the aim of 250 ps, and the mean is 239 ps.
* The SRAM clock buffers drive 50 fF each, which gives the flowlet SRAM clock pins about 50 ps of slew
  at the slow corner, near the limit of 60 ps at typical. The typical slew was not measured.
* The SRAM clocks are aimed with the estimates of the tree stage, which read 20 to 30 ps later than the
  routed tree, so the flowlet SRAMs land anywhere from 23 ps ahead of the mean to 20 ps behind it.
* The clock tree stage alone misses setup by 12.6 ps, since its repair works without SLVT. The swap
  after global routing closes it.
* The scan chains were traced after placement (four chains of 435 and 436 flops), but no shift was
  simulated and no equivalence check was run on the routed netlist.
