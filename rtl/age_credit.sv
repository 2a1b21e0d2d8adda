// Step slot table and credit counters
module age_credit #(
  parameter int STEP_SLOTS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Slot open
  input  logic                        open_valid,
  input  logic [5:0]                  open_slot,
  input  logic [7:0]                  open_context,
  input  logic [7:0]                  open_step,
  input  logic [6:0]                  open_expected,
  input  logic                        open_forward,
  input  logic [7:0]                  open_credit,
  input  logic [5:0]                  open_next_slot,
  input  logic                        open_next_forward,

  // Slot close
  input  logic [STEP_SLOTS-1:0]       close,

  // Credit from the own control lane
  input  logic                        own_valid,
  input  logic [5:0]                  own_slot,
  input  logic [3:0]                  own_step_low,
  input  logic [7:0]                  own_count,

  // Credit from the ring
  input  logic                        ring_valid,
  input  logic [5:0]                  ring_slot,
  input  logic [3:0]                  ring_step_low,
  input  logic [7:0]                  ring_count,

  // Head-of-line check
  input  logic [STEP_SLOTS-1:0]       check_select,
  input  logic                        take,
  output logic                        credit_available,

  // Slot table
  output logic [STEP_SLOTS-1:0]       slot_open,
  output logic [STEP_SLOTS-1:0][7:0]  slot_context,
  output logic [STEP_SLOTS-1:0][7:0]  slot_step,
  output logic [STEP_SLOTS-1:0][6:0]  slot_expected,
  output logic [STEP_SLOTS-1:0]       slot_forward,
  output logic [STEP_SLOTS-1:0][5:0]  slot_next_slot,
  output logic [STEP_SLOTS-1:0]       slot_next_forward
);

  logic [STEP_SLOTS-1:0][7:0] counter;
  logic [STEP_SLOTS-1:0]      nonzero;
  logic [STEP_SLOTS-1:0]      open_write;
  logic [STEP_SLOTS-1:0]      slot_clk;

  // Head-of-line check
  assign credit_available = |(nonzero & check_select);

  for (genvar i = 0; i < STEP_SLOTS; i++) begin : g_slot
    logic       own_hit;
    logic       ring_hit;
    logic [8:0] refill;
    logic [7:0] base;
    logic [9:0] sum_keep;
    logic [9:0] sum_take;
    logic [7:0] next_keep;
    logic [7:0] next_take;
    logic       take_here;

    assign open_write[i] = open_valid && open_slot == 6'(i);

    // Slot fields, written only when the slot opens
    age_clock_gate u_gate (
      .clk       (clk),
      .enable    (open_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    logic [7:0] context_field;
    logic [7:0] step_field;
    logic [6:0] expected_field;
    logic       forward_field;
    logic [5:0] next_slot_field;
    logic       next_forward_field;

    always_ff @(posedge slot_clk[i]) begin
      if (!rst_n) begin
        context_field <= '0;
        step_field <= '0;
        expected_field <= '0;
        forward_field <= 1'b0;
        next_slot_field <= '0;
        next_forward_field <= 1'b0;
      end else begin
        context_field <= open_context;
        step_field <= open_step;
        expected_field <= open_expected;
        forward_field <= open_forward;
        next_slot_field <= open_next_slot;
        next_forward_field <= open_next_forward;
      end
    end

    assign slot_context[i] = context_field;
    assign slot_step[i] = step_field;
    assign slot_expected[i] = expected_field;
    assign slot_forward[i] = forward_field;
    assign slot_next_slot[i] = next_slot_field;
    assign slot_next_forward[i] = next_forward_field;

    // Open and close
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_open[i] <= 1'b0;
      end else if (open_write[i]) begin
        slot_open[i] <= 1'b1;
      end else if (close[i]) begin
        slot_open[i] <= 1'b0;
      end
    end

    // Refills that match the slot's step
    // A ring credit in the cycle of an open is compared with the new step, so it is not lost
    // between the old and the new contents of the slot.
    assign own_hit = own_valid && own_slot == 6'(i) && slot_open[i] && !open_write[i]
                     && slot_step[i][3:0] == own_step_low;
    assign ring_hit = ring_valid && ring_slot == 6'(i)
                      && (open_write[i] ? open_step[3:0] == ring_step_low
                                        : slot_open[i] && slot_step[i][3:0] == ring_step_low);
    assign refill = (own_hit ? {1'b0, own_count} : 9'd0) + (ring_hit ? {1'b0, ring_count} : 9'd0);
    assign base = open_write[i] ? open_credit : counter[i];

    // Sum with and without this cycle's take
    // The take comes late in the cycle, so both sums are formed early and the take only selects.
    assign sum_keep = {2'b00, base} + {1'b0, refill};
    assign sum_take = sum_keep - 10'd1;
    assign next_keep = sum_keep > 10'd255 ? 8'd255 : sum_keep[7:0];
    assign next_take = sum_take > 10'd255 ? 8'd255 : sum_take[7:0];
    assign take_here = take && check_select[i] && !open_write[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 8'd0;
        nonzero[i] <= 1'b0;
      end else if (take_here) begin
        counter[i] <= next_take;
        nonzero[i] <= next_take != 8'd0;
      end else begin
        counter[i] <= next_keep;
        nonzero[i] <= next_keep != 8'd0;
      end
    end
  end

endmodule
