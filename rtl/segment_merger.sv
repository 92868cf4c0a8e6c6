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
    logic [10:0]  n;
    logic [24:0]  su;
    logic [17:0]  sv;
    logic [36:0]  suu;
    logic [21:0]  svv;
    logic [30:0]  suv;
    logic [7:0]   tol;
  } segment_t;

  typedef struct packed {
    logic [10:0]  n;
    logic [24:0]  su;
    logic [17:0]  sv;
    logic [36:0]  suu;
    logic [21:0]  svv;
    logic [30:0]  suv;
  } moments_t;

  // Reference sum of two moment sets, for the checks only
  function automatic moments_t add_moments(input moments_t a, input moments_t b);
    moments_t sum;
    sum.n = a.n + b.n;
    sum.su = a.su + b.su;
    sum.sv = a.sv + b.sv;
    sum.suu = a.suu + b.suu;
    sum.svv = a.svv + b.svv;
    sum.suv = a.suv + b.suv;
    return sum;
  endfunction

  // Moment sums in two parts. The low SPLIT bits are added alone, and the
  // bits above are added twice, without and with the carry from below, into
  // separate registers. The load resolves the carry with a multiplexer,
  // because synthesis turns a carry-select adder within one cycle back into
  // a ripple adder.
  localparam int SPLIT = 20;

  typedef struct packed {
    moments_t     zero;
    moments_t     one;
    logic [5:0]   carry;
  } partial_t;

  // Low part with its carry out
  function automatic logic [SPLIT:0] low_part(input logic [39:0] a, input logic [39:0] b);
    return {1'b0, a[SPLIT-1:0]} + {1'b0, b[SPLIT-1:0]};
  endfunction

  // Upper part, whose carry in enters as an extra low bit of both operands
  function automatic logic [39-SPLIT:0] high_part(input logic [39:0] a, input logic [39:0] b, input logic carry);
    logic [40-SPLIT:0] sum;
    sum = {a[39:SPLIT], carry} + {b[39:SPLIT], carry};
    return sum[40-SPLIT:1];
  endfunction

  function automatic partial_t partial_moments(input moments_t a, input moments_t b);
    partial_t       partial;
    logic [39:0]    left [6];
    logic [39:0]    right [6];
    logic [39:0]    zero [6];
    logic [39:0]    one [6];
    logic [SPLIT:0] low;
    left = '{40'(a.n), 40'(a.su), 40'(a.sv), 40'(a.suu), 40'(a.svv), 40'(a.suv)};
    right = '{40'(b.n), 40'(b.su), 40'(b.sv), 40'(b.suu), 40'(b.svv), 40'(b.suv)};
    for (int f = 0; f < 6; f++) begin
      low = low_part(left[f], right[f]);
      partial.carry[5 - f] = low[SPLIT];
      zero[f] = {high_part(left[f], right[f], 1'b0), low[SPLIT-1:0]};
      one[f] = {high_part(left[f], right[f], 1'b1), low[SPLIT-1:0]};
    end
    partial.zero = {zero[0][10:0], zero[1][24:0], zero[2][17:0], zero[3][36:0], zero[4][21:0], zero[5][30:0]};
    partial.one = {one[0][10:0], one[1][24:0], one[2][17:0], one[3][36:0], one[4][21:0], one[5][30:0]};
    return partial;
  endfunction

  function automatic moments_t resolve_moments(input partial_t partial);
    moments_t sum;
    sum.n = partial.carry[5] ? partial.one.n : partial.zero.n;
    sum.su = partial.carry[4] ? partial.one.su : partial.zero.su;
    sum.sv = partial.carry[3] ? partial.one.sv : partial.zero.sv;
    sum.suu = partial.carry[2] ? partial.one.suu : partial.zero.suu;
    sum.svv = partial.carry[1] ? partial.one.svv : partial.zero.svv;
    sum.suv = partial.carry[0] ? partial.one.suv : partial.zero.suv;
    return sum;
  endfunction

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  segment_t   fifo_entry [0:3];
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic [3:0] fifo_read_slot;
  logic [2:0] fifo_count;
  logic       fifo_push;
  logic       fifo_pop;
  logic       fifo_empty;
  segment_t   incoming;
  segment_t   head;
  moments_t   fifo_moments;
  logic       head_valid;

  // Moments are kept to their physical range. A strip holds at most 1,024
  // edgels and the segments of a chain share end points, so a merged sum
  // covers at most 2,047 edgels with |u| <= 8,192 and |v| <= 36.
  always_comb begin
    incoming.first = seg_first;
    incoming.last = seg_last;
    incoming.unscanned = seg_unscanned;
    incoming.sx = seg_sx;
    incoming.sy = seg_sy;
    incoming.ex = seg_ex;
    incoming.ey = seg_ey;
    incoming.n = seg_n[10:0];
    incoming.su = seg_su[24:0];
    incoming.sv = seg_sv[17:0];
    incoming.suu = seg_suu[36:0];
    incoming.svv = seg_svv[21:0];
    incoming.suv = seg_suv;
    incoming.tol = seg_merge_tol;
  end

  // The splitter cannot be held, so a segment that finds the FIFO full is
  // lost. Unscanned segments follow only the deadline of a strip, and with
  // the arrival spacing of the splitter the occupancy stays within four.
  // A full FIFO still takes a segment in a cycle that pops the head, because
  // after a test the next pop can coincide with the fifth arrival. A test
  // that starts a cycle late behind a push into an empty FIFO keeps this
  // bound, and segment_kept checks it.
  assign fifo_push = seg_valid & ((fifo_count != 3'd4) | fifo_pop);
  assign fifo_empty = (fifo_count == 3'd0);
  assign head_valid = ~fifo_empty;

  // The head is read through two pointers. The one-hot slot reads the flags
  // and end points that decide the pop, and the binary pointer reads the
  // moments. Each pointer bit then drives only part of the read multiplexer.
  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      if (fifo_read_slot[i]) begin
        head = head | fifo_entry[i];
      end
    end
  end

  assign fifo_moments = {fifo_entry[fifo_read_ptr].n, fifo_entry[fifo_read_ptr].su,
                         fifo_entry[fifo_read_ptr].sv, fifo_entry[fifo_read_ptr].suu,
                         fifo_entry[fifo_read_ptr].svv, fifo_entry[fifo_read_ptr].suv};

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
      fifo_read_slot <= 4'b0001;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
        fifo_read_slot <= {fifo_read_slot[2:0], fifo_read_slot[3]};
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

  logic [6:1]  decision_step;
  logic        pending_scanned;
  logic [15:0] pending_ex;
  logic [15:0] pending_ey;
  logic [15:0] current_ex;
  logic [15:0] current_ey;
  logic        current_last;
  logic        hold_valid;
  logic [15:0] hold_x;
  logic [15:0] hold_y;
  logic        head_tested;
  logic        operand_load;
  logic        direct_decision;
  logic        test_decision;
  logic        no_merge;
  logic        decision_capture;
  logic        merge_decision;
  logic        sums_fresh;

  // A segment is tested only against a scanned pending segment of its chain
  assign head_tested = ~head.first & ~head.unscanned & pending_scanned;

  // A new test may start in the cycle that takes the previous decision, once
  // the candidate sums hold the current head
  assign operand_load = ~(|decision_step[5:1]) & head_valid & head_tested & sums_fresh;

  // An untested segment may emit two vertices at once, so it waits until
  // the second vertex of the previous decision has left.
  assign direct_decision = ~(|decision_step) & head_valid & ~head_tested & ~hold_valid;

  assign decision_capture = decision_step[5];
  assign test_decision = decision_step[6];
  assign no_merge = ~merge_decision;

  assign fifo_pop = operand_load | direct_decision;

  // Step counter, one bit per cycle after the operand load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_step <= '0;
    end else begin
      decision_step <= {decision_step[5:1], operand_load};
    end
  end

  // Pending segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_scanned <= 1'b0;
    end else if (direct_decision) begin
      pending_scanned <= ~head.unscanned;
    end else if (test_decision) begin
      pending_scanned <= 1'b1;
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
    if (operand_load) begin
      current_ex <= head.ex;
      current_ey <= head.ey;
      current_last <= head.last;
    end
  end

  // ==========================================================================
  // Moment sums
  // ==========================================================================

  moments_t           segment_moments;
  moments_t           test_moments;
  moments_t           head_moments;
  partial_t           sum_merged;
  partial_t           sum_plain;
  logic               head_current;
  logic [10:0]        test_n;
  logic signed [24:0] test_su;
  logic signed [17:0] test_sv;
  logic [36:0]        test_suu;
  logic [21:0]        test_svv;
  logic signed [30:0] test_suv;
  logic [7:0]         test_tol;

  assign test_moments = {test_n, test_su, test_sv, test_suu, test_svv, test_suv};

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      segment_moments <= fifo_moments;
    end
  end

  // Both candidate sums are formed every cycle, one on the last sum and one
  // on the last segment, so the load only selects between registers. An empty
  // FIFO passes the arriving segment, so that a head present in the capture
  // cycle still loads in the decision cycle.
  always_ff @(posedge clk) begin
    head_moments <= fifo_empty ? {incoming.n, incoming.su, incoming.sv, incoming.suu, incoming.svv, incoming.suv}
                               : fifo_moments;
    sum_merged <= partial_moments(test_moments, head_moments);
    sum_plain <= partial_moments(segment_moments, head_moments);
  end

  // head_current is set while head_moments holds the head, and sums_fresh
  // while the sums hold the head and the pending moments. A pop changes both.
  // The FIFO writes the read slot only when empty, or when full in a cycle
  // that pops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_current <= 1'b0;
      sums_fresh <= 1'b0;
    end else begin
      head_current <= fifo_empty ? seg_valid : ~fifo_pop;
      sums_fresh <= head_current & ~fifo_pop;
    end
  end

  // Test operands. The pending moments are the last sum after a merge, else
  // the last segment.
  always_ff @(posedge clk) begin
    if (operand_load) begin
      {test_n, test_su, test_sv, test_suu, test_svv, test_suv} <= merge_decision ? resolve_moments(sum_merged)
                                                                                 : resolve_moments(sum_plain);
      test_tol <= head.tol;
    end
  end

  // ==========================================================================
  // Merge test
  // ==========================================================================

  // Everything from the test operands to the decision register is one
  // combinational cloud, timed as a multicycle path of five cycles. The
  // operands are held from their load until the decision is captured.
  logic signed [48:0] term_a;
  logic signed [34:0] term_b;
  logic signed [42:0] term_c;
  logic [41:0]        magnitude_c;
  logic [24:0]        magnitude_su;
  logic [17:0]        magnitude_sv;
  logic [49:0]        square_su;
  logic [35:0]        square_sv;
  logic [18:0]        scaled_tolerance;
  logic [37:0]        tolerance_square;
  logic [33:0]        term_t;

  assign magnitude_su = test_su[24] ? 25'(-test_su) : 25'(test_su);
  assign magnitude_sv = test_sv[17] ? 18'(-test_sv) : 18'(test_sv);
  assign scaled_tolerance = test_n * test_tol;

  // Squares from the upper triangle of the partial products, about half the
  // cells of a general multiplier
  always_comb begin
    square_su = 50'd0;
    for (int i = 0; i < 25; i++) begin
      square_su = square_su + (50'(magnitude_su[i]) << (2 * i));
      for (int j = i + 1; j < 25; j++) begin
        square_su = square_su + (50'(magnitude_su[i] & magnitude_su[j]) << (i + j + 1));
      end
    end
  end

  always_comb begin
    square_sv = 36'd0;
    for (int i = 0; i < 18; i++) begin
      square_sv = square_sv + (36'(magnitude_sv[i]) << (2 * i));
      for (int j = i + 1; j < 18; j++) begin
        square_sv = square_sv + (36'(magnitude_sv[i] & magnitude_sv[j]) << (i + j + 1));
      end
    end
  end

  always_comb begin
    tolerance_square = 38'd0;
    for (int i = 0; i < 19; i++) begin
      tolerance_square = tolerance_square + (38'(scaled_tolerance[i]) << (2 * i));
      for (int j = i + 1; j < 19; j++) begin
        tolerance_square = tolerance_square + (38'(scaled_tolerance[i] & scaled_tolerance[j]) << (i + j + 1));
      end
    end
  end

  assign term_a = $signed({1'b0, 48'(test_n * test_suu)}) - $signed(49'(square_su));
  assign term_b = $signed({1'b0, 34'(test_n * test_svv)}) - $signed(35'(square_sv));
  assign term_c = 43'($signed({1'b0, test_n}) * test_suv) - 43'(test_su * test_sv);
  assign magnitude_c = term_c[42] ? 42'(-term_c) : term_c[41:0];
  assign term_t = tolerance_square[37:4];

  // Normalization
  logic [47:0] positive_a;
  logic [33:0] positive_b;
  logic [47:0] largest;
  logic [5:0]  shift;
  logic [15:0] shifted_a;
  logic [15:0] shifted_b;
  logic [15:0] shifted_c;
  logic [15:0] shifted_t;

  // A negative A or Bm can only come from moments of no point set. It is
  // kept out of the maximum and fails its comparison, as in exact arithmetic.
  assign positive_a = term_a[48] ? 48'd0 : term_a[47:0];
  assign positive_b = term_b[34] ? 34'd0 : term_b[33:0];

  // The largest term has the bit length of the OR of all terms
  assign largest = positive_a | 48'(positive_b) | 48'(magnitude_c) | 48'(term_t);

  always_comb begin
    shift = 6'd0;
    for (int i = 16; i < 48; i++) begin
      if (largest[i]) begin
        shift = 6'(i - 15);
      end
    end
  end

  assign shifted_a = 16'(positive_a >> shift);
  assign shifted_b = 16'(positive_b >> shift);
  assign shifted_c = 16'(magnitude_c >> shift);
  assign shifted_t = 16'(term_t >> shift);

  // Final comparison
  logic        above_a;
  logic        above_b;
  logic [15:0] difference_a;
  logic [15:0] difference_b;
  logic [31:0] spread_product;
  logic [31:0] cross_square;
  logic        fit_error;

  assign above_a = ~term_a[48] & (shifted_a > shifted_t);
  assign above_b = ~term_b[34] & (shifted_b > shifted_t);
  assign difference_a = shifted_a - shifted_t;
  assign difference_b = shifted_b - shifted_t;
  assign spread_product = difference_a * difference_b;

  always_comb begin
    cross_square = 32'd0;
    for (int i = 0; i < 16; i++) begin
      cross_square = cross_square + (32'(shifted_c[i]) << (2 * i));
      for (int j = i + 1; j < 16; j++) begin
        cross_square = cross_square + (32'(shifted_c[i] & shifted_c[j]) << (i + j + 1));
      end
    end
  end

  // Segments stay apart only when the fit error exceeds the tolerance
  assign fit_error = above_a & above_b & (spread_product > cross_square);

  // The decision also selects the base of the next sum, which is the last
  // segment after a direct decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_decision <= 1'b0;
    end else if (decision_capture) begin
      merge_decision <= ~fit_error;
    end else if (direct_decision) begin
      merge_decision <= 1'b0;
    end
  end

  // Multicycle checks
  operands_held: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(operand_load, 2) | $past(operand_load, 3) | $past(operand_load, 4) | $past(operand_load, 5))
    | ({test_n, test_su, test_sv, test_suu, test_svv, test_suv, test_tol}
       == $past({test_n, test_su, test_sv, test_suu, test_svv, test_suv, test_tol})));

  decision_timed: assert property (@(posedge clk) disable iff (!rst_n)
    decision_capture == $past(operand_load, 5));

  // FIFO and sum checks
  segment_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !(seg_valid & (fifo_count == 3'd4) & ~fifo_pop));

  sums_current: assert property (@(posedge clk) disable iff (!rst_n)
    !operand_load
    | (resolve_moments(merge_decision ? sum_merged : sum_plain)
       == add_moments(merge_decision ? test_moments : segment_moments, fifo_moments)));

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
