// Four-state check: no control output is unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic rst_port_n = 1'b1;
  int   failures = 0;

  always #0.470588 clk_core = ~clk_core;

  // Control outputs
  wire [15:0] scan_out;
  wire        clk_half_out;
  wire        clk_port_out;
  wire [1:0]  ilkn_tx_valid;
  wire [1:0]  ilkn_tx_sop;
  wire [1:0]  ilkn_tx_eop;
  wire [1:0]  ilkn_tx_err;
  wire [15:0] ilkn_tx_cal;
  wire        ilkn_tx_cal_page;
  wire [3:0]  mac_tx_valid;
  wire [3:0]  mac_tx_sop;
  wire [3:0]  mac_tx_eop;
  wire [3:0]  mac_tx_error;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire        s_axi_rvalid;

  ilkn_bridge dut (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .rst_core_n        (rst_core_n),
    .rst_half_n        (rst_half_n),
    .rst_port_n        (rst_port_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .clk_half_out      (clk_half_out),
    .clk_port_out      (clk_port_out),
    .ilkn_tx_data      (),
    .ilkn_tx_valid     (ilkn_tx_valid),
    .ilkn_tx_sop       (ilkn_tx_sop),
    .ilkn_tx_eop       (ilkn_tx_eop),
    .ilkn_tx_mty       (),
    .ilkn_tx_err       (ilkn_tx_err),
    .ilkn_tx_chan      (),
    .ilkn_tx_cal       (ilkn_tx_cal),
    .ilkn_tx_cal_page  (ilkn_tx_cal_page),
    .ilkn_tx_ready     (1'b1),
    .ilkn_rx_data      ('0),
    .ilkn_rx_valid     (2'b00),
    .ilkn_rx_sop       (2'b00),
    .ilkn_rx_eop       (2'b00),
    .ilkn_rx_mty       (8'h00),
    .ilkn_rx_err       (2'b00),
    .ilkn_rx_chan      (10'h000),
    .ilkn_rx_cal       (16'h0000),
    .ilkn_rx_cal_page  (1'b0),
    .ilkn_rx_cal_valid (1'b0),
    .mac0_rx_data      ('0),
    .mac0_rx_valid     (1'b0),
    .mac0_rx_sop       (1'b0),
    .mac0_rx_eop       (1'b0),
    .mac0_rx_empty     (5'h00),
    .mac0_rx_error     (1'b0),
    .mac0_tx_data      (),
    .mac0_tx_valid     (mac_tx_valid[0]),
    .mac0_tx_sop       (mac_tx_sop[0]),
    .mac0_tx_eop       (mac_tx_eop[0]),
    .mac0_tx_empty     (),
    .mac0_tx_error     (mac_tx_error[0]),
    .mac0_tx_ready     (1'b1),
    .mac1_rx_data      ('0),
    .mac1_rx_valid     (1'b0),
    .mac1_rx_sop       (1'b0),
    .mac1_rx_eop       (1'b0),
    .mac1_rx_empty     (5'h00),
    .mac1_rx_error     (1'b0),
    .mac1_tx_data      (),
    .mac1_tx_valid     (mac_tx_valid[1]),
    .mac1_tx_sop       (mac_tx_sop[1]),
    .mac1_tx_eop       (mac_tx_eop[1]),
    .mac1_tx_empty     (),
    .mac1_tx_error     (mac_tx_error[1]),
    .mac1_tx_ready     (1'b1),
    .mac2_rx_data      ('0),
    .mac2_rx_valid     (1'b0),
    .mac2_rx_sop       (1'b0),
    .mac2_rx_eop       (1'b0),
    .mac2_rx_empty     (5'h00),
    .mac2_rx_error     (1'b0),
    .mac2_tx_data      (),
    .mac2_tx_valid     (mac_tx_valid[2]),
    .mac2_tx_sop       (mac_tx_sop[2]),
    .mac2_tx_eop       (mac_tx_eop[2]),
    .mac2_tx_empty     (),
    .mac2_tx_error     (mac_tx_error[2]),
    .mac2_tx_ready     (1'b1),
    .mac3_rx_data      ('0),
    .mac3_rx_valid     (1'b0),
    .mac3_rx_sop       (1'b0),
    .mac3_rx_eop       (1'b0),
    .mac3_rx_empty     (5'h00),
    .mac3_rx_error     (1'b0),
    .mac3_tx_data      (),
    .mac3_tx_valid     (mac_tx_valid[3]),
    .mac3_tx_sop       (mac_tx_sop[3]),
    .mac3_tx_eop       (mac_tx_eop[3]),
    .mac3_tx_empty     (),
    .mac3_tx_error     (mac_tx_error[3]),
    .mac3_tx_ready     (1'b1),
    .s_axi_awaddr      (12'h000),
    .s_axi_awprot      (3'b000),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (32'h0),
    .s_axi_wstrb       (4'h0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (1'b1),
    .s_axi_araddr      (12'h000),
    .s_axi_arprot      (3'b000),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (),
    .s_axi_rresp       (),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (1'b1)
  );

  // Known-value check
  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL %s is %b at %0t", name, value, $time);
      failures++;
    end
  endtask

  task automatic check_outputs;
    expect_known("clk_half_out", clk_half_out);
    expect_known("clk_port_out", clk_port_out);
    expect_known("ilkn_tx_valid", ilkn_tx_valid);
    expect_known("ilkn_tx_sop", ilkn_tx_sop);
    expect_known("ilkn_tx_eop", ilkn_tx_eop);
    expect_known("ilkn_tx_err", ilkn_tx_err);
    expect_known("ilkn_tx_cal", ilkn_tx_cal);
    expect_known("ilkn_tx_cal_page", ilkn_tx_cal_page);
    expect_known("mac_tx_valid", mac_tx_valid);
    expect_known("mac_tx_sop", mac_tx_sop);
    expect_known("mac_tx_eop", mac_tx_eop);
    expect_known("mac_tx_error", mac_tx_error);
    expect_known("s_axi_awready", s_axi_awready);
    expect_known("s_axi_wready", s_axi_wready);
    expect_known("s_axi_bvalid", s_axi_bvalid);
    expect_known("s_axi_arready", s_axi_arready);
    expect_known("s_axi_rvalid", s_axi_rvalid);
  endtask

  // All three resets together, then release one domain at a time. The pins
  // start high so that their fall clears the asynchronous flops.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_port_n = 1'b0;
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_half_n = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk_core);
    repeat (64) begin
      @(negedge clk_core);
      check_outputs();
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL with %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
