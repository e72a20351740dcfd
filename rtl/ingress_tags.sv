// Word tags of the ingress memory, one write port and one lookup
module ingress_tags (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [1:0] write_tag,
  input  logic [7:0] lookup_address,
  output logic [1:0] lookup_tag
);

  logic [255:0][1:0] tags;

  // One clock gate per word, so a tag flop needs no hold multiplexer. The flops hold the
  // complement, which lets their inverted outputs drive the lookup directly. Tags of
  // unwritten words are never used, so the array has no reset.
  for (genvar w = 0; w < 256; w++) begin : g_tag
    logic       tag_clk;
    logic [1:0] tag_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_address == 8'(w)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_n <= ~write_tag;
    end

    assign tags[w] = ~tag_n;
  end

  assign lookup_tag = tags[lookup_address];

endmodule
