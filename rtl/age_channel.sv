// Ameland-AGE channel partition
module age_channel #(
  parameter int STEP_SLOTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Transport receive
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_hdr,

  // Transport control lane
  input  logic         rx_ctl_valid,
  output logic         rx_ctl_ready,
  input  logic [63:0]  rx_ctl_data,

  // Transport forward
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_hdr,

  // Landing
  output logic         lnd_valid,
  input  logic         lnd_ready,
  output logic [255:0] lnd_data,
  output logic [25:0]  lnd_tag,
  output logic         lnd_bad,
  input  logic         lnd_done,
  input  logic         lnd_error,

  // Sideband ring
  input  logic [39:0]  sb_in,
  output logic [39:0]  sb_out
);
  import age_pkg::*;

  // Register the reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tie scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

  logic                        unused_scan;
  assign unused_scan = ^scan_in;

  // Slot table
  logic [STEP_SLOTS-1:0]       slot_open;
  logic [STEP_SLOTS-1:0][7:0]  slot_context;
  logic [STEP_SLOTS-1:0][7:0]  slot_step;
  logic [STEP_SLOTS-1:0][6:0]  slot_expected;
  logic [STEP_SLOTS-1:0]       slot_forward;
  logic [STEP_SLOTS-1:0][5:0]  slot_next_slot;
  logic [STEP_SLOTS-1:0]       slot_next_forward;
  logic [STEP_SLOTS-1:0]       slot_status;
  logic [STEP_SLOTS-1:0]       close;
  logic [STEP_SLOTS-1:0]       completion_pending;

  // Decoded beat
  logic                        beat_valid;
  logic                        beat_fresh;
  logic [255:0]                beat_data;
  logic                        beat_first;
  logic                        beat_last;
  logic [3:0]                  beat_index;
  logic                        beat_bad;
  logic                        beat_stray;
  logic [1:0]                  beat_length;
  logic [5:0]                  beat_slot;
  logic [STEP_SLOTS-1:0]       beat_select;
  logic [5:0]                  beat_chunk;
  logic                        beat_forward;
  logic [2:0]                  beat_code;
  logic                        beat_advance;

  // Duplicate check and credit
  logic                        arrival_read_enable;
  logic [5:0]                  arrival_read_slot;
  logic [63:0]                 arrival_row;
  logic                        arrival_next;
  logic                        arrival_set;
  logic [5:0]                  arrival_slot;
  logic [5:0]                  arrival_chunk;
  logic                        credit_available;
  logic                        take;

  // Fork, staging and queues
  logic                        forward_cut_ok;
  logic                        landing_cut_ok;
  logic                        forward_cut;
  logic                        landing_cut;
  logic                        stage_full;
  logic [7:0]                  stage_write_pointer;
  logic                        stage_write;
  logic                        stage_need_forward;
  logic                        stage_need_landing;
  logic                        forward_queue_full;
  logic                        landing_queue_full;
  logic                        forward_push;
  logic                        landing_push;
  logic [27:0]                 descriptor;
  logic                        forward_queue_filled;
  logic                        forward_queue_valid;
  logic [27:0]                 forward_queue_data;
  logic                        forward_queue_pop;
  logic                        landing_queue_filled;
  logic                        landing_queue_valid;
  logic [27:0]                 landing_queue_data;
  logic                        landing_queue_pop;
  logic                        forward_request;
  logic [7:0]                  forward_address;
  logic                        forward_grant;
  logic                        landing_request;
  logic [7:0]                  landing_address;
  logic                        landing_grant;
  logic [255:0]                stage_read_data;
  logic                        stage_read_bad;

  // Completion events
  logic                        forwarded;
  logic [5:0]                  forwarded_slot;
  logic [5:0]                  forwarded_chunk;
  logic                        landed;
  logic                        landed_good;
  logic                        landed_error;
  logic [5:0]                  landed_slot;
  logic [5:0]                  landed_chunk;
  logic                        error_valid;
  logic [2:0]                  error_code;
  logic [5:0]                  error_slot;
  logic [5:0]                  error_chunk;

  // Control lane
  logic [2:0]                  node_id;
  logic                        own_valid;
  logic [5:0]                  own_slot;
  logic [3:0]                  own_step_low;
  logic [7:0]                  own_count;
  logic                        clear_start;
  logic [5:0]                  clear_slot;
  logic                        clear_busy;
  logic                        open_commit;
  logic [5:0]                  open_slot;
  logic [7:0]                  open_context;
  logic [7:0]                  open_step;
  logic [6:0]                  open_expected;
  logic                        open_forward;
  logic [7:0]                  open_credit;
  logic [5:0]                  open_next_slot;
  logic                        open_next_forward;
  logic                        credit_token_valid;
  logic                        credit_token_ready;
  logic [39:0]                 credit_token;
  logic                        config_token_valid;
  logic                        config_token_ready;
  logic [39:0]                 config_token;

  // Ring
  logic                        take_valid;
  logic [39:0]                 take_token;
  logic                        inject_valid;
  logic                        inject_ready;
  logic [39:0]                 inject_token;
  logic                        ring_credit;

  // Decode the receive stream
  age_ingest #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_ingest (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .rx_hdr              (rx_hdr),
    .slot_open           (slot_open),
    .slot_expected       (slot_expected),
    .slot_forward        (slot_forward),
    .arrival_read_enable (arrival_read_enable),
    .arrival_read_slot   (arrival_read_slot),
    .beat_valid          (beat_valid),
    .beat_fresh          (beat_fresh),
    .beat_data           (beat_data),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_index          (beat_index),
    .beat_bad            (beat_bad),
    .beat_stray          (beat_stray),
    .beat_length         (beat_length),
    .beat_slot           (beat_slot),
    .beat_select         (beat_select),
    .beat_chunk          (beat_chunk),
    .beat_forward        (beat_forward),
    .beat_code           (beat_code),
    .beat_advance        (beat_advance)
  );

  // Keep the slot table and credit
  assign ring_credit = take_valid && take_token[32:31] == TOKEN_CREDIT;

  age_credit #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_credit (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .open_valid        (open_commit),
    .open_slot         (open_slot),
    .open_context      (open_context),
    .open_step         (open_step),
    .open_expected     (open_expected),
    .open_forward      (open_forward),
    .open_credit       (open_credit),
    .open_next_slot    (open_next_slot),
    .open_next_forward (open_next_forward),
    .close             (close),
    .own_valid         (own_valid),
    .own_slot          (own_slot),
    .own_step_low      (own_step_low),
    .own_count         (own_count),
    .ring_valid        (ring_credit),
    .ring_slot         (take_token[21:16]),
    .ring_step_low     (take_token[11:8]),
    .ring_count        (take_token[7:0]),
    .check_select      (beat_select),
    .check_slot        (beat_slot),
    .take              (take),
    .credit_available  (credit_available),
    .slot_open         (slot_open),
    .slot_context      (slot_context),
    .slot_step         (slot_step),
    .slot_expected     (slot_expected),
    .slot_forward      (slot_forward),
    .slot_next_slot    (slot_next_slot),
    .slot_next_forward (slot_next_forward)
  );

  // Check credit and fork
  age_fork u_fork (
    .clk                 (clk),
    .rst_n               (reset_n),
    .beat_valid          (beat_valid),
    .beat_fresh          (beat_fresh),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_index          (beat_index),
    .beat_bad            (beat_bad),
    .beat_stray          (beat_stray),
    .beat_length         (beat_length),
    .beat_slot           (beat_slot),
    .beat_chunk          (beat_chunk),
    .beat_forward        (beat_forward),
    .beat_code           (beat_code),
    .beat_advance        (beat_advance),
    .arrival_row         (arrival_row),
    .credit_available    (credit_available),
    .take                (take),
    .forward_cut_ok      (forward_cut_ok),
    .landing_cut_ok      (landing_cut_ok),
    .forward_cut         (forward_cut),
    .landing_cut         (landing_cut),
    .stage_full          (stage_full),
    .stage_write_pointer (stage_write_pointer),
    .stage_write         (stage_write),
    .stage_need_forward  (stage_need_forward),
    .stage_need_landing  (stage_need_landing),
    .forward_queue_full  (forward_queue_full),
    .landing_queue_full  (landing_queue_full),
    .forward_push        (forward_push),
    .landing_push        (landing_push),
    .descriptor          (descriptor),
    .arrival_next        (arrival_next),
    .arrival_set         (arrival_set),
    .arrival_slot        (arrival_slot),
    .arrival_chunk       (arrival_chunk),
    .error_valid         (error_valid),
    .error_code          (error_code),
    .error_slot          (error_slot),
    .error_chunk         (error_chunk)
  );

  // Stage stalled beats
  age_stage u_stage (
    .clk             (clk),
    .rst_n           (reset_n),
    .write           (stage_write),
    .write_data      (beat_data),
    .write_bad       (beat_bad),
    .need_forward    (stage_need_forward),
    .need_landing    (stage_need_landing),
    .write_pointer   (stage_write_pointer),
    .full            (stage_full),
    .forward_request (forward_request),
    .forward_address (forward_address),
    .forward_grant   (forward_grant),
    .landing_request (landing_request),
    .landing_address (landing_address),
    .landing_grant   (landing_grant),
    .read_data       (stage_read_data),
    .read_bad        (stage_read_bad)
  );

  // Queue staged chunks per path
  age_desc_queue u_forward_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (forward_push),
    .push_data  (descriptor),
    .full       (forward_queue_full),
    .filled     (forward_queue_filled),
    .head_valid (forward_queue_valid),
    .head_data  (forward_queue_data),
    .pop        (forward_queue_pop)
  );

  age_desc_queue u_landing_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (landing_push),
    .push_data  (descriptor),
    .full       (landing_queue_full),
    .filled     (landing_queue_filled),
    .head_valid (landing_queue_valid),
    .head_data  (landing_queue_data),
    .pop        (landing_queue_pop)
  );

  // Forward to the next rank
  age_forward #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_forward (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cut_ok              (forward_cut_ok),
    .cut                 (forward_cut),
    .beat_data           (beat_data),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_bad            (beat_bad),
    .beat_length         (beat_length),
    .beat_slot           (beat_slot),
    .beat_chunk          (beat_chunk),
    .queue_filled        (forward_queue_filled),
    .queue_valid         (forward_queue_valid),
    .queue_data          (forward_queue_data),
    .queue_pop           (forward_queue_pop),
    .stage_write_pointer (stage_write_pointer),
    .read_request        (forward_request),
    .read_address        (forward_address),
    .read_grant          (forward_grant),
    .read_data           (stage_read_data),
    .read_bad            (stage_read_bad),
    .slot_next_slot      (slot_next_slot),
    .slot_next_forward   (slot_next_forward),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .tx_hdr              (tx_hdr),
    .forwarded           (forwarded),
    .forwarded_slot      (forwarded_slot),
    .forwarded_chunk     (forwarded_chunk)
  );

  // Land in host memory
  age_landing #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_landing (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cut_ok              (landing_cut_ok),
    .cut                 (landing_cut),
    .beat_data           (beat_data),
    .beat_first          (beat_first),
    .beat_index          (beat_index),
    .beat_bad            (beat_bad),
    .beat_length         (beat_length),
    .beat_slot           (beat_slot),
    .beat_chunk          (beat_chunk),
    .queue_filled        (landing_queue_filled),
    .queue_valid         (landing_queue_valid),
    .queue_data          (landing_queue_data),
    .queue_pop           (landing_queue_pop),
    .stage_write_pointer (stage_write_pointer),
    .read_request        (landing_request),
    .read_address        (landing_address),
    .read_grant          (landing_grant),
    .read_data           (stage_read_data),
    .read_bad            (stage_read_bad),
    .slot_context        (slot_context),
    .slot_step           (slot_step),
    .lnd_valid           (lnd_valid),
    .lnd_ready           (lnd_ready),
    .lnd_data            (lnd_data),
    .lnd_tag             (lnd_tag),
    .lnd_bad             (lnd_bad),
    .lnd_done            (lnd_done),
    .lnd_error           (lnd_error),
    .landed              (landed),
    .landed_good         (landed_good),
    .landed_error        (landed_error),
    .landed_slot         (landed_slot),
    .landed_chunk        (landed_chunk)
  );

  // Track chunks and detect completion
  age_bitmap #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_bitmap (
    .clk                 (clk),
    .rst_n               (reset_n),
    .arrival_read_enable (arrival_read_enable),
    .arrival_read_slot   (arrival_read_slot),
    .arrival_row         (arrival_row),
    .arrival_next        (arrival_next),
    .arrival_next_slot   (beat_slot),
    .arrival_next_chunk  (beat_chunk),
    .arrival_set         (arrival_set),
    .arrival_slot        (arrival_slot),
    .arrival_chunk       (arrival_chunk),
    .forwarded           (forwarded),
    .forwarded_slot      (forwarded_slot),
    .forwarded_chunk     (forwarded_chunk),
    .landed              (landed),
    .landed_good         (landed_good),
    .landed_error        (landed_error),
    .landed_slot         (landed_slot),
    .landed_chunk        (landed_chunk),
    .clear_start         (clear_start),
    .clear_slot          (clear_slot),
    .clear_busy          (clear_busy),
    .open_commit         (open_commit),
    .open_slot           (open_slot),
    .open_forward        (open_forward),
    .slot_open           (slot_open),
    .slot_expected       (slot_expected),
    .slot_status         (slot_status),
    .close               (close)
  );

  // Take in the control lane
  age_control #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .rx_ctl_valid       (rx_ctl_valid),
    .rx_ctl_ready       (rx_ctl_ready),
    .rx_ctl_data        (rx_ctl_data),
    .take_valid         (take_valid),
    .take_token         (take_token),
    .node_id            (node_id),
    .own_valid          (own_valid),
    .own_slot           (own_slot),
    .own_step_low       (own_step_low),
    .own_count          (own_count),
    .clear_start        (clear_start),
    .clear_slot         (clear_slot),
    .clear_busy         (clear_busy),
    .completion_pending (completion_pending),
    .close              (close),
    .open_commit        (open_commit),
    .open_slot          (open_slot),
    .open_context       (open_context),
    .open_step          (open_step),
    .open_expected      (open_expected),
    .open_forward       (open_forward),
    .open_credit        (open_credit),
    .open_next_slot     (open_next_slot),
    .open_next_forward  (open_next_forward),
    .credit_token_valid (credit_token_valid),
    .credit_token_ready (credit_token_ready),
    .credit_token       (credit_token),
    .config_token_valid (config_token_valid),
    .config_token_ready (config_token_ready),
    .config_token       (config_token)
  );

  // Send completion and error records
  age_report #(
    .STEP_SLOTS (STEP_SLOTS)
  ) u_report (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .node_id            (node_id),
    .close              (close),
    .completion_pending (completion_pending),
    .slot_context       (slot_context),
    .slot_step          (slot_step),
    .slot_expected      (slot_expected),
    .slot_status        (slot_status),
    .error_valid        (error_valid),
    .error_code         (error_code),
    .error_slot         (error_slot),
    .error_chunk        (error_chunk),
    .take_valid         (take_valid),
    .take_token         (take_token),
    .credit_token_valid (credit_token_valid),
    .credit_token_ready (credit_token_ready),
    .credit_token       (credit_token),
    .config_token_valid (config_token_valid),
    .config_token_ready (config_token_ready),
    .config_token       (config_token),
    .inject_valid       (inject_valid),
    .inject_ready       (inject_ready),
    .inject_token       (inject_token)
  );

  // Hop on the sideband ring
  age_sideband #(
    .NODE (0)
  ) u_sideband (
    .clk          (clk),
    .rst_n        (reset_n),
    .sb_in        (sb_in),
    .sb_out       (sb_out),
    .take_valid   (take_valid),
    .take_token   (take_token),
    .inject_valid (inject_valid),
    .inject_ready (inject_ready),
    .inject_token (inject_token)
  );

endmodule
