// Configuration registers of the ports and channels, held in the core domain
//
// A write arrives as a one-cycle strobe with its address, data and byte strobes, and each
// register byte loads only where its strobe bit is set. The registers sit in five banks
// behind clock gates (one bank for the port registers and one for each port's eight
// channels), which open for a write to the bank and during the core reset.
module csr_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [11:2]      address,
  input  logic [31:0]      data,
  input  logic [3:0]       strobe,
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
  output logic [31:0]      read_data,
  output logic             read_hit
);

  logic       chan_area;
  logic [4:0] chan;
  logic [2:0] chan_offset;
  logic       port_area;
  logic [1:0] port;
  logic [3:0] port_offset;
  logic [3:0] chan_bank_clk;
  logic       port_bank_clk;
  logic [31:0] chan_word;
  logic [31:0] port_word;

  // Address fields
  assign chan_area = address[11:10] == 2'b01;
  assign chan = address[9:5];
  assign chan_offset = address[4:2];
  assign port_area = address[11:8] == 4'h1;
  assign port = address[7:6];
  assign port_offset = address[5:2];

  // Bank clocks
  for (genvar p = 0; p < 4; p++) begin : g_chan_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write & chan_area & (chan[4:3] == p))),
      .test_enable (scan_en),
      .gated_clk   (chan_bank_clk[p])
    );
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (reset | (write & port_area & ~port_offset[3])),
    .test_enable (scan_en),
    .gated_clk   (port_bank_clk)
  );

  // Channel registers
  for (genvar c = 0; c < 32; c++) begin : g_chan
    localparam logic [7:0] BASE = 8'(32 * (c % 8));

    logic       selected;
    logic [4:0] hit;
    logic       enable_q;
    logic       lossless_q;
    logic [7:0] in_base_q;
    logic [8:0] in_size_q;
    logic [8:0] in_high_q;
    logic [8:0] in_low_q;
    logic [7:0] eg_base_q;
    logic [8:0] eg_size_q;
    logic [8:0] eg_xoff_q;
    logic [8:0] eg_xon_q;

    assign selected = write & chan_area & (chan == c);
    for (genvar r = 0; r < 5; r++) begin : g_hit
      assign hit[r] = selected & (chan_offset == r);
    end

    always_ff @(posedge chan_bank_clk[c / 8]) begin
      if (reset) begin
        enable_q <= 1'b1;
        lossless_q <= 1'b0;
        in_base_q <= BASE;
        in_size_q <= 9'd32;
        in_high_q <= 9'd24;
        in_low_q <= 9'd16;
        eg_base_q <= BASE;
        eg_size_q <= 9'd32;
        eg_xoff_q <= 9'd16;
        eg_xon_q <= 9'd8;
      end else begin
        if (hit[0] & strobe[0]) begin
          enable_q <= data[0];
          lossless_q <= data[1];
        end

        if (hit[1] & strobe[0]) begin
          in_base_q <= data[7:0];
        end
        if (hit[1] & strobe[1]) begin
          in_size_q[7:0] <= data[15:8];
        end
        if (hit[1] & strobe[2]) begin
          in_size_q[8] <= data[16];
        end

        if (hit[2] & strobe[0]) begin
          in_high_q[7:0] <= data[7:0];
        end
        if (hit[2] & strobe[1]) begin
          in_high_q[8] <= data[8];
        end
        if (hit[2] & strobe[2]) begin
          in_low_q[7:0] <= data[23:16];
        end
        if (hit[2] & strobe[3]) begin
          in_low_q[8] <= data[24];
        end

        if (hit[3] & strobe[0]) begin
          eg_base_q <= data[7:0];
        end
        if (hit[3] & strobe[1]) begin
          eg_size_q[7:0] <= data[15:8];
        end
        if (hit[3] & strobe[2]) begin
          eg_size_q[8] <= data[16];
        end

        if (hit[4] & strobe[0]) begin
          eg_xoff_q[7:0] <= data[7:0];
        end
        if (hit[4] & strobe[1]) begin
          eg_xoff_q[8] <= data[8];
        end
        if (hit[4] & strobe[2]) begin
          eg_xon_q[7:0] <= data[23:16];
        end
        if (hit[4] & strobe[3]) begin
          eg_xon_q[8] <= data[24];
        end
      end
    end

    assign chan_enable[c] = enable_q;
    assign chan_lossless[c] = lossless_q;
    assign in_base[c] = in_base_q;
    assign in_size[c] = in_size_q;
    assign in_high[c] = in_high_q;
    assign in_low[c] = in_low_q;
    assign eg_base[c] = eg_base_q;
    assign eg_size[c] = eg_size_q;
    assign eg_xoff[c] = eg_xoff_q;
    assign eg_xon[c] = eg_xon_q;
  end

  // Port registers
  for (genvar n = 0; n < 4; n++) begin : g_port
    logic        selected;
    logic [4:0]  hit;
    logic [2:0]  prio_q;
    logic [15:0] pause_q;
    logic [15:0] refresh_q;
    logic [47:0] address_q;

    assign selected = write & port_area & (port == n);
    for (genvar r = 0; r < 5; r++) begin : g_hit
      assign hit[r] = selected & (port_offset == r);
    end

    always_ff @(posedge port_bank_clk) begin
      if (reset) begin
        prio_q <= 3'd0;
        pause_q <= 16'hFFFF;
        refresh_q <= 16'h7FFF;
        address_q <= 48'd0;
      end else begin
        if (hit[0] & strobe[0]) begin
          prio_q <= data[2:0];
        end

        for (int b = 0; b < 2; b++) begin
          if (hit[1] & strobe[b]) begin
            pause_q[8 * b +: 8] <= data[8 * b +: 8];
          end
          if (hit[2] & strobe[b]) begin
            refresh_q[8 * b +: 8] <= data[8 * b +: 8];
          end
          if (hit[4] & strobe[b]) begin
            address_q[32 + 8 * b +: 8] <= data[8 * b +: 8];
          end
        end

        for (int b = 0; b < 4; b++) begin
          if (hit[3] & strobe[b]) begin
            address_q[8 * b +: 8] <= data[8 * b +: 8];
          end
        end
      end
    end

    assign default_prio[n] = prio_q;
    assign pause_time[n] = pause_q;
    assign refresh_time[n] = refresh_q;
    assign mac_address[n] = address_q;
  end

  // Read-back
  always_comb begin
    case (chan_offset)
      3'd0: chan_word = {30'd0, chan_lossless[chan], chan_enable[chan]};
      3'd1: chan_word = {15'd0, in_size[chan], in_base[chan]};
      3'd2: chan_word = {7'd0, in_low[chan], 7'd0, in_high[chan]};
      3'd3: chan_word = {15'd0, eg_size[chan], eg_base[chan]};
      3'd4: chan_word = {7'd0, eg_xon[chan], 7'd0, eg_xoff[chan]};
      default: chan_word = 32'd0;
    endcase
  end

  always_comb begin
    case (port_offset)
      4'd0: port_word = {29'd0, default_prio[port]};
      4'd1: port_word = {16'd0, pause_time[port]};
      4'd2: port_word = {16'd0, refresh_time[port]};
      4'd3: port_word = mac_address[port][31:0];
      4'd4: port_word = {16'd0, mac_address[port][47:32]};
      default: port_word = 32'd0;
    endcase
  end

  assign read_hit = (chan_area & (chan_offset <= 3'd4)) | (port_area & (port_offset <= 4'd4));

  always_comb begin
    if (chan_area) begin
      read_data = chan_word;
    end else if (port_area) begin
      read_data = port_word;
    end else begin
      read_data = 32'd0;
    end
  end

endmodule
