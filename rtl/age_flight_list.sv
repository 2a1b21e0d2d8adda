// Landing chunks in flight
module age_flight_list #(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       room,

  // New chunk at its first beat
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic [5:0] push_chunk,
  input  logic [1:0] push_length,

  // Bad beat of the newest chunk
  input  logic       mark_bad,

  // Completed landing write
  input  logic       done,
  input  logic       done_error,

  // Landed chunk
  output logic       landed,
  output logic       landed_good,
  output logic       landed_error,
  output logic [5:0] landed_slot,
  output logic [5:0] landed_chunk
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [5:0]            slot_list [DEPTH];
  logic [5:0]            chunk_list [DEPTH];
  logic [1:0]            length_list [DEPTH];
  logic [DEPTH-1:0]      bad_list;
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS-1:0] newest;
  logic [INDEX_BITS-1:0] oldest;
  logic [2:0]            writes_done;
  logic [2:0]            writes_last;
  logic                  error_seen;
  logic                  retire;

  assign newest = INDEX_BITS'(write_pointer - 1'b1);
  assign oldest = read_pointer[INDEX_BITS-1:0];
  assign room = (write_pointer - read_pointer) != (INDEX_BITS+1)'(DEPTH);

  // Count writes of the oldest chunk
  // Write responses of one channel return in order, so every pulse belongs to the oldest chunk.
  assign writes_last = 3'((4'd1 << length_list[oldest]) - 4'd1);
  assign retire = done && writes_done == writes_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      writes_done <= 3'd0;
      error_seen <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 1'b1;
        writes_done <= 3'd0;
        error_seen <= 1'b0;
      end else if (done) begin
        writes_done <= writes_done + 3'd1;
        error_seen <= error_seen || done_error;
      end
    end
  end

  // Gate each entry's clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic       entry_clk;
    logic [5:0] slot_entry;
    logic [5:0] chunk_entry;
    logic [1:0] length_entry;

    age_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_entry <= push_slot;
      chunk_entry <= push_chunk;
      length_entry <= push_length;
    end

    assign slot_list[k] = slot_entry;
    assign chunk_list[k] = chunk_entry;
    assign length_list[k] = length_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_list <= '0;
    end else begin
      if (mark_bad) begin
        bad_list[newest] <= 1'b1;
      end
      if (push) begin
        bad_list[write_pointer[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  // Report the landed chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= retire;
    end
  end

  always_ff @(posedge clk) begin
    landed_good <= !bad_list[oldest];
    landed_error <= error_seen || done_error;
    landed_slot <= slot_list[oldest];
    landed_chunk <= chunk_list[oldest];
  end

endmodule
