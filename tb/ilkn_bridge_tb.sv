`timescale 1ns/1ps

// Self-checking top-level testbench of ilkn_bridge
module ilkn_bridge_tb;

  import ilkn_ref_model_pkg::*;
  import ilkn_tb_pkg::*;

  // Verdicts of the three states of a domain at a given edge
  localparam int IGNORE = 0;
  localparam int ACCEPT = 1;
  localparam int UNSURE = 2;

  // Limits taken from the interface specification
  localparam int LATENCY_LIMIT = 14;
  localparam int BURST_SEGMENTS = 16;

  // Calendar hold-off by STAGE_DEPTH, and what the interface adds to it
  localparam int XOFF_HOLDOFF [3] = '{24, 21, 19};
  localparam int XOFF_SHORT_END = 1;
  localparam int XOFF_ABORT = 3;
  localparam int XOFF_READY_LOW = 3;

  // Bench allowances, in core cycles, for reactions the specification leaves open
  localparam int RESET_GRACE_CORE = 3;
  localparam int RESET_GRACE_PORT = 12;
  localparam int RESET_END_CORE = 16;
  localparam int DROP_END_LIMIT = 40;

  // The core domain leaves reset at the 4th clk_core edge after rst_core_n rises, which is
  // CORE_RELEASE edges after core_rise. Measured with 40-cycle resets: a MAC sop at core_rise + 1
  // or + 2 is dropped, one at core_rise + 3 is taken, and a write that waits through the reset
  // is taken 2 cycles after the first clk_half edge from core_rise + 3 on.
  localparam int CORE_RELEASE = 3;
  // A pulse on rst_core_n keeps the core domain in reset for at least 4 core cycles ("Interface
  // of ilkn_bridge", Clocks and resets), so after a short pulse the release comes CORE_PULSE_RELEASE
  // edges after core_fall at the earliest
  localparam int CORE_PULSE_RELEASE = 5;
  // An abort's end word is written when its sop leaves the staging, up to STAGE_DEPTH port
  // cycles after the sop was sampled, so the calendar check looks back over the deepest
  // staging and a port cycle more
  localparam int ABORT_LEAD = 16;
  localparam int FILL_DELAY = 10;
  localparam int STORED_DELAY = 40;
  localparam int PAUSE_LAG = 32;

  // A burst reads a word every cycle once it has started. A new burst of the same port leaves
  // at least 5 idle cycles, so a shorter pause inside a frame is a bubble, which only a yield to
  // a MAC word or a stall after ilkn_tx_ready fell may cause.
  localparam int BUBBLE_LIMIT = 3;
  localparam int YIELD_WINDOW = 24;
  localparam int STALL_WINDOW = 12;

  // Words read out of an egress region that its MAC has not yet taken (offer register and prefetch)
  localparam int READ_SIDE_WORDS = 2;

  // Clocks, resets and test pins
  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_half_n = 0;
  logic rst_port_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         clk_half_out;
  wire         clk_port_out;

  // Interlaken transmit
  wire  [255:0] ilkn_tx_data;
  wire  [1:0]   ilkn_tx_valid;
  wire  [1:0]   ilkn_tx_sop;
  wire  [1:0]   ilkn_tx_eop;
  wire  [7:0]   ilkn_tx_mty;
  wire  [1:0]   ilkn_tx_err;
  wire  [9:0]   ilkn_tx_chan;
  wire  [15:0]  ilkn_tx_cal;
  wire          ilkn_tx_cal_page;
  logic         ilkn_tx_ready = 1;

  // Interlaken receive
  logic [255:0] ilkn_rx_data = '0;
  logic [1:0]   ilkn_rx_valid = '0;
  logic [1:0]   ilkn_rx_sop = '0;
  logic [1:0]   ilkn_rx_eop = '0;
  logic [7:0]   ilkn_rx_mty = '0;
  logic [1:0]   ilkn_rx_err = '0;
  logic [9:0]   ilkn_rx_chan = '0;
  logic [15:0]  ilkn_rx_cal = '0;
  logic         ilkn_rx_cal_page = 0;
  logic         ilkn_rx_cal_valid = 0;

  // MAC buses, by port
  logic [255:0] mac_rx_data [4];
  logic         mac_rx_valid [4];
  logic         mac_rx_sop [4];
  logic         mac_rx_eop [4];
  logic [4:0]   mac_rx_empty [4];
  logic         mac_rx_error [4];
  wire  [255:0] mac_tx_data [4];
  wire          mac_tx_valid [4];
  wire          mac_tx_sop [4];
  wire          mac_tx_eop [4];
  wire  [4:0]   mac_tx_empty [4];
  wire          mac_tx_error [4];
  logic         mac_tx_ready [4];

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;

  ilkn_bridge dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .rst_port_n       (rst_port_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_half_out     (clk_half_out),
    .clk_port_out     (clk_port_out),
    .ilkn_tx_data     (ilkn_tx_data),
    .ilkn_tx_valid    (ilkn_tx_valid),
    .ilkn_tx_sop      (ilkn_tx_sop),
    .ilkn_tx_eop      (ilkn_tx_eop),
    .ilkn_tx_mty      (ilkn_tx_mty),
    .ilkn_tx_err      (ilkn_tx_err),
    .ilkn_tx_chan     (ilkn_tx_chan),
    .ilkn_tx_cal      (ilkn_tx_cal),
    .ilkn_tx_cal_page (ilkn_tx_cal_page),
    .ilkn_tx_ready    (ilkn_tx_ready),
    .ilkn_rx_data     (ilkn_rx_data),
    .ilkn_rx_valid    (ilkn_rx_valid),
    .ilkn_rx_sop      (ilkn_rx_sop),
    .ilkn_rx_eop      (ilkn_rx_eop),
    .ilkn_rx_mty      (ilkn_rx_mty),
    .ilkn_rx_err      (ilkn_rx_err),
    .ilkn_rx_chan     (ilkn_rx_chan),
    .ilkn_rx_cal      (ilkn_rx_cal),
    .ilkn_rx_cal_page (ilkn_rx_cal_page),
    .ilkn_rx_cal_valid(ilkn_rx_cal_valid),
    .mac0_rx_data     (mac_rx_data[0]),
    .mac0_rx_valid    (mac_rx_valid[0]),
    .mac0_rx_sop      (mac_rx_sop[0]),
    .mac0_rx_eop      (mac_rx_eop[0]),
    .mac0_rx_empty    (mac_rx_empty[0]),
    .mac0_rx_error    (mac_rx_error[0]),
    .mac0_tx_data     (mac_tx_data[0]),
    .mac0_tx_valid    (mac_tx_valid[0]),
    .mac0_tx_sop      (mac_tx_sop[0]),
    .mac0_tx_eop      (mac_tx_eop[0]),
    .mac0_tx_empty    (mac_tx_empty[0]),
    .mac0_tx_error    (mac_tx_error[0]),
    .mac0_tx_ready    (mac_tx_ready[0]),
    .mac1_rx_data     (mac_rx_data[1]),
    .mac1_rx_valid    (mac_rx_valid[1]),
    .mac1_rx_sop      (mac_rx_sop[1]),
    .mac1_rx_eop      (mac_rx_eop[1]),
    .mac1_rx_empty    (mac_rx_empty[1]),
    .mac1_rx_error    (mac_rx_error[1]),
    .mac1_tx_data     (mac_tx_data[1]),
    .mac1_tx_valid    (mac_tx_valid[1]),
    .mac1_tx_sop      (mac_tx_sop[1]),
    .mac1_tx_eop      (mac_tx_eop[1]),
    .mac1_tx_empty    (mac_tx_empty[1]),
    .mac1_tx_error    (mac_tx_error[1]),
    .mac1_tx_ready    (mac_tx_ready[1]),
    .mac2_rx_data     (mac_rx_data[2]),
    .mac2_rx_valid    (mac_rx_valid[2]),
    .mac2_rx_sop      (mac_rx_sop[2]),
    .mac2_rx_eop      (mac_rx_eop[2]),
    .mac2_rx_empty    (mac_rx_empty[2]),
    .mac2_rx_error    (mac_rx_error[2]),
    .mac2_tx_data     (mac_tx_data[2]),
    .mac2_tx_valid    (mac_tx_valid[2]),
    .mac2_tx_sop      (mac_tx_sop[2]),
    .mac2_tx_eop      (mac_tx_eop[2]),
    .mac2_tx_empty    (mac_tx_empty[2]),
    .mac2_tx_error    (mac_tx_error[2]),
    .mac2_tx_ready    (mac_tx_ready[2]),
    .mac3_rx_data     (mac_rx_data[3]),
    .mac3_rx_valid    (mac_rx_valid[3]),
    .mac3_rx_sop      (mac_rx_sop[3]),
    .mac3_rx_eop      (mac_rx_eop[3]),
    .mac3_rx_empty    (mac_rx_empty[3]),
    .mac3_rx_error    (mac_rx_error[3]),
    .mac3_tx_data     (mac_tx_data[3]),
    .mac3_tx_valid    (mac_tx_valid[3]),
    .mac3_tx_sop      (mac_tx_sop[3]),
    .mac3_tx_eop      (mac_tx_eop[3]),
    .mac3_tx_empty    (mac_tx_empty[3]),
    .mac3_tx_error    (mac_tx_error[3]),
    .mac3_tx_ready    (mac_tx_ready[3]),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready)
  );

  // Run state
  ilkn_ref_model model;
  bench_random   rng;
  string         test_name = "workload";
  int            errors = 0;
  int unsigned   sequence_number = 1;
  longint        now_edge = 0;
  bit            checks_on = 0;
  bit            trace = 0;
  real           period_ns = 0.941176;
  longint        start_edge = 0;
  bit            core_clock_on = 1;

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int lane = 0; lane < 8; lane++) word[32 * lane +: 32] = rng.next();
    return word;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t at_edge %0d: %s", $realtime, now_edge, message);
  endfunction

  // Clock and watchdog
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps);
      clk_core = core_clock_on;
      #((period_ps - high_ps) * 1ps);
      clk_core = 0;
    end
  end

  initial begin
    longint limit_ns;
    limit_ns = 120000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    $display("ERROR watchdog: run %s did not end after %0d ns", test_name, limit_ns);
    $display("BENCH FAIL watchdog time-out in %s", test_name);
    $finish;
  end

  // ------------------------------------------------------------------
  // Clock phases and reset windows
  // ------------------------------------------------------------------

  logic   port_level = 0;
  logic   half_level = 0;
  int     port_count = 100;
  int     half_count = 100;
  bit     port_next = 0;
  bit     half_next = 0;
  longint port_rises = 0;
  longint half_rises = 0;

  bit     core_low = 1;
  bit     half_low = 1;
  bit     port_low = 1;
  longint core_fall = 0;
  longint core_rise = 0;
  longint half_fall = 0;
  longint half_rise = 0;
  longint port_fall = 0;
  longint port_rise = 0;

  // First port (or half) edge at or after the next core edge
  function automatic longint next_port_edge();
    return now_edge + (port_next ? 0 : (3 - port_count % 4 + 4) % 4);
  endfunction

  function automatic longint next_half_edge();
    return now_edge + (half_next ? 0 : 1);
  endfunction

  function automatic longint core_release();
    return core_rise + CORE_RELEASE > core_fall + CORE_PULSE_RELEASE ? core_rise + CORE_RELEASE : core_fall + CORE_PULSE_RELEASE;
  endfunction

  function automatic int core_state(longint at_edge);
    if (core_low) return at_edge < core_fall + RESET_GRACE_CORE ? UNSURE : IGNORE;
    // A pulse shorter than the grace may not have reached the domain yet
    if (core_rise < core_fall + RESET_GRACE_CORE && at_edge >= core_fall && at_edge < core_fall + RESET_GRACE_CORE) return UNSURE;
    return at_edge < core_release() + 1 ? IGNORE : ACCEPT;
  endfunction

  function automatic int port_state(longint at_edge);
    if (port_low) return at_edge < port_fall + RESET_GRACE_PORT ? UNSURE : IGNORE;
    return at_edge < port_rise + 16 ? IGNORE : ACCEPT;
  endfunction

  function automatic int half_state(longint at_edge);
    if (half_low) return at_edge < half_fall + 6 ? UNSURE : IGNORE;
    return at_edge < half_rise + 8 ? IGNORE : ACCEPT;
  endfunction

  // ------------------------------------------------------------------
  // MAC receive drivers
  // ------------------------------------------------------------------

  mac_item       rx_queue [4][$];
  mac_item       rx_item [4];
  int            rx_word [4];
  int            rx_gap [4];
  int            rx_credit [4];
  bit            rx_paced [4];
  expected_frame rx_expect [4];
  int            rx_expect_words [4];
  longint        rx_offer_edges [4][$];
  longint        rx_last_word_edge = 0;
  longint        rx_word_edge [4];
  int            rx_unsure [4];
  bit            mac_open [4];
  bit            sop_after_reset [4];
  longint        abort_sop_edges [$];

  function automatic bit mac_rx_idle();
    for (int port = 0; port < 4; port++) begin
      if (rx_item[port] != null || rx_queue[port].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic void drive_mac_rx(int port);
    mac_item item;
    int word;
    int words;
    bit last;
    bit cut;
    bit [255:0] data;
    mac_rx_valid[port] = 0;
    mac_rx_sop[port] = rng.next() % 2;
    mac_rx_eop[port] = rng.next() % 2;
    mac_rx_empty[port] = rng.next() % 32;
    mac_rx_error[port] = rng.next() % 2;
    mac_rx_data[port] = random_word();
    if (rx_paced[port]) begin
      rx_credit[port] += 400;
      if (rx_credit[port] > 400) rx_credit[port] = 400;
    end
    if (rx_item[port] == null && rx_queue[port].size() > 0 && (!rx_paced[port] || rx_credit[port] >= 0)) begin
      rx_item[port] = rx_queue[port].pop_front();
      rx_word[port] = 0;
      rx_gap[port] = rx_item[port].gap_before;
      if (rx_paced[port]) rx_credit[port] -= (rx_item[port].data.size() + 20) * 17;
    end
    if (rx_item[port] == null) return;
    if (rx_gap[port] > 0) begin
      rx_gap[port]--;
      return;
    end

    // One word of the current item
    item = rx_item[port];
    word = rx_word[port];
    words = item.words();
    last = word == words - 1;
    cut = item.cut_words >= 0 && word == item.cut_words - 1;
    data = '0;
    for (int index = 0; index < 32; index++) begin
      data[8 * index +: 8] = 32 * word + index < item.data.size() ? item.data[32 * word + index] : item.data.size() < 16 ? 8'h01 : 8'(rng.next());
    end
    mac_rx_data[port] = data;
    mac_rx_valid[port] = 1;
    mac_rx_sop[port] = word == 0 && !item.stray;
    mac_rx_eop[port] = last && !cut && !item.stray;
    if (last && !cut) begin
      mac_rx_empty[port] = 5'(32 * words - item.data.size());
      mac_rx_error[port] = item.error;
    end
    rx_last_word_edge = now_edge;
    rx_word_edge[port] = now_edge;
    if (word == 0) item.sop_edge = now_edge;
    if (word == 0 && !item.stray) note_sop(port);
    if (!item.stray) mac_open[port] = !mac_rx_eop[port];
    if (!item.stray) mac_rx_account(port, item, word, last && !cut, cut);
    rx_word[port]++;
    if (last || cut || item.stray) begin
      rx_item[port] = null;
    end else begin
      rx_gap[port] = (word == 0 && item.first_gap >= 0) ? item.first_gap : item.word_gap;
    end
  endfunction

  // Sops that end an open frame, or come first after a port reset, for the calendar check
  function automatic void note_sop(int port);
    if (mac_open[port] || sop_after_reset[port]) abort_sop_edges.push_back(now_edge);
    if (port_state(now_edge) == ACCEPT) sop_after_reset[port] = 0;
    while (abort_sop_edges.size() > 0 && abort_sop_edges[0] < now_edge - 512) void'(abort_sop_edges.pop_front());
  endfunction

  // Model side of one MAC word
  function automatic void mac_rx_account(int port, mac_item item, int word, bit eop, bit cut);
    int state;
    int port_verdict;
    expected_frame frame;
    port_verdict = port_state(now_edge);
    state = core_state(now_edge) != ACCEPT ? IGNORE : port_verdict;
    if (word == 0 && item.must_take) state = ACCEPT;
    if (word == 0) begin
      rx_expect[port] = null;
      if (state != IGNORE) begin
        frame = model.mac_rx_sop(port, item.data, item.data.size(), now_edge);
        if (frame != null && state == UNSURE) rx_unsure[port]++;
        if (frame != null) begin
          frame.may_drop = item.may_drop || state == UNSURE;
          frame.check_latency = item.check_latency;
          rx_expect[port] = frame;
          rx_expect_words[port] = 0;
          item.expected = frame;
        end
        if (eop && !item.error && model.kind_of(item.data, item.data.size()) == KIND_PFC) begin
          model.mac_rx_pfc(port, item.data, now_edge);
        end
      end
    end else if (state != IGNORE && eop && !item.error && model.kind_of(item.data, item.data.size()) == KIND_PFC) begin
      model.mac_rx_pfc(port, item.data, now_edge);
    end
    frame = rx_expect[port];
    if (frame == null || state == IGNORE) return;
    for (int index = 32 * word; index < 32 * word + 32 && index < item.data.size(); index++) begin
      frame.data.push_back(item.data[index]);
    end
    rx_expect_words[port]++;
    if (eop) begin
      frame.error = item.error;
      frame.complete = 1;
      frame.t_eop = now_edge;
      if (item.abort_words >= 0) begin
        frame.aborted = 1;
        frame.abort_words = item.abort_words;
        frame.abort_exact = 1;
      end
      rx_offer_edges[port].push_back(now_edge);
      rx_expect[port] = null;
    end else if (cut) begin
      frame.aborted = 1;
      frame.complete = 1;
      frame.abort_words = word + 1;
      frame.abort_exact = !frame.may_drop;
      frame.t_eop = now_edge;
      rx_expect[port] = null;
    end
  endfunction

  // ------------------------------------------------------------------
  // Link partner: Interlaken receive bus and its calendar
  // ------------------------------------------------------------------

  ilkn_item ilkn_queue [4][$];
  ilkn_item ilkn_open [4];
  int       ilkn_segment [4];
  longint   ilkn_sop_edge [4];
  int       ilkn_credit [4];
  int       ilkn_rate [4];
  longint   ilkn_hold [4];
  int       burst_port = -1;
  int       burst_segments = 0;
  int       ilkn_turn = 0;
  bit       partner_obeys_xoff = 1;
  bit       partner_word_limit = 1;
  int       stage_depth = 1;
  int       ilkn_tokens [4];
  longint   eg_offer_edges [4][$];
  raw_segment raw_queue [$];

  bit [31:0] partner_xoff = '0;
  bit [31:0] cal_effective = '0;
  longint    cal_edge [32];
  longint    cal_low_base [32];
  longint    ready_low_edges = 0;
  bit        cal_page = 0;
  int        cal_valid_percent = 100;
  bit [31:0] dut_xoff = '0;
  int        dut_xoff_rises [32];

  // Egress fill estimate per channel
  int  eg_in_words [32];
  int  eg_out_words [32];
  int  eg_in_history [32][16];
  int  fill_high_run [32];
  int  fill_low_run [32];
  bit  fill_check_on = 0;

  function automatic bit ilkn_rx_idle();
    if (burst_port >= 0 || raw_queue.size() > 0) return 0;
    for (int port = 0; port < 4; port++) begin
      if (ilkn_open[port] != null || ilkn_queue[port].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic void ilkn_pick_burst();
    ilkn_item item;
    int port;
    for (int turn = 0; turn < 4; turn++) begin
      port = (ilkn_turn + turn) % 4;
      if (partner_word_limit && ilkn_tokens[port] < 4) continue;
      if (ilkn_open[port] != null) begin
        if (partner_obeys_xoff && dut_xoff[ilkn_open[port].chan]) continue;
        burst_port = port;
        burst_segments = 0;
        ilkn_turn = (port + 1) % 4;
        return;
      end
      if (ilkn_queue[port].size() == 0) continue;
      item = ilkn_queue[port][0];
      if (item.gap_before > 0) begin
        ilkn_hold[port] = now_edge + item.gap_before;
        item.gap_before = 0;
      end
      if (now_edge < ilkn_hold[port]) continue;
      if (ilkn_rate[port] > 0 && ilkn_credit[port] < 0) continue;
      if (partner_obeys_xoff && dut_xoff[item.chan]) continue;
      void'(ilkn_queue[port].pop_front());
      ilkn_open[port] = item;
      ilkn_segment[port] = 0;
      ilkn_sop_edge[port] = now_edge;
      if (ilkn_rate[port] > 0) ilkn_credit[port] -= (item.data.size() + 20) * 17;
      burst_port = port;
      burst_segments = 0;
      ilkn_turn = (port + 1) % 4;
      return;
    end
  endfunction

  function automatic void ilkn_emit(int slot);
    ilkn_item item;
    expected_frame frame;
    int segment;
    int segments;
    bit last;
    item = ilkn_open[burst_port];
    segment = ilkn_segment[burst_port];
    segments = item.segments();
    last = segment == segments - 1;
    for (int index = 0; index < 16; index++) begin
      ilkn_rx_data[128 * slot + 8 * index +: 8] = 16 * segment + index < item.data.size() ? item.data[16 * segment + index] : 8'(rng.next());
    end
    ilkn_rx_valid[slot] = 1;
    ilkn_rx_sop[slot] = segment == 0;
    ilkn_rx_eop[slot] = last;
    ilkn_rx_mty[4 * slot +: 4] = last ? 4'(16 * segments - item.data.size()) : 4'd0;
    ilkn_rx_err[slot] = last && item.error;
    ilkn_rx_chan[5 * slot +: 5] = 5'(item.chan);
    if (segment % 2 == 1 || last) eg_in_words[item.chan]++;
    if (segment % 2 == 0) ilkn_tokens[burst_port] -= 4;
    ilkn_segment[burst_port]++;
    burst_segments++;
    if (last) begin
      if (core_state(ilkn_sop_edge[burst_port]) == ACCEPT && core_state(now_edge) == ACCEPT && ilkn_sop_edge[burst_port] >= core_release() + 1) begin
        if (item.must_drop) begin
          model.counters[item.chan / 8].eg_drops++;
        end else begin
          frame = model.ilkn_rx_frame(item.chan, item.data, item.error);
          if (frame != null) frame.may_drop = item.may_drop;
          eg_offer_edges[item.chan / 8].push_back(now_edge);
        end
      end
      ilkn_open[burst_port] = null;
      burst_port = -1;
    end else if (burst_segments == BURST_SEGMENTS) begin
      burst_port = -1;
    end else if (segment % 2 == 1 && partner_word_limit && ilkn_tokens[burst_port] < 4) begin
      burst_port = -1;
    end
  endfunction

  function automatic void drive_ilkn_rx();
    ilkn_rx_valid = '0;
    ilkn_rx_sop = 2'(rng.next());
    ilkn_rx_eop = 2'(rng.next());
    ilkn_rx_mty = 8'(rng.next());
    ilkn_rx_err = 2'(rng.next());
    ilkn_rx_chan = 10'(rng.next());
    ilkn_rx_data = random_word();
    for (int port = 0; port < 4; port++) begin
      // Per-port word limit of the partner: 3 words per 4 cycles plus the burst allowance of
      // STAGE_DEPTH words
      ilkn_tokens[port] += 3;
      if (ilkn_tokens[port] > 4 * stage_depth) ilkn_tokens[port] = 4 * stage_depth;
      if (!partner_word_limit) ilkn_tokens[port] = 4;
      if (ilkn_rate[port] > 0) begin
        ilkn_credit[port] += ilkn_rate[port];
        if (ilkn_credit[port] > 1500) ilkn_credit[port] = 1500;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      // Raw segments go one every other cycle, in segment 0, well inside the per-port word limit
      if (burst_port < 0 && raw_queue.size() > 0) begin
        raw_segment segment;
        if (slot != 0 || now_edge % 2 != 0) break;
        segment = raw_queue.pop_front();
        ilkn_rx_data[128 * slot +: 128] = segment.data;
        ilkn_rx_valid[slot] = 1;
        ilkn_rx_sop[slot] = segment.sop;
        ilkn_rx_eop[slot] = segment.eop;
        ilkn_rx_mty[4 * slot +: 4] = 4'(segment.mty);
        ilkn_rx_err[slot] = segment.error;
        ilkn_rx_chan[5 * slot +: 5] = 5'(segment.chan);
        if (segment.paired && raw_queue.size() > 0) begin
          segment = raw_queue.pop_front();
          ilkn_rx_data[255:128] = segment.data;
          ilkn_rx_valid[1] = 1;
          ilkn_rx_sop[1] = segment.sop;
          ilkn_rx_eop[1] = segment.eop;
          ilkn_rx_mty[7:4] = 4'(segment.mty);
          ilkn_rx_err[1] = segment.error;
          ilkn_rx_chan[9:5] = 5'(segment.chan);
          break;
        end
        continue;
      end
      if (burst_port < 0) ilkn_pick_burst();
      if (burst_port < 0) break;
      ilkn_emit(slot);
    end
    // Fields of idle segments are left random, except where the rules say 0
    for (int slot = 0; slot < 2; slot++) begin
      if (!ilkn_rx_valid[slot]) begin
        ilkn_rx_sop[slot] = 0;
        ilkn_rx_eop[slot] = 0;
      end
    end
  endfunction

  function automatic void drive_calendar();
    bit valid;
    valid = (rng.next() % 100) < cal_valid_percent;
    ilkn_rx_cal_valid = valid;
    ilkn_rx_cal_page = cal_page;
    ilkn_rx_cal = valid ? (cal_page ? partner_xoff[31:16] : partner_xoff[15:0]) : 16'(rng.next());
    if (valid && core_state(now_edge) == ACCEPT) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        int chan;
        chan = 16 * cal_page + bit_index;
        if (partner_xoff[chan] && !cal_effective[chan]) begin
          cal_edge[chan] = now_edge;
          cal_low_base[chan] = ready_low_edges;
        end
        cal_effective[chan] = partner_xoff[chan];
      end
    end
    if (valid) cal_page = !cal_page;
  endfunction

  // ------------------------------------------------------------------
  // Interlaken transmit sink and checker
  // ------------------------------------------------------------------

  int            ilkn_ready_percent = 100;
  bit            ilkn_ready_hold = 0;
  bit            tx_open [32];
  frame_bytes_t  tx_bytes [32];
  int            tx_segments [32];
  int            last_chan = -1;
  bit            last_eop = 1;
  int            run_segments = 0;
  longint        present_since = 0;
  bit            previous_ready = 1;
  logic [255:0]  previous_data;
  logic [1:0]    previous_valid;
  logic [1:0]    previous_sop;
  logic [1:0]    previous_eop;
  logic [7:0]    previous_mty;
  logic [1:0]    previous_err;
  logic [9:0]    previous_chan;
  logic          previous_page = 0;
  bit            page_known = 0;
  longint        ilkn_out_edges [4][$];
  int            latency_checked = 0;
  int            latency_worst = 0;
  int            xoff_starts = 0;
  int            xoff_worst_start = 0;
  int            xoff_worst_bound = 0;
  longint        ilkn_busy_edge = 0;
  longint        full_beat_edge = 0;
  longint        ready_low_edge = 0;
  int            bubbles_checked = 0;

  function automatic void drive_ilkn_ready();
    ilkn_tx_ready = !ilkn_ready_hold && ((rng.next() % 100) < ilkn_ready_percent);
  endfunction

  function automatic void clear_ilkn_sink();
    for (int chan = 0; chan < 32; chan++) begin
      tx_open[chan] = 0;
      tx_bytes[chan] = {};
      tx_segments[chan] = 0;
    end
    last_chan = -1;
    last_eop = 1;
    run_segments = 0;
  endfunction

  // A channel waits when its oldest frame has been stored whole for a while and is not held off
  function automatic int waiting_channel(int busy);
    expected_frame frame;
    for (int chan = 0; chan < 32; chan++) begin
      if (chan == busy || ingress_queue_empty(chan) || cal_effective[chan]) continue;
      frame = model.ingress_queue[chan][0];
      if (frame.complete && !frame.started && !frame.may_drop && now_edge > frame.t_eop + 64) return chan;
    end
    return -1;
  endfunction

  function automatic bit ingress_queue_empty(int chan);
    return model.ingress_queue[chan].size() == 0;
  endfunction

  // A burst that ends inside a frame before 8 words must have run out of stored words
  function automatic void check_burst_end(int chan);
    expected_frame frame;
    if (ingress_queue_empty(chan)) return;
    frame = model.ingress_queue[chan][0];
    if (!frame.started || !frame.complete || frame.aborted || frame.may_drop) return;
    if (now_edge > frame.t_eop + STORED_DELAY) begin
      fail($sformatf("ilkn_tx ended a burst of channel %0d after %0d segments inside frame %0h, which was stored whole %0d cycles before",
                     chan, run_segments, frame.tag(), now_edge - frame.t_eop));
    end
  endfunction

  // Bubbles inside a frame, counted as beats without both segments since the last full one.
  // A last segment that is alone in segment 0 waits a cycle for the next word, so we let it pass.
  function automatic void check_bubble();
    int chan;
    int short_beats;
    expected_frame frame;
    chan = ilkn_tx_chan[4:0];
    if (last_chan != chan || last_eop || !tx_open[chan] || ilkn_tx_eop[0]) return;
    if (now_edge - ready_low_edge <= STALL_WINDOW || now_edge - rx_word_edge[chan / 8] <= YIELD_WINDOW) return;
    bubbles_checked++;
    short_beats = int'(now_edge - full_beat_edge) - 1;
    if (short_beats < 1 || short_beats > BUBBLE_LIMIT) return;
    frame = ingress_queue_empty(chan) ? null : model.ingress_queue[chan][0];
    fail($sformatf("ilkn_tx left a bubble of %0d beats in frame %0h of channel %0d after %0d segments, with ilkn_tx_ready high and MAC %0d idle",
                   short_beats, frame == null ? -1 : frame.tag(), chan, tx_segments[chan], chan / 8));
  endfunction

  // Burst start after partner XOFF, against the hold-off. cal_edge is the edge that sampled the
  // bit and present_since the edge that loaded the first segment; the ready-low edges between
  // them are the running count less the held edges after that load, which all had ready low.
  // The abort allowance is granted for any aborting sop near the window, whether or not its
  // frame's stored words had all left, because the bench cannot see the ingress fill.
  function automatic void check_xoff_start(int chan, bit short_end);
    longint start;
    longint low;
    int bound;
    bit abort;
    string notes;
    start = present_since - cal_edge[chan];
    if (start <= 0) return;
    low = ready_low_edges - cal_low_base[chan] - (now_edge - 1 - present_since);
    abort = 0;
    foreach (abort_sop_edges[index]) begin
      if (abort_sop_edges[index] >= cal_edge[chan] - ABORT_LEAD && abort_sop_edges[index] <= present_since) abort = 1;
    end
    bound = XOFF_HOLDOFF[stage_depth - 1] + XOFF_READY_LOW * int'(low);
    notes = $sformatf("%0d ready-low cycles", low);
    if (short_end) begin
      bound += XOFF_SHORT_END;
      notes = {notes, ", short end word"};
    end
    if (abort && stage_depth < 3) begin
      bound += XOFF_ABORT;
      notes = {notes, ", abort"};
    end
    if (start > bound) begin
      fail($sformatf("ilkn_tx started a burst of channel %0d %0d cycles after the edge that sampled its calendar XOFF, bound %0d at STAGE_DEPTH %0d (%s)",
                     chan, start, bound, stage_depth, notes));
    end
    xoff_starts++;
    if (xoff_starts == 1 || bound - start < xoff_worst_bound - xoff_worst_start
        || (bound - start == xoff_worst_bound - xoff_worst_start && start > xoff_worst_start)) begin
      xoff_worst_start = int'(start);
      xoff_worst_bound = bound;
    end
  endfunction

  function automatic void take_segment(int slot);
    int chan;
    bit sop;
    bit eop;
    int mty;
    bit err;
    int waiting;
    string message;
    expected_frame frame;
    chan = ilkn_tx_chan[5 * slot +: 5];
    sop = ilkn_tx_sop[slot];
    eop = ilkn_tx_eop[slot];
    mty = ilkn_tx_mty[4 * slot +: 4];
    err = ilkn_tx_err[slot];
    if (!eop && mty != 0) fail($sformatf("ilkn_tx segment %0d of channel %0d has mty %0d without eop", slot, chan, mty));
    if (!eop && err) fail($sformatf("ilkn_tx segment %0d of channel %0d has err without eop", slot, chan));

    // Bursts hold whole words and at most 8 of them
    if (last_chan >= 0 && last_chan != chan && tx_open[last_chan] && tx_segments[last_chan] % 2 == 1) begin
      fail($sformatf("ilkn_tx left channel %0d after an odd number of segments (%0d) for channel %0d", last_chan, tx_segments[last_chan], chan));
    end
    if (last_chan >= 0 && last_chan != chan && tx_open[last_chan] && run_segments < BURST_SEGMENTS) check_burst_end(last_chan);
    if (last_chan != chan || last_eop) begin
      if (cal_effective[chan]) check_xoff_start(chan, eop);
      run_segments = 0;
    end
    run_segments++;
    if (run_segments > BURST_SEGMENTS) begin
      waiting = waiting_channel(chan);
      if (waiting >= 0) begin
        fail($sformatf("ilkn_tx held channel %0d for %0d segments while channel %0d waited", chan, run_segments, waiting));
      end
    end

    if (sop) begin
      if (tx_open[chan]) fail($sformatf("ilkn_tx sop on channel %0d with a frame open", chan));
      tx_open[chan] = 1;
      tx_bytes[chan] = {};
      tx_segments[chan] = 0;
      if (!ingress_queue_empty(chan)) begin
        frame = model.ingress_queue[chan][0];
        if (!frame.started) begin
          frame.started = 1;
          frame.t_out = present_since;
          if (frame.check_latency) begin
            latency_checked++;
            if (present_since - frame.t_sop > latency_worst) latency_worst = int'(present_since - frame.t_sop);
            if (present_since - frame.t_sop > LATENCY_LIMIT) begin
              fail($sformatf("first word of channel %0d frame %0h left %0d cycles after it was sampled (limit %0d)",
                             chan, frame.tag(), present_since - frame.t_sop, LATENCY_LIMIT));
            end
          end
        end
      end
    end else if (!tx_open[chan]) begin
      fail($sformatf("ilkn_tx segment without sop on idle channel %0d", chan));
      last_chan = chan;
      last_eop = eop;
      return;
    end
    for (int index = 0; index < (eop ? 16 - mty : 16); index++) begin
      tx_bytes[chan].push_back(ilkn_tx_data[128 * slot + 8 * index +: 8]);
    end
    tx_segments[chan]++;
    if (eop) begin
      if (trace) $display("ilkn_tx %0d: channel %0d frame of %0d bytes err %0b tag %0h", now_edge, chan, tx_bytes[chan].size(), err, model.tag_of(tx_bytes[chan]));
      message = model.ingress_out(chan, tx_bytes[chan], err);
      if (message != "") fail({"ilkn_tx ", message});
      else if (!err) ilkn_out_edges[chan / 8].push_back(now_edge);
      tx_open[chan] = 0;
    end
    last_chan = chan;
    last_eop = eop;
  endfunction

  function automatic void sample_ilkn_tx();
    bit moved;
    int state;
    state = core_state(now_edge);
    if (!ilkn_tx_ready) ready_low_edges++;
    if (!checks_on) return;
    if (state == IGNORE) begin
      if (ilkn_tx_valid !== 2'b00) fail($sformatf("ilkn_tx_valid is %b while the core domain is in reset", ilkn_tx_valid));
      if (ilkn_tx_cal !== 16'h0000) fail($sformatf("ilkn_tx_cal is %h while the core domain is in reset, XON expected", ilkn_tx_cal));
      previous_ready = 1;
      page_known = 0;
      return;
    end
    if (state == UNSURE) return;

    // Calendar towards the partner
    if (page_known && ilkn_tx_cal_page === previous_page) fail("ilkn_tx_cal_page did not alternate");
    if ($isunknown(ilkn_tx_cal_page) || $isunknown(ilkn_tx_cal)) fail("ilkn_tx calendar is unknown");
    previous_page = ilkn_tx_cal_page;
    page_known = 1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      int chan;
      chan = 16 * ilkn_tx_cal_page + bit_index;
      if (ilkn_tx_cal[bit_index] && !dut_xoff[chan]) dut_xoff_rises[chan]++;
      dut_xoff[chan] = ilkn_tx_cal[bit_index];
    end

    // Outputs hold while ready is low
    moved = ilkn_tx_data !== previous_data || ilkn_tx_valid !== previous_valid || ilkn_tx_sop !== previous_sop ||
            ilkn_tx_eop !== previous_eop || ilkn_tx_mty !== previous_mty || ilkn_tx_err !== previous_err ||
            ilkn_tx_chan !== previous_chan;
    if (!previous_ready && moved) fail("ilkn_tx outputs changed while ilkn_tx_ready was low");
    if (previous_ready || moved) present_since = now_edge - 1;
    previous_data = ilkn_tx_data;
    previous_valid = ilkn_tx_valid;
    previous_sop = ilkn_tx_sop;
    previous_eop = ilkn_tx_eop;
    previous_mty = ilkn_tx_mty;
    previous_err = ilkn_tx_err;
    previous_chan = ilkn_tx_chan;
    previous_ready = ilkn_tx_ready;

    if ($isunknown(ilkn_tx_valid)) begin
      fail("ilkn_tx_valid is unknown");
      return;
    end
    if (ilkn_tx_valid == 2'b10) fail("ilkn_tx_valid is 10");
    if (ilkn_tx_valid != 2'b00) ilkn_busy_edge = now_edge;
    if (!ilkn_tx_ready) begin
      ready_low_edge = now_edge;
      return;
    end
    if (ilkn_tx_valid != 2'b00) check_bubble();
    for (int slot = 0; slot < 2; slot++) begin
      if (ilkn_tx_valid[slot]) take_segment(slot);
    end
    if (ilkn_tx_valid == 2'b11) full_beat_edge = now_edge;
  endfunction

  // Calendar bits against the egress fill estimate
  function automatic void check_fill();
    int high;
    int low;
    int slot;
    slot = int'(now_edge % 16);
    for (int chan = 0; chan < 32; chan++) begin
      high = eg_in_words[chan] - eg_out_words[chan];
      low = eg_in_history[chan][int'((now_edge + 16 - FILL_DELAY) % 16)] - eg_out_words[chan] - READ_SIDE_WORDS;
      eg_in_history[chan][slot] = eg_in_words[chan];
      if (!fill_check_on || !model.chan_enable[chan]) begin
        fill_high_run[chan] = 0;
        fill_low_run[chan] = 0;
        continue;
      end
      fill_low_run[chan] = low >= model.eg_xoff[chan] ? fill_low_run[chan] + 1 : 0;
      fill_high_run[chan] = high < model.eg_xon[chan] ? fill_high_run[chan] + 1 : 0;
      if (fill_low_run[chan] == 12 && !dut_xoff[chan]) begin
        fail($sformatf("egress fill of channel %0d is at least %0d words (XOFF level %0d) but its calendar bit is 0", chan, low, model.eg_xoff[chan]));
      end
      if (fill_high_run[chan] == 12 && dut_xoff[chan]) begin
        fail($sformatf("egress fill of channel %0d is at most %0d words (XON level %0d) but its calendar bit is 1", chan, high, model.eg_xon[chan]));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // MAC transmit sinks and checkers
  // ------------------------------------------------------------------

  int            mtx_ready_mode [4];
  int            mtx_ready_percent [4];
  int            mtx_credit [4];
  bit            mtx_open [4];
  bit            mtx_cut [4];
  bit            mtx_pfc [4];
  int            mtx_chan [4];
  int            mtx_words [4];
  frame_bytes_t  mtx_bytes [4];
  logic [255:0]  mtx_previous_data [4];
  logic          mtx_previous_valid [4];
  logic          mtx_previous_sop [4];
  logic          mtx_previous_eop [4];
  logic [4:0]    mtx_previous_empty [4];
  logic          mtx_previous_error [4];
  bit            mtx_previous_ready [4];
  longint        mtx_held_edge [4];
  longint        mtx_out_edges [4][$];
  longint        chan_start_edge [32];
  longint        chan_start_edges [32][$];
  int            chan_starts [32];
  int            reset_endings = 0;
  longint        pause_seen_edge [4][8];
  int            pause_starts [4][8];

  // PFC frames seen on each port
  longint        pfc_edges [4][$];
  bit [7:0]      pfc_enables [4][$];
  bit [7:0]      pfc_xoffs [4][$];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LINE = 2;
  localparam int READY_HELD = 3;
  localparam int READY_TWO_WORDS = 4;

  function automatic void drive_mac_ready(int port);
    case (mtx_ready_mode[port])
      READY_RANDOM: mac_tx_ready[port] = (rng.next() % 100) < mtx_ready_percent[port];
      READY_LINE: begin
        mtx_credit[port] += 400;
        if (mtx_credit[port] > 400) mtx_credit[port] = 400;
        mac_tx_ready[port] = mtx_credit[port] >= 0;
      end
      READY_HELD: mac_tx_ready[port] = 0;
      READY_TWO_WORDS: mac_tx_ready[port] = !(mtx_open[port] && mtx_words[port] >= 2);
      default: mac_tx_ready[port] = 1;
    endcase
  endfunction

  function automatic void check_pfc_frame(int port, int words, bit error);
    bit [15:0] times [8];
    bit [7:0] enable;
    bit [7:0] xoff;
    frame_bytes_t expected;
    frame_bytes_t seen;
    seen = mtx_bytes[port];
    if (seen.size() != 60 || words != 2 || error) begin
      fail($sformatf("mac%0d_tx PFC frame of %0d bytes in %0d words, error %0b (60 bytes in 2 words expected)", port, seen.size(), words, error));
      return;
    end
    enable = seen[17];
    xoff = 0;
    for (int class_index = 0; class_index < 8; class_index++) begin
      times[class_index] = {seen[18 + 2 * class_index], seen[19 + 2 * class_index]};
      if (enable[class_index]) begin
        if (times[class_index] != 0 && times[class_index] != model.pause_time[port]) begin
          fail($sformatf("mac%0d_tx PFC time %0h for class %0d, PAUSE_TIME is %0h", port, times[class_index], class_index, model.pause_time[port]));
        end
        if (!model.chan_lossless[8 * port + class_index]) fail($sformatf("mac%0d_tx PFC frame names class %0d, which is not lossless", port, class_index));
        if (times[class_index] != 0) xoff[class_index] = 1;
      end
    end
    if (enable == 0) fail($sformatf("mac%0d_tx PFC frame enables no class", port));
    expected = model.pfc_frame(port, enable, times);
    if (!model.same_bytes(expected, seen)) begin
      for (int index = 0; index < 60; index++) begin
        if (expected[index] != seen[index]) begin
          fail($sformatf("mac%0d_tx PFC frame byte %0d is %02h, expected %02h", port, index, seen[index], expected[index]));
          break;
        end
      end
    end
    model.counters[port].tx_pfc++;
    pfc_edges[port].push_back(now_edge);
    pfc_enables[port].push_back(enable);
    pfc_xoffs[port].push_back(xoff);
  endfunction

  function automatic void mac_tx_start(int port);
    int chan;
    int class_index;
    longint pause_end;
    frame_bytes_t seen;
    seen = mtx_bytes[port];
    mtx_pfc[port] = seen.size() >= 6 && seen[0] == 8'h01 && seen[1] == 8'h80 && seen[2] == 8'hC2 && seen[5] == 8'h01;
    mtx_chan[port] = -1;
    if (mtx_pfc[port]) return;
    if (seen.size() >= 8 && seen[6] == EGRESS_MARK) mtx_chan[port] = seen[7];
    chan = mtx_chan[port];
    if (chan < 0 || chan >= 32) return;
    chan_start_edge[chan] = now_edge;
    chan_start_edges[chan].push_back(now_edge);
    chan_starts[chan]++;
    class_index = chan % 8;
    if (chan / 8 == port && model.pause_quanta[port][class_index] > 0) begin
      pause_end = model.pause_edge[port][class_index] + 12 * model.pause_quanta[port][class_index];
      if (now_edge < pause_end - 4) begin
        if (pause_seen_edge[port][class_index] != model.pause_edge[port][class_index]) begin
          pause_seen_edge[port][class_index] = model.pause_edge[port][class_index];
          pause_starts[port][class_index] = 0;
        end
        pause_starts[port][class_index]++;
        if (pause_starts[port][class_index] > 1) begin
          fail($sformatf("mac%0d_tx started a second frame of paused class %0d, %0d cycles after the PFC frame and %0d before the pause ends",
                         port, class_index, now_edge - model.pause_edge[port][class_index], pause_end - now_edge));
        end
      end
    end
  endfunction

  function automatic void mac_tx_end(int port, bit error, bit truncated);
    string message;
    if (trace) $display("mac%0d_tx %0d: channel %0d frame of %0d bytes err %0b tag %0h%s", port, now_edge, mtx_chan[port], mtx_bytes[port].size(),
                        error, model.tag_of(mtx_bytes[port]), truncated ? " cut" : "");
    if (mtx_pfc[port]) begin
      if (truncated) return;
      check_pfc_frame(port, mtx_words[port], error);
      return;
    end
    message = model.egress_out(port, mtx_chan[port], mtx_bytes[port], error, truncated);
    if (message != "") fail($sformatf("mac%0d_tx %s", port, message));
    else if (!truncated) mtx_out_edges[port].push_back(now_edge);
  endfunction

  // Frames open on the MAC transmit buses when rst_core_n falls. Each ends with the reset word
  // without a gap, within RESET_END_CORE cycles of the fall, or at the edge after a word that the
  // MAC held is taken, and nothing follows until the core domain has left reset.
  localparam int END_NONE = 0;
  localparam int END_DUE = 1;
  localparam int END_DONE = 2;

  bit     end_watch_on = 0;
  int     end_state [4];
  longint end_deadline [4];

  function automatic void arm_end_watch();
    for (int port = 0; port < 4; port++) begin
      end_state[port] = mtx_open[port] ? END_DUE : END_NONE;
      end_deadline[port] = core_fall + RESET_END_CORE;
    end
  endfunction

  function automatic void watch_reset_end(int port);
    bit ending;
    if (!end_watch_on) return;
    ending = mac_tx_eop[port] === 1'b1 && mac_tx_empty[port] === 5'd31 && mac_tx_error[port] === 1'b1;
    case (end_state[port])
      END_DUE: begin
        if (mac_tx_valid[port] !== 1'b1) begin
          fail($sformatf("mac%0d_tx_valid fell after word %0d of the frame open at the core reset (rst_core_n low at edge %0d): no end word with eop, empty 31 and tx_error",
                         port, mtx_words[port], core_fall));
          end_state[port] = END_NONE;
          mtx_open[port] = 0;
        end else if (!mac_tx_ready[port]) begin
          if (end_deadline[port] < now_edge + 8) end_deadline[port] = now_edge + 8;
        end else if (ending) begin
          end_state[port] = END_DONE;
        end else if (mac_tx_eop[port] === 1'b1) begin
          fail($sformatf("mac%0d_tx ended the frame open at the core reset with its own eop after %0d words, not with the end word", port, mtx_words[port] + 1));
          end_state[port] = END_NONE;
        end else if (now_edge >= end_deadline[port]) begin
          fail($sformatf("mac%0d_tx sent word %0d of the frame open at the core reset at edge %0d, where the end word was due (rst_core_n low at edge %0d)",
                         port, mtx_words[port], now_edge, core_fall));
          end_state[port] = END_NONE;
        end
      end
      END_DONE: begin
        if (!core_low && now_edge > core_release()) begin
          end_state[port] = END_NONE;
        end else if (mac_tx_valid[port] !== 1'b0) begin
          fail($sformatf("mac%0d_tx_valid is %b at edge %0d after the core reset's end word, before the core domain left reset", port, mac_tx_valid[port], now_edge));
          end_state[port] = END_NONE;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void sample_mac_tx(int port);
    bit moved;
    bit held;
    bit kept;
    bit port_quiet;
    bit core_quiet;
    int empty;
    if (!checks_on) return;
    watch_reset_end(port);
    port_quiet = (port_low && now_edge >= port_fall + RESET_GRACE_PORT) || (!port_low && now_edge < port_rise + 16);
    core_quiet = now_edge >= core_fall + RESET_END_CORE && (core_low || now_edge < core_release() + 1);
    if (port_state(now_edge) != ACCEPT) begin
      if (mtx_open[port]) mtx_cut[port] = 1;
    end
    moved = mac_tx_data[port] !== mtx_previous_data[port] || mac_tx_valid[port] !== mtx_previous_valid[port] ||
            mac_tx_sop[port] !== mtx_previous_sop[port] || mac_tx_eop[port] !== mtx_previous_eop[port] ||
            mac_tx_empty[port] !== mtx_previous_empty[port] || mac_tx_error[port] !== mtx_previous_error[port];
    held = mtx_previous_valid[port] === 1'b1 && !mtx_previous_ready[port] && !moved;

    // A word that the MAC holds with ready low stays through a core reset, and the end word
    // follows it once taken
    kept = !port_quiet && mac_tx_valid[port] === 1'b1 &&
           (held || (mtx_open[port] && mtx_held_edge[port] == now_edge - 4 && mac_tx_eop[port] === 1'b1 &&
                     mac_tx_empty[port] === 5'd31 && mac_tx_error[port] === 1'b1));
    if ((port_quiet || core_quiet) && !kept) begin
      if (mac_tx_valid[port] !== 1'b0) fail($sformatf("mac%0d_tx_valid is %b during a reset", port, mac_tx_valid[port]));
      mtx_previous_ready[port] = 1;
      return;
    end
    if ($isunknown(mac_tx_valid[port])) begin
      fail($sformatf("mac%0d_tx_valid is unknown", port));
      return;
    end

    if (!mtx_previous_ready[port] && mtx_previous_valid[port] && moved) fail($sformatf("mac%0d_tx outputs changed while ready was low", port));
    mtx_previous_data[port] = mac_tx_data[port];
    mtx_previous_valid[port] = mac_tx_valid[port];
    mtx_previous_sop[port] = mac_tx_sop[port];
    mtx_previous_eop[port] = mac_tx_eop[port];
    mtx_previous_empty[port] = mac_tx_empty[port];
    mtx_previous_error[port] = mac_tx_error[port];
    mtx_previous_ready[port] = mac_tx_ready[port];

    if (mtx_open[port] && !mtx_cut[port] && !mac_tx_valid[port] && core_state(now_edge) == ACCEPT) begin
      fail($sformatf("mac%0d_tx_valid fell inside a frame", port));
    end
    if (!(mac_tx_valid[port] && mac_tx_ready[port])) return;

    // One word transferred
    mtx_held_edge[port] = held ? now_edge : -1;
    if (mtx_ready_mode[port] == READY_LINE) begin
      mtx_credit[port] -= 17 * (mac_tx_eop[port] ? 52 - mac_tx_empty[port] : 32);
    end
    if (mac_tx_sop[port]) begin
      if (mtx_open[port]) begin
        if (mtx_cut[port]) mac_tx_end(port, 0, 1);
        else fail($sformatf("mac%0d_tx sop inside an open frame", port));
      end
      mtx_open[port] = 1;
      mtx_cut[port] = 0;
      mtx_words[port] = 0;
      mtx_bytes[port] = {};
    end else if (!mtx_open[port]) begin
      fail($sformatf("mac%0d_tx word without sop", port));
      return;
    end
    empty = mac_tx_eop[port] ? mac_tx_empty[port] : 0;
    for (int index = 0; index < 32 - empty; index++) begin
      mtx_bytes[port].push_back(mac_tx_data[port][8 * index +: 8]);
    end
    mtx_words[port]++;
    if (mtx_words[port] == 1) mac_tx_start(port);
    if (mtx_chan[port] >= 0 && mtx_chan[port] < 32) eg_out_words[mtx_chan[port]]++;
    if (mac_tx_eop[port]) begin
      if ((core_low || now_edge < core_rise + 32) && mac_tx_empty[port] == 31 && mac_tx_error[port] && mtx_words[port] > 1) begin
        // Ending forced by a core reset: one word, empty 31, error
        reset_endings++;
      end else if (core_low && now_edge >= core_fall + RESET_GRACE_CORE) begin
        // A frame that ends by itself while the reset takes hold is lost with the buffers
      end else begin
        mac_tx_end(port, mac_tx_error[port], 0);
      end
      mtx_open[port] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  axi_request write_queue [$];
  axi_request read_queue [$];
  axi_request write_current;
  axi_request read_current;
  bit         write_address_phase = 0;
  bit         read_address_phase = 0;
  bit [31:0]  shadow [int];
  bit         axi_hold_response = 0;
  bit         bvalid_waiting = 0;
  bit         rvalid_waiting = 0;

  function automatic void drive_axi();
    if (half_state(now_edge) != ACCEPT && half_low) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      return;
    end
    if (write_current == null && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_current.presented = now_edge;
      write_address_phase = 1;
    end
    if (read_current == null && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_current.presented = now_edge;
      read_address_phase = 1;
    end
    s_axi_awvalid = write_current != null && write_address_phase;
    s_axi_wvalid = s_axi_awvalid;
    s_axi_awaddr = s_axi_awvalid ? write_current.address : 12'(rng.next());
    s_axi_wdata = s_axi_awvalid ? write_current.data : rng.next();
    s_axi_wstrb = s_axi_awvalid ? write_current.strobe : 4'(rng.next());
    s_axi_awprot = 3'(rng.next());
    s_axi_bready = !axi_hold_response;
    s_axi_arvalid = read_current != null && read_address_phase;
    s_axi_araddr = s_axi_arvalid ? read_current.address : 12'(rng.next());
    s_axi_arprot = 3'(rng.next());
    s_axi_rready = !axi_hold_response;
  endfunction

  function automatic void sample_axi();
    bit [31:0] merged;
    if (!checks_on) return;
    if (half_state(now_edge) != ACCEPT) begin
      bvalid_waiting = 0;
      rvalid_waiting = 0;
    end
    if (half_state(now_edge) == UNSURE) return;
    if (half_state(now_edge) == IGNORE) begin
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) fail("AXI response during the register domain reset");
      if (s_axi_awready === 1'b1 || s_axi_arready === 1'b1) fail("AXI request taken before the register domain left reset");
      return;
    end

    // A response stays until the master takes it
    if (bvalid_waiting && s_axi_bvalid !== 1'b1) fail("s_axi_bvalid fell before s_axi_bready");
    if (rvalid_waiting && s_axi_rvalid !== 1'b1) fail("s_axi_rvalid fell before s_axi_rready");
    bvalid_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
    rvalid_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
    if (core_state(now_edge) != ACCEPT && !(now_edge >= core_fall && now_edge < core_fall + 8)) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) fail("AXI ready while the core domain is in reset");
    end

    // Responses first: a response in the cycle of its own request would be early
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (write_current != null && !write_address_phase) begin
        write_current.response = s_axi_bresp;
        write_current.answered = 1;
        write_current.done = 1;
        if (s_axi_bresp == 2'b00) begin
          merged = shadow.exists(int'(write_current.address & 12'hFFC)) ? shadow[int'(write_current.address & 12'hFFC)] : 32'h0;
          for (int lane = 0; lane < 4; lane++) begin
            if (write_current.strobe[lane]) merged[8 * lane +: 8] = write_current.data[8 * lane +: 8];
          end
          shadow[int'(write_current.address & 12'hFFC)] = merged;
          model.write_register(write_current.address & 12'hFFC, merged);
        end
        write_current = null;
      end else begin
        fail("s_axi_bvalid without a write waiting for it");
      end
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (read_current != null && !read_address_phase) begin
        read_current.response = s_axi_rresp;
        read_current.read_data = s_axi_rdata;
        read_current.answered = 1;
        read_current.done = 1;
        read_current = null;
      end else begin
        fail("s_axi_rvalid without a read waiting for it");
      end
    end
    if (trace && (s_axi_awvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid)) begin
      $display("axi %0d: aw %b/%b %03h w %08h/%h ar %b/%b %03h b %b %0d r %b %0d %08h", now_edge, s_axi_awvalid, s_axi_awready, s_axi_awaddr,
               s_axi_wdata, s_axi_wstrb, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata);
    end
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (write_current != null && write_address_phase && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
      if (core_state(now_edge) == IGNORE && !(now_edge >= core_fall && now_edge < core_fall + 8)) fail("AXI write taken while the core domain is in reset");
      write_current.taken = now_edge;
      write_address_phase = 0;
    end
    if (read_current != null && read_address_phase && s_axi_arready === 1'b1) begin
      if (core_state(now_edge) == IGNORE && !(now_edge >= core_fall && now_edge < core_fall + 8)) fail("AXI read taken while the core domain is in reset");
      read_current.taken = now_edge;
      read_address_phase = 0;
    end
  endfunction

  // A register domain reset abandons the transactions in progress
  function automatic void abandon_axi();
    if (write_current != null) write_current.done = 1;
    if (read_current != null) read_current.done = 1;
    write_current = null;
    read_current = null;
  endfunction

  // ------------------------------------------------------------------
  // Reset bookkeeping, once per core cycle
  // ------------------------------------------------------------------

  function automatic void reset_bookkeeping();
    // A pulse shorter than the grace has ended by now, and resets the domain all the same
    if (now_edge == core_fall + RESET_GRACE_CORE) begin
      model.core_reset();
      for (int port = 0; port < 4; port++) rx_expect[port] = null;
      clear_ilkn_sink();
      cal_effective = '0;
      dut_xoff = '0;
      for (int chan = 0; chan < 32; chan++) begin
        eg_in_words[chan] = 0;
        eg_out_words[chan] = 0;
        for (int slot = 0; slot < 16; slot++) eg_in_history[chan][slot] = 0;
      end
      shadow.delete();
    end
    if (port_low && now_edge == port_fall + RESET_GRACE_PORT) begin
      for (int port = 0; port < 4; port++) begin
        if (rx_expect[port] != null) begin
          rx_expect[port].aborted = 1;
          rx_expect[port].complete = 1;
          rx_expect[port].abort_words = rx_expect_words[port];
          rx_expect[port].abort_exact = 0;
          rx_expect[port] = null;
        end
        for (int class_index = 0; class_index < 8; class_index++) model.pause_quanta[port][class_index] = 0;
      end
    end
  endfunction

  // Forwarded clocks: clk_half_out rises every second core edge, clk_port_out every fourth and
  // only together with clk_half_out
  function automatic void check_dividers();
    if (!checks_on || test_mode) return;
    if (half_count > 1) fail($sformatf("clk_half_out did not rise for %0d core cycles", half_count + 1));
    if (port_count > 3) fail($sformatf("clk_port_out did not rise for %0d core cycles", port_count + 1));
    if (port_count == 0 && half_count != 0) fail("clk_port_out rose without clk_half_out");
    if (port_count == 0 && port_rises > 1 && !port_next) fail("clk_port_out rose less than 4 core cycles after its last rise");
  endfunction

  // ------------------------------------------------------------------
  // The cycle loop: drive before each edge, then sample what the edge will take
  // ------------------------------------------------------------------

  always @(negedge clk_core) begin
    now_edge++;
    if (clk_port_out === 1'b1 && port_level === 1'b0) begin
      port_count = 0;
      port_rises++;
    end else begin
      port_count++;
    end
    if (clk_half_out === 1'b1 && half_level === 1'b0) begin
      half_count = 0;
      half_rises++;
    end else begin
      half_count++;
    end
    port_level = clk_port_out;
    half_level = clk_half_out;
    check_dividers();
    port_next = port_count == 3;
    half_next = half_count == 1;
    reset_bookkeeping();

    drive_ilkn_rx();
    drive_calendar();
    drive_ilkn_ready();
    if (port_next) begin
      for (int port = 0; port < 4; port++) begin
        drive_mac_rx(port);
        drive_mac_ready(port);
      end
    end
    if (half_next) drive_axi();

    #50ps;
    sample_ilkn_tx();
    check_fill();
    if (port_next) begin
      for (int port = 0; port < 4; port++) sample_mac_tx(port);
    end
    if (half_next) sample_axi();
  end

  // ------------------------------------------------------------------
  // Common test routines
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset pins change just after a falling edge, so the next rising edge is the first to see them
  task automatic set_reset(string domain, bit level);
    @(negedge clk_core);
    #200ps;
    case (domain)
      "core": begin
        rst_core_n = level;
        core_low = !level;
        if (level) core_rise = now_edge;
        else core_fall = now_edge;
      end
      "half": begin
        rst_half_n = level;
        half_low = !level;
        if (level) half_rise = next_half_edge();
        else begin
          half_fall = now_edge;
          abandon_axi();
        end
      end
      default: begin
        rst_port_n = level;
        port_low = !level;
        if (level) port_rise = next_port_edge();
        else begin
          port_fall = now_edge;
          for (int port = 0; port < 4; port++) sop_after_reset[port] = 1;
        end
      end
    endcase
  endtask

  task automatic axi_access(axi_request request);
    longint deadline;
    deadline = now_edge + 4000;
    if (request.write) write_queue.push_back(request);
    else read_queue.push_back(request);
    while (!request.done && now_edge < deadline) @(posedge clk_core);
    if (!request.done) fail($sformatf("AXI %s of %03h got no response", request.write ? "write" : "read", request.address));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit [1:0] response = 2'b00);
    axi_request request;
    request = new(1, address, data, strobe);
    axi_access(request);
    if (request.answered && request.response != response) begin
      fail($sformatf("write of %03h answered %0d, expected %0d", address, request.response, response));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit [1:0] response = 2'b00);
    axi_request request;
    request = new(0, address, 0, 0);
    axi_access(request);
    data = request.read_data;
    if (request.answered && request.response != response) begin
      fail($sformatf("read of %03h answered %0d, expected %0d", address, request.response, response));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [1:0] response = 2'b00);
    bit [31:0] data;
    read_register(address, data, response);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  function automatic bit [11:0] port_register(int port, int offset);
    return 12'(12'h100 + 12'h40 * port + offset);
  endfunction

  function automatic bit [11:0] chan_register(int chan, int offset);
    return 12'(12'h400 + 12'h20 * chan + offset);
  endfunction

  // Configuration writes take effect within 8 core cycles of the response
  task automatic configure(bit [11:0] address, bit [31:0] data);
    write_register(address, data);
    cycles(10);
  endtask

  function automatic mac_item mac_frame(int port, int length, bit vlan, int pcp);
    mac_item item;
    item = new();
    item.data = make_frame(length, vlan, pcp, INGRESS_MARK, 8'(port), sequence_number++);
    return item;
  endfunction

  function automatic void send_mac(int port, mac_item item);
    rx_queue[port].push_back(item);
  endfunction

  function automatic ilkn_item ilkn_frame(int chan, int length);
    ilkn_item item;
    item = new();
    item.chan = chan;
    item.data = make_frame(length, 0, 0, EGRESS_MARK, 8'(chan), sequence_number++);
    return item;
  endfunction

  function automatic void send_ilkn(ilkn_item item);
    ilkn_queue[item.chan / 8].push_back(item);
  endfunction

  function automatic int pending_required();
    int total;
    total = 0;
    for (int chan = 0; chan < 32; chan++) begin
      for (int index = 0; index < model.ingress_queue[chan].size(); index++) if (!model.ingress_queue[chan][index].may_drop) total++;
      for (int index = 0; index < model.egress_queue[chan].size(); index++) begin
        if (!model.egress_queue[chan][index].may_drop && !model.egress_queue[chan][index].may_vanish) total++;
      end
    end
    return total;
  endfunction

  // Segments first to first + count - 1 of a frame, as raw segments; the two segments of word
  // paired_word go in one cycle
  function automatic void push_segments(ilkn_item item, int first, int count, int paired_word = -1);
    raw_segment segment;
    int segments;
    segments = item.segments();
    for (int index = first; index < first + count && index < segments; index++) begin
      segment = new();
      segment.chan = item.chan;
      segment.paired = index / 2 == paired_word && index % 2 == 0 && index + 1 < first + count && index + 1 < segments;
      segment.sop = index == 0;
      segment.eop = index == segments - 1;
      segment.mty = segment.eop ? 16 * segments - item.data.size() : 0;
      segment.error = segment.eop && item.error;
      segment.data = '0;
      for (int lane = 0; lane < 16 && 16 * index + lane < item.data.size(); lane++) begin
        segment.data[8 * lane +: 8] = item.data[16 * index + lane];
      end
      raw_queue.push_back(segment);
    end
  endfunction

  // A whole frame as raw segments, which must arrive
  function automatic void push_frame(ilkn_item item);
    expected_frame frame;
    push_segments(item, 0, item.segments());
    frame = model.ilkn_rx_frame(item.chan, item.data, item.error);
  endfunction

  // Wait until the drivers are idle and every frame that must arrive has arrived
  task automatic drain(int limit = 20000);
    longint deadline;
    deadline = now_edge + limit;
    while (now_edge < deadline && !(mac_rx_idle() && ilkn_rx_idle() && pending_required() == 0)) cycles(16);
    cycles(400);
    if (pending_required() != 0) begin
      fail($sformatf("%0d frames never arrived", pending_required()));
      $display("  calendar XOFF from the bridge %h, from the partner %h, partner burst on port %0d", dut_xoff, partner_xoff, burst_port);
      for (int chan = 0; chan < 32; chan++) begin
        if (model.ingress_queue[chan].size() > 0) $display("  ingress channel %0d: %0d frames waiting", chan, model.ingress_queue[chan].size());
        if (model.egress_queue[chan].size() > 0) $display("  egress channel %0d: %0d frames waiting", chan, model.egress_queue[chan].size());
      end
    end
    model.settle_drops();
  endtask

  // Counters against the model; TX_FRAMES may or may not count frames cut by a port reset
  task automatic check_counters(int tx_slack = 0);
    bit [31:0] value;
    string names [7];
    int unsigned expected [7];
    names = '{"RX_FRAMES", "RX_PAUSE", "RX_PFC", "RX_DROPS", "TX_FRAMES", "TX_PFC", "EG_DROPS"};
    for (int port = 0; port < 4; port++) begin
      expected = '{model.counters[port].rx_frames, model.counters[port].rx_pause, model.counters[port].rx_pfc,
                   model.counters[port].rx_drops, model.counters[port].tx_frames, model.counters[port].tx_pfc,
                   model.counters[port].eg_drops};
      for (int index = 0; index < 7; index++) begin
        read_register(port_register(port, 12'h20 + 4 * index), value);
        if (index == 4 && value >= expected[index] && value <= expected[index] + tx_slack) continue;
        // A frame whose sop met the port reset as it took hold may or may not have been passed on
        if ((index == 0 || index == 3) && value <= expected[index] && value + rx_unsure[port] >= expected[index]) continue;
        if (value != expected[index]) fail($sformatf("port %0d %s is %0d, expected %0d", port, names[index], value, expected[index]));
      end
    end
  endtask

  // Delivered rate as a share of the offered rate over frames 50 to 1050 of one direction
  function automatic real rate_percent(input longint offered [$], input longint delivered [$]);
    int first;
    int last;
    int last_out;
    real rate_in;
    real rate_out;
    real share;
    first = 50;
    last = offered.size() - 1 < 1050 ? offered.size() - 1 : 1050;
    if (last <= first || delivered.size() <= first + 1) return 0.0;
    last_out = delivered.size() - 1 < last ? delivered.size() - 1 : last;
    rate_in = real'(last - first) / real'(offered[last] - offered[first]);
    rate_out = real'(last_out - first) / real'(delivered[last_out] - delivered[first]);
    share = real'(delivered.size()) / real'(offered.size());
    if (share > 1.0) share = 1.0;
    if (rate_out > rate_in) rate_out = rate_in;
    return 100.0 * share * rate_out / rate_in;
  endfunction

  function automatic void clear_rate_records();
    for (int port = 0; port < 4; port++) begin
      rx_offer_edges[port].delete();
      ilkn_out_edges[port].delete();
      eg_offer_edges[port].delete();
      mtx_out_edges[port].delete();
    end
  endfunction

  task automatic finish_run(int tx_slack = 0);
    drain();
    check_counters(tx_slack);
    $display("%s: %0d ingress and %0d egress frames delivered, %0d aborted, %0d+%0d dropped, %0d cut by reset, %0d reset endings",
             test_name, model.delivered_ingress, model.delivered_egress, model.aborted_ingress,
             model.dropped_ingress, model.dropped_egress, model.truncated_egress, reset_endings);
    if (model.vanished_egress > 0) $display("%s: %0d frames waiting on the MAC pins at a port reset were not sent again", test_name, model.vanished_egress);
    if (latency_checked > 0) $display("%s: %0d first-word latencies checked, worst %0d cycles", test_name, latency_checked, latency_worst);
    if (bubbles_checked > 0) $display("%s: %0d words inside frames checked for bubbles", test_name, bubbles_checked);
    if (xoff_starts > 0) begin
      $display("%s: worst burst start after calendar XOFF %0d cycles, bound %0d, of %0d starts", test_name, xoff_worst_start, xoff_worst_bound, xoff_starts);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // First start of a channel's frame on its MAC at or after a given edge, -1 if none
  function automatic longint first_start(int chan, longint after);
    for (int index = 0; index < chan_start_edges[chan].size(); index++) begin
      if (chan_start_edges[chan][index] >= after) return chan_start_edges[chan][index];
    end
    return -1;
  endfunction

  // Background traffic for the reset runs; egress frames stay within the 16-word XOFF level
  task automatic background(int frames, int smallest, int largest, int avoid = -1);
    int length;
    int prio;
    for (int port = 0; port < 4; port++) begin
      rx_paced[port] = 1;
      ilkn_rate[port] = 100;
      for (int index = 0; index < frames; index++) begin
        length = rng.range(smallest, largest);
        prio = rng.range(0, 7);
        if (port == 0 && prio == avoid) prio = (prio + 1) % 8;
        send_mac(port, mac_frame(port, length, 1, prio));
        prio = rng.range(0, 7);
        length = rng.range(smallest, largest > 512 ? 512 : largest);
        send_ilkn(ilkn_frame(8 * port + prio, length));
      end
    end
  endtask

  // Requests queued together; the master keeps one write and one read in flight
  function automatic axi_request queue_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_request request;
    request = new(1, address, data, strobe);
    write_queue.push_back(request);
    return request;
  endfunction

  function automatic axi_request queue_read(bit [11:0] address);
    axi_request request;
    request = new(0, address, 0, 0);
    read_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_requests(axi_request requests [$]);
    longint deadline;
    bit busy;
    deadline = now_edge + 200 * (requests.size() + 10);
    do begin
      cycles(4);
      busy = 0;
      foreach (requests[index]) if (!requests[index].done) busy = 1;
    end while (busy && now_edge < deadline);
    foreach (requests[index]) begin
      if (!requests[index].answered) fail($sformatf("AXI %s of %03h got no response", requests[index].write ? "write" : "read", requests[index].address));
      else if (requests[index].response != 2'b00) fail($sformatf("AXI %s of %03h answered %0d", requests[index].write ? "write" : "read", requests[index].address, requests[index].response));
    end
  endtask

  // Implemented bits and reset values of the port and channel registers, by offset / 4
  function automatic bit [31:0] port_mask(int index);
    bit [31:0] masks [5];
    masks = '{32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF};
    return masks[index];
  endfunction

  function automatic bit [31:0] port_reset_value(int index);
    bit [31:0] values [5];
    values = '{32'h0, 32'hFFFF, 32'h7FFF, 32'h0, 32'h0};
    return values[index];
  endfunction

  function automatic bit [31:0] chan_mask(int index);
    bit [31:0] masks [5];
    masks = '{32'h3, 32'h1_FFFF, 32'h01FF_01FF, 32'h1_FFFF, 32'h01FF_01FF};
    return masks[index];
  endfunction

  function automatic bit [31:0] chan_reset_value(int chan, int index);
    bit [31:0] values [5];
    values = '{32'h1, 32 * (chan % 8) | (32 << 8), 24 | (16 << 16), 32 * (chan % 8) | (32 << 8), 16 | (8 << 16)};
    return values[index];
  endfunction

  function automatic bit [31:0] walk_pattern(int owner, int index);
    bit [31:0] value;
    value = owner * 32'h9E37_79B1 ^ (index + 1) * 32'h85EB_CA77;
    value ^= value >> 15;
    return value * 32'h2C1B_3C6D;
  endfunction

  // Every read-write register of every port and channel: a pattern, its complement, then byte
  // strobes over the complement, each pass written in full before it is read back, so that a
  // write reaching the wrong register shows
  task automatic walk_registers();
    axi_request requests [$];
    axi_request reads [$];
    bit [31:0] expected [$];
    bit [31:0] value;
    bit [31:0] lanes;
    bit [3:0] strobe;
    bit [11:0] address;

    for (int chan = 0; chan < 32; chan++) requests.push_back(queue_write(chan_register(chan, 0), 0));
    wait_requests(requests);
    cycles(10);
    for (int pass = 0; pass < 3; pass++) begin
      requests.delete();
      reads.delete();
      expected.delete();
      for (int owner = 0; owner < 36; owner++) begin
        for (int index = 0; index < 5; index++) begin
          if (owner < 32 && index == 0) continue;
          address = owner < 32 ? chan_register(owner, 4 * index) : port_register(owner - 32, 4 * index);
          value = walk_pattern(owner, index);
          strobe = 4'hF;
          if (pass == 2) strobe = (owner + index) % 2 ? 4'b0101 : 4'b1010;
          requests.push_back(queue_write(address, pass == 1 ? ~value : value, strobe));
          for (int lane = 0; lane < 4; lane++) lanes[8 * lane +: 8] = {8{strobe[lane]}};
          value = pass == 0 ? value : pass == 1 ? ~value : (value & lanes) | (~value & ~lanes);
          expected.push_back(value & (owner < 32 ? chan_mask(index) : port_mask(index)));
        end
      end
      for (int owner = 0; owner < 36; owner++) begin
        for (int index = 0; index < 5; index++) begin
          if (owner < 32 && index == 0) continue;
          address = owner < 32 ? chan_register(owner, 4 * index) : port_register(owner - 32, 4 * index);
          reads.push_back(queue_read(address));
        end
      end
      wait_requests(requests);
      wait_requests(reads);
      foreach (reads[index]) begin
        if (reads[index].read_data !== expected[index]) begin
          fail($sformatf("register walk pass %0d: %03h reads %08h, written %08h", pass, reads[index].address, reads[index].read_data, expected[index]));
        end
      end
    end

    // Reset values back, then the channel controls: two values, a write with lane 0 off, enable
    requests.delete();
    for (int owner = 0; owner < 36; owner++) begin
      for (int index = 0; index < 5; index++) begin
        if (owner < 32 && index == 0) continue;
        address = owner < 32 ? chan_register(owner, 4 * index) : port_register(owner - 32, 4 * index);
        requests.push_back(queue_write(address, owner < 32 ? chan_reset_value(owner, index) : port_reset_value(index)));
      end
    end
    wait_requests(requests);
    for (int pass = 0; pass < 3; pass++) begin
      requests.delete();
      reads.delete();
      for (int chan = 0; chan < 32; chan++) begin
        value = pass == 2 ? 32'hFFFF_FFFC : (chan + 3 * pass) % 4;
        requests.push_back(queue_write(chan_register(chan, 0), value, pass == 2 ? 4'b1110 : 4'hF));
      end
      for (int chan = 0; chan < 32; chan++) reads.push_back(queue_read(chan_register(chan, 0)));
      wait_requests(requests);
      wait_requests(reads);
      for (int chan = 0; chan < 32; chan++) begin
        value = (chan + 3 * (pass == 2 ? 1 : pass)) % 4;
        if (reads[chan].read_data !== value) fail($sformatf("register walk: CHAN_CTRL of channel %0d reads %08h, expected %08h", chan, reads[chan].read_data, value));
      end
    end
    requests.delete();
    for (int chan = 0; chan < 32; chan++) requests.push_back(queue_write(chan_register(chan, 0), 1));
    wait_requests(requests);
    cycles(10);
  endtask

  // Every calendar bit raised by the egress fill of its own channel and read on its own page
  task automatic calendar_walk();
    bit [31:0] patterns [2];
    bit obeys;
    patterns = '{32'hA5C3_3C5A, 32'h5A3C_C3A5};
    obeys = partner_obeys_xoff;
    partner_obeys_xoff = 0;
    foreach (patterns[index]) begin
      for (int port = 0; port < 4; port++) mtx_ready_mode[port] = READY_HELD;
      for (int round = 0; round < 10; round++) begin
        for (int chan = 0; chan < 32; chan++) if (patterns[index][chan]) send_ilkn(ilkn_frame(chan, 64));
      end
      wait_sent();
      cycles(100);
      if (dut_xoff !== patterns[index]) fail($sformatf("calendar XOFF %h with the regions of %h past their XOFF level", dut_xoff, patterns[index]));
      for (int port = 0; port < 4; port++) mtx_ready_mode[port] = READY_ALWAYS;
      drain();
      if (dut_xoff !== '0) fail($sformatf("calendar XOFF %h after the regions drained", dut_xoff));
    end
    partner_obeys_xoff = obeys;
  endtask

  // Every ingress region filled to its last word while the partner's calendar holds it, so that
  // every word tag is written and then read back through the tag lookup
  task automatic deep_ingress();
    int lengths [8];
    int words [32];
    int length;
    mac_item item;
    bit busy;
    lengths = '{20, 32, 33, 64, 65, 96, 100, 128};
    for (int port = 0; port < 4; port++) rx_paced[port] = 1;
    for (int round = 0; round < 2; round++) begin
      partner_xoff = '1;
      cycles(8);
      for (int chan = 0; chan < 32; chan++) words[chan] = 0;
      do begin
        busy = 0;
        for (int chan = 0; chan < 32; chan++) begin
          length = lengths[rng.range(0, 7)];
          if (words[chan] == 32) continue;
          if (words[chan] + (length + 31) / 32 > 32) length = 20;
          words[chan] += (length + 31) / 32;
          item = mac_frame(chan / 8, length, 1, chan % 8);
          item.error = rng.chance(15);
          send_mac(chan / 8, item);
          busy = 1;
        end
      end while (busy);
      wait_sent();
      cycles(100);
      partner_xoff = '0;
      drain();
    end
  endtask

  // Every egress region filled exactly while its class is paused: a frame that does not fit is
  // dropped whole, and the room it leaves behind takes a frame that fills the region to the word.
  // In round 0 the partner sends everything; in rounds 1 and 2 the last frames go as raw
  // segments, with the word that does not fit completed in segment 0 or 1 by channel and round.
  task automatic egress_exact_fill(int round);
    bit [15:0] times [8];
    mac_item item;
    ilkn_item frame;
    ilkn_item plan [32][$];
    axi_request requests [$];
    int fill;
    int words;
    int over;
    int room;
    int most;
    longint deadline;
    bit obeys;
    bit fill_check;

    times = '{default: 16'hFFFF};
    for (int port = 0; port < 4; port++) begin
      item = new();
      item.data = make_control(1, 8'hFF, times);
      send_mac(port, item);
    end
    deadline = now_edge + 1000;
    while (now_edge < deadline && (model.pause_quanta[0][7] == 0 || model.pause_quanta[1][7] == 0 ||
           model.pause_quanta[2][7] == 0 || model.pause_quanta[3][7] == 0)) cycles(1);
    cycles(40);
    obeys = partner_obeys_xoff;
    fill_check = fill_check_on;
    partner_obeys_xoff = 0;
    fill_check_on = 0;

    // XOFF levels at the full region and one word above it
    for (int chan = 0; chan < 32; chan++) requests.push_back(queue_write(chan_register(chan, 12'h10), (32 + chan % 2) | (8 << 16)));
    wait_requests(requests);
    cycles(10);

    most = 0;
    for (int chan = 0; chan < 32; chan++) begin
      fill = round == 0 ? 26 + chan % 6 : 29 + (chan + round) % 3;
      words = 0;
      while (fill - words >= 2) begin
        plan[chan].push_back(ilkn_frame(chan, words % 4 == 0 ? 48 : 64));
        words += 2;
      end
      if (fill > words) plan[chan].push_back(ilkn_frame(chan, 17 + chan % 16));
      if (plan[chan].size() > most) most = plan[chan].size();
      if (round > 0) continue;
      over = 32 - fill + 1 + chan % 2;
      frame = ilkn_frame(chan, 32 * over - 5 * (chan % 3));
      frame.must_drop = 1;
      plan[chan].push_back(frame);
      plan[chan].push_back(ilkn_frame(chan, 32 * (32 - fill) - 3 * (chan % 4)));
      frame = ilkn_frame(chan, 24);
      frame.must_drop = 1;
      plan[chan].push_back(frame);
      if (plan[chan].size() > most) most = plan[chan].size();
    end
    for (int index = 0; index < most; index++) begin
      for (int chan = 0; chan < 32; chan++) if (index < plan[chan].size()) send_ilkn(plan[chan][index]);
    end
    wait_sent();
    for (int chan = 0; chan < 32 && round > 0; chan++) begin
      room = 32 - (29 + (chan + round) % 3);
      frame = ilkn_frame(chan, 32 * (room + 1) + 16);
      push_segments(frame, 0, frame.segments(), (chan + round) % 2 ? room : -1);
      model.counters[chan / 8].eg_drops++;
      push_frame(ilkn_frame(chan, 32 * room - 3 * (chan % 4)));
      frame = ilkn_frame(chan, 24);
      push_segments(frame, 0, frame.segments());
      model.counters[chan / 8].eg_drops++;
    end
    wait_sent();
    cycles(100);
    if (dut_xoff !== 32'h5555_5555) fail($sformatf("calendar XOFF %h with every egress region full, XOFF levels 32 and 33 words", dut_xoff));
    requests.delete();
    for (int chan = 0; chan < 32; chan++) requests.push_back(queue_write(chan_register(chan, 12'h10), 16 | (8 << 16)));
    wait_requests(requests);

    times = '{default: 16'h0000};
    for (int port = 0; port < 4; port++) begin
      item = new();
      item.data = make_control(1, 8'hFF, times);
      send_mac(port, item);
    end
    wait_sent();
    drain();
    partner_obeys_xoff = obeys;
    fill_check_on = fill_check;
  endtask

  // Received PFC on every class of every port: each class resumes after its own time, three port
  // cycles a quantum, measured at the MAC from the PFC frame's last word
  task automatic pause_every_class(bit [7:0] enable);
    bit [15:0] times [8];
    mac_item item;
    int quanta [4][8];
    longint pause_at [4];
    longint asked_at;
    longint sent_at;
    longint deadline;
    longint resume;
    int lag;
    int lag_low;
    int lag_high;
    bit ready;

    // With only some classes named, a pause frame and an errored PFC frame for every class go
    // first, and must leave the other classes running
    for (int port = 0; port < 4 && enable != 8'hFF; port++) begin
      times = '{default: 16'hFFFF};
      item = new();
      item.data = make_control(0, 8'h00, times);
      send_mac(port, item);
      item = new();
      item.data = make_control(1, 8'hFF, times);
      item.error = 1;
      send_mac(port, item);
    end
    for (int port = 0; port < 4; port++) begin
      ilkn_rate[port] = 0;
      for (int class_index = 0; class_index < 8; class_index++) begin
        quanta[port][class_index] = 16 + 5 * ((class_index + 3 * port + enable[1] * 4) % 8);
        times[class_index] = 16'(quanta[port][class_index]);
      end
      item = new();
      item.data = make_control(1, enable, times);
      send_mac(port, item);
    end
    asked_at = now_edge;
    deadline = now_edge + 1000;
    do begin
      cycles(1);
      ready = 1;
      for (int port = 0; port < 4; port++) if (model.pause_edge[port][0] <= asked_at) ready = 0;
    end while (!ready && now_edge < deadline);
    for (int port = 0; port < 4; port++) pause_at[port] = model.pause_edge[port][0];
    cycles(40);
    sent_at = now_edge;
    for (int port = 0; port < 4; port++) begin
      for (int class_index = 0; class_index < 8; class_index++) send_ilkn(ilkn_frame(8 * port + class_index, 64));
    end
    cycles(12 * 52 + 300);

    lag_low = 1 << 30;
    lag_high = -(1 << 30);
    for (int port = 0; port < 4; port++) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        resume = first_start(8 * port + class_index, sent_at);
        if (resume < 0 && !enable[class_index]) begin
          fail($sformatf("class %0d of port %0d, not named in the PFC frame, sent no frame", class_index, port));
          continue;
        end
        if (resume < 0) begin
          fail($sformatf("class %0d of port %0d did not resume after a PFC pause of %0d quanta", class_index, port, quanta[port][class_index]));
          continue;
        end
        if (!enable[class_index]) begin
          if (resume > sent_at + 200) fail($sformatf("class %0d of port %0d, not named in the PFC frame, waited %0d cycles", class_index, port, resume - sent_at));
          continue;
        end
        lag = int'(resume - pause_at[port]) - 12 * quanta[port][class_index];
        if (lag < lag_low) lag_low = lag;
        if (lag > lag_high) lag_high = lag;
        if (lag < 0 || lag > PAUSE_LAG) begin
          fail($sformatf("class %0d of port %0d resumed %0d cycles after the PFC frame, its pause of %0d quanta is %0d cycles",
                         class_index, port, resume - pause_at[port], quanta[port][class_index], 12 * quanta[port][class_index]));
        end
      end
    end
    $display("pfc: classes %02h resumed %0d to %0d cycles after their pause time", enable, lag_low, lag_high);
    if (lag_high - lag_low > 8) fail($sformatf("pause ends spread over %0d cycles, more than two port cycles", lag_high - lag_low));
  endtask

  // PFC towards every class of every port: each lossless class in XOFF appears in a PFC frame
  // with PAUSE_TIME, and with time 0 once it leaves XOFF
  task automatic pfc_every_class();
    axi_request requests [$];
    int first [4];
    bit [7:0] xoff_seen;
    bit [7:0] xon_seen;
    int refreshes;
    int interval;
    for (int port = 0; port < 4; port++) begin
      requests.push_back(queue_write(port_register(port, 12'h04), walk_pattern(port, 7) & 32'hFFFF | 32'h1));
      requests.push_back(queue_write(port_register(port, 12'h0C), walk_pattern(port, 8)));
      requests.push_back(queue_write(port_register(port, 12'h10), walk_pattern(port, 9) & 32'hFFFF));
      requests.push_back(queue_write(port_register(port, 12'h08), 8 + port));
    end
    for (int chan = 0; chan < 32; chan++) begin
      requests.push_back(queue_write(chan_register(chan, 12'h08), 2 | (1 << 16)));
      requests.push_back(queue_write(chan_register(chan, 12'h00), 3));
    end
    wait_requests(requests);
    cycles(10);
    partner_xoff = '1;
    cycles(8);
    for (int port = 0; port < 4; port++) begin
      first[port] = pfc_edges[port].size();
      rx_paced[port] = 1;
      for (int class_index = 0; class_index < 8; class_index++) send_mac(port, mac_frame(port, 64, 1, class_index));
    end
    wait_sent();
    cycles(600);
    for (int port = 0; port < 4; port++) begin
      xoff_seen = 0;
      refreshes = 0;
      for (int index = first[port]; index < pfc_edges[port].size(); index++) begin
        // Once every class is advertised, the frames follow at REFRESH_TIME
        if (xoff_seen == 8'hFF) begin
          refreshes++;
          interval = int'(pfc_edges[port][index] - pfc_edges[port][index - 1]);
          if (trace) $display("pfc: port %0d refresh interval %0d cycles", port, interval);
          if (interval < 12 * (8 + port) - 4 || interval > 12 * (8 + port) + 16) begin
            fail($sformatf("port %0d PFC refresh after %0d cycles, REFRESH_TIME is %0d cycles", port, interval, 12 * (8 + port)));
          end
        end
        xoff_seen |= pfc_xoffs[port][index];
      end
      if (xoff_seen !== 8'hFF) fail($sformatf("port %0d sent XOFF PFC frames for classes %02h, all 8 classes are past IN_LEVELS.high", port, xoff_seen));
      if (refreshes < 3) fail($sformatf("port %0d refreshed its PFC frame %0d times in 600 cycles, REFRESH_TIME is %0d cycles", port, refreshes, 12 * (8 + port)));
      first[port] = pfc_edges[port].size();
    end
    partner_xoff = '0;
    cycles(400);
    for (int port = 0; port < 4; port++) begin
      xon_seen = 0;
      for (int index = first[port]; index < pfc_edges[port].size(); index++) xon_seen |= pfc_enables[port][index] & ~pfc_xoffs[port][index];
      if (xon_seen !== 8'hFF) fail($sformatf("port %0d sent XON PFC frames for classes %02h, all 8 classes drained", port, xon_seen));
    end
    requests.delete();
    for (int chan = 0; chan < 32; chan++) begin
      requests.push_back(queue_write(chan_register(chan, 12'h00), 1));
      requests.push_back(queue_write(chan_register(chan, 12'h08), 24 | (16 << 16)));
    end
    for (int port = 0; port < 4; port++) requests.push_back(queue_write(port_register(port, 12'h08), 32'h7FFF));
    wait_requests(requests);
    cycles(10);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic wait_edge(longint at_edge);
    while (now_edge < at_edge) @(posedge clk_core);
  endtask

  task automatic wait_sent(int limit = 40000);
    longint deadline;
    deadline = now_edge + limit;
    while (now_edge < deadline && !(mac_rx_idle() && ilkn_rx_idle())) cycles(16);
    if (!(mac_rx_idle() && ilkn_rx_idle())) fail("the drivers did not get their frames out");
  endtask

  // (a) All four ports at 50 Gb/s with 64-byte frames in both directions
  task automatic run_workload();
    mac_item item;
    real share;
    real worst;
    string names [8];
    int frames;
    frames = 1100;

    // Isolated frames for the first-word latency
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 3; index++) begin
        item = mac_frame(port, 64, 1, rng.range(0, 7));
        item.check_latency = 1;
        item.gap_before = index;
        send_mac(port, item);
        cycles(60);
      end
    end
    cycles(60);
    clear_rate_records();

    // Line rate both ways, MAC sinks at line rate, a busy partner
    ilkn_ready_percent = 97;
    fill_check_on = 1;
    for (int port = 0; port < 4; port++) begin
      rx_paced[port] = 1;
      ilkn_rate[port] = 100;
      mtx_ready_mode[port] = READY_LINE;
      for (int index = 0; index < frames; index++) begin
        send_mac(port, mac_frame(port, 64, 1, rng.range(0, 7)));
        send_ilkn(ilkn_frame(8 * port + rng.range(0, 7), 64));
      end
    end
    wait_sent();
    drain();

    worst = 100.0;
    for (int port = 0; port < 4; port++) begin
      share = rate_percent(rx_offer_edges[port], ilkn_out_edges[port]);
      $display("workload: MAC %0d to Interlaken %0.2f%% of %0d offered frames (%0d delivered)", port, share,
               rx_offer_edges[port].size(), ilkn_out_edges[port].size());
      if (share < worst) worst = share;
      share = rate_percent(eg_offer_edges[port], mtx_out_edges[port]);
      $display("workload: Interlaken to MAC %0d %0.2f%% of %0d offered frames (%0d delivered)", port, share,
               eg_offer_edges[port].size(), mtx_out_edges[port].size());
      if (share < worst) worst = share;
      if (rx_offer_edges[port].size() < 1051 || eg_offer_edges[port].size() < 1051) fail($sformatf("port %0d offered too few frames", port));
    end
    $display("FIGURE line_rate_pct %0.2f", worst);
    $display("FIGURE cycles %0d", now_edge - start_edge);
    if (worst < 99.9) fail($sformatf("lowest delivered rate %0.2f%% of the offered rate", worst));
    if (latency_checked < 12) fail($sformatf("only %0d latencies checked", latency_checked));
    finish_run();
  endtask

  // (b) Mixed sizes, vlan and untagged, every priority, errored frames, random stalls
  task automatic run_mixed();
    int sizes [19];
    int largest [8];
    mac_item item;
    ilkn_item frame;
    int length;
    int chan;
    int prio;
    bit vlan;
    sizes = '{60, 64, 65, 66, 96, 97, 127, 128, 129, 200, 255, 256, 257, 500, 777, 1000, 1024, 1500, 1518};
    largest = '{1518, 1024, 128, 128, 128, 128, 128, 128};

    // Egress regions for store-and-forward: XOFF level at least the largest frame, room above it
    for (int port = 0; port < 4; port++) begin
      configure(port_register(port, 0), (2 * port + 1) % 8);
      for (int prio = 0; prio < 8; prio++) configure(chan_register(8 * port + prio, 0), 0);
      configure(chan_register(8 * port, 12'h0C), 0 | (100 << 8));
      configure(chan_register(8 * port, 12'h10), 50 | (30 << 16));
      configure(chan_register(8 * port + 1, 12'h0C), 100 | (60 << 8));
      configure(chan_register(8 * port + 1, 12'h10), 32 | (16 << 16));
      for (int prio = 2; prio < 8; prio++) begin
        configure(chan_register(8 * port + prio, 12'h0C), (160 + 16 * (prio - 2)) | (16 << 8));
        configure(chan_register(8 * port + prio, 12'h10), 8 | (4 << 16));
      end
      for (int prio = 0; prio < 8; prio++) configure(chan_register(8 * port + prio, 0), 1);
    end

    ilkn_ready_percent = 95;
    fill_check_on = 1;
    for (int port = 0; port < 4; port++) begin
      rx_paced[port] = 1;
      ilkn_rate[port] = 100;
      mtx_ready_mode[port] = READY_RANDOM;
      mtx_ready_percent[port] = 90;
      for (int index = 0; index < 150; index++) begin
        length = index < 16 ? (index % 2 ? 65 : 64) : sizes[rng.range(0, 18)];
        vlan = rng.chance(50);
        prio = rng.range(0, 7);
        item = mac_frame(port, length, vlan, prio);
        item.error = rng.chance(10);
        item.word_gap = rng.chance(20) ? rng.range(1, 2) : 0;
        send_mac(port, item);
        chan = 8 * port + rng.range(0, 7);
        do length = index < 16 ? (index % 2 ? 65 : 64) : sizes[rng.range(0, 18)];
        while (length > largest[chan % 8]);
        frame = ilkn_frame(chan, length);
        frame.error = rng.chance(10);
        send_ilkn(frame);
      end
    end
    wait_sent();
    finish_run();
  endtask

  // Full-rate runs to port 2; with busy set, they start while the port sends a long frame
  task automatic full_rate_run(int frames, int length, bit may_drop, int runs, bit busy);
    ilkn_item frame;
    longint deadline;
    int starts;
    partner_word_limit = 1;
    if (busy) begin
      ilkn_rate[2] = 100;
      starts = chan_starts[16];
      send_ilkn(ilkn_frame(16, 512));
      deadline = now_edge + 2000;
      while (chan_starts[16] == starts && now_edge < deadline) cycles(1);
    end
    ilkn_rate[2] = 0;
    partner_word_limit = 0;
    for (int run = 0; run < runs; run++) begin
      for (int index = 0; index < frames; index++) begin
        frame = ilkn_frame(17 + (index + run) % 7, length);
        frame.may_drop = may_drop;
        if (index == 0 && run > 0) frame.gap_before = 2;
        send_ilkn(frame);
      end
      if (run + 1 < runs) send_ilkn(ilkn_frame(24, 32));
    end
    wait_sent();
    partner_word_limit = 1;
    drain();
  endtask

  // (c) Full-rate runs to one egress port: at the limit of the specification, and beyond it
  task automatic run_egress_run();
    bit [31:0] depth;
    int allowance;
    int dropped;
    int any_state_65 [3];
    int idle_65 [3];
    any_state_65 = '{1, 1, 3};
    idle_65 = '{3, 3, 4};
    read_register(12'h004, depth);
    if (depth < 1 || depth > 3) begin
      fail($sformatf("STAGE_DEPTH reads %0d", depth));
      depth = 2;
    end
    allowance = int'(depth[1:0]);
    $display("egress_run: STAGE_DEPTH %0d, burst allowance B %0d words", depth, allowance);

    // Runs within the per-port limit while the port sends, then after it was idle: no loss
    full_rate_run(2 * allowance, 64, 0, 1, 1);
    full_rate_run(any_state_65[depth - 1], 65, 0, 1, 1);
    full_rate_run((8 + 4 * allowance) / 2, 64, 0, 1, 0);
    full_rate_run(idle_65[depth - 1], 65, 0, 1, 0);

    // One word beyond the limit, and 16-word runs one word apart: drops are counted
    partner_obeys_xoff = 0;
    dropped = model.dropped_egress;
    full_rate_run(2 * allowance + 1, 64, 1, 1, 1);
    $display("egress_run: run of %0d words while sending lost %0d frames", 4 * allowance + 2, model.dropped_egress - dropped);
    dropped = model.dropped_egress;
    full_rate_run(8, 64, 1, 2, 1);
    $display("egress_run: two 16-word runs one word apart lost %0d frames", model.dropped_egress - dropped);
    if (model.dropped_egress == dropped) fail("two 16-word runs one word apart were absorbed, the limit says they cannot be");
    dropped = model.dropped_egress;
    full_rate_run(any_state_65[depth - 1] + 3, 65, 1, 3, 1);
    $display("egress_run: runs of 65-byte frames one word apart lost %0d frames", model.dropped_egress - dropped);
    partner_obeys_xoff = 1;
    finish_run();
  endtask

  // (d) PFC sent on ingress fill, refreshed, released; received PFC pausing a class
  task automatic run_pfc();
    bit [15:0] times [8];
    mac_item item;
    longint deadline;
    longint high_edge;
    longint release_edge;
    longint pause_start;
    longint zero_edge;
    int refresh;
    int xoff_frames;
    int xon_index;
    int starts;

    configure(chan_register(11, 0), 3);
    configure(port_register(1, 12'h04), 64);
    configure(port_register(1, 12'h08), 24);
    configure(port_register(1, 12'h0C), 32'h3344_5566);
    configure(port_register(1, 12'h10), 32'h0000_1122);
    refresh = 24 * 12;
    partner_xoff[11] = 1;
    cycles(8);

    // Data frames to MAC 1 between which the PFC frames must go
    ilkn_rate[1] = 60;
    for (int index = 0; index < 120; index++) send_ilkn(ilkn_frame(8 + index % 2, rng.range(64, 256)));

    // 13 frames of 2 words into the held-off lossless class: the 12th reaches IN_LEVELS.high
    rx_paced[1] = 1;
    for (int index = 0; index < 13; index++) send_mac(1, mac_frame(1, 64, 1, 3));
    deadline = now_edge + 4000;
    while (rx_offer_edges[1].size() < 12 && now_edge < deadline) cycles(1);
    high_edge = rx_offer_edges[1].size() >= 12 ? rx_offer_edges[1][11] : now_edge;
    deadline = now_edge + 1000;
    while (pfc_edges[1].size() == 0 && now_edge < deadline) cycles(1);
    if (pfc_edges[1].size() == 0) begin
      fail("no PFC frame after the ingress fill of channel 11 reached IN_LEVELS.high");
    end else begin
      if (!pfc_xoffs[1][0][3]) fail("first PFC frame does not pause class 3");
      if (pfc_edges[1][0] < high_edge) fail($sformatf("PFC frame sent %0d cycles before the fill reached the high level", high_edge - pfc_edges[1][0]));
      $display("pfc: XOFF frame %0d cycles after the fill reached the high level", pfc_edges[1][0] - high_edge);
    end

    // Refresh while held
    cycles(4 * refresh + 120);
    xoff_frames = 0;
    for (int index = 0; index < pfc_edges[1].size(); index++) begin
      if (pfc_xoffs[1][index][3]) begin
        xoff_frames++;
        if (index > 0 && (pfc_edges[1][index] - pfc_edges[1][index - 1] < refresh - 8 || pfc_edges[1][index] - pfc_edges[1][index - 1] > refresh + 80)) begin
          fail($sformatf("PFC refresh after %0d cycles, REFRESH_TIME is %0d cycles", pfc_edges[1][index] - pfc_edges[1][index - 1], refresh));
        end
      end
    end
    if (xoff_frames < 4) fail($sformatf("%0d XOFF PFC frames while the class was held for four refresh times", xoff_frames));

    // Release: the region drains and an XON frame follows
    release_edge = now_edge;
    xon_index = pfc_edges[1].size();
    partner_xoff[11] = 0;
    deadline = now_edge + 1500;
    while (pfc_edges[1].size() == xon_index && now_edge < deadline) cycles(1);
    if (pfc_edges[1].size() == xon_index) begin
      fail("no XON PFC frame after the region drained");
    end else begin
      if (!pfc_enables[1][xon_index][3] || pfc_xoffs[1][xon_index][3]) fail("PFC frame after the release is not an XON for class 3");
      $display("pfc: XON frame %0d cycles after the calendar release", pfc_edges[1][xon_index] - release_edge);
    end
    cycles(3 * refresh);
    if (pfc_edges[1].size() != xon_index + 1) fail($sformatf("%0d PFC frames after the XON frame", pfc_edges[1].size() - xon_index - 1));

    // Received PFC: class 5 of port 2 paused for 40 quanta, class 6 named with time 0
    ilkn_rate[2] = 60;
    for (int index = 0; index < 160; index++) send_ilkn(ilkn_frame(21 + index % 2, rng.range(64, 128)));
    cycles(300);
    times = '{default: 0};
    times[5] = 40;
    item = new();
    item.data = make_control(1, 8'h60, times);
    send_mac(2, item);
    deadline = now_edge + 400;
    while (model.pause_quanta[2][5] != 40 && now_edge < deadline) cycles(1);
    pause_start = model.pause_edge[2][5];
    starts = chan_starts[21];
    cycles(40 * 12 + 160);
    if (first_start(21, pause_start + 40 * 12 - 4) < 0 || first_start(21, pause_start + 40 * 12 - 4) > pause_start + 40 * 12 + 120) begin
      fail($sformatf("class 5 resumed %0d cycles after the PFC frame, pause was %0d cycles", first_start(21, pause_start + 32) - pause_start, 40 * 12));
    end

    // A time of 0 ends the pause early
    times[5] = 400;
    item = new();
    item.data = make_control(1, 8'h20, times);
    send_mac(2, item);
    cycles(200);
    times[5] = 0;
    item = new();
    item.data = make_control(1, 8'h20, times);
    send_mac(2, item);
    deadline = now_edge + 400;
    while (model.pause_quanta[2][5] != 0 && now_edge < deadline) cycles(1);
    zero_edge = now_edge;
    cycles(200);
    if (first_start(21, zero_edge) < 0 || first_start(21, zero_edge) > zero_edge + 120) fail("class 5 did not resume after a PFC time of 0");

    // An errored PFC frame and a pause frame have no effect
    times[5] = 16'hFFFF;
    item = new();
    item.data = make_control(1, 8'h20, times);
    item.error = 1;
    send_mac(2, item);
    item = new();
    item.data = make_control(0, 8'h00, times);
    send_mac(2, item);
    starts = chan_starts[21];
    cycles(600);
    if (chan_starts[21] == starts) fail("class 5 stopped after an errored PFC frame or a pause frame");
    wait_sent();

    // Undersized lossless region on class 5 of port 1: the MAC keeps sending, drops are counted
    configure(chan_register(13, 0), 0);
    configure(chan_register(13, 12'h04), 160 | (8 << 8));
    configure(chan_register(13, 12'h08), 6 | (2 << 16));
    configure(chan_register(13, 0), 3);
    partner_xoff[13] = 1;
    cycles(8);
    xon_index = pfc_edges[1].size();
    for (int index = 0; index < 8; index++) begin
      item = mac_frame(1, 64, 1, 5);
      item.may_drop = index >= 3;
      send_mac(1, item);
    end
    wait_sent();
    cycles(200);
    if (pfc_edges[1].size() == xon_index || !pfc_xoffs[1][xon_index][5]) fail("no XOFF PFC frame for class 5 of port 1");
    partner_xoff[13] = 0;
    cycles(300);
    pause_every_class(8'hFF);
    pause_every_class(8'h55);
    pfc_every_class();
    finish_run();
  endtask

  // Partner XOFF of a channel whose burst is granted or queued behind other ports' bursts. The
  // partner holds one channel of every port until a frame is stored on each, then releases them
  // together at one of the four clk_port phases, and the merge queues the four bursts while the
  // next frames arrive and take yields. The XOFF of one of the channels is raised a set number
  // of cycles after the release, and ilkn_tx_ready can drop for single cycles after that.
  localparam int LOAD_PRIO [4] = '{3, 6, 1, 4};

  task automatic xoff_event(int port, int phase, int offset, int length, int ready_low_at = 0, int ready_lows = 0);
    bit [31:0] loaded;
    int chan;
    int eops;
    longint release_edge;
    mac_item item;
    loaded = '0;
    for (int index = 0; index < 4; index++) loaded[8 * index + LOAD_PRIO[index]] = 1;
    chan = 8 * port + LOAD_PRIO[port];
    partner_xoff = loaded;
    eops = rx_offer_edges[0].size();
    for (int index = 0; index < 4; index++) begin
      send_mac(index, mac_frame(index, length, 1, LOAD_PRIO[index]));
      item = mac_frame(index, length, 1, LOAD_PRIO[index]);
      item.gap_before = 3;
      send_mac(index, item);
    end
    while (rx_offer_edges[0].size() == eops) cycles(1);
    wait_edge(rx_offer_edges[0][eops] + 6 + phase);
    release_edge = now_edge;
    partner_xoff = '0;
    wait_edge(release_edge + offset);
    partner_xoff[chan] = 1;

    // Single low cycles cost the most, since the skid queue absorbs a longer stall
    if (ready_lows > 0) begin
      cycles(ready_low_at);
      repeat (ready_lows) begin
        ilkn_ready_hold = 1;
        cycles(1);
        ilkn_ready_hold = 0;
        cycles(4);
      end
    end
    cycles(XOFF_HOLDOFF[stage_depth - 1] + XOFF_READY_LOW * ready_lows + 12);
    partner_xoff[chan] = 0;
    while (!mac_rx_idle() || pending_required() > 0) cycles(4);
  endtask

  // Each channel at each release phase, first with its XOFF sampled two edges ahead of the last
  // grant of a round (offsets 12 and 13 cover both calendar pages), then at offsets that step
  // through the next round with frames that end in a short word
  task automatic xoff_under_load();
    for (int port = 0; port < 4; port++) rx_paced[port] = 0;
    for (int index = 0; index < 16; index++) xoff_event(index % 4, index / 4, 12 + index % 2, 256);
    for (int index = 16; index < 32; index++) xoff_event(index % 4, index / 4 % 4, 5 * index % 32, 264);
    xoff_event(3, 0, 12, 256, 2, 3);
    for (int port = 0; port < 4; port++) rx_paced[port] = 1;
  endtask

  // (e) Calendar XOFF from egress fill, and calendar XOFF from the partner
  task automatic run_calendar();
    int delivered;
    fill_check_on = 1;
    calendar_walk();

    // 60 Gb/s into one channel of a 50 Gb/s MAC
    mtx_ready_mode[3] = READY_LINE;
    ilkn_rate[3] = 120;
    for (int index = 0; index < 240; index++) send_ilkn(ilkn_frame(25, 64));

    // MAC 1 holds ready low
    mtx_ready_mode[1] = READY_HELD;
    ilkn_rate[1] = 100;
    for (int index = 0; index < 40; index++) send_ilkn(ilkn_frame(9, 64));
    cycles(1500);
    if (dut_xoff_rises[9] == 0) fail("channel 9 never reached XOFF while MAC 1 held ready low");
    if (!dut_xoff[9]) fail("channel 9 is not in XOFF while MAC 1 holds ready low");
    mtx_ready_mode[1] = READY_ALWAYS;

    // One-word frames, well apart, into channel 3 while MAC 0 holds ready low: XOFF exactly at its level
    mtx_ready_mode[0] = READY_HELD;
    ilkn_rate[0] = 22;
    for (int index = 0; index < 24; index++) send_ilkn(ilkn_frame(3, 32));
    cycles(1200);
    if (!dut_xoff[3]) fail("channel 3 is not in XOFF with 24 words stored and MAC 0 holding ready low");
    mtx_ready_mode[0] = READY_ALWAYS;

    // Partner XOFF on channel 5, with calendar updates that are sometimes not valid
    partner_xoff[5] = 1;
    cal_valid_percent = 60;
    cycles(20);
    rx_paced[0] = 1;
    for (int index = 0; index < 6; index++) begin
      send_mac(0, mac_frame(0, 64, 1, 5));
      send_mac(0, mac_frame(0, 96, 1, 4));
    end
    cycles(800);
    if (model.ingress_queue[5].size() != 6) fail($sformatf("channel 5 sent %0d frames under calendar XOFF", 6 - model.ingress_queue[5].size()));
    partner_xoff[5] = 0;
    wait_sent();
    if (dut_xoff_rises[25] == 0) fail("channel 25 never reached XOFF at 60 Gb/s into a 50 Gb/s MAC");
    cal_valid_percent = 100;
    xoff_under_load();
    finish_run();
  endtask

  // (f) Region overflow and errored frames, both directions
  task automatic run_overflow();
    mac_item item;
    ilkn_item frame;
    int lengths [6];

    deep_ingress();
    for (int round = 0; round < 3; round++) egress_exact_fill(round);

    // Ingress region of channel 10 cut to 6 words and held off
    configure(chan_register(10, 0), 0);
    configure(chan_register(10, 4), 64 | (6 << 8));
    configure(chan_register(10, 0), 1);
    partner_xoff[10] = 1;
    cycles(8);
    send_mac(1, mac_frame(1, 64, 1, 2));
    send_mac(1, mac_frame(1, 64, 1, 2));
    item = mac_frame(1, 160, 1, 2);
    item.abort_words = 2;
    send_mac(1, item);
    for (int index = 0; index < 2; index++) begin
      item = mac_frame(1, 64, 1, 2);
      item.may_drop = 1;
      send_mac(1, item);
    end
    wait_sent();
    cycles(100);
    partner_xoff[10] = 0;
    cycles(200);

    // Errored frames ending on full and partial words
    lengths = '{64, 65, 96, 100, 33, 200};
    foreach (lengths[index]) begin
      item = mac_frame(0, lengths[index], 1, rng.range(0, 7));
      item.error = 1;
      send_mac(0, item);
      send_mac(0, mac_frame(0, lengths[index], 1, rng.range(0, 7)));
    end
    lengths = '{64, 65, 80, 96, 17, 300};
    foreach (lengths[index]) begin
      frame = ilkn_frame(16 + rng.range(0, 7), lengths[index]);
      frame.error = 1;
      send_ilkn(frame);
      send_ilkn(ilkn_frame(16 + rng.range(0, 7), lengths[index]));
    end
    wait_sent();
    cycles(200);

    // Errored frames ending on a full word whose byte 31 has bit 4 set, and frames ending in a
    // single segment, while ilkn_tx_ready is low half the time; two ports only, so that the
    // ingress regions do not overflow
    ilkn_ready_percent = 50;
    for (int index = 0; index < 24; index++) begin
      for (int port = 0; port < 4; port += 2) begin
        item = mac_frame(port, 32 * (2 + index % 3), 1, rng.range(0, 7));
        item.error = 1;
        item.data[item.data.size() - 1] |= 8'h10;
        send_mac(port, item);
        send_mac(port, mac_frame(port, 32 * (1 + index % 3) + 1 + index % 16, 1, rng.range(0, 7)));
      end
    end
    wait_sent();
    cycles(200);
    ilkn_ready_percent = 100;

    // On every port, a sop inside a frame whose words already left, another right after the
    // first word, a stray word
    for (int port = 0; port < 4; port++) begin
      int first;
      int second;
      first = port == 2 ? 1 : 4;
      second = port == 2 ? 2 : 5;
      item = mac_frame(port, 256, 1, first);
      item.cut_words = 3;
      item.word_gap = 6;
      send_mac(port, item);
      item = mac_frame(port, 128, 1, first);
      item.gap_before = 4;
      send_mac(port, item);
      item = mac_frame(port, 256, 1, second);
      item.cut_words = 1;
      send_mac(port, item);
      send_mac(port, mac_frame(port, 64, 1, second));
      item = mac_frame(port, 64, 1, second);
      item.stray = 1;
      item.gap_before = 2;
      send_mac(port, item);
      send_mac(port, mac_frame(port, 64, 1, second));
    end
    wait_sent();
    cycles(200);

    // Partner rule breaks on every port: segments without sop, a sop on an open frame, a half word left
    for (int port = 0; port < 4; port++) begin
      push_segments(ilkn_frame(8 * port + 1, 64), 1, 2);
      frame = ilkn_frame(8 * port + 2, 128);
      push_segments(frame, 0, 3);
      model.counters[port].eg_drops++;
      push_frame(ilkn_frame(8 * port + 2, 64));
      frame = ilkn_frame(8 * port + 3, 96);
      push_segments(frame, 0, 1);
      model.counters[port].eg_drops++;
      push_frame(ilkn_frame(8 * port + 4, 64));
      push_segments(frame, 1, 5);
      push_frame(ilkn_frame(8 * port + 3, 65));
      push_frame(ilkn_frame(8 * port + 1, 33));

      // A half word left on each channel by a segment of the next channel
      for (int prio = 0; prio < 8; prio++) begin
        frame = ilkn_frame(8 * port + prio, 96);
        push_segments(frame, 0, 1);
        model.counters[port].eg_drops++;
        push_frame(ilkn_frame(8 * port + (prio + 1) % 8, 64));
        push_segments(frame, 1, 5);
      end

      // A sop in segment 1 on the frame that segment 0 continues
      frame = ilkn_frame(8 * port + 5, 96);
      push_segments(frame, 0, 2);
      raw_queue[$].paired = 1;
      model.counters[port].eg_drops++;
      push_frame(ilkn_frame(8 * port + 5, 64));
    end
    wait_sent();
    cycles(200);

    // Egress region of channel 26 cut to 8 words while MAC 3 holds ready low
    configure(chan_register(26, 0), 0);
    configure(chan_register(26, 12'h0C), 64 | (8 << 8));
    configure(chan_register(26, 0), 1);
    mtx_ready_mode[3] = READY_HELD;
    partner_obeys_xoff = 0;
    for (int index = 0; index < 4; index++) send_ilkn(ilkn_frame(26, 64));
    for (int index = 0; index < 3; index++) begin
      frame = ilkn_frame(26, 64);
      frame.may_drop = 1;
      send_ilkn(frame);
    end
    frame = ilkn_frame(26, 300);
    frame.must_drop = 1;
    send_ilkn(frame);
    wait_sent();
    cycles(300);
    mtx_ready_mode[3] = READY_ALWAYS;
    partner_obeys_xoff = 1;
    cycles(300);
    frame = ilkn_frame(26, 200);
    send_ilkn(frame);
    drain();
    dropped_sop_phase();
    finish_run();
  endtask

  // (g) Register reset values, responses, strobes, ordering, channel disable, region change
  task automatic run_config();
    mac_item item;
    bit [31:0] value;
    bit [11:0] unmapped [15];
    axi_request write_request;
    axi_request read_request;
    bit [31:0] values [3];
    bit [11:0] address;

    // Reset values
    expect_register(12'h000, 32'h494C_4B4E);
    read_register(12'h004, value);
    if (value < 1 || value > 3) fail($sformatf("STAGE_DEPTH reads %0d", value));
    for (int port = 0; port < 4; port++) begin
      expect_register(port_register(port, 12'h00), 0);
      expect_register(port_register(port, 12'h04), 32'hFFFF);
      expect_register(port_register(port, 12'h08), 32'h7FFF);
      expect_register(port_register(port, 12'h0C), 0);
      expect_register(port_register(port, 12'h10), 0);
      for (int index = 0; index < 7; index++) expect_register(port_register(port, 12'h20 + 4 * index), 0);
    end
    for (int chan = 0; chan < 32; chan++) begin
      expect_register(chan_register(chan, 12'h00), 1);
      expect_register(chan_register(chan, 12'h04), 32 * (chan % 8) | (32 << 8));
      expect_register(chan_register(chan, 12'h08), 24 | (16 << 16));
      expect_register(chan_register(chan, 12'h0C), 32 * (chan % 8) | (32 << 8));
      expect_register(chan_register(chan, 12'h10), 16 | (8 << 16));
    end
    walk_registers();

    // Addresses outside the map
    unmapped = '{12'h008, 12'h00C, 12'h0FC, 12'h114, 12'h118, 12'h13C, 12'h1FC, 12'h200, 12'h3FC, 12'h414, 12'h418, 12'h41C, 12'h7F4, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, 4'hF, 2'b10);
      expect_register(unmapped[index], 0, 2'b10);
    end

    // Implemented bits of the read-write registers
    write_register(port_register(1, 12'h00), 32'hFFFF_FFFF);
    expect_register(port_register(1, 12'h00), 32'h7);
    write_register(port_register(1, 12'h04), 32'hFFFF_FFFF);
    expect_register(port_register(1, 12'h04), 32'hFFFF);
    write_register(port_register(1, 12'h08), 32'hFFFF_FFFF);
    expect_register(port_register(1, 12'h08), 32'hFFFF);
    write_register(port_register(1, 12'h0C), 32'hFFFF_FFFF);
    expect_register(port_register(1, 12'h0C), 32'hFFFF_FFFF);
    write_register(port_register(1, 12'h10), 32'hFFFF_FFFF);
    expect_register(port_register(1, 12'h10), 32'hFFFF);
    write_register(port_register(1, 12'h00), 0);
    configure(chan_register(13, 0), 0);
    write_register(chan_register(13, 12'h04), 32'hFFFF_FFFF);
    expect_register(chan_register(13, 12'h04), 32'h1_FFFF);
    write_register(chan_register(13, 12'h04), 160 | (32 << 8));
    write_register(chan_register(13, 12'h0C), 32'hFFFF_FFFF);
    expect_register(chan_register(13, 12'h0C), 32'h1_FFFF);
    write_register(chan_register(13, 12'h0C), 160 | (32 << 8));
    write_register(chan_register(13, 12'h08), 32'hFFFF_FFFF);
    expect_register(chan_register(13, 12'h08), 32'h01FF_01FF);
    write_register(chan_register(13, 12'h08), 24 | (16 << 16));
    write_register(chan_register(13, 12'h10), 32'hFFFF_FFFF);
    expect_register(chan_register(13, 12'h10), 32'h01FF_01FF);
    write_register(chan_register(13, 12'h10), 16 | (8 << 16));
    write_register(chan_register(13, 12'h00), 32'hFFFF_FFFD);
    expect_register(chan_register(13, 12'h00), 1);
    configure(chan_register(13, 0), 1);

    // Read-only registers keep their value
    write_register(12'h000, 0);
    expect_register(12'h000, 32'h494C_4B4E);
    write_register(12'h004, 0);
    expect_register(12'h004, value);
    write_register(port_register(0, 12'h20), 1234);
    expect_register(port_register(0, 12'h20), 0);

    // Byte strobes and the ignored low address bits
    write_register(port_register(2, 12'h0C), 32'h1122_3344);
    write_register(port_register(2, 12'h0C), 32'hAABB_CCDD, 4'b0101);
    expect_register(port_register(2, 12'h0C), 32'h11BB_33DD);
    write_register(port_register(2, 12'h0C), 32'h0000_0000, 4'b0000);
    expect_register(port_register(2, 12'h0C), 32'h11BB_33DD);
    write_register(port_register(2, 12'h0C), 32'hAA00_0000, 4'b1000);
    expect_register(port_register(2, 12'h0C), 32'hAABB_33DD);
    expect_register(12'h003, 32'h494C_4B4E);
    write_register(port_register(0, 12'h0C) | 12'h2, 32'hCAFE_F00D);
    expect_register(port_register(0, 12'h0C), 32'hCAFE_F00D);

    // A write and a read of one register waiting together: the read sees the write
    values = '{32'h1357, 32'h2468, 32'hFFFF};
    address = port_register(3, 12'h04);
    foreach (values[index]) begin
      write_request = new(1, address, values[index], 4'hF);
      read_request = new(0, address, 0, 0);
      write_queue.push_back(write_request);
      read_queue.push_back(read_request);
      while (!(write_request.done && read_request.done)) cycles(1);
      if (read_request.read_data != values[index]) fail($sformatf("read together with a write returned %0h, written %0h", read_request.read_data, values[index]));
    end

    // Disabled channels drop in both directions
    configure(chan_register(3, 0), 0);
    configure(chan_register(20, 0), 0);
    rx_paced[0] = 1;
    ilkn_rate[2] = 100;
    for (int index = 0; index < 5; index++) begin
      send_mac(0, mac_frame(0, 64 + index, 1, 3));
      send_mac(0, mac_frame(0, 64 + index, 1, 2));
      send_ilkn(ilkn_frame(20, 64 + index));
      send_ilkn(ilkn_frame(21, 64 + index));
    end
    wait_sent();
    cycles(300);
    configure(chan_register(3, 0), 1);
    configure(chan_register(20, 0), 1);
    for (int index = 0; index < 3; index++) begin
      send_mac(0, mac_frame(0, 100, 1, 3));
      send_ilkn(ilkn_frame(20, 100));
    end

    // Default priority of untagged frames
    configure(port_register(2, 0), 6);
    rx_paced[2] = 1;
    for (int index = 0; index < 4; index++) begin
      send_mac(2, mac_frame(2, 80, 0, 0));
      send_mac(2, mac_frame(2, 80, 1, 1));
    end
    wait_sent();
    cycles(300);
    for (int prio = 1; prio < 8; prio += 2) begin
      for (int port = 0; port < 4; port++) configure(port_register(port, 0), (prio + 2 * port) % 8);
      for (int port = 0; port < 4; port++) begin
        rx_paced[port] = 1;
        send_mac(port, mac_frame(port, 70, 0, 0));
        send_mac(port, mac_frame(port, 40, 0, 0));

        // Under 16 bytes a TPID or a control EtherType does not count; the bytes after the
        // frame would make a PFC opcode
        send_mac(port, mac_frame(port, 16, 1, 7 - port));
        item = mac_frame(port, 15, 0, 0);
        item.data[12] = 8'h81;
        item.data[13] = 8'h00;
        item.data[14] = 8'hE0;
        send_mac(port, item);
        item = mac_frame(port, 15, 0, 0);
        item.data[12] = 8'h88;
        item.data[13] = 8'h08;
        item.data[14] = 8'h01;
        send_mac(port, item);
      end
      wait_sent();
    end
    for (int port = 0; port < 4; port++) configure(port_register(port, 0), 0);
    cycles(300);

    // Channel 14 grows into the space of channel 15 while both are disabled and empty
    configure(chan_register(14, 0), 0);
    configure(chan_register(15, 0), 0);
    configure(chan_register(15, 12'h04), 240 | (16 << 8));
    configure(chan_register(15, 12'h0C), 240 | (16 << 8));
    configure(chan_register(14, 12'h04), 192 | (48 << 8));
    configure(chan_register(14, 12'h0C), 192 | (48 << 8));
    configure(chan_register(14, 12'h10), 44 | (16 << 16));
    configure(chan_register(15, 12'h10), 8 | (4 << 16));
    configure(chan_register(14, 0), 1);
    configure(chan_register(15, 0), 1);
    rx_paced[1] = 1;
    ilkn_rate[1] = 100;
    for (int index = 0; index < 4; index++) begin
      send_ilkn(ilkn_frame(14, 1400));
      send_ilkn(ilkn_frame(15, 128));
      send_mac(1, mac_frame(1, 1518, 1, 6));
      send_mac(1, mac_frame(1, 300, 1, 7));
    end
    wait_sent();
    finish_run();
  endtask

  // Clocks keep running through a reset of one domain
  function automatic void check_clocks(string domain, longint ports_before, longint halves_before, int length);
    if (port_rises - ports_before < length / 4 - 2 || half_rises - halves_before < length / 2 - 2) begin
      fail($sformatf("forwarded clocks stopped during the %s reset (%0d and %0d rises in %0d cycles)", domain,
                     port_rises - ports_before, half_rises - halves_before, length));
    end
  endfunction

  // A frame on every port whose sop is sampled at the given port edge
  task automatic sop_at(longint at_edge);
    mac_item held [4][$];
    for (int port = 0; port < 4; port++) begin
      held[port] = rx_queue[port];
      rx_queue[port].delete();
    end
    wait_edge(at_edge - 1);
    $display("%s: sop on every port at edge %0d, core reset released at edge %0d, port reset at edge %0d", test_name, at_edge, core_rise, port_rise);
    for (int port = 0; port < 4; port++) begin
      rx_item[port] = null;
      rx_credit[port] = 400;
      send_mac(port, mac_frame(port, 96, 1, rng.range(0, 7)));
      for (int index = 0; index < held[port].size(); index++) send_mac(port, held[port][index]);
    end
  endtask

  // (h) Core reset alone in mid-traffic
  task automatic run_reset_core();
    longint ports_before;
    longint halves_before;
    axi_request waiting;
    longint first_half;
    bit [11:0] address;
    configure(port_register(0, 12'h04), 32'h1234);
    configure(chan_register(7, 0), 3);
    background(50, 64, 1000);
    cycles(2500);

    ports_before = port_rises;
    halves_before = half_rises;
    set_reset("core", 0);
    for (int port = 0; port < 4; port++) rx_item[port] = null;
    cycles(16);
    address = port_register(1, 12'h0C);
    waiting = new(1, address, 32'hDEAD_BEEF, 4'hF);
    write_queue.push_back(waiting);
    cycles(44);
    check_clocks("core", ports_before, halves_before, 60);
    if (waiting.done) fail("a write was answered while the core domain was in reset");
    set_reset("core", 1);

    // A MAC sop and an AXI read in the first cycle after the domain leaves reset
    first_half = core_rise + 4 + ((core_rise + 4) % 2 == half_rise % 2 ? 0 : 1);
    sop_at(core_rise + 4 + (next_port_edge() - (core_rise + 4) + 400) % 4);
    wait_edge(first_half - 1);
    expect_register(port_register(0, 12'h04), 32'hFFFF);
    expect_register(chan_register(7, 0), 1);
    while (!waiting.done) cycles(1);
    if (!waiting.answered || waiting.response != 0) fail("the write held through the core reset was not answered OKAY");
    expect_register(port_register(1, 12'h0C), 32'hDEAD_BEEF);
    background(30, 64, 600);
    wait_sent();
    $display("reset_core: %0d frames to the MACs ended by the reset word", reset_endings);
    drain();
    check_counters();

    held_word_phase();
    pulse_phase();

    // A frame ended by the reset word may count in TX_FRAMES once the counters run again
    finish_run(1);
  endtask

  // (h) Register domain reset alone in mid-traffic
  task automatic run_reset_half();
    longint ports_before;
    longint halves_before;
    axi_request cut;
    axi_request held_write;
    axi_request held_read;
    axi_request early_read;
    longint deadline;
    bit [11:0] address;
    configure(port_register(2, 12'h04), 32'h0777);
    configure(chan_register(9, 12'h08), 30 | (20 << 16));
    background(80, 64, 600);
    cycles(1500);

    address = port_register(3, 12'h0C);
    cut = new(1, address, 32'h5555_AAAA, 4'hF);
    write_queue.push_back(cut);
    cycles(3);
    ports_before = port_rises;
    halves_before = half_rises;
    set_reset("half", 0);
    cycles(40);
    check_clocks("register", ports_before, halves_before, 40);
    set_reset("half", 1);
    wait_edge(half_rise + 8 - 1);
    expect_register(port_register(2, 12'h04), 32'h0777);
    expect_register(chan_register(9, 12'h08), 30 | (20 << 16));

    // A write and a read in progress, their responses held back by the master: the reset takes
    // the slave back to idle, neither is answered, and the next transaction is served
    axi_hold_response = 1;
    held_write = queue_write(port_register(2, 12'h04), 32'h0777);
    held_read = queue_read(chan_register(9, 12'h08));
    deadline = now_edge + 200;
    while (s_axi_bvalid !== 1'b1 && now_edge < deadline) cycles(1);
    if (s_axi_bvalid !== 1'b1) fail("no write response to hold");
    cycles(12);
    set_reset("half", 0);
    cycles(40);
    set_reset("half", 1);
    axi_hold_response = 0;

    // A read waiting from the release on is taken only once the domain has left reset
    early_read = queue_read(chan_register(9, 12'h08));
    wait_edge(half_rise + 8 - 1);
    if (held_write.answered || held_read.answered) fail("a transaction cut by the register domain reset was answered");
    deadline = now_edge + 200;
    while (!early_read.done && now_edge < deadline) cycles(1);
    if (!early_read.answered || early_read.response != 2'b00 || early_read.read_data != (30 | (20 << 16))) fail("the read waiting at the register domain release was not answered with its register");
    write_register(port_register(3, 12'h0C), 32'h0F0F_1234);
    expect_register(port_register(3, 12'h0C), 32'h0F0F_1234);
    wait_sent();
    half_cut_phase();
    finish_run();
  endtask

  // The frame whose first word is on macN_tx_data, found by its channel and tag
  function automatic void waiting_frame_may_vanish(int port);
    int chan;
    int tag;
    chan = mac_tx_data[port][63:56];
    tag = mac_tx_data[port][95:64];
    tag = {tag[7:0], tag[15:8], tag[23:16], tag[31:24]};
    if (mac_tx_data[port][55:48] != EGRESS_MARK || chan / 8 != port) return;
    foreach (model.egress_queue[chan][index]) begin
      if (model.egress_queue[chan][index].tag() == tag) model.egress_queue[chan][index].may_vanish = 1;
    end
  endfunction

  // (h) Port reset alone in mid-traffic
  task automatic run_reset_port();
    bit [15:0] times [8];
    mac_item item;
    longint ports_before;
    longint halves_before;
    longint deadline;
    longint first_data;
    longint first_pfc;
    int pfc_index;

    // Lossless class 2 of port 0 held off by the partner, its region past the high level
    configure(chan_register(2, 0), 3);
    partner_xoff[2] = 1;
    rx_paced[0] = 1;
    for (int index = 0; index < 13; index++) send_mac(0, mac_frame(0, 64, 1, 2));
    background(60, 64, 1000, 2);
    cycles(1500);
    if (pfc_edges[0].size() == 0) fail("no PFC frame for class 2 before the port reset");

    // A long pause on class 4 of port 0, which the reset must end
    times = '{default: 0};
    times[4] = 16'hFFFF;
    item = new();
    item.data = make_control(1, 8'h10, times);
    rx_queue[0].push_front(item);
    deadline = now_edge + 2000;
    while (model.pause_quanta[0][4] == 0 && now_edge < deadline) cycles(1);
    for (int index = 0; index < 4; index++) send_ilkn(ilkn_frame(4, 128));
    cycles(300);

    ports_before = port_rises;
    halves_before = half_rises;
    pfc_index = pfc_edges[0].size();
    set_reset("port", 0);
    cycles(60);
    check_clocks("port", ports_before, halves_before, 60);
    set_reset("port", 1);
    sop_at(port_rise + 16);
    cycles(600);

    // The class still in XOFF counts as newly raised: its PFC frame goes ahead of the data
    first_data = -1;
    for (int chan = 0; chan < 8; chan++) begin
      if (first_start(chan, port_rise) >= 0 && (first_data < 0 || first_start(chan, port_rise) < first_data)) first_data = first_start(chan, port_rise);
    end
    first_pfc = pfc_edges[0].size() > pfc_index ? pfc_edges[0][pfc_index] : -1;
    if (first_pfc < 0 || !pfc_xoffs[0][pfc_index][2]) fail("no XOFF PFC frame for class 2 after the port reset");
    else if (first_data >= 0 && first_data < first_pfc) fail($sformatf("data frame at edge %0d went ahead of the PFC frame at edge %0d after the port reset", first_data, first_pfc));
    partner_xoff[2] = 0;
    wait_sent();
    cycles(600);

    // Every MAC holds ready low with two frames stored on every channel, so the offer register
    // and the prefetch hold words of frames not yet started: after the reset all are sent whole.
    // Whether the frame whose first word waits on the pins counts as being sent is left open,
    // so that one may be sent whole or not at all.
    for (int port = 0; port < 4; port++) mtx_ready_mode[port] = READY_HELD;
    for (int index = 0; index < 2; index++) begin
      for (int chan = 0; chan < 32; chan++) send_ilkn(ilkn_frame(chan, 64 + 40 * index + chan));
    end
    wait_sent();
    cycles(200);
    for (int port = 0; port < 4; port++) begin
      if (mac_tx_valid[port] === 1'b1 && mac_tx_sop[port] === 1'b1 && !mtx_open[port]) waiting_frame_may_vanish(port);
    end
    set_reset("port", 0);
    cycles(40);
    set_reset("port", 1);
    wait_edge(port_rise + 16);
    for (int port = 0; port < 4; port++) mtx_ready_mode[port] = READY_ALWAYS;
    wait_sent();
    cycles(300);

    // Eight more resets, each with a three-word frame of another class waiting on the pins, so
    // that the frame read after it, whose first word is in the offer register, is of each class
    // in turn
    for (int first = 0; first < 8; first++) begin
      for (int port = 0; port < 4; port++) begin
        mtx_ready_mode[port] = READY_HELD;
        send_ilkn(ilkn_frame(8 * port + first, 80));
        for (int index = 1; index < 8; index++) send_ilkn(ilkn_frame(8 * port + (first + index) % 8, 64 + 8 * index));
      end
      wait_sent();
      cycles(150);
      for (int port = 0; port < 4; port++) begin
        if (mac_tx_valid[port] === 1'b1 && mac_tx_sop[port] === 1'b1 && !mtx_open[port]) waiting_frame_may_vanish(port);
      end
      set_reset("port", 0);
      cycles(24);
      set_reset("port", 1);
      wait_edge(port_rise + 16);
      for (int port = 0; port < 4; port++) mtx_ready_mode[port] = READY_ALWAYS;
      cycles(300);
    end
    wait_sent();
    finish_run(8);
  endtask

  // (i) First-word latency, with idle MAC cycles between the first two words
  task automatic run_latency();
    mac_item item;
    longint deadline;
    for (int port = 0; port < 4; port++) begin
      for (int variant = 0; variant < 10; variant++) begin
        item = mac_frame(port, variant % 3 == 0 ? 64 : rng.range(96, 300), variant != 9, variant % 8);
        item.first_gap = variant % 5 + (variant > 4 ? 3 : 0);
        item.word_gap = rng.range(0, 2);
        item.gap_before = rng.range(0, 3);
        item.check_latency = 1;
        send_mac(port, item);
        deadline = now_edge + 1000;
        while ((!mac_rx_idle() || model.pending_ingress() > 0) && now_edge < deadline) cycles(4);
        cycles(20);
      end
    end
    if (latency_checked < 40) fail($sformatf("only %0d latencies checked", latency_checked));
    finish_run();
  endtask

  // (j) Test mode: scan_clk clocks every domain while clk_core stands still, and the forwarded
  // clocks follow it
  task automatic run_test_mode();
    logic page;
    cycles(200);
    checks_on = 0;
    @(negedge clk_core);
    core_clock_on = 0;
    #5ns;
    test_mode = 1;
    #5ns;
    page = ilkn_tx_cal_page;
    for (int index = 0; index < 24; index++) begin
      scan_clk = 1;
      #1ns;
      if (clk_port_out !== 1'b1 || clk_half_out !== 1'b1) fail($sformatf("forwarded clocks %b %b with scan_clk high in test mode", clk_half_out, clk_port_out));
      if (ilkn_tx_cal_page !== !page) fail($sformatf("ilkn_tx_cal_page did not alternate at scan_clk edge %0d in test mode", index));
      page = ilkn_tx_cal_page;
      #1.5ns;
      scan_clk = 0;
      #1ns;
      if (clk_port_out !== 1'b0 || clk_half_out !== 1'b0) fail($sformatf("forwarded clocks %b %b with scan_clk low in test mode", clk_half_out, clk_port_out));
      #1.5ns;
    end
    $display("test_mode: 24 scan_clk cycles with clk_core stopped");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test_mode: %0d errors", errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Short resets, held words and dropped sops
  // ------------------------------------------------------------------

  mac_item first_items [4];

  // The first edge at or after at_edge of a divided clock whose next edge is
  // next_edge, with period core cycles between its edges
  function automatic longint edge_from(longint next_edge, int period, longint at_edge);
    longint found;
    found = next_edge;
    while (found < at_edge) found += period;
    return found;
  endfunction

  function automatic bit ingress_waiting(expected_frame frame);
    if (frame == null) return 1;
    foreach (model.ingress_queue[frame.chan][index]) begin
      if (model.ingress_queue[frame.chan][index] == frame) return 1;
    end
    return 0;
  endfunction

  // rst_core_n falls 200 ps after the falling clock edge of a core cycle with the given core_phase
  // (3 is the cycle that ends at a clk_port_out edge)
  task automatic core_fall_in(int phase);
    do begin
      @(negedge clk_core);
      #100ps;
    end while (port_count != phase);
    #100ps;
    rst_core_n = 0;
    core_low = 1;
    core_fall = now_edge;
    arm_end_watch();
  endtask

  // rst_core_n rises at the same point of the cycle that ends at the given edge; given the fall's
  // own edge, it rises 200 ps after the fall
  task automatic core_rise_at(longint at_edge);
    if (at_edge > now_edge) begin
      do begin
        @(negedge clk_core);
        #100ps;
      end while (now_edge < at_edge);
      #100ps;
    end else begin
      #200ps;
    end
    rst_core_n = 1;
    core_low = 0;
    core_rise = now_edge;
  endtask

  // A frame on every MAC receive bus whose sop is sampled at the given port edge, and which the
  // bridge must take; the frames in progress stop there
  task automatic sop_taken_at(longint at_edge);
    wait_edge(at_edge - 1);
    for (int port = 0; port < 4; port++) begin
      rx_item[port] = null;
      rx_queue[port].delete();
      first_items[port] = mac_frame(port, 96, 1, rng.range(0, 7));
      first_items[port].must_take = 1;
      send_mac(port, first_items[port]);
    end
  endtask

  function automatic bit first_words_waiting();
    for (int port = 0; port < 4; port++) begin
      if (!(mac_tx_valid[port] === 1'b1 && mac_tx_sop[port] === 1'b1 && !mtx_open[port])) return 0;
    end
    return 1;
  endfunction

  function automatic bit third_words_held();
    for (int port = 0; port < 4; port++) begin
      if (!(mtx_open[port] && mtx_words[port] == 2 && mac_tx_valid[port] === 1'b1 && !mac_tx_ready[port])) return 0;
    end
    return 1;
  endfunction

  task automatic all_ready(int mode);
    for (int port = 0; port < 4; port++) mtx_ready_mode[port] = mode;
  endtask

  task automatic check_ends_settled();
    for (int port = 0; port < 4; port++) begin
      if (end_state[port] == END_DUE) fail($sformatf("mac%0d_tx: the frame open at the core reset (edge %0d) never got its end word", port, core_fall));
      end_state[port] = END_NONE;
    end
  endtask

  function automatic void unpaced();
    for (int port = 0; port < 4; port++) begin
      rx_paced[port] = 0;
      rx_credit[port] = 0;
      ilkn_rate[port] = 0;
    end
  endfunction

  // Core reset while every MAC holds the third word of a frame with ready low
  task automatic held_word_phase();
    int lengths [6];
    int length;
    bit part;
    string back;
    longint deadline;
    lengths = '{3, 5, 9, 24, 24, 40};
    $display("%s: core resets while the MACs hold a word", test_name);
    unpaced();
    end_watch_on = 1;
    for (int trial = 0; trial < 24; trial++) begin
      length = lengths[trial / 4];
      part = trial >= 16;
      all_ready(READY_TWO_WORDS);
      for (int port = 0; port < 4; port++) send_ilkn(ilkn_frame(8 * port + (trial + port) % 8, 384));
      deadline = now_edge + 2000;
      while (!third_words_held() && now_edge < deadline) cycles(1);
      if (!third_words_held()) begin
        fail("the MACs do not hold the third word of their frames");
        break;
      end
      cycles(8);

      core_fall_in(trial % 4);
      back = "after it rose";
      if (part) back = "while rst_core_n is low";
      $display("%s: %0d-cycle core reset from core_phase %0d at edge %0d, ready back %s", test_name, length, trial % 4, core_fall, back);
      // Ready returns while the pin is low, or a port cycle after it rose
      if (part) begin
        wait_edge(core_fall + RESET_END_CORE - 1);
        all_ready(READY_ALWAYS);
      end
      core_rise_at(core_fall + length);
      if (!part) begin
        wait_edge(core_rise + 3);
        all_ready(READY_ALWAYS);
      end
      wait_edge(core_rise + 60);
      check_ends_settled();
    end
    end_watch_on = 0;
  endtask

  // Core reset pulses of up to two core cycles in mid-traffic
  task automatic pulse_phase();
    axi_request request;
    axi_request probe;
    longint deadline;
    longint first_port;
    longint first_half;
    longint expected;
    int latency;
    string widths [3];
    bit [11:0] address;
    bit [31:0] data;

    // Handshake delay of a write on an idle slave, which the write held through each pulse must match
    widths = '{"200 ps", "1-cycle", "2-cycle"};
    $display("%s: core reset pulses", test_name);
    unpaced();
    probe = queue_write(port_register(2, 12'h0C), 32'h0102_0304);
    wait_requests('{probe});
    latency = int'(probe.taken - probe.presented);
    end_watch_on = 1;

    for (int trial = 0; trial < 12; trial++) begin
      // Frames to all four MACs started together, and a long frame from each
      all_ready(READY_HELD);
      for (int port = 0; port < 4; port++) send_ilkn(ilkn_frame(8 * port + trial % 8, 384));
      deadline = now_edge + 2000;
      while (!first_words_waiting() && now_edge < deadline) cycles(1);
      if (!first_words_waiting()) begin
        fail("the frames to the MACs did not reach the pins");
        break;
      end
      for (int port = 0; port < 4; port++) send_mac(port, mac_frame(port, 640, 1, (trial + 3) % 8));
      cycles(4);
      all_ready(READY_ALWAYS);
      cycles(12);

      core_fall_in((trial + 3) % 4);
      core_rise_at(core_fall + trial / 4);
      $display("%s: %s core reset from core_phase %0d at edge %0d", test_name, widths[trial / 4], (trial + 3) % 4, core_fall);
      first_port = edge_from(next_port_edge(), 4, core_release());
      first_half = edge_from(next_half_edge(), 2, core_release());
      for (int port = 0; port < 4; port++) begin
        if (end_state[port] != END_DUE) fail($sformatf("mac%0d_tx had no frame open when rst_core_n fell", port));
      end

      // A write waiting from the first clk_half edge at which the domain is surely in reset
      address = port_register(trial % 4, 12'h0C);
      data = 32'hC0DE_0000 + trial;
      wait_edge(core_fall + 2);
      request = queue_write(address, data);
      sop_taken_at(first_port);
      wait_requests('{request});
      expected = (request.presented > first_half ? request.presented : first_half) + latency;
      // Without the dividers' blocking order (a netlist without delays, or the RTL as the mutant
      // runs read it) the slave samples the release at the shared edge itself, one clk_half cycle
      // earlier
      if (request.answered && (request.taken > expected || request.taken < expected - 2)) begin
        fail($sformatf("the write presented at edge %0d across the core reset pulse was taken at edge %0d, not at edge %0d (first clk_half edge after the core domain left reset, %0d, plus %0d cycles as on an idle slave)",
                       request.presented, request.taken, expected, first_half, latency));
      end

      cycles(300);

      // The first sops, the end words and the write
      for (int port = 0; port < 4; port++) begin
        if (ingress_waiting(first_items[port].expected)) begin
          fail($sformatf("port %0d did not take the sop at edge %0d, the first clk_port edge after the core domain left reset (%s pulse on rst_core_n at edge %0d)",
                         port, first_items[port].sop_edge, widths[trial / 4], core_fall));
          if (first_items[port].expected != null) first_items[port].expected.may_drop = 1;
        end
      end
      check_ends_settled();
      read_register(address, data);
      if (data !== 32'hC0DE_0000 + trial) begin
        fail($sformatf("register %03h reads %08h after the write across the core reset pulse was answered, %08h expected", address, data, 32'hC0DE_0000 + trial));
      end
    end
    end_watch_on = 0;
  endtask

  // Register domain reset in the core cycle after a request was presented with its ready low.
  // The master is reset with rst_half_n, so it drops its valids before the next clk_half edge.
  task automatic half_cut_phase();
    axi_request request;
    bit [31:0] value;
    bit [31:0] original;
    bit write;
    string kind;
    bit answered;
    longint watch_end;
    $display("%s: register domain resets after a request with its ready low", test_name);
    for (int trial = 0; trial < 4; trial++) begin
      write = trial < 2;
      kind = "read";
      if (write) kind = "write";
      read_register(port_register(1, 12'h08), original);

      // Writes, then reads, at a clk_half edge on a clk_port edge and between two
      do begin
        @(negedge clk_core);
        #100ps;
      end while (port_count != (trial % 2 == 0 ? 2 : 0));
      if (write) request = queue_write(port_register(1, 12'h08), 32'h0000_99C4);
      else request = queue_read(port_register(1, 12'h08));
      @(negedge clk_core);
      #100ps;
      if (request.presented != now_edge || (write ? s_axi_awready === 1'b1 || s_axi_wready === 1'b1 : s_axi_arready === 1'b1)) begin
        fail($sformatf("the %s of 148 was not presented with its ready low at edge %0d", kind, now_edge));
      end
      // Three core cycles of reset, and no response
      answered = 0;
      watch_end = now_edge + 64;
      fork
        begin
          set_reset("half", 0);
          repeat (2) @(negedge clk_core);
          set_reset("half", 1);
        end
        while (now_edge < watch_end) begin
          @(negedge clk_core);
          #100ps;
          if (!answered && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
            fail($sformatf("s_axi_%s is 1 at edge %0d, after a %s of 148 whose valid fell with rst_half_n at edge %0d before any handshake",
                           s_axi_bvalid === 1'b1 ? "bvalid" : "rvalid", now_edge, kind, half_fall));
            answered = 1;
          end
        end
      join
      read_register(port_register(1, 12'h08), value);
      if (value !== original) begin
        fail($sformatf("REFRESH_TIME of port 1 reads %08h after a %s that had no handshake, %08h before", value, kind, original));
        write_register(port_register(1, 12'h08), original);
      end
    end
  endtask

  // Frame cut after its first word by the sop of a frame that port receive drops, on every
  // port, with the MAC idle for 600 core cycles after it
  task automatic dropped_sop_phase();
    mac_item item;
    mac_item dropped [4];
    bit [15:0] times [8];
    string kinds [3];
    longint deadline;
    longint last_sop;
    bit driven;
    kinds = '{"frame to a disabled channel", "pause frame", "PFC frame"};
    times = '{default: 0};
    $display("%s: frames cut by the sop of a dropped frame", test_name);
    unpaced();
    for (int port = 0; port < 4; port++) configure(chan_register(8 * port + 6, 0), 0);

    for (int kind = 0; kind < 3; kind++) begin
      // Channel 8N + 5 cut by a frame to channel 8N + 6, a pause frame or a PFC frame
      for (int port = 0; port < 4; port++) begin
        item = mac_frame(port, 384, 1, 5);
        item.cut_words = 1;
        send_mac(port, item);
        dropped[port] = new();
        if (kind == 0) dropped[port].data = make_frame(64, 1, 6, INGRESS_MARK, 8'(port), sequence_number++);
        else dropped[port].data = make_control(kind == 2, 8'h20, times);
        send_mac(port, dropped[port]);
      end
      deadline = now_edge + 200;
      do begin
        cycles(1);
        driven = 1;
        last_sop = 0;
        for (int port = 0; port < 4; port++) begin
          if (dropped[port].sop_edge < 0) driven = 0;
          else if (dropped[port].sop_edge > last_sop) last_sop = dropped[port].sop_edge;
        end
      end while (!driven && now_edge < deadline);
      if (!driven) begin
        fail("the MAC drivers did not send the dropped frames");
        break;
      end

      wait_edge(last_sop + DROP_END_LIMIT);
      for (int port = 0; port < 4; port++) begin
        if (model.ingress_queue[8 * port + 5].size() > 0) begin
          fail($sformatf("channel %0d: no err end of the frame cut after its first word by the sop of a dropped %s at edge %0d, %0d cycles later",
                         8 * port + 5, kinds[kind], dropped[port].sop_edge, now_edge - dropped[port].sop_edge));
          foreach (model.ingress_queue[8 * port + 5][index]) model.ingress_queue[8 * port + 5][index].may_drop = 1;
        end
      end
      wait_edge(last_sop + 600);
    end
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    rng = new(seed);
    model = new();
    for (int port = 0; port < 4; port++) begin
      mac_rx_data[port] = '0;
      mac_rx_valid[port] = 0;
      mac_rx_sop[port] = 0;
      mac_rx_eop[port] = 0;
      mac_rx_empty[port] = 0;
      mac_rx_error[port] = 0;
      mac_tx_ready[port] = 1;
      rx_item[port] = null;
      rx_word[port] = 0;
      rx_gap[port] = 0;
      rx_credit[port] = 0;
      rx_paced[port] = 0;
      rx_expect[port] = null;
      rx_expect_words[port] = 0;
      rx_unsure[port] = 0;
      rx_word_edge[port] = 0;
      mac_open[port] = 0;
      sop_after_reset[port] = 0;
      ilkn_open[port] = null;
      ilkn_segment[port] = 0;
      ilkn_sop_edge[port] = 0;
      ilkn_credit[port] = 0;
      ilkn_rate[port] = 0;
      ilkn_hold[port] = 0;
      ilkn_tokens[port] = 0;
      mtx_ready_mode[port] = READY_ALWAYS;
      mtx_ready_percent[port] = 100;
      mtx_credit[port] = 0;
      mtx_open[port] = 0;
      mtx_cut[port] = 0;
      mtx_pfc[port] = 0;
      mtx_chan[port] = -1;
      mtx_words[port] = 0;
      mtx_previous_ready[port] = 1;
      mtx_previous_valid[port] = 0;
      mtx_held_edge[port] = -1;
      end_state[port] = END_NONE;
      for (int class_index = 0; class_index < 8; class_index++) begin
        pause_seen_edge[port][class_index] = -1;
        pause_starts[port][class_index] = 0;
      end
    end
    for (int chan = 0; chan < 32; chan++) begin
      cal_edge[chan] = 0;
      cal_low_base[chan] = 0;
      dut_xoff_rises[chan] = 0;
      eg_in_words[chan] = 0;
      eg_out_words[chan] = 0;
      fill_high_run[chan] = 0;
      fill_low_run[chan] = 0;
      chan_start_edge[chan] = 0;
      chan_starts[chan] = 0;
      for (int slot = 0; slot < 16; slot++) eg_in_history[chan][slot] = 0;
    end
    clear_ilkn_sink();
    write_current = null;
    read_current = null;

    // Power-on: all three resets low together for 40 core cycles
    rst_core_n = 0;
    rst_half_n = 0;
    rst_port_n = 0;
    repeat (8) @(posedge clk_core);
    begin
      logic half_held;
      logic port_held;
      half_held = clk_half_out;
      port_held = clk_port_out;
      repeat (32) begin
        @(negedge clk_core);
        if (clk_half_out !== half_held || clk_port_out !== port_held) fail("forwarded clocks ran while all three resets were low");
      end
    end
    @(negedge clk_core);
    #200ps;
    rst_half_n = 1;
    rst_port_n = 1;
    half_low = 0;
    port_low = 0;
    half_rise = now_edge;
    port_rise = now_edge;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #200ps;
    rst_core_n = 1;
    core_low = 0;
    core_rise = now_edge;
    cycles(24);
    checks_on = 1;
    begin
      bit [31:0] depth;
      read_register(12'h004, depth);
      stage_depth = depth >= 1 && depth <= 3 ? int'(depth) : 1;
    end
    start_edge = now_edge;
    $display("run %s, seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "egress_run": run_egress_run();
      "pfc": run_pfc();
      "calendar": run_calendar();
      "overflow": run_overflow();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_half": run_reset_half();
      "reset_port": run_reset_port();
      "latency": run_latency();
      "test_mode": run_test_mode();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
