// Forward path to the next rank
module age_forward #(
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
  input  logic                        beat_last,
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
  input  logic [STEP_SLOTS-1:0][5:0]  slot_next_slot,
  input  logic [STEP_SLOTS-1:0]       slot_next_forward,

  // Transport forward
  output logic                        tx_valid,
  input  logic                        tx_ready,
  output logic [255:0]                tx_data,
  output logic [31:0]                 tx_hdr,

  // Forwarded chunk
  output logic                        forwarded,
  output logic [5:0]                  forwarded_slot,
  output logic [5:0]                  forwarded_chunk
);
  import age_pkg::*;

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  localparam int ENTRY_BITS = 256 + 32 + 1 + 1 + 6 + 6;

  descriptor_t        head;
  logic               active;
  logic [7:0]         read_pointer;
  logic [3:0]         index;
  logic [3:0]         last_index;
  logic [1:0]         length;
  logic [5:0]         slot;
  logic [5:0]         chunk;
  logic [5:0]         next_slot;
  logic               next_forward;
  logic               chunk_end;
  logic               pending;
  logic               pending_first;
  logic               pending_last;
  logic [1:0]         pending_length;
  logic [5:0]         pending_slot;
  logic [5:0]         pending_chunk;
  logic [5:0]         pending_next_slot;
  logic               pending_next_forward;
  logic               room_for_one;
  logic               room_for_two;
  logic               push;
  logic               entry_first;
  logic               entry_last;
  logic               entry_bad;
  logic [1:0]         entry_length;
  logic [5:0]         entry_slot;
  logic [5:0]         entry_chunk;
  logic [255:0]       entry_data;
  logic [SLOT_BITS-1:0] beat_index_slot;
  first_header_t      first_header;
  next_header_t       next_header;
  logic [31:0]        entry_header;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] out_entry;
  logic               out_last;
  logic               out_bad;
  logic [5:0]         out_slot;
  logic [5:0]         out_chunk;

  // Allow cut-through with nothing staged outstanding
  assign cut_ok = !active && !queue_filled && !pending && room_for_one;

  // Read staged chunks in order
  assign head = descriptor_t'(queue_data);
  assign read_address = read_pointer;
  assign read_request = active && read_address != stage_write_pointer
                        && (pending ? room_for_two : room_for_one);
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
      next_slot <= slot_next_slot[head.slot[SLOT_BITS-1:0]];
      next_forward <= slot_next_forward[head.slot[SLOT_BITS-1:0]];
    end else if (read_grant) begin
      read_pointer <= read_pointer + 8'd1;
      index <= index + 4'd1;
    end
    if (read_grant) begin
      pending_first <= index == 4'd0;
      pending_last <= index == last_index;
      pending_length <= length;
      pending_slot <= slot;
      pending_chunk <= chunk;
      pending_next_slot <= next_slot;
      pending_next_forward <= next_forward;
    end
  end

  // Select the beat for the output
  assign push = cut || pending;
  assign entry_first = pending ? pending_first : beat_first;
  assign entry_last = pending ? pending_last : beat_last;
  assign entry_bad = pending ? read_bad : beat_bad;
  assign entry_length = pending ? pending_length : beat_length;
  assign entry_slot = pending ? pending_slot : beat_slot;
  assign entry_chunk = pending ? pending_chunk : beat_chunk;
  assign entry_data = pending ? read_data : beat_data;

  // Rewrite the first header
  assign beat_index_slot = beat_slot[SLOT_BITS-1:0];

  always_comb begin
    first_header = '0;
    first_header.start = 1'b1;
    first_header.length = entry_length;
    first_header.slot = pending ? pending_next_slot : slot_next_slot[beat_index_slot];
    first_header.chunk = entry_chunk;
    first_header.forward = pending ? pending_next_forward : slot_next_forward[beat_index_slot];
    next_header = '0;
    next_header.poison = entry_bad;
  end

  assign entry_header = entry_first ? first_header : next_header;
  assign push_entry = {entry_data, entry_header, entry_last, entry_bad, entry_slot, entry_chunk};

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
    .out_valid    (tx_valid),
    .out_data     (out_entry),
    .out_ready    (tx_ready)
  );

  assign {tx_data, tx_hdr, out_last, out_bad, out_slot, out_chunk} = out_entry;

  // Count the chunk at its last good beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
    end else begin
      forwarded <= tx_valid && tx_ready && out_last && !out_bad;
    end
  end

  always_ff @(posedge clk) begin
    forwarded_slot <= out_slot;
    forwarded_chunk <= out_chunk;
  end

endmodule
