// The update queue is a pool of 16 committed updates, each a presence word and
// at most one tag macro word of one set, encoded on entry. Each bank drains
// its own entries oldest first into cycles without a read, and every entry
// stays visible to the R4 bypass until two cycles after it was loaded for the
// bank. A newer entry for the same word marks the older one superseded, so at
// most one entry answers for each word. Each bank's oldest entry is worked
// out a cycle ahead and held in a register, so that the drain select starts
// from a flop on its long way to the bank. The bypass selects are registered
// the same way, from the queue as it will stand after the edge.
module sf_update_queue
  import sf_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push_presence_write,
  input  logic                     push_tag_write,
  input  logic [1:0]               push_bank,
  input  logic [7:0]               push_set,
  input  logic [WAYS-1:0][6:0]     push_presence,
  input  logic [1:0]               push_tag_macro,
  input  logic [3:0][25:0]         push_tag_word,
  input  logic                     inject_arm,
  input  logic                     inject_presence,
  input  logic                     inject_double,
  input  logic [3:0]               inject_way,
  input  logic [4:0]               inject_bit,
  output logic                     inject_done,
  input  logic [1:0]               r1_bank,
  input  logic [7:0]               r1_set,
  input  logic [1:0]               r2_bank,
  input  logic [7:0]               r2_set,
  output logic                     bypass_presence_hit,
  output logic [127:0]             bypass_presence_word,
  output logic [WAYS/4-1:0]        bypass_tag_hit,
  output logic [WAYS/4-1:0][127:0] bypass_tag_word,
  input  logic [3:0]               bank_read,
  output logic [3:0]               write_load,
  output logic [3:0][7:0]          write_set,
  output logic [3:0]               write_presence,
  output logic [3:0]               write_tag,
  output logic [3:0][1:0]          write_tag_macro,
  output logic [3:0][127:0]        write_presence_word,
  output logic [3:0][127:0]        write_tag_word,
  output logic [4:0]               free_count
);

  localparam int ENTRIES = QUEUE_ENTRIES;
  localparam int MACROS = WAYS / 4;

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_waiting;
  logic [ENTRIES-1:0]              entry_aged;
  logic [ENTRIES-1:0]              entry_valid_next;
  logic [ENTRIES-1:0]              entry_waiting_next;
  logic [ENTRIES-1:0]              entry_aged_next;
  logic [ENTRIES-1:0]              free_select;
  logic [ENTRIES-1:0][3:0]         entry_ahead;
  logic [ENTRIES-1:0]              presence_superseded;
  logic [ENTRIES-1:0]              tag_superseded;
  logic [ENTRIES-1:0]              entry_freed;
  logic                            push_match;
  logic [ENTRIES-1:0]              r2_match;
  logic [ENTRIES-1:0]              r2_match_next;
  logic [ENTRIES-1:0]              presence_superseded_next;
  logic [ENTRIES-1:0]              tag_superseded_next;
  logic [ENTRIES-1:0]              entry_freed_next;
  logic [ENTRIES-1:0]              entry_presence_write_next;
  logic [ENTRIES-1:0]              entry_tag_write_next;
  logic [ENTRIES-1:0][1:0]         entry_tag_macro_next;
  logic [ENTRIES-1:0]              match_stays_next;
  logic [ENTRIES-1:0]              presence_stays_next;
  logic [ENTRIES-1:0]              tag_stays_next;
  logic [ENTRIES-1:0]              presence_stays;
  logic [ENTRIES-1:0][1:0]         entry_bank;
  logic [ENTRIES-1:0][7:0]         entry_set;
  logic [ENTRIES-1:0]              entry_presence_write;
  logic [ENTRIES-1:0]              entry_tag_write;
  logic [ENTRIES-1:0][1:0]         entry_tag_macro;
  logic [ENTRIES-1:0][127:0]       entry_presence_word;
  logic [ENTRIES-1:0][127:0]       entry_tag_word;

  logic                            push_valid;
  logic [ENTRIES-1:0]              push_select;
  logic [ENTRIES-1:0]              push_load;
  logic [ENTRIES-1:0]              push_same_set;
  logic [3:0][4:0]                 bank_waiting;
  logic [4:0]                      push_older;
  logic [3:0]                      push_ahead;
  logic [127:0]                    presence_data;
  logic [127:0]                    tag_data;
  logic                            inject_tag_target;
  logic                            inject_presence_target;
  logic [6:0]                      inject_tag_position;
  logic [6:0]                      inject_tag_next;
  logic [6:0]                      inject_presence_position;
  logic [6:0]                      inject_presence_next;
  logic [127:0]                    tag_flip;
  logic [127:0]                    presence_flip;

  logic [3:0][ENTRIES-1:0]         oldest;
  logic [3:0][ENTRIES-1:0]         oldest_next;
  logic [ENTRIES-1:0][1:0]         entry_bank_next;
  logic [ENTRIES-1:0][3:0]         entry_ahead_next;
  logic [ENTRIES-1:0]              issued;
  logic [ENTRIES-1:0]              drained;
  logic [127:0]                    presence_word_next;

  // entry choice
  assign push_valid = push_presence_write | push_tag_write;
  assign push_select = free_select;
  assign push_load = push_select & {ENTRIES{push_valid}};

  // encode
  always_comb begin
    presence_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      presence_data[8*w +: 8] = presence_encode(push_presence[w]);
    end
    for (int j = 0; j < 4; j++) begin
      tag_data[32*j +: 32] = tag_encode(push_tag_word[j]);
    end
  end

  // error injection
  assign inject_tag_target = inject_arm & ~inject_presence & push_tag_write & (push_tag_macro == inject_way[3:2]);
  // Way numbers past WAYS name presence bytes that hold no way, so they never match.
  assign inject_presence_target = inject_arm & inject_presence & push_presence_write & (5'(inject_way) < 5'(WAYS));
  assign inject_done = inject_tag_target | inject_presence_target;

  assign inject_tag_position = {inject_way[1:0], inject_bit};
  assign inject_tag_next = {inject_way[1:0], inject_bit + 5'd1};
  assign inject_presence_position = {inject_way, inject_bit[2:0]};
  assign inject_presence_next = {inject_way, inject_bit[2:0] + 3'd1};

  always_comb begin
    tag_flip = '0;
    presence_flip = '0;
    tag_flip[inject_tag_position] = inject_tag_target;
    tag_flip[inject_tag_next] = inject_tag_target & inject_double;
    presence_flip[inject_presence_position] = inject_presence_target;
    presence_flip[inject_presence_next] = inject_presence_target & inject_double;
  end

  // entries of the pushed set
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      push_same_set[e] = (entry_bank[e] == push_bank) & (entry_set[e] == push_set);
    end
  end

  // Each bank counts its waiting entries, so a push learns its place without
  // counting the pool. The bank's write issue only picks between the count
  // and one less.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_waiting <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_waiting[b] <= bank_waiting[b] + 5'(push_valid & (push_bank == 2'(b))) - 5'(write_load[b]);
      end
    end
  end

  assign push_older = bank_waiting[push_bank];
  assign push_ahead = write_load[push_bank] ? 4'(push_older - 5'd1) : 4'(push_older);

  // write issue
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ENTRIES-1:0] bank_waiting_entries;
    logic [ENTRIES-1:0] bank_oldest;
    logic [7:0]         set;
    logic               presence_write;
    logic               tag_write;
    logic [1:0]         tag_macro;
    logic [127:0]       presence_word;
    logic [127:0]       tag_word;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_waiting_entries[e] = entry_waiting[e] & (entry_bank[e] == 2'(b));
        oldest_next[b][e] = entry_waiting_next[e] & (entry_bank_next[e] == 2'(b)) & (entry_ahead_next[e] == 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_oldest <= '0;
      end else begin
        bank_oldest <= oldest_next[b];
      end
    end

    // The outputs are plain AND-OR selections, so they are zero while no
    // entry waits. The banks rely on this during the reset sweep.
    always_comb begin
      set = '0;
      presence_write = 1'b0;
      tag_write = 1'b0;
      tag_macro = '0;
      presence_word = '0;
      tag_word = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        set = set | ({8{bank_oldest[e]}} & entry_set[e]);
        presence_write = presence_write | (bank_oldest[e] & entry_presence_write[e]);
        tag_write = tag_write | (bank_oldest[e] & entry_tag_write[e]);
        tag_macro = tag_macro | ({2{bank_oldest[e]}} & entry_tag_macro[e]);
        presence_word = presence_word | ({128{bank_oldest[e]}} & entry_presence_word[e]);
        tag_word = tag_word | ({128{bank_oldest[e]}} & entry_tag_word[e]);
      end
    end

    assign oldest[b] = bank_oldest;
    assign write_load[b] = (|bank_oldest) & ~bank_read[b];
    assign write_set[b] = set;
    assign write_presence[b] = presence_write;
    assign write_tag[b] = tag_write;
    assign write_tag_macro[b] = tag_macro;
    assign write_presence_word[b] = presence_word;
    assign write_tag_word[b] = tag_word;

    // the bank's count matches its waiting entries, and the registered
    // oldest entry is the one that waits with none ahead
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (bank_waiting[b] == count_ones(bank_waiting_entries));
        for (int e = 0; e < ENTRIES; e++) begin
          assert (bank_oldest[e] == (bank_waiting_entries[e] & (entry_ahead[e] == 4'd0)));
        end
      end
    end
  end

  assign issued = (oldest[0] & {ENTRIES{write_load[0]}}) | (oldest[1] & {ENTRIES{write_load[1]}}) | (oldest[2] & {ENTRIES{write_load[2]}}) | (oldest[3] & {ENTRIES{write_load[3]}});

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drained[e] = entry_waiting[e] & write_load[entry_bank[e]] & ~issued[e];
    end
  end

  // entry state
  always_comb begin
    entry_valid_next = entry_valid;
    entry_waiting_next = entry_waiting;
    entry_aged_next = entry_aged;
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_load[e]) begin
        entry_valid_next[e] = 1'b1;
        entry_waiting_next[e] = 1'b1;
        entry_aged_next[e] = 1'b0;
      end else if (issued[e]) begin
        entry_waiting_next[e] = 1'b0;
      end else if (entry_valid[e] & ~entry_waiting[e]) begin
        entry_aged_next[e] = 1'b1;
        entry_valid_next[e] = ~entry_freed[e];
      end
    end
  end

  // The free entry for the next push is chosen a cycle ahead, so that each
  // entry's clock gate enable is only the push flags and this register.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      entry_aged <= '0;
      free_select <= ENTRIES'(1);
    end else begin
      entry_valid <= entry_valid_next;
      entry_waiting <= entry_waiting_next;
      entry_aged <= entry_aged_next;
      free_select <= lowest_one(~entry_valid_next);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_bank_next[e] = push_load[e] ? push_bank : entry_bank[e];
      if (push_load[e]) begin
        entry_ahead_next[e] = push_ahead;
      end else if (drained[e]) begin
        entry_ahead_next[e] = entry_ahead[e] - 4'd1;
      end else begin
        entry_ahead_next[e] = entry_ahead[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_ahead[e] <= entry_ahead_next[e];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_load[e]) begin
        presence_superseded_next[e] = 1'b0;
        tag_superseded_next[e] = 1'b0;
      end else begin
        presence_superseded_next[e] = presence_superseded[e] | (push_same_set[e] & push_presence_write);
        tag_superseded_next[e] = tag_superseded[e] | (push_same_set[e] & push_tag_write & (entry_tag_macro[e] == push_tag_macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    presence_superseded <= presence_superseded_next;
    tag_superseded <= tag_superseded_next;
  end

  // entry contents
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   bank;
    logic [7:0]   set;
    logic         presence_write;
    logic         tag_write;
    logic [1:0]   tag_macro;
    logic [127:0] presence_word;
    logic [127:0] tag_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= push_bank;
      set <= push_set;
      presence_write <= push_presence_write;
      tag_write <= push_tag_write;
      tag_macro <= push_tag_macro;
      presence_word <= presence_data ^ presence_flip;
      tag_word <= tag_data ^ tag_flip;
    end

    assign entry_bank[e] = bank;
    assign entry_set[e] = set;
    assign entry_presence_write[e] = presence_write;
    assign entry_tag_write[e] = tag_write;
    assign entry_tag_macro[e] = tag_macro;
    assign entry_presence_word[e] = presence_word;
    assign entry_tag_word[e] = tag_word;
  end

  // The R4 bypass hits are registered, worked out from the queue as it
  // will stand after this edge against the operation in R2.
  assign entry_freed = entry_valid & ~entry_waiting & entry_aged;

  // An entry that stays keeps its hit unless it is freed or superseded now.
  // The pushed entry was free, so its hit only adds to the any-hit.
  assign push_match = (push_bank == r2_bank) & (push_set == r2_set);

  // Each entry is compared with the set of the operation in R1, a cycle
  // ahead, so the compare stays off the path into the bypass words.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_load[e]) begin
        r2_match_next[e] = (push_bank == r1_bank) & (push_set == r1_set);
      end else begin
        r2_match_next[e] = (entry_bank[e] == r1_bank) & (entry_set[e] == r1_set);
      end
    end
  end

  always_ff @(posedge clk) begin
    r2_match <= r2_match_next;
  end

  // The entry selects for the bypass words are worked out from the entry
  // state as it will stand after this edge and registered, so that the
  // 16:1 selects below start from flops. R13 measured 1,083 ps of data from
  // entry_valid through the select logic into the bypass tag word.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_presence_write_next[e] = push_load[e] ? push_presence_write : entry_presence_write[e];
      entry_tag_write_next[e] = push_load[e] ? push_tag_write : entry_tag_write[e];
      entry_tag_macro_next[e] = push_load[e] ? push_tag_macro : entry_tag_macro[e];
      entry_freed_next[e] = entry_valid_next[e] & ~entry_waiting_next[e] & entry_aged_next[e];
      match_stays_next[e] = r2_match_next[e] & entry_valid_next[e] & ~entry_freed_next[e];
      presence_stays_next[e] = match_stays_next[e] & entry_presence_write_next[e] & ~presence_superseded_next[e];
      tag_stays_next[e] = match_stays_next[e] & entry_tag_write_next[e] & ~tag_superseded_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presence_stays <= '0;
    end else begin
      presence_stays <= presence_stays_next;
    end
  end

  // The bypass words are selected and registered here, a cycle ahead of R4,
  // so that R4 only has a 2:1 choice in front of its decoders. A word pushed
  // for the same set wins over the entries, which it supersedes at this
  // edge, so the set compare of the push only drives the last choice.
  always_comb begin
    presence_word_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      presence_word_next = presence_word_next | ({128{presence_stays[e]}} & entry_presence_word[e]);
    end
    if (push_match & push_presence_write) begin
      presence_word_next = presence_data ^ presence_flip;
    end
  end

  always_ff @(posedge clk) begin
    bypass_presence_hit <= (|presence_stays) | (push_match & push_presence_write);
    bypass_presence_word <= presence_word_next;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [ENTRIES-1:0] macro_stays;
    logic [ENTRIES-1:0] macro_stays_next;
    logic               push_hit;
    logic               any_hit;
    logic [127:0]       word_next;
    logic [127:0]       word;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        macro_stays_next[e] = tag_stays_next[e] & (entry_tag_macro_next[e] == 2'(m));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_stays <= '0;
      end else begin
        macro_stays <= macro_stays_next;
      end
    end

    assign push_hit = push_match & push_tag_write & (push_tag_macro == 2'(m));

    always_comb begin
      word_next = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        word_next = word_next | ({128{macro_stays[e]}} & entry_tag_word[e]);
      end
      if (push_hit) begin
        word_next = tag_data ^ tag_flip;
      end
    end

    always_ff @(posedge clk) begin
      any_hit <= (|macro_stays) | push_hit;
      word <= word_next;
    end

    assign bypass_tag_hit[m] = any_hit;
    assign bypass_tag_word[m] = word;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (push_hit || ((macro_stays & (macro_stays - 16'd1)) == '0));
        for (int e = 0; e < ENTRIES; e++) begin
          assert (macro_stays[e] == (r2_match[e] & entry_valid[e] & ~entry_freed[e] & entry_tag_write[e] & ~tag_superseded[e] & (entry_tag_macro[e] == 2'(m))));
        end
      end
    end
  end

  assign free_count = count_ones(~entry_valid);

  // the registered selects are those of the queue as it stands
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (presence_stays[e] == (r2_match[e] & entry_valid[e] & ~entry_freed[e] & entry_presence_write[e] & ~presence_superseded[e]));
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && (&entry_valid)));
      assert (free_select == lowest_one(~entry_valid));
      assert (push_match || ((presence_stays & (presence_stays - 16'd1)) == '0));
      assert ((oldest[0] & (oldest[0] - 16'd1)) == '0);
      assert ((oldest[1] & (oldest[1] - 16'd1)) == '0);
      assert ((oldest[2] & (oldest[2] - 16'd1)) == '0);
      assert ((oldest[3] & (oldest[3] - 16'd1)) == '0);
    end
  end

endmodule
