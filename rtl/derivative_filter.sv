// ----------------------------------------------------------------------------
// derivative_filter.sv
// Separable 5x5 Gaussian-derivative gradient filter
// ----------------------------------------------------------------------------

module derivative_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pix_valid,
  input  logic [7:0]         pix_data,
  input  logic [10:0]        pix_x,
  input  logic [11:0]        pix_y,
  input  logic               pix_sof,
  input  logic               pix_eof,
  input  logic               pix_abort,
  input  logic [11:0]        frm_width,
  input  logic [12:0]        frm_height,
  output logic               g_valid,
  output logic [10:0]        g_x,
  output logic [11:0]        g_y,
  output logic               g_sof,
  output logic               g_eof,
  output logic               g_abort,
  output logic signed [11:0] g_gx,
  output logic signed [11:0] g_gy
);

  // Beat markers and coordinates that travel with the data
  typedef struct packed {
    logic        valid;
    logic        pixel;
    logic        sof;
    logic        eof;
    logic        aborted;
    logic [10:0] x;
    logic [11:0] y;
  } beat_t;

  localparam beat_t IDLE_BEAT = '0;

  // Stages after the input register
  //   1 row buffer access
  //   2 row buffer read in flight
  //   3 column select
  //   4 vertical sums
  //   5 horizontal pairs
  //   6 gradient sums
  beat_t beat_1;
  beat_t beat_2;
  beat_t beat_3;
  beat_t beat_4;
  beat_t beat_5;
  beat_t beat_6;
  beat_t beat_in;

  always_comb begin
    beat_in.valid   = pix_valid;
    beat_in.pixel   = pix_valid & ~pix_abort;
    beat_in.sof     = pix_valid & pix_sof;
    beat_in.eof     = pix_valid & pix_eof;
    beat_in.aborted = pix_valid & pix_abort;
    beat_in.x       = pix_x;
    beat_in.y       = pix_y;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_1 <= IDLE_BEAT;
      beat_2 <= IDLE_BEAT;
      beat_3 <= IDLE_BEAT;
      beat_4 <= IDLE_BEAT;
      beat_5 <= IDLE_BEAT;
      beat_6 <= IDLE_BEAT;
    end else begin
      beat_1 <= beat_in;
      beat_2 <= beat_1;
      beat_3 <= beat_2;
      beat_4 <= beat_3;
      beat_5 <= beat_4;
      beat_6 <= beat_5;
    end
  end

  // ==========================================================================
  // Row buffers P0..P3
  // ==========================================================================

  // Row y is kept in buffer y mod 4, four pixels per word at word x/4. The
  // word of a group is read for all four buffers on the group's first pixel
  // and the new row's group is written on its fourth pixel. A pixel is never
  // both, so each single-port macro sees at most one access per cycle, and a
  // row can follow the previous one without a gap. The captured word stays
  // valid until the next group's read lands, which is after this group's
  // last pixel has left the column select.
  logic [7:0]  pixel_1;
  logic [7:0]  group_byte [3];
  logic        group_read;
  logic        group_write;
  logic [3:0]  buffer_men;
  logic [3:0]  buffer_wen;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_din;
  logic [31:0] buffer_dout [4];

  always_ff @(posedge clk) begin
    if (pix_valid && !pix_abort) begin
      pixel_1 <= pix_data;
    end
  end

  assign group_read  = beat_1.pixel && beat_1.x[1:0] == 2'd0;
  assign group_write = beat_1.pixel && beat_1.x[1:0] == 2'd3;
  assign buffer_addr = beat_1.x[10:2];
  assign buffer_din  = {pixel_1, group_byte[2], group_byte[1], group_byte[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_men[b] = group_read | (group_write & (beat_1.y[1:0] == 2'(b)));
      buffer_wen[b] = group_write;
    end
  end

  // Group assembly
  always_ff @(posedge clk) begin
    if (beat_1.pixel && beat_1.x[1:0] != 2'd3) begin
      group_byte[beat_1.x[1:0]] <= pixel_1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_row_buffer
    sram_512x32 u_row_buffer (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (buffer_men[b]),
      .wen     (buffer_wen[b]),
      .addr    (buffer_addr),
      .din     (buffer_din),
      .bm      ('1),
      .dout    (buffer_dout[b])
    );
  end

  // Current pixel delay to the column select
  logic [7:0] pixel_2;
  logic [7:0] pixel_3;

  always_ff @(posedge clk) begin
    if (beat_1.pixel) begin
      pixel_2 <= pixel_1;
    end
    if (beat_2.pixel) begin
      pixel_3 <= pixel_2;
    end
  end

  // ==========================================================================
  // Column select
  // ==========================================================================

  // Rows above the first row of the frame read as zero. Those buffers still
  // hold the previous frame, or nothing after reset.
  logic [7:0] column_in [5];
  logic [7:0] column_4 [5];
  logic [1:0] source_buffer [1:4];

  always_comb begin
    column_in[0] = pixel_3;
    for (int k = 1; k <= 4; k++) begin
      source_buffer[k] = 2'(beat_3.y[1:0] - 2'(k));
      if (beat_3.y >= 12'(k)) begin
        column_in[k] = buffer_dout[source_buffer[k]][8*beat_3.x[1:0] +: 8];
      end else begin
        column_in[k] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_3.pixel) begin
      for (int k = 0; k <= 4; k++) begin
        column_4[k] <= column_in[k];
      end
    end
  end

  // ==========================================================================
  // Vertical sums
  // ==========================================================================

  // column_4[k] holds row y-k
  logic        [11:0] smooth_in;
  logic signed [10:0] derivative_in;
  logic        [11:0] smooth_5;
  logic signed [10:0] derivative_5;

  assign smooth_in = 12'(column_4[4]) + 12'(column_4[0])
                   + ((12'(column_4[3]) + 12'(column_4[1])) << 2)
                   + 12'(column_4[2]) * 12'd6;

  assign derivative_in = (11'(column_4[0]) - 11'(column_4[4]))
                       + ((11'(column_4[1]) - 11'(column_4[3])) <<< 1);

  always_ff @(posedge clk) begin
    if (beat_4.pixel) begin
      smooth_5     <= smooth_in;
      derivative_5 <= derivative_in;
    end
  end

  // ==========================================================================
  // Horizontal pairs
  // ==========================================================================

  // history[i] holds the sums of column x-1-i
  logic        [11:0] smooth_history [4];
  logic signed [10:0] derivative_history [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        smooth_history[i]     <= '0;
        derivative_history[i] <= '0;
      end
    end else if (beat_5.pixel) begin
      smooth_history[0]     <= smooth_5;
      derivative_history[0] <= derivative_5;
      for (int i = 1; i < 4; i++) begin
        smooth_history[i]     <= smooth_history[i-1];
        derivative_history[i] <= derivative_history[i-1];
      end
    end
  end

  logic signed [12:0] gx_outer;
  logic signed [12:0] gx_inner;
  logic signed [11:0] gy_outer;
  logic signed [11:0] gy_inner;
  logic signed [13:0] gy_centre;

  always_ff @(posedge clk) begin
    if (beat_5.pixel) begin
      gx_outer  <= $signed({1'b0, smooth_5}) - $signed({1'b0, smooth_history[3]});
      gx_inner  <= $signed({1'b0, smooth_history[0]}) - $signed({1'b0, smooth_history[2]});
      gy_outer  <= 12'(derivative_5) + 12'(derivative_history[3]);
      gy_inner  <= 12'(derivative_history[0]) + 12'(derivative_history[2]);
      gy_centre <= (14'(derivative_history[1]) <<< 2) + (14'(derivative_history[1]) <<< 1);
    end
  end

  // ==========================================================================
  // Gradient sums
  // ==========================================================================

  logic signed [14:0] gx_sum;
  logic signed [14:0] gy_sum;

  assign gx_sum = 15'(gx_outer) + (15'(gx_inner) <<< 1);
  assign gy_sum = 15'(gy_outer) + (15'(gy_inner) <<< 2) + 15'(gy_centre);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      g_sof   <= 1'b0;
      g_eof   <= 1'b0;
      g_abort <= 1'b0;
      g_x     <= '0;
      g_y     <= '0;
      g_gx    <= '0;
      g_gy    <= '0;
    end else begin
      g_valid <= beat_6.valid;
      g_sof   <= beat_6.sof;
      g_eof   <= beat_6.eof;
      g_abort <= beat_6.aborted;
      g_x     <= beat_6.x;
      g_y     <= beat_6.y;
      if (beat_6.pixel) begin
        g_gx <= 12'(gx_sum >>> 4);
        g_gy <= 12'(gy_sum >>> 4);
      end
    end
  end

endmodule
