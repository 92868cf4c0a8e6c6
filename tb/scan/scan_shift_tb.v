// ----------------------------------------------------------------------------
// scan_shift_tb.v
// Shift-mode flush of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer MAX_CYCLES = 65536;
  localparam real    PERIOD_NS  = 40.0;

  reg        core_clk;
  reg        rx_clk;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  reg  [7:0] stimulus [0:MAX_CYCLES-1];
  integer    cycles;
  integer    cycle;

  // Shift mode with both resets released and the pixel input idle
  edgel_linker dut (
    .core_clk             (core_clk),
    .core_rst_n           (1'b1),
    .rx_clk               (rx_clk),
    .rx_rst_n             (1'b1),
    .pixel_tdata          (8'h00),
    .pixel_tvalid         (1'b0),
    .pixel_tuser          (1'b0),
    .pixel_tlast          (1'b0),
    .vertex_tdata         (),
    .vertex_tvalid        (),
    .vertex_tlast         (),
    .status_overflow      (),
    .status_split_limited (),
    .status_config_error  (),
    .status_frame_error   (),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Cycle n: scan_in is set, scan_out is sampled after n rising edges, then
  // both clocks rise together
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR no +cycles or more than %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb("stimulus.txt", stimulus, 0, cycles - 1);
    core_clk = 1'b0;
    rx_clk   = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 4);
      $display("OUT %0d %b", cycle, scan_out);
      #(PERIOD_NS / 4);
      core_clk = 1'b1;
      rx_clk   = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      rx_clk   = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
