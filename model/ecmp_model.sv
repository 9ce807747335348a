package ecmp_model;

  import ecmp_pkg::*;

  localparam logic [31:0] POLY_IEEE = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_CASTAGNOLI = 32'h1EDC_6F41;
  localparam longint OPEN = 64'h3fff_ffff_ffff_ffff;
  localparam int WORDS = GROUPS * BUCKETS_PER_GROUP / BUCKETS_PER_WORD;
  localparam int WORDS_PER_GROUP = BUCKETS_PER_GROUP / BUCKETS_PER_WORD;

  // hashing
  function automatic logic [31:0] crc32(logic [KEY_W-1:0] key, logic [31:0] poly);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = key[i] ^ crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  typedef struct packed {
    logic [2:0] bank;
    logic [SET_W-1:0] set;
    logic [BUCKET_W-1:0] bucket;
    logic [SIG_W-1:0] sig;
  } hash_t;

  function automatic hash_t hash(logic [KEY_W-1:0] key);
    hash_t h;
    logic [31:0] ieee;
    logic [31:0] castagnoli;
    ieee = crc32(key, POLY_IEEE);
    castagnoli = crc32(key, POLY_CASTAGNOLI);
    h.bank = ieee[2:0];
    h.set = ieee[9:3];
    h.bucket = ieee[15:10];
    h.sig = castagnoli[19:0];
    return h;
  endfunction

  function automatic logic [WORD_ADDR_W-1:0] word_address(logic [GROUP_W-1:0] group, logic [BUCKET_W-1:0] bucket);
    return {group, bucket[5:3]};
  endfunction

  function automatic logic [NEXT_HOP_W-1:0] bucket_of(logic [WORD_W-1:0] word, int j);
    return word[NEXT_HOP_W*j +: NEXT_HOP_W];
  endfunction

  // down list as seen by the banks
  typedef logic [DOWN_ENTRIES-1:0][16:0] down_set_t;

  typedef struct {
    logic [WORD_W-1:0] value;
    longint lo;
    longint hi;
  } word_version_t;

  typedef struct {
    down_set_t value;
    longint lo;
    longint hi;
  } down_version_t;

  typedef struct {
    bit valid;
    logic [SIG_W-1:0] sig;
    logic [GROUP_W-1:0] group;
    logic [NEXT_HOP_W-1:0] next_hop;
    longint seen_lo;
    longint seen_hi;
  } flow_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    logic [GROUP_W-1:0] group;
    longint read_lo;
    longint read_hi;
    longint time_lo;
    longint time_hi;
  } lookup_t;

  typedef struct {
    logic [NEXT_HOP_W-1:0] next_hop;
    bit moved;
    bit new_flow;
  } outcome_t;

  typedef struct {
    bit valid;
    logic [NEXT_HOP_W-1:0] next_hop;
    bit flag;
    bit dirty;
  } down_entry_t;

  class word_history;
    word_version_t versions[$];

    function void set(logic [WORD_W-1:0] value, longint lo, longint hi);
      word_version_t v;
      v.value = value;
      v.lo = lo;
      v.hi = hi;
      versions.push_back(v);
      while (versions.size() > 12)
        void'(versions.pop_front());
    endfunction

    function logic [WORD_W-1:0] last();
      return versions[versions.size() - 1].value;
    endfunction

    function bit pending();
      return versions.size() > 1 && versions[versions.size() - 1].hi == OPEN;
    endfunction

    // the newest value that no open rewrite can still replace
    function logic [WORD_W-1:0] settled();
      for (int k = versions.size() - 1; k >= 0; k--)
        if (versions[k].hi != OPEN)
          return versions[k].value;
      return versions[0].value;
    endfunction

    // a version is possible when it can be the current one at some instant of the window
    function void possible(longint read_lo, longint read_hi, ref logic [WORD_W-1:0] values[$]);
      for (int k = 0; k < versions.size(); k++) begin
        bit later_landed;
        later_landed = 0;
        for (int n = k + 1; n < versions.size(); n++)
          if (versions[n].hi < read_lo)
            later_landed = 1;
        if (versions[k].lo <= read_hi && !later_landed)
          values.push_back(versions[k].value);
      end
    endfunction

    function void close(longint now);
      foreach (versions[k])
        if (versions[k].hi > now)
          versions[k].hi = now;
    endfunction

    // settle on a value read back from bank 0
    function void adopt(logic [WORD_W-1:0] value, longint now);
      versions.delete();
      set(value, now, now);
    endfunction
  endclass

  class ecmp_model;
    word_history words[WORDS];
    bit word_known[WORDS];
    bit word_unsettled[WORDS];
    down_version_t down_versions[$];
    flow_t flows[BANKS][SETS][WAYS];
    logic [GAP_W-1:0] gap[GROUPS];

    down_entry_t list[DOWN_ENTRIES];
    bit down_overflow;
    bit remove_refused;
    bit group_unresolved;
    logic [GROUP_W-1:0] unresolved_group;

    // a list change lands in every copy within 16 cycles of its event when no other table
    // write is pending; tests that keep writes pending widen it
    longint copy_bound = 17;
    bit banks_ready;
    int errors;
    int checked;
    int ambiguous_time;

    function new();
      foreach (words[w]) begin
        words[w] = new();
        words[w].set('0, 0, 0);
      end
      reset_core(0);
    endfunction

    // core reset: banks, down list, gaps and counters; bucket SRAMs keep their contents
    function void reset_core(longint now);
      down_version_t v;
      foreach (flows[b, s, w])
        flows[b][s][w] = '{valid: 0, sig: 0, group: 0, next_hop: 0, seen_lo: 0, seen_hi: 0};
      foreach (gap[g])
        gap[g] = '1;
      foreach (list[i])
        list[i] = '{valid: 0, next_hop: 0, flag: 0, dirty: 0};
      down_overflow = 0;
      remove_refused = 0;
      group_unresolved = 0;
      unresolved_group = 0;
      banks_ready = 0;
      down_versions.delete();
      v.value = '0;
      v.lo = now;
      v.hi = now;
      down_versions.push_back(v);
    endfunction

    function void core_ready(longint now);
      banks_ready = 1;
      foreach (down_versions[k])
        if (down_versions[k].hi == OPEN)
          down_versions[k].hi = now + copy_bound;
    endfunction

    function down_set_t list_set();
      down_set_t s;
      foreach (list[i])
        s[i] = {list[i].valid, list[i].next_hop};
      return s;
    endfunction

    function int valid_entries();
      int n;
      n = 0;
      foreach (list[i])
        n += list[i].valid;
      return n;
    endfunction

    function bit list_has(logic [NEXT_HOP_W-1:0] hop);
      foreach (list[i])
        if (list[i].valid && list[i].next_hop == hop)
          return 1;
      return 0;
    endfunction

    // the banks take a list change within copy_bound cycles once initialized
    function void push_down_version(longint now);
      down_version_t v;
      v.value = list_set();
      v.lo = now;
      v.hi = banks_ready ? now + copy_bound : OPEN;
      down_versions.push_back(v);
      while (down_versions.size() > 16)
        void'(down_versions.pop_front());
    endfunction

    function void close_down_versions(longint now);
      foreach (down_versions[k])
        if (down_versions[k].hi > now)
          down_versions[k].hi = now;
    endfunction

    function void possible_down(longint read_lo, longint read_hi, ref down_set_t values[$]);
      for (int k = 0; k < down_versions.size(); k++) begin
        bit later_landed;
        later_landed = 0;
        for (int n = k + 1; n < down_versions.size(); n++)
          if (down_versions[n].hi < read_lo)
            later_landed = 1;
        if (down_versions[k].lo <= read_hi && !later_landed)
          values.push_back(down_versions[k].value);
      end
    endfunction

    function bit is_down(down_set_t down, logic [NEXT_HOP_W-1:0] next_hop);
      for (int i = 0; i < DOWN_ENTRIES; i++)
        if (down[i][16] && down[i][15:0] == next_hop)
          return 1;
      return 0;
    endfunction

    // lookup rule: a down bucket takes the first live bucket after it in ring order
    function logic [NEXT_HOP_W-1:0] effective_next_hop(logic [WORD_W-1:0] word, int b, down_set_t down);
      logic [NEXT_HOP_W-1:0] hop;
      hop = bucket_of(word, b);
      if (!is_down(down, hop))
        return hop;
      for (int k = 1; k < BUCKETS_PER_WORD; k++)
        if (!is_down(down, bucket_of(word, (b + k) % BUCKETS_PER_WORD)))
          return bucket_of(word, (b + k) % BUCKETS_PER_WORD);
      return hop;
    endfunction

    // bucket table
    function void load_word(logic [WORD_ADDR_W-1:0] address, logic [WORD_W-1:0] value, longint lo, longint hi);
      word_known[address] = 1;
      words[address].set(value, lo, hi);
      if (valid_entries() != 0)
        rebalance(lo);
    endfunction

    function logic [WORD_W-1:0] word_now(logic [WORD_ADDR_W-1:0] address);
      return words[address].last();
    endfunction

    function bit word_pending(logic [WORD_ADDR_W-1:0] address);
      return words[address].pending();
    endfunction

    // every open rewrite has landed once a pass is seen to have ended
    function void pass_done(longint now);
      foreach (words[w])
        words[w].close(now);
      close_down_versions(now);
    endfunction

    // rebalancer: the table that a finished pass leaves, for the loaded groups
    function void rebalance(longint now);
      for (int g = 0; g < GROUPS; g++) begin
        logic [WORD_W-1:0] latest[WORDS_PER_GROUP];
        logic [WORD_W-1:0] base[WORDS_PER_GROUP];
        logic [WORD_W-1:0] staged[WORDS_PER_GROUP];
        logic [WORD_W-1:0] direct[WORDS_PER_GROUP];
        bit loaded;
        loaded = 1;
        for (int w = 0; w < WORDS_PER_GROUP; w++) begin
          loaded &= word_known[g * WORDS_PER_GROUP + w];
          latest[w] = words[g * WORDS_PER_GROUP + w].last();
          base[w] = words[g * WORDS_PER_GROUP + w].settled();
        end
        if (!loaded)
          continue;
        rewrite_group(g, latest, staged);
        rewrite_group(g, base, direct);
        // a pass that reached the group before an earlier change and one that reached it after
        // leave different dead words; both are allowed and the word is read back at the end
        for (int w = 0; w < WORDS_PER_GROUP; w++) begin
          if (direct[w] != staged[w]) begin
            word_unsettled[g * WORDS_PER_GROUP + w] = 1;
            if (direct[w] != latest[w])
              words[g * WORDS_PER_GROUP + w].set(direct[w], now, OPEN);
          end
          if (staged[w] != latest[w] || direct[w] != staged[w])
            words[g * WORDS_PER_GROUP + w].set(staged[w], now, OPEN);
        end
      end
    endfunction

    function void rewrite_group(int g, logic [WORD_W-1:0] old_words[WORDS_PER_GROUP],
                                output logic [WORD_W-1:0] new_words[WORDS_PER_GROUP]);
      down_set_t down;
      bit any_live;
      bit any_down;
      down = list_set();
      any_live = 0;
      any_down = 0;
      for (int w = 0; w < WORDS_PER_GROUP; w++)
        for (int j = 0; j < BUCKETS_PER_WORD; j++) begin
          if (!is_down(down, bucket_of(old_words[w], j)))
            any_live = 1;
          else
            any_down = 1;
        end
      new_words = old_words;
      if (!any_live) begin
        if (any_down) begin
          group_unresolved = 1;
          unresolved_group = g[GROUP_W-1:0];
        end
        return;
      end
      for (int w = 0; w < WORDS_PER_GROUP; w++) begin
        bit word_live;
        word_live = 0;
        for (int j = 0; j < BUCKETS_PER_WORD; j++)
          if (!is_down(down, bucket_of(old_words[w], j)))
            word_live = 1;
        if (word_live) begin
          for (int j = 0; j < BUCKETS_PER_WORD; j++)
            new_words[w][NEXT_HOP_W*j +: NEXT_HOP_W] = effective_next_hop(old_words[w], j, down);
        end
        else begin
          logic [NEXT_HOP_W-1:0] fill;
          bit found;
          found = 0;
          fill = '0;
          for (int k = 1; k < WORDS_PER_GROUP && !found; k++)
            for (int j = 0; j < BUCKETS_PER_WORD && !found; j++)
              if (!is_down(down, bucket_of(old_words[(w + k) % WORDS_PER_GROUP], j))) begin
                fill = bucket_of(old_words[(w + k) % WORDS_PER_GROUP], j);
                found = 1;
              end
          new_words[w] = {BUCKETS_PER_WORD{fill}};
        end
      end
    endfunction

    // down list
    function void event_down(logic [NEXT_HOP_W-1:0] hop, longint now);
      int free;
      free = -1;
      foreach (list[i])
        if (list[i].valid && list[i].next_hop == hop) begin
          list[i].flag = 1;
          return;
        end
      for (int i = DOWN_ENTRIES - 1; i >= 0; i--)
        if (!list[i].valid)
          free = i;
      if (free < 0) begin
        down_overflow = 1;
        return;
      end
      list[free] = '{valid: 1, next_hop: hop, flag: 1, dirty: 1};
      push_down_version(now);
      rebalance(now);
    endfunction

    function void remove_down(logic [NEXT_HOP_W-1:0] hop, longint now);
      foreach (list[i])
        if (list[i].valid && list[i].next_hop == hop) begin
          if (list[i].flag) begin
            remove_refused = 1;
            return;
          end
          list[i].valid = 0;
          list[i].next_hop = '0;
          push_down_version(now);
          if (valid_entries() != 0)
            rebalance(now);
          return;
        end
    endfunction

    function logic [31:0] read_entry(int i);
      logic [31:0] value;
      value = {14'd0, list[i].flag, list[i].valid, list[i].next_hop};
      list[i].flag = 0;
      return value;
    endfunction

    function logic [31:0] core_status_flags();
      return {29'd0, group_unresolved, remove_refused, down_overflow};
    endfunction

    function void clear_core_status(logic [2:0] mask);
      if (mask[0])
        down_overflow = 0;
      if (mask[1])
        remove_refused = 0;
      if (mask[2])
        group_unresolved = 0;
    endfunction

    // a ring of ages ordered from the oldest; several ways stay possible only near a tick
    function void victims(int bank, int set, ref int candidates[$]);
      for (int w = 0; w < WAYS; w++)
        if (!flows[bank][set][w].valid) begin
          candidates.push_back(w);
          return;
        end
      for (int w = 0; w < WAYS; w++) begin
        bit can_win;
        can_win = 1;
        for (int v = 0; v < WAYS; v++) begin
          if (v == w)
            continue;
          if (v < w) begin
            if (!(flows[bank][set][w].seen_lo < flows[bank][set][v].seen_hi))
              can_win = 0;
          end
          else begin
            if (!(flows[bank][set][w].seen_lo <= flows[bank][set][v].seen_hi))
              can_win = 0;
          end
        end
        if (can_win)
          candidates.push_back(w);
      end
    endfunction

    function string show(outcome_t o);
      return $sformatf("next hop %04h moved %0d new %0d", o.next_hop, o.moved, o.new_flow);
    endfunction

    // one lookup against the observed result; returns 1 when it matches an allowed outcome
    function bit lookup(lookup_t request, outcome_t seen, output string report);
      hash_t h;
      logic [WORD_ADDR_W-1:0] address;
      logic [WORD_W-1:0] word_options[$];
      down_set_t down_options[$];
      outcome_t allowed[$];
      int hit;
      int b;
      longint age_lo;
      longint age_hi;
      longint gap_ticks;
      bit expired_options[$];
      int victim_options[$];

      h = hash(request.key);
      address = word_address(request.group, h.bucket);
      b = int'(h.bucket[2:0]);
      checked++;
      report = "";

      if (!word_known[address]) begin
        report = $sformatf("lookup of word %03h, which the bench never loaded", address);
        errors++;
        return 0;
      end
      words[address].possible(request.read_lo, request.read_hi, word_options);
      possible_down(request.read_lo, request.read_hi, down_options);

      hit = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (flows[h.bank][h.set][w].valid && flows[h.bank][h.set][w].sig == h.sig
            && flows[h.bank][h.set][w].group == request.group)
          hit = w;

      // the read instant of a queued lookup is known only to a window, so an age next to the
      // gap may fall either way; both outcomes are then allowed and the seen one is kept
      if (hit >= 0) begin
        gap_ticks = gap[request.group];
        age_lo = request.time_lo - flows[h.bank][h.set][hit].seen_hi;
        age_hi = request.time_hi - flows[h.bank][h.set][hit].seen_lo;
        // an age is never negative; the windows of two lookups next to a tick may overlap,
        // and the sign bit is tested because the simulator compared these as unsigned
        if (age_lo[63])
          age_lo = 0;
        if (age_hi[63])
          age_hi = 0;
        if (age_lo > gap_ticks)
          expired_options.push_back(1);
        else if (age_hi <= gap_ticks)
          expired_options.push_back(0);
        else begin
          expired_options.push_back(0);
          expired_options.push_back(1);
          ambiguous_time++;
        end
      end

      foreach (word_options[k])
        foreach (down_options[d]) begin
          logic [NEXT_HOP_W-1:0] e;
          outcome_t o;
          e = effective_next_hop(word_options[k], b, down_options[d]);
          if (hit < 0) begin
            o = '{next_hop: e, moved: 0, new_flow: 1};
            allowed.push_back(o);
          end
          else
            foreach (expired_options[x]) begin
              logic [NEXT_HOP_W-1:0] old;
              old = flows[h.bank][h.set][hit].next_hop;
              if (!expired_options[x] && !is_down(down_options[d], old))
                o = '{next_hop: old, moved: 0, new_flow: 0};
              else
                o = '{next_hop: e, moved: e != old, new_flow: 0};
              allowed.push_back(o);
            end
        end

      foreach (allowed[k])
        if (allowed[k] == seen) begin
          if (hit >= 0) begin
            flows[h.bank][h.set][hit].next_hop = seen.next_hop;
            flows[h.bank][h.set][hit].seen_lo = request.time_lo;
            flows[h.bank][h.set][hit].seen_hi = request.time_hi;
          end
          else begin
            victims(h.bank, h.set, victim_options);
            if (victim_options.size() != 1) begin
              report = $sformatf("victim in bank %0d set %0d depends on a tick (%0d ways possible)",
                                 h.bank, h.set, victim_options.size());
              errors++;
              return 0;
            end
            flows[h.bank][h.set][victim_options[0]] = '{valid: 1, sig: h.sig, group: request.group,
                                                          next_hop: seen.next_hop,
                                                          seen_lo: request.time_lo, seen_hi: request.time_hi};
          end
          return 1;
        end

      report = $sformatf("bank %0d set %0d group %0d word %03h bucket %0d: seen %s, allowed",
                         h.bank, h.set, request.group, address, b, show(seen));
      if (hit >= 0)
        report = {report, $sformatf(" (way %0d holds %04h seen at ticks %0d to %0d, lookup at %0d to %0d, gap %0d)",
                                    hit, flows[h.bank][h.set][hit].next_hop, flows[h.bank][h.set][hit].seen_lo,
                                    flows[h.bank][h.set][hit].seen_hi, request.time_lo, request.time_hi,
                                    gap[request.group])};
      foreach (allowed[k])
        report = {report, " {", show(allowed[k]), "}"};
      errors++;
      return 0;
    endfunction

    // where a flow is held, for directed tests
    function int way_of(logic [KEY_W-1:0] key, logic [GROUP_W-1:0] group);
      hash_t h;
      h = hash(key);
      for (int w = 0; w < WAYS; w++)
        if (flows[h.bank][h.set][w].valid && flows[h.bank][h.set][w].sig == h.sig
            && flows[h.bank][h.set][w].group == group)
          return w;
      return -1;
    endfunction
  endclass

endpackage
