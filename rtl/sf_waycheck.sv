// The way-check holds R3 to R5. R3 takes the set from the two side buses, R4
// applies the queue bypass, takes in the update two ahead and decodes every
// word, and R5 merges the update one ahead, compares the tag and decides the
// result, the new words and the probe-table changes. The R5 register drives
// the result port and the queue push.
module sf_waycheck
  import sf_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              r2_valid,
  input  operation_t                        r2_operation,
  input  logic [1:0][(WAYS/4+1)*128-1:0]    side_read_data,
  input  logic                              bypass_presence_hit,
  input  logic [127:0]                      bypass_presence_word,
  input  logic [WAYS/4-1:0]                 bypass_tag_hit,
  input  logic [WAYS/4-1:0][127:0]          bypass_tag_word,
  input  logic [PROBE_ENTRIES-1:0]          table_valid,
  input  logic [PROBE_ENTRIES-1:0][1:0]     table_bank,
  input  logic [PROBE_ENTRIES-1:0][7:0]     table_set,
  input  logic [PROBE_ENTRIES-1:0][3:0]     table_way,
  input  logic [PROBE_ENTRIES-1:0][2:0]     table_agent,
  input  logic [PROBE_ENTRIES-1:0]          table_answered,
  input  logic [PROBE_ENTRIES-1:0]          table_present,
  input  logic [PROBE_ENTRIES-1:0]          table_stale,
  input  logic [PROBE_ENTRIES-1:0]          table_filled,
  output logic [PROBE_ENTRIES-1:0]          table_allocate,
  output logic [PROBE_ENTRIES-1:0][2:0]     table_allocate_agent,
  output logic [1:0]                        table_allocate_bank,
  output logic [7:0]                        table_allocate_set,
  output logic [3:0]                        table_allocate_way,
  output logic [PROBE_ENTRIES-1:0]          table_fill,
  output logic [PROBE_ENTRIES-1:0]          table_mark_stale,
  output logic [PROBE_ENTRIES-1:0]          table_release,
  output logic [PROBE_ENTRIES-1:0]          table_tag_write,
  output logic [23:0]                       table_tag,
  output logic                              mark_done,
  output logic                              mark_retry,
  output logic [3:0]                        mark_retry_way,
  output logic                              r3_valid,
  output logic                              r3_reads,
  output logic                              r4_valid,
  output logic                              r5_valid,
  output logic                              push_presence_write,
  output logic                              push_tag_write,
  output logic [1:0]                        push_bank,
  output logic [7:0]                        push_set,
  output logic [WAYS-1:0][6:0]              push_presence,
  output logic [1:0]                        push_tag_macro,
  output logic [3:0][25:0]                  push_tag_word,
  output logic                              lookup_rsp_valid,
  output logic [63:0]                       lookup_rsp_data,
  output logic                              event_corrected,
  output logic                              event_uncorrectable,
  output logic                              error_log_valid,
  output logic [1:0]                        error_log_bank,
  output logic [7:0]                        error_log_set,
  output logic [3:0]                        error_log_way,
  output logic [2:0]                        event_cleared,
  output logic                              event_freed
);

  localparam int MACROS = WAYS / 4;
  localparam int SET_BITS = (MACROS + 1) * 128;

  // R3
  operation_t               r3_operation;
  logic                     r2_reads;
  logic                     r3_clk;
  logic [SET_BITS-1:0]      r3_west_data;
  logic [SET_BITS-1:0]      r3_east_data;
  logic [SET_BITS-1:0]      r3_set_data;
  logic                     same_set_r3_r5;

  // R4 decode
  logic [MACROS*128-1:0]    tag_macro_word;
  logic [127:0]             presence_macro_word;
  tag_decoded_t [WAYS-1:0]  decoded;
  logic [WAYS-1:0]          presence_parity_bad;
  logic [MACROS-1:0]        decoded_corrected;

  // R4 registers
  logic                     r4_clk;
  operation_t               r4_operation;
  logic [WAYS-1:0]          r4_operation_way;
  logic                     r4_same_set_r5;
  logic                     r4_same_way_r5;
  logic                     r4_walker_same_set_r5;
  logic                     presence_from_r5_early;
  logic [MACROS-1:0]        tag_from_r5_early;
  logic [WAYS-1:0][25:0]    r4_tag_word;
  logic [WAYS-1:0]          r4_uncorrectable;
  logic [MACROS-1:0]        r4_corrected;
  logic [WAYS-1:0][6:0]     r4_presence;
  logic                     r4_presence_bad;

  // R5 and R6 registers
  logic                     r5_clk;
  logic                     result_clk;
  logic [1:0]               r5_bank;
  logic [7:0]               r5_set;
  logic                     r5_response_valid;
  logic                     r5_presence_write;
  logic [MACROS-1:0]        r5_write_macro;
  logic [WAYS-1:0][6:0]     r5_presence;
  logic [WAYS-1:0][25:0]    r5_tag_word;
  logic [PROBE_ENTRIES-1:0] r5_allocate;
  logic [23:0]              r5_mark_tag;
  result_t                  r5_result;
  logic [3:0][25:0]         r5_written_word;

  // R5 merge
  logic                     presence_from_r5;
  logic [MACROS-1:0]        tag_from_r5;
  logic [WAYS-1:0]          hit_r4;
  logic [WAYS-1:0]          hit_r5;
  logic [WAYS-1:0][24:0]    valid_tag_r4;
  logic [WAYS-1:0][24:0]    valid_tag_r5;
  logic [WAYS-1:0]          hit;
  logic [WAYS-1:0][23:0]    way_tag;
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0]          way_unique;
  logic [WAYS-1:0][5:0]     way_sharers;
  logic [WAYS-1:0]          way_pending;
  logic [WAYS-1:0]          way_uncorrectable;
  logic [MACROS-1:0]        macro_corrected;
  logic                     presence_repair;

  // R5 decision
  logic                     reads;
  logic                     clear;
  logic                     uncorrectable;
  logic                     lookup;
  logic                     mark;
  logic                     read_shared;
  logic                     read_unique;
  logic                     evict;
  logic [5:0]               agent_bit;
  logic [WAYS-1:0]          way_has_agent;
  logic [WAYS-1:0]          way_presence_change;
  logic [WAYS-1:0]          way_unique_change;
  logic [WAYS-1:0]          way_evict_free;
  logic                     hit_any;
  logic [3:0]               hit_index;
  logic [5:0]               hit_sharers;
  logic                     hit_unique;
  logic [5:0]               sharers_after;
  logic                     evict_free;
  logic                     allocate;
  logic [15:0]              victim_way;
  logic [3:0]               victim_index;
  logic                     victim_replace;
  logic [23:0]              victim_tag;
  logic [5:0]               victim_sharers;
  logic [6:0]               operation_sharers_r4;
  logic [6:0]               operation_sharers_r5;
  logic [24:0]              operation_tag_r4;
  logic [24:0]              operation_tag_r5;
  logic [MACROS-1:0]        operation_macro;
  logic                     way_valid_at_operation;
  logic                     way_pending_at_operation;
  logic [5:0]               way_sharers_at_operation;
  logic [23:0]              way_tag_at_operation;
  logic                     mark_request;
  logic                     mark_go;
  logic                     clear_holds;
  logic [5:0]               remove_sharers;
  logic [5:0]               cleared_sharers;
  logic                     clear_free;
  logic [WAYS-1:0]          allocate_way;
  logic [WAYS-1:0]          zero_way;
  logic [WAYS-1:0]          unique_way;
  logic [WAYS-1:0]          way_tag_change;
  logic [MACROS-1:0]        change_on_hit;
  logic [MACROS-1:0]        change_on_miss;
  logic [WAYS-1:0][5:0]     new_sharers;
  logic [WAYS-1:0]          new_pending;
  logic [WAYS-1:0][25:0]    new_tag_word;
  logic [MACROS-1:0]        change_macro;
  logic [MACROS-1:0]        uncorrectable_macro;
  logic [MACROS-1:0]        write_macro;
  logic                     presence_write;
  logic [WAYS-1:0]          invalidated_way;
  logic [PROBE_ENTRIES-1:0] allocate_entry;
  result_t                  result;

  // R3 set from the bank bus
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_operation <= r2_operation;
  end

  assign r2_reads = r2_valid & (r2_operation.kind != KIND_ERROR);

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_reads),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  // Each side's word has its own R3 register, so that no gate merges the two
  // sides ahead of it and each half stays beside its side of the gap. The
  // side that was not read carries zero, so the OR after the registers gives
  // the set.
  always_ff @(posedge r3_clk) begin
    r3_west_data <= side_read_data[0];
    r3_east_data <= side_read_data[1];
  end

  assign r3_set_data = r3_west_data | r3_east_data;

  // R4 queue bypass and decode
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      tag_macro_word[m*128 +: 128] = bypass_tag_hit[m] ? bypass_tag_word[m] : r3_set_data[m*128 +: 128];
    end
  end

  assign presence_macro_word = bypass_presence_hit ? bypass_presence_word : r3_set_data[MACROS*128 +: 128];

  always_comb begin
    decoded_corrected = '0;
    for (int w = 0; w < WAYS; w++) begin
      decoded[w] = tag_decode(tag_macro_word[32*w +: 32]);
      decoded_corrected[w/4] = decoded_corrected[w/4] | decoded[w].corrected;
      presence_parity_bad[w] = ^presence_macro_word[8*w +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_operation <= r3_operation;
    r4_same_set_r5 <= (r3_operation.bank == r4_operation.bank) & (r3_operation.set == r4_operation.set);
    r4_walker_same_set_r5 <= r3_operation.kind[1] & (r3_operation.bank == r4_operation.bank) & (r3_operation.set == r4_operation.set);
    r4_same_way_r5 <= r3_operation.way == r4_operation.way;
    for (int w = 0; w < WAYS; w++) begin
      r4_operation_way[w] <= r3_operation.way == 4'(w);
    end
  end

  assign r3_reads = r3_valid & (r3_operation.kind != KIND_ERROR);

  clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r3_reads),
    .test_enable (scan_en),
    .gated_clk   (r4_clk)
  );

  // The operation two ahead is in R5 now and pushes too late for the queue
  // bypass, so its words replace the decoded ones on the way into R4. A
  // presence byte with bad parity is taken as all agents and no probe.
  assign same_set_r3_r5 = (r3_operation.bank == r5_bank) & (r3_operation.set == r5_set);
  assign presence_from_r5_early = r5_presence_write & same_set_r3_r5;
  assign tag_from_r5_early = r5_write_macro & {MACROS{same_set_r3_r5}};

  always_ff @(posedge r4_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      r4_tag_word[w] <= tag_from_r5_early[w/4] ? r5_tag_word[w] : decoded[w].data;
      r4_uncorrectable[w] <= decoded[w].uncorrectable & ~tag_from_r5_early[w/4];
      if (presence_from_r5_early) begin
        r4_presence[w] <= r5_presence[w];
      end else begin
        r4_presence[w] <= presence_parity_bad[w] ? 7'h3f : presence_macro_word[8*w +: 7];
      end
    end
    r4_corrected <= decoded_corrected & ~tag_from_r5_early;
    r4_presence_bad <= (|presence_parity_bad) & ~presence_from_r5_early;
  end

  // R5 compare and merge of the update one ahead
  assign presence_from_r5 = r5_presence_write & r4_same_set_r5;
  assign tag_from_r5 = r5_write_macro & {MACROS{r4_same_set_r5}};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign hit_r4[w] = r4_tag_word[w][24] & (r4_tag_word[w][23:0] == r4_operation.tag);
    assign hit_r5[w] = r5_tag_word[w][24] & (r5_tag_word[w][23:0] == r4_operation.tag);
    assign valid_tag_r4[w] = r4_tag_word[w][24:0];
    assign valid_tag_r5[w] = r5_tag_word[w][24:0];
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (tag_from_r5[w/4]) begin
        {way_unique[w], way_valid[w], way_tag[w]} = r5_tag_word[w];
        hit[w] = hit_r5[w];
      end else begin
        {way_unique[w], way_valid[w], way_tag[w]} = r4_tag_word[w];
        hit[w] = hit_r4[w];
      end
      if (presence_from_r5) begin
        {way_pending[w], way_sharers[w]} = r5_presence[w];
      end else begin
        {way_pending[w], way_sharers[w]} = r4_presence[w];
      end
      way_uncorrectable[w] = r4_uncorrectable[w] & ~tag_from_r5[w/4];
    end
  end

  assign macro_corrected = r4_corrected & ~tag_from_r5;
  assign presence_repair = r4_presence_bad & ~presence_from_r5;

  // operation
  assign reads = r4_valid & (r4_operation.kind != KIND_ERROR);
  assign lookup = r4_valid & (r4_operation.kind == KIND_LOOKUP);
  assign mark = r4_valid & (r4_operation.kind == KIND_MARK);
  assign clear = r4_valid & (r4_operation.kind == KIND_CLEAR);
  assign read_shared = r4_operation.opcode == OPCODE_READ_SHARED;
  assign read_unique = r4_operation.opcode == OPCODE_READ_UNIQUE;
  assign evict = r4_operation.opcode == OPCODE_EVICT;
  assign agent_bit = 6'd1 << r4_operation.agent;

  // An uncorrectable word stops every change but its own repair. We decide
  // as if the set were clean and override the finished words and flags, so
  // that this check runs beside the compare instead of ahead of it.
  assign uncorrectable = reads & (|way_uncorrectable);

  // What a hit would change, worked out for every way beside the compare.
  // A line is only allocated on a miss, so at most one way hits, and the hit
  // vector itself selects the way.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_has_agent[w] = |(way_sharers[w] & agent_bit);
      way_evict_free[w] = way_has_agent[w] & ((way_sharers[w] & ~agent_bit) == 6'd0);
      way_unique_change[w] = (read_shared & way_unique[w]) | (read_unique & ~way_unique[w]);
      case (r4_operation.opcode)
        OPCODE_READ_SHARED: way_presence_change[w] = ~way_has_agent[w];
        OPCODE_READ_UNIQUE: way_presence_change[w] = way_sharers[w] != agent_bit;
        OPCODE_EVICT: way_presence_change[w] = way_has_agent[w];
        OPCODE_QUERY: way_presence_change[w] = 1'b0;
      endcase
    end
  end

  assign hit_any = |hit;
  assign hit_index = one_hot_index(16'(hit));

  always_comb begin
    hit_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_sharers = hit_sharers | ({6{hit[w]}} & way_sharers[w]);
    end
  end

  assign hit_unique = |(hit & way_unique);

  always_comb begin
    case (r4_operation.opcode)
      OPCODE_READ_SHARED: sharers_after = hit_sharers | agent_bit;
      OPCODE_READ_UNIQUE: sharers_after = agent_bit;
      OPCODE_EVICT: sharers_after = hit_sharers & ~agent_bit;
      OPCODE_QUERY: sharers_after = hit_sharers;
    endcase
  end

  assign evict_free = lookup & evict & (|(hit & way_evict_free));

  // miss
  assign allocate = lookup & ~hit_any & (read_shared | read_unique);

  sf_victim #(
    .WAYS (WAYS)
  ) u_victim (
    .clk            (clk),
    .rst            (rst),
    .bank           (r4_operation.bank),
    .way_valid      (way_valid),
    .way_sharers    (way_sharers),
    .way_pending    (way_pending),
    .allocate       (allocate & ~uncorrectable),
    .victim_way     (victim_way),
    .victim_index   (victim_index),
    .victim_replace (victim_replace)
  );

  always_comb begin
    victim_tag = '0;
    victim_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag = victim_tag | ({24{victim_way[w]}} & way_tag[w]);
      victim_sharers = victim_sharers | ({6{victim_way[w]}} & way_sharers[w]);
    end
  end

  // The way named by a mark or a clear is picked from each source before the
  // merge, with its own copy of the set match, which keeps the wide merge
  // select off this path.
  always_comb begin
    operation_sharers_r4 = '0;
    operation_sharers_r5 = '0;
    operation_tag_r4 = '0;
    operation_tag_r5 = '0;
    for (int w = 0; w < WAYS; w++) begin
      operation_sharers_r4 = operation_sharers_r4 | ({7{r4_operation_way[w]}} & r4_presence[w]);
      operation_sharers_r5 = operation_sharers_r5 | ({7{r4_operation_way[w]}} & r5_presence[w]);
      operation_tag_r4 = operation_tag_r4 | ({25{r4_operation_way[w]}} & valid_tag_r4[w]);
      operation_tag_r5 = operation_tag_r5 | ({25{r4_operation_way[w]}} & valid_tag_r5[w]);
    end
    for (int m = 0; m < MACROS; m++) begin
      operation_macro[m] = |r4_operation_way[4*m +: 4];
    end
  end

  assign {way_pending_at_operation, way_sharers_at_operation} = (r5_presence_write & r4_walker_same_set_r5) ? operation_sharers_r5 : operation_sharers_r4;
  assign {way_valid_at_operation, way_tag_at_operation} = (r4_walker_same_set_r5 & (|(r5_write_macro & operation_macro))) ? operation_tag_r5 : operation_tag_r4;

  // walker operations
  assign mark_request = mark & ~uncorrectable & way_valid_at_operation & (|way_sharers_at_operation) & ~way_pending_at_operation;
  assign clear_holds = clear & (|(r4_operation_way & hit));
  assign cleared_sharers = way_sharers_at_operation & ~remove_sharers;
  assign clear_free = clear_holds & (cleared_sharers == 6'd0);

  sf_probe_check #(
    .WAYS (WAYS)
  ) u_probe_check (
    .clk            (clk),
    .r3_bank        (r3_operation.bank),
    .r3_set         (r3_operation.set),
    .r3_way         (r3_operation.way),
    .table_valid    (table_valid),
    .table_bank     (table_bank),
    .table_set      (table_set),
    .table_way      (table_way),
    .table_agent    (table_agent),
    .table_answered (table_answered),
    .table_present  (table_present),
    .table_stale    (table_stale),
    .table_filled   (table_filled),
    .ahead_allocate (r5_allocate),
    .same_set_ahead (r4_same_set_r5),
    .same_way_ahead (r4_same_way_r5),
    .mark_request   (mark_request),
    .mark_sharers   (way_sharers_at_operation),
    .clear_request  (clear),
    .fill_request   (lookup & ~uncorrectable & hit_any & (read_shared | read_unique)),
    .agent          (r4_operation.agent),
    .hit_ways       (hit),
    .allocating     (allocate & ~uncorrectable),
    .victim_ways    (victim_way[WAYS-1:0]),
    .invalid_ways   (invalidated_way),
    .mark_go        (mark_go),
    .mark_retry     (mark_retry),
    .allocate       (allocate_entry),
    .allocate_agent (table_allocate_agent),
    .fill           (table_fill),
    .stale          (table_mark_stale),
    .release_entry  (table_release),
    .remove_sharers (remove_sharers)
  );

  assign table_allocate = allocate_entry;
  assign mark_done = mark;
  assign mark_retry_way = r4_operation.way;
  assign table_allocate_bank = r4_operation.bank;
  assign table_allocate_set = r4_operation.set;
  assign table_allocate_way = r4_operation.way;

  // new presence word
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      allocate_way[w] = allocate & victim_way[w];
      if (uncorrectable) begin
        new_sharers[w] = way_sharers[w];
      end else if (allocate_way[w]) begin
        new_sharers[w] = agent_bit;
      end else if (lookup & hit[w]) begin
        new_sharers[w] = sharers_after;
      end else if (clear_holds & r4_operation_way[w]) begin
        new_sharers[w] = cleared_sharers;
      end else begin
        new_sharers[w] = way_sharers[w];
      end
      new_pending[w] = uncorrectable ? way_pending[w] : (~allocate_way[w] & ~(clear_holds & r4_operation_way[w]) & (way_pending[w] | (mark_go & r4_operation_way[w])));
    end
  end

  assign presence_write = presence_repair | (~uncorrectable & ((lookup & (|(hit & way_presence_change))) | allocate | mark_go | clear_holds));

  // new tag words, for the changed way's macro or else the first one to repair
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      unique_way[w] = lookup & hit[w] & way_unique_change[w];
      zero_way[w] = (evict_free & hit[w]) | (clear_free & r4_operation_way[w]);
      way_tag_change[w] = lookup & (way_unique_change[w] | (evict & way_evict_free[w]));
      if (uncorrectable) begin
        new_tag_word[w] = way_uncorrectable[w] ? 26'd0 : {way_unique[w], way_valid[w], way_tag[w]};
      end else if (allocate_way[w]) begin
        new_tag_word[w] = {read_unique, 1'b1, r4_operation.tag};
      end else if (zero_way[w]) begin
        new_tag_word[w] = '0;
      end else if (unique_way[w]) begin
        new_tag_word[w] = {read_unique, way_valid[w], way_tag[w]};
      end else begin
        new_tag_word[w] = {way_unique[w], way_valid[w], way_tag[w]};
      end
    end
  end

  // The changed macro is worked out for a hit and for a miss side by side,
  // and the hit picks between them last.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      change_on_hit[m] = |(hit[4*m +: 4] & way_tag_change[4*m +: 4]);
      change_on_miss[m] = lookup & (read_shared | read_unique) & (|victim_way[4*m +: 4]);
      change_macro[m] = (hit_any ? change_on_hit[m] : change_on_miss[m]) | (clear_free & operation_macro[m]);
      uncorrectable_macro[m] = |way_uncorrectable[4*m +: 4];
    end
  end

  always_comb begin
    if (uncorrectable) begin
      write_macro = MACROS'(lowest_one(16'(uncorrectable_macro)));
    end else if (|change_macro) begin
      write_macro = change_macro;
    end else begin
      write_macro = MACROS'(lowest_one(16'(macro_corrected))) & {MACROS{reads}};
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      invalidated_way[w] = uncorrectable & way_uncorrectable[w] & write_macro[w/4];
    end
  end

  // result
  always_comb begin
    result = '0;
    result.txn_id = r4_operation.txn_id;
    if (r4_operation.kind == KIND_ERROR) begin
      result.status = STATUS_ERROR;
    end else if (uncorrectable) begin
      result.status = STATUS_UNCORRECTABLE;
      result.sharers_before = 6'h3f;
      result.sharers_after = 6'h3f;
    end else if (hit_any) begin
      result.status = STATUS_HIT;
      result.sharers_before = hit_sharers;
      result.sharers_after = sharers_after;
      result.way = hit_index;
      result.unique_after = (hit_unique & ~read_shared & ~evict_free) | read_unique;
    end else if (allocate) begin
      result.status = STATUS_MISS;
      result.sharers_after = agent_bit;
      result.way = victim_index;
      result.unique_after = read_unique;
      result.victim_valid = victim_replace;
      result.victim_tag = victim_replace ? victim_tag : '0;
      result.victim_sharers = victim_replace ? victim_sharers : '0;
    end else begin
      result.status = STATUS_MISS;
    end
  end

  // R5 register
  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
      r5_response_valid <= 1'b0;
      r5_presence_write <= 1'b0;
      r5_write_macro <= '0;
      r5_allocate <= '0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      error_log_valid <= 1'b0;
      event_cleared <= '0;
      event_freed <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_response_valid <= r4_valid & ~r4_operation.kind[1];
      r5_presence_write <= reads & presence_write;
      r5_write_macro <= write_macro;
      r5_allocate <= allocate_entry;
      event_corrected <= reads & (|macro_corrected);
      event_uncorrectable <= uncorrectable | (reads & presence_repair);
      error_log_valid <= uncorrectable;
      event_cleared <= (clear_holds & ~uncorrectable) ? 3'(count_ones(16'(way_sharers_at_operation & remove_sharers))) : 3'd0;
      event_freed <= clear_free & ~uncorrectable;
    end
  end

  clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (r4_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_bank <= r4_operation.bank;
    r5_set <= r4_operation.set;
    r5_mark_tag <= way_tag_at_operation;
    error_log_way <= one_hot_index(lowest_one(16'(way_uncorrectable)));
    for (int w = 0; w < WAYS; w++) begin
      r5_presence[w] <= {new_pending[w], new_sharers[w]};
      r5_tag_word[w] <= new_tag_word[w];
    end
  end

  // The result register loads for lookups only, so the port holds the last
  // result between them.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((r4_valid & ~r4_operation.kind[1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      r5_result <= '0;
    end else begin
      r5_result <= result;
    end
  end

  assign lookup_rsp_valid = r5_response_valid;
  assign lookup_rsp_data = r5_result;

  // R6 path with the written macro's words for the queue
  always_comb begin
    r5_written_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int j = 0; j < 4; j++) begin
        r5_written_word[j] = r5_written_word[j] | ({26{r5_write_macro[m]}} & r5_tag_word[4*m+j]);
      end
    end
  end

  assign push_presence_write = r5_presence_write;
  assign push_tag_write = |r5_write_macro;
  assign push_bank = r5_bank;
  assign push_set = r5_set;
  assign push_presence = r5_presence;
  assign push_tag_macro = 2'(one_hot_index(16'(r5_write_macro)));
  assign push_tag_word = r5_written_word;
  assign table_tag_write = r5_allocate;
  assign table_tag = r5_mark_tag;
  assign error_log_bank = r5_bank;
  assign error_log_set = r5_set;

  // hits are unique within a set
  always_ff @(posedge clk) begin
    if (!rst && reads && !uncorrectable && (r4_operation.kind != KIND_MARK)) begin
      assert ((16'(hit) & (16'(hit) - 16'd1)) == '0);
    end
  end

endmodule
