// Reset synchronizer, asserted at once and released on the second clk edge
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic release_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stage <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      reset_out_n <= release_stage;
    end
  end

endmodule
