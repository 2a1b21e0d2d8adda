// Reset pipeline

module age_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_reset_n,
  output logic [3:0] partition_reset_n
);

  logic first_stage_n;

  // First stage
  always_ff @(posedge clk) begin
    first_stage_n <= rst_n;
  end

  // Second stage, one copy for the top and one per partition
  always_ff @(posedge clk) begin
    top_reset_n <= first_stage_n;
    partition_reset_n <= {4{first_stage_n}};
  end

endmodule
