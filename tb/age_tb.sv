// Ameland-AGE top-level testbench
module automatic age_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import age_model_pkg::*;
  import age_tb_pkg::*;

  typedef struct {
    logic [31:0] hdr;
    logic [255:0] data;
  } rx_item_t;

  typedef struct {
    longint due;
    int lane;
    int channel;
    int slot;
    logic [7:0] step;
    int count;
  } credit_return_t;

  typedef struct {
    logic [47:0] addr;
    logic [1:0] id;
  } aw_item_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strb;
    longint cycle;
  } w_item_t;

  typedef struct {
    longint due;
    logic [1:0] id;
    logic [1:0] resp;
    int epoch;
  } b_item_t;

  // Clock and reset
  real period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit hold_reset = 1;
  always #(period_ns / 2.0) clk = ~clk;

  // Transport
  logic [3:0] rx_valid;
  logic [3:0] rx_ready;
  logic [255:0] rx_data[4];
  logic [31:0] rx_hdr[4];
  logic [3:0] ctl_valid;
  logic [3:0] ctl_ready;
  logic [63:0] ctl_data[4];
  logic [3:0] tx_valid;
  logic [3:0] tx_ready;
  logic [255:0] tx_data[4];
  logic [31:0] tx_hdr[4];

  // Landing
  logic [1:0] awvalid;
  logic [1:0] awready;
  logic [47:0] awaddr[2];
  logic [1:0] awid[2];
  logic [7:0] awlen[2];
  logic [2:0] awsize[2];
  logic [1:0] awburst[2];
  logic [1:0] wvalid;
  logic [1:0] wready;
  logic [511:0] wdata[2];
  logic [63:0] wstrb[2];
  logic [1:0] wlast;
  logic [1:0] bvalid;
  logic [1:0] bready;
  logic [1:0] bid[2];
  logic [1:0] bresp[2];

  // Completion and scan
  logic cq_valid;
  logic cq_ready;
  logic [63:0] cq_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  age_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_valid(rx_valid[0]), .rx0_ready(rx_ready[0]), .rx0_data(rx_data[0]), .rx0_hdr(rx_hdr[0]),
    .rx1_valid(rx_valid[1]), .rx1_ready(rx_ready[1]), .rx1_data(rx_data[1]), .rx1_hdr(rx_hdr[1]),
    .rx2_valid(rx_valid[2]), .rx2_ready(rx_ready[2]), .rx2_data(rx_data[2]), .rx2_hdr(rx_hdr[2]),
    .rx3_valid(rx_valid[3]), .rx3_ready(rx_ready[3]), .rx3_data(rx_data[3]), .rx3_hdr(rx_hdr[3]),
    .rx0_ctl_valid(ctl_valid[0]), .rx0_ctl_ready(ctl_ready[0]), .rx0_ctl_data(ctl_data[0]),
    .rx1_ctl_valid(ctl_valid[1]), .rx1_ctl_ready(ctl_ready[1]), .rx1_ctl_data(ctl_data[1]),
    .rx2_ctl_valid(ctl_valid[2]), .rx2_ctl_ready(ctl_ready[2]), .rx2_ctl_data(ctl_data[2]),
    .rx3_ctl_valid(ctl_valid[3]), .rx3_ctl_ready(ctl_ready[3]), .rx3_ctl_data(ctl_data[3]),
    .tx0_valid(tx_valid[0]), .tx0_ready(tx_ready[0]), .tx0_data(tx_data[0]), .tx0_hdr(tx_hdr[0]),
    .tx1_valid(tx_valid[1]), .tx1_ready(tx_ready[1]), .tx1_data(tx_data[1]), .tx1_hdr(tx_hdr[1]),
    .tx2_valid(tx_valid[2]), .tx2_ready(tx_ready[2]), .tx2_data(tx_data[2]), .tx2_hdr(tx_hdr[2]),
    .tx3_valid(tx_valid[3]), .tx3_ready(tx_ready[3]), .tx3_data(tx_data[3]), .tx3_hdr(tx_hdr[3]),
    .lnd0_awvalid(awvalid[0]), .lnd0_awready(awready[0]), .lnd0_awaddr(awaddr[0]),
    .lnd0_awid(awid[0]), .lnd0_awlen(awlen[0]), .lnd0_awsize(awsize[0]),
    .lnd0_awburst(awburst[0]),
    .lnd0_wvalid(wvalid[0]), .lnd0_wready(wready[0]), .lnd0_wdata(wdata[0]),
    .lnd0_wstrb(wstrb[0]), .lnd0_wlast(wlast[0]),
    .lnd0_bvalid(bvalid[0]), .lnd0_bready(bready[0]), .lnd0_bid(bid[0]), .lnd0_bresp(bresp[0]),
    .lnd1_awvalid(awvalid[1]), .lnd1_awready(awready[1]), .lnd1_awaddr(awaddr[1]),
    .lnd1_awid(awid[1]), .lnd1_awlen(awlen[1]), .lnd1_awsize(awsize[1]),
    .lnd1_awburst(awburst[1]),
    .lnd1_wvalid(wvalid[1]), .lnd1_wready(wready[1]), .lnd1_wdata(wdata[1]),
    .lnd1_wstrb(wstrb[1]), .lnd1_wlast(wlast[1]),
    .lnd1_bvalid(bvalid[1]), .lnd1_bready(bready[1]), .lnd1_bid(bid[1]), .lnd1_bresp(bresp[1]),
    .cq_valid(cq_valid), .cq_ready(cq_ready), .cq_data(cq_data)
  );

  // Random numbers from +seed
  age_random random_source;

  function automatic int unsigned random32();
    return random_source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return random_source.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return random_source.range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    return random_source.beat();
  endfunction

  // Bench state
  age_model model;
  string test_name = "workload";
  longint cycle = 0;
  longint cycle_limit = 30000;
  int error_count = 0;
  string first_error = "";
  bit finished = 0;
  bit trace = 0;

  rx_item_t rx_queue[4][$];
  int rx_total[4];
  int landed_beats[4];
  int sent_beats[4];
  logic [63:0] ctl_queue[4][$];
  int rx_gap_percent[4];
  bit rx_pause[4];

  int tx_stall_percent[4];
  bit tx_hold[4];
  int loop_to[4];

  int aw_stall_percent[2];
  int w_stall_percent[2];
  bit landing_hold[2];
  int b_latency_min = 4;
  int b_latency_max = 20;
  int b_error_epochs[$];
  aw_item_t aw_fifo[2][$];
  w_item_t w_fifo[2][$];
  b_item_t b_fifo[2][$];
  int port_seen[4];
  longint map_written = 0;

  int cq_stall_percent = 0;
  bit cq_hold = 0;
  int records_closed = 0;
  int records_error = 0;

  // Credit accounting
  int credit_sum[4][64][16];
  int credit_snapshot[4][64][16];
  int start_sum[int];
  int forwarded[int];
  int returned[int];
  int taken[int];
  longint return_cycle[int][$];
  int return_count[int][$];
  longint open_seen[4][64];

  // An open completes some cycles after its handshake, behind ring tokens of the same lane
  int open_settle = 32;

  // Next rank's credit returns
  credit_return_t pending_returns[$];
  bit return_on[4];
  int return_cross_percent[4];
  int return_latency_min = 8;
  int return_latency_max = 30;

  // Measurement
  bit measuring = 0;
  longint measure_start = 0;
  longint measure_length = 0;
  longint stream_first[4][3];
  int stream_count[4][3];
  int rx_idle[4];
  int rx_stalled[4];
  int latency_max = 0;
  int latency_samples = 0;
  longint tx_wait_start[4];

  // Last handshake of each kind per channel
  longint control_seen[4];
  longint start_seen[4];
  longint forward_seen[4];
  longint error_seen[4];

  // Protocol history
  logic [3:0] tx_stall_prev;
  logic [287:0] tx_prev[4];
  logic [1:0] aw_stall_prev;
  logic [62:0] aw_prev[2];
  logic [1:0] w_stall_prev;
  logic [576:0] w_prev[2];
  logic cq_stall_prev;
  logic [63:0] cq_prev;
  int reset_cycles = 0;
  int run_cycles = 0;

  // Traffic engine
  bit engine_on[4];
  bit engine_stop[4];
  int engine_active = 5;
  int engine_slot_low = 0;
  int engine_slot_high = STEP_SLOTS - 1;
  int engine_chunks_min = 8;
  int engine_chunks_max = 16;
  int engine_credit = 12;
  int engine_forward_percent = 100;
  int engine_length_weight[4] = '{35, 10, 10, 45};
  logic [7:0] engine_contexts[4][4];
  int engine_state[4][64];
  longint engine_request[4][64];
  logic [7:0] engine_step[4][64];
  logic [7:0] engine_context[4][64];
  bit engine_forward[4][64];
  int engine_epoch[4][64];
  int engine_pushed[4][64];
  int engine_order[4][64][$];
  logic [7:0] engine_next_step[4];
  int engine_pointer[4];

  // Report a failed check
  function void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function void finish_bench();
    if (finished) return;
    finished = 1;
    $display("checks done at cycle %0d: %0d closed and %0d error records, %0d errors", cycle,
             records_closed, records_error, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // Watchdog on simulated time, in case the clock stops
  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog: simulated time limit");
    $finish;
  end

  // Credit bound for an epoch
  function int credit_bound(int epoch);
    epoch_t info;
    info = model.epochs[epoch];
    return info.initial_credit + credit_sum[info.channel][info.slot][info.step[3:0]] -
           start_sum[epoch];
  endfunction

  // Credit that has surely reached the channel
  function bit credit_sure(int epoch, longint at);
    int total;
    longint cycles_of[$];
    int counts_of[$];
    total = model.epochs[epoch].initial_credit;
    if (return_cycle.exists(epoch)) begin
      cycles_of = return_cycle[epoch];
      counts_of = return_count[epoch];
    end
    foreach (cycles_of[i]) if (cycles_of[i] + 30 <= at) total += counts_of[i];
    return total > taken[epoch];
  endfunction

  function void count_stream(int channel, int stream, longint at, int beats);
    if (!measuring || at < measure_start) return;
    if (stream_first[channel][stream] < 0) stream_first[channel][stream] = at;
    if (at < stream_first[channel][stream] + measure_length)
      stream_count[channel][stream] += beats;
  endfunction

  // Control-lane handshake
  function void on_control(int lane, logic [63:0] packet);
    logic [3:0] map_before;
    int channel;
    int slot;
    int epoch;
    map_before = model.port_map;
    model.control(lane, packet);
    control_seen[lane] = cycle;
    if (model.port_map != map_before) map_written = cycle;
    if (trace) $display("%0d ctl%0d %016h", cycle, lane, packet);
    if (packet[63:60] == KIND_CREDIT) begin
      channel = int'(packet[57:56]);
      slot = int'(packet[53:48]);
      credit_sum[channel][slot][packet[43:40]] += int'(packet[7:0]);
      epoch = model.slots[channel][slot].epoch;
      if (model.slots[channel][slot].open && model.slots[channel][slot].step[3:0] == packet[43:40]) begin
        return_cycle[epoch].push_back(cycle);
        return_count[epoch].push_back(int'(packet[7:0]));
        returned[epoch] += int'(packet[7:0]);
      end
    end
    if (packet[63:60] == KIND_OPEN && int'(packet[53:48]) < STEP_SLOTS) begin
      slot = int'(packet[53:48]);
      epoch = model.slots[lane][slot].epoch;
      start_sum[epoch] = credit_snapshot[lane][slot][packet[35:32]];
      credit_snapshot[lane][slot] = credit_sum[lane][slot];
      forwarded[epoch] = 0;
      returned[epoch] = 0;
      taken[epoch] = 0;
      open_seen[lane][slot] = cycle;
    end
  endfunction

  // Data-beat handshake
  function void on_receive(int channel, logic [31:0] header, logic [255:0] data);
    int slot;
    int epoch;
    int last;
    model.receive(channel, header, data, cycle);
    if (trace && header[31]) $display("%0d rx%0d %08h slot %0d chunk %0d code %0d", cycle, channel,
                                      header, header[28:23], header[22:17], model.drop_code[channel]);
    rx_total[channel]++;
    if (header[31]) start_seen[channel] = cycle;
    count_stream(channel, 0, cycle, 1);
    if (!header[31] || model.dropping[channel]) return;
    slot = int'(header[28:23]);
    if (!model.slots[channel][slot].fwd) return;
    epoch = model.slots[channel][slot].epoch;
    last = model.tx_queue[channel].size() - 1;
    model.tx_queue[channel][last].rx_cycle = cycle;
    model.tx_queue[channel][last].uncontended = credit_sure(epoch, cycle);
    taken[epoch]++;
  endfunction

  // Forwarded-beat handshake
  function void on_transmit(int channel);
    tx_beat_t expected;
    string message;
    credit_return_t credit;
    int lane;
    message = model.check_tx(channel, tx_hdr[channel], tx_data[channel], expected);
    if (message != "") fail(message);
    count_stream(channel, 1, cycle, 1);
    sent_beats[channel]++;
    if (loop_to[channel] >= 0)
      rx_queue[loop_to[channel]].push_back('{hdr: tx_hdr[channel], data: tx_data[channel]});
    if (!expected.first || message != "") return;
    forward_seen[channel] = cycle;

    forwarded[expected.epoch]++;
    if (forwarded[expected.epoch] > credit_bound(expected.epoch))
      fail($sformatf("tx%0d slot %0d forwarded %0d chunks against %0d credits", channel,
                     expected.slot, forwarded[expected.epoch], credit_bound(expected.epoch)));
    if (expected.uncontended && tx_stall_percent[channel] == 0) begin
      latency_samples++;
      if (int'(tx_wait_start[channel] - expected.rx_cycle) > latency_max)
        latency_max = int'(tx_wait_start[channel] - expected.rx_cycle);
    end

    if (!return_on[channel]) return;
    lane = chance(return_cross_percent[channel]) ? (channel + 1 + random_range(0, 2)) % 4 : channel;
    credit.due = cycle + random_range(return_latency_min, return_latency_max);
    credit.lane = lane;
    credit.channel = channel;
    credit.slot = expected.slot;
    credit.step = model.epochs[expected.epoch].step;
    credit.count = 1;
    pending_returns.push_back(credit);
  endfunction

  // Pair AW and W of one port
  function void on_write(int port);
    aw_item_t address;
    w_item_t data;
    lnd_write_t expected;
    string message;
    b_item_t response;
    int channel;
    while (aw_fifo[port].size() != 0 && w_fifo[port].size() != 0) begin
      address = aw_fifo[port].pop_front();
      data = w_fifo[port].pop_front();
      channel = int'(address.id);
      if (port != model.landing_port(channel) && port != port_seen[channel])
        fail($sformatf("lnd%0d write of ch%0d, mapped to port %0d", port, channel,
                       model.landing_port(channel)));
      if (port != model.landing_port(channel) && cycle > map_written + 300)
        fail($sformatf("ch%0d still lands on port %0d %0d cycles after the map changed", channel,
                       port, cycle - map_written));
      port_seen[channel] = port;
      landed_beats[channel] += 2;
      message = model.check_write(channel, address.addr, data.data, data.strb, expected);
      if (message != "") fail(message);
      count_stream(channel, 2, data.cycle, 2);
      response.due = cycle + random_range(b_latency_min, b_latency_max);
      response.id = address.id;
      response.resp = 2'd0;
      response.epoch = expected.epoch;
      foreach (b_error_epochs[i]) begin
        if (message != "" || expected.epoch != b_error_epochs[i]) continue;
        response.resp = 2'd2;
        b_error_epochs.delete(i);
        break;
      end
      b_fifo[port].push_back(response);
    end
  endfunction

  // A slot closes only after its chunks are forwarded and every write has its response
  function void check_closed(int channel, int slot);
    int epoch;
    epoch = model.slots[channel][slot].epoch;
    for (int i = 0; i < model.tx_queue[channel].size(); i++)
      if (model.tx_queue[channel][i].epoch == epoch)
        fail($sformatf("ch%0d slot %0d closed before its last forwarded beat", channel, slot));
    for (int i = 0; i < model.lnd_queue[channel].size(); i++)
      if (model.lnd_queue[channel][i].epoch == epoch)
        fail($sformatf("ch%0d slot %0d closed before its last landing write", channel, slot));
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < b_fifo[p].size(); i++)
        if (b_fifo[p][i].epoch == epoch)
          fail($sformatf("ch%0d slot %0d closed before a write response", channel, slot));
  endfunction

  // Completion handshake
  function void on_record(logic [63:0] record);
    string message;
    message = model.check_record(record);
    if (trace) $display("%0d cq %016h", cycle, record);
    if (message != "") fail(message);
    if (record[63:62] == 2'd1 && message == "") check_closed(int'(record[61:60]), int'(record[53:48]));
    if (record[63:62] == 2'd1) records_closed++;
    if (record[63:62] == 2'd2) begin
      records_error++;
      error_seen[int'(record[61:60])] = cycle;
    end
  endfunction

  // Protocol and reset checks
  function void check_protocol();
    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles >= 5 && (rx_ready != 0 || ctl_ready != 0 || tx_valid != 0 || awvalid != 0 ||
                                wvalid != 0 || bready != 0 || cq_valid != 0))
        fail($sformatf("outputs active in reset: rx_ready %b ctl_ready %b tx_valid %b aw %b w %b b %b cq %b",
                       rx_ready, ctl_ready, tx_valid, awvalid, wvalid, bready, cq_valid));
      tx_stall_prev = '0;
      aw_stall_prev = '0;
      w_stall_prev = '0;
      cq_stall_prev = 0;
      return;
    end
    reset_cycles = 0;
    run_cycles++;
    if (run_cycles > 8 && bready !== 2'b11) fail($sformatf("bready %b out of reset", bready));
    for (int c = 0; c < 4; c++) begin
      if (tx_stall_prev[c] && (!tx_valid[c] || {tx_hdr[c], tx_data[c]} !== tx_prev[c]))
        fail($sformatf("tx%0d valid or data changed before ready", c));
      tx_stall_prev[c] = tx_valid[c] && !tx_ready[c];
      tx_prev[c] = {tx_hdr[c], tx_data[c]};
    end
    for (int p = 0; p < 2; p++) begin
      if (aw_stall_prev[p] && (!awvalid[p] || {awaddr[p], awid[p], awlen[p], awsize[p], awburst[p]} !== aw_prev[p]))
        fail($sformatf("lnd%0d AW changed before ready: valid %b, %h was %h", p, awvalid[p],
                       {awaddr[p], awid[p], awlen[p], awsize[p], awburst[p]}, aw_prev[p]));
      aw_stall_prev[p] = awvalid[p] && !awready[p];
      aw_prev[p] = {awaddr[p], awid[p], awlen[p], awsize[p], awburst[p]};
      if (w_stall_prev[p] && (!wvalid[p] || {wdata[p], wstrb[p], wlast[p]} !== w_prev[p]))
        fail($sformatf("lnd%0d W changed before ready: valid %b", p, wvalid[p]));
      w_stall_prev[p] = wvalid[p] && !wready[p];
      w_prev[p] = {wdata[p], wstrb[p], wlast[p]};
    end
    if (cq_stall_prev && (!cq_valid || cq_data !== cq_prev)) fail("cq valid or data changed before ready");
    cq_stall_prev = cq_valid && !cq_ready;
    cq_prev = cq_data;
  endfunction

  // Sample handshakes, then drive the link models
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      model.report_outstanding();
      finish_bench();
    end
    check_protocol();

    // A handshake in the cycle that reset is requested belongs to the old traffic
    if (rst_n && !hold_reset) begin
      for (int c = 0; c < 4; c++) begin
        if (ctl_valid[c] && ctl_ready[c]) on_control(c, ctl_data[c]);
        if (rx_valid[c] && rx_ready[c]) on_receive(c, rx_hdr[c], rx_data[c]);
        if (measuring && cycle >= measure_start && cycle < measure_start + measure_length) begin
          if (!rx_valid[c]) rx_idle[c]++;
          else if (!rx_ready[c]) rx_stalled[c]++;
        end
        if (tx_valid[c] && tx_wait_start[c] < 0) tx_wait_start[c] = cycle;
        if (tx_valid[c] && tx_ready[c]) begin
          on_transmit(c);
          tx_wait_start[c] = -1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (awvalid[p] && awready[p]) begin
          if (awlen[p] != 0 || awsize[p] != 3'd6 || awburst[p] != 2'd1 || awaddr[p][5:0] != 0)
            fail($sformatf("lnd%0d AW len %0d size %0d burst %0d addr %012h", p, awlen[p],
                           awsize[p], awburst[p], awaddr[p]));
          aw_fifo[p].push_back('{addr: awaddr[p], id: awid[p]});
        end
        if (wvalid[p] && wready[p]) begin
          if (wlast[p] !== 1'b1) fail($sformatf("lnd%0d W without wlast", p));
          w_fifo[p].push_back('{data: wdata[p], strb: wstrb[p], cycle: cycle});
        end
        on_write(p);
        if (bvalid[p] && bready[p]) begin
          model.write_response(b_fifo[p][0].epoch, b_fifo[p][0].resp != 0);
          void'(b_fifo[p].pop_front());
        end
      end
      if (cq_valid && cq_ready) on_record(cq_data);
    end

    rst_n <= !hold_reset;
    drive_links();
  end

  // Link models
  task automatic drive_links();
    credit_return_t credit;
    logic [63:0] packet;
    int merged;
    if (hold_reset) begin
      rx_valid <= '0;
      ctl_valid <= '0;
      tx_ready <= '0;
      awready <= '0;
      wready <= '0;
      bvalid <= '0;
      cq_ready <= 1'b0;
      return;
    end

    // Next rank's credit returns, merged per slot
    for (int lane = 0; lane < 4; lane++) begin
      if (ctl_queue[lane].size() != 0) continue;
      merged = -1;
      foreach (pending_returns[i]) begin
        if (pending_returns[i].lane != lane || pending_returns[i].due > cycle) continue;
        merged = i;
        break;
      end
      if (merged < 0) continue;
      credit = pending_returns[merged];
      credit.count = 0;
      for (int i = pending_returns.size() - 1; i >= 0; i--) begin
        if (pending_returns[i].lane == lane && pending_returns[i].due <= cycle &&
            pending_returns[i].channel == credit.channel && pending_returns[i].slot == credit.slot &&
            pending_returns[i].step == credit.step && credit.count < 255) begin
          credit.count += pending_returns[i].count;
          pending_returns.delete(i);
        end
      end
      ctl_queue[lane].push_back(credit_packet(credit.channel, credit.slot, credit.step, credit.count));
    end

    for (int c = 0; c < 4; c++) begin
      if (!rx_valid[c] || rx_ready[c]) begin
        if (rx_queue[c].size() != 0 && !rx_pause[c] && !chance(rx_gap_percent[c])) begin
          rx_valid[c] <= 1'b1;
          rx_hdr[c] <= rx_queue[c][0].hdr;
          rx_data[c] <= rx_queue[c][0].data;
          void'(rx_queue[c].pop_front());
        end else begin
          rx_valid[c] <= 1'b0;
          rx_hdr[c] <= random32();
          rx_data[c] <= random_beat();
        end
      end
      if (!ctl_valid[c] || ctl_ready[c]) begin
        if (ctl_queue[c].size() != 0) begin
          ctl_valid[c] <= 1'b1;
          packet = ctl_queue[c].pop_front();
          ctl_data[c] <= packet;
        end else begin
          ctl_valid[c] <= 1'b0;
        end
      end
      tx_ready[c] <= !tx_hold[c] && !chance(tx_stall_percent[c]);
    end

    for (int p = 0; p < 2; p++) begin
      awready[p] <= !landing_hold[p] && !chance(aw_stall_percent[p]);
      wready[p] <= !landing_hold[p] && !chance(w_stall_percent[p]);
      if (b_fifo[p].size() != 0 && b_fifo[p][0].due <= cycle) begin
        bvalid[p] <= 1'b1;
        bid[p] <= b_fifo[p][0].id;
        bresp[p] <= b_fifo[p][0].resp;
      end else begin
        bvalid[p] <= 1'b0;
      end
    end
    cq_ready <= !cq_hold && !chance(cq_stall_percent);
  endtask

  // Traffic engine: keeps every enabled channel fed with chunks of open slots
  always @(posedge clk) begin
    if (rst_n && !hold_reset) for (int c = 0; c < 4; c++) if (engine_on[c]) engine_channel(c);
  end

  function automatic int pick_length();
    int roll;
    roll = random_range(0, 99);
    for (int code = 0; code < 4; code++) begin
      if (roll < engine_length_weight[code]) return code;
      roll -= engine_length_weight[code];
    end
    return 3;
  endfunction

  function void engine_channel(int c);
    int emitting;
    int candidates[$];
    int slot;
    int count;
    int epoch;
    int chunk;

    // Follow the slots
    emitting = 0;
    for (int s = engine_slot_low; s <= engine_slot_high; s++) begin
      if (engine_state[c][s] == 3 && !model.slot_open(c, s)) engine_state[c][s] = 0;
      if (engine_state[c][s] == 1 && open_seen[c][s] >= engine_request[c][s] && cycle >= open_seen[c][s] + open_settle) begin
        engine_state[c][s] = 2;
        engine_epoch[c][s] = model.slots[c][s].epoch;
      end
      if (engine_state[c][s] == 1 || engine_state[c][s] == 2) emitting++;
    end

    // Open a slot ahead
    if (emitting < engine_active && !engine_stop[c]) begin
      for (int i = 0; i <= engine_slot_high - engine_slot_low; i++) begin
        slot = engine_slot_low + (engine_pointer[c] + i) % (engine_slot_high - engine_slot_low + 1);
        if (engine_state[c][slot] != 0 || model.slot_open(c, slot)) continue;
        engine_pointer[c] = slot + 1 - engine_slot_low;
        count = random_range(engine_chunks_min, engine_chunks_max);
        engine_state[c][slot] = 1;
        engine_request[c][slot] = cycle;
        engine_step[c][slot] = engine_next_step[c];
        engine_next_step[c]++;
        engine_context[c][slot] = engine_contexts[c][random_range(0, 3)];
        engine_forward[c][slot] = chance(engine_forward_percent);
        engine_pushed[c][slot] = 0;
        engine_order[c][slot].delete();
        for (int k = 0; k < count; k++) engine_order[c][slot].push_back(k);
        engine_order[c][slot].shuffle();
        ctl_queue[c].push_back(open_packet(slot, engine_context[c][slot], engine_step[c][slot],
                                           count, engine_forward[c][slot], engine_credit,
                                           random_range(0, 63), chance(50)));
        break;
      end
    end

    // Offer the next chunk
    if (rx_queue[c].size() > 1) return;
    for (int s = engine_slot_low; s <= engine_slot_high; s++) begin
      if (engine_state[c][s] != 2) continue;
      epoch = engine_epoch[c][s];
      if (engine_forward[c][s] && engine_credit + returned[epoch] <= engine_pushed[c][s]) continue;
      candidates.push_back(s);
    end
    if (candidates.size() == 0) return;
    slot = candidates[random_range(0, candidates.size() - 1)];
    chunk = engine_order[c][slot].pop_front();
    push_chunk(c, slot, chunk, pick_length(), engine_forward[c][slot], -1, 0);
    engine_pushed[c][slot]++;
    if (engine_order[c][slot].size() == 0) engine_state[c][slot] = 3;
  endfunction

  // Queue one chunk; poison_beat marks a poisoned beat, cut_after sends only that many beats
  function void push_chunk(int c, int slot, int chunk, int length_code, bit fwd, int poison_beat,
                           int cut_after);
    int length;
    length = 2 << length_code;
    if (cut_after > 0) length = cut_after;
    rx_queue[c].push_back('{hdr: first_header(length_code, slot, chunk, fwd, 16'(random32())),
                           data: random_beat()});
    for (int b = 1; b < length; b++)
      rx_queue[c].push_back('{hdr: next_header(b == poison_beat, 30'(random32())),
                             data: random_beat()});
  endfunction

  // Test helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_links();
    for (int c = 0; c < 4; c++) begin
      rx_queue[c].delete();
      ctl_queue[c].delete();
      engine_on[c] = 0;
      engine_stop[c] = 0;
      for (int s = 0; s < 64; s++) begin
        engine_state[c][s] = 0;
        open_seen[c][s] = -1;
        for (int k = 0; k < 16; k++) begin
          credit_sum[c][s][k] = 0;
          credit_snapshot[c][s][k] = 0;
        end
      end
      port_seen[c] = c / 2;
      tx_wait_start[c] = -1;
      control_seen[c] = -1;
      start_seen[c] = -1;
      forward_seen[c] = -1;
      error_seen[c] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      aw_fifo[p].delete();
      w_fifo[p].delete();
      b_fifo[p].delete();
    end
    pending_returns.delete();
    model.reset();
  endtask

  // Request and release reset between edges, so the first cycle after it can carry traffic
  task automatic apply_reset(int length);
    @(negedge clk);
    hold_reset = 1;
    reset_links();
    cycles(length);
    @(negedge clk);
    hold_reset = 0;
  endtask

  task automatic write_context(int lane, int index, logic [63:0] entry);
    for (int part = 0; part < 3; part++)
      ctl_queue[lane].push_back(config_part(3'd1, 8'(index), entry, part));
  endtask

  task automatic write_port_map(int lane, logic [3:0] map);
    for (int part = 0; part < 3; part++)
      ctl_queue[lane].push_back(config_part(3'd2, 8'd0, {60'b0, map}, part));
  endtask

  function automatic logic [63:0] random_entry();
    logic [47:0] base;
    base = {random32(), random32()};
    return context_entry(base, random_range(15, 20));
  endfunction

  // Write four random entries per channel for the traffic engine
  task automatic setup_contexts();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 4; k++) begin
        engine_contexts[c][k] = 8'(16 * c + k);
        write_context(c, 16 * c + k, random_entry());
      end
    wait_control(400);
    cycles(60);
  endtask

  task automatic wait_control(int timeout);
    int waited;
    waited = 0;
    while ((ctl_queue[0].size() + ctl_queue[1].size() + ctl_queue[2].size() + ctl_queue[3].size() != 0 ||
            ctl_valid != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) fail("control lanes did not drain");
  endtask

  task automatic open_slot(int c, int slot, logic [7:0] context_index, logic [7:0] step,
                           int expected, bit fwd, int credit, int next_slot, bit next_fwd);
    longint asked;
    asked = cycle;
    ctl_queue[c].push_back(open_packet(slot, context_index, step, expected, fwd, credit, next_slot,
                                       next_fwd));
    while (open_seen[c][slot] < asked) @(posedge clk);
    cycles(open_settle);
  endtask

  task automatic return_credit(int lane, int c, int slot, logic [7:0] step, int count);
    ctl_queue[lane].push_back(credit_packet(c, slot, step, count));
  endtask

  task automatic wait_closed(int c, int slot, int timeout);
    int waited;
    waited = 0;
    while (model.slot_open(c, slot) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) fail($sformatf("ch%0d slot %0d did not close", c, slot));
  endtask

  task automatic start_engine(int active);
    engine_active = active;
    for (int c = 0; c < 4; c++) begin
      engine_on[c] = 1;
      engine_stop[c] = 0;
      return_on[c] = 1;
    end
  endtask

  // Finish the open slots and wait until every expected output has been seen
  task automatic drain(int timeout);
    int waited;
    int busy;
    for (int c = 0; c < 4; c++) engine_stop[c] = 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = model.outstanding() + pending_returns.size();
      for (int c = 0; c < 4; c++) begin
        busy += rx_queue[c].size() + ctl_queue[c].size();
        for (int s = 0; s < 64; s++) if (engine_state[c][s] == 1 || engine_state[c][s] == 2) busy++;
      end
      for (int p = 0; p < 2; p++) busy += b_fifo[p].size() + aw_fifo[p].size() + w_fifo[p].size();
    end while (busy != 0 && waited < timeout);
    if (busy != 0) begin
      fail($sformatf("drain: %0d items outstanding after %0d cycles", busy, timeout));
      model.report_outstanding();
    end
    for (int c = 0; c < 4; c++) begin
      engine_on[c] = 0;
      return_on[c] = 0;
    end
  endtask

  // Measure every stream over a window; returns the lowest rate
  task automatic measure(int length, string figure, output int lowest);
    int rate;
    string names[3] = '{"rx", "tx", "landed"};
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        stream_first[c][k] = -1;
        stream_count[c][k] = 0;
        rx_idle[c] = 0;
        rx_stalled[c] = 0;
      end
    measure_start = cycle + 1;
    measure_length = length;
    measuring = 1;
    cycles(length + 120);
    measuring = 0;
    lowest = 1000;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        rate = stream_count[c][k] * 1000 / length;
        if (rate > 1000) rate = 1000;
        $display("  ch%0d %s: %0d beats in %0d cycles, %0d per mille", c, names[k],
                 stream_count[c][k], length, rate);
        if (rate < lowest) lowest = rate;
      end
    for (int c = 0; c < 4; c++)
      $display("  ch%0d rx: %0d cycles idle on the bench side, %0d cycles held by rx_ready", c,
               rx_idle[c], rx_stalled[c]);
    $display("FIGURE %s %0d", figure, lowest);
  endtask

  function int forwarded_chunks(int c, int slot);
    return forwarded[model.slots[c][slot].epoch];
  endfunction

  // Push one beat that is not a chunk start
  task automatic push_stray(int c);
    rx_queue[c].push_back('{hdr: next_header(1'b0, 30'(random32())), data: random_beat()});
  endtask

  task automatic wait_rx_idle(int c);
    while (rx_queue[c].size() != 0 || rx_valid[c]) @(posedge clk);
  endtask

  `include "age_tb_tests.svh"

  initial begin
    int seed;
    model = new();
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_source = new(seed);
    for (int c = 0; c < 4; c++) begin
      loop_to[c] = -1;
      rx_gap_percent[c] = 0;
      rx_pause[c] = 0;
      tx_stall_percent[c] = 0;
      tx_hold[c] = 0;
      return_on[c] = 0;
      return_cross_percent[c] = 25;
      engine_next_step[c] = 8'(random32());
      engine_pointer[c] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      aw_stall_percent[p] = 0;
      w_stall_percent[p] = 0;
      landing_hold[p] = 0;
    end
    rx_valid = '0;
    ctl_valid = '0;
    tx_ready = '0;
    awready = '0;
    wready = '0;
    bvalid = '0;
    cq_ready = 1'b0;
    tx_stall_prev = '0;
    aw_stall_prev = '0;
    w_stall_prev = '0;
    cq_stall_prev = 0;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    apply_reset(8);
    cycles(4);
    run_test();
    finish_bench();
  end

endmodule
