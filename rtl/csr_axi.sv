// AXI4-Lite slave of the register block, one transaction at a time
//
// A write (address and data together) or a read is accepted with a one-cycle ready, and the
// ready cycle is also the request cycle in which the core side acts on it. The response is
// registered at the end of that cycle, from the read-back of the core-domain registers.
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

  logic request_read;
  logic idle;
  logic take_write;
  logic take_read;
  logic response_error;

  // Accept
  assign idle = ~request_write & ~request_read & ~s_axi_bvalid & ~s_axi_rvalid;
  assign take_write = idle & ~core_reset & s_axi_awvalid & s_axi_wvalid;
  assign take_read = idle & ~core_reset & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      request_write <= take_write;
      request_read <= take_read;

      if (request_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (request_read) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = request_write;
  assign s_axi_wready = request_write;
  assign s_axi_arready = request_read;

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
    if (request_write | request_read) begin
      response_error <= ~read_hit;
    end
    if (request_read) begin
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

endmodule
