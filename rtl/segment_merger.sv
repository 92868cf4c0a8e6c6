// ----------------------------------------------------------------------------
// segment_merger.sv
// Streaming total-least-squares merge of adjacent segments
// ----------------------------------------------------------------------------

module segment_merger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               seg_valid,
  input  logic               seg_first,
  input  logic               seg_last,
  input  logic               seg_unscanned,
  input  logic [15:0]        seg_sx,
  input  logic [15:0]        seg_sy,
  input  logic [15:0]        seg_ex,
  input  logic [15:0]        seg_ey,
  input  logic [11:0]        seg_n,
  input  logic signed [25:0] seg_su,
  input  logic signed [18:0] seg_sv,
  input  logic [37:0]        seg_suu,
  input  logic [22:0]        seg_svv,
  input  logic signed [30:0] seg_suv,
  input  logic [7:0]         seg_merge_tol,
  output logic               v_valid,
  output logic [15:0]        v_x,
  output logic [15:0]        v_y,
  output logic               v_last
);

  typedef struct packed {
    logic         first;
    logic         last;
    logic         unscanned;
    logic [15:0]  sx;
    logic [15:0]  sy;
    logic [15:0]  ex;
    logic [15:0]  ey;
    logic [11:0]  n;
    logic [25:0]  su;
    logic [18:0]  sv;
    logic [37:0]  suu;
    logic [22:0]  svv;
    logic [30:0]  suv;
    logic [7:0]   tol;
  } segment_t;

  typedef struct packed {
    logic [11:0]  n;
    logic [25:0]  su;
    logic [18:0]  sv;
    logic [37:0]  suu;
    logic [22:0]  svv;
    logic [30:0]  suv;
  } moments_t;

  // Merge test schedule, one step per cycle after the moment sum
  localparam logic [2:0] STEP_IDLE      = 3'd0;
  localparam logic [2:0] STEP_CROSS     = 3'd1;
  localparam logic [2:0] STEP_SPREAD_U  = 3'd2;
  localparam logic [2:0] STEP_SPREAD_V  = 3'd3;
  localparam logic [2:0] STEP_NORMALIZE = 3'd4;
  localparam logic [2:0] STEP_COMPARE   = 3'd5;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  segment_t   fifo_entry [0:3];
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic [2:0] fifo_count;
  logic       fifo_push;
  logic       fifo_pop;
  segment_t   incoming;
  segment_t   head;
  logic       head_valid;

  always_comb begin
    incoming.first = seg_first;
    incoming.last = seg_last;
    incoming.unscanned = seg_unscanned;
    incoming.sx = seg_sx;
    incoming.sy = seg_sy;
    incoming.ex = seg_ex;
    incoming.ey = seg_ey;
    incoming.n = seg_n;
    incoming.su = seg_su;
    incoming.sv = seg_sv;
    incoming.suu = seg_suu;
    incoming.svv = seg_svv;
    incoming.suv = seg_suv;
    incoming.tol = seg_merge_tol;
  end

  // The splitter cannot be held, so a segment that finds the FIFO full is
  // lost. Unscanned segments follow only the deadline of a strip, and with
  // the arrival spacing of the splitter the occupancy stays within four.
  assign fifo_push = seg_valid & (fifo_count != 3'd4);
  assign head = fifo_entry[fifo_read_ptr];
  assign head_valid = (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Segment control
  // ==========================================================================

  logic [2:0]  step;
  logic        pending_scanned;
  logic        pending_merged;
  logic [15:0] pending_ex;
  logic [15:0] pending_ey;
  logic [15:0] current_ex;
  logic [15:0] current_ey;
  logic        current_last;
  logic        hold_valid;
  logic [15:0] hold_x;
  logic [15:0] hold_y;
  logic        head_tested;
  logic        test_start;
  logic        direct_decision;
  logic        test_decision;
  logic        no_merge;

  // A segment is tested only against a scanned pending segment of its chain
  assign head_tested = ~head.first & ~head.unscanned & pending_scanned;

  assign test_start = (step == STEP_IDLE) & head_valid & head_tested;

  // An untested segment may emit two vertices at once, so it waits until
  // the second vertex of the previous decision has left.
  assign direct_decision = (step == STEP_IDLE) & head_valid & ~head_tested & ~hold_valid;

  assign test_decision = (step == STEP_COMPARE);

  assign fifo_pop = test_start | direct_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (test_start) begin
      step <= STEP_CROSS;
    end else if (step == STEP_COMPARE) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 3'd1;
    end
  end

  // Pending segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_scanned <= 1'b0;
      pending_merged <= 1'b0;
    end else if (direct_decision) begin
      pending_scanned <= ~head.unscanned;
      pending_merged <= 1'b0;
    end else if (test_decision) begin
      pending_scanned <= 1'b1;
      pending_merged <= ~no_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_decision) begin
      pending_ex <= head.ex;
      pending_ey <= head.ey;
    end else if (test_decision) begin
      pending_ex <= current_ex;
      pending_ey <= current_ey;
    end
  end

  always_ff @(posedge clk) begin
    if (test_start) begin
      current_ex <= head.ex;
      current_ey <= head.ey;
      current_last <= head.last;
    end
  end

  // ==========================================================================
  // Moment sums
  // ==========================================================================

  moments_t                  segment_moments;
  logic [7:0]                tolerance;
  logic [12:0]               sum_n;
  logic signed [26:0]        sum_su;
  logic signed [19:0]        sum_sv;
  logic [38:0]               sum_suu;
  logic [23:0]               sum_svv;
  logic signed [31:0]        sum_suv;
  logic [12:0]               base_n;
  logic signed [26:0]        base_su;
  logic signed [19:0]        base_sv;
  logic [38:0]               base_suu;
  logic [23:0]               base_svv;
  logic signed [31:0]        base_suv;

  // The pending moments are the last sum after a merge, else the last segment
  always_comb begin
    if (pending_merged) begin
      base_n = sum_n;
      base_su = sum_su;
      base_sv = sum_sv;
      base_suu = sum_suu;
      base_svv = sum_svv;
      base_suv = sum_suv;
    end else begin
      base_n = {1'b0, segment_moments.n};
      base_su = 27'($signed(segment_moments.su));
      base_sv = 20'($signed(segment_moments.sv));
      base_suu = {1'b0, segment_moments.suu};
      base_svv = {1'b0, segment_moments.svv};
      base_suv = 32'($signed(segment_moments.suv));
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      segment_moments.n <= head.n;
      segment_moments.su <= head.su;
      segment_moments.sv <= head.sv;
      segment_moments.suu <= head.suu;
      segment_moments.svv <= head.svv;
      segment_moments.suv <= head.suv;
    end
  end

  always_ff @(posedge clk) begin
    if (test_start) begin
      sum_n <= base_n + 13'(head.n);
      sum_su <= base_su + 27'($signed(head.su));
      sum_sv <= base_sv + 20'($signed(head.sv));
      sum_suu <= base_suu + 39'(head.suu);
      sum_svv <= base_svv + 24'(head.svv);
      sum_suv <= base_suv + 32'($signed(head.suv));
      tolerance <= head.tol;
    end
  end

  // ==========================================================================
  // Shared multiply-accumulate
  // ==========================================================================

  // One unit forms n*X - Y*Z for C, A and Bm in turn and the final
  // C'^2 - (A'-T')(B'-T') once the terms are normalized.
  logic [15:0]        mac_scale;
  logic signed [39:0] mac_moment;
  logic signed [26:0] mac_left;
  logic signed [26:0] mac_right;
  logic signed [53:0] mac_result;
  logic signed [46:0] term_c;
  logic signed [52:0] term_a;
  logic signed [39:0] term_b;
  logic [15:0]        norm_c;
  logic [15:0]        diff_a;
  logic [15:0]        diff_b;
  logic               above_a;
  logic               above_b;

  always_comb begin
    case (step)
      STEP_CROSS: begin
        mac_scale = {3'b000, sum_n};
        mac_moment = 40'(sum_suv);
        mac_left = sum_su;
        mac_right = 27'(sum_sv);
      end
      STEP_SPREAD_U: begin
        mac_scale = {3'b000, sum_n};
        mac_moment = {1'b0, sum_suu};
        mac_left = sum_su;
        mac_right = sum_su;
      end
      STEP_SPREAD_V: begin
        mac_scale = {3'b000, sum_n};
        mac_moment = {16'd0, sum_svv};
        mac_left = 27'(sum_sv);
        mac_right = 27'(sum_sv);
      end
      default: begin
        mac_scale = norm_c;
        mac_moment = {24'd0, norm_c};
        mac_left = {11'd0, diff_a};
        mac_right = {11'd0, diff_b};
      end
    endcase
  end

  assign mac_result = 54'($signed({1'b0, mac_scale}) * mac_moment) - 54'(mac_left * mac_right);

  always_ff @(posedge clk) begin
    if (step == STEP_CROSS) begin
      term_c <= mac_result[46:0];
    end
    if (step == STEP_SPREAD_U) begin
      term_a <= mac_result[52:0];
    end
    if (step == STEP_SPREAD_V) begin
      term_b <= mac_result[39:0];
    end
  end

  // ==========================================================================
  // Tolerance term
  // ==========================================================================

  logic [20:0] scaled_tolerance;
  logic [37:0] term_t;
  logic [41:0] tolerance_square;
  logic [45:0] magnitude_c;

  // Square from the upper triangle of the partial products, about half the
  // cells of a general multiplier
  always_comb begin
    tolerance_square = 42'd0;
    for (int i = 0; i < 21; i++) begin
      tolerance_square = tolerance_square + (42'(scaled_tolerance[i]) << (2 * i));
      for (int j = i + 1; j < 21; j++) begin
        tolerance_square = tolerance_square + (42'(scaled_tolerance[i] & scaled_tolerance[j]) << (i + j + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CROSS) begin
      scaled_tolerance <= sum_n * tolerance;
    end
    if (step == STEP_SPREAD_U) begin
      term_t <= tolerance_square[41:4];
      magnitude_c <= term_c[46] ? 46'(-term_c) : term_c[45:0];
    end
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================

  logic [51:0] positive_a;
  logic [38:0] positive_b;
  logic [51:0] largest;
  logic [5:0]  length;
  logic [5:0]  shift;
  logic [15:0] shifted_a;
  logic [15:0] shifted_b;
  logic [15:0] shifted_c;
  logic [15:0] shifted_t;

  // A negative A or Bm can only come from moments of no point set. It is
  // kept out of the maximum and fails its comparison, as in exact arithmetic.
  assign positive_a = term_a[52] ? 52'd0 : term_a[51:0];
  assign positive_b = term_b[39] ? 39'd0 : term_b[38:0];

  // Bit length of the largest term, which is that of the OR of all terms
  assign largest = positive_a | 52'(positive_b) | 52'(magnitude_c) | 52'(term_t);

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 52; i++) begin
      if (largest[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign shift = (length > 6'd16) ? length - 6'd16 : 6'd0;

  assign shifted_a = 16'(positive_a >> shift);
  assign shifted_b = 16'(positive_b >> shift);
  assign shifted_c = 16'(magnitude_c >> shift);
  assign shifted_t = 16'(term_t >> shift);

  always_ff @(posedge clk) begin
    if (step == STEP_NORMALIZE) begin
      above_a <= ~term_a[52] & (shifted_a > shifted_t);
      above_b <= ~term_b[39] & (shifted_b > shifted_t);
      diff_a <= shifted_a - shifted_t;
      diff_b <= shifted_b - shifted_t;
      norm_c <= shifted_c;
    end
  end

  // Segments stay apart only when the fit error exceeds the tolerance
  assign no_merge = above_a & above_b & mac_result[53];

  // ==========================================================================
  // Vertex output
  // ==========================================================================

  logic        first_valid;
  logic [15:0] first_x;
  logic [15:0] first_y;
  logic        second_valid;
  logic [15:0] second_x;
  logic [15:0] second_y;

  always_comb begin
    first_valid = 1'b0;
    first_x = pending_ex;
    first_y = pending_ey;
    second_valid = 1'b0;
    second_x = head.ex;
    second_y = head.ey;
    if (direct_decision) begin
      first_valid = 1'b1;
      if (head.first) begin
        first_x = head.sx;
        first_y = head.sy;
      end
      second_valid = head.last;
    end else if (test_decision) begin
      first_valid = no_merge;
      second_valid = current_last;
      second_x = current_ex;
      second_y = current_ey;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_last <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (first_valid) begin
        v_valid <= 1'b1;
        v_last <= 1'b0;
      end else if (second_valid) begin
        v_valid <= 1'b1;
        v_last <= 1'b1;
      end else begin
        v_valid <= hold_valid;
        v_last <= hold_valid;
      end
      hold_valid <= first_valid & second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      v_x <= first_x;
      v_y <= first_y;
    end else if (second_valid) begin
      v_x <= second_x;
      v_y <= second_y;
    end else begin
      v_x <= hold_x;
      v_y <= hold_y;
    end
    hold_x <= second_x;
    hold_y <= second_y;
  end

endmodule
