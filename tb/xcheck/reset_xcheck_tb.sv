// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Control outputs known after reset release
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.474;
  localparam real RX_PERIOD_NS   = 10.0;

  // Frame sent before the rx reset, in rows of W pixels
  localparam int W          = 256;
  localparam int H          = 16;
  localparam int FRAME_ROWS = 12;
  localparam int GRAY       = 100;

  logic        core_clk = 1'b0;
  logic        rx_clk   = 1'b0;
  logic        core_rst_n;
  logic        rx_rst_n;

  logic [7:0]  pixel_tdata  = 8'h00;
  logic        pixel_tvalid = 1'b0;
  logic        pixel_tuser  = 1'b0;
  logic        pixel_tlast  = 1'b0;

  logic [31:0] vertex_tdata;
  logic        vertex_tvalid;
  logic        vertex_tlast;
  logic        status_overflow;
  logic        status_split_limited;
  logic        status_config_error;
  logic        status_frame_error;
  logic [7:0]  scan_out;

  string  reset_case;
  real    reset_ns;
  real    settle_ns;
  integer cycles;
  integer errors    = 0;
  integer data_xs   = 0;
  integer samples   = 0;
  logic   checking  = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RX_PERIOD_NS / 2)   rx_clk   = ~rx_clk;

  // Function mode
  edgel_linker dut (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .pixel_tdata          (pixel_tdata),
    .pixel_tvalid         (pixel_tvalid),
    .pixel_tuser          (pixel_tuser),
    .pixel_tlast          (pixel_tlast),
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
  // Pixel input
  // ==========================================================================

  // Beats change on the falling edge, half a period from the sampling edge
  task automatic send_beat(input logic tuser, input logic tlast, input logic [7:0] data);
    @(negedge rx_clk);
    pixel_tvalid = 1'b1;
    pixel_tuser  = tuser;
    pixel_tlast  = tlast;
    pixel_tdata  = data;
  endtask

  task automatic send_idle();
    @(negedge rx_clk);
    pixel_tvalid = 1'b0;
    pixel_tuser  = 1'b0;
    pixel_tlast  = 1'b0;
  endtask

  // H x W settings, default thresholds and tolerances
  task automatic send_packet();
    logic [7:0] body [10];
    body = '{8'd10, 8'(H), 8'(H >> 8), 8'(W), 8'(W >> 8), 8'd16, 8'd48, 8'd16, 8'd16, 8'd0};
    send_beat(1'b1, 1'b1, 8'h00);
    foreach (body[i])
      send_beat(1'b0, i == 9, body[i]);
    send_idle();
  endtask

  // A flat frame cut 100 pixels into row FRAME_ROWS, so strip 0 is closed
  // and strip 1 still open when the rx reset comes
  task automatic send_frame_start();
    for (int y = 0; y <= FRAME_ROWS; y++)
      for (int x = 0; x < W && (y < FRAME_ROWS || x < 100); x++)
        send_beat(x == 0 && y == 0, x == W - 1, 8'(GRAY));
    send_idle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic release_resets();
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    $display("RELEASE %0.3f ns", $realtime);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", reset_case) || !$value$plusargs("reset_ns=%f", reset_ns)
        || !$value$plusargs("settle_ns=%f", settle_ns) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR missing +case, +reset_ns, +settle_ns or +cycles");
      $finish;
    end
    if (reset_case != "both" && reset_case != "core" && reset_case != "rx") begin
      $display("ERROR unknown case %s", reset_case);
      $finish;
    end

    // core_rst_n alone starts from power-up with rx_rst_n never asserted. The
    // rx reset keeps the core's state, so it follows a reset of both.
    core_rst_n = 1'b0;
    rx_rst_n   = (reset_case == "core") ? 1'b1 : 1'b0;
    #(reset_ns);
    release_resets();
    #(settle_ns);
    checking = 1'b1;
    check_outputs("window start");

    if (reset_case == "rx") begin
      send_packet();
      repeat (4)
        send_idle();
      send_frame_start();
      rx_rst_n = 1'b0;
      #(reset_ns);
      release_resets();
    end

    #(cycles * CORE_PERIOD_NS);
    check_outputs("window end");
    $display("FRAME_ERROR %b", status_frame_error);
    $display("DATA_X %0d", data_xs);
    $display("RESULT %0d errors in %0d samples up to %0.3f ns", errors, samples, $realtime);
    $finish;
  end

endmodule
