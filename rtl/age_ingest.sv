// Receive ingest and header decode
module age_ingest #(
  parameter int STEP_SLOTS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Transport receive
  input  logic                        rx_valid,
  output logic                        rx_ready,
  input  logic [255:0]                rx_data,
  input  logic [31:0]                 rx_hdr,

  // Slot table
  input  logic [STEP_SLOTS-1:0]       slot_open,
  input  logic [STEP_SLOTS-1:0][6:0]  slot_expected,
  input  logic [STEP_SLOTS-1:0]       slot_forward,

  // Arrival bitmap read
  output logic                        arrival_read_enable,
  output logic [5:0]                  arrival_read_slot,

  // Decoded beat
  output logic                        beat_valid,
  output logic                        beat_fresh,
  output logic [255:0]                beat_data,
  output logic                        beat_first,
  output logic                        beat_last,
  output logic [3:0]                  beat_index,
  output logic                        beat_bad,
  output logic                        beat_stray,
  output logic [1:0]                  beat_length,
  output logic [5:0]                  beat_slot,
  output logic [STEP_SLOTS-1:0]       beat_select,
  output logic [5:0]                  beat_chunk,
  output logic                        beat_forward,
  output logic [2:0]                  beat_code,
  input  logic                        beat_advance
);
  import age_pkg::*;

  logic           head_valid;
  logic [255:0]   head_data;
  logic [31:0]    head_hdr;
  logic [STEP_SLOTS-1:0] head_select;
  logic [STEP_SLOTS-1:0] rx_select;
  logic           head_pop;
  logic           decode_load;
  logic           in_chunk;
  logic [3:0]     remaining;
  logic [3:0]     next_index;
  logic           chunk_bad;
  logic           start;
  logic           filler;
  logic           stray;
  logic [3:0]     beats_minus_one;
  first_header_t  header;
  logic [5:0]     slot;
  logic           in_range;
  logic           open;
  logic [6:0]     expected;
  logic           forward;
  logic [2:0]     code;

  // Buffer rx and decode its slot
  assign rx_select = STEP_SLOTS'(1) << rx_hdr[28:23];

  age_skid_buffer #(
    .WIDTH (256 + 32 + STEP_SLOTS)
  ) u_receive (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (rx_valid),
    .in_ready  (rx_ready),
    .in_data   ({rx_data, rx_hdr, rx_select}),
    .out_valid (head_valid),
    .out_data  ({head_data, head_hdr, head_select}),
    .out_pop   (head_pop)
  );

  // Track chunk framing
  // A start beat that arrives before the chunk in progress is complete stays here while filler
  // beats complete that chunk.
  assign header = first_header_t'(head_hdr);
  assign start = header.start;
  assign filler = start && in_chunk;
  assign stray = !start && !in_chunk;
  assign decode_load = head_valid && (!beat_valid || beat_advance);
  assign head_pop = decode_load && !filler;
  assign beats_minus_one = 4'((5'd2 << header.length) - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_chunk <= 1'b0;
      remaining <= 4'd0;
      next_index <= 4'd0;
      chunk_bad <= 1'b0;
    end else if (decode_load && !stray) begin
      if (start && !in_chunk) begin
        in_chunk <= 1'b1;
        remaining <= beats_minus_one;
        next_index <= 4'd1;
        chunk_bad <= 1'b0;
      end else begin
        in_chunk <= remaining != 4'd1;
        remaining <= remaining - 4'd1;
        next_index <= next_index + 4'd1;
        chunk_bad <= chunk_bad || filler || head_hdr[30];
      end
    end
  end

  // Check the header
  assign slot = header.slot;
  assign in_range = 32'(slot) < STEP_SLOTS;
  assign open = |(head_select & slot_open);
  assign forward = |(head_select & slot_forward);

  always_comb begin
    expected = '0;
    for (int i = 0; i < STEP_SLOTS; i++) begin
      expected = expected | (head_select[i] ? slot_expected[i] : 7'd0);
    end
  end

  always_comb begin
    if (!in_range) begin
      code = ERROR_HEADER;
    end else if (!open) begin
      code = ERROR_CLOSED;
    end else if ({1'b0, header.chunk} >= expected || header.forward != forward) begin
      code = ERROR_HEADER;
    end else begin
      code = 3'd0;
    end
  end

  // Read the arrival row
  assign arrival_read_enable = head_valid && start && !in_chunk;
  assign arrival_read_slot = slot;

  // Load the decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_fresh <= 1'b0;
    end else begin
      if (decode_load) begin
        beat_valid <= 1'b1;
      end else if (beat_advance) begin
        beat_valid <= 1'b0;
      end
      beat_fresh <= decode_load;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      beat_data <= head_data;
      beat_first <= start && !in_chunk;
      beat_stray <= stray;
      if (start && !in_chunk) begin
        beat_index <= 4'd0;
        beat_last <= 1'b0;
        beat_bad <= 1'b0;
        beat_length <= header.length;
        beat_slot <= slot;
        beat_select <= head_select;
        beat_chunk <= header.chunk;
        beat_forward <= header.forward;
        beat_code <= code;
      end else begin
        beat_index <= next_index;
        beat_last <= remaining == 4'd1;
        beat_bad <= chunk_bad || filler || head_hdr[30];
      end
    end
  end

endmodule
