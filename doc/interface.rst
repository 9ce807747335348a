=========================
Dory-ECMP interface
=========================

Dory-ECMP has three interfaces on the core clock, for requests, results and
next-hop-down events, and an AHB-Lite slave on the fabric clock that loads the
tables and reads the status. Inside the block, the top level and the eight
partitions meet at the partition ports. The behaviour behind the ports is given
in the Dory-ECMP specification.

Top-level ports
===============

Every port is on the north edge of ``dory_ecmp``. Budgets are external delays in
the functional mode, counted from the mean arrival of the port's clock at the
block's port registers (specification, section Port delays). Every minimum delay
is 0. In the shift mode every port has 2.0 ns in and 2.0 ns out. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 16 6 7 11 40 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.41 GHz
     - clock pin, middle of the north edge
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
     - asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
     - clock pin
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously
     - asynchronous
   * - ``req_valid``
     - in
     - 4
     - ``clk``
     - lane mask of the offered beat, any mask allowed
     - 285 ps
   * - ``req_key``
     - in
     - 512
     - ``clk``
     - lane i key is ``req_key[128*i +: 128]``
     - 285 ps
   * - ``req_group``
     - in
     - 28
     - ``clk``
     - lane i group is ``req_group[7*i +: 7]``
     - 285 ps
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the block takes a beat at this edge, driven from a register
     - 320 ps
   * - ``res_valid``
     - out
     - 4
     - ``clk``
     - lane mask of the result beat, equal to the mask of the request beat
     - 320 ps
   * - ``res_next_hop``
     - out
     - 64
     - ``clk``
     - lane i next hop is ``res_next_hop[16*i +: 16]``
     - 320 ps
   * - ``res_moved``
     - out
     - 4
     - ``clk``
     - lane i flow moved to a new next hop
     - 320 ps
   * - ``res_new_flow``
     - out
     - 4
     - ``clk``
     - lane i flow was not in the table
     - 320 ps
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result beat at this edge
     - 285 ps
   * - ``down_valid``
     - in
     - 1
     - ``clk``
     - one next-hop-down event per cycle in which it is high
     - 390 ps
   * - ``down_next_hop``
     - in
     - 16
     - ``clk``
     - next hop of the event
     - 390 ps
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
     - 1.0 ns
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address, bits [1:0] ignored
     - 1.0 ns
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
     - 1.0 ns
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
     - 1.0 ns
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - ignored, every access is 32 bits
     - 1.0 ns
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - ignored
     - 1.0 ns
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - ignored
     - 1.0 ns
   * - ``hmastlock``
     - in
     - 1
     - ``hclk``
     - ignored
     - 1.0 ns
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
     - 1.0 ns
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer has ended
     - 1.0 ns
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - the slave ends the data phase
     - 1.0 ns
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
     - 1.0 ns
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
     - 1.0 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
     - constant, 0 in ``func`` and 1 in ``shift``
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
     - constant, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 40
     - both
     - chain inputs, numbered as in the specification, section Scan
     - 2.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 40
     - both
     - chain outputs, same numbering
     - 2.0 ns in ``shift``, not timed in ``func``

Requests
--------

A request beat transfers at a ``clk`` edge at which ``req_ready`` is 1 and
``req_valid`` is not 0. Any lane mask is allowed, including one with gaps. The
source may change or withdraw an offer at any time, and a beat offered while
``req_ready`` is 0 is not taken. ``req_ready`` comes from a register and never
depends on ``req_valid`` in the same cycle. It is 0 while the core is in reset
and until every bank has initialized, and for a few cycles while a ``GAP[g]``
read waits for gap read port 0.

Lane i of a beat is earlier than lane i+1, and every lane of beat n is earlier
than every lane of beat n+1.

Results
-------

Result beat n carries the results of request beat n, lane for lane, with
``res_valid`` equal to the beat's lane mask. Results come in request order. A
result beat transfers at a ``clk`` edge at which ``res_valid`` is not 0 and
``res_ready`` is 1. Until then ``res_valid`` and the fields of every lane in the
mask hold their values. The fields of a lane outside the mask are not defined and
may change in any cycle. ``res_ready`` may change in any cycle,
and a low ``res_ready`` holds back requests through ``req_ready`` without losing
or repeating a result.

Events
------

Every cycle in which ``down_valid`` is 1 is one event for ``down_next_hop``.
Events may come in any cycle, back to back, and are never held back. Events
sampled while the core domain is in reset are dropped.

Partition ports
===============

Every partition port is on the north edge of ``ecmp_bank``, the clock pin at its
middle. Every input goes straight into a flop, the partition input register, and
every output comes straight from a flop. The port budgets, the same in all eight
placements, are given in the integration notes, section Port budgets.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 20 7 8 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``, latency target in the integration notes
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's core synchronizer through
       the same fixed stages as ``req_``
   * - ``tick``
     - in
     - 1
     - one-cycle pulse, bank time increments by 1
   * - ``req_valid``
     - in
     - 1
     - a lookup or a bucket word read
   * - ``req_read``
     - in
     - 1
     - 1 for a bucket word read (answered on ``rd_``), 0 for a lookup
   * - ``req_tag``
     - in
     - 7
     - returned unchanged on ``res_tag``. The top drives 0, because every bank
       answers in order.
   * - ``req_sig``
     - in
     - 20
     - flow signature
   * - ``req_group``
     - in
     - 7
     - group
   * - ``req_set``
     - in
     - 7
     - set
   * - ``req_bucket``
     - in
     - 6
     - bucket, [5:3] selects the word of the group and [2:0] the bucket
   * - ``req_gap``
     - in
     - 16
     - gap time of the group, in ticks
   * - ``res_valid``
     - out
     - 1
     - lookup result
   * - ``res_tag``
     - out
     - 7
     - tag of the lookup
   * - ``res_next_hop``
     - out
     - 16
     - next hop
   * - ``res_moved``
     - out
     - 1
     - moved flag
   * - ``res_new_flow``
     - out
     - 1
     - new-flow flag
   * - ``tbl_valid``
     - in
     - 1
     - table write, never at the same edge as ``req_valid``
   * - ``tbl_down``
     - in
     - 1
     - 0 for a bucket word write, 1 for a down-list entry write
   * - ``tbl_addr``
     - in
     - 10
     - word address {group, bucket[5:3]}, or in [4:0] the down-list entry index
   * - ``tbl_data``
     - in
     - 128
     - bucket word, bucket j in [16*j +: 16], or for an entry [15:0] next hop
       and [16] valid
   * - ``rd_valid``
     - out
     - 1
     - bucket word read data is valid, used on bank 0 only
   * - ``rd_data``
     - out
     - 128
     - bucket word read data
   * - ``stat_init_done``
     - out
     - 1
     - 1 once initialization has ended, 0 in reset and during it
   * - ``stat_parity_error``
     - out
     - 1
     - high in the cycle in which ``res_valid`` carries a lookup that met a
       parity error in any way
   * - ``stat_write_done``
     - out
     - 1
     - one-cycle pulse, loaded at the edge at which a bucket word write is
       latched by the bucket SRAM
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, from the top's ``scan_en`` through buffers only
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied to 0 in the RTL, stitched in the layout

Partition timing
----------------

The partition has no ready signals. The top launches a lookup or read only with
result credit, and at most one operation per edge. The bank answers in order.

* A lookup or read captured by the input register at edge E leaves on ``res_``
  or ``rd_`` from the output register loaded at edge E+4. A read drives no
  ``res_valid``.
* A lookup captured at edge E has its SRAM read latched at E+1, together with the
  bank time that it uses, and its flowlet write latched at E+3. A tick captured at
  edge E is counted only by lookups captured at E+1 or later.
* A table write captured at edge E is latched by the bucket SRAM, or updates the
  down-list copy, at edge E+1. ``stat_write_done`` is loaded at the same edge
  E+1, so it is seen one cycle after the landing. A down-list entry write pulses
  no ``stat_write_done``. A lookup captured after the table write sees it, and
  one captured before does not.
* ``tbl_valid`` and ``req_valid`` are never 1 at the same edge. The top
  guarantees it and the partition asserts it.
* ``rst_n`` enters the input register like every other input, so the partition's
  reset acts one cycle after the pin. It must be low at the pin for at least 2
  cycles. ``stat_init_done`` falls at the edge after the input register samples
  ``rst_n`` low, and rises 128 edges after the input register samples it high
  again.
* ``rd_`` of banks 1 to 7 is left unconnected at the top.

AHB-Lite slave
==============

The slave runs on ``hclk``. A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY. ``hwdata`` is taken in the data phase. Every
access is treated as a 32-bit access to the word at ``haddr[11:2]``, and
``hsize``, ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

A core access is a read of a readable core-domain register or a write of a
writable one. Only core accesses cross the bridge.

* Fabric-domain registers and unmapped offsets answer with no wait state and
  OKAY. Unmapped offsets read 0 and ignore writes. A read of a write-only
  register or a write of a read-only one is answered the same way and reads 0.
* A core access holds ``hreadyout`` at 0 from the first data-phase cycle until
  the core side answers, and then ends with OKAY. The wait is made up as given
  in the table below.
* A core access ends with the two-cycle ERROR response if ``STATUS.core_ready``
  reads 0 in its address phase or while it waits for the core side. The
  response is a cycle with ``hreadyout`` 0 and ``hresp`` 1, then a cycle with
  ``hreadyout`` 1 and ``hresp`` 1.
* While ``hresetn`` holds the fabric domain in reset, ``hreadyout`` is 1,
  ``hresp`` is 0, ``hrdata`` is 0 and no transfer is taken.

.. list-table:: Wait states
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Waits for
   * - fabric-domain register, unmapped offset, read of a write-only or write of
       a read-only register
     - nothing (zero wait states)
   * - every core access
     - the bridge to be idle, its request (raised one ``hclk`` cycle after the
       request data is loaded), two ``clk`` synchronizer flops, the operation,
       the acknowledge and two ``hclk`` synchronizer flops
   * - ``DOWN_ENTRY``, ``DOWN_ADD``, ``DOWN_REMOVE``, ``CORE_STATUS``,
       ``PARITY_ERRORS``, ``GAP[g]`` write
     - an operation of one core cycle
   * - ``GAP[g]`` read
     - gap read port 0, which is lent to the read once lane 0 of the request
       port register is empty. ``req_ready`` is held low until then. The read
       completes two core cycles after the port is lent, through its own
       register.
   * - ``BUCKET_WRITE``
     - the arbiter's grant. AHB writes have the lowest priority, so a write can
       wait through a pass.
   * - ``BUCKET_READ``
     - an issue edge at which bank 0's queue is empty and that is not
       launch-free, or under lookup load on bank 0 the 17th edge that is not
       launch-free, within 23 core cycles of the read reaching the queue. Then
       the round trip of the read through bank 0. AHB reads go ahead of the
       rebalancer's. The testbench measured 11 wait states with bank 0 idle and
       16 with two lookups to bank 0 in every beat (make signoff of e63c19b,
       run 78).

``STATUS.core_ready`` is the top's initialization status synchronized into
``hclk``, and reads 1 two to three ``hclk`` cycles after ``req_ready`` first
rises.

Bridge
------

A core-domain access crosses in one four-phase handshake. The fabric side
loads the offset, the direction and the write data (for ``BUCKET_WRITE``, the
128-bit staged word and the address), raises its request one cycle later and
holds them stable. The core side sees the request through a two-flop
synchronizer, performs the operation, and raises its acknowledge with the read
data held stable. The fabric side sees the acknowledge through a two-flop
synchronizer, ends the AHB transfer and drops its request, and the core side
then drops its acknowledge. The fabric side starts no new request until it has
seen the acknowledge low, after its own reset too. The core side takes a request
only after it has seen the request low since either reset ended.

Registers
=========

Offsets are byte offsets. Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 17 14 9 13 33

   * - Offset
     - Name
     - Access
     - Domain
     - Reset value
     - Fields
   * - 0x000 to 0x00C
     - ``BUCKET_DATA0`` to ``BUCKET_DATA3``
     - RW
     - fabric
     - 0x00000000
     - staged 128-bit bucket word, ``BUCKET_DATAn`` holds bits [32n+31:32n]
   * - 0x010
     - ``BUCKET_WRITE``
     - W
     - core
     -
     - [9:0] word address. Sends the staged word as one table write, and
       completes once the write is granted.
   * - 0x014
     - ``BUCKET_READ``
     - W
     - core
     -
     - [9:0] word address. Reads the word from bank 0 into ``BUCKET_DATA0`` to
       ``BUCKET_DATA3``, and completes when they are loaded.
   * - 0x100 + 4i, i 0 to 31
     - ``DOWN_ENTRY[i]``
     - R, read clears [17]
     - core
     - 0x00000000
     - [15:0] next hop, [16] valid, [17] event flag. An invalid entry reads
       all zeros.
   * - 0x180
     - ``DOWN_ADD``
     - W
     - core
     -
     - [15:0] next hop, handled as an event
   * - 0x184
     - ``DOWN_REMOVE``
     - W
     - core
     -
     - [15:0] next hop, removes its valid entry unless the event flag is set
   * - 0x200
     - ``STATUS``
     - R, W1C [1]
     - fabric
     - 0x00000002
     - [0] core_ready, [1] core_reset_seen
   * - 0x204
     - ``CORE_STATUS``
     - R, W1C [2:0]
     - core
     - 0x00000000
     - see below
   * - 0x208
     - ``PARITY_ERRORS``
     - R, a write clears
     - core
     - 0x00000000
     - [31:0] lookups that met a parity error, all banks
   * - 0x400 + 4g, g 0 to 127
     - ``GAP[g]``
     - RW
     - core
     - 0x0000FFFF
     - [15:0] gap time of group g, in ticks

Core-domain registers take their reset values at a core reset and fabric-domain
registers at a fabric reset.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 14 54

   * - Bit
     - Field
     - Access
     - Meaning
   * - [0]
     - core_ready
     - R
     - the core is out of reset and all eight banks have initialized, seen
       through the fabric synchronizer
   * - [1]
     - core_reset_seen
     - R, W1C
     - sticky, set in every fabric cycle in which the synchronized core reset is
       asserted, and at a fabric reset

.. list-table:: CORE_STATUS
   :header-rows: 1
   :widths: 10 22 14 54

   * - Bit
     - Field
     - Access
     - Meaning
   * - [0]
     - down_overflow
     - R, W1C
     - sticky, an event or ``DOWN_ADD`` was dropped because the list was full
   * - [1]
     - remove_refused
     - R, W1C
     - sticky, a removal was refused because the entry's event flag was set
   * - [2]
     - group_unresolved
     - R, W1C
     - sticky, a pass found a group with no live next hop
   * - [3]
     - pass_active
     - R
     - a pass runs (specification, section Rebalancer pass)
   * - [14:8]
     - unresolved_group
     - R
     - the last group found without a live next hop
   * - [21:16]
     - valid_entries
     - R
     - number of valid down-list entries, 0 to 32, following the list two edges
       late
   * - [31:24]
     - rewrite_latency_max
     - R
     - largest number of core cycles from a rebalancer grant to the landing of
       its write in all eight copies, 255 if the eight landings of one write
       were not seen in one cycle

``PARITY_ERRORS`` adds the number of banks that pulse ``stat_parity_error`` in a
cycle and saturates at 2^32-1. A write clears it whatever the data, and pulses
in the cycle of the write are not counted.

Software sequences
------------------

A bucket word is written by writing ``BUCKET_DATA0`` to ``BUCKET_DATA3`` and then
its address to ``BUCKET_WRITE``. It is read by writing its address to
``BUCKET_READ`` and then reading ``BUCKET_DATA0`` to ``BUCKET_DATA3``.

A next hop that has come back up is removed as follows:

1. Read its ``DOWN_ENTRY[i]``, which clears the event flag.
2. Confirm that the link is up.
3. Write the next hop to ``DOWN_REMOVE``.
4. Read ``CORE_STATUS``. If remove_refused is set, an event for the next hop came
   after step 1. Clear the bit and start again from step 1.

Where requests meet
===================

A lookup sees a bucket word when its effective next hop and its down marks come
from that word, and sees a down-list state when its down checks come from that
state. A lookup always sees exactly one word and one down-list state. For an AHB
write, "issued" is the edge that takes its address phase and "completed" is the
edge that ends its data phase. A lookup is accepted at the edge at which its
request beat transfers and returned at the edge at which its result beat
transfers. It is launched at the issue edge that loads its bank queue's issue
register (specification, section Table-write arbiter).

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes of one beat to one set
     - The lower lane is handled first and the higher lane sees its entry. For
       one flow, the lower lane gives new_flow 1 on a miss and the higher lane
       hits with the same next hop, moved 0 and new_flow 0. For two new flows
       and one invalid way, the lower lane takes the invalid way, and the higher
       lane chooses its victim by the rule with that entry in place, so the two
       never take the same way.
   * - Consecutive lookups to one set (A, A or A, B, A or A, B, C, A)
     - Every lookup gives the result and leaves the set as if the bank had
       handled the lookups one at a time in request order. The second A sees the
       first A's entry, forwarded from the bypass register at distances 1 and
       2 and read from the SRAM at distance 3. It misses only if B or C evicted
       that way under the victim rule.
   * - A scrub and a lookup to one set
     - The scrub takes a slot of the bank pipeline and is ordered with the
       lookups like one of them, with the same forwarding. A lookup of an entry
       older than 2^18 ticks may find it cleared (result E, moved 0, new_flow 1)
       or not (expired hit, result E, moved as the rule gives, new_flow 0), and
       either outcome is allowed.
   * - A lookup and an AHB bucket write to one word
     - Lookups accepted after the write has completed see the new word. Lookups
       returned before the write was issued see the old one. Every other lookup
       may see either.
   * - A lookup and a rebalancer or down-list copy write
     - A lookup launched before the write's issue edge sees the old word or list
       state, and one launched after it sees the new one. With no other table
       write pending, lookups accepted 17 or more cycles after the edge that
       samples an event see the list with that event.
   * - A lookup and a ``GAP[g]`` write
     - As for an AHB bucket write: lookups accepted after completion use the new
       gap, lookups returned before issue the old one, others either.
   * - An AHB bucket write and a rebalancer rewrite to one word
     - Writes land whole, in all eight copies at one edge, in grant order, and
       the later grant's word stays. The rebalancer computes no write from a word
       read before a granted AHB write to its group, because such a write redoes
       the group. If the AHB word holds a listed next hop, the write extends the
       pass, so the word is checked again before the pass ends.
   * - Two table writes to one word
     - Land in grant order, the later one stays.
   * - A ``BUCKET_READ`` and a table write to one word
     - Returns the whole word as it stands in bank 0 when the read reaches the
       SRAM, either the old or the new one.
   * - An event during a pass
     - The next hop is added, its entry is written to every copy, and the pass
       redoes its current group and runs on until every group has been checked
       since the change.
   * - A read of the down list during a pass
     - Returns the current entries and clears the event flag of the entry read.
       The list, the copies and the pass are not changed.
   * - An event for a next hop already listed
     - Only the entry's event flag is set. No copy write and no pass follow.
   * - A removal that meets an event for the same next hop
     - The next hop stays listed. If the event takes effect first, the event
       flag is set and the removal is refused with remove_refused set. If the
       removal takes effect first, the entry is removed and the event adds the
       next hop again as a new change. In the same cycle the event is applied
       first.
   * - An event and an AHB list operation in one cycle
     - Both take effect, the event first. A ``DOWN_ADD`` of the same next hop
       sets only the event flag, and a removal of it is refused. A
       ``DOWN_ENTRY`` read returns the entry as it stood before the cycle, and
       the flag set by the event stays set.
   * - An event or ``DOWN_ADD`` with the list full
     - A listed next hop gets its event flag set. Any other is dropped and
       down_overflow is set.
   * - AHB accesses while the core is in reset or initializing
     - Fabric-domain registers and unmapped offsets answer normally. Every
       core access ends with ERROR. One that starts while core_ready reads 0 has
       no effect. One that is still waiting when core_ready falls also ends
       with ERROR, and may or may not have taken effect in the core, but a
       bucket word write lands whole or not at all. One answered just before
       that ends with OKAY, and core_reset_seen is set.
   * - AHB accesses while the fabric is in reset
     - None is taken.
   * - Lookups in flight at a core reset
     - Lost, with no result beat.
