// ---------------------------------------------------------------------------
// axi_lite_slave.v  AXI4-Lite slave, one transfer each way
// ---------------------------------------------------------------------------

module axi_lite_slave (
    input  wire        reg_clock,
    input  wire        reset,
    input  wire        axi_enable,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [ 3:0] s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [ 1:0] s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [ 1:0] s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire        write_enable,
    output wire [11:0] write_address,
    output wire [31:0] write_data,
    output wire [ 3:0] write_strobe,
    output wire [11:0] read_address,
    input  wire [31:0] read_data
);

  assign s_axi_awready = 1'b0;
  assign s_axi_wready  = 1'b0;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_bvalid  = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata   = 32'd0;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rvalid  = 1'b0;
  assign write_enable  = 1'b0;
  assign write_address = 12'd0;
  assign write_data    = 32'd0;
  assign write_strobe  = 4'd0;
  assign read_address  = 12'd0;

endmodule
