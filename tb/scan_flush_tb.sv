// Shift harness for the scan chains of the placed netlist
`timescale 1ns/1ps

module scan_flush_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic lookup_req_ready;
  logic lookup_rsp_valid;
  logic [63:0] lookup_rsp_data;
  logic probe_req_valid;
  logic [47:0] probe_req_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  sf_slice dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .lookup_req_valid (1'b0),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (56'd0),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data),
    .probe_req_valid  (probe_req_valid),
    .probe_req_data   (probe_req_data),
    .probe_req_credit (1'b0),
    .probe_rsp_valid  (1'b0),
    .probe_rsp_data   (24'd0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks run at the 10 ns shift clock, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Shift and record
  // Each line holds the shift count, the scan_in bits that shift took and
  // scan_out after it. Two edges go first, so every clock gate latch has
  // opened before the first recorded shift. The bits come from a xorshift
  // generator rather than $random, so the pattern is the same in every
  // simulator.
  int cycles;
  int log;
  logic [31:0] state;
  string log_name;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 800;
    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_flush.log";
    log = $fopen(log_name, "w");
    state = 32'h2545f491;

    repeat (2) @(posedge clk);
    @(negedge clk);
    for (int shift = 1; shift <= cycles; shift++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[31:16];
      @(posedge clk);
      @(negedge clk);
      $fwrite(log, "%0d %b %b\n", shift, scan_in, scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
