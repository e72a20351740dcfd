// Read select, segment packer and Interlaken transmit register of the merge
//
// The word of the one port with read_valid is registered right after the 4:1 select. The
// packer splits it into two 16-byte segments, or one for a short end word, and keeps a
// half word whenever the previous word ended in segment 0, so the next burst starts in
// segment 1 of the same cycle. The transmit register at the pins loads only while tx_ready
// is 1, and a three-entry skid buffer takes the words that are still in the read pipeline
// when it stops; `stall` makes the scheduler hold the ingress reads until it is empty.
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

  localparam int SKID_DEPTH = 3;

  // Read select, one-hot by read_valid
  logic [255:0] select_data;
  logic [1:0]   select_tag;
  logic         select_sop;
  logic [4:0]   select_chan;

  always_comb begin
    select_data = '0;
    select_tag = '0;
    select_sop = 1'b0;
    select_chan = '0;
    for (int port = 0; port < PORTS; port++) begin
      select_data = select_data | ({256{read_valid[port]}} & read_data[port]);
      select_tag = select_tag | ({2{read_valid[port]}} & read_tag[port]);
      select_sop = select_sop | (read_valid[port] & read_sop[port]);
      select_chan = select_chan | ({5{read_valid[port]}} & {2'(port), port_prio[port]});
    end
  end

  logic         word_valid;
  logic [255:0] word_data;
  logic [1:0]   word_tag;
  logic         word_sop;
  logic [4:0]   word_chan;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= select_data;
    word_tag <= select_tag;
    word_sop <= select_sop;
    word_chan <= select_chan;
  end

  // Segments of the word
  logic     partial;
  logic     single;
  logic     bad;
  segment_t low;
  segment_t high;

  // A partial end word keeps {error, 2'b00, empty} in its byte 31
  assign partial = word_tag == TAG_END_PARTIAL;
  assign single = partial && word_data[252];
  assign bad = word_data[255];

  assign low.chan = word_chan;
  assign low.err = single && bad;
  assign low.mty = single ? word_data[251:248] : 4'd0;
  assign low.eop = single;
  assign low.sop = word_sop;
  assign low.data = word_data[127:0];

  assign high.chan = word_chan;
  assign high.err = word_tag == TAG_END_ERROR || (partial && bad);
  assign high.mty = partial ? word_data[251:248] : 4'd0;
  assign high.eop = word_tag != TAG_BODY;
  assign high.sop = 1'b0;
  assign high.data = word_data[255:128];

  // Packer with one held half word
  logic       held_valid;
  segment_t   held;
  logic [1:0] skid_count;
  logic       flush;
  beat_t      beat;
  logic [1:0] beat_valid;

  // A lone half word goes out only while the skid buffer is empty, which bounds its fill
  assign flush = !word_valid && held_valid && skid_count == '0;

  always_comb begin
    if (word_valid) begin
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

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (word_valid) begin
      held_valid <= held_valid ? !single : single;
    end else if (flush) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      held <= held_valid ? high : low;
    end
  end

  // Skid buffer in front of the transmit register
  beat_t [SKID_DEPTH-1:0] skid;
  logic [1:0]             skid_write;
  logic [1:0]             skid_read;
  logic                   skid_push;
  logic                   skid_pop;

  assign skid_push = beat_valid != '0 && (skid_count != '0 || !tx_ready);
  assign skid_pop = tx_ready && skid_count != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_push && skid_write == 2'(i)) begin
        skid[i] <= beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  assign stall = !tx_ready || skid_count != '0;

  // Transmit register at the pins, control with reset and data without
  beat_t        out_next;
  logic [1:0]   out_valid;
  logic [11:0]  out_low;
  logic [11:0]  out_high;
  logic [255:0] out_data;

  beat_t        skid_head;

  always_comb begin
    case (skid_read)
      2'd0: skid_head = skid[0];
      2'd1: skid_head = skid[1];
      default: skid_head = skid[2];
    endcase
  end

  assign out_next = (skid_count != '0) ? skid_head : beat;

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
