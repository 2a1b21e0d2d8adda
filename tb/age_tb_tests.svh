// Ameland-AGE testbench runs

  // Sustained load on every channel
  task automatic test_workload();
    int lowest;
    int closed_before;
    cycle_limit = 14000;
    setup_contexts();
    start_engine(5);
    cycles(400);
    latency_max = 0;
    latency_samples = 0;
    closed_before = records_closed;
    measure(8192, "rate_permille", lowest);
    $display("  %0d steps closed and %0d chunk latencies sampled in the window",
             records_closed - closed_before, latency_samples);
    $display("FIGURE fwd_latency_cycles %0d", latency_max);
    if (lowest < 1000) fail($sformatf("rate %0d per mille, below 1000", lowest));
    if (latency_samples == 0) fail("no uncontended chunk measured");
    if (latency_max > 8) fail($sformatf("forward latency %0d cycles, above 8", latency_max));
    if (records_closed == closed_before) fail("no step completed in the window");
    drain(3000);
  endtask

  // Open one slot on every channel
  task automatic open_everywhere(int slot, logic [7:0] step, int expected, bit fwd, int credit);
    for (int c = 0; c < 4; c++)
      ctl_queue[c].push_back(open_packet(slot, engine_contexts[c][slot % 4], step, expected, fwd,
                                         credit, slot, 1'b0));
    wait_control(100);
    cycles(open_settle);
  endtask

  // Wait until no rx beat has been accepted for some cycles
  task automatic wait_rx_settled(int quiet, int timeout);
    int previous;
    int total;
    int still;
    int waited;
    still = 0;
    waited = 0;
    previous = -1;
    while (still < quiet && waited < timeout) begin
      @(posedge clk);
      waited++;
      total = rx_total[0] + rx_total[1] + rx_total[2] + rx_total[3];
      still = total == previous ? still + 1 : 0;
      previous = total;
    end
  endtask

  task automatic wait_all_rx_idle(int timeout);
    int waited;
    waited = 0;
    while (waited < timeout && (rx_valid != 0 || rx_queue[0].size() + rx_queue[1].size() +
                                rx_queue[2].size() + rx_queue[3].size() != 0)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Release a held path for one cycle at a time, so that it stops after every entry of the buffer
  task automatic pulse_path(bit landing, int pulses);
    for (int i = 0; i < pulses; i++) begin
      if (landing) landing_hold = '{0, 0};
      else tx_hold = '{0, 0, 0, 0};
      @(posedge clk);
      if (landing) landing_hold = '{1, 1};
      else tx_hold = '{1, 1, 1, 1};
      cycles(6);
    end
  endtask

  // Fill the buffer with one path held, step that path through it, then check the other path's rate
  task automatic fill_and_step(bit landing, int slot, logic [7:0] step, int pulses);
    int base[4];
    int mark[4];
    string held;
    held = landing ? "landing" : "tx";
    open_everywhere(slot, step, 32, 1'b1, 32);
    if (landing) landing_hold = '{1, 1};
    else tx_hold = '{1, 1, 1, 1};
    for (int c = 0; c < 4; c++) begin
      base[c] = rx_total[c];
      for (int k = 0; k < 32; k++) push_chunk(c, slot, k, 3, 1'b1, -1, 0);
    end
    wait_rx_settled(24, 600);
    for (int c = 0; c < 4; c++) begin
      $display("  ch%0d: %0d beats accepted with %0s held", c, rx_total[c] - base[c], held);
      if (rx_total[c] - base[c] < 128)
        fail($sformatf("ch%0d staged only %0d beats with %s held", c, rx_total[c] - base[c], held));
      if (!rx_valid[c] || rx_ready[c]) fail($sformatf("ch%0d rx not held with the buffer full", c));
    end
    pulse_path(landing, pulses);
    if (landing) landing_hold = '{0, 0};
    else tx_hold = '{0, 0, 0, 0};
    cycles(20);
    for (int c = 0; c < 4; c++) mark[c] = landing ? sent_beats[c] : landed_beats[c];
    cycles(100);
    for (int c = 0; c < 4; c++) begin
      mark[c] = (landing ? sent_beats[c] : landed_beats[c]) - mark[c];
      $display("  ch%0d: %0d beats %0s in 100 cycles after %0s resumed", c, mark[c],
               landing ? "forwarded" : "landed", held);
      if (mark[c] < 80)
        fail($sformatf("ch%0d: %0d beats on the other path in 100 cycles while %s drained the buffer",
                       c, mark[c], held));
    end
    for (int c = 0; c < 4; c++) wait_closed(c, slot, 1000);
  endtask

  // Fill the staging buffer from either side and release it, every beat checked on both paths
  task automatic test_staging();
    logic [7:0] step;
    int base[4];
    int waited;
    step = 8'(random32());

    // The forwarded row completes a slot only where its last forward follows the last landing
    for (int round = 0; round < 2; round++) begin
      $display("every slot forwards its chunk %0d to %0d last, after the slot has landed",
               32 * round, 32 * round + 31);
      for (int s = 0; s < STEP_SLOTS; s++)
        for (int c = 0; c < 4; c++)
          ctl_queue[c].push_back(open_packet(s, engine_contexts[c][s % 4], step + 8'(s),
                                             32 * round + s + 1, 1'b1, 32 * round + s + 1, s, 1'b0));
      wait_control(2000);
      cycles(open_settle);
      for (int s = 0; s < STEP_SLOTS; s++)
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 32 * round + s; k++) push_chunk(c, s, k, 0, 1'b1, -1, 0);
      wait_all_rx_idle(5000);
      waited = 0;
      while (waited < 600 && model.outstanding() - model.cq_expected[0].size() -
             model.cq_expected[1].size() - model.cq_expected[2].size() - model.cq_expected[3].size() != 0) begin
        @(posedge clk);
        waited++;
      end
      tx_hold = '{1, 1, 1, 1};
      for (int c = 0; c < 4; c++) begin
        base[c] = rx_total[c];
        for (int s = 0; s < STEP_SLOTS; s++) push_chunk(c, s, 32 * round + s, 0, 1'b1, -1, 0);
      end
      wait_all_rx_idle(400);
      for (int c = 0; c < 4; c++)
        if (rx_total[c] - base[c] != 2 * STEP_SLOTS)
          fail($sformatf("ch%0d accepted %0d of %0d beats with tx held", c, rx_total[c] - base[c],
                         2 * STEP_SLOTS));
      waited = 0;
      while (waited < 400 && (model.lnd_queue[0].size() + model.lnd_queue[1].size() +
                              model.lnd_queue[2].size() + model.lnd_queue[3].size() +
                              b_fifo[0].size() + b_fifo[1].size() != 0)) begin
        @(posedge clk);
        waited++;
      end
      cycles(60);
      for (int c = 0; c < 4; c++) begin
        if (model.lnd_queue[c].size() != 0) fail($sformatf("ch%0d did not land with tx held", c));
        for (int s = 0; s < STEP_SLOTS; s++)
          if (!model.slot_open(c, s)) fail($sformatf("ch%0d slot %0d closed before it was forwarded", c, s));
      end
      tx_hold = '{0, 0, 0, 0};
      for (int c = 0; c < 4; c++) for (int s = 0; s < STEP_SLOTS; s++) wait_closed(c, s, 1000);
    end

    $display("tx held until rx is held, stepped one beat at a time, then released");
    fill_and_step(1'b0, 21, step + 8'd40, 132);
    $display("landing held until rx is held, stepped one write at a time, then released");
    fill_and_step(1'b1, 22, step + 8'd41, 68);
    $display("the same from a buffer that starts one entry further on");
    fill_and_step(1'b1, 23, step + 8'd42, 68);
  endtask

  // Forward and landing stalls at different times, released one cycle apart
  task automatic test_stalls();
    int lowest;
    cycle_limit = 24000;
    setup_contexts();
    start_engine(5);
    cycles(300);

    // Stall tx before landing on one port and landing before tx on the other, then swap
    for (int phase = 0; phase < 2; phase++) begin
      $display("stall phase %0d: tx first on port %0d, landing first on port %0d", phase, phase,
               1 - phase);
      tx_hold[2 * phase] = 1;
      tx_hold[2 * phase + 1] = 1;
      landing_hold[1 - phase] = 1;
      cycles(100);
      landing_hold[phase] = 1;
      tx_hold[2 * (1 - phase)] = 1;
      tx_hold[2 * (1 - phase) + 1] = 1;
      cycles(100);
      landing_hold[phase] = 0;
      tx_hold[2 * (1 - phase)] = 0;
      tx_hold[2 * (1 - phase) + 1] = 0;
      cycles(1);
      tx_hold[2 * phase] = 0;
      tx_hold[2 * phase + 1] = 0;
      landing_hold[1 - phase] = 0;
      cycles(300);
    end

    measure(2048, "recovered_rate_permille", lowest);
    if (lowest < 1000) fail($sformatf("rate after the stalls %0d per mille, below 1000", lowest));
    drain(4000);
    test_staging();
    drain(2000);
  endtask

  // Context writes during full-rate landing, then an entry rewritten between two collectives
  task automatic test_config();
    int lowest;
    logic [7:0] step;
    logic [3:0] map;
    longint asked;
    cycle_limit = 9000;
    setup_contexts();
    start_engine(5);
    cycles(300);
    $display("context writes during full-rate landing");
    fork
      measure(4096, "config_rate_permille", lowest);
      for (int i = 0; i < 100; i++) begin
        if (i % 3 == 0) write_context(i % 4, 16 * (i % 4) + i % 4, model.context_table[16 * (i % 4) + i % 4]);
        else write_context(i % 4, 128 + i % 64, random_entry());
        cycles(40);
      end
    join
    if (lowest < 1000) fail($sformatf("rate with configuration writes %0d per mille", lowest));
    drain(3000);

    $display("entry rewritten between two collectives of one context and step");
    step = 8'(random32());
    write_context(1, 200, random_entry());
    wait_control(200);
    cycles(60);
    for (int round = 0; round < 2; round++) begin
      open_slot(1, 5, 8'd200, step, 2, 1'b1, 4, 9, 1'b0);
      open_slot(0, 6, 8'd200, step, 2, 1'b0, 0, 0, 1'b0);
      for (int k = 0; k < 2; k++) begin
        push_chunk(1, 5, k, 2, 1'b1, -1, 0);
        push_chunk(0, 6, k, 1, 1'b0, -1, 0);
      end
      wait_closed(1, 5, 2000);
      wait_closed(0, 6, 2000);
      if (round == 0) begin
        write_context(2, 200, random_entry());
        wait_control(200);
        cycles(100);
      end
    end

    // Move every channel to the other port between two-beat chunks of two contexts of one step
    // The move holds each lane empty at a chunk boundary while the other context's first beat
    // waits at its input, and that beat must still read its own entry.
    $display("two contexts of one step alternating on every channel, each moved to the other port");
    step = 8'(random32());
    for (int c = 0; c < 4; c++) begin
      ctl_queue[c].push_back(open_packet(24, engine_contexts[c][0], step, 32, 1'b0, 0, 0, 1'b0));
      ctl_queue[c].push_back(open_packet(25, engine_contexts[c][1], step, 32, 1'b0, 0, 0, 1'b0));
    end
    wait_control(100);
    cycles(open_settle);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 32; k++) begin
        push_chunk(c, 24, k, 0, 1'b0, -1, 0);
        push_chunk(c, 25, k, 0, 1'b0, -1, 0);
      end
    cycles(20);
    map = model.port_map ^ 4'b1111;
    asked = cycle;
    write_port_map(0, map);
    while (map_written < asked) @(posedge clk);
    for (int c = 0; c < 4; c++)
      if (rx_queue[c].size() == 0) fail($sformatf("ch%0d had no chunks left when the map was written", c));
    for (int c = 0; c < 4; c++) begin
      wait_closed(c, 24, 1000);
      wait_closed(c, 25, 1000);
      if (port_seen[c] != int'(map[c])) fail($sformatf("ch%0d did not move to port %0d", c, map[c]));
    end
    drain(1000);
  endtask

  // Multi-part configuration on all four lanes at once, each entry checked by landing through it
  task automatic test_multipart();
    logic [63:0] entry;
    logic [7:0] step;
    int index;
    cycle_limit = 9000;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int j = 0; j < 4; j++) begin
          index = 64 + 16 * lane + 4 * round + j;
          entry = random_entry();
          ctl_queue[lane].push_back(config_part(3'd1, 8'(index), entry, 0));
          if (j == 1) ctl_queue[lane].push_back(credit_packet(lane, 40, 8'd0, 1));
          ctl_queue[lane].push_back(config_part(3'd1, 8'(index), entry, 1));
          ctl_queue[lane].push_back(config_part(3'd1, 8'(index), entry, 2));
        end
      end
      if (round == 1) begin
        $display("broken part sequences on lane 0");
        entry = random_entry();
        ctl_queue[0].push_back(config_part(3'd1, 8'd64, entry, 0));
        ctl_queue[0].push_back(config_part(3'd1, 8'd64, entry, 2));
        ctl_queue[0].push_back(config_part(3'd1, 8'd65, entry, 1));
        ctl_queue[0].push_back(config_part(3'd1, 8'd65, entry, 2));
        ctl_queue[0].push_back(config_part(3'd1, 8'd66, entry, 0));
        ctl_queue[0].push_back(config_part(3'd1, 8'd66, entry, 1));
        ctl_queue[0].push_back(config_part(3'd7, 8'd66, entry, 2));
        entry = random_entry();
        ctl_queue[1].push_back(config_part(3'd1, 8'd67, entry, 0));
        ctl_queue[1].push_back(config_part(3'd1, 8'd67, entry, 1));
        ctl_queue[1].push_back(config_part(3'd1, 8'd67, random_entry(), 0));
        ctl_queue[1].push_back(config_part(3'd1, 8'd67, entry, 1));
        ctl_queue[1].push_back(config_part(3'd1, 8'd67, entry, 2));
      end
    end
    wait_control(2000);
    cycles(100);

    $display("landing through every written entry");
    for (int lane = 0; lane < 4; lane++) begin
      step = 8'(random32());
      for (int k = 0; k < 16; k++)
        ctl_queue[(lane + 1) % 4].push_back(open_packet(k, 8'(64 + 16 * lane + k), step + 8'(k), 1,
                                                        1'(k % 2), 2, k, 1'b0));
    end
    wait_control(500);
    cycles(10);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 16; k++)
        push_chunk((lane + 1) % 4, k, 0, random_range(0, 3), 1'(k % 2), -1, 0);
    drain(3000);
  endtask

  // Late and early credit returns around the reuse of a slot
  task automatic test_credit();
    logic [7:0] step;
    int count;
    int first;
    int waited;
    cycle_limit = 16000;
    setup_contexts();
    return_on[0] = 0;

    $display("slot 5 of ch0: step 1, then reused for step 2");
    open_slot(0, 5, engine_contexts[0][0], 8'd1, 4, 1'b1, 4, 17, 1'b1);
    for (int k = 0; k < 4; k++) push_chunk(0, 5, k, 0, 1'b1, -1, 0);
    wait_closed(0, 5, 1000);
    return_credit(0, 0, 5, 8'd2, 3);
    wait_control(100);
    cycles(20);
    open_slot(0, 5, engine_contexts[0][1], 8'd2, 4, 1'b1, 2, 17, 1'b1);
    return_credit(0, 0, 5, 8'd1, 4);
    return_credit(2, 0, 5, 8'd1, 4);
    for (int k = 0; k < 4; k++) push_chunk(0, 5, k, 0, 1'b1, -1, 0);
    cycles(150);
    if (forwarded_chunks(0, 5) != 2)
      fail($sformatf("ch0 slot 5 forwarded %0d chunks on a grant of 2", forwarded_chunks(0, 5)));
    return_credit(0, 0, 5, 8'd3, 2);
    return_credit(1, 0, 5, 8'd19, 2);
    cycles(100);
    if (forwarded_chunks(0, 5) != 2)
      fail($sformatf("ch0 slot 5 took a credit of another step (%0d chunks)", forwarded_chunks(0, 5)));
    return_credit(0, 0, 5, 8'd2, 1);
    cycles(100);
    if (forwarded_chunks(0, 5) != 3)
      fail($sformatf("ch0 slot 5 forwarded %0d chunks on a grant of 3", forwarded_chunks(0, 5)));
    return_credit(1, 0, 5, 8'd2, 1);
    wait_closed(0, 5, 1000);

    $display("ring credits around the open of ch2 slots 10 to 21");
    for (int k = 0; k < 12; k++) begin
      step = 8'(k + 3);
      if (k < 6) begin
        return_credit(3, 2, 10 + k, step, 1);
        cycles(6 - k);
        ctl_queue[2].push_back(open_packet(10 + k, engine_contexts[2][0], step, 3, 1'b1, 1, 0, 1'b0));
      end else begin
        ctl_queue[2].push_back(open_packet(10 + k, engine_contexts[2][0], step, 3, 1'b1, 1, 0, 1'b0));
        cycles(k - 6);
        return_credit(3, 2, 10 + k, step, 1);
      end
      wait_control(100);
      cycles(open_settle);
      for (int j = 0; j < 3; j++) push_chunk(2, 10 + k, j, 0, 1'b1, -1, 0);
      cycles(100);
      count = forwarded_chunks(2, 10 + k);
      $display("  offset %0d: %0d chunks forwarded", k - 6, count);
      if (count < 1 || count > 2) fail($sformatf("ch2 slot %0d forwarded %0d chunks", 10 + k, count));
      return_credit(2, 2, 10 + k, step, 2);
      wait_closed(2, 10 + k, 500);
    end

    // Keep the ring busy with credits that must be dropped, so some pass in the cycle of a take
    $display("ring credits of other steps pass ch1 slot 12 while it spends its grant");
    step = 8'(random32());
    for (int k = 0; k < 24; k++)
      for (int lane = 0; lane < 4; lane++)
        if (lane != 1) return_credit(lane, 1, 12, step + 8'(1 + (k + lane) % 15), 3);
    cycles(8);
    open_slot(1, 12, engine_contexts[1][0], step, 10, 1'b1, 6, 0, 1'b0);
    for (int k = 0; k < 10; k++) push_chunk(1, 12, k, 0, 1'b1, -1, 0);
    wait_control(400);
    cycles(60);
    if (forwarded_chunks(1, 12) != 6)
      fail($sformatf("ch1 slot 12 forwarded %0d chunks on a grant of 6 among credits of other steps",
                     forwarded_chunks(1, 12)));
    return_credit(1, 1, 12, step, 4);
    wait_closed(1, 12, 500);

    $display("one credit on every slot of every channel");
    step = 8'(random32());
    for (int s = 0; s < STEP_SLOTS; s++) begin
      for (int c = 0; c < 4; c++)
        ctl_queue[c].push_back(open_packet(s, engine_contexts[c][s % 4], step, 2, 1'b1, 1, s, 1'b0));
      wait_control(100);
      cycles(open_settle);
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 2; k++) push_chunk(c, s, k, 0, 1'b1, -1, 0);
      cycles(24);

      // Credits of zero leave the second chunk waiting
      for (int c = 0; c < 4; c++) begin
        return_credit(c, c, s, step, 0);
        return_credit((c + 1) % 4, c, s, step, 0);
      end
      cycles(30);
      for (int c = 0; c < 4; c++)
        if (forwarded_chunks(c, s) != 1)
          fail($sformatf("ch%0d slot %0d forwarded %0d chunks on one credit and two of zero", c, s,
                         forwarded_chunks(c, s)));

      // Free the head of the pipeline for the next slot
      for (int c = 0; c < 4; c++) return_credit(c, c, s, step, 1);
      for (int c = 0; c < 4; c++) wait_closed(c, s, 500);
    end

    $display("own and ring credits in one cycle, counter saturation");
    open_slot(1, 30, engine_contexts[1][0], 8'd9, 8, 1'b1, 250, 0, 1'b0);
    open_slot(1, 31, engine_contexts[1][0], 8'd9, 8, 1'b1, 0, 0, 1'b0);
    return_credit(1, 1, 30, 8'd9, 200);
    return_credit(3, 1, 31, 8'd9, 4);
    return_credit(1, 1, 31, 8'd9, 4);
    for (int k = 0; k < 8; k++) begin
      push_chunk(1, 30, k, 1, 1'b1, -1, 0);
      push_chunk(1, 31, k, 0, 1'b1, -1, 0);
    end
    wait_closed(1, 30, 1000);
    wait_closed(1, 31, 1000);

    // Every slot's counter reaches exactly 4 from the own lane and from the ring
    $display("credits of 4, 4, 1 and 1 on every slot from the own lane and the ring, each spent exactly");
    step = 8'(random32());
    for (int s = 0; s < STEP_SLOTS; s++)
      for (int c = 0; c < 4; c++)
        ctl_queue[c].push_back(open_packet(s, engine_contexts[c][s % 4], step, 10, 1'b1, 0, s, 1'b0));
    wait_control(1000);
    cycles(open_settle);
    for (int round = 0; round < 4; round++) begin
      first = round < 2 ? 4 * round : round + 6;
      count = round < 2 ? 4 : 1;
      for (int s = 0; s < STEP_SLOTS; s++)
        for (int c = 0; c < 4; c++)
          return_credit(round % 2 == 1 ? (c + 1 + s % 3) % 4 : c, c, s, step, count);
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < STEP_SLOTS; s++)
          for (int k = 0; k < count; k++)
            if (s != STEP_SLOTS - 1 || round == 0 || k != 0) push_chunk(c, s, first + k, 0, 1'b1, -1, 0);
        // One chunk more than the credit, left waiting at the head
        if (round < 3) push_chunk(c, STEP_SLOTS - 1, first + count, 0, 1'b1, -1, 0);
      end
      waited = 0;
      while (waited < 2000 && rx_queue[0].size() + rx_queue[1].size() + rx_queue[2].size() +
                              rx_queue[3].size() > (round < 3 ? 4 : 0)) begin
        @(posedge clk);
        waited++;
      end
      cycles(60);
      expect_forwarded(first + count, $sformatf("credits of %0d", count));
    end
    for (int c = 0; c < 4; c++) for (int s = 0; s < STEP_SLOTS; s++) wait_closed(c, s, 500);
    drain(2000);
  endtask

  task automatic expect_forwarded(int count, string after);
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < STEP_SLOTS; s++)
        if (forwarded_chunks(c, s) != count)
          fail($sformatf("ch%0d slot %0d forwarded %0d chunks after %s, expected %0d", c, s,
                         forwarded_chunks(c, s), after, count));
  endtask

  // Out of credit with credits crossing ports, then dropped chunks
  task automatic test_drops();
    logic [7:0] step[4];
    int base;
    longint start;
    cycle_limit = 9000;
    setup_contexts();

    $display("every channel out of credit, credits on the other ports' lanes");
    for (int c = 0; c < 4; c++) begin
      step[c] = 8'(random32());
      ctl_queue[c].push_back(open_packet(1, engine_contexts[c][0], step[c], 10, 1'b1, 0, 3, 1'b1));
      ctl_queue[c].push_back(open_packet(8, engine_contexts[c][1], step[c], 10, 1'b1, 0, 3, 1'b1));
    end
    wait_control(100);
    cycles(open_settle);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 10; k++) begin
        push_chunk(c, 1, k, 2, 1'b1, -1, 0);
        push_chunk(c, 8, k, 0, 1'b1, -1, 0);
      end
    cycles(300);
    for (int c = 0; c < 4; c++)
      if (forwarded_chunks(c, 1) + forwarded_chunks(c, 8) != 0)
        fail($sformatf("ch%0d forwarded without credit", c));
    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 4; c++) begin
        return_credit((c + 1 + k % 3) % 4, c, 1, step[c], 1);
        return_credit((c + 1 + (k + 1) % 3) % 4, c, 8, step[c], 1);
      end
    cycles(400);
    for (int c = 0; c < 4; c++)
      if (forwarded_chunks(c, 1) != 8 || forwarded_chunks(c, 8) != 8)
        fail($sformatf("ch%0d forwarded %0d and %0d chunks on 8 ring credits each", c,
                       forwarded_chunks(c, 1), forwarded_chunks(c, 8)));
    for (int c = 0; c < 4; c++) begin
      return_credit((c + 2) % 4, c, 1, step[c], 2);
      return_credit((c + 3) % 4, c, 8, step[c], 2);
    end
    for (int c = 0; c < 4; c++) begin
      wait_closed(c, 1, 3000);
      wait_closed(c, 8, 3000);
    end

    $display("chunks for a bad index, a wrong flag, closed slots and a duplicate");
    for (int c = 0; c < 4; c++)
      ctl_queue[c].push_back(open_packet(2, engine_contexts[c][1], step[c] + 1, 4, 1'b1, 8, 3, 1'b0));
    wait_control(100);
    cycles(open_settle);
    for (int c = 0; c < 4; c++) begin
      push_chunk(c, 2, 5, 3, 1'b1, -1, 0);
      push_chunk(c, 2, 4, 0, 1'b1, -1, 0);
      push_chunk(c, 2, 0, 1, 1'b0, -1, 0);
      push_chunk(c, 3, 0, 3, 1'b1, -1, 0);
      push_chunk(c, 1, 0, 0, 1'b1, -1, 0);
      push_chunk(c, 2, 0, 0, 1'b1, -1, 0);
      push_chunk(c, 2, 0, 2, 1'b1, -1, 0);
    end
    for (int c = 0; c < 4; c++) wait_rx_idle(c);
    cycles(20);

    $display("dropped chunks accepted at full rate");
    for (int c = 0; c < 4; c++) begin
      base = rx_total[c];
      for (int k = 0; k < 4; k++) push_chunk(c, 20 + k, k, 3, 1'b1, -1, 0);
      start = cycle;
      while (rx_total[c] < base + 64 && cycle < start + 400) @(posedge clk);
      $display("  ch%0d: 64 dropped beats in %0d cycles", c, cycle - start);
      if (cycle - start > 70) fail($sformatf("ch%0d took %0d cycles for 64 dropped beats", c, cycle - start));
    end
    for (int c = 0; c < 4; c++) for (int k = 1; k < 4; k++) push_chunk(c, 2, k, 1, 1'b1, -1, 0);
    for (int c = 0; c < 4; c++) wait_closed(c, 2, 2000);

    $display("40 dropped chunks in a row on every channel, faster than records leave");
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 40; k++)
        push_chunk(c, 20 + (7 * k + 5 * c) % (64 - 20), (3 * k + c) % 64, 0, 1'b1, -1, 0);
    drain(2000);

    // Slots above the table exist only where STEP_SLOTS is below 64
    if (STEP_SLOTS < 64) begin
      $display("open and chunks of slots at or above STEP_SLOTS");
      for (int c = 0; c < 4; c++) ctl_queue[c].push_back(open_packet(63, engine_contexts[c][0], 8'd1, 1, 1'b1, 1, 0, 1'b0));
      wait_control(100);
      cycles(open_settle);
      for (int c = 0; c < 4; c++) for (int k = 0; k < 3; k++) push_chunk(c, STEP_SLOTS + k, k, 1, 1'b1, -1, 0);
      for (int c = 0; c < 4; c++) push_chunk(c, 63, 0, 0, 1'b1, -1, 0);
      drain(1000);
    end
  endtask

  // Reset in mid-traffic on every interface, and traffic in the first cycle after it
  task automatic test_reset();
    int outstanding;
    logic [63:0] held_entry;
    logic [7:0] step;
    cycle_limit = 9000;
    setup_contexts();
    for (int c = 0; c < 4; c++) begin
      tx_stall_percent[c] = 20;
      return_cross_percent[c] = 50;
    end
    for (int p = 0; p < 2; p++) begin
      aw_stall_percent[p] = 20;
      w_stall_percent[p] = 20;
    end
    cq_stall_percent = 30;
    engine_chunks_min = 2;
    engine_chunks_max = 6;
    b_latency_min = 20;
    b_latency_max = 60;

    write_context(2, 222, random_entry());
    wait_control(100);
    for (int round = 0; round < 2; round++) begin
      start_engine(5);
      write_context(1, 220, random_entry());
      if (round == 1) write_port_map(0, 4'b0011);
      cycles(500 + 37 * round);
      cq_hold = 1;
      cycles(100);
      tx_hold[1] = 1;
      held_entry = random_entry();
      ctl_queue[2].push_back(config_part(3'd1, 8'd222, held_entry, 0));
      ctl_queue[2].push_back(config_part(3'd1, 8'd222, held_entry, 1));
      cycles(18);
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 4; k++) return_credit(lane, lane, 60 + k, 8'd0, 1);
      cycles(2);
      outstanding = b_fifo[0].size() + b_fifo[1].size();
      $display("reset %0d: rx_valid %b, ctl_valid %b, tx_valid %b, %0d writes without response, cq_valid %b",
               round, rx_valid, ctl_valid, tx_valid, outstanding, cq_valid);
      if (!cq_valid || !tx_valid[1] || outstanding == 0)
        fail("reset did not find traffic on every interface");
      // Reset with the link models, in round 1 for the minimum of four cycles
      @(negedge clk);
      hold_reset = 1;
      reset_links();
      cq_hold = 0;
      tx_hold[1] = 0;
      cycles(round == 0 ? 10 : 4);

      // Offer on every lane in the first cycle after reset
      step = 8'(random32());
      push_chunk(0, 9, 3, 1, 1'b1, -1, 0);
      push_stray(1);
      push_chunk(2, 3, 0, 0, 1'b1, -1, 0);
      push_chunk(3, 9, 1, 0, 1'b1, -1, 0);
      ctl_queue[0].push_back(open_packet(3, engine_contexts[0][1], step, 2, 1'b1, 2, 5, 1'b0));
      ctl_queue[1].push_back(open_packet(3, engine_contexts[1][1], step, 2, 1'b0, 0, 5, 1'b0));
      ctl_queue[2].push_back(credit_packet(2, 3, step, 1));
      ctl_queue[2].push_back(config_part(3'd1, 8'd222, held_entry, 2));
      write_context(3, 221, random_entry());
      @(negedge clk);
      hold_reset = 0;
      @(posedge clk);
      #(period_ns / 4.0);
      $display("first cycle after reset: rst_n %b, rx_valid %b, ctl_valid %b, rx_ready %b, ctl_ready %b",
               rst_n, rx_valid, ctl_valid, rx_ready, ctl_ready);
      if (rx_valid != 4'b1111 || ctl_valid != 4'b1111) fail("traffic not offered in the first cycle after reset");
      while (open_seen[1][3] < 0) @(posedge clk);
      wait_control(100);
      cycles(60);
      ctl_queue[3].push_back(open_packet(3, 8'd221, step, 2, 1'b1, 0, 5, 1'b1));
      ctl_queue[2].push_back(open_packet(4, 8'd222, step, 2, 1'b1, 2, 5, 1'b1));
      return_credit(3, 3, 3, step, 2);
      wait_control(100);
      cycles(open_settle);
      for (int k = 0; k < 2; k++) begin
        push_chunk(0, 3, k, 2, 1'b1, -1, 0);
        push_chunk(1, 3, k, 1, 1'b0, -1, 0);
        push_chunk(3, 3, k, 3, 1'b1, -1, 0);
        push_chunk(2, 4, k, 0, 1'b1, -1, 0);
      end
      for (int c = 0; c < 4; c++) if (c != 2) wait_closed(c, 3, 1000);
      wait_closed(2, 4, 1000);
    end
    drain(3000);
    test_first_token();
  endtask

  // Reset, then a record of channel c and a credit that it sends to the next channel
  // The record comes from a chunk of a closed slot, offered record_after cycles after the credit.
  // The credit releases a chunk that waits at the next channel's head, so both tokens show as
  // latencies at ports, the record's on cq and the credit's on the next channel's tx.
  task automatic record_and_credit(int c, int record_after, output int record_latency,
                                   output int credit_latency);
    int next;
    logic [7:0] step;
    longint start;
    next = (c + 1) % 4;
    step = 8'(random32());
    apply_reset(4);

    // Park a chunk without credit at the next channel's head
    open_slot(next, 7, engine_contexts[next][0], step, 1, 1'b1, 0, 7, 1'b0);
    push_chunk(next, 7, 0, 0, 1'b1, -1, 0);
    cycles(20);

    // Offer both, the later one record_after cycles behind
    start = cycle;
    if (record_after < 0) push_chunk(c, 9, 0, 0, 1'b1, -1, 0);
    else return_credit(c, next, 7, step, 1);
    cycles(record_after < 0 ? -record_after : record_after);
    if (record_after < 0) return_credit(c, next, 7, step, 1);
    else push_chunk(c, 9, 0, 0, 1'b1, -1, 0);

    // Wait for the record on cq and the forwarded chunk
    while ((forward_seen[next] < start || error_seen[c] < start) && cycle < start + 200) @(posedge clk);
    if (forward_seen[next] < start || error_seen[c] < start)
      fail($sformatf("ch%0d record or ch%0d forward missing after the first tokens", c, next));
    record_latency = int'(error_seen[c] - start_seen[c]);
    credit_latency = int'(forward_seen[next] - control_seen[c]);
  endtask

  // First token of each channel after reset, an error record against a credit
  // A token that loses a tie goes one injection spacing later, a cycle more than one asked for a
  // cycle late, so the record, which has the first turn, must never wait as long as the credit.
  task automatic test_first_token();
    localparam int FIRST = -5;
    localparam int OFFSETS = 7;
    int record_latency[OFFSETS];
    int credit_latency[OFFSETS];
    int record_least;
    int credit_least;
    int record_most;
    int credit_most;
    string record_waits;
    string credit_waits;

    // Quiet the link models
    for (int c = 0; c < 4; c++) begin
      tx_stall_percent[c] = 0;
      return_on[c] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      aw_stall_percent[p] = 0;
      w_stall_percent[p] = 0;
    end
    cq_stall_percent = 0;
    b_latency_min = 4;
    b_latency_max = 20;
    $display("first token after reset, the record offered %0d to %0d cycles after the credit", FIRST,
             FIRST + OFFSETS - 1);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < OFFSETS; k++)
        record_and_credit(c, FIRST + k, record_latency[k], credit_latency[k]);

      // Take the least latency of each as the one that did not wait
      record_least = record_latency[0];
      credit_least = credit_latency[0];
      for (int k = 1; k < OFFSETS; k++) begin
        if (record_latency[k] < record_least) record_least = record_latency[k];
        if (credit_latency[k] < credit_least) credit_least = credit_latency[k];
      end
      record_most = 0;
      credit_most = 0;
      record_waits = "";
      credit_waits = "";
      for (int k = 0; k < OFFSETS; k++) begin
        if (record_latency[k] - record_least > record_most) record_most = record_latency[k] - record_least;
        if (credit_latency[k] - credit_least > credit_most) credit_most = credit_latency[k] - credit_least;
        record_waits = {record_waits, $sformatf(" %0d", record_latency[k] - record_least)};
        credit_waits = {credit_waits, $sformatf(" %0d", credit_latency[k] - credit_least)};
      end
      $display("  ch%0d: record %0d cycles to cq, waits%s; credit %0d cycles to tx%0d, waits%s", c,
               record_least, record_waits, credit_least, (c + 1) % 4, credit_waits);

      // Judge the tie
      if (record_most == 0 || credit_most == 0)
        fail($sformatf("ch%0d: record and credit never met at the ring, the offsets miss the tie", c));
      else if (record_most >= credit_most)
        fail($sformatf("ch%0d: the record lost the first token after reset (waits %0d, credit %0d)", c,
                       record_most, credit_most));
    end
    drain(1000);
  endtask


  // Misframed, truncated and poisoned chunks, resent until their slots close
  task automatic test_framing();
    logic [7:0] step;
    bit fwd;
    cycle_limit = 9000;
    setup_contexts();
    for (int c = 0; c < 4; c++) begin
      fwd = c != 3;
      step = 8'(random32());
      ctl_queue[c].push_back(open_packet(4, engine_contexts[c][c], step, 6, fwd, 16, 33, 1'b1));
      ctl_queue[c].push_back(open_packet(6, engine_contexts[c][0], step + 8'd1, 4, fwd, 16, 34, 1'b0));
    end
    wait_control(100);
    cycles(open_settle);
    for (int c = 0; c < 4; c++) begin
      fwd = c != 3;
      push_stray(c);
      push_chunk(c, 4, 0, 3, fwd, -1, 5 + c);
      push_chunk(c, 4, 1, 2, fwd, -1, 0);
      push_chunk(c, 4, 2, 2, fwd, 3 + c, 0);
      push_chunk(c, 4, 3, 0, fwd, -1, 1);
      push_chunk(c, 4, 4, 1, fwd, -1, 0);
      push_stray(c);
      push_stray(c);
      push_chunk(c, 6, 0, 3, fwd, 15, 0);
      push_chunk(c, 4, 0, 3, fwd, -1, 0);
      push_chunk(c, 4, 2, 2, fwd, -1, 0);
      push_chunk(c, 4, 3, 0, fwd, -1, 0);
      push_chunk(c, 4, 5, 1, fwd, -1, 0);
      push_chunk(c, 6, 0, 3, fwd, -1, 0);
      push_chunk(c, 6, 1, 2, fwd, -1, 3);
      push_chunk(c, 6, 1, 1, fwd, -1, 0);
      push_chunk(c, 6, 2, 0, fwd, 1, 0);
      push_chunk(c, 6, 2, 2, fwd, -1, 0);
      push_chunk(c, 6, 3, 3, fwd, -1, 0);
    end
    for (int c = 0; c < 4; c++) begin
      wait_closed(c, 4, 2000);
      wait_closed(c, 6, 2000);
    end
    drain(2000);
  endtask

  // Write a port map under traffic and wait for every moved channel's first write on its new port
  task automatic remap_under_traffic(int lane, logic [3:0] map, int length);
    logic [3:0] moved;
    longint asked;
    longint settled;
    int bound;
    moved = model.port_map ^ map;
    asked = cycle;
    write_port_map(lane, map);
    while (map_written < asked && cycle < asked + length) @(posedge clk);
    if (map_written < asked)
      fail($sformatf("port map %b from lane %0d not written within %0d cycles", map, lane, length));

    // Allow the write's execution, one response latency and the pipeline to the port
    bound = 100 + b_latency_max + 16 + 16;
    for (int c = 0; c < 4; c++) begin
      if (!moved[c]) continue;
      while (port_seen[c] != int'(map[c]) && cycle <= map_written + bound) @(posedge clk);
      settled = cycle - map_written;
      $display("  ch%0d: first write on port %0d %0d cycles after the map write", c, map[c], settled);
      if (port_seen[c] != int'(map[c]))
        fail($sformatf("ch%0d wrote nothing on port %0d within %0d cycles of the map write", c,
                       map[c], bound));
    end
    while (cycle < asked + length) @(posedge clk);
  endtask

  // Backlog drain with rx active, then port map changes under traffic
  task automatic test_backlog();
    int chosen;
    int hold_start[4];
    int hold_end[4];
    cycle_limit = 12000;
    setup_contexts();
    for (int c = 0; c < 4; c++) return_cross_percent[c] = 10;
    start_engine(5);
    cycles(200);

    $display("backlogs on every channel with rx active");
    for (int c = 0; c < 4; c++) begin
      hold_start[c] = random_range(0, 100);
      hold_end[c] = hold_start[c] + random_range(40, 160);
    end
    for (int t = 0; t < 340; t++) begin
      for (int c = 0; c < 4; c++) begin
        if (t == hold_start[c]) tx_hold[c] = 1;
        if (t == hold_end[c]) tx_hold[c] = 0;
      end
      if (t == 150) landing_hold[0] = 1;
      if (t == 210) landing_hold[0] = 0;
      if (t == 240) landing_hold[1] = 1;
      if (t == 330) landing_hold[1] = 0;
      cycles(1);
    end
    cycles(400);

    $display("port map changes under traffic");
    remap_under_traffic(2, 4'b0011, 300);
    remap_under_traffic(0, 4'b0101, 300);
    for (int c = 0; c < 4; c++) begin
      chosen = -1;
      for (int s = 0; s < 64; s++) if (engine_state[c][s] == 2 && chosen < 0) chosen = s;
      if (chosen < 0) continue;
      b_error_epochs.push_back(engine_epoch[c][chosen]);
      $display("error response for ch%0d slot %0d", c, chosen);
    end
    remap_under_traffic(3, 4'b1110, 200);
    remap_under_traffic(1, 4'b1100, 300);
    drain(4000);
    if (b_error_epochs.size() != 0) fail("a slot chosen for an error response had no write");
  endtask

  // Three ranks: ch0 forwards into ch1, ch1 into ch2, which only lands
  task automatic test_ring();
    logic [7:0] step;
    cycle_limit = 9000;
    setup_contexts();
    loop_to[0] = 1;
    loop_to[1] = 2;
    return_on[0] = 1;
    return_on[1] = 1;
    return_cross_percent[0] = 0;
    return_cross_percent[1] = 0;
    step = 8'(random32());
    ctl_queue[2].push_back(open_packet(20, engine_contexts[2][1], step + 8'd2, 12, 1'b0, 0, 0, 1'b0));
    ctl_queue[1].push_back(open_packet(12, engine_contexts[1][2], step + 8'd1, 12, 1'b1, 2, 20, 1'b0));
    ctl_queue[0].push_back(open_packet(7, engine_contexts[0][3], step, 12, 1'b1, 2, 12, 1'b1));
    wait_control(100);
    cycles(open_settle);
    for (int k = 0; k < 12; k++) push_chunk(0, 7, k, k % 4, 1'b1, k == 5 ? 1 : -1, 0);
    while (rx_queue[0].size() != 0) @(posedge clk);
    cycles(200);
    $display("resending the poisoned chunk");
    push_chunk(0, 7, 5, 1, 1'b1, -1, 0);
    wait_closed(0, 7, 2000);
    wait_closed(1, 12, 2000);
    wait_closed(2, 20, 2000);
    drain(2000);
  endtask

  // Completion port held while many slots close; credits and configuration keep moving
  task automatic test_cq_hold();
    logic [7:0] step;
    int closed_before;
    int closes;
    int spare;
    int kept;
    cycle_limit = 9000;
    setup_contexts();
    cq_hold = 1;
    step = 8'(random32());
    closes = STEP_SLOTS >= 42 ? 40 : STEP_SLOTS - 2;
    spare = closes + 1;
    $display("%0d slots close on every channel with cq held", closes);
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < closes; s++)
        ctl_queue[c].push_back(open_packet(s, engine_contexts[c][s % 4], step + 8'(s), 1, 1'b1, 1,
                                           s, 1'b0));
    wait_control(500);
    cycles(open_settle);
    for (int c = 0; c < 4; c++) for (int s = 0; s < closes; s++) push_chunk(c, s, 0, 0, 1'b1, -1, 0);
    cycles(600);

    // Errors take the reservations that closes left, then 32 wait, and the next one is lost
    kept = 64 - (closes < 32 ? closes : 32);
    $display("%0d errors on ch0, the last with every reservation in use and the queue full", kept + 1);
    for (int k = 0; k < kept; k++) push_chunk(0, closes, k % 64, 0, 1'b1, -1, 0);
    wait_rx_idle(0);
    cycles(20);
    model.drop_errors[0] = 1;
    push_chunk(0, closes, 63, 0, 1'b1, -1, 0);
    wait_rx_idle(0);
    cycles(20);
    model.drop_errors[0] = 0;

    $display("configuration and crossing credits with cq held");
    for (int c = 0; c < 4; c++) write_context((c + 2) % 4, 150 + c, random_entry());
    wait_control(300);
    cycles(60);
    for (int c = 0; c < 4; c++)
      ctl_queue[c].push_back(open_packet(spare, 8'(150 + c), step, 4, 1'b1, 0, 1, 1'b1));
    wait_control(100);
    cycles(open_settle);
    for (int c = 0; c < 4; c++) for (int k = 0; k < 4; k++) push_chunk(c, spare, k, 1, 1'b1, -1, 0);
    cycles(50);
    for (int c = 0; c < 4; c++) return_credit((c + 1) % 4, c, spare, step, 4);
    cycles(300);
    for (int c = 0; c < 4; c++)
      if (forwarded_chunks(c, spare) != 4)
        fail($sformatf("ch%0d forwarded %0d of 4 chunks while cq was held", c, forwarded_chunks(c, spare)));
    if (records_closed != 0) fail("records left while cq_ready was low");
    for (int c = 0; c < 4; c++)
      if (model.lnd_queue[c].size() != 0) fail($sformatf("ch%0d landing stopped while cq was held", c));
    closed_before = records_closed;
    cq_hold = 0;
    drain(3000);
    $display("  %0d records after cq was released", records_closed - closed_before);
  endtask

  // Two-beat chunks at full rate with every credit on another port's lane
  task automatic test_crossing();
    int lowest;
    cycle_limit = 9000;
    setup_contexts();
    engine_length_weight = '{100, 0, 0, 0};
    engine_credit = 12;
    engine_chunks_min = 16;
    engine_chunks_max = 32;
    for (int c = 0; c < 4; c++) return_cross_percent[c] = 100;
    start_engine(5);
    cycles(400);
    // Ring tokens bound the rate here, so the check is that no channel starves
    measure(2048, "crossing_rate_permille", lowest);
    if (lowest < 100) fail($sformatf("a channel starved with crossing credits: %0d per mille", lowest));
    drain(3000);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_config();
      "multipart": test_multipart();
      "credit": test_credit();
      "drops": test_drops();
      "reset": test_reset();
      "framing": test_framing();
      "backlog": test_backlog();
      "ring": test_ring();
      "cq_hold": test_cq_hold();
      "crossing": test_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
