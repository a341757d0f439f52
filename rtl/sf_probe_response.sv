// Probe response port register and 16-entry response queue.
// The registered response is shown to the walker, whose answer says whether it
// names a live probe. A live response is queued for the walker and any other
// is dropped and counted.
module sf_probe_response (
  input  logic        clk,
  input  logic        rst,
  input  logic        probe_rsp_valid,
  input  logic [23:0] probe_rsp_data,
  output logic        check_valid,
  output logic [23:0] check_data,
  input  logic        check_live,
  output logic        pop_valid,
  output logic [23:0] pop_data,
  input  logic        pop_ready,
  output logic        dropped
);

  localparam int DEPTH = 16;

  logic [23:0] queue [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        queue_full;
  logic        accept;

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= probe_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_data <= probe_rsp_data;
  end

  // Queue tail
  // We write the tail slot before the walker's answer is known and advance the
  // tail only for a live response, so check_live, which comes late in the cycle,
  // drives the pointer alone and not the write enables of the whole queue.
  assign queue_full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
  assign accept = check_valid && check_live && !queue_full;

  always_ff @(posedge clk) begin
    if (check_valid && !queue_full) begin
      queue[write_pointer[3:0]] <= check_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      dropped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, accept};
      dropped <= check_valid && !accept;
    end
  end

  // Queue head
  assign pop_valid = write_pointer != read_pointer;
  assign pop_data = queue[read_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 5'd0;
    end else begin
      read_pointer <= read_pointer + {4'd0, pop_valid && pop_ready};
    end
  end

endmodule
