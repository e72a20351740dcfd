// Bridge between four 50GbE MACs and a channelized Interlaken core
module ilkn_bridge #(
  parameter int STAGE_DEPTH = 2
) (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_port_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         clk_half_out,
  output logic         clk_port_out,

  // Interlaken transmit
  output logic [255:0] ilkn_tx_data,
  output logic [1:0]   ilkn_tx_valid,
  output logic [1:0]   ilkn_tx_sop,
  output logic [1:0]   ilkn_tx_eop,
  output logic [7:0]   ilkn_tx_mty,
  output logic [1:0]   ilkn_tx_err,
  output logic [9:0]   ilkn_tx_chan,
  output logic [15:0]  ilkn_tx_cal,
  output logic         ilkn_tx_cal_page,
  input  logic         ilkn_tx_ready,

  // Interlaken receive
  input  logic [255:0] ilkn_rx_data,
  input  logic [1:0]   ilkn_rx_valid,
  input  logic [1:0]   ilkn_rx_sop,
  input  logic [1:0]   ilkn_rx_eop,
  input  logic [7:0]   ilkn_rx_mty,
  input  logic [1:0]   ilkn_rx_err,
  input  logic [9:0]   ilkn_rx_chan,
  input  logic [15:0]  ilkn_rx_cal,
  input  logic         ilkn_rx_cal_page,
  input  logic         ilkn_rx_cal_valid,

  // MAC 0
  input  logic [255:0] mac0_rx_data,
  input  logic         mac0_rx_valid,
  input  logic         mac0_rx_sop,
  input  logic         mac0_rx_eop,
  input  logic [4:0]   mac0_rx_empty,
  input  logic         mac0_rx_error,
  output logic [255:0] mac0_tx_data,
  output logic         mac0_tx_valid,
  output logic         mac0_tx_sop,
  output logic         mac0_tx_eop,
  output logic [4:0]   mac0_tx_empty,
  output logic         mac0_tx_error,
  input  logic         mac0_tx_ready,

  // MAC 1
  input  logic [255:0] mac1_rx_data,
  input  logic         mac1_rx_valid,
  input  logic         mac1_rx_sop,
  input  logic         mac1_rx_eop,
  input  logic [4:0]   mac1_rx_empty,
  input  logic         mac1_rx_error,
  output logic [255:0] mac1_tx_data,
  output logic         mac1_tx_valid,
  output logic         mac1_tx_sop,
  output logic         mac1_tx_eop,
  output logic [4:0]   mac1_tx_empty,
  output logic         mac1_tx_error,
  input  logic         mac1_tx_ready,

  // MAC 2
  input  logic [255:0] mac2_rx_data,
  input  logic         mac2_rx_valid,
  input  logic         mac2_rx_sop,
  input  logic         mac2_rx_eop,
  input  logic [4:0]   mac2_rx_empty,
  input  logic         mac2_rx_error,
  output logic [255:0] mac2_tx_data,
  output logic         mac2_tx_valid,
  output logic         mac2_tx_sop,
  output logic         mac2_tx_eop,
  output logic [4:0]   mac2_tx_empty,
  output logic         mac2_tx_error,
  input  logic         mac2_tx_ready,

  // MAC 3
  input  logic [255:0] mac3_rx_data,
  input  logic         mac3_rx_valid,
  input  logic         mac3_rx_sop,
  input  logic         mac3_rx_eop,
  input  logic [4:0]   mac3_rx_empty,
  input  logic         mac3_rx_error,
  output logic [255:0] mac3_tx_data,
  output logic         mac3_tx_valid,
  output logic         mac3_tx_sop,
  output logic         mac3_tx_eop,
  output logic [4:0]   mac3_tx_empty,
  output logic         mac3_tx_error,
  input  logic         mac3_tx_ready,

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  import ilkn_pkg::*;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Clock hub and resets
  logic       clk_core_root;
  logic       clk_half_root;
  logic       clk_port_root;
  logic [1:0] core_phase;
  logic       core_reset;
  logic       half_reset;
  logic       port_reset;
  logic       core_reset_port;
  logic       core_reset_half;
  logic       port_reset_core;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_port_n      (rst_port_n),
    .clk_core_root   (clk_core_root),
    .clk_half_root   (clk_half_root),
    .clk_port_root   (clk_port_root),
    .clk_half_out    (clk_half_out),
    .clk_port_out    (clk_port_out),
    .core_phase      (core_phase),
    .core_reset      (core_reset),
    .half_reset      (half_reset),
    .port_reset      (port_reset),
    .core_reset_port (core_reset_port),
    .core_reset_half (core_reset_half),
    .port_reset_core (port_reset_core)
  );

  // Configuration, held in the core domain
  logic [31:0]               chan_enable;
  logic [31:0]               chan_lossless;
  logic [31:0][7:0]          in_base;
  logic [31:0][8:0]          in_size;
  logic [31:0][8:0]          in_high;
  logic [31:0][8:0]          in_low;
  logic [31:0][7:0]          eg_base;
  logic [31:0][8:0]          eg_size;
  logic [31:0][8:0]          eg_xoff;
  logic [31:0][8:0]          eg_xon;
  logic [3:0][2:0]           default_prio;
  logic [3:0][15:0]          pause_time;
  logic [3:0][15:0]          refresh_time;
  logic [3:0][47:0]          mac_address;

  // Counter events
  logic [3:0] ev_rx_frame;
  logic [3:0] ev_rx_pause;
  logic [3:0] ev_rx_pfc;
  logic [3:0] ev_rx_drop_port;
  logic [3:0] ev_rx_drop_core;
  logic [3:0] ev_tx_frame;
  logic [3:0] ev_tx_pfc;
  logic [3:0] ev_eg_drop;

  // MAC buses gathered by port
  logic [3:0][255:0] mac_rx_data;
  logic [3:0]        mac_rx_valid;
  logic [3:0]        mac_rx_sop;
  logic [3:0]        mac_rx_eop;
  logic [3:0][4:0]   mac_rx_empty;
  logic [3:0]        mac_rx_error;
  logic [3:0][255:0] mac_tx_data;
  logic [3:0]        mac_tx_valid;
  logic [3:0]        mac_tx_sop;
  logic [3:0]        mac_tx_eop;
  logic [3:0][4:0]   mac_tx_empty;
  logic [3:0]        mac_tx_error;
  logic [3:0]        mac_tx_ready;

  assign mac_rx_data  = {mac3_rx_data, mac2_rx_data, mac1_rx_data, mac0_rx_data};
  assign mac_rx_valid = {mac3_rx_valid, mac2_rx_valid, mac1_rx_valid, mac0_rx_valid};
  assign mac_rx_sop   = {mac3_rx_sop, mac2_rx_sop, mac1_rx_sop, mac0_rx_sop};
  assign mac_rx_eop   = {mac3_rx_eop, mac2_rx_eop, mac1_rx_eop, mac0_rx_eop};
  assign mac_rx_empty = {mac3_rx_empty, mac2_rx_empty, mac1_rx_empty, mac0_rx_empty};
  assign mac_rx_error = {mac3_rx_error, mac2_rx_error, mac1_rx_error, mac0_rx_error};
  assign mac_tx_ready = {mac3_tx_ready, mac2_tx_ready, mac1_tx_ready, mac0_tx_ready};

  assign {mac3_tx_data, mac2_tx_data, mac1_tx_data, mac0_tx_data}     = mac_tx_data;
  assign {mac3_tx_valid, mac2_tx_valid, mac1_tx_valid, mac0_tx_valid} = mac_tx_valid;
  assign {mac3_tx_sop, mac2_tx_sop, mac1_tx_sop, mac0_tx_sop}         = mac_tx_sop;
  assign {mac3_tx_eop, mac2_tx_eop, mac1_tx_eop, mac0_tx_eop}         = mac_tx_eop;
  assign {mac3_tx_empty, mac2_tx_empty, mac1_tx_empty, mac0_tx_empty} = mac_tx_empty;
  assign {mac3_tx_error, mac2_tx_error, mac1_tx_error, mac0_tx_error} = mac_tx_error;

  // Port receive to ingress buffer
  logic [3:0]        rx_word_valid;
  logic [3:0]        rx_word_cut;
  logic [3:0][255:0] rx_word_data;
  logic [3:0]        rx_word_sop;
  logic [3:0]        rx_word_eop;
  logic [3:0][4:0]   rx_word_empty;
  logic [3:0]        rx_word_error;
  logic [3:0][2:0]   rx_word_prio;

  // Received PFC, port receive to port transmit
  logic [3:0]            pfc_rx_valid;
  logic [3:0][7:0]       pfc_rx_enable;
  logic [3:0][7:0][15:0] pfc_rx_time;

  // Ingress fill to port transmit
  logic [3:0][7:0] pfc_request;

  // Ingress buffer to merge
  logic [3:0][7:0]   queue_eligible;
  logic [3:0][7:0]   queue_first;
  logic [3:0]        read_grant;
  logic [2:0]        read_grant_prio;
  logic [3:0]        read_hold;
  logic [3:0]        read_ending;
  logic [3:0]        read_valid;
  logic [3:0][255:0] read_data;
  logic [3:0][1:0]   read_tag;
  logic [3:0]        read_sop;

  // Calendar
  logic [31:0] cal_xoff_rx;
  logic [31:0] cal_xoff_tx;

  // Split broadcast to egress buffers
  logic [1:0]   seg_valid;
  logic [255:0] seg_data;
  logic [1:0]   seg_sop;
  logic [1:0]   seg_eop;
  logic [7:0]   seg_mty;
  logic [1:0]   seg_err;
  logic [3:0]   seg_port;
  logic [5:0]   seg_prio;

  // Egress buffer to port transmit
  logic [3:0]        eg_word_valid;
  logic [3:0][255:0] eg_word_data;
  logic [3:0]        eg_word_sop;
  logic [3:0]        eg_word_eop;
  logic [3:0][4:0]   eg_word_empty;
  logic [3:0]        eg_word_error;
  logic [3:0]        eg_word_ready;
  logic [3:0][7:0]   tx_paused;
  logic [3:0][1:0]   tx_prefetch_level;

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    port_rx #(
      .PORT (port)
    ) u_port_rx (
      .clk             (clk_port_root),
      .reset           (port_reset),
      .core_reset      (core_reset_port),
      .mac_data        (mac_rx_data[port]),
      .mac_valid       (mac_rx_valid[port]),
      .mac_sop         (mac_rx_sop[port]),
      .mac_eop         (mac_rx_eop[port]),
      .mac_empty       (mac_rx_empty[port]),
      .mac_error       (mac_rx_error[port]),
      .default_prio    (default_prio[port]),
      .chan_enable     (chan_enable[port*8 +: 8]),
      .word_valid      (rx_word_valid[port]),
      .word_cut        (rx_word_cut[port]),
      .word_data       (rx_word_data[port]),
      .word_sop        (rx_word_sop[port]),
      .word_eop        (rx_word_eop[port]),
      .word_empty      (rx_word_empty[port]),
      .word_error      (rx_word_error[port]),
      .word_prio       (rx_word_prio[port]),
      .pfc_valid       (pfc_rx_valid[port]),
      .pfc_enable      (pfc_rx_enable[port]),
      .pfc_time        (pfc_rx_time[port]),
      .ev_frame        (ev_rx_frame[port]),
      .ev_pause        (ev_rx_pause[port]),
      .ev_pfc          (ev_rx_pfc[port]),
      .ev_drop         (ev_rx_drop_port[port])
    );

    ingress_buffer #(
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_ingress_buffer (
      .clk             (clk_core_root),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .writer_reset    (port_reset_core),
      .core_phase      (core_phase),
      .word_valid      (rx_word_valid[port]),
      .word_cut        (rx_word_cut[port]),
      .word_data       (rx_word_data[port]),
      .word_sop        (rx_word_sop[port]),
      .word_eop        (rx_word_eop[port]),
      .word_empty      (rx_word_empty[port]),
      .word_error      (rx_word_error[port]),
      .word_prio       (rx_word_prio[port]),
      .chan_enable     (chan_enable[port*8 +: 8]),
      .chan_lossless   (chan_lossless[port*8 +: 8]),
      .region_base     (in_base[port*8 +: 8]),
      .region_size     (in_size[port*8 +: 8]),
      .high_level      (in_high[port*8 +: 8]),
      .low_level       (in_low[port*8 +: 8]),
      .queue_eligible  (queue_eligible[port]),
      .queue_first     (queue_first[port]),
      .grant           (read_grant[port]),
      .grant_prio      (read_grant_prio),
      .hold            (read_hold[port]),
      .ending          (read_ending[port]),
      .read_valid      (read_valid[port]),
      .read_data       (read_data[port]),
      .read_tag        (read_tag[port]),
      .read_sop        (read_sop[port]),
      .pfc_request     (pfc_request[port]),
      .ev_drop         (ev_rx_drop_core[port])
    );

    egress_buffer #(
      .PORT        (port),
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_egress_buffer (
      .clk             (clk_core_root),
      .reset           (core_reset),
      .reader_reset    (port_reset_core),
      .core_phase      (core_phase),
      .scan_en         (scan_en),
      .seg_valid       (seg_valid),
      .seg_data        (seg_data),
      .seg_sop         (seg_sop),
      .seg_eop         (seg_eop),
      .seg_mty         (seg_mty),
      .seg_err         (seg_err),
      .seg_port        (seg_port),
      .seg_prio        (seg_prio),
      .chan_enable     (chan_enable[port*8 +: 8]),
      .region_base     (eg_base[port*8 +: 8]),
      .region_size     (eg_size[port*8 +: 8]),
      .xoff_level      (eg_xoff[port*8 +: 8]),
      .xon_level       (eg_xon[port*8 +: 8]),
      .cal_xoff        (cal_xoff_tx[port*8 +: 8]),
      .out_valid       (eg_word_valid[port]),
      .out_data        (eg_word_data[port]),
      .out_sop         (eg_word_sop[port]),
      .out_eop         (eg_word_eop[port]),
      .out_empty       (eg_word_empty[port]),
      .out_error       (eg_word_error[port]),
      .out_ready       (eg_word_ready[port]),
      .paused          (tx_paused[port]),
      .prefetch_level  (tx_prefetch_level[port]),
      .ev_drop         (ev_eg_drop[port])
    );

    port_tx #(
      .PORT (port)
    ) u_port_tx (
      .clk             (clk_port_root),
      .reset           (port_reset),
      .core_reset      (core_reset_port),
      .scan_en         (scan_en),
      .word_valid      (eg_word_valid[port]),
      .word_data       (eg_word_data[port]),
      .word_sop        (eg_word_sop[port]),
      .word_eop        (eg_word_eop[port]),
      .word_empty      (eg_word_empty[port]),
      .word_error      (eg_word_error[port]),
      .word_ready      (eg_word_ready[port]),
      .paused          (tx_paused[port]),
      .prefetch_level  (tx_prefetch_level[port]),
      .pfc_valid       (pfc_rx_valid[port]),
      .pfc_enable      (pfc_rx_enable[port]),
      .pfc_time        (pfc_rx_time[port]),
      .pfc_request     (pfc_request[port]),
      .pause_time      (pause_time[port]),
      .refresh_time    (refresh_time[port]),
      .mac_address     (mac_address[port]),
      .mac_data        (mac_tx_data[port]),
      .mac_valid       (mac_tx_valid[port]),
      .mac_sop         (mac_tx_sop[port]),
      .mac_eop         (mac_tx_eop[port]),
      .mac_empty       (mac_tx_empty[port]),
      .mac_error       (mac_tx_error[port]),
      .mac_ready       (mac_tx_ready[port]),
      .ev_frame        (ev_tx_frame[port]),
      .ev_pfc          (ev_tx_pfc[port])
    );

  end

  merge u_merge (
    .clk             (clk_core_root),
    .reset           (core_reset),
    .queue_eligible  (queue_eligible),
    .queue_first     (queue_first),
    .cal_xoff        (cal_xoff_rx),
    .grant           (read_grant),
    .grant_prio      (read_grant_prio),
    .hold            (read_hold),
    .ending          (read_ending),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_tag        (read_tag),
    .read_sop        (read_sop),
    .tx_data         (ilkn_tx_data),
    .tx_valid        (ilkn_tx_valid),
    .tx_sop          (ilkn_tx_sop),
    .tx_eop          (ilkn_tx_eop),
    .tx_mty          (ilkn_tx_mty),
    .tx_err          (ilkn_tx_err),
    .tx_chan         (ilkn_tx_chan),
    .tx_ready        (ilkn_tx_ready)
  );

  split u_split (
    .clk             (clk_core_root),
    .reset           (core_reset),
    .rx_data         (ilkn_rx_data),
    .rx_valid        (ilkn_rx_valid),
    .rx_sop          (ilkn_rx_sop),
    .rx_eop          (ilkn_rx_eop),
    .rx_mty          (ilkn_rx_mty),
    .rx_err          (ilkn_rx_err),
    .rx_chan         (ilkn_rx_chan),
    .rx_cal          (ilkn_rx_cal),
    .rx_cal_page     (ilkn_rx_cal_page),
    .rx_cal_valid    (ilkn_rx_cal_valid),
    .cal_xoff_rx     (cal_xoff_rx),
    .cal_xoff_tx     (cal_xoff_tx),
    .tx_cal          (ilkn_tx_cal),
    .tx_cal_page     (ilkn_tx_cal_page),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_sop         (seg_sop),
    .seg_eop         (seg_eop),
    .seg_mty         (seg_mty),
    .seg_err         (seg_err),
    .seg_port        (seg_port),
    .seg_prio        (seg_prio)
  );

  csr #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_csr (
    .clk_half        (clk_half_root),
    .half_reset      (half_reset),
    .clk_core        (clk_core_root),
    .core_reset      (core_reset),
    .core_reset_half (core_reset_half),
    .core_phase      (core_phase),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .chan_enable     (chan_enable),
    .chan_lossless   (chan_lossless),
    .in_base         (in_base),
    .in_size         (in_size),
    .in_high         (in_high),
    .in_low          (in_low),
    .eg_base         (eg_base),
    .eg_size         (eg_size),
    .eg_xoff         (eg_xoff),
    .eg_xon          (eg_xon),
    .default_prio    (default_prio),
    .pause_time      (pause_time),
    .refresh_time    (refresh_time),
    .mac_address     (mac_address),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_pause     (ev_rx_pause),
    .ev_rx_pfc       (ev_rx_pfc),
    .ev_rx_drop_port (ev_rx_drop_port),
    .ev_rx_drop_core (ev_rx_drop_core),
    .ev_tx_frame     (ev_tx_frame),
    .ev_tx_pfc       (ev_tx_pfc),
    .ev_eg_drop      (ev_eg_drop)
  );

endmodule
