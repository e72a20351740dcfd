// Ingress buffer of one port
//
// Words from port receive are written straight from its output register, or wait in a small
// spare FIFO, into eight circular queues, one per priority, in a 256-word memory of two
// 256x128 macros with a 2-bit tag per word in flops. Per queue we keep head, tail, the count
// of unread words and the tags of the two oldest words, so a burst never waits for a tag
// lookup. A grant starts a burst that reads one word a cycle after a set-up cycle and flags
// its last read on `ending`. A frame that cannot be completed is closed with an error end
// word and the rest of it is discarded up to the next sop.
module ingress_buffer
  import ilkn_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            writer_reset,
  input  logic [1:0]      core_phase,
  input  logic            word_valid,
  input  logic            word_cut,
  input  logic [255:0]    word_data,
  input  logic            word_sop,
  input  logic            word_eop,
  input  logic [4:0]      word_empty,
  input  logic            word_error,
  input  logic [2:0]      word_prio,
  input  logic [7:0]      chan_enable,
  input  logic [7:0]      chan_lossless,
  input  logic [7:0][7:0] region_base,
  input  logic [7:0][8:0] region_size,
  input  logic [7:0][8:0] high_level,
  input  logic [7:0][8:0] low_level,
  output logic [7:0]      queue_eligible,
  output logic [7:0]      queue_first,
  input  logic            grant,
  input  logic [2:0]      grant_prio,
  input  logic            hold,
  output logic            ending,
  output logic            read_valid,
  output logic [255:0]    read_data,
  output logic [1:0]      read_tag,
  output logic            read_sop,
  output logic [7:0]      pfc_request,
  output logic            ev_drop
);

  localparam int ENTRY_BITS = 1 + 3 + 1 + 5 + 1 + 1 + WORD_BITS;

  // Write staging
  localparam int MARK_BITS = ENTRY_BITS - WORD_BITS;

  logic [MARK_BITS-1:0]  arrival_mark;
  logic                  arrival_pending;
  logic                  arrival_taken;
  logic                  arrival_left;
  logic                  spare_pop;
  logic                  spare_valid;
  logic                  spare_full;
  logic [ENTRY_BITS-1:0] spare_entry;
  logic                  stage_pop;
  logic                  stage_valid;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic                  stage_cut;
  logic [2:0]            stage_prio;
  logic                  stage_error;
  logic [4:0]            stage_empty;
  logic                  stage_eop;
  logic                  stage_sop;
  logic [255:0]          stage_data;

  // Port receive holds a word for a whole port cycle. Its control bits are registered at
  // the end of phase 0 and the word is written straight from word_data in phases 1 to 3,
  // or moves into the spare FIFO at the end of phase 3.
  always_ff @(posedge clk) begin
    arrival_mark <= {word_cut, word_prio, word_error, word_empty, word_eop, word_sop};
  end

  assign arrival_taken = stage_pop && !spare_valid;
  assign arrival_left = arrival_pending && !arrival_taken;
  assign spare_pop = stage_pop && spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_pending <= 1'b0;
    end else if (core_phase == 2'd0) begin
      arrival_pending <= word_valid;
    end else if (arrival_taken || core_phase == 2'd3) begin
      arrival_pending <= 1'b0;
    end
  end

  if (STAGE_DEPTH > 1) begin : g_spare
    ingress_staging #(
      .DEPTH (STAGE_DEPTH - 1),
      .WIDTH (ENTRY_BITS)
    ) u_staging (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (arrival_left && core_phase == 2'd3),
      .push_entry ({arrival_mark, word_data}),
      .pop        (spare_pop),
      .head_valid (spare_valid),
      .head_entry (spare_entry),
      .full       (spare_full)
    );
  end else begin : g_no_spare
    assign spare_valid = 1'b0;
    assign spare_full = 1'b1;
    assign spare_entry = '0;
  end

  assign stage_valid = spare_valid || arrival_pending;
  assign stage_entry = spare_valid ? spare_entry : {arrival_mark, word_data};

  assign {stage_cut, stage_prio, stage_error, stage_empty, stage_eop, stage_sop, stage_data}
    = stage_entry;

  // Queue state
  logic [7:0][7:0] head;
  logic [7:0][7:0] tail;
  logic [7:0][8:0] count;
  logic [7:0]      at_sop;
  logic [7:0]      room;
  logic [7:0][7:0] region_last;
  logic [7:0]      enabled;

  // Open frame of the writer
  logic       open;
  logic [2:0] open_prio;
  logic [7:0] open_address;
  logic [8:0] open_older;

  // Burst engine
  logic       burst;
  logic       read_ready;
  logic       fresh;
  logic [2:0] burst_prio;
  logic [7:0] burst_queue;
  logic [7:0] read_address;
  logic [7:0] look_address;
  logic [2:0] reads_done;
  logic [7:0] burst_base;
  logic [7:0] burst_last;
  logic [8:0] burst_count;
  logic [7:0] after_read;
  logic       reading;

  // A burst reads in every cycle that is not its set-up cycle, a yield or held
  assign reading = read_ready && !hold;

  // Tags of the two oldest words of each queue, and of the burst's queue
  logic [7:0][1:0] head_tag;
  logic [7:0][1:0] next_tag;
  logic [1:0]      tag_here;
  logic            end_here;
  logic            end_next;

  always_comb begin
    tag_here = '0;
    end_next = 1'b0;
    for (int q = 0; q < PRIOS; q++) begin
      tag_here = tag_here | ({2{burst_queue[q]}} & head_tag[q]);
      end_next = end_next | (burst_queue[q] && next_tag[q] != TAG_BODY);
    end
  end

  assign end_here = tag_here != TAG_BODY;

  // One lookup, two words ahead of the read address, refills the next tag after each read
  logic       tag_write;
  logic [7:0] tag_address;
  logic [1:0] tag_value;
  logic [1:0] look_tag;

  ingress_tags u_tags (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (tag_write),
    .write_address  (tag_address),
    .write_tag      (tag_value),
    .lookup_address (look_address),
    .lookup_tag     (look_tag)
  );

  // Writer decisions on the staging head
  logic       stage_allowed;
  logic [8:0] open_count;
  logic       abort_want;
  logic       abort_partial;
  logic       retag;
  logic       patch;
  logic       drop_stray;
  logic       drop_sop;
  logic       drop_cut;
  logic       store;
  logic       store_now;
  logic       write_wanted;
  logic       memory_write;
  logic [2:0] write_prio;
  logic [7:0] write_address;
  logic [1:0] store_tag;
  logic       tag_on_last;
  logic [8:0] tag_count;
  logic       tag_slot0;
  logic       tag_slot1;
  logic       tag_slot2;

  assign stage_allowed = room[stage_prio] && enabled[stage_prio];
  assign open_count = count[open_prio];

  // Abort on sop in an open frame, overflow or a disabled channel mid-frame, or writer reset
  assign abort_partial = stage_valid && !stage_sop && open && !stage_allowed;
  assign abort_want = (stage_valid && stage_sop && open) || abort_partial
                   || (writer_reset && open && !stage_valid);

  // Retag the last stored word unless a read of it is due this cycle, else write a one-byte
  // end. The test leaves out hold, which arrives late.
  assign retag = abort_want && open_count != '0
              && !(open_count == 9'd1 && read_ready && burst_prio == open_prio);
  assign patch = abort_want && open_count == '0 && !reading;

  // The sop of a frame that port receive dropped (a cut) only ends the open frame, and is
  // counted there, not here
  assign drop_stray = stage_valid && !open && !stage_sop;
  assign drop_cut = stage_valid && !open && stage_cut;
  assign drop_sop = stage_valid && !open && stage_sop && !stage_cut && !stage_allowed;
  assign store = stage_valid && !abort_want && !drop_stray && !drop_cut && !drop_sop;
  assign store_now = store && !reading;

  assign stage_pop = store_now || drop_stray || drop_cut || drop_sop
                  || (abort_partial && (retag || patch));
  assign write_wanted = store || (abort_want && open_count == '0);
  assign memory_write = write_wanted && !reading;
  assign write_prio = abort_want ? open_prio : stage_prio;
  assign write_address = tail[write_prio];

  always_comb begin
    if (!stage_eop) begin
      store_tag = TAG_BODY;
    end else if (stage_empty != '0) begin
      store_tag = TAG_END_PARTIAL;
    end else if (stage_error) begin
      store_tag = TAG_END_ERROR;
    end else begin
      store_tag = TAG_END;
    end
  end

  // Address and value do not wait for the read decision, only the write enable does
  assign tag_write = memory_write || retag;
  assign tag_address = tag_on_last ? open_address : write_address;

  always_comb begin
    if (!abort_want) begin
      tag_value = store_tag;
    end else if (open_count != '0) begin
      tag_value = TAG_END_ERROR;
    end else begin
      tag_value = TAG_END_PARTIAL;
    end
  end

  // Position of the written tag in its queue: a retag hits the last stored word, a write
  // the word after it

  assign tag_on_last = abort_want && open_count != '0;
  assign tag_count = count[write_prio];
  assign tag_slot0 = tag_on_last ? tag_count == 9'd1 : tag_count == 9'd0;
  assign tag_slot1 = tag_on_last ? tag_count == 9'd2 : tag_count == 9'd1;
  assign tag_slot2 = tag_on_last ? tag_count == 9'd3 : tag_count == 9'd2;

  // Memory, two macros side by side
  logic [255:0] memory_data;
  logic [7:0]   last_byte;
  logic         memory_enable;
  logic [7:0]   memory_address;

  always_comb begin
    if (patch) begin
      last_byte = 8'h9f;
    end else if (stage_eop && stage_empty != '0) begin
      last_byte = {stage_error, 2'b00, stage_empty};
    end else begin
      last_byte = stage_data[255:248];
    end
  end

  assign memory_data = {last_byte, stage_data[247:0]};
  assign memory_enable = reading || memory_write;
  assign memory_address = memory_write ? write_address : read_address;

  sram_256x128 u_memory_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data[127:0]),
    .read_data  (read_data[127:0])
  );

  sram_256x128 u_memory_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data[255:128]),
    .read_data  (read_data[255:128])
  );

  // Writer frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (retag || patch) begin
      open <= 1'b0;
    end else if (store_now) begin
      open <= !stage_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (store_now) begin
      open_prio <= stage_prio;
      open_address <= write_address;
    end
  end

  // Words of the open frame's queue that are older than the frame. Every other queue ends
  // in a stored frame end, so it holds one as soon as it holds a word.
  always_ff @(posedge clk) begin
    if (reading) begin
      if (burst_prio == open_prio && open_older != '0) begin
        open_older <= open_older - 9'd1;
      end
    end else if (store && stage_sop) begin
      open_older <= count[stage_prio];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_drop <= 1'b0;
    end else begin
      ev_drop <= retag || patch || drop_sop;
    end
  end

  // Region ends and enables are registered near their use. Bounds change only on an
  // empty, disabled channel, and an enable may take effect a cycle late.
  always_ff @(posedge clk) begin
    enabled <= chan_enable;
    for (int q = 0; q < PRIOS; q++) begin
      region_last[q] <= region_base[q] + region_size[q][7:0] - 8'd1;
    end
  end

  // Tail after a write, wrapping at the region's end
  logic [7:0] write_next;

  assign write_next = (write_address == region_last[write_prio]) ? region_base[write_prio]
                                                                  : write_address + 8'd1;

  // Queue pointers and counts
  logic [7:0] queue_wanted;
  logic [7:0] queue_written;
  logic [7:0] queue_read;
  logic [7:0] queue_realign;
  logic [7:0] queue_retagged;
  logic [7:0] queue_tagged;

  // Counts after a read or a write, formed once for the queue concerned so that the late
  // read decision only selects
  logic [8:0] count_read;
  logic [8:0] count_written;

  assign count_read = burst_count - 9'd1;
  assign count_written = tag_count + 9'd1;

  // Empty queues outside the open frame follow a changed region base
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      queue_wanted[q] = write_wanted && write_prio == 3'(q);
      queue_written[q] = queue_wanted[q] && !reading;
      queue_read[q] = reading && burst_queue[q];
      queue_realign[q] = count[q] == '0 && !queue_wanted[q] && !(open && open_prio == 3'(q));
      queue_retagged[q] = retag && write_prio == 3'(q);
      queue_tagged[q] = queue_retagged[q] || (queue_wanted[q] && !reading);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= '1;
      at_sop <= '1;
    end else begin
      for (int q = 0; q < PRIOS; q++) begin
        if (queue_written[q]) begin
          tail[q] <= write_next;
        end else if (queue_realign[q]) begin
          tail[q] <= region_base[q];
        end

        if (queue_read[q]) begin
          head[q] <= after_read;
        end else if (queue_realign[q]) begin
          head[q] <= region_base[q];
        end

        // Reads and writes never meet in one cycle, and a retag is never a write
        if (queue_read[q]) begin
          count[q] <= count_read;
        end else if (queue_written[q]) begin
          count[q] <= count_written;
        end

        // Room for one more word, kept beside the count to shorten the writer's decision
        if (queue_read[q]) begin
          room[q] <= 1'b1;
        end else if (queue_written[q]) begin
          room[q] <= count_written != region_size[q];
        end else begin
          room[q] <= count[q] != region_size[q];
        end

        if (queue_read[q]) begin
          at_sop[q] <= end_here;
        end
      end
    end
  end

  // A read shifts the two tags by one word and takes the looked-up tag behind them. Only a
  // retag can meet a read, and never on the word being read.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PRIOS; q++) begin
      if (queue_read[q]) begin
        head_tag[q] <= (queue_retagged[q] && tag_slot1) ? tag_value : next_tag[q];
        next_tag[q] <= (queue_retagged[q] && tag_slot2) ? tag_value : look_tag;
      end else begin
        if (queue_tagged[q] && tag_slot0) begin
          head_tag[q] <= tag_value;
        end
        if (queue_tagged[q] && tag_slot1) begin
          next_tag[q] <= tag_value;
        end
      end
    end
  end

  // Eligibility and PFC requests
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_eligible <= '0;
      queue_first <= '0;
      pfc_request <= '0;
    end else begin
      for (int q = 0; q < PRIOS; q++) begin
        if (open && open_prio == 3'(q)) begin
          queue_eligible[q] <= open_older != '0 || count[q] >= 9'd8;
        end else begin
          queue_eligible[q] <= count[q] != '0;
        end
        queue_first[q] <= count[q] != '0;
        if (!chan_lossless[q]) begin
          pfc_request[q] <= 1'b0;
        end else if (count[q] >= high_level[q]) begin
          pfc_request[q] <= 1'b1;
        end else if (count[q] < low_level[q]) begin
          pfc_request[q] <= 1'b0;
        end
      end
    end
  end

  // Burst engine
  logic [7:0] grant_head;
  logic       next_end;
  logic       next_dry;
  logic       next_eighth;
  logic       yield_next;

  assign grant_head = head[grant_prio];
  assign burst_count = count[burst_prio];

  assign next_end = reading ? end_next : end_here;
  assign next_dry = reading ? burst_count == 9'd2
                            : burst_count == 9'd1 && !(memory_write && write_prio == burst_prio);
  assign next_eighth = reading ? reads_done == 3'd6 : reads_done == 3'd7;

  // The oldest unwritten word gets the last two memory cycles before the arriving word
  // would find the spare FIFO full (a store may need an abort cycle first)
  assign yield_next = arrival_left && spare_full && !spare_pop
                   && (core_phase == 2'd1 || core_phase == 2'd2);

  logic ready_next;

  assign ready_next = burst && !(reading && ending) && !grant && !yield_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst <= 1'b0;
      read_ready <= 1'b0;
      ending <= 1'b0;
      read_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      read_valid <= reading;
      if (grant) begin
        burst <= 1'b1;
      end else if (reading && ending) begin
        burst <= 1'b0;
      end
      read_ready <= ready_next;
      ending <= ready_next && (next_end || next_dry || next_eighth);
      fresh <= grant;
    end
  end

  // The lookup address runs two words ahead of the read address from the set-up cycle on
  logic [7:0] after_after;
  logic [7:0] after_look;

  // Two steps at once for the set-up cycle: a region of one word never gets that far
  logic read_at_last;
  logic read_before_last;

  assign read_at_last = read_address == burst_last;
  assign read_before_last = read_address + 8'd1 == burst_last;
  assign after_read = read_at_last ? burst_base : read_address + 8'd1;

  always_comb begin
    if (read_at_last) begin
      after_after = burst_base + 8'd1;
    end else if (read_before_last) begin
      after_after = burst_base;
    end else begin
      after_after = read_address + 8'd2;
    end
  end
  assign after_look = (look_address == burst_last) ? burst_base : look_address + 8'd1;

  always_ff @(posedge clk) begin
    if (grant) begin
      burst_prio <= grant_prio;
      burst_queue <= 8'd1 << grant_prio;
      burst_base <= region_base[grant_prio];
      burst_last <= region_last[grant_prio];
      read_address <= grant_head;
      reads_done <= '0;
    end else if (reading) begin
      read_address <= after_read;
      reads_done <= reads_done + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      look_address <= after_after;
    end else if (reading) begin
      look_address <= after_look;
    end
  end

  // Read return, registered with the read
  always_ff @(posedge clk) begin
    read_tag <= tag_here;
    read_sop <= at_sop[burst_prio];
  end

endmodule
