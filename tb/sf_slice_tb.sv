`timescale 1ns/1ps

module sf_slice_tb;
  import sf_ref_model_pkg::*;
  import sf_agents_pkg::*;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_SINGLE = 1;
  localparam int INJECT_DOUBLE = 2;
  localparam int INJECT_PRESENCE = 3;
  localparam int INJECT_SCANNED = 4;

  // clocks, resets and ports
  real period_ns;
  real clk_low_ns;
  real clk_high_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic lookup_req_valid;
  logic lookup_req_ready;
  logic [55:0] lookup_req_data;
  logic lookup_rsp_valid;
  logic [63:0] lookup_rsp_data;
  logic probe_req_valid;
  logic [47:0] probe_req_data;
  logic probe_req_credit;
  logic probe_rsp_valid;
  logic [23:0] probe_rsp_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The 16-way build overrides the slice's WAYS. The sign-off build leaves it at its default of 12.
`ifdef BENCH_WAYS
  sf_slice #(
    .WAYS(WAYS)
  ) dut (
`else
  sf_slice dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_ready(lookup_req_ready),
    .lookup_req_data(lookup_req_data),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp_data(lookup_rsp_data),
    .probe_req_valid(probe_req_valid),
    .probe_req_data(probe_req_data),
    .probe_req_credit(probe_req_credit),
    .probe_rsp_valid(probe_rsp_valid),
    .probe_rsp_data(probe_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  int seed;
  bit verbose;
  longint cycle_limit;

  sf_ref_model model;
  sf_agents agents;
  sf_random random;
  sf_network network;

  // lookup driver
  typedef struct {
    lookup_req_t req;
    longint not_before;
    int capture;
    int inject;
    int fill_delay;
    bit hooked;
  } stimulus_t;

  typedef struct {
    lookup_req_t req;
    longint take;
    int capture;
    int inject;
    int fill_delay;
    bit filler;
  } flight_t;

  stimulus_t stimulus[$];
  flight_t flight[$];
  lookup_rsp_t captured[int];
  longint captured_take[int];
  bit hold_traffic;
  int random_load;
  int silent_percent;
  int change_percent;
  bit random_pending_valid;
  lookup_req_t random_pending;
  bit [35:0] working_set[$];
  bit [13:0] next_txn;
  int filler_count;
  int back_invalidate_min;
  int back_invalidate_max;
  int fill_min;
  int fill_max;

  // cycle and reset bookkeeping
  longint cycle;
  bit checking;
  bit reset_seen_low;
  bit reset_applied;
  longint reset_low_cycle;
  longint reset_rise_cycle;
  bit sweep_running;
  longint ready_rise_cycle;

  // probe port bookkeeping
  int probes_since_reset;
  int credits_since_reset;
  longint drain_min;
  longint last_probe_cycle;
  longint first_probe_after_reset;
  probe_req_t probe_log[$];
  longint probe_log_cycle[$];

  // statistics
  bit measuring;
  longint offered_cycles;
  longint taken_cycles;
  longint withheld_cycles;
  int worst_latency;
  int results_checked;
  int distance_line[9];
  int distance_set[9];
  longint last_take_line[bit [33:0]];
  longint last_take_set[bit [9:0]];
  bit [15:0] last_sweeps;

  // ring master
  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    longint not_before;
  } ring_packet_t;

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [15:0] data;
    bit        done;
    bit        error;
    bit [15:0] read_data;
    longint    first;
    longint    last;
  } ring_access_t;

  ring_packet_t ring_tx[$];
  ring_packet_t ring_expect[$];
  int ring_phase;
  longint ring_cycle;
  bit ring_checking;
  bit ring_reset_seen_low;
  longint ring_low_cycle;
  bit [15:0] ring_out_flits[$];
  bit ring_own_waiting;
  bit [7:0] ring_own_address;
  bit ring_own_write;
  bit ring_own_done;
  bit [15:0] ring_own_data;
  bit ring_own_error;
  longint ring_own_in_cycle;
  longint ring_own_out_cycle;
  int ring_forwarded;
  int ring_responses;
  int reset_access_count[4];

  // failure reporting
  // The run only ends at the end of the time step, so a failure also keeps the pass line from printing.
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  function automatic bit [35:0] make_line(int bank, int set, bit [23:0] tag);
    return {tag, 8'(set), 2'(bank), model.slice_id};
  endfunction

  // clocks
  initial begin
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clk_low_ns = $floor(period_ns * 500.0 + 0.25) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    clk = 0;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #3.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // reset crossings, watched in reset_edges only
  // The monitor reaches inside the slice, which the sign-off build and the
  // gate-level netlists do not allow, so only +define+BENCH_RESET_MONITOR
  // builds it. Each seen-reset flop is updated by a nonblocking assignment, so
  // its change follows the edge time recorded here within the same time step.
  bit edge_monitor = 1'b0;

`ifdef BENCH_RESET_MONITOR
  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  always @(dut.ring_reset_seen)
    if (edge_monitor && $realtime != clk_edge_time)
      fail($sformatf("ring_reset_seen went to %0d at %0.3f ns, not on a clk rising edge (last one at %0.3f ns)",
                     dut.ring_reset_seen, $realtime, clk_edge_time));

  always @(dut.main_reset_seen)
    if (edge_monitor && $realtime != ring_edge_time)
      fail($sformatf("main_reset_seen went to %0d at %0.3f ns, not on a ring_clk rising edge (last one at %0.3f ns)",
                     dut.main_reset_seen, $realtime, ring_edge_time));
`endif

  // ----------------------------------------------------------------------
  // lookup, probe and reset handling, once per clk cycle

  always @(negedge clk)
    cycle_step();

  function automatic void apply_slice_reset();
    model.reset();
    flight.delete();
    random_pending_valid = 0;
    agents.flush_all();
    network.slice_reset();
    probes_since_reset = 0;
    credits_since_reset = 0;
    drain_min = 1024;
    first_probe_after_reset = -1;
    last_take_line.delete();
    last_take_set.delete();
    last_sweeps = 0;
  endfunction

  function automatic void cycle_step();
    bit offered;
    bit taken;
    bit rsp_valid;
    bit [23:0] rsp_data;
    bit credit;
    bit reset_window;

    if (model == null)
      return;
    cycle++;
    if (cycle > cycle_limit)
      fail("watchdog: run went past its cycle limit");

    // A reset takes effect within two cycles, so outputs are judged from two cycles after rst_n falls.
    if (!rst_n) begin
      if (!reset_seen_low) begin
        reset_seen_low = 1;
        reset_low_cycle = cycle;
        reset_applied = 0;
      end
      if (!reset_applied && cycle >= reset_low_cycle + 2) begin
        apply_slice_reset();
        reset_applied = 1;
        checking = 1;
      end
    end else if (reset_seen_low) begin
      reset_seen_low = 0;
      if (!reset_applied) begin
        apply_slice_reset();
        reset_applied = 1;
        checking = 1;
      end
      reset_rise_cycle = cycle;
      sweep_running = 1;
      if (verbose)
        $display("cycle %0d: rst_n rose", cycle);
    end
    reset_window = reset_seen_low && cycle < reset_low_cycle + 2;

    if (checking && reset_applied && (!rst_n || sweep_running)) begin
      if (lookup_rsp_valid)
        fail("lookup_rsp_valid during reset or the reset sweep");
      if (probe_req_valid)
        fail("probe_req_valid during reset or the reset sweep");
      if (lookup_req_ready === 1'b1) begin
        if (!rst_n)
          fail("lookup_req_ready while rst_n is asserted");
        if (cycle < reset_rise_cycle + 256)
          fail($sformatf("lookup_req_ready %0d cycles after rst_n rose, before the 256-cycle reset sweep ended",
                         cycle - reset_rise_cycle));
        sweep_running = 0;
        ready_rise_cycle = cycle;
        if (verbose)
          $display("cycle %0d: lookup_req_ready rose, %0d cycles after rst_n", cycle, cycle - reset_rise_cycle);
      end else if (rst_n && cycle > reset_rise_cycle + 300) begin
        fail("lookup_req_ready still 0 300 cycles after rst_n rose");
      end
    end else if (checking && !reset_seen_low) begin
      // results
      if (lookup_rsp_valid)
        handle_result(lookup_rsp_data);
      else if (flight.size() > 0 && flight[0].take + 6 <= cycle)
        fail($sformatf("no result for %s taken in cycle %0d", req_text(flight[0].req), flight[0].take));

      // probes
      if (probe_req_valid)
        handle_probe(probe_req_data);
    end else if (checking && reset_window) begin
      // a result or probe may still leave in the two cycles after rst_n falls
      if (lookup_rsp_valid && flight.size() > 0)
        handle_result(lookup_rsp_data);
      if (probe_req_valid)
        handle_probe(probe_req_data);
    end

    // agents and home node
    if (checking) begin
      agents.tick(cycle);
      if (silent_percent > 0 && working_set.size() > 0 && random.percent(silent_percent)) begin
        bit [35:0] line = working_set[random.below(working_set.size())];
        agents.silent_drop(random.below(6), line_key(line));
      end
    end

    // snoop network
    // The network stays quiet for a few cycles after the reset sweep, because the ports do not show its last cycle.
    network.paused = !checking || !rst_n || sweep_running || cycle < ready_rise_cycle + 8;
    network.step(cycle, rsp_valid, rsp_data, credit);
    probe_rsp_valid = rsp_valid;
    probe_rsp_data = rsp_data;
    probe_req_credit = credit;
    if (rsp_valid) begin
      bit live = model.response(rsp_data, cycle);
      if (verbose)
        $display("cycle %0d: answer id %0d sequence %0d agent %0d check %03h present %0d%s", cycle, rsp_data[23:20],
                 rsp_data[15:11], rsp_data[19:17], rsp_data[10:0], rsp_data[16], live ? "" : " (names no live probe)");
    end
    if (credit)
      credits_since_reset++;
    if (network.oldest_age(cycle) > 500)
      fail($sformatf("testbench network held a probe answer for more than 500 cycles (%0d probes out, answers %s)",
                     network.outstanding(), network.hold_answers ? "held" : "released"));

    // lookup request
    drive_lookup(offered, taken);
    if (measuring) begin
      if (offered)
        offered_cycles++;
      if (taken)
        taken_cycles++;
      if (offered && !taken)
        withheld_cycles++;
    end
    model.note_cycle(cycle, taken);
    if (cycle % 1024 == 0)
      model.prune();
  endfunction

  // ----------------------------------------------------------------------
  // lookup results

  function automatic void handle_result(bit [63:0] data);
    lookup_rsp_t rsp = data;
    flight_t entry;
    string message;
    int latency;
    bit [33:0] key;
    bit [5:0] holders;

    if (flight.size() == 0)
      fail($sformatf("result with no request outstanding: %s", rsp_text(rsp)));
    entry = flight.pop_front();
    latency = int'(cycle - entry.take);
    if (latency != 6)
      fail($sformatf("result for %s taken in cycle %0d came after %0d cycles", req_text(entry.req), entry.take, latency));
    if (latency > worst_latency)
      worst_latency = latency;

    message = model.lookup(entry.req, entry.take, rsp);
    if (message != "")
      fail($sformatf("lookup %s taken in cycle %0d: seen %s, %s", req_text(entry.req), entry.take, rsp_text(rsp), message));
    results_checked++;

    // agents the filter must list
    key = line_key(entry.req.line);
    if (entry.req.agent <= 5 && entry.req.opcode <= 3) begin
      holders = agents.listed_holders(key);
      if (rsp.status == ST_HIT && (holders & ~rsp.sharers_before) != 0)
        fail($sformatf("agents %06b hold line %09h but the hit lists %06b (%s)", holders, entry.req.line,
                       rsp.sharers_before, req_text(entry.req)));
      if (rsp.status == ST_MISS && holders != 0)
        fail($sformatf("agents %06b hold line %09h but the lookup missed (%s)", holders, entry.req.line, req_text(entry.req)));
      if (rsp.victim_valid) begin
        bit [33:0] victim_key = {rsp.victim_tag, entry.req.line[11:4], entry.req.line[3:2]};
        bit [5:0] victim_holders = agents.listed_holders(victim_key);
        if ((victim_holders & ~rsp.victim_sharers) != 0)
          fail($sformatf("agents %06b hold victim line tag %06h but the result lists %06b", victim_holders, rsp.victim_tag,
                         rsp.victim_sharers));
        agents.victim(victim_key, rsp.victim_sharers, cycle, cycle + random.between(back_invalidate_min, back_invalidate_max));
      end
      if (rsp.status == ST_UNCORRECTABLE)
        foreach (model.lost_keys[i])
          agents.flush_line(model.lost_keys[i]);
      if (entry.req.opcode == OP_EVICT)
        agents.drop(entry.req.agent, key);
      if (entry.req.opcode == OP_READ_SHARED || entry.req.opcode == OP_READ_UNIQUE)
        agents.read_done(entry.req.agent, key, entry.req.opcode == OP_READ_UNIQUE,
                         rsp.status == ST_HIT || rsp.status == ST_MISS, cycle,
                         cycle + ((entry.fill_delay >= 0) ? entry.fill_delay : random.between(fill_min, fill_max)));
      else
        agents.close_line(key);
    end else begin
      agents.close_line(key);
    end

    // error injection lands with the update of this lookup
    case (entry.inject)
      INJECT_SINGLE: model.inject_single_tag();
      INJECT_DOUBLE: model.inject_double_tag(entry.req.line[3:2], entry.req.line[11:4], rsp.way);
      INJECT_PRESENCE: model.inject_presence(entry.req.line[3:2], entry.req.line[11:4], rsp.way);
      default: ;
    endcase
    if (entry.inject != INJECT_NONE)
      model.err_inject[15] = 0;

    if (entry.capture != 0) begin
      captured[entry.capture] = rsp;
      captured_take[entry.capture] = entry.take;
    end
  endfunction

  // ----------------------------------------------------------------------
  // probes

  function automatic void handle_probe(bit [47:0] data);
    probe_req_t p = data;
    string message;
    int held = 8 - probes_since_reset + credits_since_reset;

    if (held < 1)
      fail($sformatf("probe sent while the slice held %0d credits", held));
    if (cycle < reset_rise_cycle + drain_min)
      fail($sformatf("probe %0d cycles after rst_n rose, DRAIN is %0d", cycle - reset_rise_cycle, drain_min));
    message = model.probe(p, cycle);
    if (message != "")
      fail($sformatf("probe id %0d agent %0d line %09h: %s", p.probe_id, p.agent, p.line, message));
    network.probe_seen(data, cycle);
    if (verbose)
      $display("cycle %0d: probe id %0d sequence %0d agent %0d line %09h", cycle, p.probe_id, p.sequence_number,
               p.agent, p.line);
    probes_since_reset++;
    last_probe_cycle = cycle;
    if (first_probe_after_reset < 0)
      first_probe_after_reset = cycle;
    probe_log.push_back(p);
    probe_log_cycle.push_back(cycle);
    if (probes_since_reset - credits_since_reset > 8)
      fail("testbench network holds more than 8 credits");
  endfunction

  // ----------------------------------------------------------------------
  // lookup driver and home node

  function automatic lookup_req_t make_request(int opcode, int agent, bit [35:0] line);
    lookup_req_t r;
    r.txn_id = next_txn;
    r.opcode = 3'(opcode);
    r.agent = 3'(agent);
    r.line = line;
    next_txn = next_txn + 14'd1;
    return r;
  endfunction

  // a request from the agents, as the home node would send it
  function automatic bit generate_request(output lookup_req_t r);
    for (int attempt = 0; attempt < 8; attempt++) begin
      bit [35:0] line = working_set[random.below(working_set.size())];
      bit [33:0] key = line_key(line);
      int agent = random.below(6);
      int opcode;
      if (agents.line_open(key))
        continue;
      agents.open_line(key);
      if (random.percent(1)) begin
        if (random.percent(50))
          r = make_request(4 + random.below(4), agent, line);
        else
          r = make_request(random.below(8), 6 + random.below(2), line);
        return 1;
      end
      if (agents.holds(agent, key)) begin
        int pick = random.below(100);
        opcode = (pick < 45) ? OP_EVICT : (pick < 55) ? OP_READ_UNIQUE : (pick < 85) ? OP_QUERY : OP_READ_SHARED;
      end else begin
        int pick = random.below(100);
        opcode = (pick < 50) ? OP_READ_SHARED : (pick < 70) ? OP_READ_UNIQUE : (pick < 95) ? OP_QUERY : OP_EVICT;
      end
      r = make_request(opcode, agent, line);
      if (opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE)
        agents.read_offered(agent, key);
      if (opcode == OP_EVICT)
        agents.drop(agent, key);
      return 1;
    end
    return 0;
  endfunction

  function automatic lookup_req_t filler_request();
    bit [35:0] line;
    filler_count++;
    line = {24'hf0f000 + 24'(filler_count % 64), 8'd255, 2'(filler_count % 4), model.slice_id};
    return make_request(OP_QUERY, filler_count % 6, line);
  endfunction

  function automatic void drive_lookup(output bit offered, output bit taken);
    lookup_req_t req;
    int source = 0;
    offered = 0;
    taken = 0;
    req = '0;

    if (stimulus.size() > 0 && stimulus[0].not_before <= cycle &&
        !agents.back_invalidation_pending(line_key(stimulus[0].req.line))) begin
      source = 1;
      if (!stimulus[0].hooked) begin
        bit [33:0] key = line_key(stimulus[0].req.line);
        agents.open_line(key);
        if (stimulus[0].req.agent <= 5) begin
          if (stimulus[0].req.opcode == OP_READ_SHARED || stimulus[0].req.opcode == OP_READ_UNIQUE)
            agents.read_offered(stimulus[0].req.agent, key);
          if (stimulus[0].req.opcode == OP_EVICT)
            agents.drop(stimulus[0].req.agent, key);
        end
        stimulus[0].hooked = 1;
      end
      req = stimulus[0].req;
    end else if (random_load > 0 && checking && rst_n) begin
      if (random_pending_valid && agents.back_invalidation_pending(line_key(random_pending.line)))
        source = 0;
      else if (random_pending_valid)
        source = 2;
      else if (random.percent(random_load) && generate_request(random_pending)) begin
        random_pending_valid = 1;
        source = 2;
      end
      if (source == 2)
        req = random_pending;
      else if (random_load >= 100 || hold_traffic) begin
        source = 3;
        req = filler_request();
      end
    end else if (hold_traffic) begin
      source = 3;
      req = filler_request();
    end

    offered = source != 0;
    lookup_req_valid = offered;
    lookup_req_data = req;
    if (!offered || !checking || !rst_n)
      return;
    taken = (lookup_req_ready === 1'b1);
    if (!taken) begin
      if (source == 2 && change_percent > 0 && random.percent(change_percent) &&
          random_pending.opcode == OP_QUERY) begin
        random_pending_valid = 0;
        agents.close_line(line_key(random_pending.line));
      end
      return;
    end

    begin
      flight_t entry;
      bit [33:0] key = line_key(req.line);
      bit [9:0] set_key = {req.line[11:4], req.line[3:2]};
      entry.req = req;
      entry.take = cycle;
      entry.capture = (source == 1) ? stimulus[0].capture : 0;
      entry.inject = (source == 1) ? stimulus[0].inject : INJECT_NONE;
      entry.fill_delay = (source == 1) ? stimulus[0].fill_delay : -1;
      entry.filler = (source == 3);
      flight.push_back(entry);
      if (source == 1)
        void'(stimulus.pop_front());
      if (source == 2)
        random_pending_valid = 0;

      // distances between lookups to one line and to one set
      if (last_take_line.exists(key) && cycle - last_take_line[key] <= 8)
        distance_line[cycle - last_take_line[key]]++;
      else if (last_take_set.exists(set_key) && cycle - last_take_set[set_key] <= 8)
        distance_set[cycle - last_take_set[set_key]]++;
      last_take_line[key] = cycle;
      last_take_set[set_key] = cycle;
    end
  endfunction

  // ----------------------------------------------------------------------
  // register ring master

  always @(negedge ring_clk)
    ring_step();

  function automatic void handle_ring_packet(bit [15:0] header, bit [15:0] data);
    if (verbose)
      $display("ring out %04h %04h at ring cycle %0d, clk cycle %0d", header, data, ring_cycle, cycle);
    if (ring_expect.size() > 0 && ring_expect[0].header == header && ring_expect[0].data == data) begin
      void'(ring_expect.pop_front());
      ring_forwarded++;
      return;
    end
    if (ring_own_waiting && header[15] && header[7:0] == ring_own_address && header[14] == ring_own_write) begin
      ring_own_waiting = 0;
      ring_own_done = 1;
      ring_own_out_cycle = cycle;
      ring_own_data = data;
      ring_own_error = header[13];
      ring_responses++;
      return;
    end
    if (ring_expect.size() > 0)
      fail($sformatf("ring packet %04h %04h out of order or altered, expected %04h %04h next", header, data,
                     ring_expect[0].header, ring_expect[0].data));
    fail($sformatf("unexpected ring packet %04h %04h", header, data));
  endfunction

  function automatic void ring_step();
    if (model == null)
      return;
    ring_cycle++;
    if (!ring_rst_n) begin
      if (!ring_reset_seen_low) begin
        ring_reset_seen_low = 1;
        ring_low_cycle = ring_cycle;
      end
      ring_out_flits.delete();
      if (ring_checking && ring_cycle >= ring_low_cycle + 2 && ring_out_valid === 1'b1)
        fail("ring node sent a flit while ring_rst_n was asserted");
    end else begin
      if (ring_reset_seen_low) begin
        ring_reset_seen_low = 0;
        ring_checking = 1;
      end
      if (ring_checking) begin
        if (ring_out_valid === 1'b1) begin
          ring_out_flits.push_back(ring_out_data);
          if (ring_out_flits.size() == 2) begin
            handle_ring_packet(ring_out_flits[0], ring_out_flits[1]);
            ring_out_flits.delete();
          end
        end else if (ring_out_flits.size() == 1) begin
          fail($sformatf("ring packet of a single flit %04h", ring_out_flits[0]));
        end
      end
    end

    // two flits and an idle cycle per packet
    ring_in_valid = 0;
    ring_in_data = 0;
    case (ring_phase)
      0: begin
        if (ring_tx.size() > 0 && ring_tx[0].not_before <= ring_cycle) begin
          ring_in_valid = 1;
          ring_in_data = ring_tx[0].header;
          ring_phase = 1;
          if (verbose)
            $display("ring in %04h %04h at ring cycle %0d, clk cycle %0d", ring_tx[0].header, ring_tx[0].data,
                     ring_cycle, cycle);
        end
      end
      1: begin
        ring_in_valid = 1;
        ring_in_data = ring_tx[0].data;
        if (!ring_tx[0].header[15] && ring_tx[0].header[12:8] == 5'd0)
          ring_own_in_cycle = cycle;
        void'(ring_tx.pop_front());
        ring_phase = 2;
      end
      default: ring_phase = 0;
    endcase
  endfunction

  function automatic bit [15:0] request_header(bit write, bit [4:0] hop, bit [7:0] address);
    return {1'b0, write, 1'b0, hop, address};
  endfunction

  // one request to this node, whose response the ring process collects
  task automatic ring_send(bit write, bit [7:0] address, bit [15:0] data, longint not_before);
    ring_packet_t p;
    p.header = request_header(write, 5'd0, address);
    p.data = write ? data : 16'h0000;
    p.not_before = not_before;
    ring_own_address = address;
    ring_own_write = write;
    ring_own_done = 0;
    ring_own_waiting = 1;
    ring_own_in_cycle = -1;
    ring_own_out_cycle = -1;
    ring_tx.push_back(p);
  endtask

  task automatic ring_wait(int timeout, output bit done);
    int waited = 0;
    while (!ring_own_done && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    done = ring_own_done;
    if (!done)
      ring_own_waiting = 0;
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] read_data,
                             output bit error);
    bit done;
    ring_send(write, address, data, 0);
    ring_wait(200, done);
    if (verbose)
      $display("ring %s %02h data %04h error %0d at cycle %0d", write ? "write" : "read", address,
               write ? data : ring_own_data, ring_own_error, cycle);
    if (!done)
      fail($sformatf("no ring response for %s of register %02h", write ? "write" : "read", address));
    read_data = ring_own_data;
    error = ring_own_error;
    if ((write || error) && read_data != 0)
      fail($sformatf("ring response to %s of %02h carries data %04h", write ? "write" : "failed read", address, read_data));
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit error;
    bit expect_error = !model.mapped(address) || address >= REG_STATUS;
    if (address == REG_CTRL && data[0])
      model.walker_enabled(cycle);
    if (address == REG_DRAIN && data < drain_min)
      drain_min = data;
    ring_access(1, address, data, read_data, error);
    if (error != expect_error)
      fail($sformatf("write of %04h to register %02h answered with error=%0d", data, address, error));
    if (!error)
      void'(model.write_register(address, data));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [15:0] value);
    bit error;
    ring_access(0, address, 0, value, error);
    if (error != !model.mapped(address))
      fail($sformatf("read of register %02h answered with error=%0d", address, error));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [15:0] expected, string where);
    bit [15:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", where, address, value, expected));
  endtask

  // every register, with the slice quiet
  task automatic check_registers(string where, int entries_in_use);
    bit [15:0] value;
    bit [15:0] status;
    int credits = 8 - probes_since_reset + credits_since_reset;
    bit running = model.walk_enable && model.slice_written;
    for (int a = 0; a <= REG_ERR_LOG; a++) begin
      if (!model.mapped(8'(a)) || a == REG_STATUS)
        continue;
      reg_expect(8'(a), model.read_register(8'(a)), where);
    end
    status = {5'b0, 5'(entries_in_use), 4'(credits), running, 1'b1};
    reg_expect(REG_STATUS, status, where);
    for (int a = REG_CORRECTED; a <= REG_FREED; a++) begin
      if (a == REG_CLEARED) begin
        reg_read(8'(a), value);
        if (value < model.saturate(model.cleared_min) || value > model.saturate(model.cleared_max))
          fail($sformatf("%s: CLEARED reads %0d, the walker cleared between %0d and %0d sharer bits", where, value,
                         model.cleared_min, model.cleared_max));
      end else begin
        reg_expect(8'(a), model.read_register(8'(a)), where);
      end
    end
    reg_read(REG_SWEEPS, value);
    if (value < last_sweeps)
      fail($sformatf("%s: SWEEPS went back from %0d to %0d", where, last_sweeps, value));
    last_sweeps = value;
  endtask

  // ----------------------------------------------------------------------
  // common test tasks

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send(int opcode, int agent, bit [35:0] line, int capture = 0, int inject = INJECT_NONE,
                      longint not_before = 0, int fill_delay = 0);
    stimulus_t s;
    s.req = make_request(opcode, agent, line);
    s.not_before = not_before;
    s.capture = capture;
    s.inject = inject;
    s.fill_delay = fill_delay;
    s.hooked = 0;
    if (capture != 0)
      captured.delete(capture);
    stimulus.push_back(s);
  endtask

  function automatic bit requests_in_flight();
    foreach (flight[i])
      if (!flight[i].filler)
        return 1;
    return 0;
  endfunction

  // wait for every request's result, not counting the fillers that hold the walker off
  task automatic settle_lookups();
    longint start = cycle;
    while (stimulus.size() > 0 || requests_in_flight() || random_pending_valid) begin
      @(posedge clk);
      if (cycle - start > 200000)
        fail("lookups did not complete");
    end
  endtask

  task automatic wait_captured(int capture);
    longint start = cycle;
    while (!captured.exists(capture)) begin
      @(posedge clk);
      if (cycle - start > 100000)
        fail($sformatf("result %0d never arrived", capture));
    end
  endtask

  task automatic expect_way(int capture, int way, bit victim, string what);
    wait_captured(capture);
    if (captured[capture].way != way || captured[capture].victim_valid != victim)
      fail($sformatf("%s: expected way %0d victim %0d, seen %s", what, way, victim, rsp_text(captured[capture])));
  endtask

  task automatic expect_status(int capture, bit [1:0] status, bit [5:0] sharers, string what);
    wait_captured(capture);
    if (captured[capture].status != status || captured[capture].sharers_before != sharers)
      fail($sformatf("%s: expected status %0d sharers %02h, seen %s", what, status, sharers, rsp_text(captured[capture])));
  endtask

  task automatic wait_probe_count(int count, int timeout, string what);
    longint start = cycle;
    while (probe_log.size() < count) begin
      @(posedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: %0d probes seen, waited for %0d", what, probe_log.size(), count));
    end
  endtask

  function automatic int probes_for(bit [35:0] line, int agent, int from);
    int count = 0;
    for (int i = from; i < probe_log.size(); i++)
      if (probe_log[i].line[35:2] == line[35:2] && (agent < 0 || probe_log[i].agent == agent))
        count++;
    return count;
  endfunction

  task automatic wait_probe_of(bit [35:0] line, int agent, int from, int timeout, string what);
    longint start = cycle;
    while (probes_for(line, agent, from) == 0) begin
      @(posedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: no probe of line %09h agent %0d within %0d cycles", what, line, agent, timeout));
    end
  endtask

  task automatic wait_answers();
    longint start = cycle;
    while (network.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail("probe answers still outstanding");
    end
  endtask

  task automatic wait_sweeps(int count, int timeout, string what);
    bit [15:0] start_value;
    bit [15:0] value;
    longint start = cycle;
    reg_read(REG_SWEEPS, start_value);
    value = start_value;
    while (value < start_value + count) begin
      idle(500);
      reg_read(REG_SWEEPS, value);
      if (cycle - start > timeout)
        fail($sformatf("%s: SWEEPS went from %0d to %0d in %0d cycles", what, start_value, value, cycle - start));
    end
    last_sweeps = value;
  endtask

  task automatic configure(bit [1:0] slice, bit [15:0] drain);
    reg_write(REG_SLICE_ID, {14'b0, slice});
    reg_write(REG_DRAIN, drain);
  endtask

  task automatic wait_drain();
    while (cycle < reset_rise_cycle + drain_min + 2)
      @(posedge clk);
  endtask

  task automatic walker_on();
    reg_write(REG_CTRL, 16'h0001);
  endtask

  // walker off, every round answered and applied, so the model is exact again
  task automatic walker_off();
    string message;
    longint start;
    reg_write(REG_CTRL, 16'h0000);
    network.hold_answers = 0;
    network.withhold_credits = 0;
    if (probes_since_reset - credits_since_reset - network.credit_due.size() - network.credits_to_release > 0)
      network.release_credits(probes_since_reset - credits_since_reset - network.credit_due.size() -
                              network.credits_to_release);
    start = cycle;
    while (network.outstanding() > 0 || cycle - last_probe_cycle < 400 || model.unanswered > 0) begin
      @(posedge clk);
      if (cycle - start > 40000)
        fail("walker did not go quiet");
    end
    settle_lookups();
    message = model.settle(cycle);
    if (message != "")
      fail(message);
  endtask

  // evict every listed agent of the lines given, walker off
  task automatic evict_lines(bit [35:0] lines[$]);
    foreach (lines[i]) begin
      bit [5:0] sharers = model.sharers_of(lines[i]);
      for (int a = 0; a < 6; a++)
        if (sharers[a])
          send(OP_EVICT, a, lines[i]);
    end
    settle_lookups();
    foreach (lines[i])
      if (model.find_way(lines[i]) >= 0)
        fail($sformatf("line %09h still recorded after its evicts", lines[i]));
  endtask

  task automatic query_lines(bit [35:0] lines[$]);
    foreach (lines[i])
      send(OP_QUERY, i % 6, lines[i]);
    settle_lookups();
  endtask

  task automatic build_working_set(int sets, int tags, int hot_sets, int hot_tags);
    working_set.delete();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < sets; s++)
        for (int t = 0; t < tags; t++)
          working_set.push_back(make_line(b, (s * 37 + b * 11 + 3) % 250, 24'h010000 + 24'(t * 4099 + s)));
      for (int s = 0; s < hot_sets; s++)
        for (int t = 0; t < hot_tags; t++)
          working_set.push_back(make_line(b, 250 + s, 24'h800000 + 24'(t * 131 + s)));
    end
  endtask

  task automatic report_model();
    $display("model: %0d results, %0d hits, %0d misses, %0d victims (%0d away from the pointer, %0d with pending bits unknown), %0d errors, %0d uncorrectable",
             results_checked, model.stat_hits, model.stat_misses, model.stat_victims, model.stat_rotations,
             model.stat_lenient, model.stat_errors, model.stat_uncorrectable);
    $display("walker: %0d probes, %0d answers (%0d present), %0d responses dropped, clears applied %0d, spared by fill %0d, stale %0d, ambiguous orders %0d",
             model.probes, network.answered, network.present_count, model.dropped, model.stat_events_applied,
             model.stat_events_spared, model.stat_stale, model.stat_ambiguous);
    $display("agents: %0d grants (%0d delivered late), %0d silent drops, %0d back-invalidations (%0d waited for a fill); ring: %0d responses, %0d packets forwarded",
             agents.grants, agents.late_fills, agents.silent_drops, agents.back_invalidated,
             agents.deferred_back_invalidations, ring_responses, ring_forwarded);
  endtask

  // ----------------------------------------------------------------------
  // latency, bypass distances, a hot set and held victim lines

  task automatic test_pipeline();
    longint base;
    bit [35:0] full_set[$];
    bit [35:0] hot[$];
    configure(2'd1, 16'd1024);

    note("uncontended latency");
    for (int i = 0; i < 24; i++) begin
      send(i % 4, i % 6, make_line(i % 4, 17 + i, 24'h000100 + 24'(i % 3)));
      settle_lookups();
      idle(12);
    end
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);

    note("operations on one line and one set at every distance from 1 to 8");
    for (int d = 1; d <= 8; d++) begin
      int bank = d % 4;
      int set = 100 + d;
      bit [35:0] x = make_line(bank, set, 24'h00a000 + 24'(d));
      bit [35:0] y = make_line(bank, set, 24'h00b000 + 24'(d));
      bit [35:0] z = make_line(bank, set, 24'h00c000 + 24'(d));

      base = cycle + 4;
      send(OP_READ_SHARED, 0, x, 0, INJECT_NONE, base);
      send(OP_READ_SHARED, 1, x, 0, INJECT_NONE, base + d);
      send(OP_READ_UNIQUE, 2, x, 0, INJECT_NONE, base + 2 * d);
      send(OP_QUERY, 3, x, 0, INJECT_NONE, base + 3 * d);
      send(OP_EVICT, 2, x, 0, INJECT_NONE, base + 4 * d);
      send(OP_READ_SHARED, 3, x, 0, INJECT_NONE, base + 5 * d);
      send(OP_READ_SHARED, 4, y, 0, INJECT_NONE, base + 6 * d);
      send(OP_READ_UNIQUE, 5, z, 0, INJECT_NONE, base + 7 * d);
      send(OP_EVICT, 3, x, 0, INJECT_NONE, base + 8 * d);
      send(OP_READ_SHARED, 0, z, 0, INJECT_NONE, base + 9 * d);
      send(OP_READ_SHARED, 1, x, 0, INJECT_NONE, base + 10 * d);
      send(OP_EVICT, 4, y, 0, INJECT_NONE, base + 11 * d);
      send(OP_QUERY, 2, y, 0, INJECT_NONE, base + 12 * d);
      settle_lookups();

      // a set filling up, then victims, all at spacing d
      full_set.delete();
      for (int t = 0; t < 19; t++)
        full_set.push_back(make_line(bank, set + 20, 24'h00d000 + 24'(t * 16 + d)));
      base = cycle + 4;
      for (int k = 0; k < 40; k++) begin
        int pick = random.below(100);
        int agent = random.below(6);
        int opcode = (pick < 55) ? OP_READ_SHARED : (pick < 70) ? OP_READ_UNIQUE : (pick < 85) ? OP_EVICT : OP_QUERY;
        send(opcode, agent, full_set[random.below(full_set.size())], 0, INJECT_NONE, base + k * d);
      end
      settle_lookups();
    end
    for (int d = 1; d <= 8; d++)
      if (distance_line[d] == 0 || distance_set[d] == 0)
        fail($sformatf("distance %0d between lookups to one line or one set was not exercised", d));
    $display("bypass: lookups to one line at distance 1..8: %0d %0d %0d %0d %0d %0d %0d %0d",
             distance_line[1], distance_line[2], distance_line[3], distance_line[4], distance_line[5],
             distance_line[6], distance_line[7], distance_line[8]);
    $display("bypass: lookups to one set at distance 1..8: %0d %0d %0d %0d %0d %0d %0d %0d",
             distance_set[1], distance_set[2], distance_set[3], distance_set[4], distance_set[5],
             distance_set[6], distance_set[7], distance_set[8]);

    note("two reads of one line with nothing else in flight, at every distance from 1 to 10");
    for (int d = 1; d <= 10; d++)
      for (int bank = 0; bank < 4; bank++) begin
        bit [35:0] x = make_line(bank, 130 + d, 24'h00f000 + 24'(bank));
        settle_lookups();
        idle(20);
        base = cycle + 2;
        send(OP_READ_SHARED, bank, x, 0, INJECT_NONE, base);
        send(OP_READ_SHARED, bank + 1, x, 30, INJECT_NONE, base + d);
        settle_lookups();
        expect_status(30, ST_HIT, 6'(1 << bank), $sformatf("second read of a line %0d cycles after the first", d));
        idle(20);
        base = cycle + 2;
        send(OP_EVICT, bank, x, 0, INJECT_NONE, base);
        send(OP_QUERY, bank + 2, x, 31, INJECT_NONE, base + d);
        settle_lookups();
        expect_status(31, ST_HIT, 6'(2 << bank), $sformatf("query %0d cycles after an evict", d));
      end

    note("three updates of one set held back by reads of other sets of its bank");
    for (int busy = 0; busy <= 14; busy++) begin
      int bank = busy % 4;
      int set = 150 + busy;
      bit [35:0] x = make_line(bank, set, 24'h00f100);
      bit [35:0] y = make_line(bank, set, 24'h00f101);
      send(OP_READ_SHARED, 0, x);
      send(OP_READ_SHARED, 0, y);
      settle_lookups();
      idle(20);
      base = cycle + 2;
      send(OP_READ_SHARED, 1, x, 0, INJECT_NONE, base);
      send(OP_READ_SHARED, 2, y, 0, INJECT_NONE, base + 1);
      send(OP_READ_SHARED, 3, x, 0, INJECT_NONE, base + 2);
      for (int k = 0; k < busy; k++)
        send(OP_QUERY, k % 6, make_line(bank, (set + 1 + k) % 256, 24'h00f200), 0, INJECT_NONE, base + 3 + k);
      send(OP_QUERY, 4, x, 32, INJECT_NONE, base + 3 + busy);
      send(OP_QUERY, 5, y, 33, INJECT_NONE, base + 3 + busy);
      for (int k = 0; k < 12; k++)
        send(OP_QUERY, k % 6, make_line(bank, (set + 20 + k) % 256, 24'h00f200), 0, INJECT_NONE, base + 5 + busy + k);
      send(OP_QUERY, 4, x, 34, INJECT_NONE, base + 17 + busy);
      settle_lookups();
      expect_status(32, ST_HIT, 6'b001011, $sformatf("read of a set after three held updates and %0d other reads", busy));
      expect_status(33, ST_HIT, 6'b000101, "second way of the held set");
      expect_status(34, ST_HIT, 6'b001011, "held set once the bank is free");
    end

    note("a request for a victim line taken right behind the allocation, then one held by the home node");
    full_set.delete();
    for (int w = 0; w < WAYS; w++) begin
      full_set.push_back(make_line(3, 77, 24'h00e000 + 24'(w)));
      send(OP_READ_SHARED, w % 6, full_set[w]);
    end
    settle_lookups();
    back_invalidate_min = 30;
    back_invalidate_max = 30;
    begin
      int victim_way = model.pointer[3];
      bit [35:0] victim_line = full_set[victim_way];
      bit [35:0] new_line = make_line(3, 77, 24'h00e0ff);
      base = cycle + 4;
      send(OP_READ_SHARED, 5, new_line, 1, INJECT_NONE, base);
      send(OP_QUERY, 0, victim_line, 2, INJECT_NONE, base + 1);
      send(OP_READ_SHARED, 4, victim_line, 3, INJECT_NONE, base + 2);
      send(OP_QUERY, 1, victim_line, 4, INJECT_NONE, base + 3);
      send(OP_QUERY, 2, victim_line, 5, INJECT_NONE, base + 9);
      settle_lookups();
      expect_way(1, victim_way, 1, "allocation into a full set");
      expect_status(2, ST_MISS, 6'h00, "query of the victim line right behind its allocation");
      if (captured[2] != {captured[2].txn_id, 2'd1, 48'h0})
        fail($sformatf("query of a victim line: every field but status and txn_id must be 0, seen %s", rsp_text(captured[2])));
      expect_status(3, ST_MISS, 6'h00, "read of the victim line right behind its allocation");
      expect_status(4, ST_HIT, 6'h10, "query after the victim line was allocated again");
      if (captured_take[5] < captured_take[1] + 6 + 30)
        fail("home node sent a request for a line under back-invalidation");
    end
    back_invalidate_min = 1;
    back_invalidate_max = 20;

    note("a read of X and, one cycle later, a read of Y that displaces X");
    begin
      int bank = 2;
      int set = 170;
      int way = model.pointer[bank];
      bit [35:0] x = make_line(bank, set, 24'h00e100);
      bit [35:0] y = make_line(bank, set, 24'h00e101);
      bit [36:0] fill_key;
      full_set.delete();
      for (int w = 0; w < WAYS; w++) begin
        full_set.push_back(make_line(bank, set, 24'h00e110 + 24'(w)));
        send(OP_READ_SHARED, 2 + w % 4, full_set[w]);
      end
      send(OP_EVICT, 2 + way % 4, full_set[way]);
      settle_lookups();
      base = cycle + 4;
      send(OP_READ_SHARED, 0, x, 40, INJECT_NONE, base, 25);
      send(OP_READ_SHARED, 1, y, 41, INJECT_NONE, base + 1);
      settle_lookups();
      expect_way(40, way, 0, "X takes the only free way");
      expect_way(41, way, 1, "Y displaces X");
      if (captured[41].victim_tag != x[35:12] || captured[41].victim_sharers != 6'b000001)
        fail($sformatf("Y must displace X with agent 0 listed, seen %s", rsp_text(captured[41])));
      fill_key = {3'd0, line_key(x)};
      while (agents.back_invalidation_pending(line_key(x)) || agents.fill_on_its_way(0, line_key(x)))
        @(posedge clk);
      if (!agents.fill_delivered.exists(fill_key) || !agents.back_invalidation_sent.exists(fill_key))
        fail("X's fill or its back-invalidation never reached agent 0");
      if (agents.back_invalidation_sent[fill_key] < agents.fill_delivered[fill_key])
        fail($sformatf("back-invalidation of X sent in cycle %0d, before X's fill landed in cycle %0d",
                       agents.back_invalidation_sent[fill_key], agents.fill_delivered[fill_key]));
      if (agents.holds(0, line_key(x)))
        fail("agent 0 still holds X after its back-invalidation");
      send(OP_QUERY, 3, x, 42);
      settle_lookups();
      expect_status(42, ST_MISS, 6'h00, "X after its back-invalidation");
      full_set[way] = y;
      evict_lines(full_set);
    end

    note("one hot set with random gaps");
    working_set.delete();
    for (int t = 0; t < 20; t++)
      working_set.push_back(make_line(2, 33, 24'h0f0000 + 24'(t)));
    for (int t = 0; t < 12; t++)
      working_set.push_back(make_line(2, 34, 24'h0f1000 + 24'(t)));
    for (int t = 0; t < 6; t++)
      working_set.push_back(make_line(3, 33, 24'h0f2000 + 24'(t)));
    random_load = 70;
    fill_max = 12;
    idle(3000);
    random_load = 0;
    settle_lookups();
    hot = working_set;
    query_lines(hot);
    check_registers("pipeline", 0);
  endtask

  // ----------------------------------------------------------------------
  // every lookup to bank 0, each one writing its set

  task automatic test_one_bank();
    bit [35:0] lines[$];
    configure(2'd0, 16'd1024);
    for (int s = 0; s < 256; s++)
      lines.push_back(make_line(0, s, 24'h123000 + 24'(s)));

    measuring = 1;
    for (int pass = 0; pass < 4; pass++)
      for (int s = 0; s < 256; s++)
        send((pass == 2) ? OP_READ_UNIQUE : OP_READ_SHARED, pass, lines[s]);
    for (int k = 0; k < 300; k++)
      send((k % 2 == 0) ? OP_READ_SHARED : OP_EVICT, (k / 2) % 6, make_line(0, 5, 24'h777000 + 24'(k % 3)));
    settle_lookups();
    measuring = 0;
    $display("one bank: %0d lookups taken in %0d offered cycles, ready withheld in %0d", taken_cycles, offered_cycles,
             withheld_cycles);
    $display("FIGURE one_bank_lookup_rate_pct %0.2f", 100.0 * taken_cycles / offered_cycles);
    if (withheld_cycles == 0)
      $display("note: lookup_req_ready never dropped under the one-bank load");

    idle(50);
    query_lines(lines);
    for (int s = 0; s < 256; s++)
      if (model.sharers_of(lines[s]) != 6'b001100)
        fail($sformatf("line %09h lists %06b after the one-bank passes", lines[s], model.sharers_of(lines[s])));
    check_registers("one bank", 0);
  endtask

  // ----------------------------------------------------------------------
  // opcodes, agents, misses and victim order, walker off

  task automatic test_opcodes();
    bit [35:0] x;
    bit [35:0] y;
    bit [35:0] sets[4][$];
    configure(2'd2, 16'd1024);
    x = make_line(1, 20, 24'h0abcde);
    y = make_line(1, 20, 24'h0abcdf);

    send(OP_READ_SHARED, 0, x, 1);
    for (int op = 4; op < 8; op++)
      for (int a = 0; a < 6; a++) begin
        send(op, a, x);
        send(op, a, y);
      end
    for (int a = 6; a < 8; a++)
      for (int op = 0; op < 8; op++) begin
        send(op, a, x);
        send(op, a, y);
      end
    send(OP_QUERY, 4, x, 2);
    send(OP_EVICT, 3, x, 3);
    send(OP_READ_UNIQUE, 1, x, 4);
    send(OP_READ_SHARED, 2, {x[35:2], 2'b11});
    send(OP_READ_UNIQUE, 2, {x[35:2], 2'b01});
    send(OP_EVICT, 5, {x[35:2], 2'b10}, 5);
    send(OP_READ_UNIQUE, 2, x);
    send(OP_EVICT, 2, x, 6);
    send(OP_QUERY, 2, x, 7);
    send(OP_EVICT, 0, y, 8);
    send(OP_QUERY, 0, y, 9);
    settle_lookups();
    expect_way(1, 0, 0, "first allocation");
    expect_status(2, ST_HIT, 6'b000001, "query after error opcodes");
    expect_status(3, ST_HIT, 6'b000001, "evict by an agent not listed");
    if (captured[3].sharers_after != 6'b000001)
      fail("evict by an unlisted agent changed the sharers");
    if (!captured[5].unique_line || captured[5].sharers_after != 6'b000100)
      fail($sformatf("evict by an unlisted agent of a unique line: %s", rsp_text(captured[5])));
    if (captured[6].sharers_after != 0 || captured[6].unique_line)
      fail($sformatf("evict of the last sharer: %s", rsp_text(captured[6])));
    expect_status(7, ST_MISS, 6'h00, "query after the last sharer left");
    expect_status(8, ST_MISS, 6'h00, "evict miss");

    note("victim order, with a pointer for each bank");
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < WAYS; w++) begin
        sets[b].push_back(make_line(b, 60 + b, 24'h0c0000 + 24'(b * 256 + w)));
        send(OP_READ_SHARED, (w + b) % 6, sets[b][w]);
      end
    settle_lookups();
    for (int b = 0; b < 4; b++) begin
      send(OP_EVICT, (9 + b) % 6, sets[b][9]);
      send(OP_EVICT, (3 + b) % 6, sets[b][3]);
    end
    for (int b = 0; b < 4; b++) begin
      send(OP_READ_SHARED, 0, make_line(b, 60 + b, 24'h0d0000 + 24'(b)), 10 + b);
      send(OP_READ_UNIQUE, 1, make_line(b, 60 + b, 24'h0d0100 + 24'(b)), 20 + b);
    end
    settle_lookups();
    for (int b = 0; b < 4; b++) begin
      expect_way(10 + b, 3, 0, "lowest invalid way first");
      expect_way(20 + b, 9, 0, "next invalid way");
    end
    for (int k = 0; k < 3 + 6 * 4; k++) begin
      int b = (k < 3) ? 0 : k % 4;
      send(OP_READ_SHARED, k % 6, make_line(b, 60 + b, 24'h0e0000 + 24'(k)), 100 + k);
    end
    settle_lookups();
    expect_way(100, 0, 1, "round robin from pointer 0");
    expect_way(101, 1, 1, "round robin continues");
    expect_way(102, 2, 1, "round robin continues");
    expect_way(103, 0, 1, "bank 3 has its own pointer");
    expect_way(104, 3, 1, "bank 0 keeps its pointer");
    expect_way(105, 0, 1, "bank 1 has its own pointer");
    for (int k = 0; k < 40; k++) begin
      int b = k % 2;
      send(OP_READ_UNIQUE, k % 6, make_line(b, 90 + (k % 3), 24'h0f0000 + 24'(k)));
    end
    for (int k = 0; k < 40; k++)
      send(OP_READ_SHARED, (k + 1) % 6, make_line(0, 60, 24'h0f8000 + 24'(k)));
    settle_lookups();
    query_lines(sets[0]);
    check_registers("opcodes", 0);
  endtask
  // ----------------------------------------------------------------------
  // walker rounds against fills and reuse

  task automatic test_walker();
    bit [35:0] full_set[$];
    bit [35:0] all_lines[$];
    bit [35:0] q_line;
    bit [35:0] m_line;
    bit [35:0] n_line;
    bit [35:0] k_line;
    bit [35:0] j_line;
    bit [35:0] e_line;
    bit [35:0] f_line;
    bit [15:0] entries_seen;
    int start;
    int victim_way;
    configure(2'd3, 16'd600);
    wait_drain();
    entries_seen = 0;

    note("a full set reused while the walker waits to mark it (scan, then reuse, then mark)");
    for (int w = 0; w < WAYS; w++) begin
      full_set.push_back(make_line(1, 7, 24'h200000 + 24'(w)));
      send(OP_READ_SHARED, w % 6, full_set[w]);
    end
    settle_lookups();
    idle(10);
    hold_traffic = 1;
    idle(4);
    walker_on();
    idle(8000);
    start = probe_log.size();
    if (start != 0)
      fail("probe while every cycle carried a lookup");
    victim_way = model.pointer[1];
    q_line = make_line(1, 7, 24'h2000ff);
    send(OP_READ_SHARED, victim_way % 6, q_line, 1);
    send(OP_READ_SHARED, 5, full_set[3]);
    settle_lookups();
    expect_way(1, victim_way, 1, "reuse of a scanned way");
    idle(20);
    hold_traffic = 0;
    wait_probe_of(q_line, victim_way % 6, start, 40000, "mark after the reuse");
    wait_probe_of(full_set[3], 5, start, 40000, "mark after a fill");
    wait_answers();
    start = probe_log.size();
    wait_probe_of(q_line, victim_way % 6, start, 80000, "the reused way on a later sweep");
    walker_off();
    full_set[victim_way] = q_line;
    query_lines(full_set);
    evict_lines(full_set);

    note("fill between the response and the clear, with the clear held off by lookups");
    m_line = make_line(2, 9, 24'h300000);
    send(OP_READ_SHARED, 1, m_line);
    send(OP_READ_SHARED, 3, m_line);
    settle_lookups();
    agents.silent_drop(1, line_key(m_line));
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(m_line, 1, start, 40000, "first round");
    wait_probe_of(m_line, 3, start, 2000, "first round");
    hold_traffic = 1;
    idle(4);
    network.release_answers(cycle, 1, 4);
    wait_answers();
    idle(10);
    send(OP_READ_SHARED, 1, m_line, 2);
    settle_lookups();
    expect_status(2, ST_HIT, 6'b001010, "fill while the clear is held off");
    idle(10);
    hold_traffic = 0;
    walker_off();
    send(OP_QUERY, 0, m_line, 3);
    settle_lookups();
    expect_status(3, ST_HIT, 6'b001010, "a fill spares the agent");

    note("the same unloaded, where the clear and the fill meet in either order");
    m_line = make_line(2, 9, 24'h300001);
    send(OP_READ_SHARED, 1, m_line);
    send(OP_READ_SHARED, 3, m_line);
    settle_lookups();
    agents.silent_drop(1, line_key(m_line));
    network.hold_answers = 1;
    network.snapshot_min = 1;
    network.snapshot_max = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(m_line, 1, start, 40000, "unloaded round");
    wait_probe_of(m_line, 3, start, 2000, "unloaded round");
    idle(3);
    network.snapshot_max = 6;
    network.release_answers(cycle, 1, 2);
    send(OP_READ_SHARED, 1, m_line);
    settle_lookups();
    walker_off();
    send(OP_QUERY, 0, m_line, 4);
    settle_lookups();
    expect_status(4, ST_HIT, 6'b001010, "unloaded fill");
    evict_lines('{make_line(2, 9, 24'h300000), m_line});

    note("reuse between the response and the clear, by another line and by the same line");
    n_line = make_line(3, 11, 24'h400000);
    send(OP_READ_SHARED, 2, n_line);
    settle_lookups();
    agents.silent_drop(2, line_key(n_line));
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(n_line, 2, start, 40000, "round before reuse");
    hold_traffic = 1;
    idle(4);
    network.release_answers(cycle, 1, 4);
    wait_answers();
    send(OP_EVICT, 2, n_line);
    send(OP_READ_SHARED, 2, make_line(3, 11, 24'h400001), 5);
    settle_lookups();
    expect_way(5, 0, 0, "reuse of the probed way");
    idle(10);
    hold_traffic = 0;
    walker_off();
    send(OP_QUERY, 0, make_line(3, 11, 24'h400001), 6);
    settle_lookups();
    expect_status(6, ST_HIT, 6'b000100, "reused way keeps its new sharer");

    n_line = make_line(3, 11, 24'h400002);
    send(OP_READ_SHARED, 4, n_line);
    settle_lookups();
    agents.silent_drop(4, line_key(n_line));
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(n_line, 4, start, 40000, "round before same-line reuse");
    hold_traffic = 1;
    idle(4);
    network.release_answers(cycle, 1, 4);
    wait_answers();
    send(OP_EVICT, 4, n_line);
    send(OP_READ_SHARED, 4, n_line, 7);
    settle_lookups();
    expect_way(7, 1, 0, "same line allocated again");
    idle(10);
    hold_traffic = 0;
    walker_off();
    send(OP_QUERY, 0, n_line, 8);
    settle_lookups();
    expect_status(8, ST_HIT, 6'b010000, "stale answer after the line came back");

    note("reuse between the mark and the response");
    n_line = make_line(3, 11, 24'h400003);
    send(OP_READ_SHARED, 0, n_line);
    settle_lookups();
    agents.silent_drop(0, line_key(n_line));
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(n_line, 0, start, 40000, "round before reuse");
    send(OP_EVICT, 0, n_line);
    send(OP_READ_SHARED, 0, make_line(3, 11, 24'h400004), 9);
    settle_lookups();
    network.release_answers(cycle, 1, 4);
    walker_off();
    send(OP_QUERY, 1, make_line(3, 11, 24'h400004), 10);
    settle_lookups();
    expect_status(10, ST_HIT, 6'b000001, "reuse while the probe is out");
    evict_lines('{make_line(3, 11, 24'h400001), make_line(3, 11, 24'h400002), make_line(3, 11, 24'h400004)});

    note("evict and read again into the same way before the absent answer arrives, on each probe-table entry");
    for (int entry = 0; entry < 16; entry++) begin
      bit [35:0] decoys[$];
      int set = 12 + entry;
      int agent = entry % 6;
      int left = entry;
      int absent;
      while (left > 0) begin
        int count = (left > 6) ? 6 : left;
        decoys.push_back(make_line(3, set, 24'h410000 + 24'(entry * 16 + decoys.size())));
        for (int a = 0; a < count; a++)
          send(OP_READ_SHARED, a, decoys[decoys.size() - 1]);
        left -= count;
      end
      e_line = make_line(3, set, 24'h400010 + 24'(entry));
      send(OP_READ_SHARED, agent, e_line);
      settle_lookups();
      network.hold_answers = 1;
      network.snapshot_min = 40;
      network.snapshot_max = 40;
      start = probe_log.size();
      walker_on();
      wait_probe_of(e_line, agent, start, 40000, "round before the evict");
      entries_seen[probe_log[probe_log.size() - 1].probe_id] = 1;

      // Lookups of other sets take every cycle from the evict to the read, so
      // the pipeline never idles while the way is free.
      hold_traffic = 1;
      send(OP_EVICT, agent, e_line);
      settle_lookups();
      idle(45);
      network.snapshot_min = 1;
      network.snapshot_max = 6;
      send(OP_READ_SHARED, agent, e_line, 12);
      settle_lookups();
      expect_way(12, decoys.size(), 0, "the line comes back into its way");
      idle(4);
      hold_traffic = 0;
      absent = network.answered - network.present_count;
      network.release_answers(cycle, 1, 4);
      wait_answers();
      if (network.answered - network.present_count != absent + 1)
        fail("expected one absent answer, from the agent that evicted the line");
      walker_off();
      send(OP_QUERY, (agent + 1) % 6, e_line, 13);
      settle_lookups();
      expect_status(13, ST_HIT, 6'(1 << agent), "the clear of the absent answer keeps the agent");
      decoys.push_back(e_line);
      evict_lines(decoys);
    end
    $display("walker: evict and read again tried on %0d of the 16 probe-table entries", $countones(entries_seen));

    note("a probe that reaches the agent between its read's lookup and its fill");
    f_line = make_line(0, 14, 24'h500010);
    send(OP_READ_SHARED, 3, f_line);
    send(OP_READ_SHARED, 4, f_line);
    settle_lookups();
    agents.silent_drop(3, line_key(f_line));
    send(OP_READ_SHARED, 3, f_line, 14, INJECT_NONE, 0, 12000);
    settle_lookups();
    expect_status(14, ST_HIT, 6'b011000, "read by a listed agent that dropped the line");
    start = probe_log.size();
    walker_on();
    wait_probe_of(f_line, 3, start, 40000, "probe while the fill is on its way");
    wait_answers();
    if (!agents.fill_on_its_way(3, line_key(f_line)))
      fail("the fill landed before the probe reached the agent");
    walker_off();
    send(OP_QUERY, 0, f_line, 15);
    settle_lookups();
    expect_status(15, ST_HIT, 6'b011000, "an agent with its fill on the way stays listed");
    while (agents.fill_on_its_way(3, line_key(f_line)))
      @(posedge clk);
    evict_lines('{f_line});

    note("fill while the probe is out, answered absent afterwards");
    j_line = make_line(1, 15, 24'h600000);
    send(OP_READ_SHARED, 1, j_line);
    send(OP_READ_SHARED, 5, j_line);
    settle_lookups();
    agents.silent_drop(5, line_key(j_line));
    network.hold_answers = 1;
    network.snapshot_min = 1;
    network.snapshot_max = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_of(j_line, 5, start, 40000, "round before the fill");
    idle(4);
    send(OP_READ_SHARED, 5, j_line);
    settle_lookups();
    network.release_answers(cycle, 1, 4);
    network.snapshot_max = 6;
    walker_off();
    send(OP_QUERY, 0, j_line, 11);
    settle_lookups();
    expect_status(11, ST_HIT, 6'b100010, "fill between the probe and its answer");
    evict_lines('{j_line});

    note("a round answered all present, and the next sweep probes the way again");
    k_line = make_line(0, 13, 24'h500000);
    send(OP_READ_SHARED, 4, k_line);
    settle_lookups();
    start = probe_log.size();
    walker_on();
    wait_probe_of(k_line, 4, start, 40000, "first round");
    start = probe_log.size();
    wait_probe_of(k_line, 4, start, 80000, "the round after an all-present round");
    walker_off();
    evict_lines('{k_line});

    note("WALK_GAP stretches a sweep to at least 1,023 gaps");
    reg_write(REG_WALK_GAP, 16'd16);
    walker_on();
    wait_sweeps(1, 80000, "first sweep with WALK_GAP 16");
    begin
      longint sweep_start = cycle;
      wait_sweeps(1, 80000, "second sweep with WALK_GAP 16");
      if (cycle - sweep_start + 1300 < 1023 * 16)
        fail($sformatf("a sweep with WALK_GAP 16 took about %0d cycles", cycle - sweep_start));
      $display("walker: a sweep with WALK_GAP 16 took about %0d cycles", cycle - sweep_start);
    end
    walker_off();
    reg_write(REG_WALK_GAP, 16'd0);
    check_registers("walker", 0);
  endtask

  // ----------------------------------------------------------------------
  // probe credits and the probe table

  task automatic test_credits();
    bit [35:0] lines[$];
    bit [35:0] decoys[$];
    bit [35:0] x_line;
    bit [35:0] y_line;
    bit [15:0] status;
    int start;
    configure(2'd0, 16'd520);
    wait_drain();

    note("probes stop with no credit and resume one per credit");
    for (int w = 0; w < 12; w++) begin
      lines.push_back(make_line(0, 50, 24'h700000 + 24'(w)));
      send(OP_READ_SHARED, w % 6, lines[w]);
    end
    settle_lookups();
    network.withhold_credits = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 8, 40000, "eight probes on eight credits");
    idle(1500);
    if (probe_log.size() != start + 8)
      fail("probes continued with no credit");
    reg_read(REG_STATUS, status);
    if (status[5:2] != 0)
      fail($sformatf("STATUS shows %0d credits, the network holds all eight", status[5:2]));
    for (int k = 0; k < 4; k++) begin
      network.release_credits(1);
      wait_probe_count(start + 9 + k, 2000, "one probe per returned credit");
      idle(200);
      if (probe_log.size() != start + 9 + k)
        fail("more probes than credits returned");
    end
    walker_off();
    evict_lines(lines);

    note("a late clear must leave a reused way's new round alone");
    for (int w = 0; w < 8; w++) begin
      decoys.push_back(make_line(0, 61 + w, 24'h710000 + 24'(w)));
      send(OP_READ_SHARED, w % 3, decoys[w]);
    end
    settle_lookups();
    foreach (decoys[w])
      agents.silent_drop(w % 3, line_key(decoys[w]));
    network.withhold_credits = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 8, 40000, "probes that take all eight credits");
    wait_answers();
    x_line = make_line(0, 60, 24'h710008);
    y_line = make_line(0, 60, 24'h710009);
    send(OP_READ_SHARED, 3, x_line);
    settle_lookups();
    agents.silent_drop(3, line_key(x_line));
    begin
      longint start_wait = cycle;
      status = 0;
      while (status[10:6] != 1) begin
        idle(200);
        reg_read(REG_STATUS, status);
        if (cycle - start_wait > 120000)
          fail("the walker never marked the line waiting for a credit");
      end
    end
    hold_traffic = 1;
    idle(4);
    send(OP_EVICT, 3, x_line);
    send(OP_READ_SHARED, 5, y_line, 1);
    settle_lookups();
    expect_way(1, 0, 0, "reuse of a way whose probe is queued");
    idle(10);
    hold_traffic = 0;
    // The walker comes back to the reused way and finds it named by the old
    // round, whose probe still waits for a credit. It waits at the set for
    // that round, so SWEEPS stops, where an empty sweep takes about 5,000
    // cycles.
    wait_sweeps(1, 120000, "walker starts a sweep after the reuse");
    idle(1000);
    reg_read(REG_SWEEPS, status);
    idle(20000);
    reg_expect(REG_SWEEPS, status, "walker waits at the reused way while the old round's probe has no credit");
    if (probe_log.size() != start + 8)
      fail("probe with no credit");
    network.hold_answers = 1;
    network.release_credits(1);
    wait_probe_count(start + 9, 2000, "probe of the old line");
    if (probe_log[start + 8].line[35:2] != x_line[35:2] || probe_log[start + 8].agent != 3)
      fail($sformatf("expected the queued probe of line %09h agent 3, seen line %09h agent %0d", x_line,
                     probe_log[start + 8].line, probe_log[start + 8].agent));
    network.withhold_credits = 0;
    network.release_credits(probes_since_reset - credits_since_reset);
    idle(300);
    network.release_answers(cycle, 1, 4);
    wait_answers();
    idle(10);
    if (model.dropped != 0)
      fail("the testbench sent a response that names no live probe");
    reg_expect(REG_RSP_DROPPED, 16'd0, "the answer to the old line's probe names a live entry");
    wait_probe_of(y_line, 5, start + 9, 120000, "later sweep probes the new line");
    walker_off();
    send(OP_QUERY, 0, y_line, 2);
    settle_lookups();
    expect_status(2, ST_HIT, 6'b100000, "new line keeps its sharer");
    evict_lines('{y_line});

    note("sixteen live entries, and marks with no free entry set no pending bit");
    lines.delete();
    for (int w = 0; w < WAYS; w++) begin
      lines.push_back(make_line(2, 70, 24'h720000 + 24'(w)));
      send(OP_READ_SHARED, w % 3, lines[w]);
      send(OP_READ_SHARED, 3 + w % 3, lines[w]);
    end
    settle_lookups();
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 16, 40000, "sixteen probes");
    idle(20);
    reg_read(REG_STATUS, status);
    if (status[10:6] != 16)
      fail($sformatf("STATUS shows %0d probe-table entries in use, expected 16", status[10:6]));
    begin
      bit probed[WAYS];
      int probed_ways = 0;
      int pointer_way = model.pointer[2];
      int expect_victim = -1;
      foreach (probed[w])
        probed[w] = 0;
      for (int i = start; i < start + 16; i++) begin
        int w = int'(probe_log[i].line[35:12] - 24'h720000);
        if (probe_log[i].line[11:2] != {8'd70, 2'd2} || w < 0 || w >= WAYS)
          fail("probe table filled by a line outside the full set");
        probed[w] = 1;
      end
      foreach (probed[w])
        if (probed[w])
          probed_ways++;
      if (probed_ways != 8)
        fail($sformatf("sixteen entries for two sharers each should cover 8 ways, they cover %0d", probed_ways));
      for (int k = 0; k < WAYS && expect_victim < 0; k++)
        if (!probed[(pointer_way + k) % WAYS])
          expect_victim = (pointer_way + k) % WAYS;
      send(OP_READ_SHARED, 0, make_line(2, 70, 24'h7200ff), 3);
      settle_lookups();
      expect_way(3, expect_victim, 1, "victim choice skips pending ways only");
      lines[expect_victim] = make_line(2, 70, 24'h7200ff);
    end
    network.release_answers(cycle, 1, 20);
    wait_answers();
    foreach (lines[w])
      if (model.sharers_of(lines[w]) != 6'b000001)
        send(OP_EVICT, 3 + w % 3, lines[w]);
    settle_lookups();
    for (int w = 0; w < WAYS; w++)
      wait_probe_of(lines[w], -1, start + 16, 120000, "a later sweep probes a way skipped for want of entries");
    walker_off();
    evict_lines(lines);

    note("every way pending, so the victim is the way at the pointer, at each pointer position");
    lines.delete();
    for (int w = 0; w < WAYS; w++) begin
      lines.push_back(make_line(3, 71, 24'h730000 + 24'(w)));
      send(OP_READ_SHARED, w % 6, lines[w]);
    end
    settle_lookups();
    for (int round = 0; round < WAYS; round++) begin
      int pointer_way = model.pointer[3];
      bit [35:0] first = make_line(3, 71, 24'h730100 + 24'(2 * round));
      bit [35:0] second = make_line(3, 71, 24'h730101 + 24'(2 * round));
      network.hold_answers = 1;
      start = probe_log.size();
      walker_on();
      wait_probe_count(start + WAYS, 40000, "one probe for each way");
      send(OP_READ_SHARED, 0, first, 4);
      send(OP_READ_SHARED, 1, second, 5);
      settle_lookups();
      expect_way(4, pointer_way, 1, "every way pending");
      expect_way(5, pointer_way, 1, "the way just allocated is the only one not pending");
      lines[pointer_way] = second;
      network.release_answers(cycle, 1, 20);
      wait_answers();
      walker_off();
    end
    walker_on();

    note("a second answer to one probe, 1 to 6 cycles after the first, then another dropped response");
    for (int gap = 1; gap <= 6; gap++) begin
      for (int follow = 0; follow <= 3; follow++) begin
        int sent = network.duplicates_sent;
        longint start_wait = cycle;
        network.duplicate_gap = gap;
        network.follow_gap = follow;
        while (network.duplicates_sent == sent) begin
          @(posedge clk);
          if (cycle - start_wait > 60000)
            fail("no probe answered for the duplicate-answer check");
        end
        idle(10);
        reg_expect(REG_RSP_DROPPED, model.read_register(REG_RSP_DROPPED),
                   $sformatf("answer repeated %0d cycles after the first, then a mismatched response %0d cycles later",
                             gap, follow));
      end
    end
    walker_off();
    evict_lines(lines);
    check_registers("credits", 0);
  endtask

  // ----------------------------------------------------------------------
  // error injection

  task automatic inject_into(int bank, int set, int way, int agent, bit [23:0] tag, bit [15:0] inject_word,
                             int kind, output bit [35:0] line);
    for (int w = 0; w < way; w++)
      if (!model.ways[model.index(bank, set, w)].valid)
        send(OP_READ_SHARED, (w + 1) % 6, make_line(bank, set, tag + 24'h001000 + 24'(w)));
    settle_lookups();
    idle(10);
    reg_write(REG_ERR_INJECT, inject_word);
    line = make_line(bank, set, tag);
    send(OP_READ_SHARED, agent, line, 900);
    stimulus[stimulus.size() - 1].inject = kind;
    settle_lookups();
    expect_way(900, way, 0, "allocation carrying the injected error");
    idle(20);
    reg_expect(REG_ERR_INJECT, {1'b0, inject_word[14:0]}, "arm clears once the flip is written");
  endtask

  task automatic test_errors();
    bit [35:0] line;
    bit [35:0] lines[$];
    bit [35:0] scanned;
    bit [35:0] presence_lines[$];
    int double_ways[3] = '{4, 10, 11};
    bit [15:0] out_of_range[4] = '{16'h8000 | (12 << 9) | (3 << 4), 16'h8000 | 16'h2000 | (15 << 9) | (31 << 4),
                                   16'h8000 | 16'h4000 | (12 << 9) | (2 << 4), 16'h8000 | 16'h6000 | (14 << 9) | (7 << 4)};
    int start;
    configure(2'd1, 16'd600);

    note("single-bit tag errors, first read by a lookup");
    inject_into(1, 10, 5, 2, 24'h810005, 16'h8000 | (5 << 9) | (3 << 4), INJECT_SINGLE, line);
    lines.push_back(line);
    send(OP_QUERY, 0, line, 1);
    send(OP_READ_SHARED, 3, line);
    settle_lookups();
    expect_status(1, ST_HIT, 6'b000100, "tag word with bit 3 flipped");
    inject_into(2, 11, 9, 1, 24'h820009, 16'h8000 | (9 << 9) | (28 << 4), INJECT_SINGLE, line);
    lines.push_back(line);
    send(OP_READ_SHARED, 4, line);
    send(OP_QUERY, 0, line, 2);
    settle_lookups();
    expect_status(2, ST_HIT, 6'b010010, "tag word with check bit 28 flipped");
    inject_into(3, 12, 11, 0, 24'h83000b, 16'h8000 | (11 << 9) | (31 << 4), INJECT_SINGLE, line);
    lines.push_back(line);
    send(OP_QUERY, 1, line, 3);
    settle_lookups();
    expect_status(3, ST_HIT, 6'b000001, "tag word with its parity bit flipped");
    inject_into(0, 13, 6, 4, 24'h840006, 16'h8000 | (6 << 9) | (24 << 4), INJECT_SINGLE, line);
    lines.push_back(line);
    send(OP_QUERY, 1, line, 4);
    send(OP_QUERY, 1, line);
    settle_lookups();
    expect_status(4, ST_HIT, 6'b010000, "tag word with its valid bit flipped");
    reg_expect(REG_CORRECTED, 16'd4, "four corrected words, each counted once");


    note("double-bit errors");
    inject_into(3, 30, 6, 1, 24'h850006, 16'h8000 | 16'h2000 | (6 << 9) | (10 << 4), INJECT_DOUBLE, line);
    send(OP_READ_SHARED, 2, make_line(3, 30, 24'h850007), 5);
    send(OP_QUERY, 1, line, 6);
    send(OP_READ_SHARED, 2, make_line(3, 30, 24'h850007), 7);
    settle_lookups();
    expect_status(5, ST_UNCORRECTABLE, 6'h3f, "double-bit error in the set");
    if (captured[5] != {captured[5].txn_id, 2'd2, 6'h3f, 6'h3f, 36'h0})
      fail($sformatf("uncorrectable result: %s", rsp_text(captured[5])));
    expect_status(6, ST_MISS, 6'h00, "the lost line is no longer recorded");
    expect_way(7, 6, 0, "the invalidated way is free again");
    lines.push_back(make_line(3, 30, 24'h850007));
    reg_expect(REG_ERR_LOG, 16'h4000 | (3 << 12) | (30 << 4) | 6, "first uncorrectable way");
    inject_into(0, 31, 0, 3, 24'h860000, 16'h8000 | 16'h2000 | (0 << 9) | (31 << 4), INJECT_DOUBLE, line);
    send(OP_QUERY, 3, line, 8);
    settle_lookups();
    expect_status(8, ST_UNCORRECTABLE, 6'h3f, "double-bit error across bits 31 and 0");
    reg_expect(REG_ERR_LOG, 16'h4000 | (3 << 12) | (30 << 4) | 6, "ERR_LOG keeps the first");
    foreach (double_ways[i]) begin
      int way = double_ways[i];
      int bank = i % 4;
      int set = 32 + i;
      bit [23:0] tag = 24'h8b0000 + 24'(way);
      inject_into(bank, set, way, i, tag, 16'h8000 | 16'h2000 | 16'(way << 9) | 16'((3 * way) << 4), INJECT_DOUBLE, line);
      send(OP_READ_UNIQUE, 5, make_line(bank, set, tag + 24'h000100), 50);
      send(OP_QUERY, 1, line, 51);
      send(OP_READ_UNIQUE, 5, make_line(bank, set, tag + 24'h000100), 52);
      settle_lookups();
      expect_status(50, ST_UNCORRECTABLE, 6'h3f, $sformatf("double-bit error in way %0d", way));
      expect_status(51, ST_MISS, 6'h00, $sformatf("the line lost from way %0d", way));
      expect_way(52, way, 0, $sformatf("way %0d is free again", way));
      lines.push_back(make_line(bank, set, tag + 24'h000100));
    end
    reg_expect(REG_ERR_LOG, 16'h4000 | (3 << 12) | (30 << 4) | 6, "ERR_LOG keeps the first");

    note("presence parity errors");
    inject_into(2, 40, 3, 4, 24'h870003, 16'h8000 | 16'h4000 | (3 << 9) | (7 << 4), INJECT_PRESENCE, line);
    presence_lines.push_back(line);
    send(OP_QUERY, 0, line, 9);
    settle_lookups();
    expect_status(9, ST_HIT, 6'h3f, "presence byte with its parity bit flipped");
    inject_into(1, 41, 4, 5, 24'h880004, 16'h8000 | 16'h4000 | (4 << 9) | (2 << 4), INJECT_PRESENCE, line);
    presence_lines.push_back(line);
    send(OP_QUERY, 0, line, 10);
    settle_lookups();
    expect_status(10, ST_HIT, 6'h3f, "presence byte with a sharer bit flipped");
    reg_expect(REG_UNCORRECTABLE, 16'd7, "five double-bit and two parity errors");

    note("a corrected tag word that the walker reads first");
    inject_into(0, 50, 2, 3, 24'h890002, 16'h8000 | (2 << 9) | (7 << 4), INJECT_SCANNED, scanned);
    reg_expect(REG_CORRECTED, 16'd4, "no lookup has read the scanned way yet");
    wait_drain();
    start = probe_log.size();
    walker_on();
    wait_probe_of(scanned, 3, start, 40000, "mark of a way with a flipped tag bit");
    model.corrected++;
    foreach (presence_lines[i])
      for (int a = 0; a < 6; a++)
        wait_probe_of(presence_lines[i], a, start, 40000, "probe of every agent after a parity repair");
    wait_sweeps(2, 120000, "two more sweeps over the corrected way");
    walker_off();
    query_lines(presence_lines);
    if (model.sharers_of(presence_lines[0]) != 6'b010000 || model.sharers_of(presence_lines[1]) != 6'b100000)
      fail("walker did not prune a repaired presence byte down to its holder");
    lines.push_back(scanned);
    query_lines(lines);
    check_registers("errors", 0);

    note("ERR_INJECT way numbers above the last way never match");
    foreach (out_of_range[i]) begin
      bit [15:0] inject_word = out_of_range[i];
      bit [35:0] filled[$];
      reg_write(REG_ERR_INJECT, inject_word);
      for (int w = 0; w < WAYS; w++) begin
        filled.push_back(make_line(i % 4, 200 + i, 24'h8a0000 + 24'(i * 256 + w)));
        send(OP_READ_SHARED, w % 6, filled[w]);
      end
      send(OP_READ_UNIQUE, 5, filled[WAYS - 1]);
      send(OP_EVICT, 5, filled[WAYS - 1]);
      send(OP_READ_SHARED, 0, make_line(i % 4, 200 + i, 24'h8a00ff));
      settle_lookups();
      idle(20);
      reg_expect(REG_ERR_INJECT, inject_word, $sformatf("arm stays set for way %0d", inject_word[12:9]));
      reg_write(REG_ERR_INJECT, 16'h0000);
      filled.push_back(make_line(i % 4, 200 + i, 24'h8a00ff));
      query_lines(filled);
    end
    check_registers("ERR_INJECT way numbers above the last way", 0);
  endtask
  // ----------------------------------------------------------------------
  // rst_n alone with probes outstanding, lookups in flight and ring accesses

  task automatic pulse_rst_n(int low_cycles);
    @(posedge clk);
    #0.31 rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    #0.57 rst_n = 1;
  endtask

  task automatic wait_sweep_end();
    longint start = cycle;
    @(posedge clk);
    @(posedge clk);
    while (!rst_n || sweep_running || reset_seen_low) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail("reset sweep did not end");
    end
  endtask

  function automatic ring_access_t own_access(bit write, bit [7:0] address, bit [15:0] data);
    ring_access_t a;
    a.write = write;
    a.address = address;
    a.data = data;
    a.done = ring_own_done;
    a.error = ring_own_error;
    a.read_data = ring_own_data;
    a.first = ring_own_in_cycle;
    a.last = ring_own_out_cycle;
    return a;
  endfunction

  // An access whose whole span, from its data flit to its response, lies in
  // [fall + 3, rise + 15] reached the clk domain under rst_n or within 16
  // cycles of its release. One whose data flit came after rise + 21 reached it
  // later. Between the two the response tells which happened.
  task automatic judge_reset_access(ring_access_t a, string where);
    longint fall = reset_low_cycle;
    longint rise = reset_rise_cycle;
    bit must_fail = a.first >= fall + 3 && a.last <= rise + 15;
    bit must_pass = a.first > rise + 21 || a.last < fall;
    bit after = a.first >= fall + 3;
    bit [15:0] value;
    string timing = $sformatf("%s %02h, data flit in cycle %0d, response in cycle %0d, rst_n fell in cycle %0d and rose in cycle %0d",
                              a.write ? "write of" : "read of", a.address, a.first, a.last, fall, rise);

    if (!a.done)
      fail($sformatf("%s: no response to the %s", where, timing));
    if (must_fail && !a.error)
      fail($sformatf("%s: access under rst_n completed without error (%s)", where, timing));
    if (must_pass && a.error)
      fail($sformatf("%s: access outside the reset window completed with error (%s)", where, timing));
    reset_access_count[must_fail ? 0 : must_pass ? 1 : 2]++;
    if (must_pass && a.first > rise + 21 && a.last < rise + 256)
      reset_access_count[3]++;
    if (verbose)
      $display("cycle %0d: %s: error %0d (%s)", cycle, where, a.error, timing);

    // the response tells which happened
    if (a.error) begin
      if (a.read_data != 0)
        fail($sformatf("%s: failed access carries data %04h", where, a.read_data));
      return;
    end
    if (!a.write) begin
      if (after && a.read_data != model.read_register(a.address))
        fail($sformatf("%s: read after rst_n returned %04h, expected %04h (%s)", where, a.read_data,
                       model.read_register(a.address), timing));
      return;
    end
    if (after) begin
      void'(model.write_register(a.address, a.data));
      return;
    end
    if (a.last < fall)
      return;

    // done either before rst_n took effect or after the window
    reg_read(a.address, value);
    if (value != model.read_register(a.address)) begin
      void'(model.write_register(a.address, a.data));
      if (value != model.read_register(a.address))
        fail($sformatf("%s: register %02h reads %04h, neither its reset value nor the write (%s)", where, a.address,
                       value, timing));
    end
  endtask

  task automatic test_reset_main();
    bit [35:0] lines[$];
    bit [35:0] first_line;
    bit done;
    int start;
    longint late_from;
    ring_access_t access;
    ring_access_t cut;
    configure(2'd1, 16'd520);
    wait_drain();

    note("sixteen probes out when rst_n pulses, answered after the reset sweep");
    for (int w = 0; w < 4; w++) begin
      lines.push_back(make_line(1, 70, 24'h900000 + 24'(w)));
      for (int a = 0; a < 4; a++)
        send(OP_READ_SHARED, a, lines[w]);
    end
    settle_lookups();
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 16, 40000, "sixteen probes before the reset");
    build_working_set(4, 4, 0, 0);
    random_load = 100;
    idle(20);
    pulse_rst_n(5);
    random_load = 0;
    first_line = make_line(2, 3, 24'h9000ff);
    send(OP_READ_SHARED, 2, first_line, 1);
    ring_send(0, REG_CTRL, 0, ring_cycle + 1);
    ring_wait(200, done);
    access = own_access(0, REG_CTRL, 0);
    wait_sweep_end();
    judge_reset_access(access, "read of CTRL right after rst_n rose");
    wait_captured(1);
    if (captured_take[1] != ready_rise_cycle)
      fail($sformatf("first lookup taken in cycle %0d, ready rose in cycle %0d", captured_take[1], ready_rise_cycle));
    expect_way(1, 0, 0, "first lookup after rst_n");
    late_from = cycle;
    network.release_answers(cycle, 1, 40);

    note("the walker starts again at once, and probes once DRAIN has passed");
    reg_write(REG_SLICE_ID, 16'h0001);
    send(OP_READ_SHARED, 4, make_line(1, 70, 24'h900010));
    send(OP_READ_SHARED, 5, make_line(0, 4, 24'h900011));
    walker_on();
    if (network.outstanding() > 0)
      fail("late answers still outstanding");
    if (late_from + 60 - probe_log_cycle[start] >= 512)
      fail("testbench delivered a late answer more than 512 cycles after its probe");
    reg_expect(REG_RSP_DROPPED, 16'd16, "late answers to probes sent before rst_n");
    $display("reset: sixteen answers delivered %0d to %0d cycles after their probes, after the reset sweep",
             late_from - probe_log_cycle[start + 15], late_from + 60 - probe_log_cycle[start]);
    start = probe_log.size();
    wait_probe_count(start + 1, 40000, "first probe after rst_n");
    $display("reset: first probe %0d cycles after rst_n rose, DRAIN is 1024", first_probe_after_reset - reset_rise_cycle);
    walker_off();
    check_registers("probes after rst_n", 0);

    note("rst_n alone in the middle of a ring access, with no access replayed or invented");
    for (int k = 0; k < 7; k++) begin
      int delay = k * 15;
      bit write = (k % 2 == 0);
      configure(2'd3, 16'd700);
      reg_write(REG_WALK_GAP, 16'h00f0 + 16'(k));
      ring_send(write, write ? REG_SLICE_ID : REG_DRAIN, 16'h0002, 0);
      idle(delay);
      pulse_rst_n(4);
      ring_wait(200, done);
      cut = own_access(write, write ? REG_SLICE_ID : REG_DRAIN, 16'h0002);
      ring_send(0, REG_WALK_GAP, 0, ring_cycle + 1);
      ring_wait(200, done);
      access = own_access(0, REG_WALK_GAP, 0);
      wait_sweep_end();
      judge_reset_access(cut, $sformatf("access sent %0d cycles before rst_n", delay));
      judge_reset_access(access, "read of WALK_GAP right after rst_n rose");
      idle(20);
      check_registers($sformatf("registers after rst_n cut an access at %0d cycles", delay), 0);
    end

    note("register writes at every distance from the release of rst_n");
    for (int k = 0; k < 26; k++) begin
      bit [15:0] value = 16'h2000 + 16'(k);
      @(posedge clk);
      #0.31 rst_n = 0;
      fork
        begin
          repeat (60) @(posedge clk);
          #0.57 rst_n = 1;
        end
        begin
          repeat (4 * k) @(posedge clk);
          ring_send(1, REG_WALK_GAP, value, 0);
        end
      join
      ring_wait(400, done);
      access = own_access(1, REG_WALK_GAP, value);
      wait_sweep_end();
      judge_reset_access(access, $sformatf("write sent %0d cycles after rst_n fell", 4 * k));
      reg_expect(REG_WALK_GAP, model.read_register(REG_WALK_GAP), "WALK_GAP after a write around rst_n");
    end
    $display("reset: ring accesses around rst_n: %0d failed as required, %0d done as required (%0d in the reset sweep), %0d either way",
             reset_access_count[0], reset_access_count[1], reset_access_count[3], reset_access_count[2]);
    if (reset_access_count[0] == 0 || reset_access_count[3] == 0 || reset_access_count[2] == 0)
      fail("the ring accesses around rst_n missed one of the three timing classes");
    check_registers("writes around rst_n", 0);

    note("lookups in flight when rst_n falls give no result");
    build_working_set(8, 6, 0, 0);
    random_load = 100;
    idle(300);
    pulse_rst_n(3);
    random_load = 0;
    wait_sweep_end();
    send(OP_QUERY, 0, working_set[0], 2);
    settle_lookups();
    expect_status(2, ST_MISS, 6'h00, "filter empty after rst_n");
    check_registers("reset in mid-traffic", 0);
  endtask

  // ----------------------------------------------------------------------
  // ring_rst_n alone in the middle of ring accesses

  task automatic test_reset_ring();
    bit done;
    bit [15:0] value;
    configure(2'd2, 16'd800);
    reg_write(REG_WALK_GAP, 16'h5a5a);
    build_working_set(8, 8, 1, 18);
    random_load = 60;
    silent_percent = 2;
    fill_max = 8;

    for (int i = 0; i < 14; i++) begin
      bit write = (i % 2 == 0);
      int offset = i / 2;
      bit [15:0] old_gap = model.walk_gap;
      bit [15:0] new_gap = 16'h1000 + 16'(i);

      if (write)
        ring_send(1, REG_WALK_GAP, new_gap, 0);
      else
        ring_send(0, REG_SLICE_ID, 0, 0);
      while (ring_phase != 1)
        @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      #(0.7 * (i % 10) + 0.2) ring_rst_n = 0;

      // a packet for another node while the node is in reset is lost
      if (i == 3) begin
        ring_packet_t p;
        p.header = request_header(1, 5'd4, 8'h33);
        p.data = 16'hbeef;
        p.not_before = 0;
        ring_tx.push_back(p);
      end
      repeat (4) @(posedge ring_clk);
      while (ring_tx.size() > 0 || ring_phase != 0)
        @(posedge ring_clk);
      ring_own_waiting = 0;
      @(negedge ring_clk);
      #0.1 ring_rst_n = 1;

      // the first packet after release is handled normally
      ring_send(0, REG_DRAIN, 0, ring_cycle + 2);
      ring_wait(200, done);
      if (!done)
        fail("first ring access after ring_rst_n was not answered");
      if (ring_own_error || ring_own_data != model.drain)
        fail($sformatf("first ring access after ring_rst_n: error %0d data %04h", ring_own_error, ring_own_data));

      reg_read(REG_WALK_GAP, value);
      if (value != old_gap && !(write && value == new_gap))
        fail($sformatf("WALK_GAP reads %04h after ring_rst_n cut an access, expected %04h%s", value, old_gap,
                       write ? $sformatf(" or %04h", new_gap) : ""));
      model.walk_gap = value;
      reg_expect(REG_SLICE_ID, model.read_register(REG_SLICE_ID), "no invented access");
      reg_expect(REG_CTRL, model.read_register(REG_CTRL), "no invented access");
      reg_expect(REG_DRAIN, model.read_register(REG_DRAIN), "no invented access");
      reg_expect(REG_ERR_INJECT, model.read_register(REG_ERR_INJECT), "no invented access");
    end
    random_load = 0;
    silent_percent = 0;
    settle_lookups();
    query_lines(working_set);
    check_registers("reset_ring", 0);
  endtask

  // ----------------------------------------------------------------------
  // register ring

  task automatic ring_forward(bit [15:0] header, bit [15:0] data, longint not_before = 0);
    ring_packet_t p;
    ring_packet_t e;
    p.header = header;
    p.data = data;
    p.not_before = not_before;
    e = p;
    if (!header[15])
      e.header[12:8] = header[12:8] - 5'd1;
    ring_expect.push_back(e);
    ring_tx.push_back(p);
  endtask

  task automatic wait_ring_idle();
    longint start = cycle;
    while (ring_expect.size() > 0 || ring_tx.size() > 0 || ring_own_waiting) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail($sformatf("%0d forwarded ring packets never came out", ring_expect.size()));
    end
  endtask

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] patterns[6] = '{16'hffff, 16'ha5a5, 16'h5a5a, 16'h0001, 16'h8000, 16'h0000};
    bit [7:0] read_only[9] = '{8'h08, 8'h09, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16};
    bit [7:0] unmapped[16] = '{8'h05, 8'h06, 8'h07, 8'h0a, 8'h0b, 8'h0e, 8'h0f, 8'h17, 8'h18, 8'h1f, 8'h20,
                               8'h40, 8'h7f, 8'h80, 8'hc3, 8'hff};
    bit done;
    check_registers("reset values", 0);

    note("read/write registers");
    foreach (patterns[i]) begin
      reg_write(REG_CTRL, patterns[i] & 16'hfffe);
      reg_expect(REG_CTRL, model.read_register(REG_CTRL), "CTRL");
      reg_write(REG_SLICE_ID, patterns[i]);
      reg_expect(REG_SLICE_ID, model.read_register(REG_SLICE_ID), "SLICE_ID");
      reg_write(REG_WALK_GAP, patterns[i]);
      reg_expect(REG_WALK_GAP, patterns[i], "WALK_GAP");
      reg_write(REG_DRAIN, ~patterns[i]);
      reg_expect(REG_DRAIN, ~patterns[i], "DRAIN");
      reg_write(REG_ERR_INJECT, patterns[i] & 16'h7ff0);
      reg_expect(REG_ERR_INJECT, patterns[i] & 16'h7ff0, "ERR_INJECT");
    end
    reg_write(REG_ERR_INJECT, 16'hbff0);
    reg_expect(REG_ERR_INJECT, 16'hbff0, "ERR_INJECT armed with no update");
    reg_write(REG_ERR_INJECT, 16'h0000);
    reg_write(REG_CTRL, 16'h0001);
    reg_expect(REG_CTRL, 16'h0001, "CTRL walk_enable");
    idle(50);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("STATUS %04h with the walker enabled and SLICE_ID written", value));
    reg_write(REG_CTRL, 16'h0000);
    reg_write(REG_DRAIN, 16'd1024);
    reg_write(REG_WALK_GAP, 16'h0000);

    note("read-only and unmapped addresses");
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      reg_write(read_only[i], 16'hffff);
      reg_expect(read_only[i], value, "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], 16'h1234);
    end

    note("packets for other nodes and passing responses");
    for (int hop = 1; hop < 32; hop += 3)
      ring_forward(request_header(hop % 2, 5'(hop), 8'(hop * 7)), 16'(hop * 1021));
    for (int k = 0; k < 6; k++)
      ring_forward({1'b1, 1'(k % 2), 1'(k / 3), 5'(k * 5), 8'(8'h90 + k)}, 16'(16'hc000 + k));
    wait_ring_idle();
    for (int k = 0; k < 8; k++) begin
      ring_send(0, REG_DRAIN, 0, 0);
      ring_forward(request_header(1, 5'(k + 1), 8'h44), 16'(k));
      ring_forward({1'b1, 1'b0, 1'b1, 5'd0, 8'h55}, 16'(16'hf000 + k));
      ring_forward(request_header(0, 5'd31, 8'h66), 16'(16'h0f00 + k));
      ring_wait(400, done);
      if (!done || ring_own_error || ring_own_data != 16'd1024)
        fail("own response lost or altered among forwarded packets");
      wait_ring_idle();
    end

    note("own responses that must wait for a passing packet");
    for (int k = 0; k < 12; k++) begin
      ring_send(0, REG_DRAIN, 0, 0);
      ring_forward(request_header(1, 5'd3, 8'h21), 16'(16'h3000 + k), ring_cycle + 3 + k);
      ring_forward({1'b1, 1'b1, 1'b0, 5'd0, 8'h22}, 16'(16'h3100 + k), ring_cycle + 3 + k);
      ring_wait(400, done);
      if (!done || ring_own_error || ring_own_data != 16'd1024)
        fail("own response lost or altered behind a passing packet");
      wait_ring_idle();
    end

    note("RSP_DROPPED saturating at 16'hffff");
    network.junk_left = 65600;
    while (network.junk_left > 0)
      @(posedge clk);
    idle(20);
    reg_expect(REG_RSP_DROPPED, 16'hffff, "RSP_DROPPED saturates");
    check_registers("ring", 0);
  endtask

  // ----------------------------------------------------------------------
  // sustained load with the walker on

  task automatic test_workload();
    real rate;
    configure(2'd2, 16'd600);
    build_working_set(16, 10, 2, 22);
    network.bogus_percent = 2;
    silent_percent = 4;
    change_percent = 20;
    fill_max = 12;
    walker_on();

    note("warm-up with gaps, so the walker marks and probes");
    random_load = 80;
    idle(1500);

    note("a lookup offered in every cycle");
    measuring = 1;
    random_load = 100;
    idle(4000);
    measuring = 0;
    rate = 100.0 * taken_cycles / offered_cycles;
    $display("workload: %0d lookups taken in %0d cycles with one offered", taken_cycles, offered_cycles);
    $display("FIGURE lookup_rate_pct %0.2f", rate);

    note("lighter load with walker races, then the load drops and the walker finishes a sweep");
    random_load = 60;
    idle(2000);
    random_load = 0;
    settle_lookups();
    wait_sweeps(1, 80000, "sweep after the load drops");
    silent_percent = 0;
    network.bogus_percent = 0;
    walker_off();
    query_lines(working_set);
    check_registers("workload", 0);
  endtask

  // ----------------------------------------------------------------------
  // random traffic with the walker on, and an rst_n in the middle

  task automatic test_mixed();
    bit [15:0] value;
    configure(2'd3, 16'd600);
    reg_write(REG_WALK_GAP, 16'd3);
    build_working_set(8, 12, 1, 20);
    network.bogus_percent = 3;
    network.answer_max = 200;
    network.credit_max = 60;
    silent_percent = 6;
    fill_max = 40;
    walker_on();
    random_load = 50;
    for (int k = 0; k < 8; k++) begin
      idle(600);
      reg_read(REG_STATUS, value);
      if (value[0] != 1 || value[15:11] != 0)
        fail($sformatf("STATUS %04h under load", value));
    end

    pulse_rst_n(4);
    wait_sweep_end();
    configure(2'd3, 16'd600);
    build_working_set(8, 12, 1, 20);
    reg_write(REG_WALK_GAP, 16'd3);
    walker_on();
    idle(5000);
    random_load = 0;
    silent_percent = 0;
    network.bogus_percent = 0;
    settle_lookups();
    walker_off();
    query_lines(working_set);
    check_registers("mixed", 0);
  endtask

  // ----------------------------------------------------------------------
  // probe-table entries and update-queue entries reused

  task automatic test_reuse();
    bit [35:0] lines[$];
    int uses[16];
    int start;
    longint start_wait;
    configure(2'd1, 16'd600);
    wait_drain();

    // Two sharers a line, because a round starts only with an entry for every
    // sharer, and rounds of three would leave entry 15 unused.
    note("every probe-table entry reused, with answers that come late");
    for (int s = 0; s < 16; s++)
      for (int b = 0; b < 4; b++) begin
        bit [35:0] line = make_line(b, s, 24'h900000 + 24'(s * 4 + b));
        lines.push_back(line);
        for (int k = 0; k < 2; k++)
          send(OP_READ_SHARED, (s + b + k) % 6, line);
      end
    settle_lookups();
    network.answer_min = 200;
    network.answer_max = 440;
    start = probe_log.size();
    walker_on();
    start_wait = cycle;
    while (1) begin
      bit enough = 1;
      idle(200);
      foreach (uses[e])
        uses[e] = 0;
      for (int i = start; i < probe_log.size(); i++)
        uses[probe_log[i].probe_id]++;
      foreach (uses[e])
        if (uses[e] < 4)
          enough = 0;
      if (enough)
        break;
      if (cycle - start_wait > 60000)
        fail($sformatf("probe-table entries used too rarely, entry 0 %0d times and entry 15 %0d times", uses[0],
                       uses[15]));
    end
    walker_off();
    network.answer_min = 2;
    network.answer_max = 60;
    query_lines(lines);
    evict_lines(lines);
    check_registers("probe-table entries reused", 0);

    // Reads of the bank hold every update of the iteration in the queue, so the tag-only update
    // lands deeper in it each time.
    note("a tag-only update right behind the update that takes a presence flip, at each queue depth");
    for (int gap = 1; gap <= 2; gap++)
      for (int depth = 0; depth <= 13; depth++) begin
        int bank = 2;
        int set = 20 + 14 * (gap - 1) + depth;
        bit [35:0] x = make_line(bank, set, 24'h910000 + 24'(set));
        bit [35:0] y = make_line(bank, set, 24'h910100 + 24'(set));
        bit [35:0] fillers[$];
        bit [15:0] inject_word;
        longint base;

        fillers.delete();
        for (int j = 0; j < depth; j++)
          fillers.push_back(make_line(bank, 60 + j, 24'h920000 + 24'(set * 16 + j)));
        send(OP_READ_SHARED, 0, x);
        send(OP_READ_SHARED, 2, y);
        foreach (fillers[j])
          send(OP_READ_SHARED, j % 6, fillers[j]);
        settle_lookups();
        idle(10);

        // The upgrades of sole sharers change only tag words, so the read of X that adds agent 1
        // is the first presence write after the arm and takes the flip of agent 1's bit.
        inject_word = 16'h8000 | 16'h4000 | 16'(model.find_way(x) << 9) | (16'd1 << 4);
        reg_write(REG_ERR_INJECT, inject_word);
        base = cycle + 4;
        foreach (fillers[j])
          send(OP_READ_UNIQUE, j % 6, fillers[j], 0, INJECT_NONE, base + j);
        send(OP_READ_SHARED, 1, x, 60, INJECT_PRESENCE, base + depth);
        if (gap == 2)
          send(OP_QUERY, 3, make_line(bank, 80, 24'h930000), 0, INJECT_NONE, base + depth + 1);
        send(OP_READ_UNIQUE, 2, y, 61, INJECT_NONE, base + depth + gap);
        for (int k = 0; k < 8; k++)
          send(OP_QUERY, k % 6, make_line(bank, 81 + k, 24'h930000), 0, INJECT_NONE, base + depth + gap + 1 + k);
        settle_lookups();
        if (captured_take[61] - captured_take[60] != gap)
          fail($sformatf("upgrade of Y taken %0d cycles after the read of X, the case needs %0d",
                         captured_take[61] - captured_take[60], gap));
        idle(20);
        reg_expect(REG_ERR_INJECT, {1'b0, inject_word[14:0]}, "the read of X takes the flip");

        // Y's upgrade read the set before the flipped byte reached the macro and writes no
        // presence word, so the flip stays for the next reader of X.
        send(OP_QUERY, 4, x, 62);
        send(OP_QUERY, 5, y, 63);
        settle_lookups();
        expect_status(62, ST_HIT, 6'h3f, $sformatf("X after a tag-only update %0d behind its flip, %0d updates ahead",
                                                   gap, depth));
        expect_status(63, ST_HIT, 6'b000100, "Y after its upgrade");
        if (!captured[63].unique_line)
          fail("Y is not unique after its upgrade");
        fillers.push_back(x);
        fillers.push_back(y);
        evict_lines(fillers);
      end
    check_registers("tag-only updates behind a presence flip", 0);
  endtask

  // ----------------------------------------------------------------------
  // a late answer to a probe sent before rst_n, while its entry's new probe waits for DRAIN

  task automatic test_late_answer();
    bit [35:0] line;
    probe_req_t old_probe;
    probe_req_t new_probe;
    longint old_cycle;
    bit [15:0] status;
    int start;
    reg_write(REG_SLICE_ID, 16'h0002);
    line = make_line(0, 0, 24'ha1035b);
    send(OP_READ_SHARED, 4, line);
    settle_lookups();

    // The probe reaches agent 4 after the flush that comes with rst_n, so its answer is absent.
    note("first probe out with its answer held, then rst_n");
    network.hold_answers = 1;
    network.snapshot_min = 60;
    network.snapshot_max = 60;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 1, 4000, "first probe");
    old_probe = probe_log[start];
    old_cycle = probe_log_cycle[start];
    if (old_probe.line != line || old_probe.agent != 3'd4 || old_probe.probe_id != 4'd0)
      fail($sformatf("the case needs the first probe on entry 0 for agent 4 and line %09h, seen entry %0d agent %0d line %09h",
                     line, old_probe.probe_id, old_probe.agent, old_probe.line));
    pulse_rst_n(4);

    note("SLICE_ID written in the reset sweep, the line read again, then the walker enabled");
    while (cycle < reset_rise_cycle + 24)
      @(posedge clk);
    reg_write(REG_SLICE_ID, 16'h0002);
    wait_sweep_end();
    network.snapshot_min = 1;
    network.snapshot_max = 6;
    send(OP_READ_SHARED, 4, line);
    settle_lookups();
    walker_on();
    idle(40);

    note("the old answer arrives while the new probe of entry 0 waits for DRAIN");
    if (network.outstanding() != 1 || probe_log.size() != start + 1)
      fail("the case needs the old probe's answer alone in the network and no probe since rst_n");
    if (cycle + 2 - old_cycle >= 512)
      fail($sformatf("the old answer would come %0d cycles after its probe, past the network's 512", cycle + 2 - old_cycle));
    network.release_answers(cycle, 1, 1);
    wait_answers();
    network.hold_answers = 1;
    idle(10);
    reg_expect(REG_RSP_DROPPED, 16'd1, "answer to a probe sent before rst_n, with its entry's new probe not yet sent");
    reg_read(REG_STATUS, status);
    if (status[10:6] != 1)
      fail($sformatf("STATUS shows %0d probe-table entries in use, expected the unanswered new round", status[10:6]));
    send(OP_QUERY, 0, line, 1);
    settle_lookups();
    expect_status(1, ST_HIT, 6'b010000, "agent 4 after the late answer");

    note("the new probe leaves once DRAIN has passed, and its answer closes the round");
    wait_probe_count(start + 2, 2000, "probe of the new round");
    new_probe = probe_log[start + 1];
    if (new_probe.probe_id != old_probe.probe_id || new_probe.sequence_number != old_probe.sequence_number ||
        new_probe.agent != old_probe.agent || new_probe.line != old_probe.line)
      fail($sformatf("the case needs the new probe to match the old one (entry %0d sequence %0d), seen entry %0d sequence %0d agent %0d line %09h",
                     old_probe.probe_id, old_probe.sequence_number, new_probe.probe_id, new_probe.sequence_number,
                     new_probe.agent, new_probe.line));
    reg_write(REG_CTRL, 16'h0000);
    network.release_answers(cycle, 1, 4);
    wait_answers();
    idle(40);
    reg_read(REG_STATUS, status);
    if (status[10:6] != 0)
      fail($sformatf("STATUS shows %0d probe-table entries in use after the new probe's answer", status[10:6]));
    walker_off();
    send(OP_QUERY, 1, line, 2);
    settle_lookups();
    expect_status(2, ST_HIT, 6'b010000, "agent 4 after the new round");
    check_registers("late answer", 0);
  endtask

  // ----------------------------------------------------------------------
  // every sharer probed when a set's marks fill the probe table

  task automatic test_walker_full();
    bit [35:0] lines[4];
    bit [15:0] first_sweeps;
    bit [15:0] sweeps;
    int holder = 2;
    int start;
    configure(2'd1, 16'd600);
    wait_drain();

    note("three ways listing all six agents and a fourth whose one sharer dropped the line");
    for (int w = 0; w < 4; w++)
      lines[w] = make_line(3, 200, 24'hb20000 + 24'(w));
    for (int w = 0; w < 3; w++)
      for (int a = 0; a < 6; a++)
        send(OP_READ_SHARED, a, lines[w]);
    send(OP_READ_SHARED, holder, lines[3]);
    settle_lookups();
    for (int w = 0; w < 4; w++)
      if (model.find_way(lines[w]) != w)
        fail($sformatf("the case needs line %09h in way %0d, it is in way %0d", lines[w], w, model.find_way(lines[w])));
    agents.silent_drop(holder, line_key(lines[3]));

    // A round waits at its set until an entry is free for every sharer, so the
    // first sweep, which scans the set once, must probe all 19 sharer bits.
    note("walker on, answers 4 to 40 cycles after each probe, every sharer probed in the first sweep");
    network.snapshot_min = 2;
    network.snapshot_max = 2;
    network.answer_min = 2;
    network.answer_max = 38;
    reg_read(REG_SWEEPS, first_sweeps);
    start = probe_log.size();
    walker_on();
    sweeps = first_sweeps;
    while (probes_for(lines[2], 4, start) == 0 || probes_for(lines[2], 5, start) == 0 ||
           probes_for(lines[3], holder, start) == 0) begin
      if (sweeps != first_sweeps)
        fail($sformatf("the first sweep ended with the probe table full, and probes of agent 4 of way 2: %0d, agent 5 of way 2: %0d, agent %0d of way 3: %0d",
                       probes_for(lines[2], 4, start), probes_for(lines[2], 5, start), holder,
                       probes_for(lines[3], holder, start)));
      idle(200);
      reg_read(REG_SWEEPS, sweeps);
    end
    walker_off();
    network.answer_min = 2;
    network.answer_max = 60;
    network.snapshot_min = 1;
    network.snapshot_max = 6;

    send(OP_QUERY, 0, lines[3], 1);
    for (int w = 0; w < 3; w++)
      send(OP_QUERY, w, lines[w], 2 + w);
    settle_lookups();
    wait_captured(1);
    if (captured[1].status == ST_HIT && captured[1].sharers_before != 0)
      fail($sformatf("way 3's line still lists %06b after its agent was probed", captured[1].sharers_before));
    for (int w = 0; w < 3; w++)
      expect_status(2 + w, ST_HIT, 6'h3f, $sformatf("way %0d keeps its six holders", w));
    evict_lines('{lines[0], lines[1], lines[2]});
    check_registers("walker_full", 0);
  endtask

  // ----------------------------------------------------------------------
  // WALK_GAP lowered while the walker waits out a long gap

  task automatic test_walk_gap();
    bit [35:0] lines[3];
    bit [35:0] queried[$];
    int start;
    configure(2'd3, 16'd600);
    wait_drain();
    for (int b = 0; b < 3; b++) begin
      lines[b] = make_line(b, 0, 24'hc30000 + 24'(b));
      queried.push_back(lines[b]);
      send(OP_READ_SHARED, b + 1, lines[b]);
    end
    settle_lookups();

    // Lookups in every cycle keep the first set's mark waiting while WALK_GAP is
    // raised, so the long gap follows that set whatever count the walker starts from.
    note("the first set scanned, WALK_GAP 16'hffff, then its mark and probe");
    start = probe_log.size();
    hold_traffic = 1;
    idle(4);
    walker_on();
    reg_write(REG_WALK_GAP, 16'hffff);
    idle(20);
    if (probe_log.size() != start)
      fail("probe while every cycle carried a lookup");
    hold_traffic = 0;
    wait_probe_of(lines[0], 1, start, 2000, "first set with WALK_GAP 16'hffff");
    idle(100);
    if (probes_for(lines[1], -1, start) != 0)
      fail("the second set was probed before 16'hffff idle cycles had passed");

    note("WALK_GAP lowered to 2");
    reg_write(REG_WALK_GAP, 16'd2);
    wait_probe_of(lines[1], 2, start, 120, "next set after WALK_GAP was lowered to 2, 100 cycles after the write's response and the probe path");
    wait_probe_of(lines[2], 3, start, 100, "the set after it with WALK_GAP 2");
    walker_off();
    reg_write(REG_WALK_GAP, 16'd0);
    query_lines(queried);
    evict_lines(queried);
    check_registers("walk_gap", 0);
  endtask

  // ----------------------------------------------------------------------
  // presence-byte injection into ways below and above 12, with full sets

  task automatic test_inject16();
    int target_way[6] = '{12, 5, 15, 0, 13, 14};
    int target_bit[6] = '{0, 2, 7, 5, 6, 3};
    configure(2'd0, 16'd1024);
    foreach (target_way[k]) begin
      int way = target_way[k];
      int bank = k % 4;
      int set = 90 + k;
      int reader = (way + 5) % WAYS;
      bit [35:0] lines[$];
      bit [15:0] inject_word = 16'h8000 | 16'h4000 | 16'(way << 9) | 16'(target_bit[k] << 4);

      for (int w = 0; w < WAYS; w++) begin
        lines.push_back(make_line(bank, set, 24'hd40000 + 24'(k * 256 + w)));
        send(OP_READ_SHARED, w % 6, lines[w]);
      end
      settle_lookups();
      for (int w = 0; w < WAYS; w++)
        if (model.find_way(lines[w]) != w)
          fail($sformatf("the case needs line %09h in way %0d", lines[w], w));

      note($sformatf("presence flip armed for way %0d bit %0d, then a read that writes the presence word", way,
                     target_bit[k]));
      reg_write(REG_ERR_INJECT, inject_word);
      send(OP_READ_SHARED, (reader + 1) % 6, lines[reader], 1);
      settle_lookups();
      expect_status(1, ST_HIT, 6'(1 << (reader % 6)), "read by a new agent");
      idle(20);
      if (way >= WAYS) begin
        reg_expect(REG_ERR_INJECT, inject_word, $sformatf("way %0d is past the last way, so arm stays set", way));
        reg_write(REG_ERR_INJECT, 16'h0000);
        query_lines(lines);
      end else begin
        model.inject_presence(bank, set, way);
        model.err_inject[15] = 0;
        reg_expect(REG_ERR_INJECT, {1'b0, inject_word[14:0]},
                   $sformatf("arm returns to 0 once the flip of way %0d bit %0d is written", way, target_bit[k]));
        send(OP_QUERY, 0, lines[way], 2);
        send(OP_QUERY, 1, lines[way], 3);
        settle_lookups();
        expect_status(2, ST_HIT, 6'h3f, $sformatf("presence byte of way %0d with bit %0d flipped", way, target_bit[k]));
        if (captured[2].sharers_after != 6'h3f)
          fail($sformatf("query of a repaired byte: %s", rsp_text(captured[2])));
        expect_status(3, ST_HIT, 6'h3f, "the repaired byte as written back");
        reg_expect(REG_UNCORRECTABLE, model.read_register(REG_UNCORRECTABLE), "each parity error counted once");
      end
      evict_lines(lines);
    end
    check_registers("inject16", 0);
  endtask

  // ----------------------------------------------------------------------
  // answers to probes that wait for a credit, and probes that leave alone

  bit [35:0] lone_lines[3];
  bit [5:0] lone_holders[3] = '{6'h3f, 6'h3f, 6'h0f};

  // One answer for each entry not yet probed in the sweep and each pair of
  // line and agent not yet probed, with the entry's next sequence number, so
  // that every entry waiting for a credit is named with its own fields once.
  task automatic answer_waiting(int from, string what);
    bit sent[16];
    bit probed[3][6];
    int forged = 0;
    int dropped = model.dropped;
    foreach (sent[e])
      sent[e] = 0;
    foreach (probed[w, a])
      probed[w][a] = 0;
    for (int i = from; i < probe_log.size(); i++) begin
      sent[probe_log[i].probe_id] = 1;
      for (int w = 0; w < 3; w++)
        if (probe_log[i].line == lone_lines[w])
          probed[w][probe_log[i].agent] = 1;
    end
    foreach (sent[e])
      if (!sent[e])
        for (int w = 0; w < 3; w++)
          for (int a = 0; a < 6; a++)
            if (lone_holders[w][a] && !probed[w][a]) begin
              network.forged.push_back({4'(e), 3'(a), 1'b1, model.entry_sequence[e] + 5'd1, lone_lines[w][22:12]});
              forged++;
            end
    while (network.forged.size() > 0)
      @(posedge clk);
    idle(10);
    if (model.dropped - dropped != forged)
      fail($sformatf("%s: the model took %0d answers to unsent probes as live", what, forged - model.dropped + dropped));
    reg_expect(REG_RSP_DROPPED, model.read_register(REG_RSP_DROPPED),
               $sformatf("%s: %0d answers that name entries whose probes wait for a credit", what, forged));
  endtask

  // Returns one credit at a time, and only once the last probe is answered, so
  // each probe leaves with no other probe behind it until its answer is in.
  task automatic probes_alone(int count, int from, int timeout, string what);
    for (int k = 0; k < count; k++) begin
      int seen = probe_log.size();
      probe_req_t p;
      network.release_credits(1);
      wait_probe_count(seen + 1, timeout, what);
      p = probe_log[seen];
      wait_answers();
      idle(10);
      if (probe_log.size() != seen + 1)
        fail($sformatf("%s: a probe left with no credit returned", what));
      reg_expect(REG_RSP_DROPPED, model.read_register(REG_RSP_DROPPED),
                 $sformatf("%s: answer to entry %0d, the only probe sent since the one before was answered", what,
                           p.probe_id));
      answer_waiting(from, what);
    end
  endtask

  task automatic wait_entries(int count, string what);
    bit [15:0] status = 0;
    longint start = cycle;
    while (status[10:6] != count) begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 40000)
        fail($sformatf("%s: STATUS shows %0d probe-table entries in use, expected %0d", what, status[10:6], count));
    end
  endtask

  task automatic test_lone_probe();
    int start;

    // DRAIN keeps the probes in the slice until all 16 entries are taken.
    configure(2'd2, 16'd2500);
    note("16 sharers in the first set of the sweep, every entry taken before DRAIN has passed");
    for (int w = 0; w < 3; w++) begin
      lone_lines[w] = make_line(0, 0, 24'hc10000 + 24'(w * 257));
      for (int a = 0; a < 6; a++)
        if (lone_holders[w][a])
          send(OP_READ_SHARED, a, lone_lines[w]);
    end
    settle_lookups();
    network.withhold_credits = 1;
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_entries(16, "three rounds of the first set");
    if (probe_log.size() != start || cycle >= reset_rise_cycle + 2500)
      fail("the case needs every entry taken before DRAIN has passed");

    note("eight probes on eight credits, then answers that name each entry still waiting for a credit");
    wait_probe_count(start + 8, 4000, "eight probes once DRAIN has passed");
    idle(20);
    if (probe_log.size() != start + 8)
      fail("probes continued with no credit");
    answer_waiting(start, "first sweep after the reset credits");

    note("the eight sent probes answered with no credit returned");
    network.release_answers(cycle, 1, 40);
    wait_answers();
    idle(10);
    reg_expect(REG_RSP_DROPPED, model.read_register(REG_RSP_DROPPED),
               "answers to the eight probes sent on the reset credits");

    note("the other eight probes one per credit, each answered before the next leaves");
    probes_alone(8, start, 2000, "first sweep");

    // Entry 0 leaves first and alone, and every later entry waits behind at
    // least one probe that has left.
    note("the next sweep takes all 16 entries again, and every probe leaves alone");
    start = probe_log.size();
    wait_entries(16, "three rounds of the second sweep");
    probes_alone(16, start, 2000, "second sweep");
    walker_off();
    for (int w = 0; w < 3; w++)
      send(OP_QUERY, w, lone_lines[w], 1 + w);
    settle_lookups();
    for (int w = 0; w < 3; w++)
      expect_status(1 + w, ST_HIT, lone_holders[w], $sformatf("way %0d keeps every holder that answered present", w));
    evict_lines('{lone_lines[0], lone_lines[1], lone_lines[2]});
    check_registers("lone_probe", 0);
  endtask

  // ----------------------------------------------------------------------
  // a round that waits for entries while a lookup cuts its sharers

  task automatic test_mark_retry();
    bit [35:0] full[2];
    bit [35:0] waiting;
    longint first;
    int start;
    configure(2'd3, 16'd600);
    wait_drain();

    note("two ways of six sharers in the first set of the sweep, six sharers in the second");
    for (int w = 0; w < 2; w++) begin
      full[w] = make_line(0, 0, 24'hc20000 + 24'(w));
      for (int a = 0; a < 6; a++)
        send(OP_READ_SHARED, a, full[w]);
    end
    waiting = make_line(1, 0, 24'hc20010);
    for (int a = 0; a < 6; a++)
      send(OP_READ_SHARED, a, waiting);
    settle_lookups();
    network.hold_answers = 1;
    start = probe_log.size();
    walker_on();
    wait_probe_count(start + 12, 2000, "twelve probes of the first set");
    first = probe_log_cycle[start];

    // The walker reaches the second set within a few idle cycles, where four
    // free entries are too few for its six sharers, so it waits there for a
    // clear. A read_unique then leaves one sharer, which would fit, but the
    // round must still wait until a clear has released entries.
    while (cycle < first + 150)
      @(posedge clk);
    if (probes_for(waiting, -1, start) != 0)
      fail("a round of six sharers started with four free entries");
    note("read_unique leaves the waiting way one sharer, with every answer still held");
    send(OP_READ_UNIQUE, 0, waiting, 1);
    settle_lookups();
    expect_status(1, ST_HIT, 6'h3f, "read_unique of the waiting way");
    while (cycle < first + 420) begin
      @(posedge clk);
      if (probes_for(waiting, -1, start) != 0)
        fail("the waiting way's round started before any clear released entries");
    end
    if (probe_log.size() != start + 12)
      fail("probe sent while every answer is held");

    note("answers released, and the waiting way's round follows the clears");
    network.release_answers(cycle, 1, 20);
    wait_probe_of(waiting, 0, start, 4000, "round of the waiting way after the clears");
    if (probes_for(waiting, -1, start) != 1)
      fail($sformatf("the waiting way has one sharer, but %0d of its probes were sent", probes_for(waiting, -1, start)));
    walker_off();
    send(OP_QUERY, 1, waiting, 2);
    send(OP_QUERY, 2, full[0], 3);
    send(OP_QUERY, 3, full[1], 4);
    settle_lookups();
    expect_status(2, ST_HIT, 6'b000001, "the waiting way after its round");
    expect_status(3, ST_HIT, 6'h3f, "first way of the first set");
    expect_status(4, ST_HIT, 6'h3f, "second way of the first set");
    evict_lines('{full[0], full[1], waiting});
    check_registers("mark_retry", 0);
  endtask

  // ----------------------------------------------------------------------
  // resets falling just before an edge of the other domain's clock

  task automatic test_reset_edges();
    real leads[2] = '{0.05, 0.3};
    bit done;
    bit [15:0] value;
    longint start;
    ring_access_t access;
    ring_access_t cut;
    configure(2'd2, 16'd800);
    edge_monitor = 1;
`ifndef BENCH_RESET_MONITOR
    $display("reset_edges: built without BENCH_RESET_MONITOR, so the reset crossings are not watched");
`endif

    note("ring_rst_n falling just before a clk edge in the middle of a SLICE_ID write");
    foreach (leads[i]) begin
      bit [15:0] old_id = model.read_register(REG_SLICE_ID);
      bit [15:0] new_id = 16'(2 * i + 1);
      ring_send(1, REG_SLICE_ID, new_id, 0);
      while (ring_phase != 2)
        @(posedge ring_clk);
      repeat (i + 1) @(posedge ring_clk);
      @(posedge clk);
      #(period_ns - leads[i]) ring_rst_n = 0;
      repeat (4) @(posedge ring_clk);
      ring_own_waiting = 0;
      @(negedge ring_clk);
      #0.1 ring_rst_n = 1;

      // the first packet after release is handled normally
      ring_send(0, REG_DRAIN, 0, ring_cycle + 2);
      ring_wait(200, done);
      if (!done || ring_own_error || ring_own_data != model.drain)
        fail($sformatf("first ring access after ring_rst_n: done %0d error %0d data %04h", done, ring_own_error,
                       ring_own_data));
      reg_read(REG_SLICE_ID, value);
      if (value == {1'b1, 13'b0, new_id[1:0]})
        void'(model.write_register(REG_SLICE_ID, new_id));
      else if (value != old_id)
        fail($sformatf("SLICE_ID reads %04h after ring_rst_n cut its write, expected %04h or the write", value, old_id));
      reg_expect(REG_CTRL, model.read_register(REG_CTRL), "no invented access");
      reg_expect(REG_WALK_GAP, model.read_register(REG_WALK_GAP), "no invented access");
      reg_expect(REG_DRAIN, model.read_register(REG_DRAIN), "no invented access");
    end

    note("rst_n falling just before a ring_clk edge while a ring access waits");
    foreach (leads[i]) begin
      bit write = (i == 0);
      bit [7:0] address = write ? REG_WALK_GAP : REG_DRAIN;
      ring_send(write, address, 16'h0300 + 16'(i), 0);
      while (ring_phase != 2)
        @(posedge ring_clk);
      repeat (i + 1) @(posedge ring_clk);
      #(10.0 - leads[i]) rst_n = 0;
      start = cycle;
      while (!ring_own_done && cycle - start < 150)
        @(posedge clk);
      @(posedge clk);
      #0.57 rst_n = 1;
      ring_wait(200, done);
      cut = own_access(write, address, 16'h0300 + 16'(i));

      // a ring access in the first ring cycle after the release
      ring_send(0, REG_CTRL, 0, ring_cycle + 1);
      ring_wait(200, done);
      access = own_access(0, REG_CTRL, 0);
      wait_sweep_end();
      judge_reset_access(cut, $sformatf("access waiting when rst_n fell %0.2f ns before a ring_clk edge", leads[i]));
      judge_reset_access(access, "read of CTRL in the first ring cycle after rst_n rose");
    end
    edge_monitor = 0;
    check_registers("reset_edges", 0);
  endtask

  // ----------------------------------------------------------------------
  // run

  initial begin
    cycle = 0;
    checking = 0;
    reset_seen_low = 0;
    reset_applied = 0;
    reset_low_cycle = 0;
    reset_rise_cycle = 0;
    sweep_running = 0;
    ready_rise_cycle = 0;
    probes_since_reset = 0;
    credits_since_reset = 0;
    drain_min = 1024;
    last_probe_cycle = 0;
    first_probe_after_reset = -1;
    measuring = 0;
    offered_cycles = 0;
    taken_cycles = 0;
    withheld_cycles = 0;
    worst_latency = 0;
    results_checked = 0;
    foreach (distance_line[i]) begin
      distance_line[i] = 0;
      distance_set[i] = 0;
    end
    last_sweeps = 0;
    hold_traffic = 0;
    random_load = 0;
    silent_percent = 0;
    change_percent = 0;
    random_pending_valid = 0;
    random_pending = '0;
    next_txn = 0;
    filler_count = 0;
    back_invalidate_min = 1;
    back_invalidate_max = 20;
    fill_min = 0;
    fill_max = 0;
    ring_phase = 0;
    ring_cycle = 0;
    ring_checking = 0;
    ring_reset_seen_low = 0;
    ring_low_cycle = 0;
    ring_own_waiting = 0;
    ring_own_address = 0;
    ring_own_write = 0;
    ring_own_done = 0;
    ring_own_data = 0;
    ring_own_error = 0;
    ring_own_in_cycle = 0;
    ring_own_out_cycle = 0;
    foreach (reset_access_count[i])
      reset_access_count[i] = 0;
    ring_forwarded = 0;
    ring_responses = 0;

    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    lookup_req_valid = 0;
    lookup_req_data = 0;
    probe_req_credit = 0;
    probe_rsp_valid = 0;
    probe_rsp_data = 0;
    ring_in_valid = 0;
    ring_in_data = 0;

    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    cycle_limit = 400000;
    verbose = $test$plusargs("verbose");

    model = new();
    agents = new();
    random = new(seed);
    network = new(agents, random);

    // both resets at the start
    repeat (40) @(posedge clk);
    @(negedge ring_clk);
    #0.1 ring_rst_n = 1;
    @(posedge clk);
    #0.3 rst_n = 1;
    while (!checking || sweep_running || !ring_checking)
      @(posedge clk);

    // tests chained with '+', each after an rst_n pulse
    begin
      string tests[$];
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (tests[i]) begin
        if (i > 0) begin
          pulse_rst_n(4);
          wait_sweep_end();
        end
        test_name = tests[i];
        case (test_name)
          "workload": test_workload();
          "pipeline": test_pipeline();
          "one_bank": test_one_bank();
          "opcodes": test_opcodes();
          "walker": test_walker();
          "credits": test_credits();
          "errors": test_errors();
          "reset_main": test_reset_main();
          "reset_ring": test_reset_ring();
          "ring": test_ring();
          "mixed": test_mixed();
          "reuse": test_reuse();
          "late_answer": test_late_answer();
          "walker_full": test_walker_full();
          "walk_gap": test_walk_gap();
          "inject16": test_inject16();
          "reset_edges": test_reset_edges();
          "lone_probe": test_lone_probe();
          "mark_retry": test_mark_retry();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    end

    report_model();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // time-based watchdog, in case the clock itself stops
  initial begin
    #1000000;
    fail("watchdog: 1 ms of simulated time");
  end

endmodule
