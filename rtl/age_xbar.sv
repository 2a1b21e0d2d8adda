// Landing crossbar

module age_xbar (
  input  logic              clk,
  input  logic              reset_n,

  // Partition landing streams
  input  logic [3:0]        lnd_valid,
  output logic [3:0]        lnd_ready,
  input  logic [3:0][255:0] lnd_data,
  input  logic [3:0][25:0]  lnd_tag,
  input  logic [3:0]        lnd_bad,
  output logic [3:0]        lnd_done,
  output logic [3:0]        lnd_error,

  // Context lookup
  input  logic              write_valid,
  input  logic [7:0]        write_index,
  output logic [3:0]        read_request,
  output logic [3:0]        read_urgent,
  output logic [3:0][7:0]   read_context,
  output logic [3:0][7:0]   read_step,
  input  logic [3:0]        read_grant,
  input  logic [3:0][41:0]  entry_base,
  input  logic [3:0][4:0]   entry_shift,
  input  logic [3:0][7:0]   entry_step,

  // Port map write
  input  logic              map_write_valid,
  input  logic [3:0]        map_write_data,

  // AXI4 write ports
  output logic [1:0]        awvalid,
  input  logic [1:0]        awready,
  output logic [1:0][47:0]  awaddr,
  output logic [1:0][1:0]   awid,
  output logic [1:0][7:0]   awlen,
  output logic [1:0][2:0]   awsize,
  output logic [1:0][1:0]   awburst,
  output logic [1:0]        wvalid,
  input  logic [1:0]        wready,
  output logic [1:0][511:0] wdata,
  output logic [1:0][63:0]  wstrb,
  output logic [1:0]        wlast,
  input  logic [1:0]        bvalid,
  output logic [1:0]        bready,
  input  logic [1:0][1:0]   bid,
  input  logic [1:0][1:0]   bresp
);

  localparam logic [3:0] MAP_AT_RESET = 4'b1100;

  logic [3:0]        port_map;
  logic [3:0]        port_next;
  logic [3:0]        pair_offer;
  logic [3:0]        pair_grant;
  logic [3:0][41:0]  pair_base;
  logic [3:0][4:0]   pair_shift;
  logic [3:0][7:0]   pair_step;
  logic [3:0][8:0]   pair_offset;
  logic [3:0][511:0] pair_data;
  logic [3:0][63:0]  pair_strobe;
  logic [1:0][3:0]   port_request;
  logic [1:0][3:0]   port_grant;
  logic [1:0]        response_valid;
  logic [1:0][1:0]   response_channel;
  logic [1:0]        response_error;
  logic [3:0][1:0]   response_count;
  logic [3:0][1:0]   returned_count;
  logic [3:0]        response_done;
  logic [3:0]        response_failed;

  // Port map register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_map <= MAP_AT_RESET;
    end else if (map_write_valid) begin
      port_map <= map_write_data;
    end
  end

  // Channel lanes
  for (genvar c = 0; c < 4; c++) begin : g_lane
    age_lane #(.PORT_AT_RESET(MAP_AT_RESET[c])) u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .lnd_valid      (lnd_valid[c]),
      .lnd_ready      (lnd_ready[c]),
      .lnd_data       (lnd_data[c]),
      .lnd_tag        (lnd_tag[c]),
      .lnd_bad        (lnd_bad[c]),
      .write_valid    (write_valid),
      .write_index    (write_index),
      .read_request   (read_request[c]),
      .read_urgent    (read_urgent[c]),
      .read_context   (read_context[c]),
      .read_step      (read_step[c]),
      .read_grant     (read_grant[c]),
      .entry_base     (entry_base[c]),
      .entry_shift    (entry_shift[c]),
      .entry_step     (entry_step[c]),
      .port_select    (port_map[c]),
      .port_next       (port_next[c]),
      .pair_offer      (pair_offer[c]),
      .pair_grant     (pair_grant[c]),
      .pair_base      (pair_base[c]),
      .pair_shift     (pair_shift[c]),
      .pair_step      (pair_step[c]),
      .pair_offset    (pair_offset[c]),
      .pair_data      (pair_data[c]),
      .pair_strobe    (pair_strobe[c]),
      .response_count (returned_count[c])
    );
  end

  // Route next cycle's requests to each channel's port
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pair_grant[c] = port_grant[0][c] || port_grant[1][c];
      port_request[0][c] = pair_offer[c] && !pair_grant[c] && !port_next[c];
      port_request[1][c] = pair_offer[c] && !pair_grant[c] && port_next[c];
    end
  end

  // Write ports
  for (genvar p = 0; p < 2; p++) begin : g_port
    age_port u_port (
      .clk              (clk),
      .reset_n          (reset_n),
      .request          (port_request[p]),
      .grant            (port_grant[p]),
      .address_base     (pair_base),
      .address_shift    (pair_shift),
      .address_step     (pair_step),
      .address_offset   (pair_offset),
      .data             (pair_data),
      .strobe           (pair_strobe),
      .awvalid          (awvalid[p]),
      .awready          (awready[p]),
      .awaddr           (awaddr[p]),
      .awid             (awid[p]),
      .awlen            (awlen[p]),
      .awsize           (awsize[p]),
      .awburst          (awburst[p]),
      .wvalid           (wvalid[p]),
      .wready           (wready[p]),
      .wdata            (wdata[p]),
      .wstrb            (wstrb[p]),
      .wlast            (wlast[p]),
      .bvalid           (bvalid[p]),
      .bready           (bready[p]),
      .bid              (bid[p]),
      .bresp            (bresp[p]),
      .response_valid   (response_valid[p]),
      .response_channel (response_channel[p]),
      .response_error   (response_error[p])
    );
  end

  // Route write responses to their channel
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      response_count[c] = {1'b0, response_valid[0] && response_channel[0] == 2'(c)}
                        + {1'b0, response_valid[1] && response_channel[1] == 2'(c)};
      response_done[c] = response_count[c] != 2'd0;
      response_failed[c] = (response_valid[0] && response_channel[0] == 2'(c) && response_error[0])
                        || (response_valid[1] && response_channel[1] == 2'(c) && response_error[1]);
    end
  end

  // Landing-done pulses, and the counts that the lanes take off their writes outstanding
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnd_done <= 4'd0;
      lnd_error <= 4'd0;
      returned_count <= '0;
    end else begin
      lnd_done <= response_done;
      lnd_error <= response_failed;
      returned_count <= response_count;
    end
  end

endmodule
