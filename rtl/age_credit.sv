// Step slot table and credit counters
module age_credit #(
  parameter int STEP_SLOTS = 32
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
  input  logic [5:0]                  check_slot,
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

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  logic [STEP_SLOTS-1:0][7:0] counter;
  logic [STEP_SLOTS-1:0]      nonzero;
  logic [STEP_SLOTS-1:0]      open_write;
  logic [STEP_SLOTS-1:0]      slot_clk;

  // Refill lanes, first stage
  logic       own_in_range;
  logic       ring_in_range;
  logic       own_hit;
  logic       ring_hit;
  logic       ring_opening;
  logic       own_hit_q;
  logic [5:0] own_slot_q;
  logic [7:0] own_count_q;
  logic       ring_hit_q;
  logic [5:0] ring_slot_q;
  logic [7:0] ring_count_q;
  logic [5:0] open_slot_q;
  logic [7:0] open_credit_q;

  // Refill lanes, second stage
  logic       same_slot;
  logic [8:0] own_refill;
  logic [8:0] ring_refill;
  logic [8:0] check_refill;
  logic [8:0] open_refill;
  logic [7:0] own_value;
  logic [7:0] ring_value;
  logic [7:0] open_value;
  logic [7:0] take_value;
  logic [5:0] take_slot_q;
  logic [STEP_SLOTS-1:0] own_select;
  logic [STEP_SLOTS-1:0] ring_select;
  logic [STEP_SLOTS-1:0] open_select;
  logic [STEP_SLOTS-1:0] take_select;
  logic [7:0] own_counter;
  logic [7:0] ring_counter;
  logic [7:0] take_counter;

  // Check head-of-line credit
  assign credit_available = |(nonzero & check_select);

  // Match refills to open slots
  // A ring credit in the cycle of an open is compared with the new step, so it is not lost
  // between the old and the new contents of the slot.
  assign own_in_range = 32'(own_slot) < STEP_SLOTS;
  assign ring_in_range = 32'(ring_slot) < STEP_SLOTS;
  assign ring_opening = open_valid && open_slot == ring_slot;
  assign own_hit = own_valid && own_in_range && !(open_valid && open_slot == own_slot)
                   && slot_open[own_slot[SLOT_BITS-1:0]]
                   && slot_step[own_slot[SLOT_BITS-1:0]][3:0] == own_step_low;
  assign ring_hit = ring_valid && ring_in_range
                    && (ring_opening
                        ? open_step[3:0] == ring_step_low
                        : slot_open[ring_slot[SLOT_BITS-1:0]]
                          && slot_step[ring_slot[SLOT_BITS-1:0]][3:0] == ring_step_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_hit_q <= 1'b0;
      ring_hit_q <= 1'b0;
    end else begin
      own_hit_q <= own_hit;
      ring_hit_q <= ring_hit;
    end
  end

  // Register one-hot lane selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_select <= '0;
      ring_select <= '0;
      open_select <= '0;
      take_select <= '0;
    end else begin
      own_select <= own_hit ? STEP_SLOTS'(1) << own_slot : '0;
      ring_select <= ring_hit ? STEP_SLOTS'(1) << ring_slot : '0;
      open_select <= open_valid ? STEP_SLOTS'(1) << open_slot : '0;
      take_select <= take ? check_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    own_slot_q <= own_slot;
    own_count_q <= own_count;
    ring_slot_q <= ring_slot;
    ring_count_q <= ring_count;
    open_slot_q <= open_slot;
    open_credit_q <= open_credit;
    take_slot_q <= check_slot;
  end

  // Add refills per lane
  // Credits from the own lane and the ring for one slot in one cycle are both added, and a take
  // of the same slot gives counter - 1 + refill. The take is applied a cycle after the check,
  // which no check can see, because first beats of chunks are at least two cycles apart.
  assign same_slot = own_hit_q && ring_hit_q && own_slot_q == ring_slot_q;
  assign own_refill = {1'b0, own_count_q} + (same_slot ? {1'b0, ring_count_q} : 9'd0);
  assign ring_refill = {1'b0, ring_count_q} + (same_slot ? {1'b0, own_count_q} : 9'd0);
  assign check_refill = (own_hit_q && own_slot_q == take_slot_q ? {1'b0, own_count_q} : 9'd0)
                        + (ring_hit_q && ring_slot_q == take_slot_q ? {1'b0, ring_count_q} : 9'd0);

  always_comb begin
    own_counter = '0;
    ring_counter = '0;
    take_counter = '0;
    for (int i = 0; i < STEP_SLOTS; i++) begin
      own_counter = own_counter | (own_select[i] ? counter[i] : 8'd0);
      ring_counter = ring_counter | (ring_select[i] ? counter[i] : 8'd0);
      take_counter = take_counter | (take_select[i] ? counter[i] : 8'd0);
    end
  end

  assign own_value = saturate({2'b00, own_counter} + {1'b0, own_refill});
  assign ring_value = saturate({2'b00, ring_counter} + {1'b0, ring_refill});
  assign open_refill = (ring_hit_q && ring_slot_q == open_slot_q) ? {1'b0, ring_count_q} : 9'd0;
  assign open_value = saturate({2'b00, open_credit_q} + {1'b0, open_refill});
  assign take_value = saturate({2'b00, take_counter} + {1'b0, check_refill} - 10'd1);

  for (genvar i = 0; i < STEP_SLOTS; i++) begin : g_slot
    logic [7:0] context_field;
    logic [7:0] step_field;
    logic [6:0] expected_field;
    logic       forward_field;
    logic [5:0] next_slot_field;
    logic       next_forward_field;

    assign open_write[i] = open_valid && open_slot == 6'(i);

    // Gate the slot fields, written only on open
    age_clock_gate u_gate (
      .clk       (clk),
      .enable    (open_write[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      context_field <= open_context;
      step_field <= open_step;
      expected_field <= open_expected;
      forward_field <= open_forward;
      next_slot_field <= open_next_slot;
      next_forward_field <= open_next_forward;
    end

    assign slot_context[i] = context_field;
    assign slot_step[i] = step_field;
    assign slot_expected[i] = expected_field;
    assign slot_forward[i] = forward_field;
    assign slot_next_slot[i] = next_slot_field;
    assign slot_next_forward[i] = next_forward_field;

    // Open and close the slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_open[i] <= 1'b0;
      end else if (open_write[i]) begin
        slot_open[i] <= 1'b1;
      end else if (close[i]) begin
        slot_open[i] <= 1'b0;
      end
    end

    // Update the counter
    // The open's initial credit lands one cycle after the slot opens, together with refills,
    // and wins over a take of the old contents.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 8'd0;
        nonzero[i] <= 1'b0;
      end else if (open_select[i]) begin
        counter[i] <= open_value;
        nonzero[i] <= open_value != 8'd0;
      end else if (take_select[i]) begin
        counter[i] <= take_value;
        nonzero[i] <= take_value != 8'd0;
      end else if (own_select[i]) begin
        counter[i] <= own_value;
        nonzero[i] <= own_value != 8'd0;
      end else if (ring_select[i]) begin
        counter[i] <= ring_value;
        nonzero[i] <= ring_value != 8'd0;
      end
    end
  end

  // Saturate at 255
  function automatic logic [7:0] saturate(input logic [9:0] sum);
    saturate = sum > 10'd255 ? 8'd255 : sum[7:0];
  endfunction

endmodule
