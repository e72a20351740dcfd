// Burst scheduler of the merge
//
// We pick one of the 32 queues in round-robin order, preferring queues that hold a frame
// end or eight words over queues that hold any word. The request vector is registered
// first, and the choice goes straight into the one-cycle grant, at most every second cycle.
// Granted ports wait in order with hold set, and each is released by the last read of the
// burst before it, so bursts follow each other without a gap. A port stays out of the pick
// until its eligibility flags show its finished burst.
module merge_scheduler
  import ilkn_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0][7:0] queue_eligible,
  input  logic [3:0][7:0] queue_first,
  input  logic [31:0]     cal_xoff,
  input  logic [3:0]      ending,
  input  logic            stall,
  output logic [3:0]      grant,
  output logic [2:0]      grant_prio,
  output logic [3:0]      hold,
  output logic [3:0][2:0] port_prio
);

  logic [3:0]  busy;
  logic [3:0]  settle;
  logic [31:0] request;
  logic [31:0] round_mask;
  logic [1:0]  order_count;
  logic [2:0][1:0] order;

  // Requests, registered ahead of the round-robin choice
  logic [31:0] blocked;
  logic [31:0] eligible_open;
  logic [31:0] first_open;

  // A port is out from its grant on, before its busy flag is set
  for (genvar port = 0; port < PORTS; port++) begin : g_blocked
    assign blocked[port*8 +: 8] = {8{busy[port] || grant[port]}} | cal_xoff[port*8 +: 8];
  end

  assign eligible_open = queue_eligible & ~blocked;
  assign first_open = queue_first & ~blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end else begin
      request <= (eligible_open != '0) ? eligible_open : first_open;
    end
  end

  // Round-robin choice, at most every second cycle. No pick follows a pick directly, so
  // the request register has always seen the last grant.
  logic [31:0] candidates_upper;
  logic [3:0]  port_upper;
  logic [3:0]  port_request;
  logic        use_upper;
  logic [3:0]  port_pool;
  logic [3:0]  port_lower;
  logic [3:0]  port_win;
  logic [7:0]  win_bits;
  logic        can_pick;
  logic        pick;
  logic [2:0]  pick_prio;

  // Channels are numbered port first, so the lowest candidate lies in the lowest port that
  // has one, which keeps the choice two short stages deep
  assign candidates_upper = request & round_mask;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_upper[port] = candidates_upper[port*8 +: 8] != '0;
      port_request[port] = request[port*8 +: 8] != '0;
    end
  end

  assign use_upper = port_upper != '0;
  assign port_pool = use_upper ? port_upper : port_request;
  assign port_lower = {|port_pool[2:0], |port_pool[1:0], port_pool[0], 1'b0};
  assign port_win = port_pool & ~port_lower;

  always_comb begin
    win_bits = '0;
    for (int port = 0; port < PORTS; port++) begin
      win_bits = win_bits | ({8{port_win[port]}}
                 & (use_upper ? candidates_upper[port*8 +: 8] : request[port*8 +: 8]));
    end
  end

  always_comb begin
    pick_prio = '0;
    for (int prio = PRIOS - 1; prio >= 0; prio--) begin
      if (win_bits[prio]) begin
        pick_prio = 3'(prio);
      end
    end
  end

  assign can_pick = grant == '0 && order_count != 2'd3;
  assign pick = can_pick && port_request != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
    end else begin
      grant <= {4{pick}} & port_win;
    end
  end

  always_ff @(posedge clk) begin
    grant_prio <= pick_prio;
  end

  // Bookkeeping of the grant being issued
  logic       granted;
  logic [1:0] grant_port;
  logic [4:0] grant_channel;

  assign granted = grant != '0;
  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};
  assign grant_channel = {grant_port, grant_prio};

  always_ff @(posedge clk) begin
    if (reset) begin
      round_mask <= '0;
    end else if (granted) begin
      for (int c = 0; c < CHANNELS; c++) begin
        round_mask[c] <= 5'(c) > grant_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      port_prio[grant_port] <= grant_prio;
    end
  end

  // Release order of granted ports
  logic [3:0]      done;
  logic            release_head;
  logic [1:0]      count_kept;
  logic [2:0][1:0] order_kept;
  logic [2:0][1:0] order_next;
  logic [1:0]      count_next;

  assign done = ending & ~hold;
  assign release_head = done != '0;
  assign count_kept = order_count - 2'(release_head);
  assign order_kept = release_head ? {order[2], order[2], order[1]} : order;

  always_comb begin
    order_next = order_kept;
    if (granted) begin
      order_next[count_kept] = grant_port;
    end
  end

  assign count_next = count_kept + 2'(granted);

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      hold <= '1;
      busy <= '0;
      settle <= '0;
    end else begin
      order_count <= count_next;
      for (int port = 0; port < PORTS; port++) begin
        hold[port] <= stall || !(count_next != '0 && order_next[0] == 2'(port));
      end
      settle <= done;

      // Eligibility flags of a finished burst are current two cycles after its last read
      for (int port = 0; port < PORTS; port++) begin
        if (grant[port]) begin
          busy[port] <= 1'b1;
        end else if (settle[port]) begin
          busy[port] <= 1'b0;
        end
      end
    end
  end

endmodule
