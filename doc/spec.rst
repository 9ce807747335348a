=========================
Dory-ECMP specification
=========================

Dory-ECMP is the resilient ECMP and LAG group table of one ingress pipe of a
25.6 Tb/s switch. It takes four lookups per core cycle, each a 128-bit flow key
and a 7-bit group number, and returns for each an 18-bit result: a 16-bit next
hop, a moved flag and a new-flow flag. A flow keeps its pinned next hop until its
idle gap exceeds the gap time of its group or that next hop goes down. When a
next hop goes down, only the buckets that hold it are rewritten, each to the next
live next hop of its group, so flows on other next hops never move.

The design has two levels. The top level ``dory_ecmp`` holds the request and
result ports, the hashing, the gap table, the crossbar and bank queues, the
reorder logic, the rebalancer with its down list, the table-write arbiter, the
time base and the AHB-Lite slave. The partition ``ecmp_bank`` holds one flowlet
bank and one copy of the bucket table. It is hardened once and placed eight times
as ``u_bank0`` to ``u_bank7``, with no parameter override. The chip carries eight
Dory-ECMP blocks, one per ingress pipe.

Ports, registers and handshakes are given in the interface specification.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - Lookup lanes
     - 4 per cycle
     - lane i earlier than lane i+1
   * - Flowlet banks
     - 8
     - one partition each
   * - Sets per bank
     - 128
     -
   * - Ways per set (``WAYS``)
     - 8
     - accepted 4 to 8, set after the first synthesis count
   * - Flow capacity
     - 8,192
     - 4,096 at 4 ways
   * - Groups
     - 128
     - 64 buckets each, 8 buckets per 128-bit word
   * - Down list
     - 32 entries
     - in flops at the top
   * - Core clock
     - 1.41 GHz (0.709 ns)
     -
   * - Fabric clock
     - 500 MHz (2.0 ns)
     - asynchronous to the core clock

Lookup path
===========

A request beat carries up to four lanes. The top computes two CRC-32 values of
each key, which give the bank, the set, the bucket and a 20-bit signature. Each
lane is steered through a 4-to-8 crossbar into the in-order queue of its bank.
The bank reads all ways of the set and the bucket word of the group, decides the
result and writes back one way. Results return through a per-bank result FIFO,
and the reorder logic restores request order using a record of the bank of each
lane. Result beat n carries the lane mask of request beat n.

The gap of the lookup's group is read at the top from a 128-entry table of
16-bit gap times and travels with the lookup to the bank.

Hashing
=======

Both hashes are CRC-32 computed over the 128 bits of the lane's key (lane i is
``req_key[128*i +: 128]``). The bits enter most significant first (bit 127
first). The register starts at 0xFFFFFFFF. Neither input nor output is
reflected, and the result is not inverted. With the IEEE 802.3 polynomial this
is the parameter set known as CRC-32/MPEG-2.

.. list-table:: Hash fields
   :header-rows: 1
   :widths: 30 25 20 25

   * - Polynomial
     - CRC bits
     - Field
     - Width
   * - IEEE 802.3, 0x04C11DB7
     - [2:0]
     - bank
     - 3
   * - IEEE 802.3, 0x04C11DB7
     - [9:3]
     - set
     - 7
   * - IEEE 802.3, 0x04C11DB7
     - [15:10]
     - bucket
     - 6
   * - Castagnoli, 0x1EDC6F41
     - [19:0]
     - signature
     - 20

One bit step of either CRC, for key bit k and register c::

    feedback = c[31] ^ k
    c = {c[30:0], 1'b0} ^ (feedback ? polynomial : 32'h0)

.. list-table:: Hash examples
   :header-rows: 1
   :widths: 34 13 7 7 8 13 10

   * - Key
     - IEEE CRC
     - Bank
     - Set
     - Bucket
     - Castagnoli CRC
     - Signature
   * - 0
     - 0x552D22C8
     - 0
     - 89
     - 8
     - 0xA8A6F1BD
     - 0x6F1BD
   * - all ones
     - 0xA79C3203
     - 3
     - 64
     - 12
     - 0xF7CD0B08
     - 0xD0B08
   * - 0x000102030405060708090A0B0C0D0E0F
     - 0xA97AFF4D
     - 5
     - 105
     - 63
     - 0x8A3B08C1
     - 0xB08C1

Pipeline
========

Each row is a register, numbered by the clock edge that loads it. Edge 0 is the
edge at which the request beat transfers.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Place
   * - 0
     - request port register
     - north strip
   * - 1
     - both CRCs of every lane, written into the ingress buffer
     - north strip
   * - 2
     - gap read (128 x 16-bit register file, four read ports), write into
       the bank's in-order queue
     - north strip
   * - 3
     - queue issue, at most one operation per bank per edge
     - north strip
   * - 4
     - bank stage, the same for every bank
     - strip above banks 0 to 3, middle channel above banks 4 to 7
   * - 5
     - partition input register
     - partition
   * - 6
     - SRAM address latch: flowlet read of every way at the set, bucket word read
     - partition
   * - 7
     - way check register
     - partition
   * - 8
     - decide: flowlet write latch and result register
     - partition
   * - 9
     - partition output register
     - partition
   * - 10
     - return stage
     - strip or middle channel
   * - 11
     - per-bank result FIFO write
     - north strip
   * - 12
     - result port register
     - north strip

``req_ready`` is driven from a register. It is high when the ingress buffer,
which holds four hashed beats, has room for every beat that can still arrive
before the buffer can react. The head beat moves from the ingress buffer into
the bank queues only when the reorder record has a free slot and every bank that
the beat targets has queue room and result credit. Each bank queue keeps request
order, takes up to four writes per edge and is 8 deep. Each per-bank result FIFO
is 16 deep, and the reorder record holds the bank of each lane for 32 beats.

An issue edge at which no lookup is launched to any bank is a launch-free edge.
There are two kinds. A granted table write takes the next issue edge in every
bank, with no lookup or read beside it. Once in every 256 edges a reserved edge
falls due, and it is taken at the first issue edge that the one-in-four rule
below allows. It launches no lookup, so that each bank can scrub and bank 0 can
serve a waiting read even under full load. At most one launch-free edge falls in
any four consecutive issue edges.

Latency
-------

The latency of a lookup is the number of core cycles from the edge at which its
request beat transfers to the edge that loads its result into the result port
register. A testbench that samples at clock edges sees the result beat one edge
after that. A lookup that meets no bank contention waits at most one edge, at a
launch-free edge. Its latency is limited to 16 cycles (the testbench reports the
largest as ``uncontended_latency_cycles``), and the pipeline is planned at 13,
as derived under Latency budget.

A lookup meets no bank contention when it waits behind no earlier operation in
the ingress buffer or its bank queue, and ``res_ready`` stays high until its
result has transferred. This holds, for example, for traffic in which no beat
sends two lanes to one bank and no bank is sent lookups by two consecutive beats.
Table writes, passes, scrubs and reserved edges may be in progress.

Flowlet bank
============

Flowlet entry
-------------

Way w of every set is SRAM w, a ``fakeregfile_128x64`` (one read and one write
port) behind the wrapper ``sram_1r1w_128x64``, addressed by the set. An entry is
64 bits with even parity, so the XOR of all 64 bits is 0. An invalid entry is all
zeros.

.. list-table:: Flowlet entry
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [63]
     - valid
     -
   * - [62:43]
     - signature
     - Castagnoli CRC [19:0] of the key
   * - [42:36]
     - group
     -
   * - [35:20]
     - next hop
     - pinned next hop
   * - [19:1]
     - last seen
     - bank time of the last lookup of the flow
   * - [0]
     - parity
     - makes the XOR of the entry 0

Bucket table copy
-----------------

Each bank holds a full copy of the bucket table in four ``fakeram_256x128``
(single port) behind the wrapper ``sram_1rw_256x128``. The table has 1,024 words
of 128 bits. Word address {group, bucket[5:3]} holds eight buckets of 16 bits,
bucket j in bits [16*j +: 16] with j = bucket[2:0]. Group[6:5] selects the SRAM
and {group[4:0], bucket[5:3]} is the SRAM address. All eight copies hold the same
contents, since every table write is broadcast and lands in all of them at one
edge. Bank 0's copy is the one that the top reads.

Each bank also holds a copy of the down list, 32 entries of {valid, next hop},
written by the top with the same index as the top's own list.

Lookup rule
-----------

T is the bank time sampled at edge 6. For each way, the check stage computes:

* usable: valid and parity correct. A way with a parity error counts as invalid,
  and the lookup pulses ``stat_parity_error`` once, however many ways are wrong.
* hit: usable, and signature and group equal to the lookup's. If several ways
  hit, the lowest one is taken.
* age: (T - last seen) modulo 2^19.
* expired: age greater than the lookup's gap.
* down(x): x equals the next hop of a valid entry of the bank's down-list copy.

Let b be bucket[2:0] and h_j the next hop in bucket j of the word. The bucket's
effective next hop E is h_b if h_b is not down. Otherwise E is the next hop of
the first bucket j in ring order b+1, b+2, ..., b+7 (modulo 8) whose next hop is
not down. If every bucket of the word is down, E is h_b.

.. list-table:: Decide
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Result (next hop, moved, new flow)
     - Entry written
   * - hit, not expired, old next hop not down
     - old next hop, 0, 0
     - last seen := T
   * - hit, expired or old next hop down
     - E, (E != old next hop), 0
     - next hop := E, last seen := T
   * - miss
     - E, 0, 1
     - victim := {1, signature, group, E, T} with parity

The victim of a miss is the lowest invalid way (parity errors included), else
the way with the largest age, ties going to the lowest way.

A bucket word read (``req_read``) reads only the bucket word and returns it on
``rd_`` four edges after the partition input register. It touches no flowlet
entry.

Forwarding
----------

A lookup must see the entry written by every earlier lookup to the same set, as
if the bank handled its lookups and scrubs one at a time in pipeline order. The
SRAM latches the read address at edge 6 and the write at edge 8. The writes of
the two previous pipeline slots are therefore not readable when a lookup reads,
and the write of the slot before those is. The two unreadable writes are held in
two bypass registers and matched by set. A matching bypass register replaces the
read data of its way, whatever flow that way held, and the check stage works on
the data after forwarding. Whether the slot ahead is to the same set and the same
flow is compared one stage early from the request fields, so the decide loop at
edge 8 holds only the way selection, the entry update and its parity. A stage
added between edges 6 and 8 adds one bypass register.

A forwarded lookup entry is fresh, with last seen T or T-1, so it ranks among
the most recently seen ways in the victim choice, which follows the rule above
without exception. A forwarded scrub clear is an invalid way. Bucket word reads and table writes occupy a slot but touch no
flowlet entry.

The SRAM simulation model returns X for a read that meets a write to the same
row at the same edge, so a missing bypass fails in simulation.

Down next hops
==============

A next hop is down while it is in the down list. Two rules replace it, one in the
banks at lookup time and one in the rebalancer, and they agree, so a flow moves
once and is never pinned to a down next hop while its word holds a live one.

The lookup rule is the ring rule given under Lookup rule. A lookup whose bucket
holds a down next hop takes the first following live bucket of its word, and a
pinned flow whose next hop is down is re-pinned the same way.

The rebalancer applies, for every word of a group, computed from the group's
words as read from bank 0:

* A bucket whose next hop is down takes the next hop of the first following live
  bucket of its word, in ring order over the word's eight buckets. This is the
  lookup rule, so the rewrite does not move a flow that a lookup already moved.
* A word with no live bucket (a dead word) takes, in all eight buckets, the next
  hop of the first live bucket that follows it in its group. The search runs over
  the words w+1, w+2, ..., w+7 of the group (modulo 8) and over buckets 0 to 7
  within each word, on the contents as read.
* A group with no live next hop in any of its 64 buckets is unresolved. It is
  left as it is, and the pass sets ``CORE_STATUS.group_unresolved`` and records
  the group in ``CORE_STATUS`` bits [14:8].

Only words that change are written back, whole, to all eight copies. Until the
rewrite of a dead word lands, its lookups return the down next hop h_b. The
lookups of an unresolved group return down next hops until software changes the
group or the list.

Down list
---------

The down list holds 32 entries of {valid, next hop, event flag} in flops. A
next-hop-down event (``down_valid``) or a ``DOWN_ADD`` write acts as follows:

* If a valid entry holds the next hop, only its event flag is set.
* Else, if an entry is free, the next hop goes into the lowest free entry with
  its event flag set.
* Else the list is full, the event is dropped and ``CORE_STATUS.down_overflow``
  is set.

Events are accepted from the first cycle after the top's core reset is released,
including during bank initialization. Reads of the list never change it, except
that reading ``DOWN_ENTRY[i]`` clears the event flag of entry i. An entry is
removed only by a ``DOWN_REMOVE`` write. A removal finds the valid entry with the
next hop and clears its valid bit and event flag, unless the event flag is set.
Then the removal is refused, the entry stays, and ``CORE_STATUS.remove_refused``
is set. A refused removal, or a removal of a next hop that is not listed,
changes nothing. A removal restores no bucket. The next hop field of an invalid
entry is not defined.

An event and an AHB list operation (add, remove or entry read) may take effect
in the same cycle, and the event is then applied first. A removal of the same
next hop is refused, an add of it sets only the event flag, and two different
next hops take the two lowest free entries, the event the lower one. A
``DOWN_ENTRY`` read in that cycle returns the entry as it stood before the
cycle, and the event flag set by the event stays set.

Every change of an entry's valid bit or next hop marks the entry dirty. The
arbiter writes dirty entries, lowest index first, to every bank's copy
(``tbl_down`` = 1). Copy writes wait until all eight banks have raised
``stat_init_done``. The event flag is not copied.

Rebalancer pass
===============

A pass walks the groups of bank 0's copy and applies the rebalancer rules to
each. The following changes start a pass, or extend the one that is
running:

* an entry added to the down list,
* an entry removed from the down list,
* a granted AHB bucket write, while the list is not empty.

A change starts or extends the pass once every dirty entry of the list has been
written to every copy. A pass starts at the group that follows the last one
processed (group 0 after a core reset) and walks the groups in ring order. Its
reads are launched after the issue edge of any write granted before them, so
they see that write.

For each group, the rebalancer reads the group's eight words from bank 0 through
bank 0's queue, at issue edges at which bank 0 has nothing else to issue (the
reserved edge included). ``BUCKET_READ`` requests from AHB are served ahead of
the rebalancer's reads. The rebalancer then computes the new words and requests
a write for each changed word. It works on one group at a time and moves on when
the group's writes have been granted.

A change that reaches the pass while it processes a group redoes that group from
its reads, and the pass then runs on until every group has been checked since the
change. The pass therefore ends after 128 consecutive groups have been processed
in full with no change in between. A granted AHB bucket write to the group being
processed also redoes the group, whether or not the list is empty, so no write
is computed from a word older than a granted AHB write.

``CORE_STATUS.pass_active`` is set at the edge at which a change that starts or
extends a pass is taken (an event or AHB list operation takes effect, or an AHB
bucket write is granted), and cleared when the pass ends. When it reads 0, no
bucket of any copy holds a listed next hop, except in unresolved groups.

Table-write arbiter
===================

Three requesters share one arbiter, in fixed priority:

1. down-list copy writes,
2. rebalancer word writes,
3. AHB bucket writes (``BUCKET_WRITE``).

The arbiter grants at an edge G only if the three issue edges before G+1 hold no
launch-free edge, no reserved edge is due, and all eight banks have raised
``stat_init_done``. A granted write is launched to every
bank on the issue edge G+1, with no lookup or read launched on that edge. It
reaches the partition input register at G+3, and the bucket SRAMs latch it (or
the down-list copies take it) at G+4 in all eight banks. A table write never
meets another access on the single SRAM port.

The rebalancer decides a rewrite only at the edge at which the arbiter grants it.
The rewrite latency, from that decision to the landing in all eight copies, is
therefore 4 cycles, under any load. The limit is 5. The top checks the landing
from the eight ``stat_write_done`` pulses and keeps the largest latency seen in
``CORE_STATUS.rewrite_latency_max``, which saturates at 255 if the eight pulses of
one write do not arrive in one cycle. The testbench reports it as
``rewrite_latency_cycles``.

With no other table write pending, a list change lands in every copy within 16
core cycles of the edge that samples its event at the port.

Time base and scrubber
======================

Time is counted in ticks of 1,024 core cycles. The top sends ``tick`` once every
1,024 cycles through the same fixed stages as requests, so every bank receives it
at the same edge and all banks hold the same 19-bit time. The bank time is 0
after reset and counts ticks modulo 2^19. Gap times are 16 bits of ticks.

The bank time increments at the edges R + 1024k + c for k = 1, 2, and so on.
R is the edge defined under The first cycle after a reset, and c is a constant of
the design between 0 and 16. A lookup's edge 6 lies between 6 edges after its
request transfers and 6 edges before its result beat first appears, so the
reference model knows T exactly unless that window, widened by c, contains a
tick.

The scrubber keeps a wrapped time from making a stale entry look fresh. In every
slot in which nothing reaches the partition input (no request and no table
write), the bank launches a scrub of the next set, round robin from 0 to 127,
through the lookup pipeline. The scrub reads every way at edge 6 and checks it
at edge 7. At edge 8 it clears at most one way, the lowest usable way whose age
exceeds 2^18 ticks, by writing all zeros. That write enters the bypass registers
like a lookup's write. A scrub produces no result and pulses no parity error.

Every issue edge that launches nothing to a bank gives that bank a scrub slot.
Even under full load each reserved edge does so, unless it carries a read to
bank 0, so a set is visited at least once in 128 x 256 = 32,768 cycles
(32 ticks). The reads of a pass can delay bank 0's scrubs by the length of the
pass. Either way the margin to the 2^18 ticks after which an entry is cleared,
and to the 2^19 ticks after which its age would wrap, is large.

Initialization
==============

While its reset is asserted, a bank resets its control state, sets its time to 0,
marks every entry of its down-list copy invalid and drives ``stat_init_done``
low. After reset it writes zero to every set of every way, one set per cycle
(128 cycles), and then raises ``stat_init_done``. The bucket SRAMs are not
initialized. Software loads them, and the result of a lookup to a word that has
not been written since power-up is undefined.

The top holds ``req_ready`` low until all eight banks have raised
``stat_init_done``. ``STATUS.core_ready`` is 1 when the core is out of reset and
all eight banks are initialized. ``req_ready`` rises at most 200 core cycles
after R. At core reset the gap table returns to 0xFFFF in every entry, the down
list is emptied, and ``CORE_STATUS`` and ``PARITY_ERRORS`` are cleared.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 10 24 16 32

   * - Clock (SDC name)
     - Port
     - Functional period
     - Shift period
     - Uncertainty, setup and hold
   * - ``core_clk``
     - ``clk``
     - 0.709 ns
     - 5.0 ns
     - 21 ps and 8 ps
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns, asynchronous to ``core_clk``
     - 5.0 ns
     - 60 ps and 8 ps

The partitions have only ``core_clk``. Every crossing between the two clocks is
in the top level, in the AHB bridge. Core-domain registers are reached through a
four-phase request and acknowledge handshake with two-flop synchronizers, with
the data held stable by the sender.

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its own
domain, and each is also synchronized into the other domain. Registers that need
a reset use a synchronous one, since no ASAP7 scan flop has an asynchronous
reset, so both clocks must run during every reset. The partitions get a
synchronous reset from the top's core synchronizer through the same fixed stages
as the request, so all eight banks leave reset at the same edge. No port accepts
a transfer while the logic behind it is in reset or still initializing.

Core reset alone
----------------

* ``req_ready`` and ``res_valid`` are low from the first core edge after
  ``rst_n`` falls. A beat offered at that edge is not taken.
* Every lookup whose result beat has not transferred by that edge is lost, with
  no result. Events sampled while the core domain is in reset are dropped.
* The down list, the gap table, ``CORE_STATUS``, ``PARITY_ERRORS``, any pass and
  every queue and FIFO are reset. The banks re-initialize their flowlet tables
  and down-list copies and restart their time at 0. The bucket SRAMs keep their
  contents, and a table write has landed either in all eight copies or in none.
* The fabric domain is not reset. ``STATUS.core_ready`` falls and
  ``STATUS.core_reset_seen`` is set (it is set in every fabric cycle in which the
  synchronized core reset is asserted, so a write of 1 during the reset does not
  clear it). Fabric-domain registers keep working.
* A core access (one that crosses the bridge) that is waiting, or that starts
  while ``STATUS.core_ready`` reads 0, ends with the two-cycle ERROR response. The core
  side takes a request only after it has seen the request low since its own
  reset ended, so a transfer is completed whole or dropped whole.

Software learns of the reset from ``STATUS.core_reset_seen`` and reloads the
bucket table and the down list (integration notes, section Software after a core
reset).

Fabric reset alone
------------------

* The AHB slave drives ``hreadyout`` high, ``hresp`` OKAY and ``hrdata`` 0, and
  takes no transfer. ``BUCKET_DATA0`` to ``BUCKET_DATA3`` clear to 0 and
  ``STATUS.core_reset_seen`` is set (its reset value).
* The core side of the bridge is reset through its synchronizer of ``hresetn``.
  A core operation that the core side took before that takes effect, and one
  that it had not taken is dropped.
* Lookups, events, passes and every core-domain register go on undisturbed.

Both resets
-----------

Each domain behaves as it does alone. The two resets may be asserted and
released in any order and overlap in any way, and each must meet its own minimum
length. After both are released, ``STATUS.core_ready`` stays 0 until the banks
have initialized.

The first cycle after a reset
-----------------------------

R is the first core edge at which ``rst_n`` is sampled high after a reset. The
core domain leaves reset at edge R+1, and every input sampled from edge R+2 on
is taken, so an event present in the first cycle after the release is accepted.
If ``rst_n`` rises close to an edge, the synchronizer may take one edge more, and
the design must work either way. The fabric domain leaves ``hresetn`` in the same
way on ``hclk``, and an AHB transfer whose address phase is in the first cycle
after the release is served.

Minimum reset lengths
---------------------

Each reset must stay asserted long enough for both two-flop synchronizers that
receive it, the bank reset stages and the bridge handshake, with both clocks
running.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - 16 core cycles and 8 fabric cycles, whichever is longer (16 ns)
     - core synchronizer, bank reset stages, fabric synchronizer of the core
       reset
   * - ``hresetn``
     - 8 fabric cycles plus 16 core cycles (27.3 ns)
     - fabric synchronizer, then the core synchronizer of the fabric reset and
       the end of a core-side handshake

.. note::

   The lengths are provisional. They rest on two flops per synchronizer and
   three fixed stages from the top's core synchronizer to a bank, and will be
   confirmed against the stage counts of the RTL.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Clocks
   * - ``func``
     - 0, 0
     - ``core_clk`` at 1.41 GHz, ``fabric_clk`` at 500 MHz
   * - ``shift``
     - 1, 1 (case analysis)
     - both at 200 MHz

Capture cycles (``scan_en`` 0 with ``scan_mode`` 1) run on the functional paths
and are not a timed mode of the block.

Scan
====

Every register is a scan flop. With ``scan_mode`` at 1, the reset synchronizers
are bypassed, so ``rst_n`` and ``hresetn`` drive the domains' resets directly.
Each partition has four chains. The top has seven chains on ``core_clk`` and one
on ``fabric_clk``, so no chain crosses a clock and no lockup latch is needed. The
block has 40 chains in all, each with its own pair of north-edge ports.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Chain
   * - [4*b+c], b 0 to 7, c 0 to 3
     - ``core_clk``
     - bank b, chain c
   * - [38:32]
     - ``core_clk``
     - top core chains 0 to 6
   * - [39]
     - ``fabric_clk``
     - top fabric chain

Chains are stitched in the layout, balanced within each domain. In the RTL the
top's own chains are tied to 0 and the bank chains are wired to the banks'
``scan_out``, which the RTL ties to 0.

Clock gating
============

Register groups that are loaded by an enable, such as the bank queues, the
result FIFOs, the reorder record, the gap table, the down list and the staged
bucket word, are clocked through ``cell_clock_gate``, one gate per group. The
gate is the ASAP7 ICG cell, with its test enable on ``scan_en`` so that every
flop shifts. SRAM clocks are not gated, because each SRAM has its own enables.

Floorplan
=========

The die is a rectangle with its long side north. Its planned size is
610 x 340 um, derived under Die outline, and it is fixed at RTL freeze, after
both levels have been synthesized. The partitions sit in two rows of four, all in R0, with 12 um
channels between them. Banks 0 to 3 form the north row from west to east, and
banks 4 to 7 the south row. A strip 40 um tall along the north edge holds the
top logic. Every port is on the north edge, because the ingress pipeline abuts
that edge and the MMU's buffer macros face the other three sides. The request
lanes and their result lanes sit side by side in lane order, following the pin
order of the ingress pipeline. The clock pin is at the middle of the edge, and
AHB, events and scan are at the two ends.

The bank stages of the north row sit in the strip above each partition. Those of
the south row sit in the middle channel above each partition, and their wires
cross the north row on M7.

The partition is about 140 x 140 um. West to east, it holds a stack of four
flowlet SRAMs (MY, pins east), the flowlet decide logic, a second stack of four
(R0, pins west), and then two facing pairs of bucket SRAMs (MY and R0) along the
south edge with their logic between them. The area north of the bucket SRAMs
holds the port registers, the down-list copy and control. Every partition pin is
on its north edge, the clock pin at its middle.

Partitions route signals and supplies on M1 to M6. The top routes signals on M1
to M7 and supplies on M7 to M9. M8 and M9 carry power, and M7 joins them to the
partitions' M6 straps.

Clock distribution
==================

The top builds its own trunk from ``clk`` to the eight partition clock pins. It
is balanced so that every partition clock pin sees the same latency within a few
picoseconds at each corner, with the north row padded to match the south row.
One clock latency target holds for every partition clock port. Top registers on
partition paths are clocked at the arrival of the partition port registers, so
hold between top flops and partition port flops sees only local skew.

Insertion delay is at most 645 ps from ``clk`` to any flop or SRAM clock pin, and
skew at most 120 ps, both measured flat across all eight instances and the top.
The flowlet SRAM clocks may arrive earlier than the flops, inside that window.
SRAM clock pins are hung on the register tree rather than on a tree of their own.

The block's port registers are clocked at the arrival target derived under Port
delays. The partition trunk is planned at 150 ps from ``clk`` to each partition
clock pin, and the partition's own insertion to its port registers at 150 ps, so
partition port registers arrive at the same mean as the block's. Both figures
are estimates, to be measured on the routed blocks.

Sizes and margins
=================

Partition area
--------------

Utilization is the area of every instance, cells and macros, over the core area,
as the floorplan step of the flow counts it. The figures below use an average
ASAP7 cell area of about 0.12 um2, which is an estimate to be replaced by the
synthesized figure.

.. list-table:: Partition area (estimate)
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, 32,000 at 0.12 um2
     - 32,000
     - 3,840
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 8
     - 2,247
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 4
     - 5,618
   * - Total
     -
     - 11,705
   * - Core area at 62% utilization
     -
     - 18,879

The square root of 18,879 um2 is 137 um. The height is also set by the flowlet
stack, four SRAMs of 33.6 um, 134.4 um in all. Rounded up to leave 2.8 um above
and below it for halos, the partition is planned at 140 x 140 um (19,600 um2,
60% utilization at the estimated cells). The standard cells fill about a third
of the area outside the macros, which leaves room for hold buffers and repair.

At 4 ways, about two fifths of the cells and half of the flowlet SRAMs go. The
same count then gives about 14,600 um2 (estimate), about 121 um square, and the
outline would be redrawn at RTL freeze.

Partition pins
--------------

The partition has 375 pins, all on its 140 um north edge. On M5, with a
48 nm pitch, the edge has about 2,900 tracks, so pins take about 13% of them.

Die outline
-----------

.. list-table:: Die outline (planned)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size (um)
   * - Width: 4 partitions of 140, 3 channels of 12, 7 at each side
     - 610
   * - Height: strip of 40, 2 partitions of 140, middle channel of 12, 8 at the
       south edge
     - 340
   * - Aspect ratio
     - 1.79 : 1

The top's budgets carry 50,000 cells (an estimate, above the 34,000 first
estimated, because the top's storage alone is about 13,000 flops). At 0.12 um2
that is 6,000 um2, against 24,400 um2 in the strip, besides the middle channel
and the channels between partitions, which hold the south row's bank stages and
repeaters. The outline stays open until
both levels have been synthesized.

The north edge carries 819 pins over about 596 um. On M5 alone that is
about 7% of the tracks. The south row's bank buses, about 240 wires per bank,
cross the north row on M7, taking about 10% of its vertical tracks.

IR drop
-------

The limit is 3% of the supply per rail. Each level is analyzed on its own, the
partition from its supply pins and the top from the bumps to the partition pins,
so a cell inside a partition sees the sum of the two drops. The limit is
therefore shared, 0.7% in the partition and 2.3% in the top. The top gets the
larger share because it carries the current of all eight partitions from the
bumps through M9, M8 and M7, while a partition spreads only its own current over
140 um from straps fed across its whole area. At 0.7 V the shares are 4.9 mV and
16.1 mV.

The analysis assumes:

* Power enters from a micro-bump array with each rail on a 40 um square grid, the
  two rails offset by half a pitch, about 120 bumps per rail over the die
  (estimate).
* The analysis is fed on the bump pad shapes only.
* M8 and M9 have the extraction rules' resistance.
* SRAM power is taken at full activity, 4 mW per ``fakeregfile_128x64`` and 6 mW
  per ``fakeram_256x128``, which is 56 mW per partition and 448 mW for the block.
  Logic power comes from the activity of the workload run.

The SRAM power alone is about 2.2 W/mm2 over the die, and about 5 mA per bump at
0.7 V (estimate).

Latency budget
--------------

The lookup pipeline has 13 registers, edges 0 to 12, which give a latency of 12
cycles. A lookup without contention waits at most one launch-free edge, which
gives 13. The
limit is 16, so closure may add at most three stages. A stage added between edges
6 and 8 also adds a bypass register.

Throughput
----------

The sustained throughput must be at least 3.6 lookups per cycle on uniformly
hashed flows (the testbench reports it as ``lookups_per_cycle``). Four lanes per
cycle spread over eight banks give each bank 0.5 lookups per edge on average.
A bank issues one operation per edge, less its launch-free edges. Without table
writes it loses only the reserved edge (1 in 256), and with table writes at their
highest rate it keeps 3 edges in 4. Either way it runs at most two thirds loaded.
The 8-deep queues absorb the beats that send several lanes to one bank, so the
head beat of the ingress buffer rarely waits for queue room. Result credit (16
per bank) and the reorder record (32 beats) cover the 10 edges from queue write
to result FIFO read, so neither limits the rate. Bank 0's reads for the
rebalancer use only its idle edges and take nothing from lookups.

Port delays
-----------

Port delays count from the mean arrival of ``core_clk`` at the port registers,
not from the edge at the ``clk`` pin. A result output then has
709 - 21 - 320 = 368 ps for clock to output, the output buffer and the wire to
the pin, whatever the insertion delay. A request input has 709 - 21 - 285 =
403 ps from the pin to its port register, and an event input 298 ps. Input hold
is checked against the same mean, so the port registers must arrive close
together.

The ingress pipeline, which drives the requests and takes the results, must clock
its own port registers at the same time as this block's. The target given to
chip integration is therefore the arrival of ``core_clk`` at the port registers,
planned at 300 ps after the ``clk`` pin, all within 30 ps of their mean. The
insertion and skew limits hold as well. The figure will be replaced by the one
measured on the routed block.
