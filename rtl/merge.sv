// Merge of the four ingress buffers onto the Interlaken transmit bus
//
// The scheduler grants bursts of the 32 ingress queues, one port at a time, and holds the
// other granted ports until the running burst has read its last word. The packer selects
// the returning words by read_valid, cuts them into segments and drives the transmit
// register; it asks the scheduler to hold the reads while the partner is not ready.
module merge
  import ilkn_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0][7:0]   queue_eligible,
  input  logic [3:0][7:0]   queue_first,
  input  logic [31:0]       cal_xoff,
  output logic [3:0]        grant,
  output logic [2:0]        grant_prio,
  output logic [3:0]        hold,
  input  logic [3:0]        ending,
  input  logic [3:0]        read_valid,
  input  logic [3:0][255:0] read_data,
  input  logic [3:0][1:0]   read_tag,
  input  logic [3:0]        read_sop,
  output logic [255:0]      tx_data,
  output logic [1:0]        tx_valid,
  output logic [1:0]        tx_sop,
  output logic [1:0]        tx_eop,
  output logic [7:0]        tx_mty,
  output logic [1:0]        tx_err,
  output logic [9:0]        tx_chan,
  input  logic              tx_ready
);

  logic            stall;
  logic [3:0][2:0] port_prio;

  merge_scheduler u_scheduler (
    .clk            (clk),
    .reset          (reset),
    .queue_eligible (queue_eligible),
    .queue_first    (queue_first),
    .cal_xoff       (cal_xoff),
    .ending         (ending),
    .stall          (stall),
    .grant          (grant),
    .grant_prio     (grant_prio),
    .hold           (hold),
    .port_prio      (port_prio)
  );

  merge_packer u_packer (
    .clk        (clk),
    .reset      (reset),
    .read_valid (read_valid),
    .read_data  (read_data),
    .read_tag   (read_tag),
    .read_sop   (read_sop),
    .port_prio  (port_prio),
    .stall      (stall),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sop     (tx_sop),
    .tx_eop     (tx_eop),
    .tx_mty     (tx_mty),
    .tx_err     (tx_err),
    .tx_chan    (tx_chan),
    .tx_ready   (tx_ready)
  );

endmodule
