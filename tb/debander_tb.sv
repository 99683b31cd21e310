// ----------------------------------------------------------------------------
// debander_tb.sv  Self-checking top-level testbench of the debander
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module debander_tb;

  localparam int PAIR_DEPTH    = 1 << 19;
  localparam int EVENT_DEPTH   = 4096;
  localparam int STOP_LIMIT    = 200;
  localparam int MASK_EDGES    = 5;
  localparam int OP_TIMEOUT    = 4000;
  localparam int PREAMBLE      = 64;
  localparam int WATCHDOG_CYCLES = 4000000;

  localparam logic [7:0] EVENT_CORE_RESET = 8'd1;
  localparam logic [7:0] EVENT_AXI_RESET  = 8'd2;
  localparam logic [7:0] EVENT_WRITE      = 8'd3;
  localparam logic [7:0] EVENT_READ       = 8'd4;
  localparam logic [7:0] EVENT_WRITE_READ = 8'd5;
  localparam logic [7:0] EVENT_OFFER      = 8'd6;
  localparam logic [7:0] EVENT_END        = 8'd7;

  localparam logic [7:0] FLAG_EXACT        = 8'h01;
  localparam logic [7:0] FLAG_BREADY_DELAY = 8'h02;
  localparam logic [7:0] FLAG_RREADY_DELAY = 8'h04;
  localparam logic [7:0] FLAG_FIRST        = 8'h08;
  localparam logic [7:0] FLAG_IN_RESET     = 8'h10;

  // Reset timing at the ports, in clk edges from edge 0, the first clk edge
  // that samples a reset pin at its new level. A reg edge is a clk edge on
  // which reg_clk also rises.
  localparam int PHASE_RESET_EDGE = 2;
  localparam int CORE_MASK_EDGE   = 2;
  localparam int PHASE_START_EDGE = 2;
  localparam int CORE_REG_EDGE    = 3;
  localparam int AXI_MASK_EDGE    = 2;
  localparam int HOLD_REG_EDGES   = 2;
  localparam int SLAVE_REG_EDGES  = 2;
  localparam int CORE_ACCESS_EDGE = 9;
  localparam int SETTLED_CLOCKS   = 16;
  localparam int RELEASE_DEPTH    = 256;

  localparam int RELEASE_CORE     = 0;
  localparam int RELEASE_COMBINED = 1;
  localparam int RELEASE_AXI      = 2;
  localparam int RELEASE_UNTIMED  = 3;

  // --------------------------------------------------------------------------
  // Clock and ports
  // --------------------------------------------------------------------------

  realtime period_ns = 0.701;
  realtime high_ns;
  realtime low_ns;
  realtime drive_delay_ns;
  logic    clk = 1'b0;

  logic        rst_n;
  logic        s_axi_aresetn;
  wire         reg_clk_phase;
  logic [9:0]  pix_in_y;
  logic [9:0]  pix_in_c;
  logic        pix_in_de;
  logic        pix_in_line_start;
  logic        pix_in_frame_start;
  wire  [11:0] pix_out_y;
  wire  [11:0] pix_out_c;
  wire         pix_out_de;
  wire         pix_out_line_start;
  wire         pix_out_frame_start;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        scan_en;
  logic        scan_mode;

  debander dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aresetn       (s_axi_aresetn),
    .reg_clk_phase       (reg_clk_phase),
    .pix_in_y            (pix_in_y),
    .pix_in_c            (pix_in_c),
    .pix_in_de           (pix_in_de),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_frame_start  (pix_in_frame_start),
    .pix_out_y           (pix_out_y),
    .pix_out_c           (pix_out_c),
    .pix_out_de          (pix_out_de),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode)
  );

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    drive_delay_ns = $floor(period_ns * 125.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  string test_name;

  logic [63:0]  stimulus_memory [0:PAIR_DEPTH-1];
  logic [63:0]  expected_memory [0:PAIR_DEPTH-1];
  logic [191:0] event_memory    [0:EVENT_DEPTH-1];

  logic [31:0] reset_cycle [0:EVENT_DEPTH-1];
  logic [7:0]  reset_kind  [0:EVENT_DEPTH-1];
  logic        reset_level [0:EVENT_DEPTH-1];
  logic [191:0] op_memory  [0:EVENT_DEPTH-1];
  int          reset_count;
  int          op_count;
  longint      offer_cycle [0:EVENT_DEPTH-1];
  int          offer_count;
  logic [31:0] end_cycle;
  bit          end_found;

  int          stimulus_index;
  int          expected_index;
  logic [31:0] stimulus_value;
  logic [31:0] expected_value;

  task automatic fail_run(input string message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic load_file(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
  endtask

  task automatic load_vectors();
    string directory;
    bit found;
    directory = {"tests/cases/", test_name, "/"};
    foreach (stimulus_memory[index]) stimulus_memory[index] = '1;
    foreach (expected_memory[index]) expected_memory[index] = '1;
    foreach (event_memory[index]) event_memory[index] = '1;

    load_file({directory, "stimulus.mem"}, found);
    if (!found) fail_run({"missing ", directory, "stimulus.mem"});
    load_file({directory, "expected.mem"}, found);
    if (!found) fail_run({"missing ", directory, "expected.mem"});
    load_file({directory, "events.mem"}, found);
    if (!found) fail_run({"missing ", directory, "events.mem"});
    $readmemh({directory, "stimulus.mem"}, stimulus_memory);
    $readmemh({directory, "expected.mem"}, expected_memory);
    $readmemh({directory, "events.mem"}, event_memory);

    reset_count = 0;
    op_count = 0;
    offer_count = 0;
    end_found = 1'b0;
    for (int index = 0; index < EVENT_DEPTH; index++) begin
      logic [31:0] cycle;
      logic [7:0]  kind;
      cycle = event_memory[index][191:160];
      kind  = event_memory[index][159:152];
      if (cycle == 32'hFFFF_FFFF)
        break;
      case (kind)
        EVENT_CORE_RESET, EVENT_AXI_RESET: begin
          reset_cycle[reset_count] = cycle;
          reset_kind[reset_count]  = kind;
          reset_level[reset_count] = event_memory[index][96];
          reset_count++;
        end
        EVENT_WRITE, EVENT_READ, EVENT_WRITE_READ: begin
          op_memory[op_count] = event_memory[index];
          op_count++;
        end
        EVENT_OFFER: begin
          offer_cycle[offer_count] = longint'(cycle);
          offer_count++;
        end
        EVENT_END: begin
          end_cycle = cycle;
          end_found = 1'b1;
        end
        default: fail_run($sformatf("unknown event kind %0d in events.mem line %0d", kind, index + 2));
      endcase
    end
    if (!end_found)
      fail_run("events.mem has no end event");
    if (stimulus_memory[0][63:32] != 32'd0 || expected_memory[0][63:32] != 32'd0)
      fail_run("vector files do not start at cycle 0");
  endtask

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  int          mismatches;
  int          report_limit;
  int          expected_frame;
  int          expected_row;
  logic [31:0] expected_line_cycle;
  int          optional_state;
  int          optional_frames;

  localparam int OPTIONAL_UNDECIDED = 0;
  localparam int OPTIONAL_PRESENT   = 1;
  localparam int OPTIONAL_ABSENT    = 2;

  function automatic string pixel_text(input logic [26:0] word);
    return $sformatf("fs %0d ls %0d de %0d y %03h c %03h", word[26], word[25], word[24], word[11:0], word[23:12]);
  endfunction

  task automatic check_outputs(input logic [31:0] cycle);
    logic [26:0] got;
    logic [26:0] expected;
    bit          dont_care;
    bit          optional;
    while (expected_memory[expected_index][63:32] <= cycle) begin
      expected_value = expected_memory[expected_index][31:0];
      expected_index++;
    end
    got       = {pix_out_frame_start, pix_out_line_start, pix_out_de, pix_out_c, pix_out_y};
    expected  = expected_value[26:0];
    dont_care = expected_value[31];
    optional  = expected_value[30];

    if (expected[26]) begin
      expected_frame++;
      expected_row = 0;
      expected_line_cycle = cycle;
    end else if (expected[25]) begin
      expected_row++;
      expected_line_cycle = cycle;
    end

    // frame starts whose acceptance follows the reg_clk phase at a reset release
    if (optional) begin
      if (optional_state == OPTIONAL_UNDECIDED && expected[24]) begin
        int verdict;
        longint offer;
        if (optional_frames >= offer_count)
          fail_run($sformatf("optional frame at cycle %0d has no frame start offer", cycle));
        offer = offer_cycle[optional_frames];
        verdict = offer_verdict(offer);
        optional_frames++;
        optional_state = got[24] === 1'b1 ? OPTIONAL_PRESENT : OPTIONAL_ABSENT;
        $display("note: frame start at cycle %0d, edge %0d of its reset release, %s", offer,
                 offer - offer_release(offer), got[24] === 1'b1 ? "accepted" : "ignored");
        if (verdict < 0)
          report_mismatch(cycle, expected, got, "frame start offer without a timed reset release");
        else if ((got[24] === 1'b1) != (verdict == 1))
          report_mismatch(cycle, expected, got, $sformatf("frame start at cycle %0d %s, expected %s", offer,
                          got[24] === 1'b1 ? "accepted" : "ignored", verdict == 1 ? "accepted" : "ignored"));
      end
      if (optional_state == OPTIONAL_ABSENT)
        expected = '0;
    end else begin
      optional_state = OPTIONAL_UNDECIDED;
    end

    // scan_out is not judged: the layout stitches the chain tails to it
    if (!dont_care && got !== expected)
      report_mismatch(cycle, expected, got, "output");
  endtask

  task automatic report_mismatch(input logic [31:0] cycle, input logic [26:0] expected,
                                 input logic [26:0] got, input string what);
    mismatches++;
    if (mismatches <= report_limit)
      $display("MISMATCH %s cycle %0d frame %0d row %0d column %0d expected %s got %s",
               what, cycle, expected_frame, expected_row, cycle - expected_line_cycle,
               pixel_text(expected), pixel_text(got));
    if (mismatches >= STOP_LIMIT && report_limit < STOP_LIMIT)
      finish_run(cycle);
  endtask

  task automatic axi_error(input logic [31:0] cycle, input string message);
    mismatches++;
    if (mismatches <= report_limit)
      $display("AXI ERROR cycle %0d: %s", cycle, message);
    if (mismatches >= STOP_LIMIT && report_limit < STOP_LIMIT)
      finish_run(cycle);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  longint      first_input_cycle;
  longint      first_output_cycle;
  longint      input_line_cycle [0:1];
  int          input_lines_seen;
  longint      output_line_begin;
  longint      output_last_de;
  longint      output_line_pixels;
  bit          output_line_open;
  longint      figure_pixels;
  longint      figure_clocks;

  task automatic measure_output(input logic [31:0] cycle);
    if (pix_out_de === 1'b1 && first_output_cycle < 0)
      first_output_cycle = longint'(cycle);
    if (pix_out_line_start === 1'b1) begin
      close_output_line();
      output_line_open   = 1'b1;
      output_line_begin  = longint'(cycle);
      output_line_pixels = 0;
    end
    if (pix_out_de === 1'b1 && output_line_open) begin
      output_line_pixels++;
      output_last_de = longint'(cycle);
    end
  endtask

  task automatic close_output_line();
    if (output_line_open && output_line_pixels > 0) begin
      figure_pixels += output_line_pixels;
      figure_clocks += output_last_de - output_line_begin + 1;
    end
    output_line_open = 1'b0;
  endtask

  task automatic measure_input(input logic [31:0] cycle, input logic [31:0] value);
    if (value[20] && first_input_cycle < 0)
      first_input_cycle = longint'(cycle);
    if (value[21] && input_lines_seen < 2) begin
      input_line_cycle[input_lines_seen] = longint'(cycle);
      input_lines_seen++;
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master and monitor
  // --------------------------------------------------------------------------

  // master outputs as presented at the next reg_clk edge
  logic [11:0] master_awaddr;
  logic        master_awvalid;
  logic [31:0] master_wdata;
  logic [3:0]  master_wstrb;
  logic        master_wvalid;
  logic        master_bready;
  logic [11:0] master_araddr;
  logic        master_arvalid;
  logic        master_rready;

  // values going into the coming reg_clk edge
  logic        edge_pending;
  logic        snap_awvalid, snap_awready, snap_wvalid, snap_wready;
  logic        snap_bvalid, snap_bready, snap_arvalid, snap_arready;
  logic        snap_rvalid, snap_rready;
  logic [1:0]  snap_bresp, snap_rresp;
  logic [31:0] snap_rdata;

  // previous edge, for the hold checks
  logic        held_bvalid, held_rvalid;
  logic [1:0]  held_bresp, held_rresp;
  logic [31:0] held_rdata;

  int          edge_count;
  bit          axi_trace;
  int          op_index;
  bit          op_busy;
  logic [191:0] op_word;
  logic [31:0] op_issue_cycle;
  int          op_issue_edge;
  bit          op_reset_seen;
  bit          op_aw_done, op_w_done, op_b_done, op_ar_done, op_r_done;
  int          op_aw_edge, op_ar_edge;
  int          op_delay_edges;
  bit          op_write, op_read;

  int          core_low_edges;
  int          axi_low_edges;
  int          core_since_release;
  int          axi_since_release;
  logic [8:0]  last_slave_outputs;
  logic [35:0] last_slave_data;
  bit          drive_pending;
  logic        previous_phase_output;

  longint      core_fall_cycle;
  longint      core_rise_cycle;
  longint      axi_fall_cycle;
  longint      axi_rise_cycle;
  bit          core_settled;
  bit          core_long;
  int          core_last_reg_edge;

  bit          mask_timed;
  longint      mask_cycle;
  logic [1:0]  mask_valid;
  bit          axi_quiet;

  int          release_count;
  int          release_type  [0:RELEASE_DEPTH-1];
  longint      release_cycle [0:RELEASE_DEPTH-1];
  longint      ready_cycle   [0:RELEASE_DEPTH-1];
  longint      access_cycle  [0:RELEASE_DEPTH-1];
  int          hold_edges;
  bit          access_pending;
  bit          access_valid;

  function automatic bit reset_window();
    return rst_n !== 1'b1 || s_axi_aresetn !== 1'b1 || core_low_edges > 0 || axi_low_edges > 0
           || core_since_release < 8 || axi_since_release < 24;
  endfunction

  // the master changes its outputs just after the reg_clk edge it acted on
  always @(posedge clk) begin
    if (drive_pending) begin
      drive_pending = 1'b0;
      #(drive_delay_ns);
      drive_master();
    end
  end

  task automatic drive_master();
    s_axi_awaddr = master_awaddr;
    s_axi_awvalid = master_awvalid;
    s_axi_wdata = master_wdata;
    s_axi_wstrb = master_wstrb;
    s_axi_wvalid = master_wvalid;
    s_axi_bready = master_bready;
    s_axi_araddr = master_araddr;
    s_axi_arvalid = master_arvalid;
    s_axi_rready = master_rready;
  endtask

  task automatic master_reset();
    master_awaddr  = '0;
    master_awvalid = 1'b0;
    master_wdata   = '0;
    master_wstrb   = '0;
    master_wvalid  = 1'b0;
    master_bready  = 1'b0;
    master_araddr  = '0;
    master_arvalid = 1'b0;
    master_rready  = 1'b0;
    if (op_busy) begin
      $display("note: AXI op %0d abandoned by the AXI reset", op_index);
      op_busy = 1'b0;
      op_index++;
    end
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
    drive_master();
  endtask

  // one reg_clk edge, judged from the snapshot taken in the cycle before it
  task automatic axi_edge(input logic [31:0] cycle);
    bit aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake;
    bit checks;
    edge_count++;
    checks = !reset_window();
    if (axi_trace)
      $display("edge %0d cycle %0d op %0d busy %0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d rdata %08h",
               edge_count, cycle, op_index, op_busy, snap_awvalid, snap_awready, snap_wvalid, snap_wready,
               snap_bvalid, snap_bready, snap_arvalid, snap_arready, snap_rvalid, snap_rready, snap_rdata);

    aw_handshake = snap_awvalid && snap_awready;
    w_handshake  = snap_wvalid && snap_wready;
    b_handshake  = snap_bvalid && snap_bready;
    ar_handshake = snap_arvalid && snap_arready;
    r_handshake  = snap_rvalid && snap_rready;
    access_timing(cycle, aw_handshake, ar_handshake);

    // protocol rules
    if (checks) begin
      if (snap_awready !== snap_wready)
        axi_error(cycle, "AWREADY and WREADY differ");
      if (held_bvalid && (snap_bvalid !== 1'b1 || snap_bresp !== held_bresp))
        axi_error(cycle, "BVALID or BRESP changed before BREADY");
      if (held_rvalid && (snap_rvalid !== 1'b1 || snap_rdata !== held_rdata || snap_rresp !== held_rresp))
        axi_error(cycle, "RVALID, RDATA or RRESP changed before RREADY");
      if (snap_bvalid === 1'b1 && !(op_busy && op_write && op_aw_done && op_w_done && !op_b_done))
        axi_error(cycle, "BVALID without an outstanding write");
      if (snap_rvalid === 1'b1 && !(op_busy && op_read && op_ar_done && !op_r_done))
        axi_error(cycle, "RVALID without an outstanding read");
      if (snap_bvalid === 1'b1 && snap_bresp !== 2'b00)
        axi_error(cycle, $sformatf("BRESP %0d", snap_bresp));
      if (snap_rvalid === 1'b1 && snap_rresp !== 2'b00)
        axi_error(cycle, $sformatf("RRESP %0d", snap_rresp));
      if ((snap_awready === 1'b1 || snap_wready === 1'b1) && op_busy && op_write && op_aw_done && !op_b_done)
        axi_error(cycle, "AWREADY with a write response pending");
      if (snap_arready === 1'b1 && op_busy && op_read && op_ar_done && !op_r_done)
        axi_error(cycle, "ARREADY with read data pending");
    end
    held_bvalid = snap_bvalid === 1'b1 && !b_handshake;
    held_bresp  = snap_bresp;
    held_rvalid = snap_rvalid === 1'b1 && !r_handshake;
    held_rdata  = snap_rdata;
    held_rresp  = snap_rresp;

    if (op_busy)
      axi_progress(cycle, aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake);
    if (!op_busy)
      axi_issue(cycle);
    drive_pending = 1'b1;
  endtask

  task automatic axi_progress(input logic [31:0] cycle, input bit aw_handshake, input bit w_handshake,
                              input bit b_handshake, input bit ar_handshake, input bit r_handshake);
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [11:0] address;
    kind     = op_word[159:152];
    flags    = op_word[151:144];
    address  = op_word[139:128];
    expected = op_word[63:32];
    mask     = op_word[31:0];

    if (op_write && aw_handshake) begin
      op_aw_done = 1'b1;
      op_aw_edge = edge_count;
      master_awvalid = 1'b0;
    end
    if (op_write && w_handshake) begin
      op_w_done = 1'b1;
      master_wvalid = 1'b0;
      if (!aw_handshake)
        axi_error(cycle, "W handshake without AW in the same edge");
    end
    if (op_read && ar_handshake) begin
      op_ar_done = 1'b1;
      op_ar_edge = edge_count;
      master_arvalid = 1'b0;
    end

    // READY one reg_clk cycle after VALID
    if (!op_reset_seen && edge_count == op_issue_edge + 2) begin
      if (op_write && !(op_aw_done && op_aw_edge == edge_count))
        axi_error(cycle, $sformatf("write to %03h not accepted on the second reg_clk edge", address));
      if (op_read && !(op_ar_done && op_ar_edge == edge_count))
        axi_error(cycle, $sformatf("read of %03h not accepted on the second reg_clk edge", address));
    end
    if (kind == EVENT_WRITE_READ && op_aw_done && op_ar_done && op_aw_edge != op_ar_edge)
      axi_error(cycle, "write and read of one address did not complete on one edge");
    if ((flags & FLAG_FIRST) != 0 && ((op_write && aw_handshake) || (op_read && ar_handshake)))
      first_access_check(cycle, op_word[191:160]);

    if (op_write && b_handshake && !op_b_done) begin
      op_b_done = 1'b1;
      master_bready = 1'b0;
    end
    if (op_read && r_handshake && !op_r_done) begin
      op_r_done = 1'b1;
      master_rready = 1'b0;
      if ((snap_rdata & mask) !== (expected & mask))
        axi_error(cycle, $sformatf("read of %03h returned %08h, expected %08h under mask %08h",
                                   address, snap_rdata, expected, mask));
    end

    // delayed BREADY and RREADY
    if (op_write && !op_b_done && !master_bready && snap_bvalid === 1'b1) begin
      if (op_delay_edges > 0)
        op_delay_edges--;
      else
        master_bready = 1'b1;
    end
    if (op_read && !op_r_done && !master_rready && snap_rvalid === 1'b1) begin
      if (op_delay_edges > 0)
        op_delay_edges--;
      else
        master_rready = 1'b1;
    end

    if ((!op_write || (op_aw_done && op_w_done && op_b_done)) && (!op_read || (op_ar_done && op_r_done))) begin
      op_busy = 1'b0;
      op_index++;
    end
  endtask

  task automatic axi_issue(input logic [31:0] cycle);
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [31:0] start;
    if (op_index >= op_count)
      return;
    op_word = op_memory[op_index];
    start   = op_word[191:160];
    kind    = op_word[159:152];
    flags   = op_word[151:144];
    if (cycle < start || (s_axi_aresetn !== 1'b1 && (flags & FLAG_IN_RESET) == 0))
      return;
    if ((flags & FLAG_EXACT) != 0 && cycle != start)
      axi_error(cycle, $sformatf("op %0d meant for cycle %0d issued at cycle %0d", op_index, start, cycle));

    op_busy        = 1'b1;
    op_issue_cycle = cycle;
    op_issue_edge  = edge_count;
    op_reset_seen  = reset_window();
    op_write       = kind == EVENT_WRITE || kind == EVENT_WRITE_READ;
    op_read        = kind == EVENT_READ || kind == EVENT_WRITE_READ;
    op_aw_done     = 1'b0;
    op_w_done      = 1'b0;
    op_b_done      = 1'b0;
    op_ar_done     = 1'b0;
    op_r_done      = 1'b0;
    op_delay_edges = int'(op_word[79:72]);

    if (op_write) begin
      master_awaddr  = op_word[139:128];
      master_awvalid = 1'b1;
      master_wdata   = op_word[127:96];
      master_wstrb   = op_word[67:64];
      master_wvalid  = 1'b1;
      master_bready  = (flags & FLAG_BREADY_DELAY) == 0;
    end
    if (op_read) begin
      master_araddr  = op_word[139:128];
      master_arvalid = 1'b1;
      master_rready  = (flags & FLAG_RREADY_DELAY) == 0;
    end
  endtask

  task automatic axi_monitor(input logic [31:0] cycle, input logic previous_phase);
    logic [8:0]  slave_outputs;
    logic [35:0] slave_data;
    slave_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                     s_axi_bresp, s_axi_rresp};
    slave_data = {s_axi_rdata, s_axi_bresp, s_axi_rresp};

    // reg_clk domain outputs move only on reg_clk edges, or in core reset
    if (previous_phase !== 1'b1
        && ((core_low_edges == 0 && core_since_release > CORE_REG_EDGE)
            || (core_low_edges > 0 && core_low_edges <= CORE_MASK_EDGE && core_settled))
        && (slave_outputs !== last_slave_outputs || slave_data !== last_slave_data))
      axi_error(cycle, "AXI output changed on a clk edge without a reg_clk edge");

    // reg_clk_phase alternates out of reset, is low from edge 2 of rst_n and
    // high again from edge 2 of its release
    if (core_low_edges > PHASE_RESET_EDGE && reg_clk_phase !== 1'b0)
      axi_error(cycle, $sformatf("reg_clk_phase high on edge %0d of rst_n", core_low_edges - 1));
    if (core_low_edges == 0 && core_long && core_since_release <= PHASE_START_EDGE && reg_clk_phase !== 1'b0)
      axi_error(cycle, $sformatf("reg_clk_phase high on edge %0d of the rst_n release", core_since_release - 1));
    if (core_low_edges == 0 && core_long && core_since_release == PHASE_START_EDGE + 1 && reg_clk_phase !== 1'b1)
      axi_error(cycle, $sformatf("reg_clk_phase low on edge %0d of the rst_n release", PHASE_START_EDGE));
    if (((core_low_edges == 0 && core_since_release > PHASE_START_EDGE + 1)
         || (core_low_edges > 0 && core_low_edges <= PHASE_RESET_EDGE && core_settled))
        && reg_clk_phase === previous_phase_output)
      axi_error(cycle, "reg_clk_phase did not toggle");
    previous_phase_output = reg_clk_phase;

    last_slave_outputs = slave_outputs;
    last_slave_data    = slave_data;

    if (op_busy && reset_window())
      op_reset_seen = 1'b1;
    if (op_busy && cycle - op_issue_cycle > OP_TIMEOUT)
      fail_run($sformatf("AXI op %0d issued at cycle %0d never completed", op_index, op_issue_cycle));
  endtask

  task automatic take_snapshot();
    snap_awvalid = master_awvalid;
    snap_wvalid  = master_wvalid;
    snap_bready  = master_bready;
    snap_arvalid = master_arvalid;
    snap_rready  = master_rready;
    snap_awready = s_axi_awready;
    snap_wready  = s_axi_wready;
    snap_bvalid  = s_axi_bvalid;
    snap_bresp   = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid  = s_axi_rvalid;
    snap_rdata   = s_axi_rdata;
    snap_rresp   = s_axi_rresp;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int reset_index;

  task automatic count_reset_edges();
    if (rst_n === 1'b0) begin
      if (core_low_edges == 0)
        core_settled = core_since_release >= SETTLED_CLOCKS;
      core_low_edges++;
      core_since_release = 0;
    end else begin
      if (core_low_edges > 0)
        core_long = core_low_edges > CORE_REG_EDGE;
      core_low_edges = 0;
      if (core_since_release < 1000) core_since_release++;
    end
    if (s_axi_aresetn === 1'b0) begin
      axi_low_edges++;
      axi_since_release = 0;
    end else begin
      axi_low_edges = 0;
      if (axi_since_release < 1000) axi_since_release++;
    end
  endtask

  task automatic apply_resets(input logic [31:0] next_cycle);
    bit core_rose;
    bit axi_rose;
    core_rose = 1'b0;
    axi_rose  = 1'b0;
    while (reset_index < reset_count && reset_cycle[reset_index] <= next_cycle) begin
      if (reset_kind[reset_index] == EVENT_CORE_RESET) begin
        if (reset_level[reset_index] == 1'b0 && rst_n === 1'b1)
          core_fall_cycle = longint'(next_cycle);
        if (reset_level[reset_index] == 1'b1 && rst_n === 1'b0) begin
          core_rise_cycle = longint'(next_cycle);
          core_rose = 1'b1;
        end
        rst_n = reset_level[reset_index];
      end else begin
        if (reset_level[reset_index] == 1'b0 && s_axi_aresetn === 1'b1) begin
          axi_fall_cycle = longint'(next_cycle);
          mask_timed = rst_n === 1'b1 && core_since_release >= SETTLED_CLOCKS;
          mask_cycle = -1;
          mask_valid = {s_axi_bvalid === 1'b1, s_axi_rvalid === 1'b1};
          master_reset();
        end
        if (reset_level[reset_index] == 1'b1 && s_axi_aresetn === 1'b0) begin
          axi_rise_cycle = longint'(next_cycle);
          axi_rose = 1'b1;
        end
        s_axi_aresetn = reset_level[reset_index];
      end
      reset_index++;
    end
    if ((core_rose || axi_rose) && rst_n === 1'b1 && s_axi_aresetn === 1'b1)
      add_release(longint'(next_cycle), core_rose);
  endtask

  // --------------------------------------------------------------------------
  // Reset timing
  // --------------------------------------------------------------------------

  // The outcome depends on the later release. After both resets, or rst_n
  // last, the first handshake is on a fixed edge, and the vectors hold the
  // frame starts. After s_axi_aresetn alone the hold clears on the second reg
  // edge at or after edge 2, and the slave takes two reg edges more.
  task automatic add_release(input longint cycle, input bit core_rose);
    int kind;
    if (release_count >= RELEASE_DEPTH)
      fail_run("too many reset releases");
    if (core_rose)
      kind = axi_rise_cycle >= core_fall_cycle && axi_rise_cycle >= 0 ? RELEASE_COMBINED : RELEASE_CORE;
    else if (core_rise_cycle < 0 || cycle - core_rise_cycle >= SETTLED_CLOCKS)
      kind = RELEASE_AXI;
    else
      kind = RELEASE_UNTIMED;
    release_type[release_count]  = kind;
    release_cycle[release_count] = cycle;
    ready_cycle[release_count]   = -1;
    access_cycle[release_count]  = kind == RELEASE_COMBINED ? cycle + CORE_ACCESS_EDGE : -1;
    release_count++;
    hold_edges     = 0;
    access_pending = kind != RELEASE_UNTIMED;
  endtask

  function automatic longint offer_release(input longint offer);
    for (int index = release_count - 1; index >= 0; index--)
      if (release_cycle[index] <= offer)
        return release_cycle[index];
    return -1;
  endfunction

  // 1 accepted, 0 ignored, -1 not timed
  function automatic int offer_verdict(input longint offer);
    for (int index = release_count - 1; index >= 0; index--)
      if (release_cycle[index] <= offer)
        return ready_cycle[index] < 0 ? -1 : int'(offer >= ready_cycle[index]);
    return -1;
  endfunction

  task automatic reset_timing(input logic [31:0] cycle, input bit reg_edge);
    int current;
    bit response_pending;
    bit data_pending;
    current = release_count - 1;

    // s_axi_aresetn alone: VALID held until the first reg edge at or after edge 2
    if (mask_timed && mask_cycle < 0) begin
      if (rst_n !== 1'b1) begin
        mask_timed = 1'b0;
      end else if (longint'(cycle) >= axi_fall_cycle + AXI_MASK_EDGE && reg_edge) begin
        mask_cycle = longint'(cycle);
        axi_quiet  = 1'b1;
        $display("note: AXI VALID and READY masked from edge %0d of s_axi_aresetn at cycle %0d",
                 mask_cycle - axi_fall_cycle, axi_fall_cycle);
      end else if ((mask_valid[1] && s_axi_bvalid !== 1'b1) || (mask_valid[0] && s_axi_rvalid !== 1'b1)) begin
        axi_error(cycle, $sformatf("AXI VALID fell on edge %0d of s_axi_aresetn, before the first reg edge at or after edge %0d",
                                   longint'(cycle) - axi_fall_cycle, AXI_MASK_EDGE));
        mask_timed = 1'b0;
      end
    end
    if (core_low_edges >= MASK_EDGES || axi_low_edges >= MASK_EDGES)
      axi_quiet = 1'b1;

    // rst_n: masked from edge 2 to the first reg edge of the release, which
    // shows the slave state kept over the reset
    if (core_low_edges > 0 && core_low_edges <= CORE_MASK_EDGE + 1 && reg_edge)
      core_last_reg_edge = core_low_edges - 1;
    if (core_low_edges == CORE_MASK_EDGE + 1 && core_settled)
      $display("note: rst_n at cycle %0d, last reg_clk edge on edge %0d", core_fall_cycle, core_last_reg_edge);
    if ((core_low_edges > CORE_MASK_EDGE || (core_low_edges == 0 && core_long && core_since_release <= CORE_REG_EDGE))
        && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      axi_error(cycle, $sformatf("AXI VALID or READY high on edge %0d of rst_n%s",
                                 core_low_edges > 0 ? core_low_edges - 1 : core_since_release - 1,
                                 core_low_edges > 0 ? "" : " release"));
    if (core_low_edges == 0 && core_long && core_since_release == CORE_REG_EDGE + 1
        && current >= 0 && release_type[current] == RELEASE_CORE && release_cycle[current] == core_rise_cycle) begin
      response_pending = op_busy && op_write && op_aw_done && !op_b_done;
      data_pending     = op_busy && op_read && op_ar_done && !op_r_done;
      if (s_axi_bvalid !== response_pending)
        axi_error(cycle, $sformatf("BVALID %b on edge %0d of the rst_n release, write response pending %b",
                                   s_axi_bvalid, CORE_REG_EDGE, response_pending));
      if (s_axi_rvalid !== data_pending)
        axi_error(cycle, $sformatf("RVALID %b on edge %0d of the rst_n release, read data pending %b",
                                   s_axi_rvalid, CORE_REG_EDGE, data_pending));
    end

    // hold of s_axi_aresetn alone
    if (current >= 0 && release_type[current] == RELEASE_AXI && ready_cycle[current] < 0 && reg_edge
        && longint'(cycle) >= release_cycle[current] + AXI_MASK_EDGE) begin
      hold_edges++;
      if (hold_edges == HOLD_REG_EDGES) begin
        ready_cycle[current]  = longint'(cycle);
        access_cycle[current] = longint'(cycle) + 2 * SLAVE_REG_EDGES;
      end
    end

    // every VALID and READY low until READY may rise for the first handshake
    if (axi_quiet && rst_n === 1'b1 && s_axi_aresetn === 1'b1 && current >= 0
        && longint'(cycle) >= release_cycle[current]) begin
      if (release_type[current] == RELEASE_CORE || release_type[current] == RELEASE_UNTIMED)
        axi_quiet = 1'b0;
      else if (access_cycle[current] >= 0 && longint'(cycle) >= access_cycle[current] - 2)
        axi_quiet = 1'b0;
    end
    if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      axi_error(cycle, "AXI VALID or READY high in reset or in the AXI reset hold");
  endtask

  // An access offered after rst_n alone waits for the first reg edge (edge 3)
  // and then takes the slave's two reg edges. After the AXI reset hold it
  // completes on the release's first handshake edge.
  task automatic first_access_check(input logic [31:0] cycle, input logic [31:0] start);
    longint expected;
    longint release_at;
    int     current;
    current = release_count - 1;
    if (current < 0 || release_type[current] == RELEASE_UNTIMED)
      fail_run($sformatf("first access offered at cycle %0d has no timed reset release", start));
    release_at = release_cycle[current];
    if (release_type[current] == RELEASE_CORE) begin
      expected = release_at + CORE_REG_EDGE;
      if (longint'(start) > expected)
        expected += ((longint'(start) - expected + 1) / 2) * 2;
      expected += 2 * SLAVE_REG_EDGES;
    end else begin
      expected = access_cycle[current];
    end
    if (longint'(cycle) != expected)
      axi_error(cycle, $sformatf("access offered at cycle %0d, edge %0d of the reset release at cycle %0d, has its handshake on edge %0d, expected edge %0d",
                                 start, longint'(start) - release_at, release_at, longint'(cycle) - release_at,
                                 expected - release_at));
    else
      $display("note: access offered on edge %0d of the reset release at cycle %0d, handshake on edge %0d",
               longint'(start) - release_at, release_at, longint'(cycle) - release_at);
  endtask

  // first address handshake after a timed release, judged at each reg edge
  task automatic access_timing(input logic [31:0] cycle, input bit aw_handshake, input bit ar_handshake);
    longint expected;
    longint release_at;
    bit     handshake;
    bit     presented;
    handshake = aw_handshake || ar_handshake;
    presented = access_valid;
    access_valid = (snap_awvalid && snap_wvalid) || snap_arvalid;
    if (!access_pending)
      return;
    expected   = access_cycle[release_count - 1];
    release_at = release_cycle[release_count - 1];

    // rst_n alone keeps the slave state, so its first handshake is only reported
    if (release_type[release_count - 1] == RELEASE_CORE) begin
      if (handshake) begin
        $display("note: first address handshake on edge %0d of the rst_n release at cycle %0d",
                 longint'(cycle) - release_at, release_at);
        access_pending = 1'b0;
      end
      return;
    end

    if (handshake && (expected < 0 || longint'(cycle) < expected)) begin
      axi_error(cycle, $sformatf("address handshake on edge %0d of the reset release at cycle %0d, expected edge %0d",
                                 longint'(cycle) - release_at, release_at, expected < 0 ? -1 : expected - release_at));
      access_pending = 1'b0;
    end else if (expected >= 0 && longint'(cycle) >= expected) begin
      if (longint'(cycle) != expected)
        axi_error(cycle, $sformatf("edge %0d of the reset release at cycle %0d is no reg edge",
                                   expected - release_at, release_at));
      else if (presented && !handshake)
        axi_error(cycle, $sformatf("no address handshake on edge %0d of the reset release at cycle %0d",
                                   expected - release_at, release_at));
      else if (handshake)
        $display("note: first address handshake on edge %0d of the reset release at cycle %0d",
                 longint'(cycle) - release_at, release_at);
      access_pending = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic drive_pixels(input logic [31:0] next_cycle);
    while (stimulus_memory[stimulus_index][63:32] <= next_cycle) begin
      stimulus_value = stimulus_memory[stimulus_index][31:0];
      stimulus_index++;
    end
    pix_in_frame_start = stimulus_value[22];
    pix_in_line_start = stimulus_value[21];
    pix_in_de = stimulus_value[20];
    pix_in_c = stimulus_value[19:10];
    pix_in_y = stimulus_value[9:0];
    measure_input(next_cycle, stimulus_value);
  endtask

  task automatic finish_run(input logic [31:0] cycle);
    close_output_line();
    if (test_name == "workload" || test_name == "levels2") begin
      if (figure_clocks > 0)
        $display("FIGURE pixels_per_clock %0.6f", real'(figure_pixels) / real'(figure_clocks));
      if (first_output_cycle >= 0 && first_input_cycle >= 0 && input_lines_seen == 2)
        $display("FIGURE delay_lines %0.6f", real'(first_output_cycle - first_input_cycle)
                 / real'(input_line_cycle[1] - input_line_cycle[0]));
    end
    if (mismatches == 0 && op_index < op_count)
      fail_run($sformatf("%0d AXI ops left at cycle %0d", op_count - op_index, cycle));
    if (mismatches != 0)
      fail_run($sformatf("%0d mismatches in run %s", mismatches, test_name));
    $display("run %s: %0d cycles, %0d AXI ops, %0d output pixels checked", test_name, cycle,
             op_count, figure_pixels);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail_run($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
  end

  initial begin : main
    logic [31:0] cycle;
    logic        previous_phase;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    axi_trace = $test$plusargs("axi_trace");
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 8;
    mismatches            = 0;
    expected_frame        = -1;
    expected_row          = 0;
    expected_line_cycle   = 0;
    optional_state        = OPTIONAL_UNDECIDED;
    optional_frames       = 0;
    first_input_cycle     = -1;
    first_output_cycle    = -1;
    input_lines_seen      = 0;
    output_line_open      = 1'b0;
    figure_pixels         = 0;
    figure_clocks         = 0;
    edge_count            = 0;
    op_index              = 0;
    op_busy               = 1'b0;
    reset_index           = 0;
    stimulus_index        = 0;
    expected_index        = 0;
    stimulus_value        = '0;
    expected_value        = '0;
    core_low_edges        = 0;
    axi_low_edges         = 0;
    core_since_release    = 0;
    axi_since_release     = 0;
    core_fall_cycle       = -1;
    core_rise_cycle       = -1;
    axi_fall_cycle        = -1;
    axi_rise_cycle        = -1;
    core_settled          = 1'b0;
    core_long             = 1'b0;
    core_last_reg_edge    = -1;
    mask_timed            = 1'b0;
    mask_cycle            = -1;
    axi_quiet             = 1'b0;
    release_count         = 0;
    access_pending        = 1'b0;
    access_valid          = 1'b0;
    held_bvalid           = 1'b0;
    held_rvalid           = 1'b0;
    drive_pending         = 1'b0;

    // inputs idle, both resets asserted
    rst_n              = 1'b0;
    s_axi_aresetn      = 1'b0;
    pix_in_y           = '0;
    pix_in_c           = '0;
    pix_in_de          = 1'b0;
    pix_in_line_start  = 1'b0;
    pix_in_frame_start = 1'b0;
    scan_in            = '0;
    scan_en            = 1'b0;
    scan_mode          = 1'b0;
    master_reset();

    load_vectors();
    $display("run %s: %0d AXI ops, %0d reset events, %0d cycles", test_name, op_count, reset_count, end_cycle);

    // preamble: hold both resets, release, wait for the first reg_clk edge
    for (int count = 0; count < PREAMBLE; count++) begin
      @(negedge clk);
      count_reset_edges();
      if (count >= MASK_EDGES
          && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail_run("AXI VALID or READY high in reset");
      if (count >= PREAMBLE - 16 && {pix_out_frame_start, pix_out_line_start, pix_out_de, pix_out_c, pix_out_y} !== '0)
        fail_run("pixel outputs not 0 in reset");
      if (count >= MASK_EDGES && reg_clk_phase !== 1'b0)
        fail_run("reg_clk_phase not low in core reset");
    end
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    for (int count = 0; ; count++) begin
      @(negedge clk);
      count_reset_edges();
      if (reg_clk_phase === 1'b1)
        break;
      if (count > 64)
        fail_run("reg_clk_phase never rose after reset");
    end

    // cycle -1: the next rising edge is the first reg_clk edge
    last_slave_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                          s_axi_bresp, s_axi_rresp};
    last_slave_data = {s_axi_rdata, s_axi_bresp, s_axi_rresp};
    previous_phase_output = reg_clk_phase;
    apply_resets(0);
    take_snapshot();
    edge_pending = 1'b1;
    axi_edge(0);
    drive_pixels(0);

    cycle = 0;
    forever begin
      @(negedge clk);
      count_reset_edges();
      previous_phase = edge_pending;
      edge_pending = 1'b0;

      check_outputs(cycle);
      measure_output(cycle);
      axi_monitor(cycle, previous_phase);
      reset_timing(cycle, previous_phase === 1'b1);
      if (cycle == end_cycle)
        finish_run(cycle);

      // resets first, so that the master acts on the levels the coming edge samples
      apply_resets(cycle + 1);
      if (reg_clk_phase === 1'b1) begin
        take_snapshot();
        edge_pending = 1'b1;
        axi_edge(cycle + 1);
      end
      drive_pixels(cycle + 1);
      cycle++;
    end
  end

endmodule
