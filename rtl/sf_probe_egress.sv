// Probe egress queue and credit counter.
// Probes from the walker wait in a 16-entry queue and leave through the port
// register, one per cycle, while we hold a credit and the drain time since rst
// has passed. We start with 8 credits, spend one for each probe and get one back
// for each cycle of probe_req_credit, which is registered at the port first.
module sf_probe_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  input  logic [47:0] push_data,
  input  logic [15:0] drain_cycles,
  output logic        probe_req_valid,
  output logic [47:0] probe_req_data,
  input  logic        probe_req_credit,
  output logic [3:0]  credits,
  output logic        probe_sent
);

  localparam int DEPTH = 16;
  localparam logic [3:0] CREDITS_AFTER_RESET = 4'd8;

  logic [47:0] queue [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        queue_empty;
  logic        credit_returned;
  logic [15:0] drain_count;
  logic        drain_done;
  logic        send;

  // Probe queue
  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer[3:0]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Drain time since rst
  // The count stops at its top value, which any DRAIN setting has reached.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 16'd0;
      drain_done <= 1'b0;
    end else begin
      drain_count <= drain_count + {15'd0, ~&drain_count};
      drain_done <= drain_count >= drain_cycles;
    end
  end

  // Send from the queue head
  assign send = !queue_empty && credits != 4'd0 && drain_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 5'd0;
      probe_req_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {4'd0, send};
      probe_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_req_data <= 48'd0;
    end else if (send) begin
      probe_req_data <= queue[read_pointer[3:0]];
    end
  end

  assign probe_sent = probe_req_valid;

  // Credits
  // We ignore a credit that would take us above 8, so a stray one after rst
  // cannot let us send more probes than the network can hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= probe_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS_AFTER_RESET;
    end else if (send && !credit_returned) begin
      credits <= credits - 4'd1;
    end else if (!send && credit_returned && credits != CREDITS_AFTER_RESET) begin
      credits <= credits + 4'd1;
    end
  end

endmodule
