// AXI4-Lite slave of the register block, one transaction at a time
//
// A write (address and data together) or a read is offered a one-cycle ready once its valids
// are seen, and it takes place only if the valids are still set at the end of that cycle. A
// write then gives the core side one request cycle, and the response is registered at the
// handshake, from the read-back of the core-domain registers.
module csr_axi (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic [31:0] read_data,
  input  logic        read_hit
);

  logic write_ready;
  logic read_ready;
  logic idle;
  logic take_write;
  logic take_read;
  logic write_done;
  logic read_done;
  logic response_error;

  // Accept
  assign idle = ~write_ready & ~read_ready & ~s_axi_bvalid & ~s_axi_rvalid;
  assign take_write = idle & ~core_reset & s_axi_awvalid & s_axi_wvalid;
  assign take_read = idle & ~core_reset & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

  // Handshakes. A master that is reset drops its valids before the ready cycle ends, and
  // nothing is written or answered then.
  assign write_done = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_done = read_ready & s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= take_write;
      read_ready <= take_read;
      request_write <= write_done;

      if (write_done) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_done) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // Request
  always_ff @(posedge clk) begin
    if (take_write) begin
      request_address <= s_axi_awaddr[11:2];
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end else if (take_read) begin
      request_address <= s_axi_araddr[11:2];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (write_done | read_done) begin
      response_error <= ~read_hit;
    end
    if (read_done) begin
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

endmodule
