// ----------------------------------------------------------------------------
// edgel_localizer.sv
// Gradient magnitude, sector, NMS and sub-pixel offset
// ----------------------------------------------------------------------------
module edgel_localizer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               g_valid,
    input  logic [10:0]        g_x,
    input  logic [11:0]        g_y,
    input  logic               g_sof,
    input  logic               g_eof,
    input  logic               g_abort,
    input  logic signed [11:0] g_gx,
    input  logic signed [11:0] g_gy,
    input  logic [11:0]        frm_width,
    input  logic [12:0]        frm_height,
    input  logic [7:0]         frm_low,
    input  logic [7:0]         frm_high,
    output logic               e_valid,
    output logic [10:0]        e_x,
    output logic [11:0]        e_y,
    output logic               e_sof,
    output logic               e_eof,
    output logic               e_abort,
    output logic               e_edgel,
    output logic [1:0]         e_sector,
    output logic signed [4:0]  e_offset,
    output logic               e_strong
);

  // ----------------------------------------------------------------------------
  // Beat pipeline
  // ----------------------------------------------------------------------------
  // Index i holds the beat i cycles after the input. The row memories are
  // accessed from stage 3 and their data joins the beat in stage 5, so every
  // beat leaves exactly ten cycles after it arrives.
  localparam int LAST = 9;

  logic        beat_valid [1:LAST];
  logic        beat_sof   [1:LAST];
  logic        beat_eof   [1:LAST];
  logic        beat_abort [1:LAST];
  logic [10:0] beat_x     [1:LAST];
  logic [11:0] beat_y     [1:LAST];
  logic        beat_pixel [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= LAST; i++) begin
        beat_valid[i] <= 1'b0;
        beat_sof[i]   <= 1'b0;
        beat_eof[i]   <= 1'b0;
        beat_abort[i] <= 1'b0;
      end
    end else begin
      beat_valid[1] <= g_valid;
      beat_sof[1]   <= g_valid & g_sof;
      beat_eof[1]   <= g_valid & g_eof;
      beat_abort[1] <= g_valid & g_abort;
      for (int i = 2; i <= LAST; i++) begin
        beat_valid[i] <= beat_valid[i-1];
        beat_sof[i]   <= beat_sof[i-1];
        beat_eof[i]   <= beat_eof[i-1];
        beat_abort[i] <= beat_abort[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_x[1] <= g_x;
    beat_y[1] <= g_y;
    for (int i = 2; i <= LAST; i++) begin
      beat_x[i] <= beat_x[i-1];
      beat_y[i] <= beat_y[i-1];
    end
  end

  always_comb begin
    for (int i = 1; i <= LAST; i++) begin
      beat_pixel[i] = beat_valid[i] & ~beat_abort[i];
    end
  end

  // ----------------------------------------------------------------------------
  // Thresholds
  // ----------------------------------------------------------------------------
  // The copy taken at g_sof goes live only when the start of frame reaches the
  // suppression stage, so the tail of the previous frame keeps its own values.
  logic [7:0] staged_low;
  logic [7:0] staged_high;
  logic [7:0] active_low;
  logic [7:0] active_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_low  <= 8'd16;
      staged_high <= 8'd48;
      active_low  <= 8'd16;
      active_high <= 8'd48;
    end else begin
      if (g_valid && g_sof) begin
        staged_low  <= frm_low;
        staged_high <= frm_high;
      end
      if (beat_sof[5]) begin
        active_low  <= staged_low;
        active_high <= staged_high;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Magnitude and sector
  // ----------------------------------------------------------------------------
  logic signed [11:0] input_gx;
  logic signed [11:0] input_gy;

  always_ff @(posedge clk) begin
    input_gx <= g_gx;
    input_gy <= g_gy;
  end

  // absolute values
  logic [10:0] negated_gx;
  logic [10:0] negated_gy;
  logic [10:0] abs_x;
  logic [10:0] abs_y;
  logic        abs_opposite;

  always_comb begin
    negated_gx = ~input_gx[10:0] + 11'd1;
    negated_gy = ~input_gy[10:0] + 11'd1;
  end

  always_ff @(posedge clk) begin
    abs_x        <= input_gx[11] ? negated_gx : input_gx[10:0];
    abs_y        <= input_gy[11] ? negated_gy : input_gy[10:0];
    abs_opposite <= input_gx[11] ^ input_gy[11];
  end

  // sector tests against tan(22.5) as 13/32
  logic [15:0] scaled_x;
  logic [15:0] scaled_y;
  logic [15:0] weighted_x;
  logic [15:0] weighted_y;
  logic [11:0] magnitude_sum;
  logic [1:0]  sector_next;

  always_comb begin
    scaled_x      = {abs_x, 5'b00000};
    scaled_y      = {abs_y, 5'b00000};
    weighted_x    = {2'b00, abs_x, 3'b000} + {3'b000, abs_x, 2'b00} + {5'b00000, abs_x};
    weighted_y    = {2'b00, abs_y, 3'b000} + {3'b000, abs_y, 2'b00} + {5'b00000, abs_y};
    magnitude_sum = {1'b0, abs_x} + {1'b0, abs_y};
    if (scaled_y <= weighted_x) begin
      sector_next = 2'd0;
    end else if (scaled_x <= weighted_y) begin
      sector_next = 2'd2;
    end else if (!abs_opposite) begin
      sector_next = 2'd1;
    end else begin
      sector_next = 2'd3;
    end
  end

  logic [11:0] magnitude [3:5];
  logic [1:0]  sector;

  always_ff @(posedge clk) begin
    magnitude[3] <= magnitude_sum;
    magnitude[4] <= magnitude[3];
    magnitude[5] <= magnitude[4];
    sector       <= sector_next;
  end

  // ----------------------------------------------------------------------------
  // Row memories
  // ----------------------------------------------------------------------------
  // Pixel row y keeps its gradients in M(y mod 2), so M(y mod 2) is read for
  // row y-2 and then overwritten in place, while the other macro gives row y-1.
  // Each word holds four {sector, magnitude} entries, lane k at bits 16k+13:16k.
  logic [1:0]  access_lane;
  logic        read_issue;
  logic        write_issue;
  logic        write_parity;
  logic [13:0] assembled [0:2];
  logic [63:0] memory_din;
  logic [8:0]  memory_address;
  logic        m0_men;
  logic        m0_wen;
  logic        m1_men;
  logic        m1_wen;
  logic [63:0] m0_dout;
  logic [63:0] m1_dout;

  always_comb begin
    access_lane    = beat_x[3][1:0];
    read_issue     = beat_pixel[3] & (access_lane == 2'd0);
    write_issue    = beat_pixel[3] & (access_lane == 2'd3);
    write_parity   = beat_y[3][0];
    memory_address = beat_x[3][10:2];
    memory_din     = {2'b00, sector, magnitude[3],
                      2'b00, assembled[2],
                      2'b00, assembled[1],
                      2'b00, assembled[0]};
    m0_men         = read_issue | (write_issue & ~write_parity);
    m0_wen         = write_issue & ~write_parity;
    m1_men         = read_issue | (write_issue & write_parity);
    m1_wen         = write_issue & write_parity;
  end

  // word assembly
  always_ff @(posedge clk) begin
    if (beat_pixel[3]) begin
      case (access_lane)
        2'd0: assembled[0] <= {sector, magnitude[3]};
        2'd1: assembled[1] <= {sector, magnitude[3]};
        2'd2: assembled[2] <= {sector, magnitude[3]};
        default: ;
      endcase
    end
  end

  sram_512x64 m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (m0_men),
    .wen     (m0_wen),
    .addr    (memory_address),
    .din     (memory_din),
    .bm      ({64{1'b1}}),
    .dout    (m0_dout)
  );

  sram_512x64 m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (m1_men),
    .wen     (m1_wen),
    .addr    (memory_address),
    .din     (memory_din),
    .bm      ({64{1'b1}}),
    .dout    (m1_dout)
  );

  // ----------------------------------------------------------------------------
  // Window join
  // ----------------------------------------------------------------------------
  // The lane 0 beat meets its read data in this stage. Lanes 1 to 3 of the
  // word are held for the following beats.
  logic [1:0]  join_lane;
  logic [63:0] centre_word;
  logic [63:0] north_word;
  logic [13:0] held_centre [1:3];
  logic [11:0] held_north  [1:3];
  logic [13:0] centre_entry;
  logic [11:0] north_entry;

  always_comb begin
    join_lane   = beat_x[5][1:0];
    centre_word = beat_y[5][0] ? m0_dout : m1_dout;
    north_word  = beat_y[5][0] ? m1_dout : m0_dout;
    case (join_lane)
      2'd1: begin
        centre_entry = held_centre[1];
        north_entry  = held_north[1];
      end
      2'd2: begin
        centre_entry = held_centre[2];
        north_entry  = held_north[2];
      end
      2'd3: begin
        centre_entry = held_centre[3];
        north_entry  = held_north[3];
      end
      default: begin
        centre_entry = centre_word[13:0];
        north_entry  = north_word[11:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_pixel[5] && join_lane == 2'd0) begin
      for (int k = 1; k <= 3; k++) begin
        held_centre[k] <= centre_word[16*k +: 14];
        held_north[k]  <= north_word[16*k +: 12];
      end
    end
  end

  // 3x3 window of magnitudes
  logic [11:0] north_west;
  logic [11:0] north;
  logic [11:0] north_east;
  logic [11:0] west;
  logic [11:0] centre;
  logic [11:0] east;
  logic [11:0] south_west;
  logic [11:0] south;
  logic [11:0] south_east;
  logic [1:0]  centre_sector;
  logic [1:0]  east_sector;

  always_ff @(posedge clk) begin
    if (beat_pixel[5]) begin
      north_west    <= north;
      north         <= north_east;
      north_east    <= north_entry;
      west          <= centre;
      centre        <= east;
      east          <= centre_entry[11:0];
      centre_sector <= east_sector;
      east_sector   <= centre_entry[13:12];
      south_west    <= south;
      south         <= south_east;
      south_east    <= magnitude[5];
    end
  end

  // ----------------------------------------------------------------------------
  // Suppression
  // ----------------------------------------------------------------------------
  logic [11:0] minus;
  logic [11:0] plus;
  logic        interior;
  logic        is_maximum;
  logic        above_low;
  logic        above_high;
  logic        numerator_negative;
  logic [11:0] numerator_abs;
  logic [12:0] denominator;

  always_comb begin
    case (centre_sector)
      2'd0: begin
        minus = west;
        plus  = east;
      end
      2'd1: begin
        minus = north_west;
        plus  = south_east;
      end
      2'd2: begin
        minus = north;
        plus  = south;
      end
      default: begin
        minus = south_west;
        plus  = north_east;
      end
    endcase
    interior           = (beat_x[6] >= 11'd6) & (beat_y[6] >= 12'd6);
    is_maximum         = (centre > minus) & (centre >= plus);
    above_low          = centre[11:2] >= {2'b00, active_low};
    above_high         = centre[11:2] >= {2'b00, active_high};
    numerator_negative = plus < minus;
    numerator_abs      = numerator_negative ? minus - plus : plus - minus;
    denominator        = {centre, 1'b0} - {1'b0, minus} - {1'b0, plus};
  end

  // ----------------------------------------------------------------------------
  // Division
  // ----------------------------------------------------------------------------
  // For an edgel |num| <= den, and |num| = den exactly when plus equals the
  // centre, so that case gives 8 directly and the divider only forms the three
  // low quotient bits of floor(8*|num|/den) from a remainder below den.
  logic        divide_edgel    [7:LAST];
  logic        divide_strong   [7:LAST];
  logic [1:0]  divide_sector   [7:LAST];
  logic        divide_negative [7:LAST];
  logic        divide_full     [7:LAST];
  logic [12:0] divide_rest     [7:LAST];
  logic [12:0] divide_den      [7:LAST];
  logic [2:0]  divide_quotient [7:LAST];
  logic [14:0] trial           [7:LAST];
  logic [12:0] rest_next       [7:LAST];
  logic        bit_next        [7:LAST];

  always_comb begin
    for (int i = 7; i <= LAST; i++) begin
      trial[i]     = {1'b0, divide_rest[i], 1'b0} - {2'b00, divide_den[i]};
      bit_next[i]  = ~trial[i][14];
      rest_next[i] = bit_next[i] ? trial[i][12:0] : {divide_rest[i][11:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 7; i <= LAST; i++) begin
        divide_edgel[i] <= 1'b0;
      end
    end else begin
      divide_edgel[7] <= beat_pixel[6] & interior & is_maximum & above_low;
      for (int i = 8; i <= LAST; i++) begin
        divide_edgel[i] <= divide_edgel[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    divide_strong[7]   <= above_high;
    divide_sector[7]   <= centre_sector;
    divide_negative[7] <= numerator_negative;
    divide_full[7]     <= centre == plus;
    divide_rest[7]     <= {1'b0, numerator_abs};
    divide_den[7]      <= denominator;
    divide_quotient[7] <= 3'd0;
    for (int i = 8; i <= LAST; i++) begin
      divide_strong[i]   <= divide_strong[i-1];
      divide_sector[i]   <= divide_sector[i-1];
      divide_negative[i] <= divide_negative[i-1];
      divide_full[i]     <= divide_full[i-1];
      divide_rest[i]     <= rest_next[i-1];
      divide_den[i]      <= divide_den[i-1];
      divide_quotient[i] <= {divide_quotient[i-1][1:0], bit_next[i-1]};
    end
  end

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------
  logic [4:0] offset_abs;
  logic [4:0] offset_signed;

  always_comb begin
    offset_abs    = divide_full[LAST] ? 5'd8 : {2'b00, divide_quotient[LAST][1:0], bit_next[LAST]};
    offset_signed = divide_negative[LAST] ? -offset_abs : offset_abs;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_sof   <= 1'b0;
      e_eof   <= 1'b0;
      e_abort <= 1'b0;
      e_edgel <= 1'b0;
    end else begin
      e_valid <= beat_valid[LAST];
      e_sof   <= beat_sof[LAST];
      e_eof   <= beat_eof[LAST];
      e_abort <= beat_abort[LAST];
      e_edgel <= divide_edgel[LAST];
    end
  end

  always_ff @(posedge clk) begin
    e_x      <= beat_x[LAST] - 11'd3;
    e_y      <= beat_y[LAST] - 12'd3;
    e_sector <= divide_edgel[LAST] ? divide_sector[LAST] : 2'd0;
    e_offset <= divide_edgel[LAST] ? offset_signed : 5'sd0;
    e_strong <= divide_edgel[LAST] & divide_strong[LAST];
  end

endmodule
