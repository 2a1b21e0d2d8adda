// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime Period = 0.941ns;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic rx0_valid;
  wire  rx0_ready;
  logic [255:0] rx0_data;
  logic [31:0] rx0_hdr;
  logic rx0_ctl_valid;
  wire  rx0_ctl_ready;
  logic [63:0] rx0_ctl_data;
  wire  tx0_valid;
  logic tx0_ready;
  wire  [255:0] tx0_data;
  wire  [31:0] tx0_hdr;
  logic rx1_valid;
  wire  rx1_ready;
  logic [255:0] rx1_data;
  logic [31:0] rx1_hdr;
  logic rx1_ctl_valid;
  wire  rx1_ctl_ready;
  logic [63:0] rx1_ctl_data;
  wire  tx1_valid;
  logic tx1_ready;
  wire  [255:0] tx1_data;
  wire  [31:0] tx1_hdr;
  logic rx2_valid;
  wire  rx2_ready;
  logic [255:0] rx2_data;
  logic [31:0] rx2_hdr;
  logic rx2_ctl_valid;
  wire  rx2_ctl_ready;
  logic [63:0] rx2_ctl_data;
  wire  tx2_valid;
  logic tx2_ready;
  wire  [255:0] tx2_data;
  wire  [31:0] tx2_hdr;
  logic rx3_valid;
  wire  rx3_ready;
  logic [255:0] rx3_data;
  logic [31:0] rx3_hdr;
  logic rx3_ctl_valid;
  wire  rx3_ctl_ready;
  logic [63:0] rx3_ctl_data;
  wire  tx3_valid;
  logic tx3_ready;
  wire  [255:0] tx3_data;
  wire  [31:0] tx3_hdr;
  wire  lnd0_awvalid;
  logic lnd0_awready;
  wire  [47:0] lnd0_awaddr;
  wire  [1:0] lnd0_awid;
  wire  [7:0] lnd0_awlen;
  wire  [2:0] lnd0_awsize;
  wire  [1:0] lnd0_awburst;
  wire  lnd0_wvalid;
  logic lnd0_wready;
  wire  [511:0] lnd0_wdata;
  wire  [63:0] lnd0_wstrb;
  wire  lnd0_wlast;
  logic lnd0_bvalid;
  wire  lnd0_bready;
  logic [1:0] lnd0_bid;
  logic [1:0] lnd0_bresp;
  wire  lnd1_awvalid;
  logic lnd1_awready;
  wire  [47:0] lnd1_awaddr;
  wire  [1:0] lnd1_awid;
  wire  [7:0] lnd1_awlen;
  wire  [2:0] lnd1_awsize;
  wire  [1:0] lnd1_awburst;
  wire  lnd1_wvalid;
  logic lnd1_wready;
  wire  [511:0] lnd1_wdata;
  wire  [63:0] lnd1_wstrb;
  wire  lnd1_wlast;
  logic lnd1_bvalid;
  wire  lnd1_bready;
  logic [1:0] lnd1_bid;
  logic [1:0] lnd1_bresp;
  wire  cq_valid;
  logic cq_ready;
  wire  [63:0] cq_data;

  int reset_cycles = 8;
  int check_from = 4;
  int idle_cycles = 300;
  int cycle = 0;
  int errors = 0;

  age_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx0_valid     (rx0_valid),
    .rx0_ready     (rx0_ready),
    .rx0_data      (rx0_data),
    .rx0_hdr       (rx0_hdr),
    .rx0_ctl_valid (rx0_ctl_valid),
    .rx0_ctl_ready (rx0_ctl_ready),
    .rx0_ctl_data  (rx0_ctl_data),
    .tx0_valid     (tx0_valid),
    .tx0_ready     (tx0_ready),
    .tx0_data      (tx0_data),
    .tx0_hdr       (tx0_hdr),
    .rx1_valid     (rx1_valid),
    .rx1_ready     (rx1_ready),
    .rx1_data      (rx1_data),
    .rx1_hdr       (rx1_hdr),
    .rx1_ctl_valid (rx1_ctl_valid),
    .rx1_ctl_ready (rx1_ctl_ready),
    .rx1_ctl_data  (rx1_ctl_data),
    .tx1_valid     (tx1_valid),
    .tx1_ready     (tx1_ready),
    .tx1_data      (tx1_data),
    .tx1_hdr       (tx1_hdr),
    .rx2_valid     (rx2_valid),
    .rx2_ready     (rx2_ready),
    .rx2_data      (rx2_data),
    .rx2_hdr       (rx2_hdr),
    .rx2_ctl_valid (rx2_ctl_valid),
    .rx2_ctl_ready (rx2_ctl_ready),
    .rx2_ctl_data  (rx2_ctl_data),
    .tx2_valid     (tx2_valid),
    .tx2_ready     (tx2_ready),
    .tx2_data      (tx2_data),
    .tx2_hdr       (tx2_hdr),
    .rx3_valid     (rx3_valid),
    .rx3_ready     (rx3_ready),
    .rx3_data      (rx3_data),
    .rx3_hdr       (rx3_hdr),
    .rx3_ctl_valid (rx3_ctl_valid),
    .rx3_ctl_ready (rx3_ctl_ready),
    .rx3_ctl_data  (rx3_ctl_data),
    .tx3_valid     (tx3_valid),
    .tx3_ready     (tx3_ready),
    .tx3_data      (tx3_data),
    .tx3_hdr       (tx3_hdr),
    .lnd0_awvalid  (lnd0_awvalid),
    .lnd0_awready  (lnd0_awready),
    .lnd0_awaddr   (lnd0_awaddr),
    .lnd0_awid     (lnd0_awid),
    .lnd0_awlen    (lnd0_awlen),
    .lnd0_awsize   (lnd0_awsize),
    .lnd0_awburst  (lnd0_awburst),
    .lnd0_wvalid   (lnd0_wvalid),
    .lnd0_wready   (lnd0_wready),
    .lnd0_wdata    (lnd0_wdata),
    .lnd0_wstrb    (lnd0_wstrb),
    .lnd0_wlast    (lnd0_wlast),
    .lnd0_bvalid   (lnd0_bvalid),
    .lnd0_bready   (lnd0_bready),
    .lnd0_bid      (lnd0_bid),
    .lnd0_bresp    (lnd0_bresp),
    .lnd1_awvalid  (lnd1_awvalid),
    .lnd1_awready  (lnd1_awready),
    .lnd1_awaddr   (lnd1_awaddr),
    .lnd1_awid     (lnd1_awid),
    .lnd1_awlen    (lnd1_awlen),
    .lnd1_awsize   (lnd1_awsize),
    .lnd1_awburst  (lnd1_awburst),
    .lnd1_wvalid   (lnd1_wvalid),
    .lnd1_wready   (lnd1_wready),
    .lnd1_wdata    (lnd1_wdata),
    .lnd1_wstrb    (lnd1_wstrb),
    .lnd1_wlast    (lnd1_wlast),
    .lnd1_bvalid   (lnd1_bvalid),
    .lnd1_bready   (lnd1_bready),
    .lnd1_bid      (lnd1_bid),
    .lnd1_bresp    (lnd1_bresp),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_data       (cq_data)
  );

  always #(Period / 2) clk = ~clk;

  // Control outputs under check
  localparam int Controls = 19;
  localparam string Names [Controls] = '{
    "rx0_ready", "rx1_ready", "rx2_ready", "rx3_ready",
    "rx0_ctl_ready", "rx1_ctl_ready", "rx2_ctl_ready", "rx3_ctl_ready",
    "tx0_valid", "tx1_valid", "tx2_valid", "tx3_valid",
    "lnd0_awvalid", "lnd1_awvalid", "lnd0_wvalid", "lnd1_wvalid",
    "lnd0_bready", "lnd1_bready", "cq_valid"
  };
  wire [Controls-1:0] controls = {
    cq_valid, lnd1_bready, lnd0_bready, lnd1_wvalid, lnd0_wvalid, lnd1_awvalid, lnd0_awvalid,
    tx3_valid, tx2_valid, tx1_valid, tx0_valid,
    rx3_ctl_ready, rx2_ctl_ready, rx1_ctl_ready, rx0_ctl_ready,
    rx3_ready, rx2_ready, rx1_ready, rx0_ready
  };
  int known_from [Controls];

  // Hold every input idle: no valid, sinks ready, scan off
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx0_ctl_valid, rx1_ctl_valid, rx2_ctl_valid, rx3_ctl_valid} = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
    {rx0_hdr, rx1_hdr, rx2_hdr, rx3_hdr} = '0;
    {rx0_ctl_data, rx1_ctl_data, rx2_ctl_data, rx3_ctl_data} = '0;
    {tx0_ready, tx1_ready, tx2_ready, tx3_ready} = '1;
    {lnd0_awready, lnd1_awready, lnd0_wready, lnd1_wready} = '1;
    {lnd0_bvalid, lnd1_bvalid, lnd0_bid, lnd1_bid, lnd0_bresp, lnd1_bresp} = '0;
    cq_ready = 1'b1;
    foreach (known_from[index]) known_from[index] = -1;
  end

  // Read the outputs on the falling edge, a half cycle after the registers
  task automatic sample(input bit in_reset);
    @(negedge clk);
    cycle++;
    foreach (known_from[index]) begin
      if (!$isunknown(controls[index]) && known_from[index] < 0) begin
        known_from[index] = cycle;
      end else if ($isunknown(controls[index])) begin
        known_from[index] = -1;
      end
    end
    if (cycle >= check_from && $isunknown(controls)) begin
      foreach (Names[index]) begin
        if ($isunknown(controls[index])) begin
          errors++;
          if (errors <= 20) begin
            $error("reset: %s is %b after edge %0d (%0s)", Names[index], controls[index], cycle,
                   in_reset ? "in reset" : "out of reset");
          end
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("reset: rst_n low for %0d edges, %0d control outputs checked from edge %0d for %0d cycles",
             reset_cycles, Controls, check_from, reset_cycles + idle_cycles);

    // Apply reset from the first edge
    repeat (reset_cycles) sample(1'b1);
    rst_n = 1'b1;
    $display("reset: rst_n high after edge %0d", cycle);

    // Idle out of reset
    repeat (idle_cycles) sample(1'b0);

    foreach (Names[index]) begin
      if (known_from[index] < 0) begin
        $display("reset: %s still unknown", Names[index]);
      end else begin
        $display("reset: %s known from edge %0d", Names[index], known_from[index]);
      end
    end
    $display("reset: %0d cycles, %0d unknown control values from edge %0d", cycle, errors, check_from);
    if (errors != 0) begin
      $display("RESET FAIL");
      $fatal(1, "reset: %0d unknown control values", errors);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
