// Egress buffer of one port. We take this port's segments from the split's broadcast, pair them
// into words, and store each channel's frames in its own circular region of one 256x256 memory,
// with a 2-bit tag per word. A queue is read only once it holds a whole frame, so an aborted
// frame is dropped whole by moving its tail back. Writes win the memory while port transmit holds
// enough words, otherwise the read goes first and new words wait in the write staging.
module egress_buffer
  import ilkn_pkg::*;
#(
  parameter int PORT = 0,
  parameter int STAGE_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reader_reset,
  input  logic [1:0]            core_phase,

  // Broadcast from the split
  input  logic [1:0]            seg_valid,
  input  logic [255:0]          seg_data,
  input  logic [1:0]            seg_sop,
  input  logic [1:0]            seg_eop,
  input  logic [7:0]            seg_mty,
  input  logic [1:0]            seg_err,
  input  logic [3:0]            seg_port,
  input  logic [5:0]            seg_prio,

  // Configuration of this port's channels
  input  logic [7:0]            chan_enable,
  input  logic [7:0][7:0]       region_base,
  input  logic [7:0][8:0]       region_size,
  input  logic [7:0][8:0]       xoff_level,
  input  logic [7:0][8:0]       xon_level,
  output logic [7:0]            cal_xoff,

  // Offer to port transmit
  output logic                  out_valid,
  output logic [255:0]          out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [4:0]            out_empty,
  output logic                  out_error,
  input  logic                  out_ready,
  input  logic [7:0]            paused,
  input  logic [1:0]            prefetch_level,

  output logic                  ev_drop
);

  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   address;
    logic [1:0]   tag;
    logic [2:0]   prio;
  } entry_t;

  // Entry register for this port's segments
  logic [1:0]   entry_valid;
  logic [255:0] entry_data;
  logic [1:0]   entry_sop;
  logic [1:0]   entry_eop;
  logic [7:0]   entry_mty;
  logic [1:0]   entry_err;
  logic [5:0]   entry_prio;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= seg_valid[0] && seg_port[1:0] == 2'(PORT);
      entry_valid[1] <= seg_valid[1] && seg_port[3:2] == 2'(PORT);
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= seg_data;
    entry_sop  <= seg_sop;
    entry_eop  <= seg_eop;
    entry_mty  <= seg_mty;
    entry_err  <= seg_err;
    entry_prio <= seg_prio;
  end

  // Queue state
  logic [7:0][7:0] tail;
  logic [7:0][7:0] start;
  logic [7:0][7:0] head;
  logic [7:0][8:0] fill;
  logic [7:0][8:0] length;
  logic [7:0][8:0] frames;
  logic [7:0]      open;
  logic [7:0][7:0] region_last;

  for (genvar q = 0; q < 8; q++) begin : g_last
    assign region_last[q] = 8'(region_base[q] + region_size[q] - 9'd1);
  end

  // Pending half word
  logic         pend_valid;
  logic [2:0]   pend_prio;
  logic         pend_sop;
  logic [127:0] pend_data;

  // Write staging
  entry_t     stage [STAGE_DEPTH];
  logic [1:0] stage_count;

  // Reader state
  logic         in_frame;
  logic         flushing;
  logic [2:0]   read_queue;
  logic [2:0]   last_queue;
  logic [2:0]   pick_queue;
  logic         pick_valid;
  logic         return_valid;
  logic         return_flush;
  logic         return_sop;
  logic [2:0]   return_queue;
  logic [7:0]   return_address;
  logic         offer_taken;
  logic [255:0] memory_data;

  // Memory arbitration: a read is deferred while a write waits and port transmit holds at least
  // two words besides the one it is sending, because the refill takes two port cycles
  logic       phase_read;
  logic       read_request;
  logic       read_now;
  logic [2:0] queue_read;
  logic       write_waiting;
  logic [2:0] downstream;

  assign phase_read    = core_phase == 2'd3;
  assign write_waiting = stage_count != 2'd0 || entry_valid != 2'b00;
  assign downstream    = 3'(prefetch_level) + 3'(out_valid);

  always_comb begin
    read_request = 1'b0;
    queue_read   = read_queue;
    if (phase_read) begin
      if (flushing) begin
        read_request = 1'b1;
      end else if (!reader_reset && (!out_valid || out_ready)) begin
        if (in_frame) begin
          read_request = 1'b1;
        end else if (pick_valid) begin
          read_request = 1'b1;
          queue_read   = pick_queue;
        end
      end
    end
  end

  assign read_now = read_request && (!write_waiting || downstream < 3'd2);

  // Word assembly and address allocation, segment 0 first
  logic [2:0]      capacity;
  logic [1:0]      word_count;
  entry_t          word [2];
  logic [7:0][7:0] next_tail;
  logic [7:0][7:0] next_start;
  logic [7:0][8:0] next_fill;
  logic [7:0][8:0] next_length;
  logic [7:0]      next_open;
  logic            next_pend_valid;
  logic [2:0]      next_pend_prio;
  logic            next_pend_sop;
  logic            pend_load;
  logic            pend_select;
  logic [2:0]      drop_count;

  assign capacity = 3'(STAGE_DEPTH) - 3'(stage_count) + {2'b00, !read_now};

  always_comb begin
    logic [2:0]   channel;
    logic [7:0]   victims;
    logic         make_word;
    logic         eop;
    logic [4:0]   empty;
    logic [255:0] data;
    logic [127:0] half;

    next_tail       = tail;
    next_start      = start;
    next_fill       = fill;
    next_length     = length;
    next_open       = open;
    next_pend_valid = pend_valid;
    next_pend_prio  = pend_prio;
    next_pend_sop   = pend_sop;
    pend_load       = 1'b0;
    pend_select     = 1'b0;
    half            = pend_data;
    word_count      = 2'd0;
    drop_count      = 3'd0;
    word[0]         = '0;
    word[1]         = '0;

    for (int s = 0; s < 2; s++) begin
      channel   = entry_prio[3*s +: 3];
      victims   = '0;
      make_word = 1'b0;
      eop       = entry_eop[s];
      empty     = '0;
      data      = '0;

      if (entry_valid[s]) begin
        // half word of another channel, or a sop inside an open frame
        if (next_pend_valid && next_pend_prio != channel) begin
          victims[next_pend_prio] = 1'b1;
          next_pend_valid = 1'b0;
        end
        if (entry_sop[s] && next_open[channel]) begin
          victims[channel] = 1'b1;
          next_pend_valid = 1'b0;
        end
        for (int q = 0; q < 8; q++) begin
          if (victims[q]) begin
            next_tail[q]   = next_start[q];
            next_fill[q]   = next_fill[q] - next_length[q];
            next_length[q] = '0;
            next_open[q]   = 1'b0;
            drop_count     = drop_count + 3'd1;
          end
        end

        if (entry_sop[s]) begin
          if (chan_enable[channel]) begin
            next_open[channel]   = 1'b1;
            next_start[channel]  = next_tail[channel];
            next_length[channel] = '0;
          end else begin
            drop_count = drop_count + 3'd1;
          end
        end

        if (next_open[channel]) begin
          if (next_pend_valid) begin
            make_word       = 1'b1;
            data            = {entry_data[128*s +: 128], half};
            empty           = eop ? {1'b0, entry_mty[4*s +: 4]} : 5'd0;
            next_pend_valid = 1'b0;
          end else if (eop) begin
            make_word = 1'b1;
            data      = {entry_data[128*s +: 128], entry_data[128*s +: 128]};
            empty     = {1'b1, entry_mty[4*s +: 4]};
          end else begin
            next_pend_valid = 1'b1;
            next_pend_prio  = channel;
            next_pend_sop   = entry_sop[s];
            pend_load       = 1'b1;
            pend_select     = 1'(s);
            half            = entry_data[128*s +: 128];
          end
        end

        if (make_word) begin
          if (next_fill[channel] < region_size[channel] && 3'(word_count) < capacity) begin
            word[word_count[0]].prio   = channel;
            word[word_count[0]].address = next_tail[channel];
            if (!eop) begin
              word[word_count[0]].tag = TAG_BODY;
            end else if (empty != 5'd0) begin
              word[word_count[0]].tag = TAG_END_PARTIAL;
              data[255:248]        = {entry_err[s], 2'b00, empty};
            end else if (entry_err[s]) begin
              word[word_count[0]].tag = TAG_END_ERROR;
            end else begin
              word[word_count[0]].tag = TAG_END;
            end
            word[word_count[0]].data = data;
            word_count            = word_count + 2'd1;

            if (next_tail[channel] == region_last[channel]) begin
              next_tail[channel] = region_base[channel];
            end else begin
              next_tail[channel] = next_tail[channel] + 8'd1;
            end
            next_fill[channel]   = next_fill[channel] + 9'd1;
            next_length[channel] = next_length[channel] + 9'd1;
            if (eop) begin
              next_open[channel] = 1'b0;
            end
          end else begin
            // region full or staging overflow: drop the whole frame
            next_tail[channel]   = next_start[channel];
            next_fill[channel]   = next_fill[channel] - next_length[channel];
            next_length[channel] = '0;
            next_open[channel]   = 1'b0;
            drop_count           = drop_count + 3'd1;
          end
        end
      end
    end
  end

  // Memory access: the staging head, else the first new word directly
  logic         write_now;
  logic         write_direct;
  entry_t       write_entry;
  logic         memory_enable;
  logic [7:0]   memory_address;

  assign write_direct  = !read_now && stage_count == 2'd0 && word_count != 2'd0;
  assign write_now     = !read_now && (stage_count != 2'd0 || word_count != 2'd0);
  assign write_entry   = stage_count != 2'd0 ? stage[0] : word[0];
  assign memory_enable = read_now || write_now;
  assign memory_address = read_now ? head[queue_read] : write_entry.address;

  sram_256x256 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data (write_entry.data),
    .read_data  (memory_data)
  );

  // Staging update
  logic [1:0] kept;
  logic [1:0] pushed;
  entry_t     next_stage [STAGE_DEPTH];

  always_comb begin
    kept   = stage_count - 2'(!read_now && stage_count != 2'd0);
    pushed = word_count - 2'(write_direct);
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (!read_now && stage_count != 2'd0) begin
        next_stage[e] = e + 1 < STAGE_DEPTH ? stage[(e + 1) % STAGE_DEPTH] : stage[e];
      end else begin
        next_stage[e] = stage[e];
      end
      if (2'(e) >= kept && 2'(e) < kept + pushed) begin
        next_stage[e] = write_direct || 2'(e) != kept ? word[1] : word[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage <= next_stage;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
    end else begin
      stage_count <= kept + pushed;
    end
  end

  // Word tags
  logic [255:0][1:0] tags;

  always_ff @(posedge clk) begin
    if (write_now) begin
      tags[write_entry.address] <= write_entry.tag;
    end
  end

  // Pending half word
  always_ff @(posedge clk) begin
    if (reset) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= next_pend_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_prio <= next_pend_prio;
    pend_sop  <= next_pend_sop;
    if (pend_load) begin
      pend_data <= pend_select ? entry_data[255:128] : entry_data[127:0];
    end
  end

  // Queue pointers and counts; an empty idle queue follows its region base
  logic [1:0] return_tag;
  logic       return_end;
  logic [7:0] touched;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      touched[q] = (entry_valid[0] && entry_prio[2:0] == 3'(q))
                || (entry_valid[1] && entry_prio[5:3] == 3'(q));
    end
  end

  assign return_tag = tags[return_address];
  assign return_end = return_tag != TAG_BODY;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        fill[q]   <= '0;
        frames[q] <= '0;
        open[q]   <= 1'b0;
      end else begin
        fill[q]   <= next_fill[q] - 9'(read_now && queue_read == 3'(q));
        frames[q] <= frames[q]
                   + 9'(write_now && write_entry.prio == 3'(q) && write_entry.tag != TAG_BODY)
                   - 9'(return_valid && return_end && return_queue == 3'(q));
        open[q]   <= next_open[q];
      end
      length[q] <= next_length[q];
      if (fill[q] == 9'd0 && !open[q] && !touched[q]) begin
        tail[q]  <= region_base[q];
        start[q] <= region_base[q];
        head[q]  <= region_base[q];
      end else begin
        tail[q]  <= next_tail[q];
        start[q] <= next_start[q];
        if (read_now && queue_read == 3'(q)) begin
          head[q] <= head[q] == region_last[q] ? region_base[q] : head[q] + 8'd1;
        end
      end
    end
  end

  // Frame reader
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame     <= 1'b0;
      flushing     <= 1'b0;
      return_valid <= 1'b0;
      last_queue   <= '0;
    end else begin
      return_valid <= read_now;
      if (read_now) begin
        in_frame <= 1'b1;
        if (!in_frame) begin
          last_queue <= queue_read;
        end
      end
      if (return_valid && return_end) begin
        in_frame <= 1'b0;
        flushing <= 1'b0;
      end else if (reader_reset && in_frame) begin
        flushing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_queue     <= queue_read;
      return_queue   <= queue_read;
      return_address <= head[queue_read];
      return_sop     <= !in_frame;
      return_flush   <= flushing || reader_reset;
    end
  end

  // Round-robin choice among readable queues whose class is not paused
  logic [7:0]  readable;
  logic [15:0] rotated;
  logic [2:0]  offset;
  logic        found;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      readable[q] = frames[q] != 9'd0 && !paused[q];
    end
    rotated = {readable, readable} >> (last_queue + 3'd1);
    offset  = '0;
    found   = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (rotated[k]) begin
        offset = 3'(k);
        found  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= found;
    end
    pick_queue <= last_queue + 3'd1 + offset;
  end

  // Offer register, changed one core cycle after the port edge
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_taken <= 1'b0;
    end else begin
      offer_taken <= phase_read && out_valid && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reader_reset) begin
      out_valid <= 1'b0;
    end else if (return_valid && !return_flush) begin
      out_valid <= 1'b1;
    end else if (offer_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && !return_flush) begin
      out_data  <= memory_data;
      out_sop   <= return_sop;
      out_eop   <= return_end;
      out_empty <= return_tag == TAG_END_PARTIAL ? memory_data[252:248] : 5'd0;
      out_error <= return_tag == TAG_END_ERROR || (return_tag == TAG_END_PARTIAL && memory_data[255]);
    end
  end

  // Region fill against the calendar levels
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        cal_xoff[q] <= 1'b0;
      end else if (fill[q] >= xoff_level[q]) begin
        cal_xoff[q] <= 1'b1;
      end else if (fill[q] < xon_level[q]) begin
        cal_xoff[q] <= 1'b0;
      end
    end
  end

  // Drop pulses, one a cycle
  logic [3:0] drops_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      drops_waiting <= '0;
      ev_drop       <= 1'b0;
    end else begin
      drops_waiting <= drops_waiting + 4'(drop_count) - 4'(drops_waiting != 4'd0);
      ev_drop       <= drops_waiting != 4'd0;
    end
  end

endmodule
