// MAC receive for one port
//
// We classify each frame on its first word as it is captured from the MAC, so the input
// register already holds the forwarding decision and the frame's priority. The word_*
// outputs are that register, which keeps the path into the ingress buffer's staging free
// of logic. Pause, PFC and disabled-channel frames are dropped and counted, and a PFC
// frame's class-enable vector and times are kept for port transmit. The sop of a dropped
// frame still goes to the ingress buffer, marked as a cut, so that it ends an open frame.
module port_rx #(
  parameter int PORT = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            core_reset,
  input  logic [255:0]    mac_data,
  input  logic            mac_valid,
  input  logic            mac_sop,
  input  logic            mac_eop,
  input  logic [4:0]      mac_empty,
  input  logic            mac_error,
  input  logic [2:0]      default_prio,
  input  logic [7:0]      chan_enable,
  output logic            word_valid,
  output logic            word_cut,
  output logic [255:0]    word_data,
  output logic            word_sop,
  output logic            word_eop,
  output logic [4:0]      word_empty,
  output logic            word_error,
  output logic [2:0]      word_prio,
  output logic            pfc_valid,
  output logic [7:0]      pfc_enable,
  output logic [7:0][15:0] pfc_time,
  output logic            ev_frame,
  output logic            ev_pause,
  output logic            ev_pfc,
  output logic            ev_drop
);

  logic [15:0] ether_type;
  logic [15:0] opcode;
  logic        short_frame;
  logic        mac_control;
  logic        pause_frame;
  logic        pfc_frame;
  logic        vlan_tagged;
  logic [2:0]  first_prio;
  logic        first_enabled;
  logic        first_forward;
  logic        take_sop;
  logic        frame_forward;
  logic        frame_pfc;
  logic        second_word;

  // First word classification
  assign ether_type = {mac_data[103:96], mac_data[111:104]};
  assign opcode = {mac_data[119:112], mac_data[127:120]};

  // A frame shorter than 16 bytes carries no opcode or tag control field
  assign short_frame = mac_eop & (mac_empty > 5'd16);

  assign mac_control = ~short_frame & (ether_type == 16'h8808);
  assign pause_frame = mac_control & (opcode == 16'h0001);
  assign pfc_frame = mac_control & (opcode == 16'h0101);
  assign vlan_tagged = ~short_frame & (ether_type == 16'h8100);

  assign first_prio = vlan_tagged ? mac_data[119:117] : default_prio;
  assign first_enabled = chan_enable[first_prio];
  assign first_forward = ~pause_frame & ~pfc_frame & first_enabled;

  // While the core domain is in reset a new frame is ignored whole
  assign take_sop = mac_valid & mac_sop & ~core_reset;

  // Input register
  always_ff @(posedge clk) begin
    word_data <= mac_data;
    word_sop <= mac_sop;
    word_eop <= mac_eop;
    word_empty <= mac_empty;
    word_error <= mac_error;
    word_cut <= mac_sop & ~first_forward;
    if (mac_valid & mac_sop) begin
      word_prio <= first_prio;
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      frame_forward <= 1'b0;
      frame_pfc <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (take_sop) begin
        word_valid <= 1'b1;
      end else begin
        word_valid <= mac_valid & ~mac_sop & frame_forward & ~core_reset;
      end

      if (core_reset) begin
        frame_forward <= 1'b0;
        frame_pfc <= 1'b0;
      end else if (mac_valid & mac_sop) begin
        frame_forward <= first_forward & ~mac_eop;
        frame_pfc <= pfc_frame & ~mac_eop;
      end else if (mac_valid & mac_eop) begin
        frame_forward <= 1'b0;
        frame_pfc <= 1'b0;
      end

      if (mac_valid) begin
        second_word <= mac_sop & ~mac_eop;
      end
    end
  end

  // PFC fields: enable in byte 17, class k time in bytes 18+2k and 19+2k. They are loaded
  // from every frame, which keeps the classification out of the load enable. Only a PFC
  // frame that ends without another sop raises pfc_valid, and its own fields are held then.
  always_ff @(posedge clk) begin
    if (mac_valid & mac_sop) begin
      pfc_enable <= mac_data[143:136];
      for (int k = 0; k < 7; k++) begin
        pfc_time[k] <= {mac_data[(18 + 2 * k) * 8 +: 8], mac_data[(19 + 2 * k) * 8 +: 8]};
      end
    end
    if (mac_valid & ~mac_sop & second_word) begin
      pfc_time[7] <= {mac_data[7:0], mac_data[15:8]};
    end
  end

  // PFC result and counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      pfc_valid <= 1'b0;
      ev_frame <= 1'b0;
      ev_pause <= 1'b0;
      ev_pfc <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      pfc_valid <= mac_valid & mac_eop & ~mac_error & ~core_reset & (mac_sop ? pfc_frame : frame_pfc);
      ev_frame <= take_sop & first_forward;
      ev_pause <= take_sop & pause_frame;
      ev_pfc <= take_sop & pfc_frame;
      ev_drop <= take_sop & ~pause_frame & ~pfc_frame & ~first_enabled;
    end
  end

endmodule
