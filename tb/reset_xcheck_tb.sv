// Four-state reset harness for the synthesized netlist
`timescale 1ps/1ps

module reset_xcheck_tb;
  localparam int CLK_PERIOD = 943;
  localparam int RING_PERIOD = 10000;

  // A reset takes effect within two cycles of its clock (Slice interface,
  // section Reset), so every control output must be known from the second
  // rising edge of its clock after the first assertion on. The synchronizers
  // assert at once and release on the second edge, which agrees.
  localparam int SETTLE_EDGES = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic lookup_req_ready;
  logic lookup_rsp_valid;
  logic [63:0] lookup_rsp_data;
  logic probe_req_valid;
  logic [47:0] probe_req_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  sf_slice dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .lookup_req_valid (1'b0),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  ({56{1'bx}}),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data),
    .probe_req_valid  (probe_req_valid),
    .probe_req_data   (probe_req_data),
    .probe_req_credit (1'b0),
    .probe_rsp_valid  (1'b0),
    .probe_rsp_data   ({24{1'bx}}),
    .ring_in_valid    (1'b0),
    .ring_in_data     ({16{1'bx}}),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          ({16{1'bx}}),
    .scan_out         (scan_out)
  );

  // Clocks
  // ring_clk starts a third of a cycle late, so its edges drift against clk.
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs
  // Index 0 is ring_out_valid, 1 to 3 the clk-domain valids and readies,
  // then scan_out[15:0]. Chain 0 is the ring_clk chain.
  localparam int OUTPUTS = 20;
  string name [OUTPUTS];
  logic on_ring [OUTPUTS];
  logic [OUTPUTS-1:0] value;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  initial begin
    name[0] = "ring_out_valid";
    name[1] = "lookup_req_ready";
    name[2] = "lookup_rsp_valid";
    name[3] = "probe_req_valid";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      name[4 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    for (int index = 0; index < OUTPUTS; index++) begin
      on_ring[index] = index == 0 || index == 4;
      unknown_count[index] = 0;
    end
  end
  assign value = {scan_out, probe_req_valid, lookup_rsp_valid, lookup_req_ready, ring_out_valid};

  // Edges since the last assertion
  // Checking starts SETTLE_EDGES edges after the first assertion and goes on
  // through the later phases, so a reset of one domain must never make an
  // output of either domain unknown.
  string phase = "power-up";
  logic asserted_once = 1'b0;
  int clk_edges = 0;
  int ring_edges = 0;
  int clk_samples = 0;
  int ring_samples = 0;
  logic clk_checked = 1'b0;
  logic ring_checked = 1'b0;
  always @(posedge clk)
    if (asserted_once) begin
      clk_edges++;
      if (clk_edges >= SETTLE_EDGES)
        clk_checked = 1'b1;
    end
  always @(posedge ring_clk)
    if (asserted_once) begin
      ring_edges++;
      if (ring_edges >= SETTLE_EDGES)
        ring_checked = 1'b1;
    end

  // Each output is sampled half a cycle after the rising edge of its clock,
  // when the zero-delay netlist has settled. The first unknown sample of an
  // output in each phase is reported.
  string reported [OUTPUTS];
  task automatic sample(input logic ring_domain);
    string clock_name;
    int edges;
    clock_name = ring_domain ? "ring_clk" : "clk";
    edges = ring_domain ? ring_edges : clk_edges;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_ring[index] != ring_domain)
        continue;
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
        if (reported[index] != phase) begin
          reported[index] = phase;
          $display("UNKNOWN %s is %b at %0.3f ns, %s cycle %0d after the last assertion (%s)",
                   name[index], value[index], $realtime / 1000.0, clock_name, edges, phase);
        end
      end
    end
  endtask

  always @(negedge clk)
    if (clk_checked) begin
      clk_samples++;
      sample(1'b0);
    end

  always @(negedge ring_clk)
    if (ring_checked) begin
      ring_samples++;
      sample(1'b1);
    end

  // Reset phases
  // Each reset is held for five ring_clk cycles and followed by 300 cycles
  // of its own clock. The pins move at odd times, off both clocks.
  task automatic reset_phase(input string label, input logic main, input logic ring);
    int settle;
    #1237;
    phase = label;
    if (main) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    asserted_once = 1'b1;
    clk_edges = 0;
    ring_edges = 0;
    #(5 * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle = ring ? 300 * RING_PERIOD : 300 * CLK_PERIOD;
    #settle;
  endtask

  int failed;
  initial begin
    #(4 * RING_PERIOD);
    reset_phase("both resets", 1'b1, 1'b1);
    reset_phase("rst_n alone", 1'b1, 1'b0);
    reset_phase("ring_rst_n alone", 1'b0, 1'b1);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("FAIL %s unknown in %0d samples, first at %0.3f ns",
                 name[index], unknown_count[index], first_unknown[index] / 1000.0);
      end
    end
    $display("reset_xcheck: %0d clk and %0d ring_clk samples checked", clk_samples, ring_samples);
    $display("reset_xcheck: %0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
  end
endmodule
