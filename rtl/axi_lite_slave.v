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
    output reg         write_enable,
    output reg  [11:0] write_address,
    output reg  [31:0] write_data,
    output reg  [ 3:0] write_strobe,
    output reg  [11:0] read_address,
    input  wire [31:0] read_data
);

  // Every handshake below uses the masked outputs, so the slave never counts
  // a transfer that the master could not see.  The address and data are
  // captured on the handshake edge, and the register is written, or the read
  // data taken, on the next reg_clk edge: the ports have only 632 ps of the
  // period, which leaves no room for the address decode.
  reg        write_ready;
  reg        write_response;
  reg        read_ready;
  reg        read_pending;
  reg        read_response;
  reg [31:0] read_word;

  assign s_axi_awready = write_ready & axi_enable;
  assign s_axi_wready  = write_ready & axi_enable;
  assign s_axi_bvalid  = write_response & axi_enable;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = read_ready & axi_enable;
  assign s_axi_rvalid  = read_response & axi_enable;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = read_word;

  wire write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  wire write_done   = s_axi_bvalid & s_axi_bready;
  wire read_accept  = s_axi_arready & s_axi_arvalid;
  wire read_done    = s_axi_rvalid & s_axi_rready;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  // The ready is held for one cycle only.  A master that keeps both valids
  // high, as the protocol asks, is always taken in that cycle.
  always @(posedge reg_clock) begin
    if (reset) begin
      write_ready    <= 1'b0;
      write_enable   <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready  <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_enable && !write_response;
      write_enable <= write_accept;
      if (write_enable) begin
        write_response <= 1'b1;
      end else if (write_done) begin
        write_response <= 1'b0;
      end
    end
  end

  // Captured in every ready cycle, so that no valid input reaches the enable
  // of these flops.  Only a cycle with a handshake sets write_enable.
  always @(posedge reg_clock) begin
    if (write_ready) begin
      write_address <= s_axi_awaddr;
      write_data    <= s_axi_wdata;
      write_strobe  <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  always @(posedge reg_clock) begin
    if (reset) begin
      read_ready    <= 1'b0;
      read_pending  <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready   <= !read_ready && s_axi_arvalid && !read_pending && !read_response;
      read_pending <= read_accept;
      if (read_pending) begin
        read_response <= 1'b1;
      end else if (read_done) begin
        read_response <= 1'b0;
      end
    end
  end

  always @(posedge reg_clock) begin
    if (read_ready) begin
      read_address <= s_axi_araddr;
    end
    if (read_pending) begin
      read_word <= read_data;
    end
  end

endmodule
