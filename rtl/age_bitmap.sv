// Chunk bitmaps and completion detect
module age_bitmap #(
  parameter int STEP_SLOTS = 32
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
  input  logic                        open_forward,
  input  logic [STEP_SLOTS-1:0]       slot_open,
  input  logic [STEP_SLOTS-1:0][6:0]  slot_expected,
  output logic [STEP_SLOTS-1:0]       slot_status,
  output logic [STEP_SLOTS-1:0]       close
);

  logic [2:0]  clear_pending;
  logic [5:0]  clear_row;
  logic [63:0] arrival_data;
  logic [63:0] bypass;
  logic [63:0] bypass_next;
  logic        forwarded_write;
  logic        landed_write;
  logic [63:0] forwarded_data;
  logic [63:0] landed_data;
  logic [6:0]  forwarded_expected;
  logic [6:0]  landed_expected;
  logic        forwarded_check;
  logic        landed_check;
  logic [5:0]  forwarded_check_slot;
  logic [5:0]  landed_check_slot;
  logic [5:0]  forwarded_check_chunk;
  logic [5:0]  landed_check_chunk;
  logic [6:0]  forwarded_check_expected;
  logic [6:0]  landed_check_expected;
  logic        forwarded_covered;
  logic        landed_covered;
  logic        forwarded_match;
  logic        landed_match;
  logic [5:0]  forwarded_match_slot;
  logic [5:0]  landed_match_slot;
  logic [STEP_SLOTS-1:0] all_forwarded;
  logic [STEP_SLOTS-1:0] all_landed;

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

  // Set forwarded bits and read the row
  // The bit is written on the edge that reads the row, so the read returns the row without it
  // and every earlier write, and the chunk's own bit is the only one to merge.
  age_ram_regfile_64x64 u_forwarded (
    .clk           (clk),
    .write_enable  (forwarded_write || clear_pending[1]),
    .write_address (forwarded_write ? forwarded_slot : clear_row),
    .write_data    (forwarded_write ? {64{1'b1}} : 64'd0),
    .write_mask    (forwarded_write ? 64'd1 << forwarded_chunk : {64{1'b1}}),
    .read_enable   (forwarded_write),
    .read_address  (forwarded_slot),
    .read_data     (forwarded_data)
  );

  // Set landed bits and read the row
  age_ram_regfile_64x64 u_landed (
    .clk           (clk),
    .write_enable  (landed_write || clear_pending[2]),
    .write_address (landed_write ? landed_slot : clear_row),
    .write_data    (landed_write ? {64{1'b1}} : 64'd0),
    .write_mask    (landed_write ? 64'd1 << landed_chunk : {64{1'b1}}),
    .read_enable   (landed_write),
    .read_address  (landed_slot),
    .read_data     (landed_data)
  );

  // Look up the expected count beside the read
  // An event in the cycle that opens its slot again is not checked, because the count that it
  // would be checked against is the old one. Its bit still counts for the next event.
  always_comb begin
    forwarded_expected = '0;
    landed_expected = '0;
    for (int i = 0; i < STEP_SLOTS; i++) begin
      if (forwarded_slot == 6'(i)) begin
        forwarded_expected = slot_expected[i];
      end
      if (landed_slot == 6'(i)) begin
        landed_expected = slot_expected[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded_check <= 1'b0;
      landed_check <= 1'b0;
    end else begin
      forwarded_check <= forwarded_write && !(open_commit && open_slot == forwarded_slot);
      landed_check <= landed_write && !(open_commit && open_slot == landed_slot);
    end
  end

  always_ff @(posedge clk) begin
    forwarded_check_slot <= forwarded_slot;
    forwarded_check_chunk <= forwarded_chunk;
    forwarded_check_expected <= forwarded_expected;
    landed_check_slot <= landed_slot;
    landed_check_chunk <= landed_chunk;
    landed_check_expected <= landed_expected;
  end

  // Compare the merged rows with the expected chunks
  // Bits at or above the expected count are ignored. Only an open of an open slot leaves such
  // bits, and they must not keep the slot from closing.
  always_comb begin
    forwarded_covered = 1'b1;
    landed_covered = 1'b1;
    for (int k = 0; k < 64; k++) begin
      if (7'(k) < forwarded_check_expected && !forwarded_data[k]
          && forwarded_check_chunk != 6'(k)) begin
        forwarded_covered = 1'b0;
      end
      if (7'(k) < landed_check_expected && !landed_data[k] && landed_check_chunk != 6'(k)) begin
        landed_covered = 1'b0;
      end
    end
  end

  // Register the result before it fans out to the slots
  // A result checked against the old count is dropped when the slot opens again meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded_match <= 1'b0;
      landed_match <= 1'b0;
    end else begin
      forwarded_match <= forwarded_check && forwarded_covered
                         && !(open_commit && open_slot == forwarded_check_slot);
      landed_match <= landed_check && landed_covered
                      && !(open_commit && open_slot == landed_check_slot);
    end
  end

  always_ff @(posedge clk) begin
    forwarded_match_slot <= forwarded_check_slot;
    landed_match_slot <= landed_check_slot;
  end

  // Hold each slot's flags and status
  for (genvar i = 0; i < STEP_SLOTS; i++) begin : g_slot
    logic reset_slot;

    assign reset_slot = open_commit && open_slot == 6'(i);

    always_ff @(posedge clk) begin
      if (reset_slot) begin
        all_landed[i] <= 1'b0;
        all_forwarded[i] <= !open_forward;
      end else begin
        if (landed_match && landed_match_slot == 6'(i)) begin
          all_landed[i] <= 1'b1;
        end
        if (forwarded_match && forwarded_match_slot == 6'(i)) begin
          all_forwarded[i] <= 1'b1;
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

    assign close[i] = slot_open[i] && !reset_slot && all_landed[i] && all_forwarded[i];
  end

endmodule
