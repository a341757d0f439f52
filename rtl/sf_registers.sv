// Control, status and event counters in the clk domain.
// A ring access arrives as a change of the synchronized request toggle with its
// write bit, address and data held stable by the ring node. We do the access in
// that cycle, set the acknowledge data and error bit and make acknowledge_toggle
// equal to the request toggle in the same edge.
module sf_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_reset_seen,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        acknowledge_toggle,
  output logic [15:0] acknowledge_data,
  output logic        acknowledge_error,
  output logic        walk_enable,
  output logic [1:0]  slice_id,
  output logic        slice_id_written,
  output logic [15:0] walk_gap,
  output logic [15:0] drain_cycles,
  output logic        inject_arm,
  output logic        inject_presence,
  output logic        inject_double,
  output logic [3:0]  inject_way,
  output logic [4:0]  inject_bit,
  input  logic        inject_done,
  input  logic        init_done,
  input  logic        walker_running,
  input  logic [3:0]  credits,
  input  logic [4:0]  table_used,
  input  logic        event_corrected,
  input  logic        event_uncorrectable,
  input  logic        error_log_valid,
  input  logic [1:0]  error_log_bank,
  input  logic [7:0]  error_log_set,
  input  logic [3:0]  error_log_way,
  input  logic [1:0]  event_dropped,
  input  logic        event_probe,
  input  logic [2:0]  event_cleared,
  input  logic        event_freed,
  input  logic        event_sweep
);

  localparam logic [15:0] DRAIN_AFTER_RESET = 16'd1024;
  localparam logic [3:0]  SETTLE_CYCLES = 4'd15;
  localparam int COUNTERS = 7;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_SLICE_ID = 8'h01;
  localparam logic [7:0] ADDRESS_WALK_GAP = 8'h02;
  localparam logic [7:0] ADDRESS_DRAIN = 8'h03;
  localparam logic [7:0] ADDRESS_ERR_INJECT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERR_LOG = 8'h09;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  logic        request_synced;
  logic        request_seen;
  logic [3:0]  settle_count;
  logic        quiet;
  logic        request_new;
  logic        access;
  logic        write_access;
  logic        mapped;
  logic        writable;
  logic        access_error;
  logic [15:0] read_data;

  logic        corrected_event;
  logic        uncorrectable_event;
  logic [1:0]  dropped_event;
  logic        probe_event;
  logic [2:0]  cleared_event;
  logic        freed_event;
  logic        sweep_event;
  logic        log_event;
  logic [1:0]  log_event_bank;
  logic [7:0]  log_event_set;
  logic [3:0]  log_event_way;

  logic        log_valid;
  logic [1:0]  log_bank;
  logic [7:0]  log_set;
  logic [3:0]  log_way;

  // Packed, so that synthesis keeps one register per counter bit under the
  // RTL's name (an unpacked array is inferred as a memory and its rows merged).
  logic [COUNTERS-1:0][15:0] counters;
  logic [2:0]  increments [COUNTERS];
  logic [16:0] counter_sums [COUNTERS];

  // Request toggle synchronizer
  // The toggle takes one stage more than ring_reset_seen. A ring reset returns
  // the toggle to 0 on a ring_clk edge no earlier than ring_reset_n falls, so
  // with the extra stage we are quiet no later than the cycle in which that
  // change can first be seen.
  sync_cell #(
    .WIDTH(1)
  ) request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  // Quiet window around resets
  // We stay quiet for 15 cycles after either reset ends. A request launched
  // after a ring reset needs four ring_clk edges from its release, and a
  // request toggle seen while quiet is answered as an error.
  always_ff @(posedge clk) begin
    if (rst || ring_reset_seen) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign quiet = rst || ring_reset_seen || settle_count != 4'd0;
  assign request_new = request_seen != acknowledge_toggle;
  assign access = request_new && !quiet;
  assign write_access = access && request_write;

  // Address decode and read data
  always_comb begin
    read_data = 16'd0;
    mapped = 1'b1;
    writable = 1'b0;
    case (request_address)
      ADDRESS_CTRL: begin
        read_data = {15'd0, walk_enable};
        writable = 1'b1;
      end
      ADDRESS_SLICE_ID: begin
        read_data = {slice_id_written, 13'd0, slice_id};
        writable = 1'b1;
      end
      ADDRESS_WALK_GAP: begin
        read_data = walk_gap;
        writable = 1'b1;
      end
      ADDRESS_DRAIN: begin
        read_data = drain_cycles;
        writable = 1'b1;
      end
      ADDRESS_ERR_INJECT: begin
        read_data = {inject_arm, inject_presence, inject_double, inject_way, inject_bit, 4'd0};
        writable = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_data = {5'd0, table_used, credits, walker_running, init_done};
      end
      ADDRESS_ERR_LOG: begin
        read_data = {1'b0, log_valid, log_bank, log_set, log_way};
      end
      ADDRESS_COUNTERS + 8'd0: begin
        read_data = counters[0];
      end
      ADDRESS_COUNTERS + 8'd1: begin
        read_data = counters[1];
      end
      ADDRESS_COUNTERS + 8'd2: begin
        read_data = counters[2];
      end
      ADDRESS_COUNTERS + 8'd3: begin
        read_data = counters[3];
      end
      ADDRESS_COUNTERS + 8'd4: begin
        read_data = counters[4];
      end
      ADDRESS_COUNTERS + 8'd5: begin
        read_data = counters[5];
      end
      ADDRESS_COUNTERS + 8'd6: begin
        read_data = counters[6];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error = !mapped || (request_write && !writable);

  // Acknowledge
  // The toggle follows the synchronized request in every cycle. The data and error
  // bit change only with it, so they stay stable until the ring node takes them,
  // and a toggle that we follow while quiet is answered as an error.
  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      acknowledge_error <= quiet || access_error;
      acknowledge_data <= (quiet || access_error || request_write) ? 16'd0 : read_data;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_enable <= 1'b0;
      slice_id <= 2'd0;
      slice_id_written <= 1'b0;
      walk_gap <= 16'd0;
      drain_cycles <= DRAIN_AFTER_RESET;
      inject_presence <= 1'b0;
      inject_double <= 1'b0;
      inject_way <= 4'd0;
      inject_bit <= 5'd0;
    end else if (write_access) begin
      case (request_address)
        ADDRESS_CTRL: begin
          walk_enable <= request_data[0];
        end
        ADDRESS_SLICE_ID: begin
          slice_id <= request_data[1:0];
          slice_id_written <= 1'b1;
        end
        ADDRESS_WALK_GAP: begin
          walk_gap <= request_data;
        end
        ADDRESS_DRAIN: begin
          drain_cycles <= request_data;
        end
        ADDRESS_ERR_INJECT: begin
          inject_presence <= request_data[14];
          inject_double <= request_data[13];
          inject_way <= request_data[12:9];
          inject_bit <= request_data[8:4];
        end
        default: begin
        end
      endcase
    end
  end

  // Injection arm
  // inject_done clears arm in its own cycle, without a register stage, so that
  // the update queue never sees arm after the flip and injects twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm <= 1'b0;
    end else if (write_access && request_address == ADDRESS_ERR_INJECT) begin
      inject_arm <= request_data[15];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // Event inputs
  // We register the events first, since they come from the way-check and the
  // walker in the centre of the block.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      dropped_event <= 2'd0;
      probe_event <= 1'b0;
      cleared_event <= 3'd0;
      freed_event <= 1'b0;
      sweep_event <= 1'b0;
      log_event <= 1'b0;
    end else begin
      corrected_event <= event_corrected;
      uncorrectable_event <= event_uncorrectable;
      dropped_event <= event_dropped;
      probe_event <= event_probe;
      cleared_event <= event_cleared;
      freed_event <= event_freed;
      sweep_event <= event_sweep;
      log_event <= error_log_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_event_bank <= error_log_bank;
    log_event_set <= error_log_set;
    log_event_way <= error_log_way;
  end

  // First uncorrectable word
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_bank <= 2'd0;
      log_set <= 8'd0;
      log_way <= 4'd0;
    end else if (log_event && !log_valid) begin
      log_valid <= 1'b1;
      log_bank <= log_event_bank;
      log_set <= log_event_set;
      log_way <= log_event_way;
    end
  end

  // Saturating counters
  assign increments[0] = {2'd0, corrected_event};
  assign increments[1] = {2'd0, uncorrectable_event};
  assign increments[2] = {1'b0, dropped_event};
  assign increments[3] = {2'd0, probe_event};
  assign increments[4] = cleared_event;
  assign increments[5] = {2'd0, freed_event};
  assign increments[6] = {2'd0, sweep_event};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_sums[index] = {1'b0, counters[index]} + {14'd0, increments[index]};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counters[index] <= 16'd0;
      end else begin
        counters[index] <= counter_sums[index][15:0] | {16{counter_sums[index][16]}};
      end
    end
  end

endmodule
