// Probe-table side of the R5 decision: table entries of the operation's set,
// mark allocation in agent order, fill and stale marking, and the absent
// agents that a clear removes. Entry positions are compared a stage early, and
// entries that the operation one ahead allocated at its own R5 edge take that
// operation's set and way instead. Free entries and their ranks are also taken
// a stage early, which holds for marks because the operation ahead of a walker
// operation is never one, and only walker operations take or release entries.
module sf_probe_check
  import sf_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic                           clk,
  input  logic [1:0]                     r3_bank,
  input  logic [7:0]                     r3_set,
  input  logic [3:0]                     r3_way,
  input  logic [PROBE_ENTRIES-1:0]       table_valid,
  input  logic [PROBE_ENTRIES-1:0][1:0]  table_bank,
  input  logic [PROBE_ENTRIES-1:0][7:0]  table_set,
  input  logic [PROBE_ENTRIES-1:0][3:0]  table_way,
  input  logic [PROBE_ENTRIES-1:0][2:0]  table_agent,
  input  logic [PROBE_ENTRIES-1:0]       table_answered,
  input  logic [PROBE_ENTRIES-1:0]       table_present,
  input  logic [PROBE_ENTRIES-1:0]       table_stale,
  input  logic [PROBE_ENTRIES-1:0]       table_filled,
  input  logic [PROBE_ENTRIES-1:0]       ahead_allocate,
  input  logic                           same_set_ahead,
  input  logic                           same_way_ahead,
  input  logic                           mark_request,
  input  logic [5:0]                     mark_sharers,
  input  logic                           clear_request,
  input  logic                           fill_request,
  input  logic [2:0]                     agent,
  input  logic [WAYS-1:0]                hit_ways,
  input  logic                           allocating,
  input  logic [WAYS-1:0]                victim_ways,
  input  logic [WAYS-1:0]                invalid_ways,
  output logic                           mark_go,
  output logic                           mark_retry,
  output logic [PROBE_ENTRIES-1:0]       allocate,
  output logic [PROBE_ENTRIES-1:0][2:0]  allocate_agent,
  output logic [PROBE_ENTRIES-1:0]       fill,
  output logic [PROBE_ENTRIES-1:0]       stale,
  output logic [PROBE_ENTRIES-1:0]       release_entry,
  output logic [5:0]                     remove_sharers
);

  localparam int ENTRIES = PROBE_ENTRIES;

  logic [ENTRIES-1:0]      set_match_early;
  logic [ENTRIES-1:0]      way_match_early;
  logic [ENTRIES-1:0]      set_match;
  logic [ENTRIES-1:0]      named;
  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0][4:0] free_below;
  logic [ENTRIES-1:0][5:0] rank;
  logic [2:0]              sharer_count;
  logic [5:0]              has_rank;
  logic [5:0]              free_ranks;
  logic [5:0]              entry_rank;
  logic [5:0][2:0]         sharers_below;
  logic [5:0][2:0]         agent_of_rank;
  logic [15:0]             hit_ways_wide;
  logic [15:0]             victim_ways_wide;
  logic [15:0]             invalid_ways_wide;

  // positions against the operation in R3
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_match_early[e] <= (table_bank[e] == r3_bank) & (table_set[e] == r3_set);
      way_match_early[e] <= table_way[e] == r3_way;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_match[e] = table_valid[e] & (ahead_allocate[e] ? same_set_ahead : set_match_early[e]);
      named[e] = set_match[e] & (ahead_allocate[e] ? same_way_ahead : way_match_early[e]);
    end
  end

  // A mark takes one free entry per sharer in agent order, and only when there
  // is one for every sharer. Ranks are kept one-hot, and only the first six
  // can be taken.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_below[e] = count_ones(~table_valid & ((16'd1 << e) - 16'd1));
    end
  end

  always_ff @(posedge clk) begin
    free <= ~table_valid;
    for (int r = 0; r < AGENTS; r++) begin
      free_ranks[r] <= count_ones(~table_valid) > 5'(r);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      rank[e] <= {6{~table_valid[e]}} & (6'd1 << free_below[e]);
    end
  end


  always_comb begin
    sharer_count = '0;
    for (int a = 0; a < AGENTS; a++) begin
      sharers_below[a] = sharer_count;
      sharer_count = sharer_count + 3'(mark_sharers[a]);
    end
  end

  always_comb begin
    agent_of_rank = '0;
    for (int r = 0; r < AGENTS; r++) begin
      for (int a = 0; a < AGENTS; a++) begin
        agent_of_rank[r] = agent_of_rank[r] | ({3{mark_sharers[a] & (sharers_below[a] == 3'(r))}} & 3'(a));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < AGENTS; r++) begin
      has_rank[r] = sharer_count > 3'(r);
    end
  end

  assign mark_go = mark_request & ~|named & ~|(has_rank & ~free_ranks);
  assign mark_retry = mark_request & ~mark_go;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_rank = rank[e];
      allocate[e] = mark_go & (|(entry_rank & has_rank));
      allocate_agent[e] = '0;
      for (int r = 0; r < AGENTS; r++) begin
        allocate_agent[e] = allocate_agent[e] | ({3{entry_rank[r]}} & agent_of_rank[r]);
      end
    end
  end

  // fills, reuse and release
  assign hit_ways_wide = 16'(hit_ways);
  assign victim_ways_wide = 16'(victim_ways);
  assign invalid_ways_wide = 16'(invalid_ways);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e] = fill_request & set_match[e] & hit_ways_wide[table_way[e]] & (table_agent[e] == agent);
      stale[e] = set_match[e] & ((allocating & victim_ways_wide[table_way[e]]) | invalid_ways_wide[table_way[e]]);
      release_entry[e] = clear_request & named[e];
    end
  end

  // agents that answered absent and saw neither a fill nor a reuse
  always_comb begin
    remove_sharers = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      remove_sharers = remove_sharers | ({6{named[e] & table_answered[e] & ~table_present[e] & ~table_stale[e] & ~table_filled[e]}} & (6'd1 << table_agent[e]));
    end
  end

  // a mark sees the table as it stood a stage earlier
  always_ff @(posedge clk) begin
    if (mark_request) begin
      assert (free == ~table_valid);
    end
  end

endmodule
