// Sideband ring hop
module age_sideband #(
  parameter int NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] sb_in,
  output logic [39:0] sb_out,
  output logic        take_valid,
  output logic [39:0] take_token,
  input  logic        inject_valid,
  output logic        inject_ready,
  input  logic [39:0] inject_token
);
  import age_pkg::*;

  localparam bit IS_TOP = (NODE == 4);

  // Delay of the top's numbering token
  localparam int NUMBERING_DELAY = 7;

  token_t received;
  token_t incoming;
  token_t passing;
  token_t pending_token;
  token_t numbering_token;
  token_t inserted;
  logic [2:0] node_id;
  logic node_known;
  logic addressed;
  logic take;
  logic slot_free;
  logic pending_valid;
  logic numbering_pending;
  logic [2:0] numbering_wait;
  logic [2:0] holdoff;
  logic insert;
  logic numbering_due;

  // Input register
  // Every node registers sb_in before any decode, so the wire from the previous node has
  // almost a whole cycle and a token takes two cycles per node.
  assign received = token_t'(sb_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming.valid <= 1'b0;
    end else begin
      incoming.valid <= received.valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming.destination <= received.destination;
    incoming.source <= received.source;
    incoming.kind <= received.kind;
    incoming.payload <= received.payload;
  end

  // Learn the node number
  // A channel learns its number from the numbering token, which the top sends once after reset
  // and each channel passes on with the payload one higher, because the four channels are one
  // hardened block without a number of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= IS_TOP ? NODE_TOP : 3'd0;
      node_known <= IS_TOP;
    end else if (!IS_TOP && incoming.valid && incoming.kind == TOKEN_NUMBERING) begin
      node_id <= incoming.payload[2:0];
      node_known <= 1'b1;
    end
  end

  // Decode incoming token
  assign addressed = incoming.valid && node_known && incoming.kind != TOKEN_NUMBERING
                     && incoming.destination == node_id;
  if (IS_TOP) begin : g_top_take
    assign take = addressed || (incoming.valid && (incoming.kind == TOKEN_NUMBERING
                  || incoming.destination > NODE_TOP));
  end else begin : g_channel_take
    assign take = addressed;
  end
  assign slot_free = !incoming.valid || take;

  // Renumber passing numbering token
  always_comb begin
    passing = incoming;
    if (!IS_TOP && incoming.valid && incoming.kind == TOKEN_NUMBERING) begin
      passing.payload = incoming.payload + 31'd1;
    end
  end

  // Present taken and numbering tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= take || (incoming.valid && incoming.kind == TOKEN_NUMBERING);
    end
  end

  always_ff @(posedge clk) begin
    take_token <= incoming;
  end

  // Build the numbering token
  always_comb begin
    numbering_token = '0;
    numbering_token.valid = 1'b1;
    numbering_token.destination = 3'd0;
    numbering_token.source = NODE_TOP;
    numbering_token.kind = TOKEN_NUMBERING;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numbering_pending <= IS_TOP;
      numbering_wait <= 3'(NUMBERING_DELAY);
    end else begin
      if (numbering_wait != 3'd0) begin
        numbering_wait <= numbering_wait - 3'd1;
      end
      if (insert && numbering_due) begin
        numbering_pending <= 1'b0;
      end
    end
  end

  // Hold one token to inject
  assign inject_ready = node_known && !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (inject_valid && inject_ready) begin
      pending_valid <= 1'b1;
    end else if (insert && !numbering_pending) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid && inject_ready) begin
      pending_token <= token_t'(inject_token);
      pending_token.valid <= 1'b1;
      pending_token.source <= node_id;
    end
  end

  // Inject at most once in five cycles
  // With ten ring registers the full slots reaching a node come from the four others at most,
  // at four in any five cycles, so every node still finds an empty slot in five.
  assign numbering_due = numbering_pending && numbering_wait == 3'd0;
  assign insert = slot_free && holdoff == 3'd0
                  && (numbering_due || (pending_valid && !numbering_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (insert) begin
      holdoff <= 3'd4;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // Register the ring
  assign inserted = numbering_pending ? numbering_token : pending_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_out <= '0;
    end else if (insert) begin
      sb_out <= inserted;
    end else if (take) begin
      sb_out <= '0;
    end else begin
      sb_out <= passing;
    end
  end

endmodule
