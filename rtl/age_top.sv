// Ameland-AGE top level

module age_top (
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Transport, channel 0
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [255:0] rx0_data,
  input  logic [31:0]  rx0_hdr,
  input  logic         rx0_ctl_valid,
  output logic         rx0_ctl_ready,
  input  logic [63:0]  rx0_ctl_data,
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic [255:0] tx0_data,
  output logic [31:0]  tx0_hdr,

  // Transport, channel 1
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [255:0] rx1_data,
  input  logic [31:0]  rx1_hdr,
  input  logic         rx1_ctl_valid,
  output logic         rx1_ctl_ready,
  input  logic [63:0]  rx1_ctl_data,
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [255:0] tx1_data,
  output logic [31:0]  tx1_hdr,

  // Transport, channel 2
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic [255:0] rx2_data,
  input  logic [31:0]  rx2_hdr,
  input  logic         rx2_ctl_valid,
  output logic         rx2_ctl_ready,
  input  logic [63:0]  rx2_ctl_data,
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [255:0] tx2_data,
  output logic [31:0]  tx2_hdr,

  // Transport, channel 3
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic [255:0] rx3_data,
  input  logic [31:0]  rx3_hdr,
  input  logic         rx3_ctl_valid,
  output logic         rx3_ctl_ready,
  input  logic [63:0]  rx3_ctl_data,
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic [255:0] tx3_data,
  output logic [31:0]  tx3_hdr,

  // Landing port 0
  output logic         lnd0_awvalid,
  input  logic         lnd0_awready,
  output logic [47:0]  lnd0_awaddr,
  output logic [1:0]   lnd0_awid,
  output logic [7:0]   lnd0_awlen,
  output logic [2:0]   lnd0_awsize,
  output logic [1:0]   lnd0_awburst,
  output logic         lnd0_wvalid,
  input  logic         lnd0_wready,
  output logic [511:0] lnd0_wdata,
  output logic [63:0]  lnd0_wstrb,
  output logic         lnd0_wlast,
  input  logic         lnd0_bvalid,
  output logic         lnd0_bready,
  input  logic [1:0]   lnd0_bid,
  input  logic [1:0]   lnd0_bresp,

  // Landing port 1
  output logic         lnd1_awvalid,
  input  logic         lnd1_awready,
  output logic [47:0]  lnd1_awaddr,
  output logic [1:0]   lnd1_awid,
  output logic [7:0]   lnd1_awlen,
  output logic [2:0]   lnd1_awsize,
  output logic [1:0]   lnd1_awburst,
  output logic         lnd1_wvalid,
  input  logic         lnd1_wready,
  output logic [511:0] lnd1_wdata,
  output logic [63:0]  lnd1_wstrb,
  output logic         lnd1_wlast,
  input  logic         lnd1_bvalid,
  output logic         lnd1_bready,
  input  logic [1:0]   lnd1_bid,
  input  logic [1:0]   lnd1_bresp,

  // Completion port
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data
);

  logic              top_reset_n;
  logic [3:0]        partition_reset_n;

  logic [3:0]        lnd_valid;
  logic [3:0]        lnd_ready;
  logic [3:0][255:0] lnd_data;
  logic [3:0][25:0]  lnd_tag;
  logic [3:0]        lnd_bad;
  logic [3:0]        lnd_done;
  logic [3:0]        lnd_error;

  logic [39:0]       ring_top_to_ch0;
  logic [39:0]       ring_ch0_to_ch1;
  logic [39:0]       ring_ch1_to_ch2;
  logic [39:0]       ring_ch2_to_ch3;
  logic [39:0]       ring_ch3_to_top;
  logic              take_valid;
  logic [39:0]       take_token;
  logic              inject_valid;
  logic              inject_ready;
  logic [39:0]       inject_token;

  logic [7:0]        scan_ch0_to_ch1;
  logic [7:0]        scan_ch1_to_ch2;
  logic [7:0]        scan_ch2_to_ch3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        scan_ch3_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic              context_write_valid;
  logic [7:0]        context_write_index;
  logic [63:0]       context_write_data;
  logic              map_write_valid;
  logic [3:0]        map_write_data;

  logic              table_write;
  logic [7:0]        table_index;
  logic [3:0]        read_request;
  logic [3:0]        read_urgent;
  logic [3:0][7:0]   read_context;
  logic [3:0][7:0]   read_step;
  logic [3:0]        read_grant;
  logic [3:0][41:0]  entry_base;
  logic [3:0][4:0]   entry_shift;
  logic [3:0][7:0]   entry_step;

  // Scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Reset pipeline
  age_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .top_reset_n       (top_reset_n),
    .partition_reset_n (partition_reset_n)
  );

  // Channel 0
  age_channel u_ch0 (
    .clk          (clk),
    .rst_n        (partition_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_ch0_to_ch1),
    .rx_valid     (rx0_valid),
    .rx_ready     (rx0_ready),
    .rx_data      (rx0_data),
    .rx_hdr       (rx0_hdr),
    .rx_ctl_valid (rx0_ctl_valid),
    .rx_ctl_ready (rx0_ctl_ready),
    .rx_ctl_data  (rx0_ctl_data),
    .tx_valid     (tx0_valid),
    .tx_ready     (tx0_ready),
    .tx_data      (tx0_data),
    .tx_hdr       (tx0_hdr),
    .lnd_valid    (lnd_valid[0]),
    .lnd_ready    (lnd_ready[0]),
    .lnd_data     (lnd_data[0]),
    .lnd_tag      (lnd_tag[0]),
    .lnd_bad      (lnd_bad[0]),
    .lnd_done     (lnd_done[0]),
    .lnd_error    (lnd_error[0]),
    .sb_in        (ring_top_to_ch0),
    .sb_out       (ring_ch0_to_ch1)
  );

  // Channel 1
  age_channel u_ch1 (
    .clk          (clk),
    .rst_n        (partition_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_ch0_to_ch1),
    .scan_out     (scan_ch1_to_ch2),
    .rx_valid     (rx1_valid),
    .rx_ready     (rx1_ready),
    .rx_data      (rx1_data),
    .rx_hdr       (rx1_hdr),
    .rx_ctl_valid (rx1_ctl_valid),
    .rx_ctl_ready (rx1_ctl_ready),
    .rx_ctl_data  (rx1_ctl_data),
    .tx_valid     (tx1_valid),
    .tx_ready     (tx1_ready),
    .tx_data      (tx1_data),
    .tx_hdr       (tx1_hdr),
    .lnd_valid    (lnd_valid[1]),
    .lnd_ready    (lnd_ready[1]),
    .lnd_data     (lnd_data[1]),
    .lnd_tag      (lnd_tag[1]),
    .lnd_bad      (lnd_bad[1]),
    .lnd_done     (lnd_done[1]),
    .lnd_error    (lnd_error[1]),
    .sb_in        (ring_ch0_to_ch1),
    .sb_out       (ring_ch1_to_ch2)
  );

  // Channel 2
  age_channel u_ch2 (
    .clk          (clk),
    .rst_n        (partition_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_ch1_to_ch2),
    .scan_out     (scan_ch2_to_ch3),
    .rx_valid     (rx2_valid),
    .rx_ready     (rx2_ready),
    .rx_data      (rx2_data),
    .rx_hdr       (rx2_hdr),
    .rx_ctl_valid (rx2_ctl_valid),
    .rx_ctl_ready (rx2_ctl_ready),
    .rx_ctl_data  (rx2_ctl_data),
    .tx_valid     (tx2_valid),
    .tx_ready     (tx2_ready),
    .tx_data      (tx2_data),
    .tx_hdr       (tx2_hdr),
    .lnd_valid    (lnd_valid[2]),
    .lnd_ready    (lnd_ready[2]),
    .lnd_data     (lnd_data[2]),
    .lnd_tag      (lnd_tag[2]),
    .lnd_bad      (lnd_bad[2]),
    .lnd_done     (lnd_done[2]),
    .lnd_error    (lnd_error[2]),
    .sb_in        (ring_ch1_to_ch2),
    .sb_out       (ring_ch2_to_ch3)
  );

  // Channel 3
  age_channel u_ch3 (
    .clk          (clk),
    .rst_n        (partition_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_ch2_to_ch3),
    .scan_out     (scan_ch3_out),
    .rx_valid     (rx3_valid),
    .rx_ready     (rx3_ready),
    .rx_data      (rx3_data),
    .rx_hdr       (rx3_hdr),
    .rx_ctl_valid (rx3_ctl_valid),
    .rx_ctl_ready (rx3_ctl_ready),
    .rx_ctl_data  (rx3_ctl_data),
    .tx_valid     (tx3_valid),
    .tx_ready     (tx3_ready),
    .tx_data      (tx3_data),
    .tx_hdr       (tx3_hdr),
    .lnd_valid    (lnd_valid[3]),
    .lnd_ready    (lnd_ready[3]),
    .lnd_data     (lnd_data[3]),
    .lnd_tag      (lnd_tag[3]),
    .lnd_bad      (lnd_bad[3]),
    .lnd_done     (lnd_done[3]),
    .lnd_error    (lnd_error[3]),
    .sb_in        (ring_ch2_to_ch3),
    .sb_out       (ring_ch3_to_top)
  );

  // Ring node of the top
  age_sideband #(.NODE(4)) u_sideband (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .sb_in        (ring_ch3_to_top),
    .sb_out       (ring_top_to_ch0),
    .take_valid   (take_valid),
    .take_token   (take_token),
    .inject_valid (inject_valid),
    .inject_ready (inject_ready),
    .inject_token (inject_token)
  );

  // Configuration decoder
  age_config u_config (
    .clk                 (clk),
    .reset_n             (top_reset_n),
    .take_valid          (take_valid),
    .take_token          (take_token),
    .context_write_valid (context_write_valid),
    .context_write_index (context_write_index),
    .context_write_data  (context_write_data),
    .map_write_valid     (map_write_valid),
    .map_write_data      (map_write_data)
  );

  // Context table
  age_context u_context (
    .clk           (clk),
    .reset_n       (top_reset_n),
    .write_valid   (context_write_valid),
    .write_index   (context_write_index),
    .write_data    (context_write_data),
    .read_request  (read_request),
    .read_urgent   (read_urgent),
    .read_context  (read_context),
    .read_step     (read_step),
    .read_grant    (read_grant),
    .entry_base    (entry_base),
    .entry_shift   (entry_shift),
    .entry_step    (entry_step),
    .table_write   (table_write),
    .table_index   (table_index)
  );

  // Landing crossbar
  age_xbar u_xbar (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .lnd_valid       (lnd_valid),
    .lnd_ready       (lnd_ready),
    .lnd_data        (lnd_data),
    .lnd_tag         (lnd_tag),
    .lnd_bad         (lnd_bad),
    .lnd_done        (lnd_done),
    .lnd_error       (lnd_error),
    .write_valid     (table_write),
    .write_index     (table_index),
    .read_request    (read_request),
    .read_urgent     (read_urgent),
    .read_context    (read_context),
    .read_step       (read_step),
    .read_grant      (read_grant),
    .entry_base      (entry_base),
    .entry_shift     (entry_shift),
    .entry_step      (entry_step),
    .map_write_valid (map_write_valid),
    .map_write_data  (map_write_data),
    .awvalid         ({lnd1_awvalid, lnd0_awvalid}),
    .awready         ({lnd1_awready, lnd0_awready}),
    .awaddr          ({lnd1_awaddr, lnd0_awaddr}),
    .awid            ({lnd1_awid, lnd0_awid}),
    .awlen           ({lnd1_awlen, lnd0_awlen}),
    .awsize          ({lnd1_awsize, lnd0_awsize}),
    .awburst         ({lnd1_awburst, lnd0_awburst}),
    .wvalid          ({lnd1_wvalid, lnd0_wvalid}),
    .wready          ({lnd1_wready, lnd0_wready}),
    .wdata           ({lnd1_wdata, lnd0_wdata}),
    .wstrb           ({lnd1_wstrb, lnd0_wstrb}),
    .wlast           ({lnd1_wlast, lnd0_wlast}),
    .bvalid          ({lnd1_bvalid, lnd0_bvalid}),
    .bready          ({lnd1_bready, lnd0_bready}),
    .bid             ({lnd1_bid, lnd0_bid}),
    .bresp           ({lnd1_bresp, lnd0_bresp})
  );

  // Completion queue
  age_completion u_completion (
    .clk          (clk),
    .reset_n      (top_reset_n),
    .take_valid   (take_valid),
    .take_token   (take_token),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_data      (cq_data),
    .inject_valid (inject_valid),
    .inject_ready (inject_ready),
    .inject_token (inject_token)
  );

endmodule
