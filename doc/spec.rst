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
   :widths: 34 22 44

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
     - the upper limit of the accepted 4 to 8
   * - Flow capacity
     - 8,192
     -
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
   * - Sustained throughput
     - 3.974 lookups per cycle
     - measured, ``lookups_per_cycle`` of the workload run, limit at least 3.6
   * - Uncontended latency
     - 15 cycles
     - measured, ``uncontended_latency_cycles`` of the latency run, limit 16
   * - Rewrite latency
     - 4 cycles
     - measured, ``rewrite_latency_cycles`` of the rebalance run, limit 5

The measured figures are those of the project testbench in the sign-off of release 1.4
(make signoff of e63c19b, run 78).

Lookup path
===========

A request beat carries up to four lanes. The top computes two CRC-32 values of
each key, which give the bank, the set, the bucket and a 20-bit signature. Each
lane is steered through a 4-to-8 crossbar into the in-order queue of its bank.
The bank reads all ways of the set and the bucket word of the group, decides the
result and writes back one way. Results return through a landing register into a
per-bank result FIFO, and the reorder logic restores request order using a
record of the bank of each lane. Result beat n carries the lane mask of request
beat n.

The gap of the lookup's group is read at the top from a 128-entry table of
16-bit gap times and travels with the lookup to the bank.

Hashing
=======

Both hashes are CRC-32 computed over the 128 bits of the lane's key (lane i is
``req_key[128*i +: 128]``). The bits enter most significant first (bit 127
first). The register starts at 0xFFFFFFFF. Neither input nor output is
reflected, and the result is not inverted. With the IEEE 802.3 polynomial this
is the parameter set known as CRC-32/MPEG-2. Each CRC is a parallel XOR network
over the whole key, evaluated in the cycle between the request port register and
the hash register.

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
edge at which the request beat transfers. Edge numbers in the rest of this
specification are those of this table.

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
     - hash register (bank, set, bucket and signature of every lane, from both
       CRCs), and the gap-table read selects from each lane's group
     - north strip
   * - 2
     - ingress buffer write, with the lanes placed per bank and the gap read
       (128 x 16-bit register file, four read ports)
     - north strip
   * - 3
     - write into the bank's in-order queue
     - north strip
   * - 4
     - queue issue register, at most one operation per bank per edge
     - north strip
   * - 5
     - bank stage, the same for every bank
     - strip above banks 0 to 3, middle channel above banks 4 to 7
   * - 6
     - partition input register
     - partition
   * - 7
     - SRAM address latch: flowlet read of every way at the set, bucket word
       read, time stamp
     - partition
   * - 8
     - way check register
     - partition
   * - 9
     - decide: flowlet write latched by the SRAM, bypass register and result
       register
     - partition
   * - 10
     - partition output register
     - partition
   * - 11
     - return stage
     - strip or middle channel
   * - 12
     - landing register
     - north strip
   * - 13
     - per-bank result FIFO write
     - north strip
   * - 14
     - result port register
     - north strip

``req_ready`` is driven from a register. It is loaded with 1 only if the ingress
buffer, which holds four hashed beats, has room for every beat already taken and
one more. The beats already taken include those in the port register and the
hash register, and the beat that may transfer at the loading edge. A beat that
leaves the buffer at that edge is counted as gone. The head beat moves from the
ingress buffer into the bank queues only when the reorder record has a free slot
and every bank that the beat targets has queue room and result credit for it and
for the beat that moved at the edge before. Each bank queue keeps request order,
takes up to four writes per edge and is 8 deep. Each per-bank result FIFO is 16
deep, and the reorder record holds the bank of each lane for 32 beats.

A skid register sits behind the result port register, and ``res_ready`` reaches
only these two registers. A beat taken from the result FIFOs at an edge at which
the port register cannot pass on its own beat waits in the skid register, and no
further beat is taken until the skid register is empty.

An issue edge at which no lookup is launched to any bank is a launch-free edge.
There are two kinds. A granted table write takes the next issue edge in every
bank, with no lookup or read beside it. Once in every 256 edges a reserved edge
falls due, and it is taken at the first issue edge that the one-in-four rule
below allows. It launches neither a lookup nor a read, so that every bank gets a
scrub slot even under full load. At most one launch-free edge falls in any four
consecutive issue edges.

Latency
-------

The latency of a lookup is the number of core cycles from the edge at which its
request beat transfers to the edge that loads its result into the result port
register. A testbench that samples at clock edges sees the result beat one edge
after that. The pipeline gives 14 cycles. A lookup that meets no bank contention
waits at most one edge, at a launch-free edge, so its latency is 14 or 15 cycles
against a limit of 16 (derived under Latency budget). In a back-to-back stream,
one launch-free edge delays every later beat by one edge until the stream
pauses, so such lookups take 15 cycles.

A lookup meets no bank contention when it waits behind no earlier operation in
the ingress buffer or its bank queue, nor behind a read of bank 0, and
``res_ready`` stays high until its result has transferred. This holds, for example, for traffic in which no beat
sends two lanes to one bank and no bank is sent lookups by two consecutive beats.
Table writes, passes, scrubs and reserved edges may be in progress.

Flowlet bank
============

Flowlet entry
-------------

Way w of every set is SRAM w, a ``fakeregfile_128x64`` (one read and one write
port) behind the wrapper ``sram_1r1w_128x64``, addressed by the set. Every write
is a whole entry, so the macro's write mask is tied high. An entry is 64 bits
with even parity, so the XOR of all 64 bits is 0. An invalid entry is all zeros.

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

T is the lookup's time stamp, the bank time that is latched at edge 7 with the
SRAM address (see Time base and scrubber). For each way, the check stage
computes:

* parity error: the 64 bits of the way have odd parity, whatever its valid bit.
  A way replaced by forwarding holds the forwarded entry and has none.
* usable: valid and no parity error.
* hit: usable, and signature and group equal to the lookup's. If several ways
  hit, the lowest one is taken.
* age: (T - last seen) modulo 2^19.
* expired: age greater than the lookup's gap.
* down(x): x equals the next hop of a valid entry of the bank's down-list copy.

A lookup that meets a parity error in any way drives ``stat_parity_error`` high
once, in the cycle in which it drives ``res_valid``, however many ways are
wrong.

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

The victim of a miss is the lowest way that is not usable (parity errors
included), else the way with the largest age, ties going to the lowest way.

A bucket word read (``req_read``) reads only the bucket word and returns it on
``rd_`` four edges after the partition input register. It touches no flowlet
entry.

Forwarding
----------

A lookup must see the entry written by every earlier lookup or scrub to the same
set, as if the bank handled them one at a time in pipeline order. The SRAMs latch
the read address at edge 7 and the write at edge 9, and the write pins are driven
straight from the decide logic. Seen from one slot's read, the write of the slot
two ahead is latched at the same edge and the write of the slot one ahead an edge
later, so neither is readable. The write of the slot three ahead is.

Both unreadable writes come from one bypass register, loaded at edge 9 with the
written entry (a scrub's clear included), and two small per-way select groups
registered at the same edge:

* ``bypass_select`` marks the written way if the set whose read the SRAMs latch
  at that edge is the same. In that slot's check stage the bypass register
  replaces the read data of that way before any check.
* ``forward`` marks the written way if the slot entering the check register at
  that edge is to the same set. That slot's decide then takes the bypass
  register in place of the checked data of that way.

The one register therefore serves the writes of the slot one ahead and the slot
two ahead, one slot apart. If both wrote one way, the decide takes the later
entry. A replaced way takes the written entry whatever flow that way held. The
set compares are made before the select registers, so the decide loop holds no
set compare, only the way selection, the entry update and its parity. Whether the
slot ahead is the same flow, and how the age of its entry ranks against every
way, are settled in the check stage from the request fields.

A forwarded lookup entry is fresh, with last seen T or T-1, so it ranks among
the most recently seen ways in the victim choice, which follows the rule above
without exception. A forwarded scrub clear is an invalid way. Bucket word reads
and table writes occupy a slot but touch no flowlet entry.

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

An event is sampled by the event port register and takes effect in the list two
edges later. Events are accepted from the first cycle after the top's core reset
is released, including during bank initialization. Reads of the list never
change it, except that reading ``DOWN_ENTRY[i]`` clears the event flag of entry
i. An entry is removed only by a ``DOWN_REMOVE`` write. A removal finds the valid
entry with the next hop and clears its valid bit and event flag, unless the event
flag is set. Then the removal is refused, the entry stays, and
``CORE_STATUS.remove_refused`` is set. A refused removal, or a removal of a next
hop that is not listed, changes nothing. A removal restores no bucket.

An event and an AHB list operation (add, remove or entry read) may take effect
in the same cycle, and the event is then applied first. A removal of the same
next hop is refused, an add of it sets only the event flag, and two different
next hops take the two lowest free entries, the event the lower one. A
``DOWN_ENTRY`` read in that cycle returns the entry as it stood before the
cycle, and the event flag set by the event stays set.

Every change of an entry's valid bit or next hop marks the entry dirty. The
lowest dirty entry is offered to the arbiter through a register, one edge after
the change, and the arbiter writes it to every bank's copy (``tbl_down`` = 1).
Copy writes wait until all eight banks have raised ``stat_init_done``. The event
flag is not copied.

Rebalancer pass
===============

A pass walks the groups of bank 0's copy and applies the rebalancer rules to
each. The following changes start a pass, or extend the one that is running:

* an entry added to the down list,
* an entry removed by an accepted ``DOWN_REMOVE``,
* a granted AHB bucket write, while the list is not empty.

A change starts or extends the pass once the copy writes of every dirty entry of
the list have been granted. A pass starts at the group that follows the last one
processed (group 0 after a core reset) and walks the groups in ring order. Its
reads are launched after the issue edge of any write granted before them, so
they see that write.

For each group, the rebalancer reads the group's eight words from bank 0 through
bank 0's queue. ``BUCKET_READ`` requests from AHB are served ahead of the
rebalancer's reads. A read takes an issue edge that is not launch-free and at
which the queue is empty. Once it has waited through 16 such edges with the
queue occupied, it takes the next one ahead of the queue's head, and the
lookups behind it wait one edge. If the pass withdraws that read at that edge,
as it does when its group is restarted, the edge launches nothing to bank 0. Under any lookup load a read is therefore
launched within 23 issue edges of the edge at which it reaches the queue, since
at most one in four is launch-free, and a pass's reads take at most 184 core
cycles a group (23,552 for the 128 groups) beside its compares and writes. With
two lookups to bank 0 in every beat, the testbench measured a pass over the 128
groups with one dead word at 21,621 core cycles (run same_set,bank0_load, make
signoff of e63c19b, run 78). The rebalancer keeps up to eight reads in flight and an AHB
read can come beside them, so the queue that records the owner of each read in
flight holds 16. As the words return, the rebalancer compares their buckets with
the down list, two buckets a cycle. It then computes the new words one at a time
and requests a write for each changed word. It works on one group at a time and
moves on when the group's writes have been granted. A full pass over the 128
groups under full lookup load took about 10,200 core cycles in a smoke
simulation of the RTL at commit 7074367.

A change that reaches the pass while it processes a group redoes that group from
its reads, and the pass then runs on until every group has been checked since the
change. The pass therefore ends after 128 consecutive groups have been processed
in full with no change in between. A granted AHB bucket write to the group being
processed also redoes the group, whether or not the list is empty, so no write
is computed from a word older than a granted AHB write.

``CORE_STATUS.pass_active`` is set at the edge after a pass starts, that is
after a change has been taken and the copy writes of the list have been granted,
and cleared when the pass ends. A change that extends a running pass leaves it
set. When it reads 0 and no change is waiting for its copy writes, no bucket of
any copy holds a listed next hop, except in unresolved groups.

Table-write arbiter
===================

Three requesters share one arbiter, in fixed priority:

1. down-list copy writes,
2. rebalancer word writes,
3. AHB bucket writes (``BUCKET_WRITE``).

The arbiter grants at an edge G only if the three issue edges before G+1 hold no
launch-free edge, no reserved edge is due, and all eight banks have raised
``stat_init_done``. A granted write is loaded at G+1 into eight issue registers,
one for each bank, each driving the table-write inputs of its own bank stage.
Edge G+1 is its issue edge, on which no lookup or read is launched to any bank.
The write reaches the bank stages at G+2 and the partition input registers at
G+3, and the bucket SRAMs latch it (or the down-list copies take it) at G+4 in
all eight banks. A table write never meets another access on the single SRAM
port.

A lookup is launched at the issue edge that loads its queue's issue register
(edge 4). A lookup launched before a table write's issue edge sees the old word
or down-list state, and one launched after it sees the new one.

The rebalancer decides a rewrite only at the edge at which the arbiter grants it.
The rewrite latency, from that decision to the landing in all eight copies, is
therefore 4 cycles, under any load, against a limit of 5. The top checks the
landing from the eight ``stat_write_done`` pulses, which it sees after the return
stage and the landing register, and keeps the largest latency seen in
``CORE_STATUS.rewrite_latency_max``. It saturates at 255 if the eight pulses of
one write do not arrive in one cycle.

With no other table write pending, a list change lands in every copy within 17
core cycles of the edge that samples its event at the port.

Time base and scrubber
======================

Time is counted in ticks of 1,024 core cycles. The top's tick register carries a
one-cycle pulse once every 1,024 edges, which goes through the bank stage like a
request, so every bank takes it at the same edge and all banks hold the same
19-bit time. The bank time is 0 after reset and counts ticks modulo 2^19. Gap
times are 16 bits of ticks.

Every bank's input register takes the tick at the edges R + 1024k + 3, and the
bank time increments at the edges R + 1024k + 4, for k = 1, 2 and so on, where R
is the edge defined under Reset release. A lookup's time stamp T counts every
increment up to and including its partition input edge (edge 6), so a tick taken
by the input register at edge E counts only for lookups taken at E+1 or later.
The partition input edge of a lookup lies at least 6 edges after the edge that
accepts its request and at least 8 edges before the edge that loads its result
into the result port register. The reference model knows T exactly unless an
increment falls within that window.

The scrubber keeps a wrapped time from making a stale entry look fresh. Once
initialization has ended, in every slot in which the partition input register
holds neither a request nor a table write, the bank launches a scrub of the next
set, round robin from 0 to 127, through the lookup pipeline. A bucket word read
is a request, so its slot carries no scrub. The scrub reads every way at edge 7
and checks it at edge 8. At edge 9 it clears at most one way, the lowest usable
way whose age exceeds 2^18 ticks, by writing all zeros. A way with a parity error
is not usable, so a scrub never clears it. The clear enters the bypass register
like a lookup's write. A scrub produces no result and never drives
``stat_parity_error``.

Every issue edge that launches nothing to a bank, other than a table write's
issue edge, gives that bank a scrub slot. A reserved edge launches nothing to any
bank and falls at most 259 edges after the one before, so even under full load a
set is visited at least once in 128 x 259 = 33,152 cycles (about 32 ticks). The
margin to the 2^18 ticks after which an entry is cleared, and to the 2^19 ticks
after which its age would wrap, is large.

Initialization
==============

While its reset is asserted, a bank resets its control state, sets its time to 0,
marks every entry of its down-list copy invalid and drives ``stat_init_done``
low. After reset it writes zero to every set, with the write enable of every way
asserted, one set per cycle (128 cycles), and then raises ``stat_init_done``.
The bucket SRAMs are not initialized. Software loads them, and the result of a
lookup to a word that has not been written since power-up is undefined.

The top holds ``req_ready`` low until all eight banks have raised
``stat_init_done``. ``STATUS.core_ready`` is 1 when the core is out of reset and
all eight banks are initialized. At core reset the gap table returns to 0xFFFF
in every entry, the down list is emptied, and ``CORE_STATUS`` and
``PARITY_ERRORS`` are cleared.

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
domain, and each is also synchronized into the other domain. The synchronizer
flops are the only ones with an asynchronous clear. Registers that need a reset
use a synchronous one, since no ASAP7 scan flop has an asynchronous reset, so
both clocks must run during every reset. The partitions get a synchronous reset
from the top's core synchronizer through the same fixed stages as the request
(the issue register and the bank stage), so all eight banks leave reset at the
same edge. No port accepts a transfer while the logic behind it is in reset or
still initializing.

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
* A core access (one that crosses the bridge) that is still waiting when
  ``STATUS.core_ready`` falls, or that starts while it reads 0, ends with the
  two-cycle ERROR response. One answered just before that ends with OKAY, and
  ``STATUS.core_reset_seen`` is set.
  The core side takes a request only after it has seen the request low since its
  own reset ended, so a transfer is completed whole or dropped whole. A waiting
  access can end with ERROR after the core has already performed it, and
  ``STATUS.core_reset_seen`` is set in every such case.

Software learns of the reset from ``STATUS.core_reset_seen`` and reloads the
bucket table and the down list (integration notes, section Software after a core
reset).

Fabric reset alone
------------------

* The AHB slave drives ``hreadyout`` high, ``hresp`` OKAY and ``hrdata`` 0, and
  takes no transfer. ``BUCKET_DATA0`` to ``BUCKET_DATA3`` clear to 0 and
  ``STATUS.core_reset_seen`` is set (its reset value).
* The core side of the bridge takes no new request until it has seen the request
  low, through its synchronizer of ``hresetn``. A core operation that the core
  side took before the reset takes effect, and one that it had not taken is
  dropped. A taken operation is completed without an acknowledge, and the
  fabric side raises its next request only once the acknowledge is low, so the
  first access after the reset waits for that operation to complete and then
  ends with its own response. A ``BUCKET_READ`` cut by the reset leaves
  ``BUCKET_DATA0`` to ``BUCKET_DATA3`` at 0.
* Lookups, events, passes and every core-domain register go on undisturbed.

Both resets
-----------

Each domain behaves as it does alone. The two resets may be asserted and
released in any order and overlap in any way, and each must meet its own minimum
length. After both are released, ``STATUS.core_ready`` stays 0 until the banks
have initialized.

Reset release
-------------

R is the first core edge at which ``rst_n`` is sampled high after a reset. If
``rst_n`` rises close to an edge, the synchronizer may take one edge more, and
every edge below moves with R. The design works either way.

.. list-table:: Core reset release
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - R+1
     - the core synchronizer output rises, and the top's core domain leaves
       reset
   * - R+2
     - first edge at which the event port register samples ``down_valid``, so an
       event present in the first cycle after the release is taken. It reaches
       the list at R+4.
   * - R+4
     - the input register of every bank first samples its ``rst_n`` high, and
       initialization starts
   * - R+132
     - every bank raises ``stat_init_done``
   * - R+135
     - ``req_ready`` first rises
   * - R+1027
     - every bank first takes a tick, and then every 1,024 edges
   * - R+1028
     - the bank time first increments

``STATUS.core_ready`` reads 1 two to three ``hclk`` cycles after ``req_ready``
rises. With F the first ``hclk`` edge at which ``hresetn`` is sampled high, the
synchronizer releases the fabric domain at F+1. A transfer whose address phase
is at F+1 or earlier is not taken and gets a zero-wait OKAY, and one at F+2 or
later is served.

Minimum reset lengths
---------------------

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 35 50

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - 4 core cycles and 2 fabric cycles, both (4.0 ns at the functional
       clocks)
     - the core synchronizer, the issue register, the bank stage and the
       partition input register, with the 2 cycles for which a bank needs its
       ``rst_n`` low, and the fabric synchronizer of the core reset
   * - ``hresetn``
     - 2 fabric cycles (4.0 ns)
     - the fabric synchronizer, and the core synchronizer of the fabric reset that
       makes the core side of the bridge wait for the request to go low

The testbench holds ``rst_n`` for 23 core cycles and ``hresetn`` for 14 fabric
cycles, above both minimums.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Clocks
   * - ``func``
     - 0, 0 (case analysis)
     - ``core_clk`` at 1.41 GHz, ``fabric_clk`` at 500 MHz
   * - ``shift``
     - 1, 1 (case analysis)
     - both at 200 MHz

Capture cycles (``scan_en`` 0 with ``scan_mode`` 1) run on the functional paths
and are not a timed mode of the block. The timing of the scan ports in each mode
is given in the integration notes.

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

The die is a rectangle of 632.016 x 351.000 um (1.80:1) with its long side
north, sized as given under Die outline. The partitions sit in two rows of four, all in R0, with 12 um channels between them. Banks 0 to
3 form the north row from west to east, and banks 4 to 7 the south row. A strip
50 um tall along the north edge holds the top logic. Every port is on the north
edge, because the ingress pipeline abuts that edge and the MMU's buffer macros
face the other three sides. The request lanes and their result lanes sit side by
side in lane order, following the pin order of the ingress pipeline. The clock
pin is at the middle of the edge, and AHB, events and scan are at the two ends.

The bank stages of the north row sit in the strip above each partition. Those of
the south row sit in the middle channel above each partition, and their wires
cross the north row on M7. Each bank's table-write issue register sits in the
strip above the table-write pins of its column, so that the south row's write
data drops straight down across the north row instead of running along the
middle channel.

The partition is 120.96 x 140.40 um. Its height is set by the stack of four
flowlet SRAMs and its width by the synthesized area at 62% utilization. West to
east, it holds a stack of four flowlet SRAMs (MY, pins east), the flowlet decide
logic, a second stack of four (R0, pins west), and then two facing pairs of
bucket SRAMs (MY and R0) along the south edge with their logic between them. The
area north of the bucket SRAMs holds the port registers, the down-list copy and
control. Every partition pin is on its north edge, the clock pin at its middle.

Partitions route signals and supplies on M1 to M6. The top routes signals on M1
to M7 and supplies on M7 to M9. M8 and M9 carry power, and M7 joins them to the
partitions' M6 straps.

Clock distribution
==================

The top builds its own trunk from ``clk`` to the eight partition clock pins.
Every pin sees the same path (root, half, column, branch and pin buffer, RVT)
with the same wire lengths, on M6 and M7 at twice the default spacing, so that
no branch takes more coupling than another. Each bank's stage registers hang on a
tap beside its partition's clock pin, fed from the same branch and padded to the
mean arrival of the partition's port registers, so that hold between the stages
and the partition sees only local skew at every corner.

The top's port registers (those that an input port reaches, or that reach an
output port, through logic alone, with the clock gates of such registers) hang on
a tap of their own at the clock port, padded to the mean arrival of all the top's
registers, which the port budgets count from. The rest of the top's registers are
on the tree builder's register tree, held to 30 ps of skew, whose root is padded
until its registers meet the partitions' port registers at the slow corner. Early
leaves under every tap are padded before the tap itself, each by pads that drive
only that leaf's registers.

Insertion delay is at most 645 ps from ``clk`` to any flop or SRAM clock pin, and
skew at most 120 ps, both measured flat across all eight instances and the top.
Inside a partition the SRAM clock pins hang on the register tree and arrive up to
83 ps before its flops (20 ps among the flops), so the flat skew is that window
plus the spread of the top's registers and of the partition pins.

Clock arrival targets
---------------------

The port budgets of both levels count from the mean arrival of ``core_clk`` at
their port registers, so each arrival is published with a tolerance.

.. list-table:: Arrival of ``core_clk`` after the ``clk`` pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Slow corner
     - Fast corner
     - Tolerance
   * - The block's port registers, mean
     - 529 ps
     - 318 ps
     - 30 ps
   * - Each partition's clock pin
     - 283 ps
     - 178 ps
     - 30 ps
   * - Each partition's port registers, mean
     - 518 ps
     - 308 ps
     - 30 ps

The figures are those of the routed block of commit 0788038, measured flat with
extracted parasitics in all eight placements (``make partition-budgets``). The
partition clock pins arrived from 277.9 to 293.3 ps at the slow corner and from
172.2 to 183.8 ps at the fast one. The partition's own insertion to its port
registers is 235.0 and 129.7 ps (partition alone), which gives the third row from
the second. The block's port registers arrived from 515.1 to 536.1 ps and from
292.5 to 328.9 ps, within 30 ps of their mean at both corners. The top aligns its
register tree to the partitions' port registers at the slow corner only, so at the
fast corner the block's port registers come about 10 ps after the partitions'.
The typical corner was not measured by the project's check. In the make signoff
of bd322c8 (run 49), and again in that of de6b1c0 (run 54), the clock pins arrived from 279.1 to 297.5 ps slow and 172.8 to
187.3 ps fast, the partitions' port registers from 510.9 to 529.5 ps and 301.8 to
316.3 ps, and the block's port registers at a mean of 544.3 and 329.2 ps, each
within its tolerance. In the make signoff of d991f17 (run 60), whose top repairs
against the partition's budget views from global route on, the clock pins arrived
from 286.0 to 309.5 ps slow and 177.7 to 196.4 ps fast, the partitions' port
registers from 517.9 to 541.7 ps and 306.7 to 325.5 ps, and the block's port
registers at a mean of 544.3 and 329.1 ps, each within its tolerance; bank 0's
clock pin, 3.5 ps inside its tolerance at the slow corner, is the closest.

Partition port budgets
----------------------

Every partition port has the budgets of the integration notes, section Port
budgets: 355 ps of the 709 ps period on each side in ``func``, 3.0 ns in
``shift``, and 0 for hold, counted from the mean arrival of ``core_clk`` at the
partition's port registers. The top's flow repairs against them, not against the
partition's own timing, from global route on: the partition enters those stages as
its budget views, its timing view of each corner with every port's arcs moved by
the partition's own slack against the budget at that port (setup and hold checks
of inputs raised by their setup and hold slack, late clock-to-output raised by the
setup slack, early clock-to-output lowered by the hold slack). A top that closes
against these views leaves the partition's slack unused, so each side meets its
half at every corner. Placement and the clock tree stay on the partition's own
views, whose arrivals the tree is aligned to.

Sizes and margins
=================

Partition area
--------------

Utilization is the area of every instance, cells and macros, over the core area,
as the floorplan step of the flow counts it. The figures below come from the
synthesis of the partition at ``WAYS`` = 8 (19,254 instances with the 12
macros, partition trial record). Scan flops are swapped in after the floorplan,
so every flop is counted at the size of its scan flop, 0.0729 um2 larger.

.. list-table:: Partition area (synthesized)
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, as synthesized
     - 19,242
     - 2,354
   * - Flops at scan size, 0.0729 um2 more each
     - 1,743
     - 127
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 8
     - 2,247
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 4
     - 5,618
   * - Total
     -
     - 10,347
   * - Core area at 62% utilization
     -
     - 16,688

The core height is set by the flowlet stack, four SRAMs of 33.6 um (134.4 um)
with their halos and the gaps between them, at 139.32 um. The width follows from
the area, 16,688 / 139.32 = 119.78 um, rounded up to 119.88 um on the 1.08 um
grid. With a margin of 0.54 um on each side the partition is 120.96 x 140.40 um,
at 62% utilization.

The partition has about 19,000 cells against the 32,000 that the plan estimated,
with ``WAYS`` already at its upper limit of 8. The average cell is 0.122 um2,
close to the 0.12 um2 that the plan assumed, so the estimate erred in the count.
The standard cells fill about 28% of the core outside the macros, which leaves
room for hold buffers and repair. After repair the placed partition holds 25,538
cells at 66.1% utilization (partition trial record).

Partition pins
--------------

The partition has 375 pins, all on its 120.96 um north edge. On M5, with a
48 nm pitch, the edge has 2,520 tracks, so pins take about 15% of them.

Die outline
-----------

The height holds the 50 um strip, two partitions, the 12 um middle channel and
8 um at the south edge, rounded up to the 0.27 um row. The width is 1.8 times the
height, rounded up to the 0.432 um grid. The two rows of partitions with their
12 um channels are centered, which leaves about 56 um at each side for top logic.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Height: strip of 50, 2 partitions of 140.40, middle channel of 12, 8 at
       the south edge
     - 351.000 um
   * - Width: 1.8 times the height
     - 632.016 um
   * - Area
     - 0.2218 mm2
   * - Aspect ratio
     - 1.80 : 1
   * - Partitions and channels of a row: 4 of 120.96, 3 of 12
     - 519.84 um
   * - Top logic at each side
     - 56.1 um

The plan assumed partitions of 32,000 cells, about 140 um wide, so that four
partitions and their channels filled a 610 um wide die. The partition as
synthesized has about 19,000 cells and is 120.96 um wide at 62% utilization, and
a die only as wide as the partitions (533.952 um, 1.57:1) left the top too
little room: its global routes overflowed in the strip and in the middle
channel (top-level route record). The strip was planned at about 40 um. At 40 um
and 1.8:1 the global route still overflowed by about 14,000 tracks, and at 50 um
by about 3,800 (runs 24 and 26 of that record). The outline above keeps the 62%
partition and the required aspect ratio, and gives the difference to the top.
Below the strip, the sides hold no logic, since a queue placed there drew its
stage's registers to the end of the middle channel.

Synthesis of the top gives 59,326 cells with the eight partitions (commit
b592d07), 19,655 of them registers, above the 50,000 that the plan's budgets for
the top carry.

The north edge carries 819 pins, about 7% of its M5 tracks. The south row's bank
buses, about 240 wires per bank, cross the north row on M7 and take about 13% of
the vertical tracks above each north-row partition (estimate).

IR drop
-------

The limit is 3% of the supply per rail. Each level is analyzed on its own, the
partition from its supply pins and the top from the bumps to the partition pins,
so a cell inside a partition sees the sum of the two drops. The limit is
therefore shared, 0.7% in the partition and 2.3% in the top. The top gets the
larger share because it carries the current of all eight partitions from the
bumps through M9, M8 and M7, while a partition spreads only its own current over
its 121 x 140 um from straps fed across its whole area. At 0.7 V the shares are
4.9 mV and 16.1 mV.

The analysis assumes:

* Power enters from a micro-bump array with each rail on a 40 um square grid, the
  two rails offset by half a pitch, one at each crossing of the rail's M8 and M9
  straps: 120 bumps on each rail whose 16 um pad lies wholly on the die.
* The analysis is fed on the bump pad shapes only. A pad is taken as 16 um
  square, and each bump feeds its rail at the crossing and at points 4 and 8 um
  from it along both straps (``make top-bumps`` writes them for sign-off).
* M8 and M9 have the extraction rules' resistance.
* SRAM power is the power that each macro's Liberty gives at the workload, plus
  an addition that brings it to at least the figure that the requirements assume
  at full activity, 4 mW per ``fakeregfile_128x64`` and 6 mW per
  ``fakeram_256x128``. The ``fakeregfile_128x64`` draws 7.7 mW at the workload,
  above its 4 mW, and gets no addition; the ``fakeram_256x128`` draws 3.92 mW and
  gets 2.1 mW, 6.0 mW in all. The eight 128x64 and four 256x128 of a partition
  then draw 85.8 mW, against the 56 mW that the requirements' figures give.
  Logic power comes from the activity of the workload run.

On the layout of release 1.1 (d991f17) the partition draws 92.1 mW, about
132 mA on each rail, of which 85.8 mW is SRAM power; the eight partitions draw
737 mW and the top's own cells about 30 mW (sign-off power and drop on that
layout, run 63 of the top-level sign-off record). The SRAM power alone is about
3.1 W/mm2 over the die, and about 8 mA per bump at 0.7 V (estimate). Each
partition's 132 mA enters its 32 M6 straps per rail from the top's M7, which
crosses them every 5.4 um with eight V6 cuts a crossing; M8 and M9 carry the
whole block's 1.1 A per rail from the 120 bumps of each rail.

With that current the drop of release 1.1's layout is 0.313% in the partition, and 2.11% on VDD
(14.8 mV, at ``u_bank7``) and 2.10% on VSS (14.7 mV, at ``u_bank5``) at the top, against 2.3%: 0.19
points of margin, and 2.42% at most for a cell inside a partition against the 3% (run 63 of the
top-level sign-off record; the make signoffs of release 1.2 on the same layouts and of releases 1.3 and 1.4 on ECOs of them, runs 69, 75 and 78, read the same). With one layer's and its cuts' resistance taken to a thousandth in turn,
the top's VDD drop fell to 1.75% without M9, 1.60% without M8, 1.41% without M7 and 0.81% without M6
and the partition pins, so the partitions' straps and the M7 mesh that joins them carry most of it.

Latency budget
--------------

The lookup pipeline has 15 registers, edges 0 to 14, which give a latency of 14
cycles. A lookup without contention waits at most one launch-free edge, which
gives 15, the figure that the latency run measured. The limit is 16. The plan had
13 registers, and closure added two, the hash register (edge 1) and the landing
register (edge 12), so one more stage is allowed. A stage added between the SRAM
address latch (edge 7) and the decide (edge 9) would leave a third write
unreadable, which the forwarding would then have to cover as well.

Throughput
----------

The sustained throughput must be at least 3.6 lookups per cycle on uniformly
hashed flows. Four lanes per cycle spread over eight banks give each bank 0.5
lookups per edge on average. A bank issues one operation per edge, less its
launch-free edges. Without table writes it loses only the reserved edge (1 in
256), and with table writes at their highest rate it keeps 3 edges in 4. Either
way it runs at most two thirds loaded. The 8-deep queues absorb the beats that
send several lanes to one bank, so the head beat of the ingress buffer rarely
waits for queue room. Result credit (16 per bank) and the reorder record (32
beats) cover the 11 edges from queue write to result FIFO read, so neither limits
the rate. Bank 0's reads take issue edges at which its queue is empty. Only a
read that has waited through 16 edges with the queue occupied takes an edge from
lookups, so reads take at most one edge in 17 from bank 0's lookups, and only
under a load that keeps bank 0's queue from emptying.

Port delays
-----------

Port delays count from the mean arrival of ``core_clk`` at the port registers,
not from the edge at the ``clk`` pin. A result output then has
709 - 21 - 320 = 368 ps for clock to output, the output buffer and the wire to
the pin, whatever the insertion delay. A request input has 709 - 21 - 285 =
403 ps from the pin to its port register, and an event input 298 ps. Input hold
is checked against the same mean, so the port registers must arrive close
together. The mean is taken over the block's own registers, with the partitions
read as their timing views, and flat timing across both levels counts from the
same reference register, since the partitions' registers would otherwise pull
the mean toward their own arrival.

The ingress pipeline, which drives the requests and takes the results, must clock
its own port registers at the same time as this block's. The target given to
chip integration is therefore the arrival of ``core_clk`` at the port registers,
given with its tolerance under Clock arrival targets. The plan had 300 ps, which
a trunk to eight partitions across a 632 um die does not reach inside the
insertion limit; the routed figure replaces it.

Input hold is timed from the reference register's early arrival to the port
register's late one, and the timer gives no reconvergence credit between the two,
so the 5% derates on about 500 ps of clock path cost about 50 ps at the slow corner
and 30 ps at the fast one. Every input therefore needs some hold padding even
with its port register exactly at the mean.
