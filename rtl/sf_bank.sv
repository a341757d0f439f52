// One set bank with its bank request register (R1), its write data register
// and its macros. A cycle goes to the reset sweep, else to a pipeline or scan
// read, else to the write loaded for it. The centre never loads a read and a
// write for the same cycle. The bank drives its set onto the pipeline word
// or the scan word only in the cycle after its own read of that kind, and
// both words are zero otherwise, so the two banks of a side can share one
// bus to the centre by an OR.
module sf_bank #(
  parameter int WAYS = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       sweep_active,
  input  logic [7:0]                 sweep_set,
  input  logic                       read_load,
  input  logic [7:0]                 read_set,
  input  logic                       scan_load,
  input  logic [7:0]                 scan_set,
  input  logic                       write_load,
  input  logic [7:0]                 write_set,
  input  logic                       write_presence,
  input  logic                       write_tag,
  input  logic [1:0]                 write_tag_macro,
  input  logic [127:0]               write_presence_word,
  input  logic [127:0]               write_tag_word,
  output logic [(WAYS/4+1)*128-1:0]  read_data,
  output logic [(WAYS/4+1)*128-1:0]  scan_data
);

  localparam int MACROS = WAYS / 4;

  logic              request_read;
  logic              request_pipeline;
  logic [7:0]        request_set;
  logic              read_select;
  logic              scan_select;
  logic [(MACROS+1)*128-1:0] macro_data;
  logic              presence_write_enable;
  logic [MACROS-1:0] tag_write_enable;
  logic              write_clk;
  logic [7:0]        write_address;
  logic [127:0]      presence_word;
  logic [127:0]      tag_word;
  logic [7:0]        macro_address;

  // bank request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_read <= 1'b0;
      request_pipeline <= 1'b0;
    end else begin
      request_read <= read_load | scan_load;
      request_pipeline <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    request_set <= read_load ? read_set : scan_set;
  end

  // write enables
  always_ff @(posedge clk) begin
    if (rst) begin
      presence_write_enable <= 1'b0;
      tag_write_enable <= '0;
    end else begin
      presence_write_enable <= write_load & write_presence;
      for (int m = 0; m < MACROS; m++) begin
        tag_write_enable[m] <= write_load & write_tag & (write_tag_macro == 2'(m));
      end
    end
  end

  // The sweep writes the data register, which loads the queue's idle output
  // of zero during reset and the sweep. That spares a clear on 256 wide
  // inputs, but it needs two reset edges, which the reset synchronizer gives.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | sweep_active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_set;
    presence_word <= write_presence_word;
    tag_word <= write_tag_word;
  end

  assign macro_address = sweep_active ? sweep_set : (request_read ? request_set : write_address);

  // tag macros
  for (genvar m = 0; m < MACROS; m++) begin : g_tag
    sram_256x128 u_tag (
      .clk        (clk),
      .enable     (sweep_active | request_read | tag_write_enable[m]),
      .write      (sweep_active | tag_write_enable[m]),
      .address    (macro_address),
      .write_data (tag_word),
      .read_data  (macro_data[m*128 +: 128])
    );
  end

  // presence macro
  sram_256x128 u_presence (
    .clk        (clk),
    .enable     (sweep_active | request_read | presence_write_enable),
    .write      (sweep_active | presence_write_enable),
    .address    (macro_address),
    .write_data (presence_word),
    .read_data  (macro_data[MACROS*128 +: 128])
  );

  // read word selects, registered beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
      scan_select <= 1'b0;
    end else begin
      read_select <= request_pipeline;
      scan_select <= request_read & ~request_pipeline;
    end
  end

  assign read_data = {((MACROS+1)*128){read_select}} & macro_data;
  assign scan_data = {((MACROS+1)*128){scan_select}} & macro_data;

  // reads and writes never share a cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(request_read && (presence_write_enable || (|tag_write_enable))));
    end
  end

endmodule
