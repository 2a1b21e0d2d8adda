// Skid buffer

module age_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  output logic             next_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             accept;

  // Ready from a register only, and as it will be in the next cycle
  assign in_ready = !spare_valid;
  assign next_ready = out_free || (!spare_valid && !in_valid);
  assign accept = in_valid && !spare_valid;
  assign out_free = !out_valid || out_ready;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // Data, the spare loads while empty to keep out_ready off its enable
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
