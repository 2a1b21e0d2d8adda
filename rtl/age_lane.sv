// Landing lane of one channel

module age_lane #(
  parameter logic PORT_AT_RESET = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,

  // Partition landing stream
  input  logic         lnd_valid,
  output logic         lnd_ready,
  input  logic [255:0] lnd_data,
  input  logic [25:0]  lnd_tag,
  input  logic         lnd_bad,

  // Context lookup
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  output logic         read_request,
  output logic         read_urgent,
  output logic [7:0]   read_context,
  output logic [7:0]   read_step,
  input  logic         read_grant,
  input  logic [41:0]  entry_base,
  input  logic [4:0]   entry_shift,
  input  logic [7:0]   entry_step,

  // Landing port
  input  logic         port_select,
  output logic         port_next,
  output logic         pair_offer,
  input  logic         pair_grant,
  output logic [41:0]  pair_base,
  output logic [4:0]   pair_shift,
  output logic [7:0]   pair_step,
  output logic [8:0]   pair_offset,
  output logic [511:0] pair_data,
  output logic [63:0]  pair_strobe,
  input  logic [1:0]   response_count
);

  // Head and spare registers (input skid)
  logic         head_valid;
  logic [255:0] head_data;
  logic [25:0]  head_tag;
  logic         head_bad;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [25:0]  spare_tag;
  logic         spare_bad;

  // Two beat stages, then the even beat's holding register
  logic         first_valid;
  logic [255:0] first_data;
  logic [9:0]   first_tag;
  logic         first_bad;
  logic         first_pending;
  logic         second_valid;
  logic [255:0] second_data;
  logic [9:0]   second_tag;
  logic         second_bad;
  logic         second_pending;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_bad;
  logic [41:0]  hold_base;
  logic [4:0]   hold_shift;
  logic [7:0]   hold_step;
  logic [8:0]   hold_offset;
  logic         head_pending;

  logic [7:0]   outstanding;
  logic [7:0]   outstanding_idle;
  logic [7:0]   outstanding_granted;
  logic [7:0]   outstanding_next;
  logic         active_port;
  logic         pair_open;
  logic         pair_open_next;
  logic         drain_hold;
  logic         hold_waiting;
  logic         second_odd_waiting;

  logic         accept;
  logic         head_even;
  logic         first_even;
  logic         second_even;
  logic         second_odd;
  logic         second_to_hold;
  logic         second_free;
  logic         first_to_second;
  logic         first_free;
  logic         head_to_first;
  logic         head_read_allowed;
  logic         probe_valid;
  logic         probe_hit;
  logic         probe_miss;
  logic         head_match;
  logic         head_match_next;
  logic         head_load;
  logic         incoming_on_head;
  logic         incoming_on_last;
  logic         last_valid_next;
  logic         second_wait;
  logic [7:0]   last_context;
  logic [7:0]   last_step;
  logic         last_valid;
  logic [1:0]   read_level;
  logic         head_needs_read;
  logic         head_read;
  logic         first_read;
  logic         second_read;

  // Beat parity
  assign head_even = head_valid && !head_tag[0];
  assign first_even = first_valid && !first_tag[0];
  assign second_even = second_valid && !second_tag[0];
  assign second_odd = second_valid && second_tag[0];

  // Pair offered for the next cycle, at most 128 writes outstanding
  // The offer assumes no grant in this cycle, because a granted lane never holds a pair in the next.
  // It comes from this lane's registers alone, and the port arbitrates a cycle ahead.
  assign hold_waiting = second_to_hold || hold_valid;
  assign second_odd_waiting = (!second_valid || second_to_hold) ? first_valid && first_tag[0] : second_odd;
  assign pair_offer = hold_waiting && second_odd_waiting && !outstanding[7];

  // Pair data and the fields of its address
  assign pair_data = {second_data, hold_data};
  assign pair_strobe = {{32{!second_bad}}, {32{!hold_bad}}};
  assign pair_base = hold_base;
  assign pair_shift = hold_shift;
  assign pair_step = hold_step;
  assign pair_offset = hold_offset;

  // Stage movement
  // An even beat enters the holding register only once its entry is known, which is two cycles
  // after its read was granted.
  assign second_to_hold = second_even && !second_pending && !second_wait && !hold_valid;
  assign second_free = !second_valid || second_to_hold || pair_grant;
  assign first_to_second = first_valid && second_free;
  assign first_free = !first_valid || first_to_second;
  assign head_to_first = head_valid && first_free;
  assign accept = lnd_valid && lnd_ready;

  // Table read requests, oldest beat first
  // The head takes the table only when no older even beat still waits for the held entry.
  assign head_read_allowed = !first_even && (!second_even || second_to_hold);
  assign probe_valid = head_even && head_read_allowed;
  assign probe_hit = last_valid && head_match;
  assign probe_miss = probe_valid && !probe_hit;
  assign head_needs_read = head_even && (!probe_hit || head_pending);

  always_comb begin
    if (second_even && second_pending) begin
      read_request = 1'b1;
      read_level = 2'd2;
    end else if (first_even && first_pending) begin
      read_request = 1'b1;
      read_level = 2'd1;
    end else begin
      read_request = head_needs_read && head_read_allowed;
      read_level = 2'd0;
    end
  end

  assign read_urgent = read_level != 2'd0;
  assign read_context = read_level == 2'd0 ? head_tag[25:18] : last_context;
  assign read_step = read_level == 2'd0 ? head_tag[17:10] : last_step;
  assign head_read = read_grant && read_level == 2'd0;
  assign first_read = read_grant && read_level == 2'd1;
  assign second_read = read_grant && read_level == 2'd2;

  // Entry last asked for, dropped on a write to it
  // A miss is read after any write of its own cycle, because writes go first, so it stays valid.
  always_comb begin
    if (probe_miss) begin
      last_valid_next = 1'b1;
    end else if (write_valid && write_index == last_context) begin
      last_valid_next = 1'b0;
    end else begin
      last_valid_next = last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= last_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_miss) begin
      last_context <= head_tag[25:18];
      last_step <= head_tag[17:10];
    end
  end

  // Compare the next head's context and step with the next entry asked for
  // The probe is done a cycle early, so the table request of the head comes from registers.
  assign head_load = !head_valid || head_to_first;
  assign incoming_on_head = spare_valid ? spare_tag[25:10] == head_tag[25:10]
                                         : lnd_tag[25:10] == head_tag[25:10];
  assign incoming_on_last = spare_valid ? spare_tag[25:10] == {last_context, last_step}
                                         : lnd_tag[25:10] == {last_context, last_step};

  always_comb begin
    if (head_load && probe_miss) begin
      head_match_next = incoming_on_head;
    end else if (head_load) begin
      head_match_next = incoming_on_last;
    end else begin
      head_match_next = probe_miss || head_match;
    end
  end

  always_ff @(posedge clk) begin
    head_match <= head_match_next;
  end

  // Hold an even beat for two cycles after its read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_wait <= 1'b0;
    end else begin
      second_wait <= second_read || (first_read && first_to_second);
    end
  end

  // Track an even beat taken without its odd partner
  assign pair_open_next = accept ? !lnd_tag[0] : pair_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_open <= 1'b0;
    end else begin
      pair_open <= pair_open_next;
    end
  end

  // Drain for a pending port change
  // Beats stop at a pair boundary while the new map waits, because a channel under continuous
  // landing would otherwise never reach zero writes outstanding.
  assign drain_hold = port_select != port_next && !pair_open_next;

  // Input skid, the spare loading while empty to keep the stage movement off its enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      lnd_ready <= 1'b0;
    end else if (!head_valid || head_to_first) begin
      head_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
      lnd_ready <= !drain_hold;
    end else if (accept) begin
      spare_valid <= 1'b1;
      lnd_ready <= 1'b0;
    end else begin
      lnd_ready <= !spare_valid && !drain_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_to_first) begin
      head_data <= spare_valid ? spare_data : lnd_data;
      head_tag <= spare_valid ? spare_tag : lnd_tag;
      head_bad <= spare_valid ? spare_bad : lnd_bad;
    end
    if (!spare_valid) begin
      spare_data <= lnd_data;
      spare_tag <= lnd_tag;
      spare_bad <= lnd_bad;
    end
  end

  // Beat stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (first_free) begin
        first_valid <= head_valid;
      end
      if (second_free) begin
        second_valid <= first_valid;
      end
      if (second_to_hold) begin
        hold_valid <= 1'b1;
      end else if (pair_grant) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || head_to_first) begin
      head_pending <= 1'b0;
    end else begin
      head_pending <= head_needs_read && !head_read;
    end
  end

  always_ff @(posedge clk) begin
    if (head_to_first) begin
      first_data <= head_data;
      first_tag <= head_tag[9:0];
      first_bad <= head_bad;
      first_pending <= head_needs_read && !head_read;
    end else if (first_read) begin
      first_pending <= 1'b0;
    end
    if (first_to_second) begin
      second_data <= first_data;
      second_tag <= first_tag;
      second_bad <= first_bad;
      second_pending <= first_pending && !first_read;
    end else if (second_read) begin
      second_pending <= 1'b0;
    end
    if (second_to_hold) begin
      hold_data <= second_data;
      hold_bad <= second_bad;
      hold_base <= entry_base;
      hold_shift <= entry_shift;
      hold_step <= entry_step;
      hold_offset <= second_tag[9:1];
    end
  end

  // Writes without their response, both sums ready before the grant
  assign outstanding_idle = outstanding - {6'd0, response_count};
  assign outstanding_granted = outstanding + 8'd1 - {6'd0, response_count};

  assign outstanding_next = pair_grant ? outstanding_granted : outstanding_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Port map change, only with nothing outstanding
  assign port_next = !hold_valid && outstanding == 8'd0 ? port_select : active_port;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_port <= PORT_AT_RESET;
    end else begin
      active_port <= port_next;
    end
  end

endmodule
