// Spare FIFO of the ingress write staging, for words that wait longer than a port cycle
module ingress_staging #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 267
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             full
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] PTR_LAST = PTR_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = COUNT_BITS'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;
  logic [COUNT_BITS-1:0]       count;

  // One clock gate per entry; the flops hold the complement so that their inverted outputs
  // drive the head select
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_n <= ~push_entry;
    end

    assign entries[i] = ~entry_n;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Head select, written out so that no pointer value reads past the entries
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({WIDTH{read_ptr == PTR_BITS'(i)}} & entries[i]);
    end
  end

  assign head_valid = count != '0;
  assign full = count == COUNT_FULL;

endmodule
