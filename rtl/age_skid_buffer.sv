// Input register with skid entry
module age_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             accept;
  logic             hold_clk;
  logic             out_free;

  // Ready comes from a register, so a beat sent after ready falls lands in the skid entry
  assign accept = in_valid && in_ready;
  assign out_free = !out_valid || out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= hold_valid || accept;
        hold_valid <= 1'b0;
        in_ready <= enable;
      end else begin
        hold_valid <= hold_valid || accept;
        in_ready <= enable && !(hold_valid || accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (hold_valid || accept)) begin
      out_data <= hold_valid ? hold_data : in_data;
    end
  end

  // Fill the skid entry only on a stall
  // The gate opens whenever a transfer meets an occupied register, popped or not, to keep the
  // pop logic off the gate's enable.
  age_clock_gate u_gate (
    .clk       (clk),
    .enable    (accept && out_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

endmodule
