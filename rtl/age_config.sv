// Configuration decoder

module age_config (
  input  logic        clk,
  input  logic        reset_n,

  // Tokens taken off the ring
  input  logic        take_valid,
  input  logic [39:0] take_token,

  // Context table write
  output logic        context_write_valid,
  output logic [7:0]  context_write_index,
  output logic [63:0] context_write_data,

  // Port map write
  output logic        map_write_valid,
  output logic [3:0]  map_write_data
);

  import age_pkg::*;

  localparam logic [2:0] OP_CONTEXT = 3'd1;
  localparam logic [2:0] OP_PORT_MAP = 3'd2;

  token_t           taken;
  config_payload_t  taken_part;
  logic             token_valid;
  logic [1:0]       token_source;
  logic [1:0]       token_part;
  logic [28:0]      token_bits;
  logic [3:0][1:0]  expected_part;
  logic [3:0][28:0] first_part;
  logic [3:0][28:0] second_part;
  logic             execute;
  logic [74:0]      write_bits;

  // Register configuration tokens from a channel
  assign taken = token_t'(take_token);
  assign taken_part = config_payload_t'(taken.payload);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= take_valid && taken.valid && taken.destination == NODE_TOP
                     && taken.source < NODE_TOP && taken.kind == TOKEN_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    token_source <= taken.source[1:0];
    token_part <= taken_part.part;
    token_bits <= taken_part.data;
  end

  // Assemble per source
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        expected_part[s] <= 2'd0;
      end else if (token_valid && token_source == 2'(s)) begin
        if (token_part == 2'd0) begin
          expected_part[s] <= 2'd1;
        end else if (token_part == 2'd1 && expected_part[s] == 2'd1) begin
          expected_part[s] <= 2'd2;
        end else begin
          expected_part[s] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (token_valid && token_source == 2'(s) && token_part == 2'd0) begin
        first_part[s] <= token_bits;
      end
      if (token_valid && token_source == 2'(s) && token_part == 2'd1) begin
        second_part[s] <= token_bits;
      end
    end
  end

  // Execute on part 2
  assign execute = token_valid && token_part == 2'd2 && expected_part[token_source] == 2'd2;
  assign write_bits = {first_part[token_source], second_part[token_source], token_bits[28:12]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_write_valid <= 1'b0;
      map_write_valid <= 1'b0;
    end else begin
      context_write_valid <= execute && write_bits[74:72] == OP_CONTEXT;
      map_write_valid <= execute && write_bits[74:72] == OP_PORT_MAP;
    end
  end

  always_ff @(posedge clk) begin
    context_write_index <= write_bits[71:64];
    context_write_data <= write_bits[63:0];
    map_write_data <= write_bits[3:0];
  end

endmodule
