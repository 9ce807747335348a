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
