// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Control outputs known after reset release
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.474;
  localparam real RX_PERIOD_NS   = 10.0;

  logic        core_clk = 1'b0;
  logic        rx_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n   = 1'b0;

  logic [31:0] vertex_tdata;
  logic        vertex_tvalid;
  logic        vertex_tlast;
  logic        status_overflow;
  logic        status_split_limited;
  logic        status_config_error;
  logic        status_frame_error;
  logic [7:0]  scan_out;

  real    reset_ns;
  real    settle_ns;
  integer cycles;
  integer errors    = 0;
  integer data_xs   = 0;
  integer samples   = 0;
  logic   checking  = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RX_PERIOD_NS / 2)   rx_clk   = ~rx_clk;

  // Function mode with the pixel input idle
  edgel_linker dut (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .pixel_tdata          (8'h00),
    .pixel_tvalid         (1'b0),
    .pixel_tuser          (1'b0),
    .pixel_tlast          (1'b0),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .vertex_tdata         (vertex_tdata),
    .vertex_tvalid        (vertex_tvalid),
    .vertex_tlast         (vertex_tlast),
    .status_overflow      (status_overflow),
    .status_split_limited (status_split_limited),
    .status_config_error  (status_config_error),
    .status_frame_error   (status_frame_error),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  wire [12:0] controls = {vertex_tvalid, vertex_tlast, status_overflow, status_split_limited,
                          status_config_error, status_frame_error, scan_out};

  task automatic check_outputs(input string when);
    samples = samples + 1;
    if ($isunknown(controls) || vertex_tvalid !== 1'b0) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR %0.3f ns %s: vertex_tvalid=%b vertex_tlast=%b status=%b%b%b%b scan_out=%b",
                 $realtime, when, vertex_tvalid, vertex_tlast, status_overflow, status_split_limited,
                 status_config_error, status_frame_error, scan_out);
    end
    if ($isunknown(vertex_tdata))
      data_xs = data_xs + 1;
  endtask

  always @(controls)
    if (checking)
      check_outputs("change");

  always @(posedge core_clk)
    if (checking)
      check_outputs("core_clk edge");

  always @(posedge rx_clk)
    if (checking)
      check_outputs("rx_clk edge");

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("settle_ns=%f", settle_ns)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR missing +reset_ns, +settle_ns or +cycles");
      $finish;
    end
    #(reset_ns);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    $display("RELEASE %0.3f ns", $realtime);
    #(settle_ns);
    checking = 1'b1;
    check_outputs("window start");
    #(cycles * CORE_PERIOD_NS);
    check_outputs("window end");
    $display("DATA_X %0d", data_xs);
    $display("RESULT %0d errors in %0d samples up to %0.3f ns", errors, samples, $realtime);
    $finish;
  end

endmodule
