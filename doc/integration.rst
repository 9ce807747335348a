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
either reset is asserted, because the registers use synchronous resets. In the
shift mode both run at 200 MHz.

The block builds its own clock distribution. Within it, insertion delay is at
most 645 ps from ``clk`` to any flop or SRAM clock pin, and skew is at most
120 ps, both measured flat across the eight partitions and the top.

.. list-table:: Clock arrival targets
   :header-rows: 1
   :widths: 40 20 40

   * - Point
     - Planned
     - Status
   * - ``core_clk`` at the block's port registers, after the ``clk`` pin
     - 300 ps, every register within 30 ps of the mean
     - to be measured on the routed block
   * - ``core_clk`` at every partition clock pin, after the ``clk`` pin
     - 150 ps (estimate)
     - set from the routed partition, measured on the routed block
   * - ``core_clk`` at a partition's port registers, after its clock pin
     - 150 ps (estimate)
     - measured on the routed partition

The first row is the target that chip integration must match. The ingress
pipeline must clock the registers that drive requests and take results at the
same time as the block's port registers, that is, at the arrival of ``clk`` at
the block pin plus the measured figure. The port budgets hold only with that
alignment.

One latency target holds for the clock pin of every partition, the same in all
eight placements. It is taken from the insertion delay of the routed partition,
and the figures will be filled from the runs. The top's trunk pads the north row
to match the south row, so that with the partition's own insertion the partition
port registers also arrive at the block's mean. Top registers on partition paths
are clocked at that arrival, so hold across the partition boundary sees only
local skew.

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
     - 2.0 ns (``scan_en`` held at 1)
   * - outputs (``res_``, ``rd_``, ``stat_``, ``scan_out``)
     - 355 ps
     - 2.0 ns

Each side of the partition boundary gets half of the period. The top's bank
stage and return stage registers sit at the partition's north edge and are
clocked at the partition's arrival, so the top spends its half on clock to
output, the wire to the pin and the skew between its registers and the
partition's. The partition keeps 709 - 21 - 355 = 333 ps for its input buffer,
wire and setup, or for clock to output, buffer and wire. An input may change at
the mean arrival itself, so the hold budget is 0. The partition's own functional
constraints leave ``scan_en`` free and time the scan ports, so that its flow
repairs the shift paths too.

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
section Minimum reset lengths). The two may be released in any order.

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
between clocks. With ``scan_mode`` at 1 the reset synchronizers are bypassed, and
the resets are controlled from ``rst_n`` and ``hresetn``. Every clock gate takes
its test enable from ``scan_en``. Chain lengths are reported from the layout.

Mission mode (``func``) holds ``scan_en`` and ``scan_mode`` at 0 by case
analysis, and the scan outputs are not timed in it. The tester samples them only
in shift, and in mission mode each carries the last register of its chain to a
pin that nothing reads, over up to 450 um from the south row. The shift mode
holds both inputs at 1 and times every scan port, 2.0 ns in and 2.0 ns out.

Hand-off views
==============

``make`` builds the views below from the block's own checkout. The partition is
routed first, and the top is built and timed against the abstract and the timing
models written from the routed partition, so the block's views and its clock
latency targets rest on the routed partition. Their figures will be filled from
the runs.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the block, with the eight partitions merged in
   * - LEF
     - the block abstract, with its signal pins on the north edge and its supply
       pins on the top metal
   * - Liberty
     - the block timing model, one file per corner (slow, fast and typical)
   * - Netlist
     - the routed Verilog netlist, with scan
   * - SPEF
     - extracted parasitics, one file per corner
   * - SDC
     - constraints per mode (``func`` and ``shift``), with the port budgets
       referenced to the mean arrival at the port registers

Not signed off yet
==================

The block is not signed off. The figures below will be filled from the runs,
and each is an estimate until then. Timing that rests on the typical-only SRAM
views is derated by 10% and remains an estimate.

.. list-table:: Open figures
   :header-rows: 1
   :widths: 45 30 25

   * - Item
     - Target
     - Measured
   * - Setup and hold, flat across both levels, slow and fast corners
     - no violation
     - from the runs
   * - Insertion delay, ``clk`` to any clock pin
     - at most 645 ps
     - from the runs
   * - Skew, flat across every partition instance and the top
     - at most 120 ps
     - from the runs
   * - Port-register arrival after ``clk``
     - 300 ps planned, within 30 ps
     - from the runs
   * - Partition clock pin latency
     - the same for all eight, from the routed partition
     - from the runs
   * - Hold buffers
     - under 7% of cell area
     - from the runs
   * - SLVT cells
     - at most 25% of cells
     - from the runs
   * - Static IR drop, partition and top
     - 0.7% and 2.3% per rail
     - from the runs
   * - Die outline
     - near 1.8:1, fixed at RTL freeze
     - 632.016 x 351.000 um (1.80:1)
   * - Routed north edge against the pin order
     - exact match
     - from the runs
