// Read select, segment packer and Interlaken transmit register of the merge
//
// The word of the one port with read_valid is selected from the memory outputs and split
// into two 16-byte segments, or one for a short end word, straight into the transmit
// register at the pins. A half word is held whenever the previous word ended in segment 0,
// so the next burst starts in segment 1 of the same cycle. The transmit register loads only
// while tx_ready is 1, a two-word queue takes the words still in the read pipeline when it
// stops, and `stall` makes the scheduler hold the ingress reads until the queue is empty.
module merge_packer
  import ilkn_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        read_valid,
  input  logic [3:0][255:0] read_data,
  input  logic [3:0][1:0]   read_tag,
  input  logic [3:0]        read_sop,
  input  logic [3:0][2:0]   port_prio,
  output logic              stall,
  output logic [255:0]      tx_data,
  output logic [1:0]        tx_valid,
  output logic [1:0]        tx_sop,
  output logic [1:0]        tx_eop,
  output logic [7:0]        tx_mty,
  output logic [1:0]        tx_err,
  output logic [9:0]        tx_chan,
  input  logic              tx_ready
);

  typedef struct packed {
    logic [4:0]   chan;
    logic         err;
    logic [3:0]   mty;
    logic         eop;
    logic         sop;
    logic [127:0] data;
  } segment_t;

  typedef struct packed {
    logic [1:0] valid;
    segment_t   high;
    segment_t   low;
  } beat_t;

  typedef struct packed {
    logic [4:0]   chan;
    logic         sop;
    logic [1:0]   tag;
    logic [255:0] data;
  } word_t;

  // Read select, one-hot by read_valid
  logic  arrive;
  word_t select;

  always_comb begin
    select = '0;
    for (int port = 0; port < PORTS; port++) begin
      select.data = select.data | ({256{read_valid[port]}} & read_data[port]);
      select.tag = select.tag | ({2{read_valid[port]}} & read_tag[port]);
      select.sop = select.sop | (read_valid[port] & read_sop[port]);
      select.chan = select.chan | ({5{read_valid[port]}} & {2'(port), port_prio[port]});
    end
  end

  assign arrive = read_valid != '0;

  // Words that the transmit register could not take yet wait in a two-entry queue. The
  // packer works on the oldest of them, else straight on the selected memory output.
  word_t [1:0] slot;
  logic  [1:0] slot_valid;
  word_t       head;
  logic        head_valid;
  logic        take;
  logic  [1:0] fill_next;

  assign head = slot_valid[0] ? slot[0] : select;
  assign head_valid = slot_valid[0] || arrive;

  // Segments of the head word
  logic     partial;
  logic     single;
  logic     bad;
  segment_t low;
  segment_t high;

  // A partial end word keeps {error, 2'b00, empty} in its byte 31
  assign partial = head.tag == TAG_END_PARTIAL;
  assign single = partial && head.data[252];
  assign bad = head.data[255];

  assign low.chan = head.chan;
  assign low.err = single && bad;
  assign low.mty = single ? head.data[251:248] : 4'd0;
  assign low.eop = single;
  assign low.sop = head.sop;
  assign low.data = head.data[127:0];

  assign high.chan = head.chan;
  assign high.err = head.tag == TAG_END_ERROR || (partial && bad);
  assign high.mty = partial ? head.data[251:248] : 4'd0;
  assign high.eop = head.tag != TAG_BODY;
  assign high.sop = 1'b0;
  assign high.data = head.data[255:128];

  // Packer with one held half word
  logic       held_valid;
  segment_t   held;
  logic       flush;
  beat_t      beat;
  logic [1:0] beat_valid;

  // A lone half word goes out when no word follows it
  assign flush = !head_valid && held_valid;

  always_comb begin
    if (head_valid) begin
      beat_valid = (held_valid || !single) ? 2'b11 : 2'b00;
    end else begin
      beat_valid = flush ? 2'b01 : 2'b00;
    end
  end

  always_comb begin
    beat.valid = beat_valid;
    beat.low = held_valid ? held : low;
    beat.high = held_valid ? low : high;
    beat.low.sop = beat.low.sop && beat_valid[0];
    beat.low.eop = beat.low.eop && beat_valid[0];
    beat.low.err = beat.low.err && beat_valid[0];
    beat.low.mty = beat_valid[0] ? beat.low.mty : 4'd0;
    beat.high.sop = beat.high.sop && beat_valid[1];
    beat.high.eop = beat.high.eop && beat_valid[1];
    beat.high.err = beat.high.err && beat_valid[1];
    beat.high.mty = beat_valid[1] ? beat.high.mty : 4'd0;
  end

  // The head word is done when the transmit register takes its beat, or at once when it
  // only fills the held half. The queue entries and the held half load by the queued word
  // alone, so their enables do not wait for the memory output.
  logic slot_single;
  logic slot_take;
  logic held_load;

  assign take = head_valid && (tx_ready || beat_valid == 2'b00);
  assign slot_single = slot[0].tag == TAG_END_PARTIAL && slot[0].data[252];
  assign slot_take = slot_valid[0] && (tx_ready || (!held_valid && slot_single));
  assign held_load = tx_ready || !held_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= held_valid ? !single : single;
    end else if (flush && tx_ready) begin
      held_valid <= 1'b0;
    end
  end

  // Without a held half the register may load a half that is not taken yet
  always_ff @(posedge clk) begin
    if (held_load) begin
      held <= held_valid ? high : low;
    end
  end

  // A word that arrives and is not taken joins the queue behind the others
  always_comb begin
    case ({slot_valid, take, arrive})
      4'b00_0_1, 4'b01_0_0, 4'b01_1_1, 4'b11_1_0: fill_next = 2'b01;
      4'b01_0_1, 4'b11_1_1, 4'b11_0_0:             fill_next = 2'b11;
      default:                                     fill_next = 2'b00;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take || !slot_valid[0]) begin
      slot[0] <= slot_valid[1] ? slot[1] : select;
    end
    if (slot_take || !slot_valid[1]) begin
      slot[1] <= select;
    end
  end

  // Reads stop one cycle after the transmit register stops and stay stopped while a word
  // waits. Two more words are then in the read pipeline at most (memory output and the
  // read in flight), and the two entries take them.
  assign stall = !tx_ready || slot_valid[0];

  // Transmit register at the pins, control with reset and data without
  beat_t        out_next;
  logic [1:0]   out_valid;
  logic [11:0]  out_low;
  logic [11:0]  out_high;
  logic [255:0] out_data;

  assign out_next = beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      out_low <= '0;
      out_high <= '0;
    end else if (tx_ready) begin
      out_valid <= out_next.valid;
      out_low <= out_next.low[139:128];
      out_high <= out_next.high[139:128];
    end
  end

  always_ff @(posedge clk) begin
    if (tx_ready) begin
      out_data <= {out_next.high.data, out_next.low.data};
    end
  end

  assign tx_data = out_data;
  assign tx_valid = out_valid;
  assign tx_sop = {out_high[0], out_low[0]};
  assign tx_eop = {out_high[1], out_low[1]};
  assign tx_mty = {out_high[5:2], out_low[5:2]};
  assign tx_err = {out_high[6], out_low[6]};
  assign tx_chan = {out_high[11:7], out_low[11:7]};

endmodule
