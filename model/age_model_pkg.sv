// Ameland-AGE reference model
package age_model_pkg;

  localparam int CHANNELS = 4;
  // Keep equal to the channel's STEP_SLOTS, which the bench cannot read from the design
  localparam int STEP_SLOTS = 32;

  // Control-lane kinds
  localparam logic [3:0] KIND_CREDIT = 4'd1;
  localparam logic [3:0] KIND_OPEN = 4'd2;
  localparam logic [3:0] KIND_CONFIG = 4'd3;

  // Error codes
  localparam int ERR_HEADER = 1;
  localparam int ERR_CLOSED = 2;
  localparam int ERR_DUPLICATE = 3;
  localparam int ERR_BAD = 4;

  typedef struct {
    logic [31:0] hdr;
    logic [255:0] data;
    bit check_data;
    bit first;
    bit uncontended;
    int slot;
    int epoch;
    longint rx_cycle;
  } tx_beat_t;

  typedef struct {
    logic [47:0] addr;
    logic [511:0] data;
    logic [63:0] strb;
    int slot;
    int epoch;
  } lnd_write_t;

  typedef struct {
    logic [63:0] rec;
    logic [63:0] mask;
    bit closed;
    int epoch;
  } cq_expect_t;

  typedef struct {
    bit open;
    bit complete;
    bit fwd;
    bit next_fwd;
    logic [5:0] next_slot;
    logic [7:0] context_index;
    logic [7:0] step;
    int expected;
    int good;
    logic [63:0] arrived;
    int epoch;
  } slot_t;

  typedef struct {
    int channel;
    int slot;
    logic [7:0] step;
    int initial_credit;
    bit write_error;
    bit fwd;
  } epoch_t;

  // Build control-lane packets
  // The pragmas keep these builders out of line, because inlining them at every call of the
  // bench's runs made Verilator's build many times longer.
  function automatic logic [63:0] credit_packet(int channel, int slot, logic [7:0] step, int count);
    /* verilator no_inline_task */
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = KIND_CREDIT;
    packet[57:56] = 2'(channel);
    packet[53:48] = 6'(slot);
    packet[43:40] = step[3:0];
    packet[7:0] = 8'(count);
    return packet;
  endfunction

  function automatic logic [63:0] open_packet(int slot, logic [7:0] context_index, logic [7:0] step,
                                              int expected, bit fwd, int credit, int next_slot,
                                              bit next_fwd);
    /* verilator no_inline_task */
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = KIND_OPEN;
    packet[53:48] = 6'(slot);
    packet[47:40] = context_index;
    packet[39:32] = step;
    packet[29:24] = 6'(expected - 1);
    packet[23] = fwd;
    packet[22:15] = 8'(credit);
    packet[14:9] = 6'(next_slot);
    packet[8] = next_fwd;
    return packet;
  endfunction

  function automatic logic [63:0] config_part(logic [2:0] op, logic [7:0] index, logic [63:0] data,
                                              int part);
    /* verilator no_inline_task */
    logic [86:0] write;
    logic [63:0] packet;
    write = {op, index, data, 12'b0};
    packet = '0;
    packet[63:60] = KIND_CONFIG;
    packet[59:58] = 2'(part);
    packet[28:0] = write[86 - 29 * part -: 29];
    return packet;
  endfunction

  function automatic logic [63:0] context_entry(logic [47:0] base, int step_shift);
    /* verilator no_inline_task */
    logic [63:0] entry;
    entry = '0;
    entry[62:58] = 5'(step_shift);
    entry[47:6] = base[47:6];
    return entry;
  endfunction

  function automatic logic [31:0] first_header(int length_code, int slot, int chunk, bit fwd,
                                               logic [15:0] reserved);
    /* verilator no_inline_task */
    return {1'b1, 2'(length_code), 6'(slot), 6'(chunk), fwd, reserved};
  endfunction

  function automatic logic [31:0] next_header(bit poison, logic [29:0] ignored);
    /* verilator no_inline_task */
    return {1'b0, poison, ignored};
  endfunction

  class age_model;
    logic [63:0] context_table[256];
    logic [3:0] port_map;
    slot_t slots[CHANNELS][STEP_SLOTS];
    epoch_t epochs[int];
    int epoch_count;

    // Configuration assembly per source
    logic [86:0] assembly[CHANNELS];
    int next_part[CHANNELS];

    // Framing per channel
    bit in_chunk[CHANNELS];
    bit dropping[CHANNELS];
    int drop_code[CHANNELS];
    bit bad[CHANNELS];
    int length[CHANNELS];
    int beats[CHANNELS];
    int chunk_slot[CHANNELS];
    int chunk_index[CHANNELS];
    logic [255:0] even_data[CHANNELS];
    bit even_bad[CHANNELS];

    // Expected outputs
    tx_beat_t tx_queue[CHANNELS][$];
    lnd_write_t lnd_queue[CHANNELS][$];
    cq_expect_t cq_expected[CHANNELS][$];
    int errors_posted;

    // Error records that find no free reservation
    bit drop_errors[CHANNELS];
    int lost_expected[CHANNELS];

    function new();
      foreach (context_table[i]) context_table[i] = 'x;
      epoch_count = 0;
      reset();
    endfunction

    // Reset everything but the context table
    function void reset();
      port_map = 4'b1100;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STEP_SLOTS; s++) begin
          slots[c][s] = '{default: '0};
        end
        next_part[c] = 0;
        drop_errors[c] = 0;
        lost_expected[c] = 0;
        in_chunk[c] = 0;
        dropping[c] = 0;
        bad[c] = 0;
        beats[c] = 0;
        tx_queue[c].delete();
        lnd_queue[c].delete();
        cq_expected[c].delete();
      end
    endfunction

    function automatic logic [47:0] address(logic [7:0] context_index, logic [7:0] step, int chunk,
                                            int pair);
      logic [63:0] entry;
      logic [63:0] sum;
      entry = context_table[context_index];
      sum = {16'b0, entry[47:6], 6'b0};
      sum = sum + (64'(step) << entry[62:58]);
      sum = sum + (64'(chunk) << 9);
      sum = sum + (64'(pair) << 6);
      return {sum[47:6], 6'b0};
    endfunction

    function int landing_port(int channel);
      return int'(port_map[channel]);
    endfunction

    // Accepted control-lane packet
    function void control(int channel, logic [63:0] packet);
      case (packet[63:60])
        KIND_OPEN: open_slot(channel, packet);
        KIND_CONFIG: config_token(channel, int'(packet[59:58]), packet[28:0]);
        default: ;
      endcase
    endfunction

    function void open_slot(int channel, logic [63:0] packet);
      int slot;
      slot = int'(packet[53:48]);
      if (slot >= STEP_SLOTS) return;
      epoch_count++;
      slots[channel][slot] = '{open: 1'b1, complete: 1'b0, fwd: packet[23], next_fwd: packet[8],
                               next_slot: packet[14:9], context_index: packet[47:40],
                               step: packet[39:32], expected: int'(packet[29:24]) + 1, good: 0,
                               arrived: '0, epoch: epoch_count};
      epochs[epoch_count] = '{channel: channel, slot: slot, step: packet[39:32],
                              initial_credit: int'(packet[22:15]), write_error: 1'b0,
                              fwd: packet[23]};
    endfunction

    function void config_token(int source, int part, logic [28:0] bits);
      logic [2:0] op;
      logic [7:0] index;
      logic [63:0] data;
      if (part == 0) begin
        assembly[source] = {bits, 58'b0};
        next_part[source] = 1;
        return;
      end
      if (part != next_part[source]) begin
        next_part[source] = 0;
        return;
      end
      assembly[source][86 - 29 * part -: 29] = bits;
      if (part == 1) begin
        next_part[source] = 2;
        return;
      end
      next_part[source] = 0;
      op = assembly[source][86:84];
      index = assembly[source][83:76];
      data = assembly[source][75:12];
      if (op == 3'd1) context_table[index] = data;
      if (op == 3'd2) port_map = data[3:0];
    endfunction

    // Post an error record
    function void post_error(int channel, int code, int slot, int chunk, logic [63:0] mask);
      cq_expect_t expect_record;
      if (drop_errors[channel]) begin
        lost_expected[channel] = 1;
        return;
      end
      expect_record.rec = '0;
      expect_record.rec[63:62] = 2'd2;
      expect_record.rec[61:60] = 2'(channel);
      expect_record.rec[58:56] = 3'(code);
      expect_record.rec[53:48] = 6'(slot);
      expect_record.rec[37:32] = 6'(chunk);
      expect_record.mask = mask;
      expect_record.closed = 0;
      expect_record.epoch = 0;
      cq_expected[channel].push_back(expect_record);
      errors_posted++;
    endfunction

    // Accepted rx beat
    function void receive(int channel, logic [31:0] header, logic [255:0] data, longint cycle);
      if (header[31]) begin
        if (in_chunk[channel]) truncate(channel);
        start_chunk(channel, header, data, cycle);
      end else if (!in_chunk[channel]) begin
        post_error(channel, ERR_BAD, 0, 0, 64'hFFC0_0000_0000_0000);
      end else begin
        next_beat(channel, header[30], data, 1'b1);
      end
    endfunction

    function void truncate(int channel);
      while (in_chunk[channel]) next_beat(channel, 1'b1, 'x, 1'b0);
    endfunction

    function void start_chunk(int channel, logic [31:0] header, logic [255:0] data, longint cycle);
      int slot;
      int chunk;
      int code;
      tx_beat_t beat;
      slot = int'(header[28:23]);
      chunk = int'(header[22:17]);
      length[channel] = 2 << header[30:29];
      beats[channel] = 1;
      in_chunk[channel] = 1;
      bad[channel] = 0;
      chunk_slot[channel] = slot;
      chunk_index[channel] = chunk;
      code = 0;
      if (slot >= STEP_SLOTS) code = ERR_HEADER;
      else if (!slots[channel][slot].open) code = ERR_CLOSED;
      else if (chunk >= slots[channel][slot].expected) code = ERR_HEADER;
      else if (header[16] != slots[channel][slot].fwd) code = ERR_HEADER;
      else if (slots[channel][slot].arrived[chunk]) code = ERR_DUPLICATE;
      dropping[channel] = code != 0;
      drop_code[channel] = code;
      if (code != 0) begin
        // A complete slot may close before this chunk reaches decode
        if (code == ERR_DUPLICATE && slots[channel][slot].complete)
          post_error(channel, code, slot, chunk, ~(64'h1 << 56));
        else
          post_error(channel, code, slot, chunk, '1);
        return;
      end
      slots[channel][slot].arrived[chunk] = 1'b1;
      if (slots[channel][slot].fwd) begin
        beat.hdr = {1'b1, header[30:29], slots[channel][slot].next_slot, header[22:17],
                    slots[channel][slot].next_fwd, 16'b0};
        beat.data = data;
        beat.check_data = 1;
        beat.first = 1;
        beat.slot = slot;
        beat.epoch = slots[channel][slot].epoch;
        beat.rx_cycle = cycle;
        tx_queue[channel].push_back(beat);
      end
      even_data[channel] = data;
      even_bad[channel] = 0;
    endfunction

    function void next_beat(int channel, bit poison, logic [255:0] data, bit real_beat);
      int slot;
      int index;
      tx_beat_t beat;
      lnd_write_t write;
      slot = chunk_slot[channel];
      index = beats[channel];
      beats[channel]++;
      if (beats[channel] == length[channel]) in_chunk[channel] = 0;
      if (dropping[channel]) return;
      if (poison) bad[channel] = 1;

      // Forward
      if (slots[channel][slot].fwd) begin
        beat.hdr = {1'b0, bad[channel], 30'b0};
        beat.data = data;
        beat.check_data = real_beat;
        beat.first = 0;
        beat.slot = slot;
        beat.epoch = slots[channel][slot].epoch;
        beat.rx_cycle = 0;
        tx_queue[channel].push_back(beat);
      end

      // Land
      if (index % 2 == 0) begin
        even_data[channel] = data;
        even_bad[channel] = bad[channel];
      end else begin
        write.addr = address(slots[channel][slot].context_index, slots[channel][slot].step,
                             chunk_index[channel], index / 2);
        write.data = {data, even_data[channel]};
        write.strb = {bad[channel] ? 32'h0 : 32'hFFFF_FFFF, even_bad[channel] ? 32'h0 : 32'hFFFF_FFFF};
        write.slot = slot;
        write.epoch = slots[channel][slot].epoch;
        lnd_queue[channel].push_back(write);
      end

      if (!in_chunk[channel]) end_chunk(channel);
    endfunction

    function void end_chunk(int channel);
      int slot;
      cq_expect_t expect_record;
      slot = chunk_slot[channel];
      if (bad[channel]) begin
        slots[channel][slot].arrived[chunk_index[channel]] = 1'b0;
        post_error(channel, ERR_BAD, slot, chunk_index[channel], '1);
        return;
      end
      slots[channel][slot].good++;
      if (slots[channel][slot].good != slots[channel][slot].expected) return;
      slots[channel][slot].complete = 1;
      expect_record.rec = '0;
      expect_record.rec[63:62] = 2'd1;
      expect_record.rec[61:60] = 2'(channel);
      expect_record.rec[53:48] = 6'(slot);
      expect_record.rec[47:40] = slots[channel][slot].context_index;
      expect_record.rec[39:32] = slots[channel][slot].step;
      expect_record.rec[21:16] = 6'(slots[channel][slot].expected - 1);
      expect_record.mask = '1;
      expect_record.closed = 1;
      expect_record.epoch = slots[channel][slot].epoch;
      cq_expected[channel].push_back(expect_record);
    endfunction

    // Compare a forwarded beat
    function string check_tx(int channel, logic [31:0] header, logic [255:0] data,
                             output tx_beat_t expected);
      if (tx_queue[channel].size() == 0) begin
        expected = '{default: 0};
        return $sformatf("tx%0d unexpected beat hdr %08h", channel, header);
      end
      expected = tx_queue[channel].pop_front();
      if (header !== expected.hdr)
        return $sformatf("tx%0d hdr %08h, expected %08h (slot %0d)", channel, header, expected.hdr,
                         expected.slot);
      if (expected.check_data && data !== expected.data)
        return $sformatf("tx%0d data %064h, expected %064h (hdr %08h)", channel, data,
                         expected.data, header);
      return "";
    endfunction

    // Compare a landing write
    function string check_write(int channel, logic [47:0] addr, logic [511:0] data,
                                logic [63:0] strb, output lnd_write_t expected);
      logic [511:0] byte_mask;
      if (lnd_queue[channel].size() == 0) begin
        expected = '{default: 0};
        return $sformatf("lnd ch%0d unexpected write at %012h", channel, addr);
      end
      expected = lnd_queue[channel].pop_front();
      for (int i = 0; i < 64; i++) byte_mask[8*i +: 8] = {8{expected.strb[i]}};
      if (addr !== expected.addr)
        return $sformatf("lnd ch%0d address %012h, expected %012h (slot %0d)", channel, addr,
                         expected.addr, expected.slot);
      if (strb !== expected.strb)
        return $sformatf("lnd ch%0d strobes %016h, expected %016h at %012h", channel, strb,
                         expected.strb, addr);
      if ((data & byte_mask) !== (expected.data & byte_mask))
        return $sformatf("lnd ch%0d data mismatch at %012h", channel, addr);
      return "";
    endfunction

    // A write response with an error marks the slot's record
    function void write_response(int epoch, bit error);
      if (error && epochs.exists(epoch)) epochs[epoch].write_error = 1;
    endfunction

    // Compare a completion record
    function string check_record(logic [63:0] record);
      int channel;
      logic [63:0] wanted;
      channel = int'(record[61:60]);
      if (record[59]) begin
        if (lost_expected[channel] == 0)
          return $sformatf("cq record %016h has the lost bit, no record was lost", record);
        lost_expected[channel] = 0;
      end
      for (int i = 0; i < cq_expected[channel].size(); i++) begin
        wanted = cq_expected[channel][i].rec;
        if (cq_expected[channel][i].closed)
          wanted[58] = epochs[cq_expected[channel][i].epoch].write_error;
        wanted[59] = record[59];
        if (((record ^ wanted) & cq_expected[channel][i].mask) == 0) begin
          if (cq_expected[channel][i].closed) begin
            if (slots[channel][record[53:48]].epoch == cq_expected[channel][i].epoch)
              slots[channel][record[53:48]].open = 0;
          end
          cq_expected[channel].delete(i);
          return "";
        end
      end
      return $sformatf("cq unexpected record %016h", record);
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int c = 0; c < CHANNELS; c++)
        total += tx_queue[c].size() + lnd_queue[c].size() + cq_expected[c].size() + lost_expected[c];
      return total;
    endfunction

    function bit slot_open(int channel, int slot);
      return slots[channel][slot].open;
    endfunction

    function void report_outstanding();
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_queue[c].size() != 0)
          $display("  tx%0d: %0d beats missing, next hdr %08h slot %0d", c, tx_queue[c].size(),
                   tx_queue[c][0].hdr, tx_queue[c][0].slot);
        if (lnd_queue[c].size() != 0)
          $display("  lnd ch%0d: %0d writes missing, next at %012h slot %0d", c,
                   lnd_queue[c].size(), lnd_queue[c][0].addr, lnd_queue[c][0].slot);
        for (int i = 0; i < cq_expected[c].size(); i++)
          $display("  cq ch%0d: missing record %016h", c, cq_expected[c][i].rec);
        if (lost_expected[c] != 0) $display("  cq ch%0d: no record with the lost bit", c);
      end
    endfunction
  endclass

endpackage
