// Egress buffer of one port. We take this port's segments from the split's broadcast, pair them
// into words, and store each channel's frames in its own circular region of one 256x256 memory,
// with a 2-bit tag per word. A queue is read only once it holds a whole frame, so an aborted
// frame is dropped whole by moving its tail back, and a frame read out keeps its room until it
// has started at the MAC, so a port reset can send it again from its start. Writes win the
// memory while port transmit holds enough words, otherwise the read goes first and new words
// wait in the write staging.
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
  input  logic                  scan_en,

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

  // Segment decode, ahead of the entry register. We follow which channels have a frame open and
  // which holds the pending half, and register per segment whether it completes a word.
  logic [7:0] decode_open;
  logic       decode_pend;
  logic [2:0] decode_pend_prio;
  logic       decode_pend_sop;

  logic [7:0] next_decode_open;
  logic       next_decode_pend;
  logic [2:0] next_decode_pend_prio;
  logic       next_decode_pend_sop;
  logic [1:0] seg_word;
  logic [1:0] seg_word_sop;
  logic [1:0] seg_paired;
  logic [1:0] seg_load;
  logic [7:0] seg_victims;
  logic [7:0] seg_opened;
  logic [1:0] seg_disabled;

  always_comb begin
    logic [2:0] channel;
    logic       mine;

    next_decode_open      = decode_open;
    next_decode_pend      = decode_pend;
    next_decode_pend_prio = decode_pend_prio;
    next_decode_pend_sop  = decode_pend_sop;
    seg_word              = '0;
    seg_word_sop          = '0;
    seg_paired            = '0;
    seg_load              = '0;
    seg_victims           = '0;
    seg_opened            = '0;
    seg_disabled          = '0;

    for (int s = 0; s < 2; s++) begin
      channel = seg_prio[3*s +: 3];
      mine    = seg_valid[s] && seg_port[2*s +: 2] == 2'(PORT);
      if (mine) begin
        // a half word of another channel, or a sop inside an open frame, ends that frame
        if (next_decode_pend && next_decode_pend_prio != channel) begin
          seg_victims[next_decode_pend_prio]      = 1'b1;
          next_decode_open[next_decode_pend_prio] = 1'b0;
          next_decode_pend                        = 1'b0;
        end
        if (seg_sop[s] && next_decode_open[channel]) begin
          seg_victims[channel] = 1'b1;
          next_decode_pend     = 1'b0;
          if (s == 1 && seg_prio[2:0] == channel) begin
            seg_word[0] = 1'b0;
          end
        end
        if (seg_sop[s]) begin
          next_decode_open[channel] = chan_enable[channel];
          seg_opened[channel]       = chan_enable[channel];
          seg_disabled[s]           = !chan_enable[channel];
        end

        if (next_decode_open[channel]) begin
          if (next_decode_pend) begin
            seg_word[s]      = 1'b1;
            seg_word_sop[s]  = next_decode_pend_sop;
            seg_paired[s]    = 1'b1;
            next_decode_pend = 1'b0;
          end else if (seg_eop[s]) begin
            seg_word[s]     = 1'b1;
            seg_word_sop[s] = seg_sop[s];
          end else begin
            seg_load[s]           = 1'b1;
            next_decode_pend      = 1'b1;
            next_decode_pend_prio = channel;
            next_decode_pend_sop  = seg_sop[s];
          end
          if (seg_eop[s]) begin
            next_decode_open[channel] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_open      <= '0;
      decode_pend      <= 1'b0;
      decode_pend_prio <= '0;
      decode_pend_sop  <= 1'b0;
    end else begin
      decode_open      <= next_decode_open;
      decode_pend      <= next_decode_pend;
      decode_pend_prio <= next_decode_pend_prio;
      decode_pend_sop  <= next_decode_pend_sop;
    end
  end

  // Entry register
  logic [1:0]   entry_word;
  logic [1:0]   entry_sop;
  logic [1:0]   entry_eop;
  logic [1:0]   entry_err;
  logic [7:0]   entry_mty;
  logic [1:0]   entry_paired;
  logic [1:0]   entry_load;
  logic [5:0]   entry_prio;
  logic [7:0]   entry_victims;
  logic [7:0]   entry_opened;
  logic [1:0]   entry_disabled;
  logic [255:0] entry_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_word     <= '0;
      entry_load     <= '0;
      entry_victims  <= '0;
      entry_opened   <= '0;
      entry_disabled <= '0;
      entry_sop      <= '0;
      entry_eop      <= '0;
      entry_paired   <= '0;
      entry_prio     <= '0;
    end else begin
      entry_word     <= seg_word;
      entry_load     <= seg_load;
      entry_victims  <= seg_victims;
      entry_opened   <= seg_opened;
      entry_disabled <= seg_disabled;
      entry_sop      <= seg_word_sop;
      entry_eop      <= seg_eop;
      entry_paired   <= seg_paired;
      entry_prio     <= seg_prio;
    end
  end

  always_ff @(posedge clk) begin
    entry_err  <= seg_err;
    entry_mty  <= seg_mty;
    entry_data <= seg_data;
  end

  // Words of this cycle: the one of segment 0 pairs with the pending half, the one of segment 1
  // with segment 0 or the pending half. A partial end word keeps {error, empty} in byte 31.
  logic [127:0] pend_data;
  logic [1:0][255:0] word_data;
  logic [1:0][1:0]   word_tag;
  logic [1:0][2:0]   word_prio;

  always_comb begin
    logic [4:0] empty;

    word_data[0] = {entry_data[127:0], entry_paired[0] ? pend_data : entry_data[127:0]};
    word_data[1] = {entry_data[255:128], !entry_paired[1] ? entry_data[255:128]
                                       : entry_load[0] ? entry_data[127:0] : pend_data};
    for (int s = 0; s < 2; s++) begin
      word_prio[s] = entry_prio[3*s +: 3];
      empty = {!entry_paired[s], entry_mty[4*s +: 4]};
      if (!entry_eop[s]) begin
        word_tag[s] = TAG_BODY;
      end else if (empty != 5'd0) begin
        word_tag[s] = TAG_END_PARTIAL;
        word_data[s][255:248] = {entry_err[s], 2'b00, empty};
      end else if (entry_err[s]) begin
        word_tag[s] = TAG_END_ERROR;
      end else begin
        word_tag[s] = TAG_END;
      end
    end
  end

  logic pend_clk;

  clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (entry_load != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_data <= entry_load[1] ? entry_data[255:128] : entry_data[127:0];
  end

  // Queue state. Kept counts the words up to the start of the open frame, which is the fill an
  // aborted frame leaves behind.
  logic [7:0][7:0] tail;
  logic [7:0][7:0] start;
  logic [7:0][7:0] head;
  logic [7:0][8:0] fill;
  logic [7:0][8:0] kept;
  logic [7:0][8:0] frames;
  logic [7:0]      dropping;
  logic [7:0][7:0] region_last;

  for (genvar q = 0; q < 8; q++) begin : g_last
    assign region_last[q] = 8'(region_base[q] + region_size[q] - 9'd1);
  end

  function automatic logic [7:0] advance(logic [7:0] pointer, logic [7:0] last, logic [7:0] base);
    return pointer == last ? base : pointer + 8'd1;
  endfunction

  // Write staging, a circular buffer of STAGE_DEPTH entries
  entry_t     stage [STAGE_DEPTH];
  logic [1:0] stage_count;
  logic [1:0] stage_head;

  // Reader state
  logic         in_frame;
  logic         flushing;
  logic [2:0]   read_queue;
  logic [2:0]   pick_queue;
  logic         pick_valid;
  logic         return_valid;
  logic         return_flush;
  logic         return_sop;
  logic [1:0]   return_tag;
  logic [7:0]   read_address;
  logic [7:0]   read_next;
  logic         offer_taken;
  logic [255:0] memory_data;

  // Memory arbitration. Inside a frame a read waits for the writes while port transmit holds two
  // words besides the one it sends, since a refill takes two port cycles. A frame starts only in
  // a cycle without a write waiting (or after 8 port cycles of waiting), and only when every
  // frame handed over has started at the MAC, so a pause lets at most one more frame out.
  logic       phase_read;
  logic       read_now;
  logic [2:0] queue_read;
  logic       write_waiting;
  logic [2:0] downstream;
  logic       unstarted;
  logic [2:0] start_wait;

  assign phase_read    = core_phase == 2'd3;
  assign write_waiting = stage_count != 2'd0 || entry_word != 2'b00;
  assign downstream    = 3'(prefetch_level) + 3'(out_valid);

  always_comb begin
    read_now   = 1'b0;
    queue_read = read_queue;
    if (phase_read) begin
      if (flushing) begin
        read_now = 1'b1;
      end else if (!reader_reset && (!out_valid || out_ready)) begin
        if (in_frame) begin
          read_now = !write_waiting || downstream < 3'd2;
        end else if (pick_valid && !pending) begin
          read_now   = !write_waiting || start_wait == 3'd7;
          queue_read = pick_queue;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !pick_valid || in_frame) begin
      start_wait <= '0;
    end else if (phase_read && !read_now && start_wait != 3'd7) begin
      start_wait <= start_wait + 3'd1;
    end
  end

  // Frame starts held by port transmit, followed from its prefetch level: the words it took at a
  // port edge are the level before, plus the word handed over, less the level after
  logic [1:0] level_seen;
  logic [1:0] held_sop;

  always_ff @(posedge clk) begin
    if (reset || reader_reset) begin
      level_seen <= '0;
      held_sop   <= '0;
    end else if (core_phase == 2'd0) begin
      logic [2:0] flags;
      logic [1:0] taken;

      flags = {1'b0, held_sop};
      if (offer_taken) begin
        flags[level_seen] = out_sop;
      end
      taken      = level_seen + 2'(offer_taken) - prefetch_level;
      flags      = flags >> taken;
      held_sop   <= flags[1:0];
      level_seen <= prefetch_level;
    end
  end

  assign unstarted = held_sop != 2'b00 || (out_valid && out_sop);

  // Frame handed over but not started at the MAC. Its words keep their room in the region until
  // it starts, so that a port reset can rewind the head to its first word and send it again. A
  // start is only seen in phase 1 (after the phase 0 return and prefetch update), so it never
  // meets a read.
  logic       pending;
  logic [1:0] held;
  logic [7:0] frame_start;
  logic       started;
  logic       release_held;
  logic       rewind;
  logic [1:0] released;

  assign started      = !unstarted && !return_valid;
  assign release_held = pending && started;
  assign rewind       = pending && !started && reader_reset;
  assign released     = release_held ? held : {1'b0, read_now && in_frame && !pending};

  always_ff @(posedge clk) begin
    if (reset || release_held || rewind) begin
      pending <= 1'b0;
      held    <= '0;
    end else if (read_now && (pending || !in_frame)) begin
      pending <= 1'b1;
      held    <= held + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start <= '0;
    end else if (read_now && !in_frame) begin
      frame_start <= read_address;
    end
  end

  // Acceptance of the words: a dropping channel takes words again from its next sop, and a word
  // needs room in its region and in the staging
  logic [2:0] capacity;
  logic       same;
  logic [1:0] valid;
  logic [1:0] accept;
  logic [1:0] fail;
  logic       room0;
  logic       room1;
  logic [7:0] room_one;
  logic [7:0] room_two;

  assign capacity = 3'(STAGE_DEPTH) - 3'(stage_count) + {2'b00, !read_now};
  assign same     = entry_word[0] && word_prio[1] == word_prio[0];

  always_comb begin
    valid[0] = entry_word[0] && (!dropping[word_prio[0]] || entry_sop[0]);
    room0    = room_one[word_prio[0]];
    accept[0] = valid[0] && room0 && capacity != 3'd0;
    fail[0]   = valid[0] && !accept[0];

    if (same) begin
      valid[1] = entry_word[1] && !fail[0] && (!dropping[word_prio[1]] || entry_sop[0] || entry_sop[1]);
      room1    = accept[0] ? room_two[word_prio[0]] : room0;
    end else begin
      valid[1] = entry_word[1] && (!dropping[word_prio[1]] || entry_sop[1]);
      room1    = room_one[word_prio[1]];
    end
    accept[1] = valid[1] && room1 && capacity > 3'(accept[0]);
    fail[1]   = entry_word[1] && !accept[1] && (valid[1] || (same && fail[0]));
  end

  // Addresses of the words, and the address after each
  logic [1:0][7:0] address;
  logic [1:0][7:0] address_next;
  logic [7:0]      base1;

  assign base1 = entry_victims[word_prio[1]] ? start[word_prio[1]] : tail[word_prio[1]];

  always_comb begin
    address[0] = entry_victims[word_prio[0]] ? start[word_prio[0]] : tail[word_prio[0]];
    address_next[0] = advance(address[0], region_last[word_prio[0]], region_base[word_prio[0]]);
    address[1] = same && accept[0] ? address_next[0] : base1;
    address_next[1] = advance(address[1], region_last[word_prio[1]], region_base[word_prio[1]]);
  end

  // Queue updates: victims first, then the words in segment order. Fill and kept are followed
  // as one of the two old counts plus a small offset, so each needs a single adder.
  logic [7:0][7:0] next_tail;
  logic [7:0][7:0] next_start;
  logic [7:0]      fill_from_kept;
  logic [7:0][1:0] fill_offset;
  logic [7:0]      kept_from_fill;
  logic [7:0][1:0] kept_offset;
  logic [7:0]      next_dropping;
  logic [7:0]      touched;
  logic [3:0]      drop_count;

  always_comb begin
    drop_count = 4'(entry_disabled[0]) + 4'(entry_disabled[1]) + 4'(fail[0])
               + 4'(fail[1] && !(same && fail[0] && !entry_sop[1]));
    for (int q = 0; q < 8; q++) begin
      logic victim;

      // a channel that was dropping starts afresh with its next sop
      victim     = entry_victims[q] && (!dropping[q] || entry_opened[q]);
      drop_count = drop_count + 4'(victim);
      next_tail[q]      = entry_victims[q] ? start[q] : tail[q];
      next_start[q]     = start[q];
      fill_from_kept[q] = victim;
      fill_offset[q]    = '0;
      kept_from_fill[q] = 1'b0;
      kept_offset[q]    = '0;
      next_dropping[q]  = dropping[q] && !entry_opened[q];
      touched[q]        = 1'b0;

      for (int s = 0; s < 2; s++) begin
        if (entry_word[s] && word_prio[s] == 3'(q)) begin
          touched[q] = 1'b1;
          if (entry_sop[s] && !(s == 1 && same && fail[0])) begin
            next_start[q] = address[s];
          end
          if (accept[s]) begin
            next_tail[q]   = address_next[s];
            fill_offset[q] = fill_offset[q] + 2'd1;
            if (entry_eop[s]) begin
              kept_from_fill[q] = !fill_from_kept[q];
              kept_offset[q]    = fill_offset[q];
            end
            next_dropping[q] = 1'b0;
          end else if (fail[s]) begin
            next_tail[q]      = next_start[q];
            fill_from_kept[q] = kept_from_fill[q] ? 1'b0 : 1'b1;
            fill_offset[q]    = kept_offset[q];
            next_dropping[q]  = 1'b1;
          end
        end
      end
    end
  end

  // Memory access: the staging head, else the first accepted word directly
  entry_t     new_word [2];
  entry_t     first_word;
  logic       write_now;
  logic       write_direct;
  entry_t     write_entry;
  logic [1:0] word_count;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      new_word[s].data    = word_data[s];
      new_word[s].address = address[s];
      new_word[s].tag     = word_tag[s];
      new_word[s].prio    = word_prio[s];
    end
    first_word = accept[0] ? new_word[0] : new_word[1];
    word_count = 2'(accept[0]) + 2'(accept[1]);
  end

  assign write_direct = !read_now && stage_count == 2'd0 && word_count != 2'd0;
  assign write_now    = !read_now && (stage_count != 2'd0 || word_count != 2'd0);
  always_comb begin
    write_entry = first_word;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (stage_count != 2'd0 && stage_head == 2'(e)) begin
        write_entry = stage[e];
      end
    end
  end

  sram_256x256 u_memory (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (read_now ? read_address : write_entry.address),
    .write_data (write_entry.data),
    .read_data  (memory_data)
  );

  // Staging update: the first word pushed goes to the entry after the newest, a second one
  // after it. Each entry has its own clock gate, so an entry only chooses between two words.
  function automatic logic [1:0] wrap(logic [2:0] index);
    return index >= 3'(STAGE_DEPTH) ? 2'(index - 3'(STAGE_DEPTH)) : 2'(index);
  endfunction

  logic       popped;
  logic [1:0] pushed;
  logic [1:0] stage_tail;
  logic [1:0] stage_next;

  assign popped     = !read_now && stage_count != 2'd0;
  assign pushed     = word_count - 2'(write_direct);
  assign stage_tail = wrap(3'(stage_head) + 3'(stage_count));
  assign stage_next = wrap(3'(stage_tail) + 3'd1);

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_stage
    logic   load;
    logic   first;
    logic   stage_clk;
    entry_t value;

    assign first = 2'(e) == stage_tail && !write_direct && accept[0];
    assign load  = (pushed != 2'd0 && 2'(e) == stage_tail) || (pushed == 2'd2 && 2'(e) == stage_next);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      value <= first ? new_word[0] : new_word[1];
    end

    assign stage[e] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
      stage_head  <= '0;
    end else begin
      stage_count <= stage_count - 2'(popped) + pushed;
      if (popped) begin
        stage_head <= wrap(3'(stage_head) + 3'd1);
      end
    end
  end

  // Word tags, written a cycle after the memory; the frame becomes readable with its end tag
  logic [255:0][1:0] tags;
  logic              tag_write;
  logic [7:0]        tag_address;
  logic [1:0]        tag_value;
  logic [2:0]        tag_prio;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write   <= 1'b0;
      tag_address <= '0;
      tag_value   <= TAG_BODY;
      tag_prio    <= '0;
    end else begin
      tag_write   <= write_now;
      tag_address <= write_entry.address;
      tag_value   <= write_entry.tag;
      tag_prio    <= write_entry.prio;
    end
  end

  // One clock gate per word: the tag flops then need neither a hold path nor a write multiplexer
  for (genvar w = 0; w < 256; w++) begin : g_tag
    logic tag_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write && tag_address == 8'(w)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [1:0] tag;

    always_ff @(posedge tag_clk) begin
      tag <= tag_value;
    end

    assign tags[w] = tag;
  end

  // Queue pointers and counts; an empty idle queue follows its region base. A frame counts as
  // sent once its end is read and it has started at the MAC.
  logic return_end;
  logic frame_done;

  assign return_end = return_tag != TAG_BODY;
  assign frame_done = (return_valid && return_end && !pending) || (release_held && !in_frame);

  assign read_address = head[queue_read];
  assign read_next    = advance(read_address, region_last[queue_read], region_base[queue_read]);

  // Room for one and for two more words, registered from the next fill so that the acceptance
  // does not wait for a fill multiplexer and comparator
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      logic       read;
      logic [1:0] free;
      logic [8:0] next_fill;

      read      = read_now && queue_read == 3'(q);
      free      = read_queue == 3'(q) ? released : 2'd0;
      next_fill = reset ? 9'd0 : (fill_from_kept[q] ? kept[q] : fill[q]) + 9'(fill_offset[q]) - 9'(free);
      room_one[q] <= next_fill < region_size[q];
      room_two[q] <= next_fill < region_size[q] - 9'd1;
      fill[q]     <= next_fill;
      if (reset) begin
        kept[q]     <= '0;
        frames[q]   <= '0;
        dropping[q] <= 1'b0;
      end else begin
        kept[q]     <= (kept_from_fill[q] ? fill[q] : kept[q]) + 9'(kept_offset[q]) - 9'(free);
        frames[q]   <= frames[q]
                     + 9'(tag_write && tag_prio == 3'(q) && tag_value != TAG_BODY)
                     - 9'(frame_done && read_queue == 3'(q));
        dropping[q] <= next_dropping[q];
      end
      if (reset || (fill[q] == 9'd0 && !touched[q])) begin
        tail[q]  <= region_base[q];
        start[q] <= region_base[q];
        head[q]  <= region_base[q];
      end else begin
        tail[q]  <= next_tail[q];
        start[q] <= next_start[q];
        if (rewind && read_queue == 3'(q)) begin
          head[q] <= frame_start;
        end else if (read) begin
          head[q] <= read_next;
        end
      end
    end
  end

  // Frame reader. A port reset drops the rest of a frame that has started at the MAC, and
  // rewinds one that has not.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame     <= 1'b0;
      flushing     <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_now;
      if (read_now) begin
        in_frame <= 1'b1;
      end
      if ((return_valid && return_end) || rewind) begin
        in_frame <= 1'b0;
        flushing <= 1'b0;
      end else if (reader_reset && in_frame) begin
        flushing <= 1'b1;
      end
    end
  end

  // The tag is looked up together with the memory read. Every tag of a readable frame was
  // written at least two cycles before the frame's first read, so it cannot change meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_queue   <= '0;
      return_tag   <= TAG_BODY;
      return_sop   <= 1'b0;
      return_flush <= 1'b0;
    end else if (read_now) begin
      read_queue   <= queue_read;
      return_tag   <= tags[read_address];
      return_sop   <= !in_frame;
      return_flush <= flushing || reader_reset;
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
    rotated = {readable, readable} >> (read_queue + 3'd1);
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
      pick_queue <= '0;
    end else begin
      pick_valid <= found;
      pick_queue <= read_queue + 3'd1 + offset;
    end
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

  logic offer_clk;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (return_valid && !return_flush),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    out_data  <= memory_data;
    out_sop   <= return_sop;
    out_eop   <= return_end;
    out_empty <= return_tag == TAG_END_PARTIAL ? memory_data[252:248] : 5'd0;
    out_error <= return_tag == TAG_END_ERROR || (return_tag == TAG_END_PARTIAL && memory_data[255]);
  end

  // Region fill against the calendar levels. A region without a whole frame cannot drain, so its
  // XOFF is released there, or the partner would never send the rest of an unfinished frame.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset || frames[q] == 9'd0) begin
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
