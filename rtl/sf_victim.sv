// Victim choice for an allocating miss, with the four banks' round-robin pointers
module sf_victim
  import sf_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            bank,
  input  logic [WAYS-1:0]       way_valid,
  input  logic [WAYS-1:0][5:0]  way_sharers,
  input  logic [WAYS-1:0]       way_pending,
  input  logic                  allocate,
  output logic [15:0]           victim_way,
  output logic [3:0]            victim_index,
  output logic                  victim_replace
);

  logic [3:0][3:0] pointer;
  logic [3:0]      bank_pointer;
  logic [15:0]     empty;
  logic [15:0]     idle;
  logic [15:0]     idle_from_pointer;
  logic [15:0]     at_pointer;
  logic [15:0]     replace_way;
  logic [15:0]     next_way;

  assign bank_pointer = pointer[bank];

  // empty and idle ways
  always_comb begin
    empty = '0;
    idle = '0;
    idle_from_pointer = '0;
    at_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      empty[w] = ~way_valid[w] | (way_sharers[w] == 6'd0);
      idle[w] = ~way_pending[w];
      idle_from_pointer[w] = ~way_pending[w] & (4'(w) >= bank_pointer);
      at_pointer[w] = bank_pointer == 4'(w);
    end
  end

  // choice
  always_comb begin
    if (|idle_from_pointer) begin
      replace_way = lowest_one(idle_from_pointer);
    end else if (|idle) begin
      replace_way = lowest_one(idle);
    end else begin
      replace_way = at_pointer;
    end
  end

  assign victim_replace = ~|empty;
  assign victim_way = victim_replace ? replace_way : lowest_one(empty);
  assign victim_index = one_hot_index(victim_way);

  // The pointer moves past a replaced way. The way after the victim is the
  // one-hot victim turned by one place, which needs no adder.
  assign next_way = 16'({victim_way[WAYS-2:0], victim_way[WAYS-1]});

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (allocate & victim_replace) begin
      pointer[bank] <= one_hot_index(next_way);
    end
  end

endmodule
