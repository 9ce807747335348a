=========================
Dory-ECMP design review
=========================

The findings below came from reviews of the plan by reviewers who had no part in
it and were given only the requirements and the plan. Each finding shows a case
that fails, worked through the plan step by step. Rows 1 to 10 are from the
first review and rows 11 to 15 from a second one. Every fix is part of the
Dory-ECMP specification.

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
       Closure may add at most three stages.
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
     - The pipeline is numbered by loading edge, with the read at edge 6, the
       write at edge 8 and two bypass registers. A stage added between them adds a
       bypass register. The SRAM model returns X when a read meets a write to the
       same row.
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
     - first synthesis cell counts of both levels, in the table of runs
   * - 11
     - Buckets could keep a down next hop for good. With X in all of word 0 of a
       group and Y in its other words, X and Y fail together and the pass leaves
       the group unresolved. When Y recovers and is removed, no pass starts, and
       word 0 returns X although Y is live. An AHB write of a word of X while X
       is listed had the same effect.
     - high
     - While the down list is not empty, every removal and every AHB bucket
       write starts a pass or extends the running one, as an event does.
     - rebalance
   * - 12
     - The scrubber read and cleared sets outside the lookup pipeline. It could
       clear a way that a new flow had just taken, on the old time it read, and
       a lookup could read a row in the edge at which the scrubber cleared
       several of its ways, which forwarding does not cover.
     - high
     - Scrubs go through the lookup pipeline in idle slots, with the same
       forwarding. A scrub clears at most one way per visit, and that clear
       enters the bypass registers like a lookup's write.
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

.. note::

   The "Covered by" column names runs of the top-level testbench by their
   plusargs names (workload, contention, same_set, down_moves, rebalance,
   resets_core, resets_fabric, resets_both, ahb_regs and latency). Entries that
   start with "sign-off" or name the table of runs are checks of the flow, not
   runs of the testbench.
