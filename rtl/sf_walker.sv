// The walker sweeps the 1,024 sets, scans each in an idle bank cycle, and
// sends a mark through the pipeline for every way that looks probeable. The
// probe table holds the rounds that marks start, and their probes go to the
// egress queue once the mark has committed. A group's last live answer queues
// the clear that applies the round, clears go ahead of marks, and the
// pipeline decides both at R5.
module sf_walker
  import sf_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             walk_enable,
  input  logic [1:0]                       slice_id,
  input  logic                             slice_id_written,
  input  logic [15:0]                      walk_gap,
  input  logic                             init_done,
  output logic                             walker_running,
  input  logic [3:0]                       bank_read,
  input  logic [3:0]                       write_load,
  output logic [3:0]                       scan_load,
  output logic [7:0]                       scan_set,
  input  logic [1:0][(WAYS/4+1)*128-1:0]   side_scan_data,
  output logic                             walker_valid,
  output operation_t                       walker_operation,
  input  logic                             walker_enter,
  input  logic                             mark_done,
  input  logic                             mark_retry,
  input  logic [3:0]                       mark_retry_way,
  output logic [PROBE_ENTRIES-1:0]         table_valid,
  output logic [PROBE_ENTRIES-1:0][1:0]    table_bank,
  output logic [PROBE_ENTRIES-1:0][7:0]    table_set,
  output logic [PROBE_ENTRIES-1:0][3:0]    table_way,
  output logic [PROBE_ENTRIES-1:0][2:0]    table_agent,
  output logic [PROBE_ENTRIES-1:0]         table_answered,
  output logic [PROBE_ENTRIES-1:0]         table_present,
  output logic [PROBE_ENTRIES-1:0]         table_stale,
  output logic [PROBE_ENTRIES-1:0]         table_filled,
  input  logic [PROBE_ENTRIES-1:0]         table_allocate,
  input  logic [PROBE_ENTRIES-1:0][2:0]    table_allocate_agent,
  input  logic [1:0]                       table_allocate_bank,
  input  logic [7:0]                       table_allocate_set,
  input  logic [3:0]                       table_allocate_way,
  input  logic [PROBE_ENTRIES-1:0]         table_fill,
  input  logic [PROBE_ENTRIES-1:0]         table_mark_stale,
  input  logic [PROBE_ENTRIES-1:0]         table_release,
  input  logic [PROBE_ENTRIES-1:0]         table_tag_write,
  input  logic [23:0]                      table_tag,
  output logic                             push_valid,
  output logic [47:0]                      push_data,
  input  logic                             probe_departed,
  input  logic [3:0]                       departed_entry,
  input  logic [23:0]                      check_data,
  output logic                             check_live,
  input  logic                             pop_valid,
  input  logic [23:0]                      pop_data,
  output logic                             event_dropped,
  output logic                             event_sweep,
  output logic [4:0]                       table_used
);

  localparam int ENTRIES = PROBE_ENTRIES;
  localparam int MACROS = WAYS / 4;

  typedef enum logic [2:0] {
    PHASE_GAP,
    PHASE_SCAN,
    PHASE_READ,
    PHASE_DATA,
    PHASE_MARK
  } phase_t;

  phase_t                  phase;
  logic [9:0]              sweep_pointer;
  logic [15:0]             gap_count;
  logic [1:0]              scan_bank;
  logic [(WAYS/4+1)*128-1:0] scan_word;
  logic [WAYS-1:0]         scan_candidates;
  logic [WAYS-1:0]         candidates;
  logic                    set_done;
  logic                    operation_is_mark;
  logic                    load_operation;
  logic [15:0]             mark_pick;
  logic [3:0]              marks_in_flight;
  logic                    mark_entered;
  logic                    retry_wait;
  logic                    mark_back;
  logic                    retry_back;
  logic [3:0]              retry_way;

  logic [ENTRIES-1:0]      entry_queued;
  logic [ENTRIES-1:0]      entry_sent;
  logic [ENTRIES-1:0]      clear_pending;
  logic [ENTRIES-1:0][4:0] entry_sequence;
  logic [ENTRIES-1:0][23:0] entry_tag;
  logic [ENTRIES-1:0]      clear_pick;
  logic [ENTRIES-1:0]      sendable;
  logic [ENTRIES-1:0]      send_pick;
  logic [45:0]             send_data;
  logic [3:0]              clear_index;

  logic                    pop_held;
  logic [23:0]             pop_response;
  logic [3:0]              pop_entry;
  logic                    pop_live;
  logic [ENTRIES-1:0]      group_member;
  logic                    group_done;
  logic                    answer;
  logic [3:0]              check_entry;
  logic [ENTRIES-1:0][10:0] entry_check;

  assign walker_running = walk_enable & slice_id_written & init_done;

  // scan request
  assign scan_bank = sweep_pointer[1:0];
  assign scan_set = sweep_pointer[9:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scan_load[b] = (phase == PHASE_SCAN) & (scan_bank == 2'(b)) & ~bank_read[b] & ~write_load[b];
    end
  end

  // Candidates are taken straight off the scan buses, as ways with the stored
  // valid bit, some sharer and no probe pending. Whether any was found is looked at a cycle
  // later, to keep that decision off the bus timing.
  assign scan_word = side_scan_data[0] | side_scan_data[1];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      scan_candidates[w] = scan_word[32*w + 24] & (|scan_word[MACROS*128 + 8*w +: 6]) & ~scan_word[MACROS*128 + 8*w + 6];
    end
  end

  assign operation_is_mark = walker_valid & (walker_operation.kind == KIND_MARK);
  assign set_done = (phase == PHASE_MARK) & ~|candidates & ~operation_is_mark & (marks_in_flight == 4'd0);

  // sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_GAP;
      sweep_pointer <= '0;
      gap_count <= '0;
      event_sweep <= 1'b0;
    end else begin
      event_sweep <= set_done & (&sweep_pointer);
      if (set_done) begin
        sweep_pointer <= sweep_pointer + 10'd1;
        gap_count <= '0;
      end else if ((phase == PHASE_GAP) & walker_running & (gap_count < walk_gap)) begin
        gap_count <= gap_count + 16'd1;
      end
      case (phase)
        PHASE_GAP: begin
          if (walker_running & (gap_count >= walk_gap)) begin
            phase <= PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          if (|scan_load) begin
            phase <= PHASE_READ;
          end
        end
        PHASE_READ: begin
          phase <= PHASE_DATA;
        end
        PHASE_DATA: begin
          phase <= PHASE_MARK;
        end
        default: begin
          if (set_done) begin
            phase <= PHASE_GAP;
          end
        end
      endcase
    end
  end

  // walker operation, clears first and then marks by lowest way
  assign clear_pick = lowest_one(clear_pending);
  assign clear_index = one_hot_index(clear_pick);
  assign mark_pick = lowest_one(16'(candidates));
  assign load_operation = ~walker_valid & ((|clear_pending) | ((|candidates) & ~retry_wait));

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_valid <= 1'b0;
    end else if (walker_enter) begin
      walker_valid <= 1'b0;
    end else if (load_operation) begin
      walker_valid <= 1'b1;
    end
  end

  // A mark that finds too few free entries for all of its way's sharers, or
  // an older round of the way still in the table, allocates nothing and comes
  // back here as a retry. The way stays a candidate and its mark is sent again
  // once a clear has released entries, so the set is not left until every
  // mark has gone through and every sharer of a visited way is probed.
  assign mark_entered = walker_enter & (walker_operation.kind == KIND_MARK);

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_back <= 1'b0;
      retry_back <= 1'b0;
    end else begin
      mark_back <= mark_done;
      retry_back <= mark_retry;
    end
  end

  always_ff @(posedge clk) begin
    retry_way <= mark_retry_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidates <= '0;
      marks_in_flight <= '0;
      retry_wait <= 1'b0;
    end else begin
      if (phase == PHASE_DATA) begin
        candidates <= scan_candidates;
      end else if (load_operation & ~|clear_pending) begin
        candidates <= (candidates & ~mark_pick[WAYS-1:0]) | ({WAYS{retry_back}} & WAYS'(16'd1 << retry_way));
      end else if (retry_back) begin
        candidates <= candidates | WAYS'(16'd1 << retry_way);
      end
      marks_in_flight <= marks_in_flight + 4'(mark_entered) - 4'(mark_back);
      if (|table_release) begin
        retry_wait <= 1'b0;
      end else if (retry_back) begin
        retry_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_operation) begin
      walker_operation.opcode <= '0;
      walker_operation.agent <= '0;
      walker_operation.txn_id <= '0;
      walker_operation.tag <= entry_tag[clear_index];
      if (|clear_pending) begin
        walker_operation.kind <= KIND_CLEAR;
        walker_operation.bank <= table_bank[clear_index];
        walker_operation.set <= table_set[clear_index];
        walker_operation.way <= table_way[clear_index];
      end else begin
        walker_operation.kind <= KIND_MARK;
        walker_operation.bank <= scan_bank;
        walker_operation.set <= scan_set;
        walker_operation.way <= one_hot_index(mark_pick);
      end
    end
  end

  // probe table state
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
      clear_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (table_allocate[e]) begin
          table_valid[e] <= 1'b1;
        end else if (table_release[e]) begin
          table_valid[e] <= 1'b0;
        end
        if (answer & (pop_entry == 4'(e)) & group_done) begin
          clear_pending[e] <= 1'b1;
        end else if (load_operation & clear_pick[e]) begin
          clear_pending[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (table_allocate[e]) begin
        entry_queued[e] <= 1'b0;
        entry_sent[e] <= 1'b0;
        table_answered[e] <= 1'b0;
        table_present[e] <= 1'b0;
        table_stale[e] <= 1'b0;
        table_filled[e] <= 1'b0;
        table_bank[e] <= table_allocate_bank;
        table_set[e] <= table_allocate_set;
        table_way[e] <= table_allocate_way;
        table_agent[e] <= table_allocate_agent[e];
      end else begin
        if (send_pick[e]) begin
          entry_queued[e] <= 1'b1;
        end
        if (probe_departed & (departed_entry == 4'(e))) begin
          entry_sent[e] <= 1'b1;
        end
        if (answer & (pop_entry == 4'(e))) begin
          table_answered[e] <= 1'b1;
          table_present[e] <= pop_response[16];
        end
        if (table_mark_stale[e]) begin
          table_stale[e] <= 1'b1;
        end
        if (table_fill[e]) begin
          table_filled[e] <= 1'b1;
        end
      end
    end
  end

  // The probed tag and the new sequence are written a cycle after the entry,
  // from the mark's R5 register, which also keeps the entry from the egress
  // until they are there.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_tag
    logic        tag_clk;
    logic [23:0] tag;
    logic [4:0]  sequence_number;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_tag_write[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= table_tag;
    end

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        sequence_number <= '0;
      end else begin
        sequence_number <= sequence_number + 5'd1;
      end
    end

    assign entry_tag[e] = tag;
    assign entry_check[e] = tag[10:0];
    assign entry_sequence[e] = sequence_number;
  end

  assign table_used = count_ones(table_valid);

  // egress, one probe per cycle, from a register
  assign sendable = table_valid & ~entry_queued & ~table_tag_write;
  assign send_pick = lowest_one(sendable);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= |sendable;
    end
  end

  always_comb begin
    send_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_data = send_data | ({46{send_pick[e]}} & {4'(e), table_agent[e], entry_sequence[e], entry_tag[e], table_set[e], table_bank[e]});
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {send_data, slice_id};
  end

  // Response check for the response unit
  // An entry is live only once its probe has left on probe_req. A probe in the
  // egress queue waits for DRAIN and a credit, and an answer to an older probe
  // of the same entry, agent and sequence (one sent before rst_n) must not
  // close its round.
  assign check_entry = check_data[23:20];
  assign check_live = table_valid[check_entry] & entry_sent[check_entry] & ~table_answered[check_entry] & (table_agent[check_entry] == check_data[19:17]) & (entry_sequence[check_entry] == check_data[15:11]) & (entry_check[check_entry] == check_data[10:0]);

  // response pop, checked again a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_held <= 1'b0;
    end else begin
      pop_held <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_response <= pop_data;
  end

  assign pop_entry = pop_response[23:20];
  assign pop_live = table_valid[pop_entry] & entry_sent[pop_entry] & ~table_answered[pop_entry] & (table_agent[pop_entry] == pop_response[19:17]) & (entry_sequence[pop_entry] == pop_response[15:11]) & (entry_check[pop_entry] == pop_response[10:0]);
  assign answer = pop_held & pop_live;
  assign event_dropped = pop_held & ~pop_live;

  // the round is done when every other entry of the group has its answer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      group_member[i] = table_valid[i] & (i != int'(pop_entry)) & (table_bank[i] == table_bank[pop_entry]) & (table_set[i] == table_set[pop_entry]) & (table_way[i] == table_way[pop_entry]);
    end
  end

  assign group_done = ~|(group_member & ~table_answered);

  // one round per way, and a round's clear is queued once
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(answer && clear_pending[pop_entry]));
      assert ((table_allocate & table_valid) == '0);
      assert (!(mark_retry && !mark_done));
      assert (!(mark_back && marks_in_flight == 4'd0));
      assert (!(retry_back && (|table_release)));
      assert (!(probe_departed && !entry_queued[departed_entry]));
    end
  end

endmodule
