// Stimulus items and frame builders of the bridge testbench
package ilkn_tb_pkg;

  import ilkn_ref_model_pkg::*;

  // Marker in byte 6 of frames sent by the link partner; byte 7 then holds the channel
  localparam byte unsigned EGRESS_MARK = 8'hEE;
  localparam byte unsigned INGRESS_MARK = 8'h11;

  // One frame, or a stray word, for a MAC receive bus
  class mac_item;
    frame_bytes_t data;
    bit           error;
    int           gap_before;
    int           word_gap;
    int           first_gap;
    int           cut_words;
    bit           stray;
    bit           may_drop;
    bit           check_latency;
    int           abort_words;
    bit           must_take;
    longint       sop_edge;
    expected_frame expected;

    function new();
      error = 0;
      gap_before = 0;
      word_gap = 0;
      first_gap = -1;
      cut_words = -1;
      abort_words = -1;
      stray = 0;
      may_drop = 0;
      check_latency = 0;
      must_take = 0;
      sop_edge = -1;
      expected = null;
    endfunction

    function int words();
      return (data.size() + 31) / 32;
    endfunction
  endclass

  // One frame for the Interlaken receive bus
  class ilkn_item;
    frame_bytes_t data;
    bit           error;
    int           chan;
    int           gap_before;
    bit           may_drop;
    bit           must_drop;

    function new();
      error = 0;
      chan = 0;
      gap_before = 0;
      may_drop = 0;
      must_drop = 0;
    endfunction

    function int segments();
      return (data.size() + 15) / 16;
    endfunction
  endclass

  // One segment driven as given, for the partner's rule breaking; a paired segment goes in
  // segment 0 with the next one in segment 1 of the same cycle
  class raw_segment;
    int           chan;
    bit           paired;
    bit           sop;
    bit           eop;
    int           mty;
    bit           error;
    bit [127:0]   data;
  endclass

  // AXI request and its result
  class axi_request;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        done;
    bit        answered;
    bit [1:0]  response;
    bit [31:0] read_data;
    longint    presented;
    longint    taken;

    function new(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      done = 0;
      answered = 0;
      response = 0;
      read_data = 0;
      presented = -1;
      taken = -1;
    endfunction
  endclass

  // Bench random numbers, independent of the simulator's seed
  class bench_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Data frame with a tag in bytes 6 to 11 and an optional VLAN tag
  function automatic frame_bytes_t make_frame(int length, bit vlan, int pcp, byte unsigned mark,
                                              byte unsigned owner, int unsigned serial);
    frame_bytes_t data;
    int unsigned mix;
    data = {};
    mix = serial * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int index = 0; index < length; index++) begin
      mix ^= mix << 13;
      mix ^= mix >> 17;
      mix ^= mix << 5;
      data.push_back(mix[7:0]);
    end
    if (length > 0) data[0] = 8'h02;
    if (length > 5) data[5] = owner;
    if (length > 6) data[6] = mark;
    if (length > 7) data[7] = owner;
    if (length > 11) begin
      data[8] = serial[31:24];
      data[9] = serial[23:16];
      data[10] = serial[15:8];
      data[11] = serial[7:0];
    end
    if (vlan && length >= 16) begin
      data[12] = 8'h81;
      data[13] = 8'h00;
      data[14] = {pcp[2:0], 5'd0};
      data[15] = 8'h05;
    end else if (length >= 14) begin
      data[12] = 8'h88;
      data[13] = 8'hB5;
    end
    return data;
  endfunction

  // MAC control frame (pause or PFC) of 60 bytes
  function automatic frame_bytes_t make_control(bit pfc, bit [7:0] enable, bit [15:0] times [8]);
    frame_bytes_t data;
    data = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h88, 8'h08};
    data.push_back(pfc ? 8'h01 : 8'h00);
    data.push_back(8'h01);
    if (pfc) begin
      data.push_back(8'h00);
      data.push_back(enable);
      for (int class_index = 0; class_index < 8; class_index++) begin
        data.push_back(times[class_index][15:8]);
        data.push_back(times[class_index][7:0]);
      end
    end else begin
      data.push_back(times[0][15:8]);
      data.push_back(times[0][7:0]);
    end
    while (data.size() < 60) data.push_back(8'h00);
    return data;
  endfunction

endpackage
