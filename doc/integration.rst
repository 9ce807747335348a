==============================
Dory-ECMP integration notes
==============================

Dory-ECMP is delivered as one hard block, ``dory_ecmp``, which contains eight
placements of the hardened partition ``ecmp_bank``. The chip carries eight
blocks, one per ingress pipe. Every pin is on the north edge, where the ingress
pipeline abuts the block, and the MMU's buffer macros may face the other three
sides. The die is 632.016 x 351.000 um (1.80:1, 0.2218 mm2), the outline of
the RTL freeze (specification, section Die outline).

Clocks
======

The block has two clocks, ``clk`` (``core_clk``, 1.41 GHz) and ``hclk``
(``fabric_clk``, 500 MHz), asynchronous to each other. Both must run whenever
either reset is asserted, because the registers use synchronous resets. Either
clock may stop while neither reset is asserted. The other domain goes on, and a
core access waits until both clocks run. In the shift mode both run at 200 MHz.

The block builds its own clock distribution. Within it, insertion delay is at
most 645 ps from ``clk`` to any flop or SRAM clock pin, and skew is at most
120 ps, both measured flat across the eight partitions and the top.

.. list-table:: Clock arrival targets, after the ``clk`` pin
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point
     - Slow corner
     - Fast corner
     - Measured (make signoff, e63c19b, run 78)
   * - ``core_clk`` at the block's port registers, mean
     - 529 ps
     - 318 ps
     - 519.4 to 553.6 ps (mean 544.4), and 295.0 to 341.0 ps (mean 329.2)
   * - ``core_clk`` at every partition clock pin
     - 283 ps
     - 178 ps
     - 286.0 to 309.5 ps, and 177.7 to 196.4 ps
   * - ``core_clk`` at a partition's port registers, mean
     - 518 ps
     - 308 ps
     - 517.9 to 541.7 ps, and 306.7 to 325.5 ps

Every target holds within 30 ps, and the measured figures are flat, with
extracted parasitics, in all eight placements (``make partition-budgets``). The
first row is the target that chip integration must match. The ingress pipeline
must clock the registers that drive requests and take results at the same time
as the block's port registers, that is, at the arrival of ``clk`` at the block
pin plus that figure. The port budgets hold only with that alignment. The plan
had 300 ps, which the routed block does not reach. The typical corner was not
measured by this check; sign-off's own mean arrival of the top's registers at each
corner is listed under Measured figures.

One latency target holds for the clock pin of every partition, in all eight
placements. It is the partitions' port-register target less the partition's own
insertion to its port registers (235.0 ps slow, 129.7 ps fast, partition alone).
Each bank's stage registers hang on a tap beside its partition's clock pin and
are padded to its port registers, so hold across the partition boundary sees only
local skew. Insertion delay reached 563.5 ps at the slow corner against the
645 ps limit (make signoff, e63c19b, run 78). Bank 0's clock pin is the latest,
3.5 ps inside its tolerance at the slow corner, because the trunk's root net is
routed round the strip (``runs/dory_ecmp_route.rst``, runs 53 and 55).

Port budgets
============

Every port budget counts from the mean arrival of the port's clock at the port
registers of its own level, not from the edge at the clock pin, and every
minimum delay is 0. The budgets of the top-level ports are listed in the
interface specification, section Top-level ports. A neighboring block budgets
the complement of each figure against its own port registers, clocked at the
same instant.

Every partition port has the budgets below, the same in all eight placements.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - ``func``
     - ``shift``
   * - inputs (``req_``, ``tbl_``, ``tick``, ``rst_n``, ``scan_en``,
       ``scan_in``)
     - 355 ps
     - 3.0 ns (``scan_en`` held at 1)
   * - outputs (``res_``, ``rd_``, ``stat_``, ``scan_out``)
     - 355 ps
     - 3.0 ns

Each side of the partition boundary gets half of the period. The top's bank
stage and return stage registers sit at the partition's north edge and are
clocked at the partition's arrival, so the top spends its half on clock to
output, the wire to the pin and the skew between its registers and the
partition's. The partition keeps 709 - 21 - 355 = 333 ps for its input buffer,
wire and setup, or for clock to output, buffer and wire. An input may change at
the mean arrival itself, so the hold budget is 0. The partition's own functional
constraints leave ``scan_en`` free and time the scan ports, so that its flow
repairs the shift paths too.

In ``shift`` the block's scan pins take 2.0 ns of the 5.0 ns period at the
block's edge (Scan, below), and each chain then crosses the die from the north
edge to a partition's scan ports. The top's side of a partition port gets those
2.0 ns and 1.0 ns for the crossing, which took up to 635.8 ps in and 602.2 ps out
in the make signoff of bd322c8 (run 49). The partition keeps
5000 - 21 - 3000 = 1,979 ps from its pin to its first register, or from its last
register to its pin.

The top's side of these budgets was measured flat in all eight placements, at the
slow and fast corners in both modes (make signoff, e63c19b, run 78), and it meets
every one of them:

* Input setup, ``func``, slow corner: at most 318.0 ps against 355 ps
  (``u_bank2/req_set[2]``); input hold at least 31.9 ps (fast corner).
* Output setup, ``func``: the top needs an output at most 303.2 ps after the
  mean arrival (``u_bank0/rd_data[10]``), which leaves 51.8 ps of the 355 ps.
* Output hold: the top needs every output held for no more than 0 ps; the least
  margin is 35.3 ps in ``func`` (``u_bank6/res_valid``) and 9.0 ps in ``shift``
  (``u_bank3/scan_out[2]``), both at the fast corner.
* ``shift`` setup: the scan ports take at most 2,625.7 ps in and 2,603.7 ps out
  against 3.0 ns.

The top meets the budgets, not only flat timing, because its flow repairs from
global route on against budget views of the partition: the partition's timing
view of each corner with every port's arcs moved by the partition's own slack
against its budget at that port (``make bank-budget-views``). With the partition's
own views the top used the partition's slack instead, and missed the budgets in
28 places while flat timing met every path (make signoff, de6b1c0, run 54). A top
that reuses the partition can close against the budget views alone; the
partition's own views remain the hand-off views for timing the block.

Pin order
=========

The request lanes and their result lanes sit side by side in lane order along
the north edge, following the ingress pipeline's pin order. The clock pin is at
the middle of the edge, and the AHB, event and scan pins are at the two ends.
The exact order is given in the pin order document, and the routed north edge
is checked against it.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and may be asserted at any time, asynchronously. Each must be held
for at least its minimum length with both clocks running (specification,
section Minimum reset lengths).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length, both clocks running
   * - ``rst_n``
     - 4 core cycles and 2 fabric cycles (4.0 ns at the functional clocks)
   * - ``hresetn``
     - 2 fabric cycles (4.0 ns) The two may be released in any order.

* After ``rst_n`` is released, next-hop-down events are accepted at once, and
  ``req_ready`` rises once all eight banks have initialized their flowlet tables.
  The block takes no request before then.
* During a core reset, the AHB slave keeps working. Fabric-domain registers
  answer, and every access that crosses to the core ends with ERROR until
  ``STATUS.core_ready`` reads 1.
* A fabric reset leaves lookups and events undisturbed.

Software after a core reset
===========================

A core reset empties the down list and returns the gap table to its reset value,
while the bucket SRAMs keep whatever they held. Software must restore the tables
as follows:

1. Wait until ``STATUS.core_ready`` reads 1.
2. Clear ``STATUS.core_reset_seen`` by writing 1 to it.
3. Write every ``GAP[g]`` that differs from its reset value.
4. Reload the bucket table, all 1,024 words.
5. Add every next hop that is known to be down with ``DOWN_ADD``.
6. Wait until ``CORE_STATUS.pass_active`` reads 0.
7. Read ``STATUS.core_reset_seen``. If it is set again, a further core reset
   came during the reload, and the sequence starts again from step 1.

A fabric reset also sets ``STATUS.core_reset_seen`` (its reset value), so after
a fabric reset software cannot tell whether the core was reset as well, and
reloads in the same way.

Scan and test modes
===================

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.41 GHz, ``hclk`` at 500 MHz
   * - ``shift``
     - 1
     - 1
     - both at 200 MHz

The block has 40 scan chains, each with its own input and output pin on the
north edge. Chains 0 to 31 are the four chains of each partition, 32 to 38 the
top's core-clock chains and 39 its fabric-clock chain, so no chain crosses
between clocks. The lengths below were traced from the routed netlists of both
levels (make signoff, e63c19b, run 78). The top's ECO adds one flop to each of
chains 32 to 37.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Clock
   * - 0, 4, 8 ... 28 (first chain of each partition)
     - 435
     - ``core_clk``
   * - the other three chains of each partition
     - 436
     - ``core_clk``
   * - 32 and 38
     - 2,740
     - ``core_clk``
   * - 33 to 37
     - 2,741
     - ``core_clk``
   * - 39
     - 468
     - ``fabric_clk``

With ``scan_mode`` at 1 the reset synchronizers are bypassed, and
the resets are controlled from ``rst_n`` and ``hresetn``. Every clock gate takes
its test enable from ``scan_en``. Chain lengths are reported from the layout.

Mission mode (``func``) holds ``scan_en`` and ``scan_mode`` at 0 by case
analysis, and the scan outputs are not timed in it. The tester samples them only
in shift, and in mission mode each carries the last register of its chain to a
pin that nothing reads, over up to 450 um from the south row. The shift mode
holds both inputs at 1 and times every scan port, 2.0 ns in and 2.0 ns out.

Hand-off views
==============

The block is handed off as the views below, written by ``make views`` from the
routed top and the partition's own views. They are placed in
``build/views/dory_ecmp``, and the partition's views are copied beside them into
``build/views/ecmp_bank``. The target reads the layouts as they stand and never
starts a level's flow, so the top must be routed (``make top-final``) and the
partition's views written (``make bank-views``) before it is run. Every view is
written again on each run, which took about a minute on the routed top of run 30.

.. list-table:: Block views
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File
     - Content
   * - GDS
     - ``dory_ecmp.gds``
     - the routed block, with the partition's layout merged into each of its
       eight placements
   * - LEF
     - ``dory_ecmp.lef``
     - the block abstract, with 819 signal pins on M5 at the north edge and the
       supply pins on M9
   * - Liberty
     - ``dory_ecmp_slow.lib``, ``dory_ecmp_fast.lib``, ``dory_ecmp_typical.lib``
     - the block timing model, one file per corner
   * - Netlist
     - ``dory_ecmp.v``
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - ``dory_ecmp_slow.spef``, ``dory_ecmp_fast.spef``,
       ``dory_ecmp_typical.spef``
     - parasitics of the routed top, one file per corner
   * - SDC
     - ``dory_ecmp_func_slow.sdc`` and so on, one file for each mode
       (``func``, ``shift``) and corner
     - constraints of each mode, with every delay as a plain number

.. list-table:: Partition views
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File
     - Content
   * - GDS
     - ``ecmp_bank.gds``
     - the routed partition
   * - LEF
     - ``ecmp_bank.lef``
     - the partition abstract, with its pins on M5 at the north edge and its
       supply pins on M6
   * - Liberty
     - ``ecmp_bank_slow.lib``, ``ecmp_bank_fast.lib``, ``ecmp_bank_typical.lib``
     - the partition timing model, one file per corner
   * - Netlist
     - ``ecmp_bank.v``
     - the routed netlist, with scan
   * - SPEF
     - ``ecmp_bank_slow.spef``, ``ecmp_bank_fast.spef``,
       ``ecmp_bank_typical.spef``
     - parasitics of the routed partition, one file per corner

Abstract
--------

The signal pins are the ports of the routed top, all on M5 at the north edge.
The supply pins ``VDD`` and ``VSS`` are the M9 straps of the upper power mesh,
1.6 um wide with the two rails 4 um apart. The chip's bumps or its own mesh
connect to these straps. The routed database has no supply ports, so the ports
on the M9 straps are added while the abstract is written. Every layer from M1 to
M9 is blocked over the whole die, as in the partition's abstract, so that the
chip routes nothing across the block.

Timing models
-------------

Each model is written in a session with only its own corner loaded, together
with the partition's model of the same corner. With several corners loaded, the
fast model would take the slow corner's clock-to-output and hide hold misses at
the chip level. The models are written from the functional constraints with the
``set_driving_cell`` line removed, because the model would otherwise count the
driving cell into every arc. The parasitics are the routed top's extraction.

Parasitics
----------

The kit has one set of extraction rules, so the routed top is extracted once, and
the same parasitics are delivered for each corner. The three SPEF files are
therefore identical. The partition's files are delivered in the same way.

Constraints
-----------

The constraints of each mode are read on the routed top with its parasitics and
written out again, so that they read without the project's scripts. In the
project's constraints, every port budget counts from the mean clock arrival at the
port registers, which is taken from a reference register of each clock. In the
delivered files, each port delay counts from the clock pin instead. An input's
delay is its budget plus the arrival at the reference register, and an output's
delay is its budget less that arrival. Because the arrival depends on the corner,
one file is written for each mode and corner. Each file names its reference
registers and their arrivals in its first lines.

A maximum input delay takes the reference's late arrival and a minimum input delay
its early arrival, as in the project's constraints, so every input is timed
exactly as there. A maximum output delay takes the early arrival and a minimum
output delay the late one. The clock path that the reference register shares
with the launching register then earns no credit, so the outputs are timed more
pessimistically than with the project's constraints, never less. On the routed
top of run 30 (route record), in the ``func`` mode, every input port's setup and hold slack was
unchanged, and the output ports read up to 21 ps worse at the slow corner and up
to 32 ps worse at the fast corner. The ``shift`` mode and the typical corner were
not compared.

The reference arrivals that the files use are listed under Measured figures.

Checks
------

``make views`` fails unless every view below passes its check. ``make
views-bad`` shows that each check fails on a view that breaks its rule.

.. list-table:: View checks
   :header-rows: 1
   :widths: 15 50 35

   * - View
     - Rule
     - Bad case
   * - GDS
     - one top cell ``dory_ecmp``, with ``ecmp_bank`` placed eight times and as
       large as the partition abstract
     - an empty ``ecmp_bank`` placed seven times, written by the case's script
   * - LEF
     - every signal pin has a shape, and every shape is on M5 and reaches the
       north edge. ``VDD`` and ``VSS`` both exist and lie on M9 alone, without
       vias
     - an abstract with a pin on the south edge, a pin on M4, a pin without a
       shape, a supply strap on M8 and a supply via
   * - SDC
     - every line is an SDC command, nothing names a file or the project's
       helper, both clocks are created, and input and output delays are plain
       numbers
     - the project's own ``func`` constraints

Measured figures
================

The block is not signed off: the partition passes its whole sign-off, and the
top's sign-off is open on the items listed in ``signoff/pending``. The figures
below come from the run of ``make signoff`` on a clean checkout of commit
e63c19b (run 78, release 1.4, whose top is release 1.2's layout with the mended
netlist brought in by an ECO, signed off with the ECO's own configuration); flat figures are the project's own checks across both levels
with extracted parasitics, the rest are the sign-off command's. Timing rests on
the SRAMs' typical-only views, derated by 10%, so it remains an estimate.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Target
     - Measured
   * - Setup, flat across both levels, slow corner
     - no violation
     - +13.2 ps (met)
   * - Hold, flat, slow and fast corners, both modes
     - no violation
     - +23.6 ps slow, +15.2 ps fast (met)
   * - Setup and hold of the top, sign-off
     - no violation
     - setup +14.4 ps, hold +3.8 ps in both modes (met)
   * - Partition port budgets and latency targets, all eight placements
     - no miss
     - no miss; least margin 31.9 ps in ``func``, 9.0 ps in ``shift`` (met)
   * - Insertion delay, ``clk`` to any clock pin
     - at most 645 ps
     - 563.5 ps slow, 348.6 ps fast (met)
   * - Skew, flat across every partition instance and the top
     - at most 120 ps
     - 107.2 ps slow, 75.8 ps fast (met); 83.4 ps in each partition
   * - Clock-pin slew, typical corner
     - at most 60 ps
     - met in both modes
   * - Hold buffers
     - under 7% of cell area
     - 4.22% of the top's, 3.82% flat, 3.61% of the partition's (met)
   * - SLVT cells
     - at most 25% of cells
     - 13.9% of the top's, 16.1% of the partition's (met)
   * - Static IR drop, partition and top
     - 0.7% and 2.3% per rail
     - 0.313% in the partition; 2.11% on VDD and 2.10% on VSS at the top (met),
       each SRAM at its Liberty power at the workload raised to the specification's
       full-activity figure
   * - Power, typical corner
     - none
     - 767.6 mW, the eight partitions at 92.1 mW each included (85.8 mW of it
       SRAM power), the top's own cells 30.7 mW
   * - Die outline
     - near 1.8:1, fixed at RTL freeze
     - 632.016 x 351.000 um (1.80:1)

The two drops add for a cell inside a partition, since each level is analyzed on
its own: the partition from its supply pins and the top from the bumps to the
partition pins. The 3% per rail of the specification is split 0.7% to the
partition and 2.3% to the top (specification, section IR drop).

.. list-table:: Reference arrivals in the delivered constraints (``func``, make signoff, e63c19b, run 78)
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``core_clk``, early and late
     - ``fabric_clk``, early and late
   * - slow
     - 493.3 and 570.7 ps
     - 103.7 and 122.7 ps
   * - typical
     - 371.4 and 427.8 ps
     - 79.2 and 92.6 ps
   * - fast
     - 303.0 and 348.9 ps
     - 65.8 and 76.7 ps

Each file names its own reference registers in its first lines, the ``shift``
files as well.

The flat skew at the slow corner is the top's latest register (563.5 ps) against
the partitions' SRAM clock pins (456.2 ps); the top's own registers span 61.5 ps,
and each partition 83.4 ps, SRAM pins included (run 78).
