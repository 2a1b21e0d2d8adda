// Output register with skid entries
module age_output_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room_for_one,
  output logic             room_for_two,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid [2];
  logic [1:0]       skid_count;
  logic             skid_head;
  logic             skid_tail;
  logic             main_load;
  logic             skid_pop;
  logic             skid_push;

  // Load the port register when empty or sent
  assign main_load = !out_valid || out_ready;
  assign skid_pop = main_load && skid_count != 2'd0;
  assign skid_push = push && !(main_load && skid_count == 2'd0);
  assign room_for_one = !(out_valid && skid_count == 2'd2);
  assign room_for_two = skid_count == 2'd0 || (skid_count == 2'd1 && !out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_count != 2'd0 || push;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_count != 2'd0 || push)) begin
      out_data <= skid_count != 2'd0 ? skid[skid_head] : push_data;
    end
  end

  // Gate each skid entry, filled only on a stall
  // The gate of the free tail entry opens whenever a push could not go to the port register,
  // pushed or not, to keep the fork's late decision off the gate's enable.
  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    age_clock_gate u_gate (
      .clk       (clk),
      .enable    (!(main_load && skid_count == 2'd0) && skid_count != 2'd2 && skid_tail == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign skid[k] = entry;
  end

endmodule
