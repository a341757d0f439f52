// Snoop-filter slice
module sf_slice
  import sf_pkg::*;
#(
  parameter int WAYS = 12
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        lookup_req_valid,
  output logic        lookup_req_ready,
  input  logic [55:0] lookup_req_data,
  output logic        lookup_rsp_valid,
  output logic [63:0] lookup_rsp_data,
  output logic        probe_req_valid,
  output logic [47:0] probe_req_data,
  input  logic        probe_req_credit,
  input  logic        probe_rsp_valid,
  input  logic [23:0] probe_rsp_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MACROS = WAYS / 4;
  localparam int SET_BITS = (MACROS + 1) * 128;

  // resets
  logic main_reset_n;
  logic ring_reset_n;
  logic main_reset_seen_n;
  logic ring_reset_seen_n;
  logic rst;
  logic ring_rst;
  logic main_reset_seen;
  logic ring_reset_seen;

  // ingress and banks
  logic [4:0]                  queue_free;
  logic [1:0]                  r1_bank;
  logic [7:0]                  r1_set;
  logic                        r2_valid;
  operation_t                  r2_operation;
  logic                        r3_valid;
  logic                        r3_reads;
  logic                        r4_valid;
  logic                        r5_valid;
  logic [3:0]                  bank_read;
  logic [7:0]                  read_set;
  logic                        sweep_active;
  logic [7:0]                  sweep_set;
  logic                        init_done;
  logic [3:0][SET_BITS-1:0]    bank_read_data;
  logic [3:0][SET_BITS-1:0]    bank_scan_data;
  logic [1:0][SET_BITS-1:0]    side_read_data;
  logic [1:0][SET_BITS-1:0]    side_scan_data;

  // update queue
  logic                        push_presence_write;
  logic                        push_tag_write;
  logic [1:0]                  push_bank;
  logic [7:0]                  push_set;
  logic [WAYS-1:0][6:0]        push_presence;
  logic [1:0]                  push_tag_macro;
  logic [3:0][25:0]            push_tag_word;
  logic                        bypass_presence_hit;
  logic [127:0]                bypass_presence_word;
  logic [MACROS-1:0]           bypass_tag_hit;
  logic [MACROS-1:0][127:0]    bypass_tag_word;
  logic [3:0]                  write_load;
  logic [3:0][7:0]             write_set;
  logic [3:0]                  write_presence;
  logic [3:0]                  write_tag;
  logic [3:0][1:0]             write_tag_macro;
  logic [3:0][127:0]           write_presence_word;
  logic [3:0][127:0]           write_tag_word;

  // walker and probe table
  logic                        walker_valid;
  operation_t                  walker_operation;
  logic                        walker_enter;
  logic                        walker_running;
  logic [3:0]                  scan_load;
  logic [7:0]                  scan_set;
  logic [PROBE_ENTRIES-1:0]    table_valid;
  logic [PROBE_ENTRIES-1:0][1:0] table_bank;
  logic [PROBE_ENTRIES-1:0][7:0] table_set;
  logic [PROBE_ENTRIES-1:0][3:0] table_way;
  logic [PROBE_ENTRIES-1:0][2:0] table_agent;
  logic [PROBE_ENTRIES-1:0]    table_answered;
  logic [PROBE_ENTRIES-1:0]    table_present;
  logic [PROBE_ENTRIES-1:0]    table_stale;
  logic [PROBE_ENTRIES-1:0]    table_filled;
  logic [PROBE_ENTRIES-1:0]    table_allocate;
  logic [PROBE_ENTRIES-1:0][2:0] table_allocate_agent;
  logic [1:0]                  table_allocate_bank;
  logic [7:0]                  table_allocate_set;
  logic [3:0]                  table_allocate_way;
  logic [PROBE_ENTRIES-1:0]    table_fill;
  logic [PROBE_ENTRIES-1:0]    table_mark_stale;
  logic [PROBE_ENTRIES-1:0]    table_release;
  logic                        mark_done;
  logic                        mark_retry;
  logic [3:0]                  mark_retry_way;
  logic [PROBE_ENTRIES-1:0]    table_tag_write;
  logic [23:0]                 table_tag;
  logic [4:0]                  table_used;
  logic                        probe_push_valid;
  logic [47:0]                 probe_push_data;
  logic [23:0]                 check_data;
  logic                        check_live;
  logic                        pop_valid;
  logic [23:0]                 pop_data;
  logic                        response_dropped;
  logic                        walker_dropped;
  logic                        probe_sent;
  logic [3:0]                  credits;

  // registers and events
  logic                        request_toggle;
  logic                        request_write;
  logic [7:0]                  request_address;
  logic [15:0]                 request_data;
  logic                        acknowledge_toggle;
  logic [15:0]                 acknowledge_data;
  logic                        acknowledge_error;
  logic                        walk_enable;
  logic [1:0]                  slice_id;
  logic                        slice_id_written;
  logic [15:0]                 walk_gap;
  logic [15:0]                 drain_cycles;
  logic                        inject_arm;
  logic                        inject_presence;
  logic                        inject_double;
  logic [3:0]                  inject_way;
  logic [4:0]                  inject_bit;
  logic                        inject_done;
  logic                        event_corrected;
  logic                        event_uncorrectable;
  logic                        error_log_valid;
  logic [1:0]                  error_log_bank;
  logic [7:0]                  error_log_set;
  logic [3:0]                  error_log_way;
  logic [2:0]                  event_cleared;
  logic                        event_freed;
  logic                        event_sweep;

  // scan chains are stitched by the back end
  assign scan_out = '0;

  // reset synchronizers, each reset also into the other domain
  reset_sync u_reset_sync_main (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (main_reset_n)
  );

  reset_sync u_reset_sync_ring (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // Each domain's reset reaches the other through two stages of the receiving
  // clock, so that its assertion, like its release, falls on that clock's edge
  // and no multi-bit register or state there can load a mix of two values.
  sync_cell #(
    .WIDTH (1)
  ) u_main_reset_seen_sync (
    .clk      (ring_clk),
    .data_in  (main_reset_n),
    .data_out (main_reset_seen_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_ring_reset_seen_sync (
    .clk      (clk),
    .data_in  (ring_reset_n),
    .data_out (ring_reset_seen_n)
  );

  assign rst = ~main_reset_n;
  assign ring_rst = ~ring_reset_n;
  assign main_reset_seen = ~main_reset_seen_n;
  assign ring_reset_seen = ~ring_reset_seen_n;

  // lookup ingress
  sf_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .queue_free       (queue_free),
    .r3_valid         (r3_valid),
    .r4_valid         (r4_valid),
    .r5_valid         (r5_valid),
    .walker_valid     (walker_valid),
    .walker_operation (walker_operation),
    .walker_enter     (walker_enter),
    .bank_read        (bank_read),
    .read_set         (read_set),
    .r1_bank          (r1_bank),
    .r1_set           (r1_set),
    .r2_valid         (r2_valid),
    .r2_operation     (r2_operation),
    .sweep_active     (sweep_active),
    .sweep_set        (sweep_set),
    .init_done        (init_done)
  );

  // set banks
  sf_bank #(
    .WAYS (WAYS)
  ) u_bank_0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_set           (sweep_set),
    .read_load           (bank_read[0]),
    .read_set            (read_set),
    .scan_load           (scan_load[0]),
    .scan_set            (scan_set),
    .write_load          (write_load[0]),
    .write_set           (write_set[0]),
    .write_presence      (write_presence[0]),
    .write_tag           (write_tag[0]),
    .write_tag_macro     (write_tag_macro[0]),
    .write_presence_word (write_presence_word[0]),
    .write_tag_word      (write_tag_word[0]),
    .read_data           (bank_read_data[0]),
    .scan_data           (bank_scan_data[0])
  );

  sf_bank #(
    .WAYS (WAYS)
  ) u_bank_1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_set           (sweep_set),
    .read_load           (bank_read[1]),
    .read_set            (read_set),
    .scan_load           (scan_load[1]),
    .scan_set            (scan_set),
    .write_load          (write_load[1]),
    .write_set           (write_set[1]),
    .write_presence      (write_presence[1]),
    .write_tag           (write_tag[1]),
    .write_tag_macro     (write_tag_macro[1]),
    .write_presence_word (write_presence_word[1]),
    .write_tag_word      (write_tag_word[1]),
    .read_data           (bank_read_data[1]),
    .scan_data           (bank_scan_data[1])
  );

  sf_bank #(
    .WAYS (WAYS)
  ) u_bank_2 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_set           (sweep_set),
    .read_load           (bank_read[2]),
    .read_set            (read_set),
    .scan_load           (scan_load[2]),
    .scan_set            (scan_set),
    .write_load          (write_load[2]),
    .write_set           (write_set[2]),
    .write_presence      (write_presence[2]),
    .write_tag           (write_tag[2]),
    .write_tag_macro     (write_tag_macro[2]),
    .write_presence_word (write_presence_word[2]),
    .write_tag_word      (write_tag_word[2]),
    .read_data           (bank_read_data[2]),
    .scan_data           (bank_scan_data[2])
  );

  sf_bank #(
    .WAYS (WAYS)
  ) u_bank_3 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_set           (sweep_set),
    .read_load           (bank_read[3]),
    .read_set            (read_set),
    .scan_load           (scan_load[3]),
    .scan_set            (scan_set),
    .write_load          (write_load[3]),
    .write_set           (write_set[3]),
    .write_presence      (write_presence[3]),
    .write_tag           (write_tag[3]),
    .write_tag_macro     (write_tag_macro[3]),
    .write_presence_word (write_presence_word[3]),
    .write_tag_word      (write_tag_word[3]),
    .read_data           (bank_read_data[3]),
    .scan_data           (bank_scan_data[3])
  );

  // Read buses, one for each side of the gap. At most one bank of the four
  // drives each word in a cycle, so the words merge by OR beside the inner
  // banks and only two of each reach the centre, where R3 registers each
  // side apart.
  assign side_read_data[0] = bank_read_data[0] | bank_read_data[1];
  assign side_read_data[1] = bank_read_data[2] | bank_read_data[3];
  assign side_scan_data[0] = bank_scan_data[0] | bank_scan_data[1];
  assign side_scan_data[1] = bank_scan_data[2] | bank_scan_data[3];

  // way-check
  sf_waycheck #(
    .WAYS (WAYS)
  ) u_waycheck (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .r2_valid             (r2_valid),
    .r2_operation         (r2_operation),
    .side_read_data       (side_read_data),
    .bypass_presence_hit  (bypass_presence_hit),
    .bypass_presence_word (bypass_presence_word),
    .bypass_tag_hit       (bypass_tag_hit),
    .bypass_tag_word      (bypass_tag_word),
    .table_valid          (table_valid),
    .table_bank           (table_bank),
    .table_set            (table_set),
    .table_way            (table_way),
    .table_agent          (table_agent),
    .table_answered       (table_answered),
    .table_present        (table_present),
    .table_stale          (table_stale),
    .table_filled         (table_filled),
    .table_allocate       (table_allocate),
    .table_allocate_agent (table_allocate_agent),
    .table_allocate_bank  (table_allocate_bank),
    .table_allocate_set   (table_allocate_set),
    .table_allocate_way   (table_allocate_way),
    .table_fill           (table_fill),
    .table_mark_stale     (table_mark_stale),
    .table_release        (table_release),
    .mark_done            (mark_done),
    .mark_retry           (mark_retry),
    .mark_retry_way       (mark_retry_way),
    .table_tag_write      (table_tag_write),
    .table_tag            (table_tag),
    .r3_valid             (r3_valid),
    .r3_reads             (r3_reads),
    .r4_valid             (r4_valid),
    .r5_valid             (r5_valid),
    .push_presence_write  (push_presence_write),
    .push_tag_write       (push_tag_write),
    .push_bank            (push_bank),
    .push_set             (push_set),
    .push_presence        (push_presence),
    .push_tag_macro       (push_tag_macro),
    .push_tag_word        (push_tag_word),
    .lookup_rsp_valid     (lookup_rsp_valid),
    .lookup_rsp_data      (lookup_rsp_data),
    .event_corrected      (event_corrected),
    .event_uncorrectable  (event_uncorrectable),
    .error_log_valid      (error_log_valid),
    .error_log_bank       (error_log_bank),
    .error_log_set        (error_log_set),
    .error_log_way        (error_log_way),
    .event_cleared        (event_cleared),
    .event_freed          (event_freed)
  );

  // update queue
  sf_update_queue #(
    .WAYS (WAYS)
  ) u_update_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .push_presence_write  (push_presence_write),
    .push_tag_write       (push_tag_write),
    .push_bank            (push_bank),
    .push_set             (push_set),
    .push_presence        (push_presence),
    .push_tag_macro       (push_tag_macro),
    .push_tag_word        (push_tag_word),
    .inject_arm           (inject_arm),
    .inject_presence      (inject_presence),
    .inject_double        (inject_double),
    .inject_way           (inject_way),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done),
    .r1_bank              (r1_bank),
    .r1_set               (r1_set),
    .r2_bank              (r2_operation.bank),
    .r2_set               (r2_operation.set),
    .bypass_presence_hit  (bypass_presence_hit),
    .bypass_presence_word (bypass_presence_word),
    .bypass_tag_hit       (bypass_tag_hit),
    .bypass_tag_word      (bypass_tag_word),
    .bank_read            (bank_read),
    .write_load           (write_load),
    .write_set            (write_set),
    .write_presence       (write_presence),
    .write_tag            (write_tag),
    .write_tag_macro      (write_tag_macro),
    .write_presence_word  (write_presence_word),
    .write_tag_word       (write_tag_word),
    .free_count           (queue_free)
  );

  // walker
  sf_walker #(
    .WAYS (WAYS)
  ) u_walker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .walk_enable          (walk_enable),
    .slice_id             (slice_id),
    .slice_id_written     (slice_id_written),
    .walk_gap             (walk_gap),
    .init_done            (init_done),
    .walker_running       (walker_running),
    .bank_read            (bank_read),
    .write_load           (write_load),
    .scan_load            (scan_load),
    .scan_set             (scan_set),
    .side_scan_data       (side_scan_data),
    .walker_valid         (walker_valid),
    .walker_operation     (walker_operation),
    .walker_enter         (walker_enter),
    .table_valid          (table_valid),
    .table_bank           (table_bank),
    .table_set            (table_set),
    .table_way            (table_way),
    .table_agent          (table_agent),
    .table_answered       (table_answered),
    .table_present        (table_present),
    .table_stale          (table_stale),
    .table_filled         (table_filled),
    .table_allocate       (table_allocate),
    .table_allocate_agent (table_allocate_agent),
    .table_allocate_bank  (table_allocate_bank),
    .table_allocate_set   (table_allocate_set),
    .table_allocate_way   (table_allocate_way),
    .table_fill           (table_fill),
    .table_mark_stale     (table_mark_stale),
    .table_release        (table_release),
    .mark_done            (mark_done),
    .mark_retry           (mark_retry),
    .mark_retry_way       (mark_retry_way),
    .table_tag_write      (table_tag_write),
    .table_tag            (table_tag),
    .push_valid           (probe_push_valid),
    .push_data            (probe_push_data),
    .probe_departed       (probe_req_valid),
    .departed_entry       (probe_req_data[47:44]),
    .check_data           (check_data),
    .check_live           (check_live),
    .pop_valid            (pop_valid),
    .pop_data             (pop_data),
    .event_dropped        (walker_dropped),
    .event_sweep          (event_sweep),
    .table_used           (table_used)
  );

  // probe egress and responses
  sf_probe_egress u_probe_egress (
    .clk              (clk),
    .rst              (rst),
    .push_valid       (probe_push_valid),
    .push_data        (probe_push_data),
    .drain_cycles     (drain_cycles),
    .probe_req_valid  (probe_req_valid),
    .probe_req_data   (probe_req_data),
    .probe_req_credit (probe_req_credit),
    .credits          (credits),
    .probe_sent       (probe_sent)
  );

  // Responses are ignored until the reset sweep ends, so the response unit
  // is held in reset through it. The walker takes a response in every
  // cycle, so the pop is always ready and the check needs no valid.
  sf_probe_response u_probe_response (
    .clk             (clk),
    .rst             (rst | sweep_active),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_data  (probe_rsp_data),
    .check_valid     (),
    .check_data      (check_data),
    .check_live      (check_live),
    .pop_valid       (pop_valid),
    .pop_data        (pop_data),
    .pop_ready       (1'b1),
    .dropped         (response_dropped)
  );

  // register ring
  sf_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst                (ring_rst),
    .main_reset_seen    (main_reset_seen),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .acknowledge_error  (acknowledge_error)
  );

  sf_registers u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .ring_reset_seen     (ring_reset_seen),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .acknowledge_data    (acknowledge_data),
    .acknowledge_error   (acknowledge_error),
    .walk_enable         (walk_enable),
    .slice_id            (slice_id),
    .slice_id_written    (slice_id_written),
    .walk_gap            (walk_gap),
    .drain_cycles        (drain_cycles),
    .inject_arm          (inject_arm),
    .inject_presence     (inject_presence),
    .inject_double       (inject_double),
    .inject_way          (inject_way),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .init_done           (init_done),
    .walker_running      (walker_running),
    .credits             (credits),
    .table_used          (table_used),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .error_log_valid     (error_log_valid),
    .error_log_bank      (error_log_bank),
    .error_log_set       (error_log_set),
    .error_log_way       (error_log_way),
    .event_dropped       ({response_dropped & walker_dropped, response_dropped ^ walker_dropped}),
    .event_probe         (probe_sent),
    .event_cleared       (event_cleared),
    .event_freed         (event_freed),
    .event_sweep         (event_sweep)
  );

endmodule
