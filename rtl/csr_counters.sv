// Per-port event counters, 32 bits, wrapping, cleared by the core reset
//
// Events are first registered here, so that the long wires from the ports end in a flop.
// A port-domain pulse lasts four core cycles and is taken only in phase 0, once per port
// cycle. RX_DROPS adds the port receive drops and the ingress buffer aborts.
module csr_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  core_phase,
  input  logic [3:0]  ev_rx_frame,
  input  logic [3:0]  ev_rx_pause,
  input  logic [3:0]  ev_rx_pfc,
  input  logic [3:0]  ev_rx_drop_port,
  input  logic [3:0]  ev_rx_drop_core,
  input  logic [3:0]  ev_tx_frame,
  input  logic [3:0]  ev_tx_pfc,
  input  logic [3:0]  ev_eg_drop,
  input  logic [11:2] address,
  output logic [31:0] read_data,
  output logic        read_hit
);

  localparam int COUNTERS = 7;

  logic                          port_capture;
  logic [3:0][COUNTERS-1:0]      event_seen;
  logic [3:0]                    drop_core_seen;
  logic [3:0][COUNTERS-1:0][31:0] count;
  logic                          counter_area;
  logic [1:0]                    port;
  logic [2:0]                    index;

  // Event capture
  assign port_capture = core_phase == 2'd0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      event_seen[p][0] <= ev_rx_frame[p] & port_capture;
      event_seen[p][1] <= ev_rx_pause[p] & port_capture;
      event_seen[p][2] <= ev_rx_pfc[p] & port_capture;
      event_seen[p][3] <= ev_rx_drop_port[p] & port_capture;
      event_seen[p][4] <= ev_tx_frame[p] & port_capture;
      event_seen[p][5] <= ev_tx_pfc[p] & port_capture;
      event_seen[p][6] <= ev_eg_drop[p];
      drop_core_seen[p] <= ev_rx_drop_core[p];
    end
  end

  // Counters. Bit 0 takes the low bit of the event sum and bits 31:1 step by at most one.
  // Bits 31:17 step on a registered flag that says bits 16:1 are all ones, which splits the
  // carry chain in two without delaying any count.
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic [1:0] sum;
      logic       step;
      logic       middle_full;

      if (k == 3) begin : g_two
        assign sum = {event_seen[p][k] & drop_core_seen[p], event_seen[p][k] ^ drop_core_seen[p]};
      end else begin : g_one
        assign sum = {1'b0, event_seen[p][k]};
      end

      assign step = sum[1] | (sum[0] & count[p][k][0]);

      always_ff @(posedge clk) begin
        if (reset) begin
          count[p][k] <= 32'd0;
          middle_full <= 1'b0;
        end else begin
          count[p][k][0] <= count[p][k][0] ^ sum[0];
          count[p][k][16:1] <= count[p][k][16:1] + 16'(step);
          count[p][k][31:17] <= count[p][k][31:17] + 15'(step & middle_full);
          if (step) begin
            middle_full <= count[p][k][16:1] == 16'hFFFE;
          end else begin
            middle_full <= count[p][k][16:1] == 16'hFFFF;
          end
        end
      end
    end
  end

  // Read-back, at 0x120 to 0x138 of each port block
  assign counter_area = (address[11:8] == 4'h1) & address[5] & (address[4:2] != 3'd7);
  assign port = address[7:6];
  assign index = address[4:2];

  assign read_hit = counter_area;

  always_comb begin
    read_data = 32'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_area & (index == 3'(k))) begin
        read_data = count[port][k];
      end
    end
  end

endmodule
