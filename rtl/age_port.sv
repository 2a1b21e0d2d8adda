// Landing write port

module age_port (
  input  logic              clk,
  input  logic              reset_n,

  // Pair requests for the next cycle, and this cycle's grants
  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0][41:0]  address_base,
  input  logic [3:0][4:0]   address_shift,
  input  logic [3:0][7:0]   address_step,
  input  logic [3:0][8:0]   address_offset,
  input  logic [3:0][511:0] data,
  input  logic [3:0][63:0]  strobe,

  // AXI4 write channels
  output logic              awvalid,
  input  logic              awready,
  output logic [47:0]       awaddr,
  output logic [1:0]        awid,
  output logic [7:0]        awlen,
  output logic [2:0]        awsize,
  output logic [1:0]        awburst,
  output logic              wvalid,
  input  logic              wready,
  output logic [511:0]      wdata,
  output logic [63:0]       wstrb,
  output logic              wlast,
  input  logic              bvalid,
  output logic              bready,
  input  logic [1:0]        bid,
  input  logic [1:0]        bresp,

  // Registered write response
  output logic              response_valid,
  output logic [1:0]        response_channel,
  output logic              response_error
);

  logic [3:0]   after_last;
  logic [3:0]   masked;
  logic [3:0]   pick;
  logic [3:0]   granted;
  logic         address_next_ready;
  logic         data_next_ready;
  logic         room;
  logic         push;
  logic [1:0]   winner;
  logic [41:0]  picked_base;
  logic [4:0]   picked_shift;
  logic [7:0]   picked_step;
  logic [8:0]   picked_offset;
  logic [4:0]   address_advance;
  logic         entry_valid;
  logic [1:0]   entry_id;
  logic [41:0]  entry_base;
  logic [4:0]   entry_shift;
  logic [7:0]   entry_step;
  logic [8:0]   entry_offset;
  logic         shift_valid;
  logic [1:0]   shift_id;
  logic [41:0]  shift_base;
  logic [41:0]  shift_units;
  logic [41:0]  shift_offset;
  logic         save_valid;
  logic [1:0]   save_id;
  logic [41:0]  save_sum;
  logic [41:0]  save_carry;
  logic         low_valid;
  logic [1:0]   low_id;
  logic [20:0]  low_units;
  logic         low_carry;
  logic [20:0]  low_high_sum;
  logic [20:0]  low_high_carry;
  logic         sum_valid;
  logic [1:0]   sum_id;
  logic [41:0]  sum_units;
  logic [511:0] picked_data;
  logic [63:0]  picked_strobe;

  // Fixed burst fields
  assign awlen = 8'd0;
  assign awsize = 3'd6;
  assign awburst = 2'd1;
  assign wlast = 1'b1;

  // Round robin a cycle ahead, channels after the last pick first
  // A channel is picked only when both skids will have room in the next cycle, so every pick is
  // a grant and the lanes see their grant straight from a register.
  assign masked = request & after_last;
  assign room = data_next_ready && address_next_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (masked != 4'd0) begin
        pick[c] = room && masked[c] && (masked & ((4'd1 << c) - 4'd1)) == 4'd0;
      end else begin
        pick[c] = room && request[c] && (request & ((4'd1 << c) - 4'd1)) == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= 4'd0;
      after_last <= 4'b1111;
    end else begin
      granted <= pick;
      if (request != 4'd0 && room) begin
        after_last <= {pick[2] || pick[1] || pick[0], pick[1] || pick[0], pick[0], 1'b0};
      end
    end
  end

  assign push = granted != 4'd0;
  assign grant = granted;
  assign winner = {granted[3] || granted[2], granted[3] || granted[1]};

  // Select the granted pair
  always_comb begin
    picked_base = '0;
    picked_shift = '0;
    picked_step = '0;
    picked_offset = '0;
    picked_data = '0;
    picked_strobe = '0;
    for (int c = 0; c < 4; c++) begin
      picked_base = picked_base | (address_base[c] & {42{granted[c]}});
      picked_shift = picked_shift | (address_shift[c] & {5{granted[c]}});
      picked_step = picked_step | (address_step[c] & {8{granted[c]}});
      picked_offset = picked_offset | (address_offset[c] & {9{granted[c]}});
      picked_data = picked_data | (data[c] & {512{granted[c]}});
      picked_strobe = picked_strobe | (strobe[c] & {64{granted[c]}});
    end
  end

  // Sum of two half words and a carry by a parallel prefix, five levels of carry logic
  function automatic logic [21:0] prefix_add(logic [20:0] left, logic [20:0] right, logic carry);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic [20:0] half_sum;
    half_sum = left ^ right;
    generate_bits = {left & right, carry};
    propagate_bits = {left ^ right, 1'b0};
    for (int span = 1; span < 22; span = span * 2) begin
      for (int i = 21; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return {generate_bits[21], half_sum ^ generate_bits[20:0]};
  endfunction

  // Address pipeline, in 64-byte units
  // Five stages stand between the grant and the address skid, so AW follows its W by five
  // cycles or more. The stages move together, and only while the skid can take a word.
  // Copies of the skid's ready drive the stage enables, one for each stage.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_advance <= '1;
    end else begin
      address_advance <= {5{address_next_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      shift_valid <= 1'b0;
      save_valid <= 1'b0;
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (address_advance[0]) begin
      entry_valid <= push;
      shift_valid <= entry_valid;
      save_valid <= shift_valid;
      low_valid <= save_valid;
      sum_valid <= low_valid;
    end
  end

  // Entry fields of the granted pair
  always_ff @(posedge clk) begin
    if (push) begin
      entry_id <= winner;
      entry_base <= picked_base;
      entry_shift <= picked_shift;
      entry_step <= picked_step;
      entry_offset <= picked_offset;
    end
  end

  // Shift the step
  // The low six bits of the shifted step are cut, so a step_shift below 6 still gives an
  // aligned address.
  always_ff @(posedge clk) begin
    if (address_advance[1]) begin
      shift_id <= entry_id;
      shift_base <= entry_base;
      shift_units <= (42'(entry_step) << entry_shift) >> 6;
      shift_offset <= 42'(entry_offset);
    end
  end

  // Save base, step and offset as sum and carry
  always_ff @(posedge clk) begin
    if (address_advance[2]) begin
      save_id <= shift_id;
      save_sum <= shift_base ^ shift_units ^ shift_offset;
      save_carry <= ((shift_base & shift_units) | (shift_base & shift_offset)
                    | (shift_units & shift_offset)) << 1;
    end
  end

  // Add the low half, keep its carry
  always_ff @(posedge clk) begin
    if (address_advance[3]) begin
      low_id <= save_id;
      {low_carry, low_units} <= prefix_add(save_sum[20:0], save_carry[20:0], 1'b0);
      low_high_sum <= save_sum[41:21];
      low_high_carry <= save_carry[41:21];
    end
  end

  // Add the high half with the carry
  always_ff @(posedge clk) begin
    if (address_advance[4]) begin
      sum_id <= low_id;
      sum_units[20:0] <= low_units;
      sum_units[41:21] <= 21'(prefix_add(low_high_sum, low_high_carry, low_carry));
    end
  end

  // Address and data skids
  age_skid #(.WIDTH(50)) u_address (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (sum_valid),
    .in_ready  (),
    .next_ready (address_next_ready),
    .in_data   ({sum_id, sum_units, 6'd0}),
    .out_valid (awvalid),
    .out_ready (awready),
    .out_data  ({awid, awaddr})
  );

  age_skid #(.WIDTH(576)) u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (push),
    .in_ready  (),
    .next_ready (data_next_ready),
    .in_data   ({picked_strobe, picked_data}),
    .out_valid (wvalid),
    .out_ready (wready),
    .out_data  ({wstrb, wdata})
  );

  // Write responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bready <= 1'b1;
      response_valid <= bvalid && bready;
    end
  end

  always_ff @(posedge clk) begin
    response_channel <= bid;
    response_error <= bresp != 2'd0;
  end

endmodule
