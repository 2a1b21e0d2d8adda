// Completion and error records
module age_report #(
  parameter int STEP_SLOTS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  node_id,

  // Closed slots
  input  logic [STEP_SLOTS-1:0]       close,
  output logic [STEP_SLOTS-1:0]       completion_pending,
  input  logic [STEP_SLOTS-1:0][7:0]  slot_context,
  input  logic [STEP_SLOTS-1:0][7:0]  slot_step,
  input  logic [STEP_SLOTS-1:0][6:0]  slot_expected,
  input  logic [STEP_SLOTS-1:0]       slot_status,

  // Errors
  input  logic                        error_valid,
  input  logic [2:0]                  error_code,
  input  logic [5:0]                  error_slot,
  input  logic [5:0]                  error_chunk,

  // Tokens from the ring
  input  logic                        take_valid,
  input  logic [39:0]                 take_token,

  // Other token sources
  input  logic                        credit_token_valid,
  output logic                        credit_token_ready,
  input  logic [39:0]                 credit_token,
  input  logic                        config_token_valid,
  output logic                        config_token_ready,
  input  logic [39:0]                 config_token,

  // Ring inject
  output logic                        inject_valid,
  input  logic                        inject_ready,
  output logic [39:0]                 inject_token
);
  import age_pkg::*;

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  logic [5:0]           reservations;
  logic [5:0]           returned;
  logic                 error_take;
  logic                 error_held;
  logic [5:0]           error_write;
  logic [5:0]           error_read;
  logic [5:0]           error_read_next;
  logic [RESERVATIONS-1:0][14:0] error_list;
  logic [2:0]           held_code;
  logic [5:0]           held_slot;
  logic [5:0]           held_chunk;
  logic                 lost;
  logic                 picked_valid;
  logic                 picked_ready;
  closed_payload_t      picked_payload;
  logic [5:0]           picked_slot;
  logic [5:0]           first_pending;
  logic                 record_valid;
  logic                 record_is_error;
  logic                 record_sent;
  logic                 completion_sent;
  token_t               record;
  closed_payload_t      closed_payload;
  error_payload_t       error_payload;
  logic [2:0]           request;
  logic [2:0]           grant;
  logic [1:0]           last_grant;

  // Take returned reservations
  assign returned = (take_valid && take_token[32:31] == TOKEN_COMPLETION) ? take_token[5:0] : 6'd0;

  // Queue error records, or drop one that finds the queue full
  assign error_take = error_valid && error_write - error_read != 6'(RESERVATIONS);
  assign error_held = error_write != error_read;
  assign error_read_next = error_read + 6'(record_sent && record_is_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write <= 6'd0;
      error_read <= 6'd0;
    end else begin
      if (error_take) begin
        error_write <= error_write + 6'd1;
      end
      error_read <= error_read_next;
    end
  end

  for (genvar k = 0; k < RESERVATIONS; k++) begin : g_error
    logic       entry_clk;
    logic [2:0] code_entry;
    logic [5:0] slot_entry;
    logic [5:0] chunk_entry;

    age_clock_gate u_gate (
      .clk       (clk),
      .enable    (error_take && error_write[4:0] == 5'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      code_entry <= error_code;
      slot_entry <= error_slot;
      chunk_entry <= error_chunk;
    end

    assign error_list[k] = {code_entry, slot_entry, chunk_entry};
  end

  // Register the oldest error record
  always_ff @(posedge clk) begin
    if (error_take && error_write == error_read_next) begin
      {held_code, held_slot, held_chunk} <= {error_code, error_slot, error_chunk};
    end else begin
      {held_code, held_slot, held_chunk} <= error_list[error_read_next[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (error_valid && !error_take) begin
      lost <= 1'b1;
    end else if (record_sent) begin
      lost <= 1'b0;
    end
  end

  // Queue closed slots for a reservation
  always_comb begin
    first_pending = '0;
    for (int i = STEP_SLOTS - 1; i >= 0; i--) begin
      if (completion_pending[i]) begin
        first_pending = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_pending <= '0;
      picked_valid <= 1'b0;
      picked_ready <= 1'b0;
    end else begin
      for (int i = 0; i < STEP_SLOTS; i++) begin
        if (close[i]) begin
          completion_pending[i] <= 1'b1;
        end else if (completion_sent && picked_slot == 6'(i)) begin
          completion_pending[i] <= 1'b0;
        end
      end
      if (completion_sent) begin
        picked_valid <= 1'b0;
      end else if (!picked_valid && completion_pending != '0) begin
        picked_valid <= 1'b1;
      end
      picked_ready <= picked_valid && !completion_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!picked_valid) begin
      picked_slot <= first_pending;
    end
  end

  // Read the closed record a cycle after the pick
  always_ff @(posedge clk) begin
    picked_payload <= '0;
    picked_payload.status <= slot_status[picked_slot[SLOT_BITS-1:0]];
    picked_payload.context_index <= slot_context[picked_slot[SLOT_BITS-1:0]];
    picked_payload.step <= slot_step[picked_slot[SLOT_BITS-1:0]];
    picked_payload.slot <= picked_slot;
    picked_payload.count_minus_one <= 6'(slot_expected[picked_slot[SLOT_BITS-1:0]] - 7'd1);
  end

  // Build the record token
  always_comb begin
    closed_payload = picked_payload;
    closed_payload.lost = lost;
    error_payload = '0;
    error_payload.error = 1'b1;
    error_payload.lost = lost;
    error_payload.code = held_code;
    error_payload.slot = held_slot;
    error_payload.chunk = held_chunk;
    record = '0;
    record.valid = 1'b1;
    record.destination = NODE_TOP;
    record.source = node_id;
    record.kind = TOKEN_COMPLETION;
    record.payload = error_held ? error_payload : closed_payload;
  end

  // Send a record only with a free reservation
  assign record_is_error = error_held;
  assign record_valid = (error_held || picked_ready) && reservations != 6'd0;

  // Share the inject port round robin
  assign request = {config_token_valid, credit_token_valid, record_valid};

  always_comb begin
    grant = '0;
    case (last_grant)
      2'd0: begin
        if (request[1]) begin
          grant[1] = 1'b1;
        end else if (request[2]) begin
          grant[2] = 1'b1;
        end else if (request[0]) begin
          grant[0] = 1'b1;
        end
      end
      2'd1: begin
        if (request[2]) begin
          grant[2] = 1'b1;
        end else if (request[0]) begin
          grant[0] = 1'b1;
        end else if (request[1]) begin
          grant[1] = 1'b1;
        end
      end
      default: begin
        if (request[0]) begin
          grant[0] = 1'b1;
        end else if (request[1]) begin
          grant[1] = 1'b1;
        end else if (request[2]) begin
          grant[2] = 1'b1;
        end
      end
    endcase
  end

  assign inject_valid = request != '0;
  assign inject_token = grant[0] ? record : (grant[1] ? credit_token : config_token);
  assign record_sent = grant[0] && inject_ready;
  assign completion_sent = record_sent && !record_is_error;
  assign credit_token_ready = grant[1] && inject_ready;
  assign config_token_ready = grant[2] && inject_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (inject_valid && inject_ready) begin
      last_grant <= grant[0] ? 2'd0 : (grant[1] ? 2'd1 : 2'd2);
    end
  end

  // Count reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reservations <= 6'(RESERVATIONS);
    end else begin
      reservations <= reservations - 6'(record_sent) + returned;
    end
  end

endmodule
