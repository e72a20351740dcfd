// Register block: AXI4-Lite slave on clk_half, registers and counters on clk_core
//
// The slave takes one transaction at a time and raises its ready for one clk_half cycle. A
// write whose handshake completes at the end of that cycle holds its request for the next one,
// the request cycle, and reaches the core domain as a strobe in its first core cycle
// (core_phase 0 or 2). A read samples the read-back of the core registers at its handshake.
// So the configuration and the counters live and reset with the core domain only.
module csr #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic             clk_half,
  input  logic             half_reset,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             core_reset_half,
  input  logic [1:0]       core_phase,
  input  logic             scan_en,
  input  logic [11:0]      s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      chan_enable,
  output logic [31:0]      chan_lossless,
  output logic [31:0][7:0] in_base,
  output logic [31:0][8:0] in_size,
  output logic [31:0][8:0] in_high,
  output logic [31:0][8:0] in_low,
  output logic [31:0][7:0] eg_base,
  output logic [31:0][8:0] eg_size,
  output logic [31:0][8:0] eg_xoff,
  output logic [31:0][8:0] eg_xon,
  output logic [3:0][2:0]  default_prio,
  output logic [3:0][15:0] pause_time,
  output logic [3:0][15:0] refresh_time,
  output logic [3:0][47:0] mac_address,
  input  logic [3:0]       ev_rx_frame,
  input  logic [3:0]       ev_rx_pause,
  input  logic [3:0]       ev_rx_pfc,
  input  logic [3:0]       ev_rx_drop_port,
  input  logic [3:0]       ev_rx_drop_core,
  input  logic [3:0]       ev_tx_frame,
  input  logic [3:0]       ev_tx_pfc,
  input  logic [3:0]       ev_eg_drop
);

  localparam logic [31:0] ID = 32'h494C4B4E;

  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        write;
  logic [31:0] read_data;
  logic        read_hit;
  logic [31:0] config_data;
  logic        config_hit;
  logic [31:0] counter_data;
  logic        counter_hit;
  logic        global_area;
  logic [31:0] global_data;
  logic        global_hit;

  // AXI slave
  csr_axi u_axi (
    .clk             (clk_half),
    .reset           (half_reset),
    .core_reset      (core_reset_half),
    .s_axi_awaddr    (s_axi_awaddr),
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
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .read_data       (read_data),
    .read_hit        (read_hit)
  );

  // Write strobe, first core cycle of the request cycle
  assign write = request_write & ~core_phase[0];

  // Configuration
  csr_config u_config (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write         (write),
    .address       (request_address),
    .data          (request_data),
    .strobe        (request_strobe),
    .chan_enable   (chan_enable),
    .chan_lossless (chan_lossless),
    .in_base       (in_base),
    .in_size       (in_size),
    .in_high       (in_high),
    .in_low        (in_low),
    .eg_base       (eg_base),
    .eg_size       (eg_size),
    .eg_xoff       (eg_xoff),
    .eg_xon        (eg_xon),
    .default_prio  (default_prio),
    .pause_time    (pause_time),
    .refresh_time  (refresh_time),
    .mac_address   (mac_address),
    .read_data     (config_data),
    .read_hit      (config_hit)
  );

  // Counters
  csr_counters u_counters (
    .clk             (clk_core),
    .reset           (core_reset),
    .core_phase      (core_phase),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_pause     (ev_rx_pause),
    .ev_rx_pfc       (ev_rx_pfc),
    .ev_rx_drop_port (ev_rx_drop_port),
    .ev_rx_drop_core (ev_rx_drop_core),
    .ev_tx_frame     (ev_tx_frame),
    .ev_tx_pfc       (ev_tx_pfc),
    .ev_eg_drop      (ev_eg_drop),
    .address         (request_address),
    .read_data       (counter_data),
    .read_hit        (counter_hit)
  );

  // Global registers
  assign global_area = request_address[11:3] == 9'd0;
  assign global_hit = global_area;

  always_comb begin
    if (!global_area) begin
      global_data = 32'd0;
    end else if (request_address[2]) begin
      global_data = {30'd0, 2'(STAGE_DEPTH)};
    end else begin
      global_data = ID;
    end
  end

  // Read-back
  assign read_data = config_data | counter_data | global_data;
  assign read_hit = config_hit | counter_hit | global_hit;

endmodule
