// Landing write port

module age_port (
  input  logic              clk,
  input  logic              reset_n,

  // Pair requests for the next cycle, and this cycle's grants
  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0][47:0]  address_sum,
  input  logic [3:0][47:0]  address_carry,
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
  logic         address_ready;
  logic         data_ready;
  logic         push;
  logic [1:0]   winner;
  logic [47:0]  picked_sum;
  logic [47:0]  picked_carry;
  logic         stage_valid;
  logic [1:0]   stage_id;
  logic [47:0]  stage_sum;
  logic [47:0]  stage_carry;
  logic [511:0] picked_data;
  logic [63:0]  picked_strobe;

  // Fixed burst fields
  assign awlen = 8'd0;
  assign awsize = 3'd6;
  assign awburst = 2'd1;
  assign wlast = 1'b1;

  // Round robin a cycle ahead, channels after the last pick first
  // A pick is a grant only if both skids can take the pair in its cycle, else the channel asks again.
  assign masked = request & after_last;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (masked != 4'd0) begin
        pick[c] = masked[c] && (masked & ((4'd1 << c) - 4'd1)) == 4'd0;
      end else begin
        pick[c] = request[c] && (request & ((4'd1 << c) - 4'd1)) == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= 4'd0;
      after_last <= 4'b1111;
    end else begin
      granted <= pick;
      if (request != 4'd0) begin
        after_last <= {pick[2] || pick[1] || pick[0], pick[1] || pick[0], pick[0], 1'b0};
      end
    end
  end

  assign push = granted != 4'd0 && data_ready && (!stage_valid || address_ready);
  assign grant = push ? granted : 4'd0;
  assign winner = {granted[3] || granted[2], granted[3] || granted[1]};

  // Select the granted pair
  always_comb begin
    picked_sum = '0;
    picked_carry = '0;
    picked_data = '0;
    picked_strobe = '0;
    for (int c = 0; c < 4; c++) begin
      picked_sum = picked_sum | (address_sum[c] & {48{granted[c]}});
      picked_carry = picked_carry | (address_carry[c] & {48{granted[c]}});
      picked_data = picked_data | (data[c] & {512{granted[c]}});
      picked_strobe = picked_strobe | (strobe[c] & {64{granted[c]}});
    end
  end

  // Address stage
  // The address is summed a cycle after the data leaves, so AW follows its W by a cycle or more.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (push) begin
      stage_valid <= 1'b1;
    end else if (address_ready) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stage_id <= winner;
      stage_sum <= picked_sum;
      stage_carry <= picked_carry;
    end
  end

  // Address and data skids
  age_skid #(.WIDTH(50)) u_address (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (stage_valid),
    .in_ready  (address_ready),
    .in_data   ({stage_id, stage_sum + stage_carry}),
    .out_valid (awvalid),
    .out_ready (awready),
    .out_data  ({awid, awaddr})
  );

  age_skid #(.WIDTH(576)) u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (push),
    .in_ready  (data_ready),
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
