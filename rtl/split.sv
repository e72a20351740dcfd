// Interlaken receive side: pin registers, broadcast to the egress buffers and both calendars
module split (
  input  logic         clk,
  input  logic         reset,

  // Interlaken receive pins
  input  logic [255:0] rx_data,
  input  logic [1:0]   rx_valid,
  input  logic [1:0]   rx_sop,
  input  logic [1:0]   rx_eop,
  input  logic [7:0]   rx_mty,
  input  logic [1:0]   rx_err,
  input  logic [9:0]   rx_chan,
  input  logic [15:0]  rx_cal,
  input  logic         rx_cal_page,
  input  logic         rx_cal_valid,

  // Calendars
  output logic [31:0]  cal_xoff_rx,
  input  logic [31:0]  cal_xoff_tx,
  output logic [15:0]  tx_cal,
  output logic         tx_cal_page,

  // Broadcast to the egress buffers
  output logic [1:0]   seg_valid,
  output logic [255:0] seg_data,
  output logic [1:0]   seg_sop,
  output logic [1:0]   seg_eop,
  output logic [7:0]   seg_mty,
  output logic [1:0]   seg_err,
  output logic [3:0]   seg_port,
  output logic [5:0]   seg_prio
);

  // Receive register at the pins, which also drives the broadcast north
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= '0;
    end else begin
      seg_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    seg_data <= rx_data;
    seg_sop  <= rx_sop;
    seg_eop  <= rx_eop;
    seg_mty  <= rx_mty;
    seg_err  <= rx_err;
    seg_port <= {rx_chan[9:8], rx_chan[4:3]};
    seg_prio <= {rx_chan[7:5], rx_chan[2:0]};
  end

  // Receive calendar
  logic [15:0] cal_bits;
  logic        cal_page;
  logic        cal_valid;

  always_ff @(posedge clk) begin
    cal_bits <= rx_cal;
    cal_page <= rx_cal_page;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_valid   <= 1'b0;
      cal_xoff_rx <= '0;
    end else begin
      cal_valid <= rx_cal_valid;
      if (cal_valid) begin
        if (cal_page) begin
          cal_xoff_rx[31:16] <= cal_bits;
        end else begin
          cal_xoff_rx[15:0] <= cal_bits;
        end
      end
    end
  end

  // Transmit calendar, one page a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_cal_page <= 1'b0;
      tx_cal      <= '0;
    end else begin
      tx_cal_page <= ~tx_cal_page;
      tx_cal      <= tx_cal_page ? cal_xoff_tx[15:0] : cal_xoff_tx[31:16];
    end
  end

endmodule
