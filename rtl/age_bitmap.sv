// Chunk bitmaps, counts and completion detect
module age_bitmap #(
  parameter int STEP_SLOTS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Duplicate check
  input  logic                        arrival_read_enable,
  input  logic [5:0]                  arrival_read_slot,
  output logic [63:0]                 arrival_row,

  // Arrival of a good chunk, next cycle and this cycle
  input  logic                        arrival_next,
  input  logic [5:0]                  arrival_next_slot,
  input  logic [5:0]                  arrival_next_chunk,
  input  logic                        arrival_set,
  input  logic [5:0]                  arrival_slot,
  input  logic [5:0]                  arrival_chunk,

  // Forwarded and landed chunks
  input  logic                        forwarded,
  input  logic [5:0]                  forwarded_slot,
  input  logic [5:0]                  forwarded_chunk,
  input  logic                        landed,
  input  logic                        landed_good,
  input  logic                        landed_error,
  input  logic [5:0]                  landed_slot,
  input  logic [5:0]                  landed_chunk,

  // Row clear before a slot opens
  input  logic                        clear_start,
  input  logic [5:0]                  clear_slot,
  output logic                        clear_busy,

  // Slot state
  input  logic                        open_commit,
  input  logic [5:0]                  open_slot,
  input  logic [6:0]                  open_expected,
  input  logic                        open_forward,
  input  logic [STEP_SLOTS-1:0]       slot_open,
  output logic [STEP_SLOTS-1:0]       slot_status,
  output logic [STEP_SLOTS-1:0]       close
);

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  logic [2:0]  clear_pending;
  logic [5:0]  clear_row;
  logic [63:0] arrival_data;
  logic [63:0] bypass;
  logic [63:0] bypass_next;
  logic        forwarded_write;
  logic        landed_write;

  // Merge pending arrival writes into the row
  // A chunk's arrival bit is written after its last beat, so a start beat read in that window
  // would miss it. The pending and the current write are merged into the row here.
  always_comb begin
    bypass_next = '0;
    if (arrival_next && arrival_next_slot == arrival_read_slot) begin
      bypass_next[arrival_next_chunk] = 1'b1;
    end
    if (arrival_set && arrival_slot == arrival_read_slot) begin
      bypass_next[arrival_chunk] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_read_enable) begin
      bypass <= bypass_next;
    end
  end

  assign arrival_row = arrival_data | bypass;

  // Clear rows on idle write ports
  assign forwarded_write = forwarded;
  assign landed_write = landed && landed_good;
  assign clear_busy = clear_pending != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 3'd0;
    end else if (clear_start) begin
      clear_pending <= 3'b111;
    end else begin
      if (!arrival_set) begin
        clear_pending[0] <= 1'b0;
      end
      if (!forwarded_write) begin
        clear_pending[1] <= 1'b0;
      end
      if (!landed_write) begin
        clear_pending[2] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= clear_slot;
    end
  end

  // Set arrival bits
  age_ram_regfile_64x64 u_arrival (
    .clk           (clk),
    .write_enable  (arrival_set || clear_pending[0]),
    .write_address (arrival_set ? arrival_slot : clear_row),
    .write_data    (arrival_set ? {64{1'b1}} : 64'd0),
    .write_mask    (arrival_set ? 64'd1 << arrival_chunk : {64{1'b1}}),
    .read_enable   (arrival_read_enable),
    .read_address  (arrival_read_slot),
    .read_data     (arrival_data)
  );

  // Set forwarded bits
  age_ram_regfile_64x64 u_forwarded (
    .clk           (clk),
    .write_enable  (forwarded_write || clear_pending[1]),
    .write_address (forwarded_write ? forwarded_slot : clear_row),
    .write_data    (forwarded_write ? {64{1'b1}} : 64'd0),
    .write_mask    (forwarded_write ? 64'd1 << forwarded_chunk : {64{1'b1}}),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .read_data     ()
  );

  // Set landed bits
  age_ram_regfile_64x64 u_landed (
    .clk           (clk),
    .write_enable  (landed_write || clear_pending[2]),
    .write_address (landed_write ? landed_slot : clear_row),
    .write_data    (landed_write ? {64{1'b1}} : 64'd0),
    .write_mask    (landed_write ? 64'd1 << landed_chunk : {64{1'b1}}),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .read_data     ()
  );

  // Count chunks still to land and forward
  // Each slot counts down from its expected count, so the close test is a zero test per slot
  // and the decrement is formed once for the one event of each kind in a cycle.
  logic [STEP_SLOTS-1:0][6:0] landed_remaining;
  logic [STEP_SLOTS-1:0][6:0] forwarded_remaining;
  logic [STEP_SLOTS-1:0]      landed_select;
  logic [STEP_SLOTS-1:0]      forwarded_select;
  logic [6:0]                 landed_value;
  logic [6:0]                 forwarded_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_select <= '0;
      forwarded_select <= '0;
    end else begin
      landed_select <= landed && landed_good ? STEP_SLOTS'(1) << landed_slot : '0;
      forwarded_select <= forwarded ? STEP_SLOTS'(1) << forwarded_slot : '0;
    end
  end

  always_comb begin
    landed_value = '0;
    forwarded_value = '0;
    for (int i = 0; i < STEP_SLOTS; i++) begin
      landed_value = landed_value | (landed_select[i] ? landed_remaining[i] : 7'd0);
      forwarded_value = forwarded_value | (forwarded_select[i] ? forwarded_remaining[i] : 7'd0);
    end
  end

  for (genvar i = 0; i < STEP_SLOTS; i++) begin : g_slot
    logic reset_slot;

    assign reset_slot = open_commit && open_slot == 6'(i);

    always_ff @(posedge clk) begin
      if (reset_slot) begin
        landed_remaining[i] <= open_expected;
        forwarded_remaining[i] <= open_forward ? open_expected : 7'd0;
      end else begin
        if (landed_select[i] && landed_value != 7'd0) begin
          landed_remaining[i] <= landed_value - 7'd1;
        end
        if (forwarded_select[i] && forwarded_value != 7'd0) begin
          forwarded_remaining[i] <= forwarded_value - 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || reset_slot) begin
        slot_status[i] <= 1'b0;
      end else if (landed && landed_error && landed_slot == 6'(i)) begin
        slot_status[i] <= 1'b1;
      end
    end

    assign close[i] = slot_open[i] && !reset_slot && landed_remaining[i] == 7'd0
                      && forwarded_remaining[i] == 7'd0;
  end

endmodule
