// Landing write port

module age_port (
  input  logic              clk,
  input  logic              reset_n,

  // Pair requests of the channels mapped to this port
  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0][47:0]  address,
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

  logic [1:0] last_grant;
  logic [1:0] winner;
  logic       found;
  logic       address_ready;
  logic       data_ready;
  logic       push;

  // Fixed burst fields
  assign awlen = 8'd0;
  assign awsize = 3'd6;
  assign awburst = 2'd1;
  assign wlast = 1'b1;

  // Round robin from the channel after the last grant
  always_comb begin
    winner = last_grant;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[2'(last_grant + 2'(step))]) begin
        winner = 2'(last_grant + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign push = found && address_ready && data_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant[c] = push && winner == 2'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= 2'd3;
    end else if (push) begin
      last_grant <= winner;
    end
  end

  // Address and data skids
  age_skid #(.WIDTH(50)) u_address (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (push),
    .in_ready  (address_ready),
    .in_data   ({winner, address[winner]}),
    .out_valid (awvalid),
    .out_ready (awready),
    .out_data  ({awid, awaddr})
  );

  age_skid #(.WIDTH(576)) u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (push),
    .in_ready  (data_ready),
    .in_data   ({strobe[winner], data[winner]}),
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
