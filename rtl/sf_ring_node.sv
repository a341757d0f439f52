// Register ring node on ring_clk.
// Passing packets go from the input register to the output register with request
// hops reduced by one, and a two-flit buffer holds what arrives while we insert
// our own response between packets. A request with hop 0 is ours: we hold its
// write bit, address and data for the clk domain, flip request_toggle and answer
// once the synchronized acknowledge_toggle has followed.
module sf_ring_node (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        main_reset_seen,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [15:0] acknowledge_data,
  input  logic        acknowledge_error
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DATA,
    ACCESS_LAUNCH,
    ACCESS_WAIT,
    ACCESS_REPLY,
    ACCESS_REPLY_DATA
  } access_state_t;

  access_state_t access_state;

  logic        in_valid;
  logic [15:0] in_data;
  logic        in_expect_data;
  logic        in_header;
  logic        in_ours;
  logic        data_ours;
  logic        pass_valid;
  logic        hop_step;
  logic [15:0] pass_data;

  logic        acknowledge_synced;
  logic        crossing_idle;
  logic        launch;
  logic        response_error;
  logic [15:0] response_data;

  logic        send_reply_header;
  logic        send_reply_data;
  logic        inserting;

  logic [16:0] buffer_flits [2];
  logic [1:0]  buffer_count;
  logic        buffer_write;
  logic        buffer_read;
  logic        buffer_push;
  logic        buffer_pop;

  logic        out_valid_next;
  logic        out_header_next;
  logic [15:0] out_data_next;
  logic        out_last_header;

  // Input register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Packet framing
  // A flit is a header unless the flit before it was one, so a packet cut short
  // by an idle cycle does not shift the framing of the next.
  assign in_header = in_valid && !in_expect_data;
  assign in_ours = in_header && !in_data[15] && in_data[12:8] == 5'd0;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      in_expect_data <= 1'b0;
      data_ours <= 1'b0;
    end else begin
      in_expect_data <= in_header;
      data_ours <= in_ours;
    end
  end

  // Passing flits
  assign pass_valid = in_valid && !in_ours && !data_ours;
  assign hop_step = in_header && !in_data[15];
  assign pass_data = {in_data[15:13], in_data[12:8] - {4'd0, hop_step}, in_data[7:0]};

  // Held request
  // The data are set a ring cycle before the toggle flips and stay until the
  // acknowledge is back, since the clk domain samples them on the toggle alone.
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_IDLE && in_ours) begin
      request_write <= in_data[14];
      request_address <= in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_DATA && in_valid) begin
      request_data <= in_data;
    end
  end

  // Request and acknowledge toggles
  // Our reset returns the toggle to 0 while the clk side stays quiet long enough
  // to follow it. Otherwise a launched request is never taken back, since the clk
  // side may have seen it, and we launch only once the toggles agree.
  sync_cell #(
    .WIDTH(1)
  ) acknowledge_sync (
    .clk(ring_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  assign crossing_idle = request_toggle == acknowledge_synced;
  assign launch = access_state == ACCESS_LAUNCH && !main_reset_seen && crossing_idle;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // Access sequence
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (in_ours) begin
            access_state <= ACCESS_DATA;
          end
        end
        ACCESS_DATA: begin
          if (!in_valid) begin
            access_state <= ACCESS_IDLE;
          end else if (main_reset_seen) begin
            access_state <= ACCESS_REPLY;
          end else begin
            access_state <= ACCESS_LAUNCH;
          end
        end
        ACCESS_LAUNCH: begin
          if (main_reset_seen) begin
            access_state <= ACCESS_REPLY;
          end else if (crossing_idle) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (crossing_idle) begin
            access_state <= ACCESS_REPLY;
          end
        end
        ACCESS_REPLY: begin
          if (send_reply_header) begin
            access_state <= ACCESS_REPLY_DATA;
          end
        end
        // reply data sent
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Response
  // We preset an error while the request is still ours alone, for the answer
  // given at once under rst_n, and take the clk side's answer when the
  // acknowledge is back. An access launched before rst_n was seen is answered
  // with error too.
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_WAIT && crossing_idle) begin
      response_error <= acknowledge_error || main_reset_seen;
      response_data <= main_reset_seen ? 16'd0 : acknowledge_data;
    end else if (access_state == ACCESS_DATA || access_state == ACCESS_LAUNCH) begin
      response_error <= 1'b1;
      response_data <= 16'd0;
    end
  end

  // Response insertion
  // We insert only with the buffer empty and never right after a header, so
  // the buffer never holds more than the two flits that pass meanwhile.
  assign send_reply_header = access_state == ACCESS_REPLY && buffer_count == 2'd0 && !out_last_header;
  assign send_reply_data = access_state == ACCESS_REPLY_DATA;
  assign inserting = send_reply_header || send_reply_data;

  // Flit buffer
  assign buffer_push = pass_valid && (inserting || buffer_count != 2'd0);
  assign buffer_pop = buffer_count != 2'd0 && !inserting;

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer_flits[buffer_write] <= {in_header, pass_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      buffer_write <= buffer_write ^ buffer_push;
      buffer_read <= buffer_read ^ buffer_pop;
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  // Output choice
  always_comb begin
    out_valid_next = 1'b0;
    out_header_next = 1'b0;
    out_data_next = 16'd0;
    if (send_reply_header) begin
      out_valid_next = 1'b1;
      out_header_next = 1'b1;
      out_data_next = {1'b1, request_write, response_error, 5'd0, request_address};
    end else if (send_reply_data) begin
      out_valid_next = 1'b1;
      out_data_next = response_data;
    end else if (buffer_count != 2'd0) begin
      out_valid_next = 1'b1;
      {out_header_next, out_data_next} = buffer_flits[buffer_read];
    end else if (pass_valid) begin
      out_valid_next = 1'b1;
      out_header_next = in_header;
      out_data_next = pass_data;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
      out_last_header <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
      out_last_header <= out_header_next;
    end
  end

endmodule
