// Word tags of the ingress memory, one write port and one lookup
module ingress_tags (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [1:0] write_tag,
  input  logic [7:0] lookup_address,
  output logic [1:0] lookup_tag
);

  logic [255:0][1:0] tags;

  // Tags of unwritten words are never used, so the array has no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (write_enable && write_address == 8'(i)) begin
        tags[i] <= write_tag;
      end
    end
  end

  assign lookup_tag = tags[lookup_address];

endmodule
