// Credit check and cut-through fork
module age_fork (
  input  logic                   clk,
  input  logic                   rst_n,

  // Decoded beat
  input  logic                   beat_valid,
  input  logic                   beat_fresh,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [3:0]             beat_index,
  input  logic                   beat_bad,
  input  logic                   beat_stray,
  input  logic [1:0]             beat_length,
  input  logic [5:0]             beat_slot,
  input  logic [5:0]             beat_chunk,
  input  logic                   beat_forward,
  input  logic [2:0]             beat_code,
  output logic                   beat_advance,

  // Duplicate check and credit
  input  logic [63:0]            arrival_row,
  input  logic                   credit_available,
  output logic                   take,

  // Paths
  input  logic                   forward_cut_ok,
  input  logic                   landing_cut_ok,
  output logic                   forward_cut,
  output logic                   landing_cut,

  // Staging buffer and queues
  input  logic                   stage_full,
  input  logic [7:0]             stage_write_pointer,
  output logic                   stage_write,
  output logic                   stage_need_forward,
  output logic                   stage_need_landing,
  input  logic                   forward_queue_full,
  input  logic                   landing_queue_full,
  output logic                   forward_push,
  output logic                   landing_push,
  output logic [27:0]            descriptor,

  // Arrival bit of a complete good chunk
  output logic                   arrival_next,
  output logic                   arrival_set,
  output logic [5:0]             arrival_slot,
  output logic [5:0]             arrival_chunk,

  // Error report
  output logic                   error_valid,
  output logic [2:0]             error_code,
  output logic [5:0]             error_slot,
  output logic [5:0]             error_chunk
);
  import age_pkg::*;

  logic        duplicate;
  logic        duplicate_held;
  logic        drop_first;
  logic        chunk_dropped;
  logic        discard;
  logic        stage_forward;
  logic        stage_landing;
  logic        forward_staged;
  logic        landing_staged;
  logic        forward_push_wanted;
  logic        landing_push_wanted;
  logic        credit_ok;
  logic        room;
  logic        accept;
  descriptor_t entry;

  // Check for a duplicate
  // The arrival row is read while the first beat is decoded, so it is valid only in the first
  // cycle here and is held for the cycles that the beat waits.
  assign duplicate = beat_fresh ? arrival_row[beat_chunk] : duplicate_held;

  always_ff @(posedge clk) begin
    duplicate_held <= duplicate;
  end

  // Decide the drop
  assign drop_first = beat_code != 3'd0 || duplicate;
  assign discard = beat_stray || (beat_first ? drop_first : chunk_dropped);

  // Choose cut-through or staging
  assign stage_forward = beat_forward && !forward_cut_ok;
  assign stage_landing = !landing_cut_ok;
  assign forward_push_wanted = stage_forward && (beat_first || !forward_staged);
  assign landing_push_wanted = stage_landing && (beat_first || !landing_staged);

  // Check credit and room
  assign credit_ok = !(beat_first && beat_forward) || credit_available;
  assign room = (!(stage_forward || stage_landing) || !stage_full)
                && (!forward_push_wanted || !forward_queue_full)
                && (!landing_push_wanted || !landing_queue_full);
  assign accept = beat_valid && !discard && credit_ok && room;
  assign beat_advance = beat_valid && (discard || (credit_ok && room));
  assign take = accept && beat_first && beat_forward;

  // Stage, push and cut through
  assign stage_write = accept && (stage_forward || stage_landing);
  assign stage_need_forward = stage_forward;
  assign stage_need_landing = stage_landing;
  assign forward_cut = accept && beat_forward && forward_cut_ok;
  assign landing_cut = accept && landing_cut_ok;
  assign forward_push = accept && forward_push_wanted;
  assign landing_push = accept && landing_push_wanted;

  always_comb begin
    entry = '0;
    entry.address = stage_write_pointer;
    entry.first_index = beat_index;
    entry.length = beat_length;
    entry.slot = beat_slot;
    entry.chunk = beat_chunk;
  end

  assign descriptor = entry;

  // Track the chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_dropped <= 1'b0;
      forward_staged <= 1'b0;
      landing_staged <= 1'b0;
    end else if (beat_advance && !beat_stray) begin
      if (beat_first) begin
        chunk_dropped <= drop_first;
      end
      forward_staged <= !beat_last && stage_forward;
      landing_staged <= !beat_last && stage_landing;
    end
  end

  // Flag the arrival bit due next cycle
  assign arrival_next = beat_valid && beat_last && !beat_bad && !beat_stray && !chunk_dropped;

  // Report arrivals and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_set <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      arrival_set <= accept && beat_last && !beat_bad;
      error_valid <= beat_advance && (beat_stray || (beat_first && drop_first)
                     || (beat_last && !discard && beat_bad));
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= beat_slot;
    arrival_chunk <= beat_chunk;
    error_slot <= beat_stray ? 6'd0 : beat_slot;
    error_chunk <= beat_stray ? 6'd0 : beat_chunk;
    if (beat_stray || !beat_first) begin
      error_code <= ERROR_BAD_CHUNK;
    end else if (beat_code != 3'd0) begin
      error_code <= beat_code;
    end else begin
      error_code <= ERROR_DUPLICATE;
    end
  end

endmodule
