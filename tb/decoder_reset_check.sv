// ----------------------------------------------------------------------------
// decoder_reset_check.sv
// Decoder reset and input stage change only at core_clk edges
// ----------------------------------------------------------------------------

// The decoder takes its rx reset input as data in its core_clk flops, and its
// queue takes the input stage's valid and beat, so each of these must change
// only at a core_clk rising edge while core_rst_n is high. The rx reset clears
// the crossing's valid between edges, and a zero-delay simulation gives every
// flop the same value, so the race shows only as a change between edges. The
// gate netlists have no decoder hierarchy and the sign-off bench must not
// reach inside the design, so this check is bound in by the RTL assertion
// bench alone.
module decoder_reset_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       in_rst_n,
  input logic       stage_valid,
  input logic [9:0] stage_beat
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_rise  = -1.0;
  bit      reset_seen = 1'b0;

  always @(posedge core_clk)
    last_rise = $realtime;

  always @(negedge core_rst_n)
    reset_seen = 1'b1;

  // A flop output changes in the time step of its clock edge
  task automatic check_edge(input string name, input logic [9:0] value);
    if (reset_seen && core_rst_n === 1'b1 && $realtime != last_rise)
      $error("decoder %s changed to 'h%0h at %.3f ns, %.3f ns after the last core_clk rising edge",
             name, value, $realtime, $realtime - last_rise);
  endtask

  always @(in_rst_n)
    check_edge("in_rst_n", 10'(in_rst_n));

  always @(stage_valid)
    check_edge("stage_valid", 10'(stage_valid));

  always @(stage_beat)
    check_edge("stage_beat", stage_beat);

endmodule

bind edgel_linker decoder_reset_check u_decoder_reset_check (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .in_rst_n    (u_config.in_rst_n),
  .stage_valid (u_config.stage_valid),
  .stage_beat  (u_config.stage_beat)
);
