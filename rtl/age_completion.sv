// Completion queue

module age_completion (
  input  logic        clk,
  input  logic        reset_n,

  // Tokens taken off the ring
  input  logic        take_valid,
  input  logic [39:0] take_token,

  // Completion port
  output logic        cq_valid,
  input  logic        cq_ready,
  output logic [63:0] cq_data,

  // Reservation returns into the ring
  output logic        inject_valid,
  input  logic        inject_ready,
  output logic [39:0] inject_token
);

  import age_pkg::*;

  token_t               taken;
  closed_payload_t      closed;
  /* verilator lint_off UNUSEDSIGNAL */
  error_payload_t       failed;
  /* verilator lint_on UNUSEDSIGNAL */
  token_t               returning;
  reservation_payload_t returning_count;
  logic                 record_valid;
  logic [63:0]          record;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       stored;
  logic             available;
  logic             read_issue;
  logic             read_pending;
  logic [63:0]      read_data;
  logic [1:0][63:0] buffer;
  logic [1:0]       buffer_count;
  logic             pop;
  logic             output_load;
  logic             buffer_write;
  logic             buffer_read;
  logic [1:0]       fill;
  logic [3:0][5:0]  returned;
  logic [1:0]       return_turn;
  logic             popped;
  logic [1:0]       popped_channel;
  logic             load;
  logic             candidate_valid;
  logic [1:0]       candidate;
  logic [1:0]       inject_channel;
  logic [5:0]       inject_count;

  // Register completion tokens from a channel
  assign taken = token_t'(take_token);
  assign closed = closed_payload_t'(taken.payload);
  assign failed = error_payload_t'(taken.payload);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= take_valid && taken.valid && taken.destination == NODE_TOP
                      && taken.source < NODE_TOP && taken.kind == TOKEN_COMPLETION;
    end
  end

  // Format the record
  always_ff @(posedge clk) begin
    record <= '0;
    record[61:60] <= taken.source[1:0];
    record[59] <= closed.lost;
    record[53:48] <= closed.slot;
    if (closed.error) begin
      record[63:62] <= RECORD_ERROR;
      record[58:56] <= failed.code;
      record[37:32] <= failed.chunk;
    end else begin
      record[63:62] <= RECORD_CLOSED;
      record[58] <= closed.status;
      record[47:40] <= closed.context_index;
      record[39:32] <= closed.step;
      record[21:16] <= closed.count_minus_one;
    end
  end

  // Queue memory
  age_ram_regfile_128x64 u_queue (
    .clk           (clk),
    .write_enable  (record_valid),
    .write_address (write_pointer),
    .write_data    (record),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // Pointers and fill
  // Reads look at the registered fill of the output buffer, so cq_ready stays out of this logic.
  assign read_issue = available && fill != 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
      fill <= 2'd0;
      available <= 1'b0;
    end else begin
      fill <= fill + 2'(read_issue) - 2'(pop);
      write_pointer <= write_pointer + 7'(record_valid);
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (record_valid && !read_issue) begin
        stored <= stored + 8'd1;
        available <= 1'b1;
      end
      if (!record_valid && read_issue) begin
        stored <= stored - 8'd1;
        available <= stored != 8'd1;
      end
    end
  end

  // Two-entry buffer ahead of the output register
  // Records always pass the buffer, so cq_ready reaches only the output register and the buffer's read side.
  assign pop = cq_valid && cq_ready;
  assign output_load = (!cq_valid || pop) && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cq_valid <= 1'b0;
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      if (!cq_valid || pop) begin
        cq_valid <= buffer_count != 2'd0;
      end
      if (output_load) begin
        buffer_count <= buffer_count + 2'(read_pending) - 2'd1;
      end else begin
        buffer_count <= buffer_count + 2'(read_pending);
      end
      buffer_write <= buffer_write ^ read_pending;
      buffer_read <= buffer_read ^ output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer[buffer_write] <= read_data;
    end
    if (!cq_valid || cq_ready) begin
      cq_data <= buffer[buffer_read];
    end
  end

  // Merge returned reservations per channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always_ff @(posedge clk) begin
    popped_channel <= cq_data[61:60];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n) begin
        returned[c] <= 6'd0;
      end else if (load && candidate == 2'(c)) begin
        returned[c] <= 6'(popped && popped_channel == 2'(c));
      end else begin
        returned[c] <= returned[c] + 6'(popped && popped_channel == 2'(c));
      end
    end
  end

  // Reservation token, one channel in turn
  // The turn moves every cycle, so a candidate is never the channel loaded in the cycle before.
  assign load = !inject_valid && candidate_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid <= 1'b0;
      return_turn <= 2'd0;
      candidate_valid <= 1'b0;
    end else begin
      return_turn <= return_turn + 2'd1;
      candidate_valid <= returned[return_turn] != 6'd0;
      if (load) begin
        inject_valid <= 1'b1;
      end else if (inject_ready) begin
        inject_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= return_turn;
    if (load) begin
      inject_channel <= candidate;
      inject_count <= returned[candidate];
    end
  end

  // The source field is filled in by the ring node
  always_comb begin
    returning_count = '0;
    returning_count.count = inject_count;
    returning = '0;
    returning.valid = 1'b1;
    returning.destination = {1'b0, inject_channel};
    returning.source = NODE_TOP;
    returning.kind = TOKEN_COMPLETION;
    returning.payload = returning_count;
  end

  assign inject_token = returning;

endmodule
