// ----------------------------------------------------------------------------
// sram_256x32.sv
// Single-port SRAM wrapper with registered read data
// ----------------------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout
);

  logic        macro_men;
  logic        macro_wen;
  logic [31:0] macro_dout;
  logic        read_issued;
  logic [31:0] dout_q;

  // Scan shift must not disturb the array
  assign macro_men = men & ~scan_en;
  assign macro_wen = wen & ~scan_en;

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read capture
  // The wrapper has no reset port, so read_issued settles on the first clock
  // edge. Both registers only follow the macro pins and hold no state.
  always_ff @(posedge clk) begin
    read_issued <= macro_men & ~wen;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout_q <= macro_dout;
    end
  end

  assign dout = dout_q;

endmodule
