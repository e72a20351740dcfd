// Reference model of the bridge's frame handling, counters and PFC frames
package ilkn_ref_model_pkg;

  typedef byte unsigned frame_bytes_t[$];

  localparam int PORTS = 4;
  localparam int CHANNELS = 32;

  // Frame classes on a MAC receive bus
  typedef enum int {
    KIND_DATA,
    KIND_PAUSE,
    KIND_PFC
  } frame_kind_t;

  // Outcome of matching an output frame
  typedef enum int {
    OUT_COMPLETE,
    OUT_ABORTED,
    OUT_TRUNCATED,
    OUT_MISMATCH
  } outcome_t;

  // One frame expected at an output
  class expected_frame;
    frame_bytes_t data;
    bit           error;
    int           port;
    int           chan;
    bit           complete;
    bit           aborted;
    int           abort_words;
    bit           abort_exact;
    bit           may_drop;
    bit           may_vanish;
    bit           may_truncate;
    bit           check_latency;
    longint       t_sop;
    longint       t_eop;
    longint       t_out;
    bit           started;

    function new(int port, int chan);
      this.port = port;
      this.chan = chan;
      complete = 0;
      aborted = 0;
      abort_words = -1;
      abort_exact = 0;
      error = 0;
      may_drop = 0;
      may_vanish = 0;
      may_truncate = 0;
      check_latency = 0;
      t_sop = 0;
      t_eop = 0;
      t_out = -1;
      started = 0;
    endfunction

    // Bytes 8 to 11 carry the bench's sequence number
    function int tag();
      if (data.size() < 12) return -1;
      return {data[8], data[9], data[10], data[11]};
    endfunction
  endclass

  // Per-port counter values
  class port_counters;
    int unsigned rx_frames;
    int unsigned rx_pause;
    int unsigned rx_pfc;
    int unsigned rx_drops;
    int unsigned tx_frames;
    int unsigned tx_pfc;
    int unsigned eg_drops;

    function new();
      clear();
    endfunction

    function void clear();
      rx_frames = 0;
      rx_pause = 0;
      rx_pfc = 0;
      rx_drops = 0;
      tx_frames = 0;
      tx_pfc = 0;
      eg_drops = 0;
    endfunction
  endclass

  class ilkn_ref_model;

    // Configuration as the bench wrote it
    bit [31:0] chan_enable;
    bit [31:0] chan_lossless;
    bit [2:0]  default_prio [PORTS];
    bit [15:0] pause_time [PORTS];
    bit [15:0] refresh_time [PORTS];
    bit [47:0] mac_address [PORTS];
    int        in_high [CHANNELS];
    int        in_low [CHANNELS];
    int        eg_xoff [CHANNELS];
    int        eg_xon [CHANNELS];

    // Expected frames, in order per channel
    expected_frame ingress_queue [CHANNELS][$];
    expected_frame egress_queue [CHANNELS][$];

    // Frames open on each MAC receive bus
    expected_frame rx_open [PORTS];

    port_counters counters [PORTS];

    // Pause quanta received per class, and the edge at which they were taken
    int     pause_quanta [PORTS][8];
    longint pause_edge [PORTS][8];

    // Outcome tallies for the report
    int delivered_ingress;
    int delivered_egress;
    int aborted_ingress;
    int dropped_ingress;
    int dropped_egress;
    int truncated_egress;
    int vanished_egress;

    function new();
      for (int port = 0; port < PORTS; port++) begin
        counters[port] = new();
      end
      reset_config();
      delivered_ingress = 0;
      delivered_egress = 0;
      aborted_ingress = 0;
      dropped_ingress = 0;
      dropped_egress = 0;
      truncated_egress = 0;
      vanished_egress = 0;
    endfunction

    function void reset_config();
      chan_enable = '1;
      chan_lossless = '0;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        in_high[chan] = 24;
        in_low[chan] = 16;
        eg_xoff[chan] = 16;
        eg_xon[chan] = 8;
      end
      for (int port = 0; port < PORTS; port++) begin
        default_prio[port] = 0;
        pause_time[port] = 16'hFFFF;
        refresh_time[port] = 16'h7FFF;
        mac_address[port] = '0;
        rx_open[port] = null;
        for (int class_index = 0; class_index < 8; class_index++) begin
          pause_quanta[port][class_index] = 0;
          pause_edge[port][class_index] = 0;
        end
      end
    endfunction

    // Core reset: buffers, counters and configuration start over
    function void core_reset();
      for (int chan = 0; chan < CHANNELS; chan++) begin
        ingress_queue[chan].delete();
        egress_queue[chan].delete();
      end
      for (int port = 0; port < PORTS; port++) begin
        counters[port].clear();
      end
      reset_config();
    endfunction

    // Register writes as the datapath sees them
    function void write_register(bit [11:0] address, bit [31:0] data);
      int port;
      int chan;
      if (address >= 12'h100 && address < 12'h200) begin
        port = (address - 12'h100) / 12'h40;
        case ((address - 12'h100) % 12'h40)
          12'h00: default_prio[port] = data[2:0];
          12'h04: pause_time[port] = data[15:0];
          12'h08: refresh_time[port] = data[15:0];
          12'h0C: mac_address[port][31:0] = data;
          12'h10: mac_address[port][47:32] = data[15:0];
          default: ;
        endcase
      end else if (address >= 12'h400 && address < 12'h800) begin
        chan = (address - 12'h400) / 12'h20;
        case ((address - 12'h400) % 12'h20)
          12'h00: begin
            chan_enable[chan] = data[0];
            chan_lossless[chan] = data[1];
          end
          12'h08: begin
            in_high[chan] = data[8:0];
            in_low[chan] = data[24:16];
          end
          12'h10: begin
            eg_xoff[chan] = data[8:0];
            eg_xon[chan] = data[24:16];
          end
          default: ;
        endcase
      end
    endfunction

    // Classification of a frame from its first word
    function frame_kind_t kind_of(const ref frame_bytes_t data, input int length);
      if (length < 16) return KIND_DATA;
      if (data[12] == 8'h88 && data[13] == 8'h08) begin
        if (data[14] == 8'h00 && data[15] == 8'h01) return KIND_PAUSE;
        if (data[14] == 8'h01 && data[15] == 8'h01) return KIND_PFC;
      end
      return KIND_DATA;
    endfunction

    function int priority_of(int port, const ref frame_bytes_t data, input int length);
      if (length >= 16 && data[12] == 8'h81 && data[13] == 8'h00) return data[14][7:5];
      return default_prio[port];
    endfunction

    // First word of a MAC frame, with the frame's total length; returns the expectation or null
    function expected_frame mac_rx_sop(int port, const ref frame_bytes_t first, input int length, input longint at_edge);
      frame_kind_t kind;
      expected_frame frame;
      int chan;
      rx_open[port] = null;
      kind = kind_of(first, length);
      if (kind == KIND_PAUSE) begin
        counters[port].rx_pause++;
        return null;
      end
      if (kind == KIND_PFC) begin
        counters[port].rx_pfc++;
        return null;
      end
      chan = port * 8 + priority_of(port, first, length);
      if (!chan_enable[chan]) begin
        counters[port].rx_drops++;
        return null;
      end
      frame = new(port, chan);
      frame.t_sop = at_edge;
      counters[port].rx_frames++;
      ingress_queue[chan].push_back(frame);
      rx_open[port] = frame;
      return frame;
    endfunction

    // Received PFC frame that ended without error
    function void mac_rx_pfc(int port, const ref frame_bytes_t data, input longint at_edge);
      for (int class_index = 0; class_index < 8; class_index++) begin
        if (data[17][class_index]) begin
          pause_quanta[port][class_index] = {data[18 + 2 * class_index], data[19 + 2 * class_index]};
          pause_edge[port][class_index] = at_edge;
        end
      end
    endfunction

    // Frame from the link partner, whole
    function expected_frame ilkn_rx_frame(int chan, const ref frame_bytes_t data, input bit error);
      expected_frame frame;
      if (!chan_enable[chan]) begin
        counters[chan / 8].eg_drops++;
        return null;
      end
      frame = new(chan / 8, chan);
      frame.data = data;
      frame.error = error;
      frame.complete = 1;
      egress_queue[chan].push_back(frame);
      return frame;
    endfunction

    // An aborted ingress frame may leave as its stored words, or those and one more byte, with err
    function bit abort_form(expected_frame frame, const ref frame_bytes_t data, input bit error);
      int words;
      if (!error) return 0;
      if (data.size() < 32) return 0;
      words = data.size() / 32;
      if (data.size() % 32 != 0 && data.size() % 32 != 1) return 0;
      if (words * 32 > frame.data.size()) return 0;
      if (frame.abort_words >= 0 && words > frame.abort_words) return 0;
      if (frame.abort_exact && words != frame.abort_words) return 0;
      for (int index = 0; index < words * 32; index++) begin
        if (data[index] != frame.data[index]) return 0;
      end
      return 1;
    endfunction

    function bit same_bytes(const ref frame_bytes_t left, const ref frame_bytes_t right);
      if (left.size() != right.size()) return 0;
      foreach (left[index]) begin
        if (left[index] != right[index]) return 0;
      end
      return 1;
    endfunction

    // Ingress output: a frame left on the Interlaken bus on chan
    function string ingress_out(int chan, const ref frame_bytes_t data, input bit error);
      expected_frame frame;
      while (ingress_queue[chan].size() > 0) begin
        frame = ingress_queue[chan][0];
        if (frame.complete && !frame.aborted && same_bytes(frame.data, data) && frame.error == error) begin
          void'(ingress_queue[chan].pop_front());
          delivered_ingress++;
          return "";
        end
        if ((frame.aborted || frame.may_drop) && abort_form(frame, data, error)) begin
          void'(ingress_queue[chan].pop_front());
          counters[frame.port].rx_drops++;
          aborted_ingress++;
          return "";
        end
        if (frame.may_drop && frame.complete) begin
          void'(ingress_queue[chan].pop_front());
          counters[frame.port].rx_drops++;
          dropped_ingress++;
          continue;
        end
        for (int later = 1; later < ingress_queue[chan].size(); later++) begin
          if (ingress_queue[chan][later].complete && same_bytes(ingress_queue[chan][later].data, data) && ingress_queue[chan][later].error == error) begin
            repeat (later + 1) void'(ingress_queue[chan].pop_front());
            delivered_ingress++;
            return $sformatf("channel %0d: %0d frames missing before tag %0h, the first with tag %0h", chan, later, tag_of(data), frame.tag());
          end
        end
        return $sformatf("channel %0d: got %0d bytes err %0b tag %0h, expected %0d bytes err %0b tag %0h%s%s",
                         chan, data.size(), error, tag_of(data), frame.data.size(), frame.error, frame.tag(),
                         frame.complete ? "" : " (still arriving)", frame.aborted ? " (aborted)" : "");
      end
      return $sformatf("channel %0d: unexpected frame of %0d bytes err %0b tag %0h", chan, data.size(), error, tag_of(data));
    endfunction

    function int tag_of(const ref frame_bytes_t data);
      if (data.size() < 12) return -1;
      return {data[8], data[9], data[10], data[11]};
    endfunction

    // Egress output: a frame left on MAC port; the channel comes from its bytes
    function string egress_out(int port, int chan, const ref frame_bytes_t data, input bit error, input bit truncated);
      expected_frame frame;
      if (chan < 0 || chan / 8 != port) begin
        return $sformatf("port %0d: frame of %0d bytes with tag %0h belongs to no channel of this port", port, data.size(), tag_of(data));
      end
      while (egress_queue[chan].size() > 0) begin
        frame = egress_queue[chan][0];
        if (!truncated && same_bytes(frame.data, data) && frame.error == error) begin
          void'(egress_queue[chan].pop_front());
          counters[port].tx_frames++;
          delivered_egress++;
          return "";
        end
        if (truncated && data.size() < frame.data.size() && prefix_of(frame.data, data)) begin
          void'(egress_queue[chan].pop_front());
          truncated_egress++;
          return "";
        end
        if (frame.may_drop) begin
          void'(egress_queue[chan].pop_front());
          counters[port].eg_drops++;
          dropped_egress++;
          continue;
        end
        if (frame.may_vanish) begin
          void'(egress_queue[chan].pop_front());
          vanished_egress++;
          continue;
        end
        for (int later = 1; later < egress_queue[chan].size() && !truncated; later++) begin
          if (same_bytes(egress_queue[chan][later].data, data) && egress_queue[chan][later].error == error) begin
            repeat (later + 1) void'(egress_queue[chan].pop_front());
            counters[port].tx_frames++;
            delivered_egress++;
            return $sformatf("channel %0d: %0d frames missing before tag %0h, the first with tag %0h", chan, later, tag_of(data), frame.tag());
          end
        end
        return $sformatf("channel %0d: got %0d bytes err %0b tag %0h%s, expected %0d bytes err %0b tag %0h",
                         chan, data.size(), error, tag_of(data), truncated ? " (cut by reset)" : "",
                         frame.data.size(), frame.error, frame.tag());
      end
      return $sformatf("channel %0d: unexpected frame of %0d bytes err %0b tag %0h", chan, data.size(), error, tag_of(data));
    endfunction

    function bit prefix_of(const ref frame_bytes_t whole, const ref frame_bytes_t part);
      if (part.size() > whole.size()) return 0;
      foreach (part[index]) begin
        if (part[index] != whole[index]) return 0;
      end
      return 1;
    endfunction

    // PFC frame the bridge must send
    function frame_bytes_t pfc_frame(int port, bit [7:0] enable, bit [15:0] times [8]);
      frame_bytes_t data;
      bit [47:0] source;
      source = mac_address[port];
      data = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01};
      for (int index = 0; index < 6; index++) begin
        data.push_back(source[47 - 8 * index -: 8]);
      end
      data.push_back(8'h88);
      data.push_back(8'h08);
      data.push_back(8'h01);
      data.push_back(8'h01);
      data.push_back(8'h00);
      data.push_back(enable);
      for (int class_index = 0; class_index < 8; class_index++) begin
        data.push_back(times[class_index][15:8]);
        data.push_back(times[class_index][7:0]);
      end
      while (data.size() < 60) data.push_back(8'h00);
      return data;
    endfunction

    // Frames still expected at the end of a run
    function int pending_ingress();
      int total = 0;
      for (int chan = 0; chan < CHANNELS; chan++) total += ingress_queue[chan].size();
      return total;
    endfunction

    function int pending_egress();
      int total = 0;
      for (int chan = 0; chan < CHANNELS; chan++) total += egress_queue[chan].size();
      return total;
    endfunction

    // Settle frames that may vanish once traffic has drained
    function void settle_drops();
      expected_frame frame;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        while (ingress_queue[chan].size() > 0 && ingress_queue[chan][0].may_drop && ingress_queue[chan][0].complete) begin
          frame = ingress_queue[chan].pop_front();
          counters[frame.port].rx_drops++;
          dropped_ingress++;
        end
        while (egress_queue[chan].size() > 0 && (egress_queue[chan][0].may_drop || egress_queue[chan][0].may_vanish)) begin
          frame = egress_queue[chan].pop_front();
          if (frame.may_vanish) begin
            vanished_egress++;
          end else begin
            counters[frame.port].eg_drops++;
            dropped_egress++;
          end
        end
      end
    endfunction

  endclass

endpackage
