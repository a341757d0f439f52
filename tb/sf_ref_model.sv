// Reference model of the slice, and the agents, home node and snoop network around it
package sf_agents_pkg;

  // xorshift generator, so that a run repeats from its seed on every simulator
  class sf_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  localparam int HOLD_NONE = 0;
  localparam int HOLD_CLEAN = 1;
  localparam int HOLD_BACK_INVALIDATE = 2;

  typedef struct {
    int        id;
    bit [33:0] key;
    bit [5:0]  agents;
    bit [5:0]  waiting;
    longint    latency;
    longint    due;
  } back_invalidation_t;

  typedef struct {
    bit [33:0] key;
    int        agent;
    bit        unique_line;
    longint    due;
    int        after;
  } grant_t;

  // which lines each agent holds, as the home node and caches see them
  class sf_agents;
    bit [11:0] hold[bit [33:0]];
    bit [5:0] requesting[bit [33:0]];
    int open_requests[bit [33:0]];
    back_invalidation_t back_invalidations[$];
    grant_t held_grants[$];
    grant_t fills[$];
    longint fill_delivered[bit [36:0]];
    longint back_invalidation_sent[bit [36:0]];
    int next_back_invalidation;
    int grants;
    int late_fills;
    int silent_drops;
    int back_invalidated;
    int deferred_back_invalidations;

    function new();
      next_back_invalidation = 0;
      grants = 0;
      late_fills = 0;
      silent_drops = 0;
      back_invalidated = 0;
      deferred_back_invalidations = 0;
    endfunction

    function int state(int agent, bit [33:0] key);
      if (!hold.exists(key))
        return HOLD_NONE;
      return int'(hold[key][2 * agent +: 2]);
    endfunction

    function void set_state(int agent, bit [33:0] key, int value);
      bit [11:0] word = hold.exists(key) ? hold[key] : 12'b0;
      word[2 * agent +: 2] = 2'(value);
      if (word == 0)
        hold.delete(key);
      else
        hold[key] = word;
    endfunction

    function bit holds(int agent, bit [33:0] key);
      return state(agent, key) != HOLD_NONE;
    endfunction

    // holders that the filter must list, less those waiting for a back-invalidation
    function bit [5:0] listed_holders(bit [33:0] key);
      bit [5:0] result = 0;
      for (int a = 0; a < 6; a++)
        if (state(a, key) == HOLD_CLEAN)
          result[a] = 1;
      return result;
    endfunction

    function bit back_invalidation_pending(bit [33:0] key);
      foreach (back_invalidations[i])
        if (back_invalidations[i].key == key)
          return 1;
      return 0;
    endfunction

    // back-invalidations of the line that started before a given result
    function bit back_invalidation_before(bit [33:0] key, int after);
      foreach (back_invalidations[i])
        if (back_invalidations[i].key == key && back_invalidations[i].id < after)
          return 1;
      return 0;
    endfunction

    // one request per line, open from its lookup until its fill is delivered
    function void open_line(bit [33:0] key);
      open_requests[key] = open_requests.exists(key) ? open_requests[key] + 1 : 1;
    endfunction

    function void close_line(bit [33:0] key);
      if (!open_requests.exists(key))
        return;
      if (open_requests[key] <= 1)
        open_requests.delete(key);
      else
        open_requests[key] = open_requests[key] - 1;
    endfunction

    function bit line_open(bit [33:0] key);
      return open_requests.exists(key) || back_invalidation_pending(key);
    endfunction

    function bit is_requesting(int agent, bit [33:0] key);
      return requesting.exists(key) && requesting[key][agent];
    endfunction

    function bit fill_on_its_way(int agent, bit [33:0] key);
      foreach (fills[i])
        if (fills[i].key == key && fills[i].agent == agent)
          return 1;
      foreach (held_grants[i])
        if (held_grants[i].key == key && held_grants[i].agent == agent)
          return 1;
      return 0;
    endfunction

    // the snoop network's answer, present if held or asked for at the home node
    function bit present(int agent, bit [33:0] key);
      return holds(agent, key) || is_requesting(agent, key);
    endfunction

    function void read_offered(int agent, bit [33:0] key);
      bit [5:0] mask = requesting.exists(key) ? requesting[key] : 6'b0;
      mask[agent] = 1;
      requesting[key] = mask;
    endfunction

    function void request_over(int agent, bit [33:0] key);
      if (requesting.exists(key)) begin
        bit [5:0] mask = requesting[key];
        mask[agent] = 0;
        if (mask == 0)
          requesting.delete(key);
        else
          requesting[key] = mask;
      end
    endfunction

    function void invalidate_others(int agent, bit [33:0] key);
      for (int a = 0; a < 6; a++)
        if (a != agent && state(a, key) == HOLD_CLEAN)
          set_state(a, key, HOLD_NONE);
    endfunction

    // the fill lands at the agent, and a back-invalidation that waited for it leaves
    function void deliver(grant_t g, longint now);
      request_over(g.agent, g.key);
      close_line(g.key);
      set_state(g.agent, g.key, HOLD_CLEAN);
      fill_delivered[{3'(g.agent), g.key}] = now;
      grants++;
      foreach (back_invalidations[i]) begin
        back_invalidation_t b = back_invalidations[i];
        if (b.key == g.key && b.waiting[g.agent]) begin
          b.waiting[g.agent] = 0;
          if (b.due < now + b.latency)
            b.due = now + b.latency;
          back_invalidations[i] = b;
          set_state(g.agent, g.key, HOLD_BACK_INVALIDATE);
          back_invalidation_sent[{3'(g.agent), g.key}] = now;
        end
      end
    endfunction

    // A read result whose line is being back-invalidated is held until that
    // ends. A later displacement of the line does not hold it again, because
    // its back-invalidation waits for this fill. Any other fill leaves now
    // and lands at fill_due.
    function void read_done(int agent, bit [33:0] key, bit unique_line, bit granted, longint now, longint fill_due);
      grant_t g;
      if (!granted) begin
        request_over(agent, key);
        close_line(key);
        return;
      end
      g.key = key;
      g.agent = agent;
      g.unique_line = unique_line;
      g.due = fill_due;
      g.after = next_back_invalidation;
      if (back_invalidation_pending(key)) begin
        held_grants.push_back(g);
        return;
      end
      if (unique_line)
        invalidate_others(agent, key);
      if (fill_due <= now) begin
        deliver(g, now);
      end else begin
        fills.push_back(g);
        late_fills++;
      end
    endfunction

    function void drop(int agent, bit [33:0] key);
      if (state(agent, key) == HOLD_CLEAN)
        set_state(agent, key, HOLD_NONE);
    endfunction

    function void silent_drop(int agent, bit [33:0] key);
      if (state(agent, key) == HOLD_CLEAN) begin
        set_state(agent, key, HOLD_NONE);
        silent_drops++;
      end
    endfunction

    // A back-invalidation goes to each listed agent at once, except to one
    // whose own fill of the line is still on its way. That one waits for it.
    function void victim(bit [33:0] key, bit [5:0] sharers, longint now, longint due);
      back_invalidation_t b;
      b.id = next_back_invalidation++;
      b.key = key;
      b.agents = sharers;
      b.waiting = 0;
      b.latency = due - now;
      b.due = due;
      for (int a = 0; a < 6; a++) begin
        if (!sharers[a])
          continue;
        if (fill_on_its_way(a, key)) begin
          b.waiting[a] = 1;
          deferred_back_invalidations++;
        end else begin
          if (state(a, key) == HOLD_CLEAN)
            set_state(a, key, HOLD_BACK_INVALIDATE);
          back_invalidation_sent[{3'(a), key}] = now;
        end
      end
      back_invalidations.push_back(b);
    endfunction

    function void tick(longint now);
      back_invalidation_t waiting[$];
      grant_t still_held[$];
      grant_t on_their_way[$];
      if (back_invalidations.size() == 0 && held_grants.size() == 0 && fills.size() == 0)
        return;

      // fills
      foreach (fills[i])
        if (fills[i].due <= now)
          deliver(fills[i], now);
        else
          on_their_way.push_back(fills[i]);
      fills = on_their_way;

      // back-invalidations
      foreach (back_invalidations[i]) begin
        if (back_invalidations[i].waiting == 0 && back_invalidations[i].due <= now) begin
          for (int a = 0; a < 6; a++)
            if (back_invalidations[i].agents[a] && state(a, back_invalidations[i].key) == HOLD_BACK_INVALIDATE)
              set_state(a, back_invalidations[i].key, HOLD_NONE);
          back_invalidated++;
        end else begin
          waiting.push_back(back_invalidations[i]);
        end
      end
      back_invalidations = waiting;

      // results held behind them
      foreach (held_grants[i]) begin
        if (back_invalidation_before(held_grants[i].key, held_grants[i].after)) begin
          still_held.push_back(held_grants[i]);
        end else begin
          if (held_grants[i].unique_line)
            invalidate_others(held_grants[i].agent, held_grants[i].key);
          deliver(held_grants[i], now);
        end
      end
      held_grants = still_held;
    endfunction

    function void flush_line(bit [33:0] key);
      grant_t kept[$];
      hold.delete(key);
      foreach (fills[i]) begin
        if (fills[i].key != key) begin
          kept.push_back(fills[i]);
        end else begin
          request_over(fills[i].agent, key);
          close_line(key);
        end
      end
      fills = kept;
    endfunction

    function void flush_all();
      hold.delete();
      requesting.delete();
      open_requests.delete();
      back_invalidations.delete();
      held_grants.delete();
      fills.delete();
    endfunction

  endclass

  typedef struct {
    bit [47:0] probe;
    longint    sent;
    longint    snapshot_at;
    longint    deliver_at;
    bit        snapped;
    bit        present;
    bit        stale_epoch;
  } network_probe_t;

  // snoop network, answering each probe once and returning one credit per probe
  class sf_network;
    sf_agents agents;
    sf_random random;
    network_probe_t inflight[$];
    longint credit_due[$];
    bit [23:0] recent_answers[$];

    int snapshot_min;
    int snapshot_max;
    int answer_min;
    int answer_max;
    int credit_min;
    int credit_max;
    int bogus_percent;
    bit withhold_credits;
    bit hold_answers;
    bit paused;
    int credits_to_release;
    int junk_left;
    bit [23:0] forged[$];
    int duplicate_gap;
    int follow_gap;
    bit [23:0] duplicate_word;
    longint duplicate_due;
    longint follow_due;
    int duplicates_sent;

    int answered;
    int bogus_sent;
    int credits_returned;
    int present_count;

    function new(sf_agents agents_handle, sf_random random_handle);
      agents = agents_handle;
      random = random_handle;
      snapshot_min = 1;
      snapshot_max = 6;
      answer_min = 2;
      answer_max = 60;
      credit_min = 1;
      credit_max = 20;
      bogus_percent = 0;
      withhold_credits = 0;
      hold_answers = 0;
      paused = 0;
      credits_to_release = 0;
      junk_left = 0;
      forged.delete();
      duplicate_gap = 0;
      follow_gap = 0;
      duplicate_word = 0;
      duplicate_due = -1;
      follow_due = -1;
      duplicates_sent = 0;
      answered = 0;
      bogus_sent = 0;
      credits_returned = 0;
      present_count = 0;
    endfunction

    function void probe_seen(bit [47:0] probe, longint now);
      network_probe_t p;
      p.probe = probe;
      p.sent = now;
      p.snapshot_at = now + random.between(snapshot_min, snapshot_max);
      p.deliver_at = p.snapshot_at + random.between(answer_min, answer_max);
      p.snapped = 0;
      p.present = 0;
      p.stale_epoch = 0;
      inflight.push_back(p);
      if (!withhold_credits)
        credit_due.push_back(now + random.between(credit_min, credit_max));
    endfunction

    // the network's credit state restarts with the slice's
    function void slice_reset();
      credit_due.delete();
      credits_to_release = 0;
      recent_answers.delete();
      forged.delete();
      foreach (inflight[i])
        inflight[i].stale_epoch = 1;
    endfunction

    function void release_answers(longint now, int low, int high);
      hold_answers = 0;
      foreach (inflight[i])
        inflight[i].deliver_at = now + random.between(low, high);
    endfunction

    function void release_credits(int count);
      credits_to_release += count;
    endfunction

    function int outstanding();
      return inflight.size();
    endfunction

    function longint oldest_age(longint now);
      longint age = 0;
      foreach (inflight[i])
        if (!inflight[i].stale_epoch && now - inflight[i].sent > age)
          age = now - inflight[i].sent;
      return age;
    endfunction

    function bit [23:0] answer_word(bit [47:0] probe, bit present);
      bit [23:0] word;
      word[23:20] = probe[47:44];
      word[19:17] = probe[43:41];
      word[16] = present;
      word[15:11] = probe[40:36];
      word[10:0] = probe[22:12];
      return word;
    endfunction

    // one cycle of the network, giving the response and credit to drive
    function void step(longint now, output bit rsp_valid, output bit [23:0] rsp_data, output bit credit);
      int pick = -1;
      rsp_valid = 0;
      rsp_data = 0;
      credit = 0;

      // agents answer from their state when the probe reaches them
      foreach (inflight[i]) begin
        if (!inflight[i].snapped && inflight[i].snapshot_at <= now) begin
          bit [33:0] key = inflight[i].probe[35:2];
          inflight[i].present = agents.present(int'(inflight[i].probe[43:41]), key);
          inflight[i].snapped = 1;
        end
      end
      if (paused)
        return;

      // credits
      if (credits_to_release > 0) begin
        credit = 1;
        credits_to_release--;
      end else if (credit_due.size() > 0 && credit_due[0] <= now) begin
        credit = 1;
        void'(credit_due.pop_front());
      end
      if (credit)
        credits_returned++;

      // responses, oldest due first
      if (!hold_answers) begin
        foreach (inflight[i]) begin
          if (inflight[i].snapped && inflight[i].deliver_at <= now) begin
            pick = i;
            break;
          end
        end
      end
      if (pick >= 0) begin
        rsp_valid = 1;
        rsp_data = answer_word(inflight[pick].probe, inflight[pick].present);
        if (!inflight[pick].stale_epoch) begin
          answered++;
          if (duplicate_gap > 0) begin
            duplicate_word = rsp_data;
            duplicate_due = now + duplicate_gap;
            duplicate_gap = 0;
          end
          if (inflight[pick].present)
            present_count++;
          recent_answers.push_back(rsp_data);
          if (recent_answers.size() > 4)
            void'(recent_answers.pop_front());
        end
        inflight.delete(pick);
        return;
      end

      // responses that name no live probe
      if (duplicate_due >= 0 && duplicate_due <= now) begin
        rsp_valid = 1;
        rsp_data = duplicate_word;
        duplicate_due = -1;
        if (follow_gap > 0) begin
          follow_due = now + follow_gap;
          follow_gap = 0;
        end else begin
          duplicates_sent++;
        end
        bogus_sent++;
        return;
      end
      if (follow_due >= 0 && follow_due <= now) begin
        rsp_valid = 1;
        rsp_data = duplicate_word ^ 24'h000400;
        follow_due = -1;
        duplicates_sent++;
        bogus_sent++;
        return;
      end
      if (forged.size() > 0) begin
        rsp_valid = 1;
        rsp_data = forged.pop_front();
        bogus_sent++;
        return;
      end
      if (junk_left > 0) begin
        junk_left--;
        rsp_valid = 1;
        rsp_data = 24'(random.next());
        bogus_sent++;
        return;
      end
      if (bogus_percent > 0 && random.percent(bogus_percent)) begin
        if (recent_answers.size() > 0 && random.percent(50)) begin
          rsp_valid = 1;
          rsp_data = recent_answers[random.below(recent_answers.size())];
          bogus_sent++;
        end else if (inflight.size() > 0) begin
          int k = random.below(inflight.size());
          rsp_valid = 1;
          rsp_data = answer_word(inflight[k].probe, random.percent(50));
          case (random.below(3))
            0: rsp_data[10:0] ^= 11'(1 << random.below(11));
            1: rsp_data[15:11] ^= 5'(1 << random.below(5));
            default: rsp_data[19:17] = (rsp_data[19:17] == 3'd5) ? 3'd0 : rsp_data[19:17] + 3'd1;
          endcase
          bogus_sent++;
        end
      end
    endfunction
  endclass

endpackage

package sf_ref_model_pkg;

  // ways per set, 12 unless the bench is built with +define+BENCH_WAYS=16
`ifdef BENCH_WAYS
  localparam int WAYS = `BENCH_WAYS;
`else
  localparam int WAYS = 12;
`endif
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int ENTRIES = BANKS * SETS * WAYS;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_EVENTS = 10;

  localparam bit [2:0] OP_READ_SHARED = 3'd0;
  localparam bit [2:0] OP_READ_UNIQUE = 3'd1;
  localparam bit [2:0] OP_EVICT = 3'd2;
  localparam bit [2:0] OP_QUERY = 3'd3;

  localparam bit [1:0] ST_HIT = 2'd0;
  localparam bit [1:0] ST_MISS = 2'd1;
  localparam bit [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] ST_ERROR = 2'd3;

  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_SLICE_ID = 8'h01;
  localparam bit [7:0] REG_WALK_GAP = 8'h02;
  localparam bit [7:0] REG_DRAIN = 8'h03;
  localparam bit [7:0] REG_ERR_INJECT = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_ERR_LOG = 8'h09;
  localparam bit [7:0] REG_CORRECTED = 8'h10;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h11;
  localparam bit [7:0] REG_RSP_DROPPED = 8'h12;
  localparam bit [7:0] REG_PROBES = 8'h13;
  localparam bit [7:0] REG_CLEARED = 8'h14;
  localparam bit [7:0] REG_FREED = 8'h15;
  localparam bit [7:0] REG_SWEEPS = 8'h16;

  localparam int FLAG_NO = 0;
  localparam int FLAG_MAYBE = 1;
  localparam int FLAG_YES = 2;

  localparam int EV_NONE = 0;
  localparam int EV_PENDING = 1;
  localparam int EV_APPLIED = 2;
  localparam int EV_DEAD = 3;

  localparam int PEND_NO = 0;
  localparam int PEND_YES = 1;
  localparam int PEND_MAYBE = 2;

  typedef struct packed {
    bit [13:0] txn_id;
    bit [2:0]  opcode;
    bit [2:0]  agent;
    bit [35:0] line;
  } lookup_req_t;

  typedef struct packed {
    bit [13:0] txn_id;
    bit [1:0]  status;
    bit [5:0]  sharers_before;
    bit [5:0]  sharers_after;
    bit [3:0]  way;
    bit        unique_line;
    bit        victim_valid;
    bit [23:0] victim_tag;
    bit [5:0]  victim_sharers;
  } lookup_rsp_t;

  typedef struct packed {
    bit [3:0]  probe_id;
    bit [2:0]  agent;
    bit [4:0]  sequence_number;
    bit [35:0] line;
  } probe_req_t;

  typedef struct packed {
    bit [3:0]  probe_id;
    bit [2:0]  agent;
    bit        present;
    bit [4:0]  sequence_number;
    bit [10:0] check;
  } probe_rsp_t;

  typedef struct {
    bit        valid;
    bit [23:0] tag;
    bit        unique_line;
    bit [5:0]  sharers;
    int        occupancy;
    longint    alloc_cycle;
    bit [5:0]  ever;
  } way_state_t;

  typedef struct {
    int        bank;
    int        set;
    int        way;
    int        occupancy;
    bit [23:0] tag;
    bit [5:0]  ever;
    longint    alloc_cycle;
    longint    depart_cycle;
  } departed_t;

  typedef struct {
    bit [3:0]  probe_id;
    bit [4:0]  sequence_number;
    bit [2:0]  agent;
    bit [35:0] line;
    int        bank;
    int        set;
    int        way;
    int        occupancy;
    longint    probe_cycle;
    bit        answered;
    bit        present;
    longint    answer_cycle;
    int        filled;
    int        stale;
    int        event_state;
    longint    earliest;
    bit        confirmed;
    bit        repaired;
  } probe_record_t;

  function automatic bit [33:0] line_key(bit [35:0] line);
    return line[35:2];
  endfunction

  function automatic string rsp_text(lookup_rsp_t r);
    return $sformatf("status=%0d before=%02h after=%02h way=%0d unique=%0d victim=%0d/%06h/%02h txn=%0h",
                     r.status, r.sharers_before, r.sharers_after, r.way, r.unique_line,
                     r.victim_valid, r.victim_tag, r.victim_sharers, r.txn_id);
  endfunction

  function automatic string req_text(lookup_req_t q);
    string names[8] = '{"read_shared", "read_unique", "evict", "query", "op4", "op5", "op6", "op7"};
    return $sformatf("%s agent=%0d line=%09h (bank %0d set %0d tag %06h) txn=%0h",
                     names[q.opcode], q.agent, q.line, q.line[3:2], q.line[11:4], q.line[35:12], q.txn_id);
  endfunction

  class sf_ref_model;

    // filter contents
    way_state_t ways[ENTRIES];
    bit [3:0] pointer[BANKS];
    int occupancy_count;
    departed_t departed[$];

    // walker rounds seen at the probe port
    probe_record_t records[$];
    int unanswered;

    // last sequence number sent by each probe-table entry since rst_n
    bit [4:0] entry_sequence[16];

    // cycles with no lookup taken, as a running count
    int untaken_prefix[];
    longint last_noted;

    // walker knowledge
    bit walker_may_mark;
    longint walker_since;

    // reads that found their agent listed already, for fills that may precede a mark
    longint refill_cycle[ENTRIES][6];
    int refill_occupancy[ENTRIES][6];

    // injected double-bit tag errors waiting for their first reader
    bit double_error[ENTRIES];
    bit [33:0] lost_keys[$];

    // registers
    bit walk_enable;
    bit [1:0] slice_id;
    bit slice_written;
    bit [15:0] walk_gap;
    bit [15:0] drain;
    bit [15:0] err_inject;
    bit [15:0] err_log;

    // counters
    int corrected;
    int uncorrectable;
    int dropped;
    int probes;
    int cleared_min;
    int cleared_max;
    int freed;

    // statistics
    int stat_hits;
    int stat_misses;
    int stat_victims;
    int stat_rotations;
    int stat_errors;
    int stat_uncorrectable;
    int stat_events_applied;
    int stat_events_spared;
    int stat_ambiguous;
    int stat_fills;
    int stat_stale;
    int stat_lenient;

    function new();
      untaken_prefix = new[MAX_CYCLES + 2];
      foreach (untaken_prefix[i])
        untaken_prefix[i] = 0;
      last_noted = 0;
      stat_hits = 0;
      stat_misses = 0;
      stat_victims = 0;
      stat_rotations = 0;
      stat_errors = 0;
      stat_uncorrectable = 0;
      stat_events_applied = 0;
      stat_events_spared = 0;
      stat_ambiguous = 0;
      stat_fills = 0;
      stat_stale = 0;
      stat_lenient = 0;
      reset();
    endfunction

    function void reset();
      foreach (ways[i]) begin
        ways[i].valid = 0;
        ways[i].tag = 0;
        ways[i].unique_line = 0;
        ways[i].sharers = 0;
        ways[i].occupancy = 0;
        ways[i].alloc_cycle = 0;
        ways[i].ever = 0;
        double_error[i] = 0;
        for (int a = 0; a < 6; a++) begin
          refill_cycle[i][a] = -1;
          refill_occupancy[i][a] = -1;
        end
      end
      foreach (pointer[b])
        pointer[b] = 0;
      occupancy_count = 0;
      departed.delete();
      records.delete();
      lost_keys.delete();
      unanswered = 0;
      foreach (entry_sequence[e])
        entry_sequence[e] = 0;
      walker_may_mark = 0;
      walker_since = MAX_CYCLES;
      walk_enable = 0;
      slice_id = 0;
      slice_written = 0;
      walk_gap = 0;
      drain = 16'd1024;
      err_inject = 0;
      err_log = 0;
      corrected = 0;
      uncorrectable = 0;
      dropped = 0;
      probes = 0;
      cleared_min = 0;
      cleared_max = 0;
      freed = 0;
    endfunction

    function int index(int bank, int set, int way);
      return (bank * SETS + set) * WAYS + way;
    endfunction

    // cycle bookkeeping
    function void note_cycle(longint cycle, bit taken);
      if (cycle < 0 || cycle > MAX_CYCLES)
        return;
      untaken_prefix[cycle + 1] = untaken_prefix[cycle] + (taken ? 0 : 1);
      last_noted = cycle;
    endfunction

    // true if some cycle in [first, last) took no lookup, so a walker operation could sit there
    function bit slot_exists(longint first, longint last);
      if (first < 0)
        first = 0;
      if (last > last_noted + 1)
        last = last_noted + 1;
      if (last <= first)
        return 0;
      return untaken_prefix[last] - untaken_prefix[first] > 0;
    endfunction

    function void walker_enabled(longint cycle);
      walker_may_mark = 1;
      if (walker_since == MAX_CYCLES)
        walker_since = cycle;
    endfunction

    // occupancy bookkeeping
    function void depart(int idx, longint cycle);
      departed_t d;
      d.bank = idx / (SETS * WAYS);
      d.set = (idx / WAYS) % SETS;
      d.way = idx % WAYS;
      d.occupancy = ways[idx].occupancy;
      d.tag = ways[idx].tag;
      d.ever = ways[idx].ever;
      d.alloc_cycle = ways[idx].alloc_cycle;
      d.depart_cycle = cycle;
      departed.push_back(d);
      if (departed.size() > 8192)
        void'(departed.pop_front());
    endfunction

    function void free_way(int idx, longint cycle);
      if (ways[idx].valid)
        depart(idx, cycle);
      ways[idx].valid = 0;
      ways[idx].sharers = 0;
      ways[idx].unique_line = 0;
    endfunction

    function void allocate(int bank, int set, int way, bit [23:0] tag, bit unique_line, int agent, longint cycle);
      int idx = index(bank, set, way);
      if (ways[idx].valid)
        depart(idx, cycle);
      foreach (records[i]) begin
        if (records[i].bank == bank && records[i].set == set && records[i].way == way &&
            (records[i].event_state == EV_NONE || records[i].event_state == EV_PENDING)) begin
          records[i].stale = FLAG_YES;
          if (records[i].event_state == EV_PENDING) begin
            records[i].event_state = EV_DEAD;
            stat_stale++;
          end
        end
      end
      occupancy_count++;
      ways[idx].valid = 1;
      ways[idx].tag = tag;
      ways[idx].unique_line = unique_line;
      ways[idx].sharers = 6'(1 << agent);
      ways[idx].occupancy = occupancy_count;
      ways[idx].alloc_cycle = cycle;
      ways[idx].ever = 6'(1 << agent);
    endfunction

    // a clear's removal of one absent agent, applied to a copy of the set
    function void trial_event(ref way_state_t trial[WAYS], input probe_record_t r);
      bit [5:0] agent_bit = 6'(1 << r.agent);
      if (r.filled == FLAG_YES || r.stale == FLAG_YES)
        return;
      if (!trial[r.way].valid || trial[r.way].tag != r.line[35:12])
        return;
      trial[r.way].sharers &= ~agent_bit;
      if (trial[r.way].sharers == 0) begin
        trial[r.way].valid = 0;
        trial[r.way].unique_line = 0;
      end
    endfunction

    // the same removal, applied to the filter and counted
    function void apply_event(int k, longint cycle);
      probe_record_t r = records[k];
      int idx = index(r.bank, r.set, r.way);
      bit [5:0] agent_bit = 6'(1 << r.agent);
      records[k].event_state = EV_APPLIED;
      foreach (records[i])
        if (records[i].bank == r.bank && records[i].set == r.set && records[i].way == r.way &&
            records[i].occupancy == r.occupancy && records[i].answered)
          records[i].confirmed = 1;
      if (r.filled == FLAG_YES || r.stale == FLAG_YES)
        return;
      if (!ways[idx].valid || ways[idx].tag != r.line[35:12])
        return;
      stat_events_applied++;
      cleared_max++;
      if (ways[idx].sharers & agent_bit) begin
        cleared_min++;
        ways[idx].sharers &= ~agent_bit;
      end
      if (ways[idx].sharers == 0) begin
        freed++;
        free_way(idx, cycle);
      end
    endfunction

    // whether a mark the ports have not shown yet may have set the pending bit
    function bit unseen_mark(way_state_t w, longint take);
      longint first;
      if (!walker_may_mark || w.sharers == 0 || unanswered >= 16)
        return 0;
      first = (walker_since > w.alloc_cycle + 1) ? walker_since : w.alloc_cycle + 1;
      return slot_exists(first, take);
    endfunction

    function void pending_states(int bank, int set, ref way_state_t trial[WAYS], input int events[$],
                                 input int combo, input longint take, output int state[WAYS]);
      for (int w = 0; w < WAYS; w++) begin
        bit open_round = 0;
        bit unconfirmed = 0;
        bit names_way = 0;
        state[w] = PEND_NO;
        if (!trial[w].valid)
          continue;
        foreach (records[i]) begin
          if (records[i].bank != bank || records[i].set != set || records[i].way != w)
            continue;
          if (!records[i].answered)
            names_way = 1;
          if (records[i].occupancy == trial[w].occupancy && !records[i].repaired) begin
            if (!records[i].answered)
              open_round = 1;
            else if (!records[i].confirmed && records[i].event_state != EV_APPLIED)
              unconfirmed = 1;
          end
        end
        foreach (events[k])
          if (combo[k] && records[events[k]].way == w && records[events[k]].occupancy == trial[w].occupancy)
            unconfirmed = 0;
        if (open_round)
          state[w] = PEND_YES;
        else if (unconfirmed)
          state[w] = PEND_MAYBE;
        else if (!names_way && unseen_mark(trial[w], take))
          state[w] = PEND_MAYBE;
      end
    endfunction

    // expected result for one order of the unresolved clears, empty when rsp fits
    function string predict(lookup_req_t req, longint take, ref way_state_t trial[WAYS],
                            input int events[$], input int combo, input lookup_rsp_t rsp);
      lookup_rsp_t expect_rsp;
      int bank = req.line[3:2];
      int set = req.line[11:4];
      bit [23:0] tag = req.line[35:12];
      bit [5:0] agent_bit = 6'(1 << req.agent);
      int hit = -1;
      expect_rsp = '0;
      expect_rsp.txn_id = req.txn_id;
      for (int w = 0; w < WAYS; w++) begin
        if (trial[w].valid && trial[w].tag == tag) begin
          hit = w;
          break;
        end
      end
      if (hit >= 0) begin
        expect_rsp.status = ST_HIT;
        expect_rsp.way = 4'(hit);
        expect_rsp.sharers_before = trial[hit].sharers;
        case (req.opcode)
          OP_READ_SHARED: begin
            expect_rsp.sharers_after = trial[hit].sharers | agent_bit;
            expect_rsp.unique_line = 0;
          end
          OP_READ_UNIQUE: begin
            expect_rsp.sharers_after = agent_bit;
            expect_rsp.unique_line = 1;
          end
          OP_EVICT: begin
            expect_rsp.sharers_after = trial[hit].sharers & ~agent_bit;
            expect_rsp.unique_line = (expect_rsp.sharers_after != 0) ? trial[hit].unique_line : 1'b0;
          end
          default: begin
            expect_rsp.sharers_after = trial[hit].sharers;
            expect_rsp.unique_line = trial[hit].unique_line;
          end
        endcase
      end else begin
        expect_rsp.status = ST_MISS;
        if (req.opcode == OP_READ_SHARED || req.opcode == OP_READ_UNIQUE) begin
          int free_way_number = -1;
          expect_rsp.sharers_after = agent_bit;
          expect_rsp.unique_line = (req.opcode == OP_READ_UNIQUE);
          for (int w = 0; w < WAYS; w++) begin
            if (!trial[w].valid || trial[w].sharers == 0) begin
              free_way_number = w;
              break;
            end
          end
          if (free_way_number >= 0) begin
            expect_rsp.way = 4'(free_way_number);
          end else begin
            int state[WAYS];
            bit acceptable[WAYS];
            bit found_clear = 0;
            bit [3:0] choice;
            pending_states(bank, set, trial, events, combo, take, state);
            foreach (acceptable[w])
              acceptable[w] = 0;
            for (int k = 0; k < WAYS; k++) begin
              int w = (pointer[bank] + k) % WAYS;
              if (state[w] == PEND_NO) begin
                acceptable[w] = 1;
                found_clear = 1;
                break;
              end
              if (state[w] == PEND_MAYBE)
                acceptable[w] = 1;
            end
            if (!found_clear)
              acceptable[pointer[bank]] = 1;
            choice = pointer[bank];
            for (int k = 0; k < WAYS; k++) begin
              int w = (pointer[bank] + k) % WAYS;
              if (acceptable[w]) begin
                choice = 4'(w);
                break;
              end
            end
            if (rsp.way < WAYS && acceptable[rsp.way])
              choice = rsp.way;
            expect_rsp.way = choice;
            expect_rsp.victim_valid = 1;
            expect_rsp.victim_tag = trial[choice].tag;
            expect_rsp.victim_sharers = trial[choice].sharers;
          end
        end
      end
      if (rsp == expect_rsp)
        return "";
      return $sformatf("expected %s", rsp_text(expect_rsp));
    endfunction

    function bit lenient_choice(int bank, int set, ref way_state_t trial[WAYS], input int events[$],
                                input int combo, input longint take);
      int state[WAYS];
      int maybe_count = 0;
      pending_states(bank, set, trial, events, combo, take, state);
      foreach (state[w])
        if (state[w] == PEND_MAYBE)
          maybe_count++;
      return maybe_count > 0;
    endfunction

    // check one lookup result, empty string when it fits
    function string lookup(lookup_req_t req, longint take, lookup_rsp_t rsp);
      int bank = req.line[3:2];
      int set = req.line[11:4];
      bit [23:0] tag = req.line[35:12];
      int base = index(bank, set, 0);
      bit [5:0] agent_bit;
      int events[$];
      int chosen = -1;
      int chosen_weight = 1 << 30;
      bit matched[];
      string first_message = "";
      bit any_double = 0;

      lost_keys.delete();

      // error opcodes and agents
      if (req.agent > 5 || req.opcode > 3) begin
        lookup_rsp_t expect_rsp = '0;
        expect_rsp.txn_id = req.txn_id;
        expect_rsp.status = ST_ERROR;
        stat_errors++;
        if (rsp != expect_rsp)
          return $sformatf("expected %s", rsp_text(expect_rsp));
        return "";
      end
      agent_bit = 6'(1 << req.agent);

      // double-bit tag errors in the set
      for (int w = 0; w < WAYS; w++)
        if (double_error[base + w])
          any_double = 1;
      if (any_double) begin
        lookup_rsp_t expect_rsp = '0;
        expect_rsp.txn_id = req.txn_id;
        expect_rsp.status = ST_UNCORRECTABLE;
        expect_rsp.sharers_before = 6'h3f;
        expect_rsp.sharers_after = 6'h3f;
        if (rsp != expect_rsp)
          return $sformatf("expected %s", rsp_text(expect_rsp));
        uncorrectable++;
        stat_uncorrectable++;
        for (int w = 0; w < WAYS; w++) begin
          int idx = base + w;
          if (!double_error[idx])
            continue;
          if (!err_log[14])
            err_log = {1'b0, 1'b1, 2'(bank), 8'(set), 4'(w)};
          if (ways[idx].valid)
            lost_keys.push_back({ways[idx].tag, 8'(set), 2'(bank)});
          foreach (records[i])
            if (records[i].bank == bank && records[i].set == set && records[i].way == w &&
                (records[i].event_state == EV_NONE || records[i].event_state == EV_PENDING)) begin
              records[i].stale = FLAG_YES;
              if (records[i].event_state == EV_PENDING)
                records[i].event_state = EV_DEAD;
            end
          free_way(idx, take);
          double_error[idx] = 0;
        end
        return "";
      end

      // clears that may have taken effect before this lookup
      foreach (records[i])
        if (records[i].event_state == EV_PENDING && records[i].bank == bank && records[i].set == set &&
            slot_exists(records[i].earliest, take))
          events.push_back(i);
      if (events.size() > MAX_EVENTS)
        return $sformatf("model limit: %0d unresolved walker clears in one set", events.size());

      matched = new[1 << events.size()];
      for (int combo = 0; combo < (1 << events.size()); combo++) begin
        way_state_t trial[WAYS];
        string message;
        int weight = $countones(combo);
        for (int w = 0; w < WAYS; w++)
          trial[w] = ways[base + w];
        foreach (events[k])
          if (combo[k])
            trial_event(trial, records[events[k]]);
        message = predict(req, take, trial, events, combo, rsp);
        matched[combo] = (message == "");
        if (combo == 0)
          first_message = message;
        if (matched[combo] && weight < chosen_weight) begin
          chosen = combo;
          chosen_weight = weight;
        end
      end
      if (chosen < 0) begin
        if (events.size() > 0)
          return $sformatf("%s (no order of %0d pending walker clears fits)", first_message, events.size());
        return first_message;
      end

      // commit the clears that this result shows, and bound the others
      if (events.size() > 0) begin
        int match_count = 0;
        for (int combo = 0; combo < (1 << events.size()); combo++)
          if (matched[combo])
            match_count++;
        if (match_count > 1)
          stat_ambiguous++;
      end
      foreach (events[k]) begin
        if (chosen[k]) begin
          apply_event(events[k], take);
        end else begin
          bit possible = 0;
          for (int combo = 0; combo < (1 << events.size()); combo++)
            if (matched[combo] && combo[k])
              possible = 1;
          if (!possible)
            records[events[k]].earliest = take + 1;
        end
      end

      // lenient victim choices are counted for the report
      if (rsp.victim_valid) begin
        way_state_t trial[WAYS];
        for (int w = 0; w < WAYS; w++)
          trial[w] = ways[base + w];
        if (lenient_choice(bank, set, trial, events, 0, take))
          stat_lenient++;
      end

      // apply the lookup
      if (rsp.status == ST_HIT) begin
        int idx = base + rsp.way;
        bit listed = (ways[idx].sharers & agent_bit) != 0;
        stat_hits++;
        case (req.opcode)
          OP_READ_SHARED, OP_READ_UNIQUE: begin
            if (req.opcode == OP_READ_SHARED) begin
              ways[idx].sharers |= agent_bit;
              ways[idx].unique_line = 0;
            end else begin
              ways[idx].sharers = agent_bit;
              ways[idx].unique_line = 1;
            end
            ways[idx].ever |= agent_bit;
            if (listed) begin
              refill_cycle[idx][req.agent] = take;
              refill_occupancy[idx][req.agent] = ways[idx].occupancy;
            end
            foreach (records[i])
              if (records[i].bank == bank && records[i].set == set && records[i].way == rsp.way &&
                  records[i].occupancy == ways[idx].occupancy && records[i].agent == req.agent &&
                  (records[i].event_state == EV_NONE || records[i].event_state == EV_PENDING)) begin
                records[i].filled = FLAG_YES;
                stat_fills++;
                if (records[i].event_state == EV_PENDING) begin
                  records[i].event_state = EV_DEAD;
                  stat_events_spared++;
                end
              end
          end
          OP_EVICT: begin
            ways[idx].sharers &= ~agent_bit;
            if (ways[idx].sharers == 0)
              free_way(idx, take);
          end
          default: ;
        endcase
      end else if (rsp.status == ST_MISS) begin
        stat_misses++;
        if (req.opcode == OP_READ_SHARED || req.opcode == OP_READ_UNIQUE) begin
          allocate(bank, set, rsp.way, tag, req.opcode == OP_READ_UNIQUE, req.agent, take);
          if (rsp.victim_valid) begin
            stat_victims++;
            if (rsp.way != pointer[bank])
              stat_rotations++;
            pointer[bank] = 4'((rsp.way + 1) % WAYS);
          end
        end
      end
      return "";
    endfunction

    // injected errors, applied once the update that carries them has been checked
    function void inject_single_tag();
      corrected++;
    endfunction

    function void inject_double_tag(int bank, int set, int way);
      double_error[index(bank, set, way)] = 1;
    endfunction

    function void inject_presence(int bank, int set, int way);
      int idx = index(bank, set, way);
      uncorrectable++;
      ways[idx].sharers = 6'h3f;
      ways[idx].ever = 6'h3f;
      foreach (records[i])
        if (records[i].bank == bank && records[i].set == set && records[i].way == way &&
            records[i].occupancy == ways[idx].occupancy)
          records[i].repaired = 1;
    endfunction

    // a probe seen at the port, empty string when the walker may send it
    function string probe(probe_req_t p, longint cycle);
      int bank = p.line[3:2];
      int set = p.line[11:4];
      bit [23:0] tag = p.line[35:12];
      int way = -1;
      int occupancy = 0;
      bit [5:0] ever = 0;
      longint alloc_cycle = 0;
      longint last_slot = cycle - 6;
      bit current = 0;
      bit new_round = 0;
      probe_record_t r;
      int idx;

      probes++;
      if (!slice_written)
        return "probe before SLICE_ID was written";
      if (p.line[1:0] != slice_id)
        return $sformatf("probe line %09h has slice bits %0d, SLICE_ID is %0d", p.line, p.line[1:0], slice_id);
      if (p.agent > 5)
        return $sformatf("probe names agent %0d", p.agent);

      // the way that held the line when the mark read it
      for (int w = 0; w < WAYS; w++) begin
        idx = index(bank, set, w);
        if (ways[idx].valid && ways[idx].tag == tag) begin
          way = w;
          occupancy = ways[idx].occupancy;
          ever = ways[idx].ever;
          alloc_cycle = ways[idx].alloc_cycle;
          current = 1;
          break;
        end
      end
      if (way < 0) begin
        for (int i = departed.size() - 1; i >= 0; i--) begin
          if (departed[i].bank == bank && departed[i].set == set && departed[i].tag == tag) begin
            way = departed[i].way;
            occupancy = departed[i].occupancy;
            ever = departed[i].ever;
            alloc_cycle = departed[i].alloc_cycle;
            last_slot = departed[i].depart_cycle;
            break;
          end
        end
      end
      if (way < 0)
        return $sformatf("probe for line %09h, which the filter never recorded", p.line);
      if (!ever[p.agent])
        return $sformatf("probe of agent %0d for line %09h, which never listed that agent", p.agent, p.line);
      if (!slot_exists((walker_since > alloc_cycle + 1) ? walker_since : alloc_cycle + 1, last_slot))
        return $sformatf("probe of agent %0d for line %09h, but no free pipeline cycle had the line in way %0d while the walker was enabled",
                         p.agent, p.line, way);

      // probe-table rules
      foreach (records[i]) begin
        if (records[i].answered)
          continue;
        if (records[i].probe_id == p.probe_id)
          return $sformatf("probe id %0d sent again before its earlier probe was answered", p.probe_id);
        if (records[i].bank == bank && records[i].set == set && records[i].way == way) begin
          if (records[i].occupancy != occupancy)
            return $sformatf("probe for line %09h in way %0d while the probe of an earlier line of that way (%09h, id %0d) is unanswered",
                             p.line, way, records[i].line, records[i].probe_id);
          if (records[i].agent == p.agent)
            return $sformatf("second probe round for line %09h agent %0d before the first was answered", p.line, p.agent);
        end
      end
      if (unanswered >= 16)
        return "more than 16 probes outstanding";

      // Every allocation of an entry increments its sequence number and sends exactly one probe, so
      // the next probe of an entry carries the last one's number plus 1. The number is 0 after rst_n.
      if (p.sequence_number != entry_sequence[p.probe_id] + 5'd1)
        return $sformatf("probe id %0d carries sequence %0d, expected %0d (the entry's last plus 1, from 0 after rst_n)",
                         p.probe_id, p.sequence_number, entry_sequence[p.probe_id] + 5'd1);
      entry_sequence[p.probe_id] = p.sequence_number;

      // a round that starts again at a lower agent follows a finished clear
      foreach (records[i])
        if (records[i].answered && records[i].bank == bank && records[i].set == set && records[i].way == way &&
            records[i].occupancy == occupancy && records[i].agent >= p.agent && !records[i].confirmed)
          new_round = 1;
      if (new_round) begin
        foreach (records[i])
          if (records[i].answered && records[i].bank == bank && records[i].set == set && records[i].way == way &&
              records[i].occupancy == occupancy) begin
            if (records[i].event_state == EV_PENDING)
              apply_event(i, cycle - 6);
            records[i].confirmed = 1;
          end
      end

      r.probe_id = p.probe_id;
      r.sequence_number = p.sequence_number;
      r.agent = p.agent;
      r.line = p.line;
      r.bank = bank;
      r.set = set;
      r.way = way;
      r.occupancy = occupancy;
      r.probe_cycle = cycle;
      r.answered = 0;
      r.present = 0;
      r.answer_cycle = 0;
      r.filled = FLAG_NO;
      r.stale = current ? FLAG_NO : FLAG_YES;
      r.event_state = EV_NONE;
      r.earliest = 0;
      r.confirmed = 0;
      r.repaired = 0;
      idx = index(bank, set, way);
      if (current && refill_occupancy[idx][p.agent] == occupancy &&
          slot_exists((walker_since > alloc_cycle + 1) ? walker_since : alloc_cycle + 1, refill_cycle[idx][p.agent]))
        r.filled = FLAG_MAYBE;
      records.push_back(r);
      unanswered++;
      return "";
    endfunction

    // a probe response driven in this cycle, 1 if it names a live probe
    function bit response(probe_rsp_t rsp, longint cycle);
      foreach (records[i]) begin
        if (records[i].answered || records[i].probe_id != rsp.probe_id)
          continue;
        if (records[i].agent != rsp.agent || records[i].sequence_number != rsp.sequence_number ||
            records[i].line[22:12] != rsp.check)
          break;
        records[i].answered = 1;
        records[i].present = rsp.present;
        records[i].answer_cycle = cycle;
        unanswered--;
        if (!rsp.present && records[i].filled != FLAG_YES && records[i].stale != FLAG_YES) begin
          records[i].event_state = EV_PENDING;
          records[i].earliest = cycle - 5;
        end else begin
          records[i].event_state = EV_DEAD;
        end
        return 1;
      end
      dropped++;
      return 0;
    endfunction

    // the walker is off and every round has been answered long ago
    function string settle(longint cycle);
      probe_record_t kept[$];
      foreach (records[i])
        if (!records[i].answered)
          return $sformatf("settle with the probe of line %09h agent %0d unanswered", records[i].line, records[i].agent);
      foreach (records[i])
        if (records[i].event_state == EV_PENDING && records[i].filled != FLAG_MAYBE && records[i].stale != FLAG_MAYBE)
          apply_event(i, cycle);
      foreach (records[i])
        records[i].confirmed = 1;
      walker_may_mark = 0;
      foreach (records[i])
        if (records[i].event_state == EV_PENDING)
          kept.push_back(records[i]);
      records = kept;
      return "";
    endfunction

    // drop records that can no longer matter
    function void prune();
      probe_record_t kept[$];
      foreach (records[i]) begin
        int idx = index(records[i].bank, records[i].set, records[i].way);
        bit live = !records[i].answered || records[i].event_state == EV_PENDING ||
                   (ways[idx].valid && ways[idx].occupancy == records[i].occupancy && !records[i].confirmed);
        if (live)
          kept.push_back(records[i]);
      end
      records = kept;
    endfunction

    // register file
    function bit write_register(bit [7:0] address, bit [15:0] data);
      case (address)
        REG_CTRL: walk_enable = data[0];
        REG_SLICE_ID: begin
          slice_id = data[1:0];
          slice_written = 1;
        end
        REG_WALK_GAP: walk_gap = data;
        REG_DRAIN: drain = data;
        REG_ERR_INJECT: err_inject = {data[15:4], 4'b0};
        default: return 1;
      endcase
      return 0;
    endfunction

    function bit is_counter(bit [7:0] address);
      return address >= REG_CORRECTED && address <= REG_SWEEPS;
    endfunction

    function bit mapped(bit [7:0] address);
      return address <= REG_ERR_INJECT || address == REG_STATUS || address == REG_ERR_LOG || is_counter(address);
    endfunction

    function bit [15:0] saturate(int value);
      return (value > 16'hffff) ? 16'hffff : 16'(value);
    endfunction

    // expected value of a register that the model knows exactly
    function bit [15:0] read_register(bit [7:0] address);
      case (address)
        REG_CTRL: return {15'b0, walk_enable};
        REG_SLICE_ID: return {slice_written, 13'b0, slice_id};
        REG_WALK_GAP: return walk_gap;
        REG_DRAIN: return drain;
        REG_ERR_INJECT: return err_inject;
        REG_ERR_LOG: return err_log;
        REG_CORRECTED: return saturate(corrected);
        REG_UNCORRECTABLE: return saturate(uncorrectable);
        REG_RSP_DROPPED: return saturate(dropped);
        REG_PROBES: return saturate(probes);
        REG_CLEARED: return saturate(cleared_min);
        REG_FREED: return saturate(freed);
        default: return 16'h0000;
      endcase
    endfunction

    // the filter's view of one line, for directed checks
    function int find_way(bit [35:0] line);
      int bank = line[3:2];
      int set = line[11:4];
      for (int w = 0; w < WAYS; w++)
        if (ways[index(bank, set, w)].valid && ways[index(bank, set, w)].tag == line[35:12])
          return w;
      return -1;
    endfunction

    function bit [5:0] sharers_of(bit [35:0] line);
      int w = find_way(line);
      if (w < 0)
        return 0;
      return ways[index(line[3:2], line[11:4], w)].sharers;
    endfunction

  endclass

endpackage
