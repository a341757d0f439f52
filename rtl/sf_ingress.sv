// Lookup ingress with the port register (R0), queue reservation, the walker
// slot, bank steering into R1 and the reset sweep. Each operation in R0 to R5
// reserves one update-queue entry, so ready is withheld while the free entries
// do not exceed the reservations, and a walker operation only takes a cycle in
// which R0 is empty and the queue has room to spare.
module sf_ingress
  import sf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       lookup_req_valid,
  output logic       lookup_req_ready,
  input  logic [55:0] lookup_req_data,
  input  logic [4:0] queue_free,
  input  logic       r3_valid,
  input  logic       r4_valid,
  input  logic       r5_valid,
  input  logic       walker_valid,
  input  operation_t walker_operation,
  output logic       walker_enter,
  output logic [3:0] bank_read,
  output logic [7:0] read_set,
  output logic [1:0] r1_bank,
  output logic [7:0] r1_set,
  output logic       r2_valid,
  output operation_t r2_operation,
  output logic       sweep_active,
  output logic [7:0] sweep_set,
  output logic       init_done
);

  logic        r0_valid;
  logic [55:2] r0_data;
  logic        r0_error;
  operation_t  lookup_operation;
  logic        r1_valid;
  operation_t  r1_operation;
  logic        walker_room;
  logic        walker_entered;
  logic [3:0]  reserved;
  logic        reads;
  logic [1:0]  read_bank;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= lookup_req_valid & lookup_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= lookup_req_data[55:2];
  end

  // request decode
  assign r0_error = r0_data[41] | (r0_data[38] & r0_data[37]);

  assign lookup_operation.kind = r0_error ? KIND_ERROR : KIND_LOOKUP;
  assign lookup_operation.opcode = r0_data[40:39];
  assign lookup_operation.agent = r0_data[38:36];
  assign lookup_operation.bank = r0_data[3:2];
  assign lookup_operation.set = r0_data[11:4];
  assign lookup_operation.tag = r0_data[35:12];
  assign lookup_operation.txn_id = r0_data[55:42];
  assign lookup_operation.way = '0;

  // reservations of R0 to R5 and of a request that may be taken now
  assign reserved = 4'(r0_valid) + 4'(r1_valid) + 4'(r2_valid) + 4'(r3_valid) + 4'(r4_valid) + 4'(r5_valid) + 4'(lookup_req_ready);

  // The walker's term in the ready rule drops out, because a walker operation
  // only enters with two entries to spare. Walker room is registered, so we
  // ask for three and keep walker operations a cycle apart to stay as safe.
  // The probe check also relies on that gap, since it needs the operation
  // ahead of a walker operation to leave the probe table alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_req_ready <= 1'b0;
      walker_room <= 1'b0;
      walker_entered <= 1'b0;
    end else begin
      lookup_req_ready <= ~sweep_active & (queue_free > 5'(reserved));
      walker_room <= queue_free >= 5'(reserved) + 5'd3;
      walker_entered <= walker_enter;
    end
  end

  assign walker_enter = walker_valid & ~r0_valid & walker_room & ~walker_entered;

  assign r1_bank = r1_operation.bank;
  assign r1_set = r1_operation.set;

  // bank steering
  assign reads = (r0_valid & ~r0_error) | walker_enter;
  assign read_bank = r0_valid ? lookup_operation.bank : walker_operation.bank;
  assign read_set = r0_valid ? lookup_operation.set : walker_operation.set;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = reads & (read_bank == 2'(b));
    end
  end

  // R1 and R2
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid | walker_enter;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_operation <= r0_valid ? lookup_operation : walker_operation;
    r2_operation <= r1_operation;
  end

  // reset sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~&sweep_set;
      sweep_set <= sweep_set + 8'd1;
    end
  end

  assign init_done = ~sweep_active;

  // a push must always find a free entry
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (5'(reserved) <= queue_free);
    end
  end

endmodule
