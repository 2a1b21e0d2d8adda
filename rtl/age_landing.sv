// Landing path to host memory
module age_landing #(
  parameter int STEP_SLOTS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Cut-through beat from the fork
  output logic                        cut_ok,
  input  logic                        cut,
  input  logic [255:0]                beat_data,
  input  logic                        beat_first,
  input  logic [3:0]                  beat_index,
  input  logic                        beat_bad,
  input  logic [1:0]                  beat_length,
  input  logic [5:0]                  beat_slot,
  input  logic [5:0]                  beat_chunk,

  // Descriptor queue
  input  logic                        queue_filled,
  input  logic                        queue_valid,
  input  logic [27:0]                 queue_data,
  output logic                        queue_pop,

  // Staging buffer read
  input  logic [7:0]                  stage_write_pointer,
  output logic                        read_request,
  output logic [7:0]                  read_address,
  input  logic                        read_grant,
  input  logic [255:0]                read_data,
  input  logic                        read_bad,

  // Slot table
  input  logic [STEP_SLOTS-1:0][7:0]  slot_context,
  input  logic [STEP_SLOTS-1:0][7:0]  slot_step,

  // Landing port
  output logic                        lnd_valid,
  input  logic                        lnd_ready,
  output logic [255:0]                lnd_data,
  output logic [25:0]                 lnd_tag,
  output logic                        lnd_bad,
  input  logic                        lnd_done,
  input  logic                        lnd_error,

  // Landed chunk
  output logic                        landed,
  output logic                        landed_good,
  output logic                        landed_error,
  output logic [5:0]                  landed_slot,
  output logic [5:0]                  landed_chunk
);
  import age_pkg::*;

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  localparam int ENTRY_BITS = 256 + 26 + 1;
  localparam int FLIGHT_DEPTH = 32;

  descriptor_t        head;
  logic               active;
  logic [7:0]         read_pointer;
  logic [3:0]         index;
  logic [3:0]         last_index;
  logic [1:0]         length;
  logic [5:0]         slot;
  logic [5:0]         chunk;
  logic [7:0]         context_index;
  logic [7:0]         step;
  logic               chunk_end;
  logic               pending;
  logic [3:0]         pending_index;
  logic [5:0]         pending_chunk;
  logic [7:0]         pending_context;
  logic [7:0]         pending_step;
  logic               room_for_one;
  logic               room_for_two;
  logic               push;
  logic               entry_bad;
  logic [3:0]         entry_index;
  logic [5:0]         entry_chunk;
  logic [255:0]       entry_data;
  landing_tag_t       entry_tag;
  logic [ENTRY_BITS-1:0] push_entry;
  logic               flight_room;
  logic               flight_push;
  logic [5:0]         flight_push_slot;
  logic [5:0]         flight_push_chunk;
  logic [1:0]         flight_push_length;
  logic               done;
  logic               done_error;

  // Allow cut-through with nothing staged outstanding
  assign cut_ok = !active && !queue_filled && !pending && room_for_one && flight_room;

  // Read staged chunks in order
  assign head = descriptor_t'(queue_data);
  assign read_address = read_pointer;
  assign read_request = active && read_pointer != stage_write_pointer
                        && (pending ? room_for_two : room_for_one)
                        && (index != 4'd0 || flight_room);
  assign chunk_end = read_grant && index == last_index;
  assign queue_pop = queue_valid && (!active || chunk_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (queue_pop) begin
        active <= 1'b1;
      end else if (chunk_end) begin
        active <= 1'b0;
      end
      pending <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_pointer <= head.address;
      index <= head.first_index;
      last_index <= 4'((5'd2 << head.length) - 5'd1);
      length <= head.length;
      slot <= head.slot;
      chunk <= head.chunk;
      context_index <= slot_context[head.slot[SLOT_BITS-1:0]];
      step <= slot_step[head.slot[SLOT_BITS-1:0]];
    end else if (read_grant) begin
      read_pointer <= read_pointer + 8'd1;
      index <= index + 4'd1;
    end
    if (read_grant) begin
      pending_index <= index;
      pending_chunk <= chunk;
      pending_context <= context_index;
      pending_step <= step;
    end
  end

  // Select the beat for the output
  assign push = cut || pending;
  assign entry_bad = pending ? read_bad : beat_bad;
  assign entry_index = pending ? pending_index : beat_index;
  assign entry_chunk = pending ? pending_chunk : beat_chunk;
  assign entry_data = pending ? read_data : beat_data;

  always_comb begin
    entry_tag.context_index = pending ? pending_context : slot_context[beat_slot[SLOT_BITS-1:0]];
    entry_tag.step = pending ? pending_step : slot_step[beat_slot[SLOT_BITS-1:0]];
    entry_tag.chunk = entry_chunk;
    entry_tag.beat = entry_index;
  end

  assign push_entry = {entry_data, entry_tag, entry_bad};

  age_output_buffer #(
    .WIDTH (ENTRY_BITS)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_entry),
    .room_for_one (room_for_one),
    .room_for_two (room_for_two),
    .out_valid    (lnd_valid),
    .out_data     ({lnd_data, lnd_tag, lnd_bad}),
    .out_ready    (lnd_ready)
  );

  // Track chunks in flight from their first beat
  assign flight_push = (cut && beat_first) || (read_grant && index == 4'd0);
  assign flight_push_slot = cut ? beat_slot : slot;
  assign flight_push_chunk = cut ? beat_chunk : chunk;
  assign flight_push_length = cut ? beat_length : length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= lnd_done;
      done_error <= lnd_done && lnd_error;
    end
  end

  age_flight_list #(
    .DEPTH (FLIGHT_DEPTH)
  ) u_flight (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .room         (flight_room),
    .push         (flight_push),
    .push_slot    (flight_push_slot),
    .push_chunk   (flight_push_chunk),
    .push_length  (flight_push_length),
    .mark_bad     (push && entry_bad),
    .done         (done),
    .done_error   (done_error),
    .landed       (landed),
    .landed_good  (landed_good),
    .landed_error (landed_error),
    .landed_slot  (landed_slot),
    .landed_chunk (landed_chunk)
  );

endmodule
