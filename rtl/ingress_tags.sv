// Word tags of the ingress memory, one write port and two lookups
module ingress_tags (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [1:0] write_tag,
  input  logic [7:0] read_address,
  output logic [1:0] read_tag,
  input  logic [7:0] ahead_address,
  output logic       ahead_end
);

  logic [255:0][1:0] tags;
  logic [255:0]      is_end;

  // Tags of unwritten words are never looked up, so the array has no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (write_enable && write_address == 8'(i)) begin
        tags[i] <= write_tag;
      end
    end
  end

  for (genvar i = 0; i < 256; i++) begin : g_end
    assign is_end[i] = |tags[i];
  end

  assign read_tag = tags[read_address];
  assign ahead_end = is_end[ahead_address];

endmodule
