Top-level sign-off
==================

The first whole sign-off of the top ran on run 27 (commit 56e2439, ``runs/dory_ecmp_route.rst``),
its GDS with the partition's merged in, with ``signoff run signoff/dory_ecmp.toml``. It took 41
minutes, 40 of them in DRC, and ended in SIGNOFF FAIL::

   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    3 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     7 of 7 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  slack        32 of 39 items passed
   FAIL  gatesim      0 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  ir           0 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL dory_ecmp (not signed off): 20 passed; failed: gatesim, structure, crossings, ir, slack,
   clocks, electrical, levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The power includes 1,118 mW of the eight partitions, each as its own run gives it. The layout
itself is clean: no router violation, no DRC marker, LVS and the grid pass. The misses are
in timing, the clock tree, the supply and three configuration or testbench items.

===================================== ========================= ======================
Figure                                Run 27                    Limit
===================================== ========================= ======================
Setup slack, slow corner              -190.4 ps                 0
Hold slack, worst corner and mode     -87.1 ps                  0
Clock latency of the top's registers  535 ps                    n/a
Clock skew of the top's registers     227 ps                    n/a
Clock slew, typical corner            133.1 ps                  60 ps
Static drop, VDD / VSS                9.27% / 8.09%             2.3%
Power                                 1,148 mW                  n/a
Cell area                             15,023 um2                n/a
Router violations, DRC markers        0, 0                      0
===================================== ========================= ======================

What failed, and what follows:

* structure: 14 AHB inputs that the interface ignores were not listed. They now are, with the
  interface's reason, and ``--only structure`` passes.
* crossings: the scan inputs' path to the partitions' scan-in pins in mission mode was not listed;
  it now is. ``hresetn`` is found to reach the AHB slave's bucket data as if that register were a
  synchronizer's first stage, which is open (``signoff/pending``).
* electrical and clocks: slew on the south row's stage wires and on the clock branches to their
  registers in the middle channel, which are routed round the crowded channel; four top scan inputs
  lost their port buffers in placement repair. Open.
* slack: setup misses at bank 6's table-write stage and hold at the fast corner on the stage wires
  into the partitions. The top gets no repair on its routed wires yet. Open.
* gatesim: the partition RTL's assertion that no lookup arrives during initialization fires at the
  first edge from every start state, before reset reaches the partition. Open.
* ir: the M7 straps between the bumps' grid and the partitions' straps are too thin for the
  partitions' current. Open.
* levels: the partition's report was older than the top RTL's last change (the ingress), so the
  partition's whole run was repeated on commit 3be4ec5 (SIGNOFF PASS, 28 checks), after which
  ``--only levels`` passes.
* record: the top has no row in ``runs/signoff.csv``; it is recorded once the top passes.

The flat checks of the project on the same layout are in the route record: flat setup -210.7 ps
and hold -40.1 ps, insertion 719.3 ps and skew 218.7 ps at the slow corner.

Second whole sign-off: make signoff from a clean checkout
---------------------------------------------------------

``make signoff`` ran end to end on a clean checkout of commit 1eb6b09: both levels from synthesis to
GDS, the partition's views, the equivalence of both final netlists, the whole sign-off of each level
and the project's own checks, in 92 minutes at the pinned thread counts. The top's layout repeated
run 30 of the route record to the picosecond. The partition passed (``runs/ecmp_bank_signoff.rst``).
The top ended in SIGNOFF OPEN, every miss on the pending list::

   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        38 of 39 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  ir           0 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  levels       1 of 1 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN dory_ecmp (not signed off): 24 passed; open: mutants, ir, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, faults

===================================== ========================= ========================= ==========
Figure                                Run 27                    make signoff, 1eb6b09     Limit
===================================== ========================= ========================= ==========
Setup slack, slow corner              -190.4 ps                 -14.5 ps, 229 endpoints   0
Hold slack, worst corner and mode     -87.1 ps                  +3.0 ps                   0
Clock slew, typical corner            133.1 ps, 399 pins        67.0 ps, 18 pins          60 ps
Data slew, slow corner                594 ps                    412 ps, 289 pins          320 ps
Static drop, VDD / VSS                9.27% / 8.09%             3.20% / 3.19%             2.3%
Mutants, all / control                22 of 30 / 17 of 20       23 of 30 / 20 of 20       26 / 14
Power                                 1,148 mW                  1,151 mW                  n/a
Cell area                             15,023 um2                15,804 um2                n/a
Router violations, DRC markers        0, 0                      0, 0                      0
===================================== ========================= ========================= ==========

Setup misses only on inputs: ``req_key`` into the ingress's port registers and ``down_next_hop``
into the down list, whose registers are clocked up to 77 ps after the mean arrival that the port
budgets count from, so that their hold padding costs setup at the slow corner. Clock slew misses at
13 stage registers of bank 6 and 5 of bank 5. The data slew is at the scan enable's leaf buffers,
which drive 33 to 41 scan-enable pins each. The drop was analysed with each layer and via set to
near zero in turn on run 28's layout: M7 with its vias to the partitions carries about 1.0 points of
the 3.2%, M8 and M9 with theirs about 0.6, and the top's M6 and the partitions' straps 0.9. The
mutants' survivors are four mutants that change no output and three that need 2,048 ticks or more.
The gate-level runs, the reset crossings and the levels check now pass. The record stays open until
the top passes.

The project's own checks in the same run passed for the partition, the north edge, utilization,
SLVT, both scan shifts (40 chains through both levels) and the four-state run, and failed for the
top's hold cells (10.18% of its cell area against 7%), flat skew at the slow corner (146.3 ps
against 120) and flat setup (-26.2 ps, TNS -6.5 ns); flat hold passes in both modes (+1.4 ps at the
fast corner).

make signoff on 0788038
-----------------------

The second make signoff, on a clean checkout of 0788038, took the partition to SIGNOFF PASS again
(28 checks, setup +11.0 ps, hold +14.8 ps, 139.7 mW, drop 0.475%), and the top to GDS in 35 minutes.
The top's whole sign-off was stopped after 18 minutes, once these lines had come in:

.. code-block:: text

   FAIL  equiv      fail registers: 1 of 19655 registers' next states differ from the
                    synthesised netlist: u_reorder.g_fifo[5].result[5]
   FAIL  gatesim    13 of 24 items passed
   OPEN  ir         error run: the workload test=workload,seed=1 fails on the final netlist
   OPEN  slack      fail setup/func/SS: -0.004323 ns, g_queue[4].u_queue.issue_set[2] to
                    g_stage[4].u_bank_stage.req_set[2]; 1 of 41340 endpoints miss
   FAIL  electrical 13 of 14 items passed: nothing fails under the pending row
                    dory_ecmp:electrical: remove the row

The project's own equivalence check (``make top-eq``) found the routed netlist different at
``u_bank4.tbl_addr[4]`` as well, and proved the placed netlist (3_place) equal and the tree's (4_cts)
different. The cause was the scan restitch: it moved the scan output to each chain's new last flop at
the input of the first buffer above the port, and where repair had buffered the old last flop's
output for its function and the scan output alike (chain 33 ended on
``g_stage[4].u_bank_stage.tbl_addr[4]``), that buffer's functional loads followed the new last flop.
The restitch now moves the scan output only below the first buffer that drives other loads.

Every other check that finished passed: lock, design, bench, coverage, crossings, structure,
placement, size, parasitics, grid, corners and macros. Electrical met every limit in every mode and
corner; it failed only because the pending list still named it. The clocks, drc, lvs, routing,
power and the remaining checks were not run on this netlist.

The project's own checks on the same layout: flat setup -17.3 ps (87.6 ps in all) on result outputs
and flat hold met at both corners; insertion 590.5 ps; flat skew 142.4 ps at the slow corner and
112.4 ps at the fast one; hold cells 3.41% of the top's area (3.54% flat); SLVT 13.5%; utilization,
pin order, the top's scan shift through all 40 chains, the scan-enable tree check, the partition's
checks and the four-state run passed; the partition budgets missed in 64 places (integration notes,
section Port budgets). These figures rest on a netlist that the restitch had made unequal to the RTL
in the scan outputs' functional loads; the clock tree and the wires are those of the flow as it is.

make signoff on 193e40f
-----------------------

The third make signoff, on a clean checkout of 193e40f (run 39), took the partition to SIGNOFF PASS
(28 checks, setup +11.0 ps, hold +14.8 ps, 139.7 mW) and the top to GDS with its routed repair aiming
at +15 ps of setup. The top's sign-off was killed by the kernel 23 minutes in, for want of memory,
while a scratch drop analysis and a slack check of another layout ran beside it. These checks had
finished:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row dory_ecmp:slack: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught

Lock, size, structure, design, placement, bench, crossings, coverage, grid, parasitics, corners and
macros passed as well. Setup was met with +8.5 ps (func, SS) and hold with +3.0 ps (FF), where the
flow's own routed figures were +25.4 and +12.0 ps. The clocks, routing, power, drop, DRC and LVS
checks and the project's own checks were not run by it. The flat timing check, run by hand on the
same layout, met setup (+13.2 ps) and hold in mission mode and missed the hold of scan chain 32's
output in shift mode by 14.0 ps at the fast corner (``runs/dory_ecmp_route.rst``, run 38), which
a5be12c removes.

make signoff on 9f187c5
-----------------------

The fourth make signoff, on a clean checkout of 9f187c5 (run 47), took 76 minutes end to end. The
partition passed its whole sign-off again (SIGNOFF PASS, 28 checks, setup +11.0 ps, hold +14.8 ps,
139.7 mW). The top ran every check:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.000131 ns (at least 0), u_reset.bank_rst_n$_DFF_P_/QN to
           g_stage[7].u_bank_stage.tick$_SDFF_PP0_/D; 1 of 41340 endpoints miss
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1984 % (at most 2.3), 22.4 mV at u_bank7 (515.424, 76.944)
           fail drop/VSS: 3.1919 % (at most 2.3), 22.3 mV at u_bank5 (249.515, 78.72)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       16 of 18 items passed
           fail pending/slew/func/TT: nothing fails under the pending row dory_ecmp:clocks:slew/func/TT
           fail pending/slew/shift/TT: nothing fails under the pending row dory_ecmp:clocks:slew/shift/TT
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL dory_ecmp (not signed off): 25 passed; failed: slack, clocks; open: mutants, ir,
   record; not applicable: frozen, antenna, rebuilt, faults

Lock, size, structure, placement, design, bench, crossings, equiv, coverage, grid, parasitics,
electrical, macros, corners, rtl, gatesim, exceptions, constrained, sdc, levels and goals passed.
The clock slew at the typical corner is now met in both modes, and the check failed only on the two
pending rows that still named it, which are removed. The one setup miss is the core reset's path to
bank 7's stage (route record, runs 46 and 47), now listed with the slack row. The figures of the run:
power 1,148.6 mW, cell area 14,477 um2, wire length 1.296 m, 82,989 timed endpoints, 14 exceptions.

The project's own checks in the same run: flat timing met in both modes (setup +10.4 ps, hold +23.6
ps slow and +15.2 ps fast); insertion 555.5 ps slow and 352.1 ps fast; flat skew 106.1 ps slow and
84.2 ps fast, 83.4 and 51.1 ps in each partition; hold cells 3.13% of the top's area and 3.44% flat;
SLVT 15.9% of the top's cells; utilization, pin order, the scan-enable tree (largest leaf within its
30 um), both levels' scan shift and the four-state run passed. The partition budgets missed in 60
places, while every clock pin and port-register group met its latency target (integration notes,
section Port budgets).

make signoff on bd322c8
-----------------------

The fifth make signoff, on a clean checkout of bd322c8 (run 49), repeated run 48's routed repair
(round 3 kept at +15.7 ps). The partition passed its whole sign-off again (28 checks, setup
+11.0 ps, hold +14.8 ps, 139.7 mW), and the top ended open for the first time, with nothing failed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1984 % (at most 2.3), 22.4 mV at u_bank7 (515.424, 76.944)
           fail drop/VSS: 3.1919 % (at most 2.3), 22.3 mV at u_bank5 (249.515, 78.72)
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN dory_ecmp (not signed off): 27 passed; open: mutants, ir, record; not applicable:
   frozen, antenna, rebuilt, faults

Setup +8.5 ps and hold +13.1 ps; power 1,148.7 mW, cell area 14,484 um2, wire length 1.296 m. Every
other check passed: lock, size, structure, placement, design, bench, crossings, coverage, equiv,
grid, macros, parasitics, corners, rtl, gatesim, lvs, power, routing, exceptions, constrained, sdc,
levels and goals.

make signoff on b617310
-----------------------

The sixth make signoff, on a clean checkout of b617310 (run 50), took 72 minutes end to end. Its
changes were the partition's shift budgets (3.0 ns, integration notes, section Port budgets) and
``patience = 10`` in the top's configuration; neither is a flow input, so both levels' layouts and
every sign-off figure repeated run 49's: the partition SIGNOFF PASS (28 checks), the top SIGNOFF OPEN
on mutants, ir and record with 27 checks passed, setup +8.5 ps, hold +13.1 ps, drop 3.20% / 3.19%.
With patience 10 the command's mutant proofs still ran under its 20 s CPU limit and its clock-gate
analysis under 64 s (``mutants/proofs/*.log.cmd``), and the count stayed at 23 of 30. The partition
budgets check missed in 28 places, against 60 in run 49: every shift setup miss was gone, and the
output hold misses (return-stage registers clocked after the partitions' port registers, six
placements) and the input setup misses of four placements remained.

make signoff on da55bd8
-----------------------

The seventh make signoff, on a clean checkout of da55bd8 (run 53), carried the grid of the
partitions' own (f95d3f5) and took 97 minutes end to end. The partition passed its whole sign-off
again (28 checks). The top's drop met its limit for the first time:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row dory_ecmp:ir: remove the row
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL dory_ecmp (not signed off): 27 passed; failed: ir; open: mutants, record;
   not applicable: frozen, antenna, rebuilt, faults

The drop analysis read 2.04% on VDD (14.3 mV) and 1.94% on VSS (13.6 mV); the ir check failed only
on the pending row, which eccf380 removed. Setup +6.3 ps, hold +11.4 ps, power 1,149.9 mW, cell area
14,826 um2, wire length 1.295 m. The project's own checks failed on flat skew (140.7 ps against
120), on the scan-enable tree (a leaf of 35.9 um against 30) and on the partition budgets (46 misses,
bank 0's clock pin at 322.3 ps against 283 +- 30 among them); flat timing, hold cells, SLVT, pin
order, utilization, both scan shifts and the four-state run passed. The cause, the clock trunk's
root net routed round the strip, is in the route record (run 53); the grid was taken back (27a6f68).
An eighth make signoff (eccf380, with the drop row removed) was stopped in its flow once this was
read, and not recorded.

make signoff on de6b1c0: release 1.0
------------------------------------

Release 1.0 rests on the make signoff on a clean checkout of de6b1c0 (run 54), which took 74 minutes
end to end. Its flow inputs are those of b617310 again (the grid of f95d3f5 taken back), and both
levels' layouts, every sign-off figure and every own check repeated run 50's to the last digit. The
partition passed its whole sign-off (SIGNOFF PASS, 28 checks, setup +11.0 ps, hold +14.8 ps, 139.7 mW,
drop 0.475%). The top ended open with nothing failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1984 % (at most 2.3), 22.4 mV at u_bank7 (515.424, 76.944)
           fail drop/VSS: 3.1919 % (at most 2.3), 22.3 mV at u_bank5 (249.515, 78.72)
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN dory_ecmp (not signed off): 27 passed; open: mutants, ir, record; not applicable:
   frozen, antenna, rebuilt, faults

Setup +8.5 ps and hold +13.1 ps; power 1,148.7 mW, cell area 14,484 um2, wire length 1.296 m, 82,989
timed endpoints, 14 exceptions. The project's own checks: flat setup +13.2 ps, flat hold +23.6 ps slow
and +15.2 ps fast; insertion 555.4 ps slow and 352.1 ps fast; flat skew 106.1 and 84.2 ps (83.4 and
51.1 ps in each partition); hold cells 3.13% of the top's area, 3.44% flat; SLVT 15.9%; utilization,
pin order, the scan-enable tree, both levels' scan shift and the four-state run passed; the views were
built and checked. The partition budgets missed in 28 places (integration notes, section Port
budgets), the one own check that failed. Every open item is in ``signoff/pending``.

make signoff on d991f17: release 1.1
------------------------------------

Release 1.1 rests on the make signoff on a clean checkout of d991f17 (run 60), which took 70 minutes
end to end. The top's flow repairs against the partition's budget views from global route on
(``runs/dory_ecmp_route.rst``, runs 55 to 59), and its layout repeated run 59's. The partition is
unchanged and passed its whole sign-off again (SIGNOFF PASS, 28 checks, setup +11.0 ps, hold +14.8 ps,
139.7 mW, drop 0.475%). The top ended open with nothing failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1984 % (at most 2.3), 22.4 mV at u_bank7 (515.424, 76.944)
           fail drop/VSS: 3.1919 % (at most 2.3), 22.3 mV at u_bank5 (249.515, 78.72)
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN dory_ecmp (not signed off): 27 passed; open: mutants, ir, record; not applicable:
   frozen, antenna, rebuilt, faults

Setup +14.4 ps and hold +4.1 ps (fast corner, the top input ``req_key[403]`` into its ingress
register); power 1,148.4 mW, cell area 14,478 um2, wire length 1.278 m, 82,989 timed endpoints, 14
exceptions. The project's own checks all passed: flat setup +13.2 ps, flat hold +23.6 ps slow and
+15.2 ps fast; insertion 563.4 ps slow and 345.0 ps fast; flat skew 107.2 and 72.2 ps (83.4 and 51.1 ps
in each partition); hold cells 4.23% of the top's area, 3.82% flat, 3.61% of the partition's; SLVT
13.80% of the top's cells; utilization 68.5%; pin order, the scan-enable tree, both levels' scan shift
and the four-state run; the views were built and checked. The partition budgets held in all eight
placements with no miss (least margins 37.0 ps in ``func`` at the slow corner, 31.9 ps at the fast
one, 45.3 and 8.8 ps in ``shift``), and every clock pin and port-register group met its latency target.
Every open item is in ``signoff/pending``.

Run 63: release 1.1's layout with the specification's SRAM current
------------------------------------------------------------------

The partition's limits now add to each SRAM only what brings it to the specification's full-activity
figure: nothing to the ``fakeregfile_128x64`` (7.7 mW from its Liberty at the workload) and 2.1 mW to
the ``fakeram_256x128`` (3.92 mW). Run 63 took the layouts of run 60 (d991f17) unchanged, with the
limits of e61329f, on a scratch checkout: the partition's whole sign-off (``--record`` in that checkout
only, so that its power counts at the top), then the top's ``--only power,ir``.

.. code-block:: text

   ecmp_bank   SIGNOFF PASS ecmp_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
               levels, goals, faults, record
               power_mw=92.12 (macros 85.81) ir_drop_pct=0.313 setup +11.0 ps hold +14.8 ps
   dory_ecmp   PASS  power        4 of 4 items passed
                 note: each ecmp_bank counts with the 92.12 mW of its own run
               ir   drop/VDD: 2.1089 % (at most 2.3), 14.8 mV at u_bank7 (515.424, 76.944)
                    drop/VSS: 2.1046 % (at most 2.3), 14.7 mV at u_bank5 (249.515, 78.72)
               power_mw=767.58 (partitions 736.96, the top's own cells 30.62)

Both rails meet the limit on the mesh with 0.19 points (1.3 mV) of margin, so the mesh stays. The
check itself failed only on its pending row, which had nothing left to hold; the row was taken out.

The layer breakdown repeats run 28's way: the same static analysis (OpenROAD's, single-threaded, with
the layout, the instance powers of this run's power check, 92.12 mW on each partition, the kit's sheet
and cut resistances and the 1,800 bump feed points of each rail), once as it is and once with one metal
and the cuts below it taken to a thousandth of their resistance. As it is, it gave the check's own
2.11% and 2.10%.

=============================  ==============  ==============
Resistance taken out           VDD drop        VSS drop
=============================  ==============  ==============
none                           2.11%           2.10%
M9 and V8                      1.75%           1.85%
M8 and V7                      1.60%           1.46%
M7 and V6                      1.41%           1.57%
M6 and V5                      0.81%           0.72%
M1 to M5 and V1 to V4          2.11%           not run
=============================  ==============  ==============

M6, which holds the partitions' supply pins, carries the largest share (1.3 points on VDD), then M7
with its V6 cuts to those pins (0.7), M8 (0.5) and M9 (0.4); the shares overlap, since the worst point
moves from one analysis to the next. The lower layers carry nothing of it: the worst points are on
partitions.

Run 68: make signoff on 27114d6, the whole route at the end of global route
---------------------------------------------------------------------------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 27114d6 (62 minutes) built both levels with
the whole route of run 64 at the end of the top's global route, and repeated run 64 to the last digit
of its global route (2,581 tracks at the first route, 82 at the whole route) and routed repair (+30.3 ps,
+16.0 ps). The partition passed (27 checks; its record renewed, 92.12 mW, drop 0.313%). The top failed
one item of one check:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/core_clk: 0.036479 ns (at most 0.03545),
           u_reorder.skid_valid[2]$_SDFFE_PP0P_/CLK at 0.2939, mean 0.3303; 8 of 642 port registers over
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dory_ecmp (not signed off): 27 passed; failed: clocks; open: mutants

Setup +20.6 ps, hold +11.5 ps, power 767.58 mW, cell area 14,496 um2, wire 1.281 m. The whole route
rerouted the clock nets as well: insertion fell from 563.4 to 553.2 ps at the slow corner and flat skew
from 107.2 to 94.4 ps, but the leaf of the eight result-valid registers (``skid_valid`` and
``res_valid`` of the reorder stage) came 2.8 ps earlier at the fast corner (292.1 ps against 294.9 ps
in run 60, by the project's flat arrivals), and those registers left the port-skew window by 1.0 ps.
The project's own checks all passed in that run. The whole route was taken back (a581df2), and the
record it wrote was not kept.

Run 69: make signoff on a581df2, release 1.2
--------------------------------------------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of a581df2 took 57 minutes. Both levels' flows
repeated run 60: the top's final DEF is byte for byte run 60's (global route 2,581 tracks at the first
route and 2,230 after the repairs, now without allowing congestion; routed repair +30.5 ps and
+16.0 ps), and every project check gave run 60's figures to the last digit. The partition passed its
whole sign-off (27 checks; setup +11.0 ps, hold +14.8 ps, 92.12 mW of which 85.81 mW SRAM power, drop
0.313%) and wrote its figures to ``runs/signoff.csv``. The top:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.1089 % (at most 2.3), 14.8 mV at u_bank7 (515.424, 76.944)
           drop/VSS: 2.1046 % (at most 2.3), 14.7 mV at u_bank5 (249.515, 78.72)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dory_ecmp (not signed off): 28 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, faults, record

Setup +14.4 ps, hold +4.1 ps, power 767.58 mW (partitions 736.96 mW, the top's own cells 30.62 mW),
cell area 14,478 um2, wire length 1.278 m, 82,989 timed endpoints, 14 exceptions. The project's own
checks all passed with run 60's figures: flat setup +13.2 ps, flat hold +23.6 ps slow and +15.2 ps
fast; insertion 563.4 and 345.0 ps; flat skew 107.2 and 72.2 ps; hold cells 4.23% of the top, 3.82%
flat, 3.61% of the partition; no partition budget miss in the eight placements; scan shift 40 of 40;
the four-state run. The only open item of the command is the mutants' ``tool:`` row; the global
route's overflow is the project's open row (``signoff/pending``).

Run 75: make signoff on b1c2607, release 1.3
--------------------------------------------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of b1c2607 took 86 minutes. The top's base, the
release RTL rebuilt from the reversed patch, repeated run 69's global route (2,581 tracks at the first
route, 2,230 after the repairs, +11.9 ps); the ECO then brought the mended netlist into its routed
database (33 gates and 6 flops in, 10 cells out, 96,345 of 96,791 cells in place, the new flops into
chains 32 to 37, no leaf of the scan-enable tree to ease), the detailed route ended with no violation,
and the routed repair went from -68.4 ps and -8.1 ps hold to +31.8 ps and +16.0 ps. A build of the
same commit in another folder before it gave the same final DEF. The partition passed its whole
sign-off with release 1.2's figures. The top:

.. code-block:: text

   PASS  bench        16 of 16 items passed
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.1089 % (at most 2.3), 14.8 mV at u_bank7 (515.424, 76.944)
           drop/VSS: 2.1046 % (at most 2.3), 14.7 mV at u_bank5 (249.515, 78.72)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dory_ecmp (not signed off): 28 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, faults, record

Setup +14.4 ps (bank 6's result-valid return register to its landing clock gate), hold +3.6 ps at the
fast corner (``req_key[403]`` to its port register), power 767.61 mW (partitions 736.96 mW, the top's
own cells 30.65 mW), cell area 14,476 um2, wire length 1.281 m, 83,013 timed endpoints, 14 exceptions.
The testbench's runs took 46 s, against 40 s that the command's help asks for all runs together; the
two new tests added about 8 s in a standalone build. Lines are covered in full and 99.5% of branches:
the two left are the bridge's, the fabric side's wait for a stale acknowledge before it raises a
request, which by the handshake's timing no legal clocking reaches (the core side drops its
acknowledge within a core cycle of the fabric reset's assertion, two fabric cycles before the first
request can rise), and the core side's cut of an operation when the fabric reset arrives in the one
cycle between completion and acknowledge, which the bench's resets do not hit.

The project's own checks all passed: flat setup +13.2 ps, flat hold +23.6 ps slow and +15.2 ps fast;
insertion 563.4 and 346.4 ps; flat skew 107.2 and 73.7 ps; hold cells 4.16% of the top, 3.80% flat,
3.61% of the partition; SLVT 15.0% of the top's cells; no partition budget miss in the eight placements
(least margin 31.9 ps in both modes); scan shift 40 of 40 with chains 32 and 38 at 2,740 flops and 33
to 37 at 2,741; the scan-enable tree on the final layout (largest leaf 26.8 um); the four-state run.

Run 78: make signoff on e63c19b, release 1.4
--------------------------------------------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of e63c19b took 94 minutes and signed the top off
with the ECO's configuration (``signoff/dory_ecmp_eco.toml``): the top's configuration and limits,
the frozen comparison with the base's routed database before fill, and the ECO's own goals. The base
repeated runs 69 and 75 (2,581 tracks at the first route, 2,230 after the repairs). The ECO held the
base's 87,403 placed cells, and repeated run 77 exactly: the netlist update kept 96,781 of 96,791 cells
in place and the wires of 88,491 of 88,630 nets, the six new flops joined chains 32 to 37 ahead of
flops 0.9 to 6.4 um away (no scan enable to move), the routed repair went from -21.5 ps and -10.9 ps
hold to +30.1 ps and +16.0 ps, and 87,393 held cells were set free after it. The partition passed its
whole sign-off with run 75's figures (``runs/ecmp_bank_signoff.rst``). The top:

.. code-block:: text

   PASS  bench        16 of 16 items passed
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed
   PASS  coverage     7 of 7 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 10 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 550019 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=14502 wire_length_um=1.2805e+06 power_mw=767.65 period_ns=0.709
   setup_slack_ns=0.014447 hold_slack_ns=0.003773 ...
   SIGNOFF OPEN dory_ecmp_eco (not signed off): 29 passed; open: mutants; not applicable: antenna,
   rebuilt, faults, record

The frozen items: ports, pins, pin order and outline unchanged; placement unchanged but for the ten
cells that the new netlist drops; the clock tree unchanged but for the six new flops as sinks. The
ECO's goals: 0 cells moved (at most 0), 0 resized (at most 0), 10 removed (at most 10), 242 added (at
most 300), 2,472 nets rerouted (at most 4,431). Setup +14.4 ps (bank 6's result-valid return register
to its landing clock gate), hold +3.8 ps at the fast corner (``req_key[403]`` to its port register),
power 767.65 mW (partitions 736.96 mW), drop 2.1089% on VDD and 2.1046% on VSS, cell area 14,502 um2,
wire length 1.280 m, DRC with no violation judged, coverage 100% of lines and 99.5% of branches (the
two bridge branches of run 75), mutants 23 of 30 and 20 of 20 with the command at 1.6d.

The project's own checks all passed: flat setup +13.2 ps, flat hold +23.6 ps slow and +15.2 ps fast;
insertion 563.5 and 348.6 ps; flat skew 107.2 and 75.8 ps (83.4 and 51.1 ps in each partition); hold
cells 4.22% of the top, 3.82% flat, 3.61% of the partition; SLVT 13.9% of the top's cells; no partition
budget miss in the eight placements (least margin 31.9 ps in ``func``, 9.0 ps in ``shift`` at bank 3's
``scan_out[2]`` output hold, fast corner, against 37.8 ps in run 75); scan shift 40 of 40 with chains
32 and 38 at 2,740 flops and 33 to 37 at 2,741; the scan-enable tree on the final layout (largest leaf
26.8 um); pin order (819 pins); the four-state run. The final netlist was proved equal to the RTL in
26.3 s.
