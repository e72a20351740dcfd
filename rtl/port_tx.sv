// MAC transmit side of one port. Words from the egress offer pass through a two-word prefetch
// into the MAC register. A data frame starts once its next word is also at hand, and inside a
// frame the offer goes straight to the MAC register when the prefetch is empty, so a started
// frame has no gaps. PFC frames are built here and sent between data frames, and received PFC
// pauses classes through the timers.
module port_tx #(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Offer from the egress buffer
  input  logic                  word_valid,
  input  logic [255:0]          word_data,
  input  logic                  word_sop,
  input  logic                  word_eop,
  input  logic [4:0]            word_empty,
  input  logic                  word_error,
  output logic                  word_ready,
  output logic [7:0]            paused,
  output logic [1:0]            prefetch_level,

  // Received PFC
  input  logic                  pfc_valid,
  input  logic [7:0]            pfc_enable,
  input  logic [7:0][15:0]      pfc_time,

  // PFC to send and configuration
  input  logic [7:0]            pfc_request,
  input  logic [15:0]           pause_time,
  input  logic [15:0]           refresh_time,
  input  logic [47:0]           mac_address,

  // MAC transmit bus
  output logic [255:0]          mac_data,
  output logic                  mac_valid,
  output logic                  mac_sop,
  output logic                  mac_eop,
  output logic [4:0]            mac_empty,
  output logic                  mac_error,
  input  logic                  mac_ready,

  output logic                  ev_frame,
  output logic                  ev_pfc
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic         error;
  } word_t;

  // Prefetch, a circular buffer with a clock gate per entry
  word_t      prefetch [DEPTH];
  logic       prefetch_head;
  word_t      head_word;
  word_t      offer;
  logic       offer_taken;

  assign head_word   = prefetch[prefetch_head];

  assign offer       = '{data: word_data, sop: word_sop, eop: word_eop, empty: word_empty,
                         error: word_error};
  assign offer_taken = word_valid && word_ready;

  // PFC state
  logic [7:0]  request;
  logic [7:0]  advertised;
  logic [15:0] refresh_quanta;
  logic [1:0]  refresh_cycle;
  logic        pfc_due;
  logic        pfc_last_xoff;
  logic        pfc_second;
  logic        mac_pfc;
  logic        data_frame;
  logic        abort_due;

  assign pfc_due = request != advertised || (advertised != 8'd0 && refresh_quanta == 16'd0);

  // PFC frame words
  logic [7:0]        class_enable;
  logic [7:0][15:0]  class_time;
  logic [255:0]      pfc_first;
  logic [255:0]      pfc_last;

  assign class_enable = request | advertised;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      class_time[k] = request[k] ? pause_time : 16'd0;
    end
    pfc_first = '0;
    pfc_first[47:0]   = 48'h01_00_00_C2_80_01;
    for (int b = 0; b < 6; b++) begin
      pfc_first[48 + 8*b +: 8] = mac_address[40 - 8*b +: 8];
    end
    pfc_first[111:96]  = 16'h08_88;
    pfc_first[127:112] = 16'h01_01;
    pfc_first[143:136] = class_enable;
    for (int k = 0; k < 7; k++) begin
      pfc_first[144 + 16*k +: 8] = class_time[k][15:8];
      pfc_first[152 + 16*k +: 8] = class_time[k][7:0];
    end
    pfc_last = '0;
    if (pfc_last_xoff) begin
      pfc_last[7:0]  = pause_time[15:8];
      pfc_last[15:8] = pause_time[7:0];
    end
  end

  // MAC register load
  typedef enum logic [2:0] {
    LOAD_NONE,
    LOAD_HEAD,
    LOAD_OFFER,
    LOAD_DISCARD,
    LOAD_PFC_FIRST,
    LOAD_PFC_LAST,
    LOAD_ABORT
  } load_t;

  load_t load;
  logic  mac_free;

  assign mac_free = !mac_valid || mac_ready;

  always_comb begin
    load = LOAD_NONE;
    if (mac_free) begin
      if (pfc_second) begin
        load = LOAD_PFC_LAST;
      end else if (core_reset || abort_due) begin
        if (data_frame) begin
          load = LOAD_ABORT;
        end
      end else if (data_frame) begin
        if (prefetch_level != 2'd0) begin
          load = LOAD_HEAD;
        end else if (offer_taken) begin
          load = LOAD_OFFER;
        end
      end else if (pfc_due) begin
        load = LOAD_PFC_FIRST;
      end else if (prefetch_level != 2'd0) begin
        if (!head_word.sop) begin
          load = LOAD_DISCARD;
        end else if (prefetch_level == 2'd2 || head_word.eop || offer_taken) begin
          load = LOAD_HEAD;
        end
      end
    end
  end

  // Prefetch update
  logic       pop;
  logic       push;
  logic [1:0] kept;
  logic [1:0] next_level;

  assign pop        = load == LOAD_HEAD || load == LOAD_DISCARD;
  assign push       = offer_taken && load != LOAD_OFFER;
  assign kept       = prefetch_level - 2'(pop);
  assign next_level = core_reset ? 2'd0 : kept + 2'(push);

  logic prefetch_tail;

  assign prefetch_tail = prefetch_head ^ prefetch_level[0];

  for (genvar e = 0; e < DEPTH; e++) begin : g_prefetch
    logic  entry_clk;
    word_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && prefetch_tail == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= offer;
    end

    assign prefetch[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_level <= '0;
      prefetch_head  <= 1'b0;
      word_ready     <= 1'b0;
    end else begin
      prefetch_level <= next_level;
      prefetch_head  <= prefetch_head ^ pop;
      word_ready     <= !core_reset && next_level < 2'(DEPTH);
    end
  end

  // MAC register
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_valid  <= 1'b0;
      mac_pfc    <= 1'b0;
      data_frame <= 1'b0;
      pfc_second <= 1'b0;
    end else if (mac_free) begin
      mac_valid  <= load != LOAD_NONE && load != LOAD_DISCARD;
      mac_pfc    <= load == LOAD_PFC_FIRST || load == LOAD_PFC_LAST;
      pfc_second <= load == LOAD_PFC_FIRST;
      case (load)
        LOAD_HEAD:  data_frame <= !head_word.eop;
        LOAD_OFFER: data_frame <= !offer.eop;
        LOAD_ABORT: data_frame <= 1'b0;
        default:    data_frame <= data_frame;
      endcase
    end
  end

  // A core reset that comes while the MAC holds ready low can end before the abort word is
  // loaded, so we remember that the open frame still needs it
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_due <= 1'b0;
    end else if (load == LOAD_ABORT) begin
      abort_due <= 1'b0;
    end else if (core_reset && data_frame) begin
      abort_due <= 1'b1;
    end
  end

  // Frame flags are reset so that the pins are known from reset on
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_sop   <= 1'b0;
      mac_eop   <= 1'b0;
      mac_error <= 1'b0;
    end else if (mac_free) begin
      case (load)
        LOAD_HEAD: begin
          mac_sop   <= head_word.sop;
          mac_eop   <= head_word.eop;
          mac_error <= head_word.error;
        end
        LOAD_OFFER: begin
          mac_sop   <= offer.sop;
          mac_eop   <= offer.eop;
          mac_error <= offer.error;
        end
        LOAD_PFC_FIRST: begin
          mac_sop   <= 1'b1;
          mac_eop   <= 1'b0;
          mac_error <= 1'b0;
        end
        LOAD_PFC_LAST: begin
          mac_sop   <= 1'b0;
          mac_eop   <= 1'b1;
          mac_error <= 1'b0;
        end
        LOAD_ABORT: begin
          mac_sop   <= 1'b0;
          mac_eop   <= 1'b1;
          mac_error <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // The data bits keep the last word on an abort, where only its first byte counts
  logic data_load;
  logic data_clk;

  assign data_load = mac_free && load != LOAD_NONE && load != LOAD_DISCARD && load != LOAD_ABORT;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The data bits hold the complement of the word: the prefetch flops then drive the
  // multiplexer and the MAC flops drive the pins without inverters
  logic [255:0] mac_data_n;

  always_ff @(posedge data_clk) begin
    case (load)
      LOAD_HEAD:      mac_data_n <= ~head_word.data;
      LOAD_OFFER:     mac_data_n <= ~offer.data;
      LOAD_PFC_FIRST: mac_data_n <= ~pfc_first;
      default:        mac_data_n <= ~pfc_last;
    endcase
  end

  assign mac_data = ~mac_data_n;

  always_ff @(posedge clk) begin
    if (mac_free) begin
      case (load)
        LOAD_HEAD:      mac_empty <= head_word.empty;
        LOAD_OFFER:     mac_empty <= offer.empty;
        LOAD_PFC_FIRST: mac_empty <= 5'd0;
        LOAD_PFC_LAST:  mac_empty <= 5'd4;
        LOAD_ABORT:     mac_empty <= 5'd31;
        default: begin
        end
      endcase
    end
  end

  // PFC generation and refresh
  always_ff @(posedge clk) begin
    if (reset) begin
      request        <= '0;
      advertised     <= '0;
      refresh_quanta <= '0;
      refresh_cycle  <= '0;
    end else begin
      request <= pfc_request;
      if (mac_free && load == LOAD_PFC_FIRST) begin
        advertised     <= request;
        refresh_quanta <= refresh_time;
        refresh_cycle  <= 2'd2;
      end else if (refresh_quanta != 16'd0) begin
        if (refresh_cycle == 2'd0) begin
          refresh_quanta <= refresh_quanta - 16'd1;
          refresh_cycle  <= 2'd2;
        end else begin
          refresh_cycle <= refresh_cycle - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_free && load == LOAD_PFC_FIRST) begin
      pfc_last_xoff <= request[7];
    end
  end

  // Pause timers, three port cycles a quantum. Each quanta count has its own clock gate, so it
  // only chooses between the received time and one less. The count steps by the tick itself, so
  // a gate opened by an unknown or glitching enable leaves it unchanged.
  logic [7:0][15:0] pause_quanta;
  logic [7:0][1:0]  pause_cycle;

  for (genvar k = 0; k < 8; k++) begin : g_pause
    logic        start;
    logic        tick;
    logic        quanta_clk;
    logic [15:0] quanta;

    assign start = pfc_valid && pfc_enable[k];
    assign tick  = pause_quanta[k] != 16'd0 && pause_cycle[k] == 2'd0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || start || tick),
      .test_enable (scan_en),
      .gated_clk   (quanta_clk)
    );

    always_ff @(posedge quanta_clk) begin
      if (reset) begin
        quanta <= '0;
      end else if (start) begin
        quanta <= pfc_time[k];
      end else begin
        quanta <= pause_quanta[k] - 16'(tick);
      end
    end

    assign pause_quanta[k] = quanta;

    always_ff @(posedge clk) begin
      if (reset) begin
        pause_cycle[k] <= '0;
        paused[k]      <= 1'b0;
      end else if (start) begin
        pause_cycle[k] <= 2'd2;
        paused[k]      <= pfc_time[k] != 16'd0;
      end else if (tick) begin
        pause_cycle[k] <= 2'd2;
        paused[k]      <= pause_quanta[k] != 16'd1;
      end else if (pause_quanta[k] != 16'd0) begin
        pause_cycle[k] <= pause_cycle[k] - 2'd1;
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_frame <= 1'b0;
      ev_pfc   <= 1'b0;
    end else begin
      ev_frame <= mac_valid && mac_ready && mac_sop && !mac_pfc;
      ev_pfc   <= mac_valid && mac_ready && mac_sop && mac_pfc;
    end
  end

endmodule
