// Clock hub: scan muxes, divide-by-2 and divide-by-4, reset synchronizers
//
// The divided clocks come straight from two divider flops on the clk_core root, so every
// clk_half and clk_port edge coincides with a clk_core edge. The dividers are cleared only
// while all three reset pins are low, so a reset of one domain never stops a clock. Each
// domain releases its reset through a synchronizer and two more registers of its own.
module clock_reset (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_half_n,
  input  logic       rst_port_n,
  output logic       clk_core_root,
  output logic       clk_half_root,
  output logic       clk_port_root,
  output logic       clk_half_out,
  output logic       clk_port_out,
  output logic [1:0] core_phase,
  output logic       core_reset,
  output logic       half_reset,
  output logic       port_reset,
  output logic       core_reset_port,
  output logic       core_reset_half,
  output logic       port_reset_core
);

  logic divider_pins_n;
  logic divider_run_n;
  logic half_q;
  logic port_q;
  logic core_sync_n;
  logic half_sync_n;
  logic port_sync_n;
  logic core_reset_stage;
  logic [2:0] core_reset_age;
  logic half_reset_stage;
  logic port_reset_stage;

  // Core root
  clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_core_root)
  );

  // Dividers. The clear is released on a clk_core edge, so that both divider flops and
  // the phase leave it in the same cycle.
  assign divider_pins_n = rst_core_n | rst_half_n | rst_port_n;

  reset_sync u_divider_sync (
    .clk         (clk_core_root),
    .reset_in_n  (divider_pins_n),
    .reset_out_n (divider_run_n)
  );

  // The divider flops update with blocking assignments so that, in simulation, the divided
  // clock edges come before the core registers' nonblocking updates. A half or port register
  // then samples the old core value at a shared edge, as the hardware does. The phase is a
  // counter of its own that leaves the clear with the dividers, so it always equals
  // {~port_q, ~half_q}, and the divider flops drive nothing but their muxes and themselves.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core_root or negedge divider_run_n) begin
    if (!divider_run_n) begin
      core_phase <= 2'd3;
      half_q = 1'b0;
      port_q = 1'b0;
    end else begin
      core_phase <= core_phase + 2'd1;
      port_q = port_q ^ ~half_q;
      half_q = ~half_q;
    end
  end
  /* verilator lint_on BLKSEQ */

  // Divided roots
  clock_mux u_half_mux (
    .clk_functional (half_q),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_half_root)
  );

  clock_mux u_port_mux (
    .clk_functional (port_q),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_port_root)
  );

  assign clk_half_out = clk_half_root;
  assign clk_port_out = clk_port_root;

  // Core reset
  reset_sync u_core_sync (
    .clk         (clk_core_root),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_sync_n)
  );

  // A short pulse on the pin is stretched to one whole clk_port period, so that every port
  // and half register sees it at an edge. The age bits count how long the stage has been set,
  // and saturate, so a long reset is released as before.
  always_ff @(posedge clk_core_root) begin
    core_reset_age <= core_reset_stage ? {core_reset_age[1:0], 1'b1} : 3'b000;
    core_reset_stage <= ~core_sync_n | (core_reset_stage & ~core_reset_age[2]);
    core_reset <= core_reset_stage;
  end

  // Register domain reset
  reset_sync u_half_sync (
    .clk         (clk_half_root),
    .reset_in_n  (rst_half_n),
    .reset_out_n (half_sync_n)
  );

  // The divided clocks stand still while the dividers are cleared, so the release registers
  // of those domains are set by the same clear. Their domains then start in reset at the
  // first edge instead of running unreset for two cycles after a power-on release.
  always_ff @(posedge clk_half_root or negedge divider_run_n) begin
    if (!divider_run_n) begin
      half_reset_stage <= 1'b1;
      half_reset <= 1'b1;
    end else begin
      half_reset_stage <= ~half_sync_n;
      half_reset <= half_reset_stage;
    end
  end

  // Port domain reset
  reset_sync u_port_sync (
    .clk         (clk_port_root),
    .reset_in_n  (rst_port_n),
    .reset_out_n (port_sync_n)
  );

  always_ff @(posedge clk_port_root or negedge divider_run_n) begin
    if (!divider_run_n) begin
      port_reset_stage <= 1'b1;
      port_reset <= 1'b1;
    end else begin
      port_reset_stage <= ~port_sync_n;
      port_reset <= port_reset_stage;
    end
  end

  // Cross-domain views. The core reset is given to the port and half domains from the
  // first of its two release registers, one core cycle ahead of core_reset. A port or half
  // register that samples it at its edge then sees whether the core domain is in reset in
  // the core cycle that starts at that edge, so a MAC sop or an AXI request at the first
  // edge after the release is taken. A register of the receiving domain would lag by up to
  // a whole port cycle and lose that sop.
  assign core_reset_port = core_reset_stage;
  assign core_reset_half = core_reset_stage;

  always_ff @(posedge clk_core_root) begin
    if (core_phase == 2'd0) begin
      port_reset_core <= port_reset;
    end
  end

endmodule
