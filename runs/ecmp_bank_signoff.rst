Partition sign-off
==================

The first whole sign-off run of ``ecmp_bank`` was made on the routed partition of commit 6833ea1
(``signoff run signoff/ecmp_bank.toml``). It ended in SIGNOFF FAIL with 23 checks passed and five
failed: mutants, gatesim, ir, electrical and record. Timing passed in both modes at both corners
(setup +13.1 ps, hold +12.5 ps), as did DRC, LVS, equivalence, the RTL comparison, coverage, crossings
and routing.

Failures and fixes
------------------

The failing lines::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.74671 % (at most 0.7), 5.23 mV at sram_clock_buffer13471 (12.474, 101.79)
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload,seed=1: fails from seed2, ones: ERROR cycle 1: result beat 0100 with no request outstanding
   FAIL  mutants      1 of 2 items passed
         fail all: 53.333 % (at least 85), 16 of 30 caught

The scan stitching left two scan outputs on the net of the last flop with no port buffer, because the
flow had buffered only some of the tied outputs. Stitching now puts a buffer at every scan output pin
that has none.

The static drop on VDD was 0.747% against the partition's share of 0.7%, worst beside an SRAM clock
buffer between the west flowlet stack and the decide logic. The M5 straps were every 4.32 um, so the
cell rails carried current over 2.16 um to each side. With M5 straps every 2.16 um the drop is 0.475%,
and the routed setup slack went from +14.6 to +2.6 ps.

Gate-level runs from a random start failed in the first cycle: the testbench judged ``res_valid``
before the power-up reset had reached the result register. ``rst_n`` is low from time zero and has no
falling edge, so the synchronizer clears at the first rising edge and the result register at the
second. The testbench now judges the outputs from the third cycle.

Sixteen of thirty mutants were caught in the draw over all modules. The survivors sit in the
down-list copy (entries 5, 7, 10, 14 and 27, and the entry write decode), in the victim choice with a
forwarded way, in the expiry of one way, and in the bank time's bit 11, which no short run reaches.
They are answered by new directed tests.

========================= ============ ============
Figure                    Before       After
========================= ============ ============
Static drop, VDD          0.747 %      0.475 %
Scan outputs unbuffered   2            0
Setup slack (routed)      +13.1 ps     +2.6 ps
Hold slack (routed)       +12.5 ps     +10.7 ps
========================= ============ ============

The record check failed because ``runs/signoff.csv`` does not exist yet; a run with ``--record`` is
made once the partition passes. The after column comes from ``--only power,ir,slack,routing,electrical``
on commit 08bbdc2; the other checks were not repeated.

Second run
----------

The whole run was repeated on commit 36e6f81, with the fixes above and the testbench's two new runs,
and recorded in ``runs/signoff.csv``. It ended in SIGNOFF FAIL with 26 checks passed and one failed::

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.044979 ns (at most 0.03545), u_decide.bypass_select[7]$_DFF_P_/CLK
         at 0.2799, mean 0.2349; 12 of 1743 port registers over
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed

The clock tree was rebuilt when the grid changed, and twelve registers on port paths now sit 45 ps
after the mean arrival of the port registers, against 5% of the period. The first run passed this
item. It is listed as open and is the next change to the partition's tree.

Third run
---------

The twelve late registers all hang on one free leaf buffer in the decide logic between the two flowlet
stacks. The tree builder had sized that leaf's driver down to a BUFx2 for its single load, and the
SRAM clock step then hung the clock buffers of flowlet ways 1 and 5 on the same net. The driver's
slew rose to 71.5 ps and its delay to 55 ps, and every register below it came about 30 ps late.

The SRAM clock step now records, for every tree net that takes an SRAM, each former load's delay from
the driver's input, and after hanging the SRAMs sizes the driver again (every size from BUFx2 to
BUFx24 is tried, since delay does not fall steadily with size here) to the one that brings those
loads nearest their former delay::

   sram clocks: clknet_4_3__f_clk driven by BUFx12f_ASAP7_75t_R, was BUFx2_ASAP7_75t_R, loads 2.6 ps later than before the SRAMs
   sram clocks: clknet_4_1__f_clk driven by BUFx12f_ASAP7_75t_R, was BUFx6f_ASAP7_75t_R, loads 8.4 ps later than before the SRAMs

===================================== ============== ==============
Figure (slow corner unless marked)    Second run     Third run
===================================== ============== ==============
Port skew                             45.0 ps        13.6 ps
Clock skew                            n/a            20.5 ps
Setup slack                           +2.6 ps        +11.0 ps
Hold slack (fast)                     +10.7 ps       +14.8 ps
Hold buffers, share of cell area      4.1%           3.6%
Latest SRAM clock pin                 269.2 ps       238.3 ps
IR drop                               0.475%         0.475%
Power                                 139.8 mW       139.7 mW
===================================== ============== ==============

The whole run on commit a23f6ce (``signoff run signoff/ecmp_bank.toml``, 12 minutes) ended in
SIGNOFF PASS, with 28 checks passed, none failed, and frozen, antenna, rebuilt, levels, goals and
faults not applicable::

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Coverage reached 100% of lines and branches, and mutants 96.7% (29 of 30) in the draw over all modules
and 90% in control logic. The figures lie within the record check's 2% of ``runs/signoff.csv``, which
was not renewed.

The whole run was repeated on commit 3be4ec5, after the top's ingress changed, so that the top's
levels check reads a partition report on the current RTL. It ended in SIGNOFF PASS with the same 28
checks and the record within its 2%.

``make signoff`` was then run end to end on a clean checkout of commit 1eb6b09, which rebuilt the
partition from synthesis to GDS with its views and ran the whole sign-off (8 minutes of the run). The
partition's RTL had gained assertion-only history registers (fa24b36) and its routed repair the
buffering of case-analysis ports (d6f1795). It ended in SIGNOFF PASS again::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +11.0 ps, hold +14.8 ps, cell area 3,391.9 um2 and 139.7 mW, the third run's figures.

Make signoff runs 50, 53 and 54
-------------------------------

The make signoff runs on b617310 (run 50), da55bd8 (run 53) and de6b1c0 (run 54, release 1.0) each
built the partition again from its RTL and passed its whole sign-off with the same figures: SIGNOFF
PASS, 28 checks, setup +11.0 ps, hold +14.8 ps, 139.7 mW, drop 0.475%. Since b617310 its shift mode
reads port budgets of 3.0 ns (integration notes, section Port budgets), which its timing meets; its
functional constraints and so its layout did not change.

make signoff on a581df2, release 1.2 (run 69)
---------------------------------------------

The partition's limits now add to each SRAM only what brings it to the specification's full-activity
figure (nothing to the ``fakeregfile_128x64``, 2.1 mW to the ``fakeram_256x128``). Its layout is
unchanged, and ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of a581df2 gave SIGNOFF PASS with
27 checks (the record written anew, so not compared): setup +11.0 ps, hold +14.8 ps, power 92.12 mW
(85.81 mW of SRAM, against 139.78 mW before), drop 0.313% (2.19 mV) against 0.7%, cell area
3,391.9 um2 and wire 287,690 um; ``runs/signoff.csv`` holds these figures.

make signoff on b1c2607, release 1.3 (run 75)
---------------------------------------------

The partition's RTL, constraints and flow are unchanged. ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of b1c2607 built it again and gave SIGNOFF PASS with 27 checks and release 1.2's figures:
setup +11.0 ps, hold +14.8 ps, power 92.12 mW of which 85.81 mW SRAM, drop 0.313%, cell area
3,391.9 um2, mutants 29 of 30 and 18 of 20, coverage 100% of lines and branches; ``runs/signoff.csv``
holds them.

make signoff on e63c19b, release 1.4 (run 78)
---------------------------------------------

The partition's RTL, constraints and flow are unchanged. ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of e63c19b built it again and gave SIGNOFF PASS with 27 checks and the same figures as run 75:
setup +11.0 ps, hold +14.8 ps, power 92.12 mW, drop 0.313% on VSS and 0.296% on VDD, cell area
3,391.9 um2, mutants 29 of 30 and 18 of 20, coverage 100% of lines and branches; the record in
``runs/signoff.csv`` is unchanged.
