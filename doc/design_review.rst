=========================
Dory-ECMP design review
=========================

Rows 1 to 15 came from two independent reviews of the plan, which were given
only the requirements and the plan. Each of them shows a case that fails, worked
through the plan step by step. Rows 1 to 10 are from the first review and rows
11 to 15 from the second. Rows 16 and 17 were found once the RTL had been
synthesized, placed and simulated, row 16 from the partition's synthesis and the
top's floorplan and row 17 by the resets_fabric run. Every fix is part of the
Dory-ECMP specification, except for row 16, which is open.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Bank room was checked when a beat was offered, before its banks were
       known, since ``req_ready`` must settle before the CRC of that beat. Room
       had to be held for two or three beats of unknown banks, so every second
       beat was refused (about 2 lookups per cycle).
     - high
     - ``req_ready`` comes from a register and the room of a four-beat ingress
       buffer. Bank room, result credit and a reorder slot are checked when the
       head beat moves into the bank queues.
     - workload (``lookups_per_cycle`` at least 3.6), contention
   * - 2
     - A table write waited for an edge with no lookup. Under load only the
       reserved edge in 256 was free, so a rewrite could land 259 edges after its
       decision, and a lookup queued behind eight word writes returned at
       edge 20.
     - high
     - A granted table write takes the next issue edge in every bank. At most one
       table write, and at most one launch-free edge, in any four issue edges.
       Closure may add at most three stages. It added two, the hash register
       and the landing register, and the latency run measures 15 cycles.
     - latency, with table writes and reserved edges in progress, and
       rebalance, for the rewrite latency under load
   * - 3
     - Forwarding matched by set and flow. When a flow evicted the way of a
       second flow to the same set one cycle before that flow read, the second
       flow hit its own stale entry and overwrote the first. Two misses could
       also take the same invalid way.
     - high
     - Forwarding is matched by set only. The forwarded way replaces that way's
       read data whatever flow it holds, and the check stage ranks every way.
     - same_set
   * - 4
     - The edges of the SRAM read and write were not fixed. Taken as a read at
       the start of cycle 6 and a write at the end of cycle 8, three earlier
       writes were unreadable and only two forwarded, so A, B, C, A installed A
       twice.
     - high
     - The pipeline is numbered by loading edge, with the read latched one edge
       after the partition input register and the write two edges after the
       read. Both unreadable writes are forwarded, from one bypass register and
       two per-way select groups one slot apart. A stage added between the read
       and the write leaves one more write to forward. The SRAM model returns X
       when a read meets a write to the same row.
     - same_set
   * - 5
     - A flow pinned to a down next hop was re-pinned to its bucket, which still
       held the down next hop until the pass reached its group (about 1,900
       cycles at full rate, far longer under load).
     - high
     - The check stage marks the buckets of the word that hold a down next hop.
       A lookup on a down bucket takes the first following live bucket of the
       word, and the rebalancer rewrites the bucket to the same value.
     - down_moves
   * - 6
     - A reset of one domain cleared both sides of the bridge. A core reset
       during a waiting AHB write returned OKAY with the write lost, and the core
       reset drove ``hclk`` flops without a synchronizer.
     - high
     - Each reset is synchronized into both domains. A core reset does not reset
       the AHB slave, which ends a waiting access with ERROR. The core side takes
       a request only after it has seen the request low since its reset ended.
     - resets_core, resets_fabric and resets_both, and the sign-off crossing
       check
   * - 7
     - Reading the down list cleared it and every copy. A flow pinned to a down
       next hop inside its gap kept it, and a running pass went on with an empty
       list.
     - high
     - Reads never change the list. An entry is removed only by an explicit
       write, which restores no bucket.
     - down_moves, rebalance
   * - 8
     - A core reset alone cleared the down list while the bucket SRAMs kept down
       next hops, and events during reset and bank initialization were dropped
       without a trace.
     - medium
     - Events are taken from the first cycle after the core reset is released.
       Copy writes and passes wait for every bank's ``stat_init_done``. A sticky
       status bit records every core reset, and with it every event that the
       reset dropped.
     - resets_core, ahb_regs
   * - 9
     - IR drop. 448 mW of SRAM power alone (2.2 W/mm2) on ASAP7's thin M9, with
       bumps 60 um apart, gave about 2.5% at the top, over its 2% share.
     - high
     - Bumps of each rail on a 40 um grid, with the analysis fed on the pad shapes
       only. The limit is shared as 0.7% in the partition and 2.3% in the top.
       M8 and M9 get the extraction rules' resistance.
     - sign-off IR check at both levels, with the workload's activity
   * - 10
     - The top's storage alone is about 13,400 flops, so it will exceed its
       34,000-cell estimate (expected 45,000 to 50,000), while the outline had
       8 um of height to spare.
     - medium
     - The top's budgets carry 50,000 cells, and the outline is fixed only after
       both levels have been synthesized.
     - synthesis cell counts of both levels, in the partition's trial record
       and the top-level trial placement record (runs 9 and 10)
   * - 11
     - Buckets could keep a down next hop for good. With X in all of word 0 of a
       group and Y in its other words, X and Y fail together and the pass leaves
       the group unresolved. When Y recovers and is removed, no pass starts, and
       word 0 returns X although Y is live. An AHB write of a word of X while X
       is listed had the same effect.
     - high
     - Every accepted removal, and every AHB bucket write while the down list
       is not empty, starts a pass or extends the running one, as an event
       does.
     - rebalance
   * - 12
     - The scrubber read and cleared sets outside the lookup pipeline. It could
       clear a way that a new flow had just taken, on the old time it read, and
       a lookup could read a row in the edge at which the scrubber cleared
       several of its ways, which forwarding does not cover.
     - high
     - Scrubs go through the lookup pipeline in idle slots, with the same
       forwarding. A scrub clears at most one way per visit, and that clear
       enters the bypass register like a lookup's write.
     - same_set, for the scrub slots between lookups to one set. The clear
       itself needs 2^18 ticks (about 268 million cycles) and no run reaches it.
   * - 13
     - Port delays had no stated clock reference. Counted from the ``clk`` pin, a
       result output had 368 ps for insertion, clock to output and the buffer,
       so 500 ps of insertion failed by 132 ps, and input hold needed most of the
       insertion delay. The ingress pipeline was given no arrival to match.
     - high
     - Port delays count from the mean arrival of ``core_clk`` at the port
       registers. Integration is given the arrival target, planned at 300 ps
       after ``clk`` with every port register within 30 ps of the mean.
     - sign-off port-register arrival check and flat timing across both levels
   * - 14
     - A repeated event was lost when it met a removal of the same next hop. The
       event found the next hop listed and added nothing, then the removal
       deleted it, leaving it down but unlisted with no status bit set.
     - high
     - Each entry has an event flag, set by every event for its next hop and
       cleared when software reads the entry. A removal while the flag is set is
       refused and sets ``CORE_STATUS.remove_refused``.
     - rebalance
   * - 15
     - A rewrite could land seven cycles after its decision (limit five). The
       arbiter granted an AHB write at edge 0, the rebalancer decided at edge 1,
       got its grant at edge 4, and the write landed at edge 8.
     - high
     - The rebalancer decides a rewrite only at the edge at which the arbiter
       grants it, and down-list copy writes and rebalancer writes rank ahead of
       AHB writes. A rewrite lands 4 cycles after its decision.
     - rebalance, ``rewrite_latency_cycles`` under load with AHB writes
   * - 16
     - The plan's outline of 610 x 340 um (1.8:1) assumed partitions of 32,000
       cells, about 140 um wide at 62% utilization. The partition synthesizes to
       about 19,000 cells with ``WAYS`` at its upper limit of 8, so at 62% it is
       120.96 x 140.40 um and the die comes out at 533.952 x 341.010 um
       (1.57:1). The planned outline and 62% partition utilization cannot both
       hold with the partition as synthesized.
     - medium
     - Resolved at RTL freeze: the partition stays at 62%, and the die is
       widened to 1.8:1 (632.016 x 351.000 um, with a 50 um strip), which
       leaves about 56 um at each side for top logic. The top needed that room:
       as wide as the partitions and with a 40 um strip, its global route
       overflowed in the strip.
     - the partition's synthesis count and the top-level trial placement
       (runs 9 and 10)
   * - 17
     - After the landing stage was added, bank 0 could hold nine reads in
       flight, the rebalancer's eight and one ``BUCKET_READ`` beside them. The
       eight-entry queue that records the owner of each read overflowed, and a
       bucket read after a fabric reset hung.
     - high
     - The owner queue holds 16 entries.
     - resets_fabric

.. note::

   The "Covered by" column names runs of the top-level testbench by their
   plusargs names (workload, contention, same_set, down_moves, rebalance,
   resets_core, resets_fabric, resets_both, ahb_regs and latency). Entries that
   start with "sign-off" or name a synthesis or placement record are checks of
   the flow, not runs of the testbench.
