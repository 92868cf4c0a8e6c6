// ----------------------------------------------------------------------------
// polyline_splitter.sv
// Splits kept chains into polyline segments
// ----------------------------------------------------------------------------

module polyline_splitter #(
  parameter int SCAN_LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               strip_valid,
  input  logic               strip_buf,
  input  logic [10:0]        strip_edgels,
  input  logic [7:0]         strip_chains,
  input  logic [11:0]        strip_base,
  input  logic [7:0]         strip_split_tol,
  input  logic [7:0]         strip_merge_tol,
  input  logic [7:0]         strip_reserved,
  input  logic [13:0]        strip_budget,
  input  logic               strip_forced,
  input  logic               force_deadline,
  output logic               splitter_idle,
  output logic               strip_done,
  output logic [3:0]         sp_b_men,
  output logic [35:0]        sp_b_addr,
  input  logic [127:0]       b_dout,
  output logic [1:0]         sp_t_men,
  output logic [15:0]        sp_t_addr,
  input  logic [63:0]        t_dout,
  output logic               seg_valid,
  output logic               seg_first,
  output logic               seg_last,
  output logic               seg_unscanned,
  output logic [15:0]        seg_sx,
  output logic [15:0]        seg_sy,
  output logic [15:0]        seg_ex,
  output logic [15:0]        seg_ey,
  output logic [11:0]        seg_n,
  output logic signed [25:0] seg_su,
  output logic signed [18:0] seg_sv,
  output logic [37:0]        seg_suu,
  output logic [22:0]        seg_svv,
  output logic signed [30:0] seg_suv,
  output logic [7:0]         seg_merge_tol,
  output logic               split_limited
);

  localparam int L = SCAN_LANES;

  localparam logic [2:0] MODE_IDLE  = 3'd0;
  localparam logic [2:0] MODE_FETCH = 3'd1;
  localparam logic [2:0] MODE_SCAN  = 3'd2;
  localparam logic [2:0] MODE_POP   = 3'd3;
  localparam logic [2:0] MODE_SLOT  = 3'd4;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_TAIL = 2'd1;
  localparam logic [1:0] READ_HEAD = 2'd2;

  // One issue cycle of the scan engine, with its lanes and bank words
  typedef struct packed {
    logic [1:0]           enable;
    logic [8:0]           word_even;
    logic [8:0]           word_odd;
    logic [L-1:0][9:0]    address;
    logic [L-1:0]         present;
    logic [L-1:0]         member;
    logic [L-1:0]         is_g;
    logic                 stops;
    logic signed [11:0]   next;
  } group_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] edgel_x(input logic [31:0] word);
    logic [15:0] dx;
    if (word[15:14] == 2'd2) begin
      dx = 16'd0;
    end else begin
      dx = {{11{word[20]}}, word[20:16]};
    end
    return {word[10:0], 4'b0000} + dx;
  endfunction

  function automatic logic [15:0] edgel_y(input logic [31:0] word, input logic [11:0] base);
    logic [15:0] q;
    logic [15:0] dy;
    logic [11:0] row;
    q = {{11{word[20]}}, word[20:16]};
    case (word[15:14])
      2'd0:    dy = 16'd0;
      2'd3:    dy = -q;
      default: dy = q;
    endcase
    row = base + {9'd0, word[13:11]};
    return {row, 4'b0000} + dy;
  endfunction

  function automatic group_t build_group(input logic signed [11:0] base,
                                         input logic reverse,
                                         input logic [9:0] g_address,
                                         input logic [10:0] count);
    group_t group;
    logic signed [11:0] lane_address;
    logic [10*L-1:0] address;
    logic [L-1:0] present;
    logic [L-1:0] member;
    logic [L-1:0] is_g;
    logic [1:0] enable;
    logic [8:0] word_even;
    logic [8:0] word_odd;
    logic in_range;
    logic open;
    logic stops;
    address = '0;
    present = '0;
    member = '0;
    is_g = '0;
    enable = 2'b00;
    word_even = 9'd0;
    word_odd = 9'd0;
    stops = 1'b0;
    open = 1'b1;
    for (int i = 0; i < L; i++) begin
      if (reverse) begin
        lane_address = base - 12'(i);
      end else begin
        lane_address = base + 12'(i);
      end
      in_range = (lane_address[11:10] == 2'b00);
      address[10*i +: 10] = lane_address[9:0];
      present[i] = open;
      is_g[i] = in_range & (lane_address[9:0] == g_address);
      member[i] = in_range & ({1'b0, lane_address[9:0]} < count);
      if (open & in_range) begin
        if (lane_address[0]) begin
          enable[1] = 1'b1;
          word_odd = lane_address[9:1];
        end else begin
          enable[0] = 1'b1;
          word_even = lane_address[9:1];
        end
      end
      stops = stops | (open & is_g[i]);
      open = open & ~is_g[i];
    end
    group.enable = enable;
    group.word_even = word_even;
    group.word_odd = word_odd;
    group.address = address;
    group.present = present;
    group.member = member;
    group.is_g = is_g;
    group.stops = stops;
    if (reverse) begin
      group.next = base - 12'(L);
    end else begin
      group.next = base + 12'(L);
    end
    return group;
  endfunction

  // Carry-save rows for the squarers and the tolerance product
  localparam int WIDE = 48;
  localparam int ROWS = 32;

  typedef logic [WIDE-1:0] wide_t;

  typedef struct packed {
    wide_t sum;
    wide_t carry;
  } redundant_t;

  function automatic redundant_t compress(input wide_t a, input wide_t b, input wide_t c);
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Wallace reduction of the first `used` rows to a sum and a carry vector
  function automatic redundant_t reduce(input wide_t rows [ROWS], input int used);
    wide_t level [ROWS];
    wide_t next [ROWS];
    redundant_t pair;
    int count;
    int groups;
    level = rows;
    count = used;
    for (int step = 0; step < 10; step++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int j = 0; j < ROWS; j++) begin
          next[j] = '0;
        end
        for (int j = 0; j < ROWS / 3; j++) begin
          if (j < groups) begin
            pair = compress(level[3*j], level[3*j+1], level[3*j+2]);
            next[2*j] = pair.sum;
            next[2*j+1] = pair.carry;
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (3 * groups + j < count) begin
            next[2 * groups + j] = level[3 * groups + j];
          end
        end
        level = next;
        count = 2 * groups + count % 3;
      end
    end
    pair.sum = level[0];
    pair.carry = level[1];
    return pair;
  endfunction

  // Row i of value^2, each cross term a_i*a_j counted once at weight 2^(i+j+1)
  function automatic wide_t square_row(input wide_t value, input int i);
    if (value[i]) begin
      return ((value >> (i + 1)) << (2 * i + 2)) | (wide_t'(1) << (2 * i));
    end
    return '0;
  endfunction

  // Carry-select add with a carry in. The bits from `split` up are added for
  // both carries and picked by the carry out of the bits below. Each carry
  // enters as an extra low bit, which keeps synthesis from sharing the first
  // upper sum and rippling through an incrementer behind it.
  function automatic wide_t select_add(input wide_t a, input wide_t b, input logic carry, input int split);
    wide_t           mask;
    wide_t           upper_a;
    wide_t           upper_b;
    logic [WIDE+1:0] low;
    wide_t           high_zero;
    logic [WIDE:0]   high_one;
    mask = (wide_t'(1) << split) - wide_t'(1);
    upper_a = a >> split;
    upper_b = b >> split;
    low = {1'b0, a & mask, carry} + {1'b0, b & mask, carry};
    high_zero = upper_a + upper_b;
    high_one = {upper_a, 1'b1} + {upper_b, 1'b1};
    if (low[split + 1]) begin
      return (high_one[WIDE:1] << split) | (low[WIDE:1] & mask);
    end
    return (high_zero << split) | (low[WIDE:1] & mask);
  endfunction

  // One-hot radix-4 digit of bits {b(2k+1), b(2k), b(2k-1)}, in the order
  // plus one, plus two, minus two, minus one
  function automatic logic [3:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 4'b0001;
      3'b011:         return 4'b0010;
      3'b100:         return 4'b0100;
      3'b101, 3'b110: return 4'b1000;
      default:        return 4'b0000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [2:0]  mode;
  logic [1:0]  phase;
  logic [7:0]  chain;
  logic        last_slot;
  logic        slot_kept;
  logic [9:0]  slot_head;
  logic        deadline;
  logic [13:0] budget_left;
  logic        pending;
  logic        chain_first;
  logic        f_valid;
  logic [3:0]  token;

  logic        buffer;
  logic [10:0] edgel_count;
  logic [7:0]  chain_count;
  logic [11:0] base_row;
  logic [7:0]  split_tol;
  logic [15:0] tol_square;
  logic [7:0]  merge_tol;

  logic [9:0]  f_address;
  logic        f_reverse;
  logic [15:0] f_x;
  logic [15:0] f_y;
  logic [9:0]  g_address;
  logic        g_reverse;
  logic [15:0] g_x;
  logic [15:0] g_y;
  logic [15:0] h_x;
  logic [15:0] h_y;
  logic [9:0]  m_address;
  logic        m_reverse;
  logic [15:0] m_x;
  logic [15:0] m_y;

  logic [9:0]  stack_address [16];
  logic        stack_reverse [16];
  logic [15:0] stack_x [16];
  logic [15:0] stack_y [16];
  logic [4:0]  depth;
  logic        empty;
  logic        full;

  logic signed [11:0] scan_address;
  logic               scan_reverse;
  logic               g_issued;
  logic               scan_start;

  logic               issued_valid;
  logic               issued_uncond;
  logic               issued_first;
  logic               issued_head;
  logic               issued_reverse;
  logic               issued_buffer;
  logic [L-1:0][9:0]  issued_address;
  logic [L-1:0]       issued_present;
  logic [L-1:0]       issued_member;
  logic [L-1:0]       issued_is_g;

  logic               returning_valid;
  logic               returning_uncond;
  logic               returning_first;
  logic               returning_head;
  logic               returning_reverse;
  logic               returning_buffer;
  logic [L-1:0][9:0]  returning_address;
  logic [L-1:0]       returning_present;
  logic [L-1:0]       returning_member;
  logic [L-1:0]       returning_is_g;

  logic [2:0]  prev_row;
  logic [10:0] prev_col;
  logic [9:0]  prev_link;
  logic        prev_link_reverse;

  logic [1:0]  read1_kind;
  logic [1:0]  read1_bank;
  logic [1:0]  read2_kind;
  logic [1:0]  read2_bank;

  group_t      cand_split;
  group_t      cand_pop;

  logic [23:0]        dmax;
  logic [47:0]        dmax_square;
  logic [11:0]        sum_n;
  logic signed [25:0] sum_u;
  logic signed [18:0] sum_v;
  logic [37:0]        sum_uu;
  logic [22:0]        sum_vv;
  logic signed [30:0] sum_uv;

  logic [14:0]        chord_forward_x;
  logic [14:0]        chord_reverse_x;
  logic               chord_negative_x;
  logic [7:0]         chord_forward_y;
  logic [7:0]         chord_reverse_y;
  logic               chord_negative_y;
  logic [14:0]        chord_length_x;
  logic [7:0]         chord_length_y;
  logic [3:0]         chord_digit [5];
  redundant_t         chord_partial;
  redundant_t         threshold_partial;
  logic [19:0]        threshold_low;
  logic               threshold_carry;
  logic [46:0]        threshold;

  // ---------------------------------------------------------------------------
  // Common events
  // ---------------------------------------------------------------------------
  logic        strip_start;
  logic        start_deadline;
  logic        in_fetch;
  logic        in_scan;
  logic        in_pop;
  logic        in_slot;
  logic        decision;
  logic        scan_active;
  logic        last_chain;
  logic [7:0]  next_chain;
  logic [31:0] t_word;
  logic        t_kept;
  logic        fetch_check;
  logic        greater;
  logic        low_greater;
  logic        take_split;
  logic        decision_split;
  logic        decision_accept;
  logic        decision_pop;
  logic        decision_issue;
  logic        chain_done;
  logic        abandon;
  logic        flush_enter;
  logic        pop_emit;
  logic        done_now;

  assign splitter_idle = (mode == MODE_IDLE) & ~pending;
  assign strip_start = strip_valid & splitter_idle;
  assign start_deadline = strip_forced | (strip_budget == 14'd0);
  assign in_fetch = (mode == MODE_FETCH);
  assign in_scan = (mode == MODE_SCAN);
  assign in_pop = (mode == MODE_POP);
  assign in_slot = (mode == MODE_SLOT);
  assign decision = in_scan & token[3];
  assign scan_active = in_scan & ~token[3];
  assign last_chain = (chain == chain_count);
  assign next_chain = chain + 8'd1;
  assign t_word = buffer ? t_dout[63:32] : t_dout[31:0];
  assign t_kept = t_word[31] & (t_word[9:0] != t_word[19:10]);
  assign fetch_check = in_fetch & (phase == 2'd2);
  assign empty = (depth == 5'd0);
  assign full = depth[4];

  // decision cycle: compare of registered operands, then select only. The
  // low 20 bits were compared a cycle earlier (low_greater).
  assign greater = (dmax_square[47:20] > {1'b0, threshold[46:20]})
                 | ((dmax_square[47:20] == {1'b0, threshold[46:20]}) & low_greater);
  assign take_split = greater & ~full;
  assign decision_split = decision & ~deadline & take_split;
  assign decision_accept = decision & (deadline | ~take_split);
  assign decision_pop = decision_accept & ~deadline & ~empty;
  assign chain_done = decision_accept & ~deadline & empty;
  assign decision_issue = ~deadline & (take_split | ~empty);

  assign abandon = scan_active & deadline;
  assign flush_enter = abandon | (decision & deadline);
  assign pop_emit = in_pop & (phase == 2'd1);

  // ---------------------------------------------------------------------------
  // Strip settings
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (strip_start) begin
      buffer <= strip_buf;
      edgel_count <= strip_edgels;
      chain_count <= strip_chains;
      base_row <= strip_base;
      split_tol <= strip_split_tol;
      merge_tol <= strip_merge_tol;
    end
    tol_square <= split_tol * split_tol;
  end

  // ---------------------------------------------------------------------------
  // Budget and deadline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline <= 1'b0;
      budget_left <= 14'd0;
    end else if (strip_start) begin
      deadline <= strip_forced | (strip_budget <= 14'd1) | force_deadline;
      budget_left <= (strip_budget == 14'd0) ? 14'd0 : strip_budget - 14'd1;
    end else if (mode == MODE_IDLE) begin
      deadline <= 1'b0;
    end else begin
      deadline <= deadline | (budget_left == 14'd1) | force_deadline;
      if (budget_left != 14'd0) begin
        budget_left <= budget_left - 14'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Strip sequence
  // ---------------------------------------------------------------------------
  assign done_now = (strip_start & (strip_chains == 8'd0))
                  | (fetch_check & ~t_kept & last_chain)
                  | (flush_enter & empty & last_chain)
                  | (chain_done & last_chain)
                  | (pop_emit & (depth == 5'd1) & last_chain)
                  | (in_slot & (phase == 2'd1) & last_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      phase <= 2'd0;
      chain <= 8'd0;
      last_slot <= 1'b0;
    end else if (strip_start) begin
      chain <= 8'd1;
      phase <= 2'd0;
      last_slot <= 1'b0;
      if (strip_chains == 8'd0) begin
        mode <= MODE_IDLE;
      end else if (start_deadline) begin
        mode <= MODE_SLOT;
      end else begin
        mode <= MODE_FETCH;
      end
    end else begin
      case (mode)
        MODE_FETCH: begin
          if (fetch_check & ~t_kept & last_chain) begin
            mode <= MODE_IDLE;
          end else if (fetch_check & ~t_kept & deadline) begin
            // the check cycle of a chain that is not kept is the next chain's fetch
            mode <= MODE_SLOT;
            chain <= next_chain;
            phase <= 2'd0;
          end else if (deadline) begin
            mode <= MODE_SLOT;
            phase <= 2'd0;
          end else if (phase != 2'd2) begin
            phase <= phase + 2'd1;
          end else if (t_kept) begin
            mode <= MODE_SCAN;
          end else begin
            chain <= next_chain;
            phase <= 2'd1;
          end
        end
        MODE_SCAN: begin
          if (flush_enter) begin
            phase <= 2'd0;
            if (empty & last_chain) begin
              mode <= MODE_IDLE;
            end else begin
              mode <= MODE_POP;
            end
          end else if (chain_done) begin
            if (last_chain) begin
              mode <= MODE_IDLE;
            end else begin
              mode <= MODE_FETCH;
              chain <= next_chain;
              phase <= 2'd1;
            end
          end
        end
        MODE_POP: begin
          if (phase == 2'd0) begin
            if (empty) begin
              mode <= MODE_SLOT;
              chain <= next_chain;
            end else begin
              phase <= 2'd1;
            end
          end else begin
            phase <= 2'd0;
            if ((depth == 5'd1) & last_chain) begin
              mode <= MODE_IDLE;
            end
          end
        end
        MODE_SLOT: begin
          phase <= phase + 2'd1;
          if ((phase == 2'd1) & last_slot) begin
            mode <= MODE_IDLE;
          end
          if (phase == 2'd3) begin
            if (last_chain) begin
              last_slot <= 1'b1;
            end else begin
              chain <= next_chain;
            end
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kept <= 1'b0;
    end else if (in_slot & (phase == 2'd2)) begin
      slot_kept <= t_kept & ~last_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (in_slot & (phase == 2'd2)) begin
      slot_head <= t_word[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Chain table reads
  // ---------------------------------------------------------------------------
  logic       t_issue;
  logic [7:0] t_address;

  always_comb begin
    t_issue = 1'b0;
    t_address = chain;
    if (in_fetch & (phase == 2'd0)) begin
      t_issue = 1'b1;
    end
    if (fetch_check & ~deadline & ~t_kept & ~last_chain) begin
      t_issue = 1'b1;
      t_address = next_chain;
    end
    if (chain_done & ~last_chain) begin
      t_issue = 1'b1;
      t_address = next_chain;
    end
    if (in_slot & (phase == 2'd0) & ~last_slot) begin
      t_issue = 1'b1;
    end
  end

  assign sp_t_men = {buffer & t_issue, ~buffer & t_issue};
  assign sp_t_addr = {t_address, t_address};

  // ---------------------------------------------------------------------------
  // Single reads for the tail and the flushed head
  // ---------------------------------------------------------------------------
  logic       aux_enable;
  logic [9:0] aux_address;
  logic [1:0] aux_kind;

  always_comb begin
    aux_enable = 1'b0;
    aux_address = t_word[19:10];
    aux_kind = READ_NONE;
    if ((fetch_check & ~deadline & t_kept) | (in_slot & (phase == 2'd2) & t_kept & ~last_slot)) begin
      aux_enable = 1'b1;
      aux_kind = READ_TAIL;
    end
    if (in_slot & (phase == 2'd3) & slot_kept) begin
      aux_enable = 1'b1;
      aux_address = slot_head;
      aux_kind = READ_HEAD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_kind <= READ_NONE;
      read2_kind <= READ_NONE;
    end else begin
      read1_kind <= aux_kind;
      read2_kind <= read1_kind;
    end
  end

  always_ff @(posedge clk) begin
    read1_bank <= {buffer, aux_address[0]};
    read2_bank <= read1_bank;
  end

  logic [31:0] read_word;
  logic [15:0] read_x;
  logic [15:0] read_y;

  assign read_word = b_dout[{read2_bank, 5'b00000} +: 32];
  assign read_x = edgel_x(read_word);
  assign read_y = edgel_y(read_word, base_row);

  // ---------------------------------------------------------------------------
  // Scan return
  // ---------------------------------------------------------------------------
  logic [31:0]       lane_word [L];
  logic [15:0]       lane_x [L];
  logic [15:0]       lane_y [L];
  logic [L-1:0]      accept;
  logic              returning;
  logic              head_return;
  logic              complete;
  logic              redirect;
  logic              fail_first;
  logic [15:0]       fx_now;
  logic [15:0]       fy_now;
  logic [15:0]       hx_now;
  logic [15:0]       hy_now;

  for (genvar i = 0; i < L; i++) begin : g_lane
    assign lane_word[i] = b_dout[{returning_buffer, returning_address[i][0], 5'b00000} +: 32];
    assign lane_x[i] = edgel_x(lane_word[i]);
    assign lane_y[i] = edgel_y(lane_word[i], base_row);
  end

  assign returning = returning_valid & in_scan;
  assign head_return = returning_head;

  // run membership and redirect
  always_comb begin
    logic        open;
    logic        follows;
    logic [2:0]  last_row;
    logic [11:0] last_col;
    logic [11:0] lane_col;
    accept = '0;
    complete = 1'b0;
    redirect = 1'b0;
    fail_first = 1'b0;
    open = returning;
    last_row = prev_row;
    last_col = {1'b0, prev_col};
    for (int i = 0; i < L; i++) begin
      lane_col = {1'b0, lane_word[i][10:0]};
      if (returning_reverse) begin
        follows = (lane_col + 12'd1 == last_col);
      end else begin
        follows = (lane_col == last_col + 12'd1);
      end
      follows = follows & returning_member[i] & (lane_word[i][13:11] == last_row);
      if (i == 0) begin
        follows = follows | returning_uncond;
      end
      if (open & returning_present[i]) begin
        if (follows) begin
          accept[i] = 1'b1;
          if (returning_is_g[i]) begin
            complete = 1'b1;
            open = 1'b0;
          end
        end else begin
          redirect = 1'b1;
          if (i == 0) begin
            fail_first = 1'b1;
          end
          open = 1'b0;
        end
      end
      last_row = lane_word[i][13:11];
      last_col = lane_col;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < L; i++) begin
      if (accept[i]) begin
        prev_row <= lane_word[i][13:11];
        prev_col <= lane_word[i][10:0];
        prev_link <= lane_word[i][30:21];
        prev_link_reverse <= lane_word[i][31];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan issue
  // ---------------------------------------------------------------------------
  group_t normal_group;
  group_t prev_group;
  group_t lane_group;
  group_t scan_group;
  group_t decision_group;
  logic   scan_issue;
  logic   scan_direction;

  assign normal_group = build_group(scan_address, scan_reverse, g_address, edgel_count);
  assign prev_group = build_group({2'b00, prev_link}, prev_link_reverse, g_address, edgel_count);
  assign lane_group = build_group({2'b00, lane_word[0][30:21]}, lane_word[0][31], g_address, edgel_count);
  assign scan_group = redirect ? (fail_first ? prev_group : lane_group) : normal_group;
  assign scan_direction = redirect ? (fail_first ? prev_link_reverse : lane_word[0][31]) : scan_reverse;
  assign scan_issue = scan_active & (redirect | ~g_issued);
  assign decision_group = take_split ? cand_split : cand_pop;

  always_ff @(posedge clk) begin
    cand_split <= build_group({2'b00, f_address}, f_reverse, m_address, edgel_count);
    cand_pop <= build_group({2'b00, g_address}, g_reverse, stack_address[0], edgel_count);
  end

  // chain banks: the decision cycle only selects between the candidates
  logic [1:0] bank_enable;
  logic [8:0] bank_word_even;
  logic [8:0] bank_word_odd;

  always_comb begin
    if (decision) begin
      bank_enable = decision_issue ? decision_group.enable : 2'b00;
      bank_word_even = decision_group.word_even;
      bank_word_odd = decision_group.word_odd;
    end else if (scan_issue) begin
      bank_enable = scan_group.enable;
      bank_word_even = scan_group.word_even;
      bank_word_odd = scan_group.word_odd;
    end else begin
      bank_enable = {aux_enable & aux_address[0], aux_enable & ~aux_address[0]};
      bank_word_even = aux_address[9:1];
      bank_word_odd = aux_address[9:1];
    end
  end

  assign sp_b_men = {buffer ? bank_enable : 2'b00, buffer ? 2'b00 : bank_enable};
  assign sp_b_addr = {bank_word_odd, bank_word_even, bank_word_odd, bank_word_even};

  // scan engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_issued <= 1'b1;
      scan_start <= 1'b0;
    end else if (fetch_check & ~deadline & t_kept) begin
      g_issued <= 1'b0;
      scan_start <= 1'b1;
    end else if (decision) begin
      g_issued <= decision_group.stops;
      scan_start <= 1'b0;
    end else if (scan_issue) begin
      g_issued <= scan_group.stops;
      scan_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_check) begin
      scan_address <= {2'b00, t_word[9:0]};
      scan_reverse <= (t_word[30:20] == 11'd2047);
    end else if (decision) begin
      scan_address <= decision_group.next;
      scan_reverse <= take_split ? f_reverse : g_reverse;
    end else if (scan_issue) begin
      scan_address <= scan_group.next;
      scan_reverse <= scan_direction;
    end
  end

  // lanes in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_head <= 1'b0;
      returning_valid <= 1'b0;
      returning_head <= 1'b0;
    end else begin
      issued_valid <= scan_issue | (decision & decision_issue);
      issued_head <= scan_issue & scan_start;
      returning_valid <= issued_valid & ~(scan_active & redirect);
      returning_head <= issued_head;
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      issued_uncond <= 1'b1;
      issued_first <= 1'b1;
      issued_reverse <= take_split ? f_reverse : g_reverse;
      issued_address <= decision_group.address;
      issued_present <= decision_group.present;
      issued_member <= decision_group.member;
      issued_is_g <= decision_group.is_g;
    end else begin
      issued_uncond <= redirect | scan_start;
      issued_first <= scan_start;
      issued_reverse <= scan_direction;
      issued_address <= scan_group.address;
      issued_present <= scan_group.present;
      issued_member <= scan_group.member;
      issued_is_g <= scan_group.is_g;
    end
    issued_buffer <= buffer;
    returning_uncond <= issued_uncond;
    returning_first <= issued_first;
    returning_reverse <= issued_reverse;
    returning_buffer <= issued_buffer;
    returning_address <= issued_address;
    returning_present <= issued_present;
    returning_member <= issued_member;
    returning_is_g <= issued_is_g;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= 4'd0;
    end else if (in_scan) begin
      token <= {token[2:0], complete};
    end else begin
      token <= 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment end points
  // ---------------------------------------------------------------------------
  assign fx_now = head_return ? lane_x[0] : f_x;
  assign fy_now = head_return ? lane_y[0] : f_y;
  assign hx_now = head_return ? lane_x[0] : h_x;
  assign hy_now = head_return ? lane_y[0] : h_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (fetch_check) begin
      f_valid <= 1'b0;
    end else if (head_return) begin
      f_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_check) begin
      f_address <= t_word[9:0];
      f_reverse <= (t_word[30:20] == 11'd2047);
    end else if (decision_pop) begin
      f_address <= g_address;
      f_reverse <= g_reverse;
    end
    if (head_return) begin
      f_x <= lane_x[0];
      f_y <= lane_y[0];
      h_x <= lane_x[0];
      h_y <= lane_y[0];
    end else if (decision_pop) begin
      f_x <= g_x;
      f_y <= g_y;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_check) begin
      g_address <= t_word[19:10];
      g_reverse <= 1'b0;
    end else if (decision_split) begin
      g_address <= m_address;
      g_reverse <= m_reverse;
    end else if (decision_pop | pop_emit) begin
      g_address <= stack_address[0];
      g_reverse <= stack_reverse[0];
    end
    if (read2_kind == READ_TAIL) begin
      g_x <= read_x;
      g_y <= read_y;
    end else if (decision_split) begin
      g_x <= m_x;
      g_y <= m_y;
    end else if (decision_pop | pop_emit) begin
      g_x <= stack_x[0];
      g_y <= stack_y[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stack of pending end points
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 5'd0;
    end else if (strip_start) begin
      depth <= 5'd0;
    end else if (decision_split) begin
      depth <= depth + 5'd1;
    end else if (decision_pop | pop_emit) begin
      depth <= depth - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_split) begin
      stack_address[0] <= g_address;
      stack_reverse[0] <= g_reverse;
      stack_x[0] <= g_x;
      stack_y[0] <= g_y;
      for (int i = 1; i < 16; i++) begin
        stack_address[i] <= stack_address[i-1];
        stack_reverse[i] <= stack_reverse[i-1];
        stack_x[i] <= stack_x[i-1];
        stack_y[i] <= stack_y[i-1];
      end
    end else if (decision_pop | pop_emit) begin
      for (int i = 0; i < 15; i++) begin
        stack_address[i] <= stack_address[i+1];
        stack_reverse[i] <= stack_reverse[i+1];
        stack_x[i] <= stack_x[i+1];
        stack_y[i] <= stack_y[i+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chord and tolerance
  // ---------------------------------------------------------------------------
  logic [16:0] chord_dx;
  logic [16:0] chord_dy;
  logic [16:0] reverse_dx;
  logic [16:0] reverse_dy;

  assign chord_dx = {1'b0, g_x} - {1'b0, fx_now};
  assign chord_dy = {1'b0, g_y} - {1'b0, fy_now};
  assign reverse_dx = {1'b0, fx_now} - {1'b0, g_x};
  assign reverse_dy = {1'b0, fy_now} - {1'b0, g_y};

  // X is below 2^15 and |dY| at most 136. Both differences are registered
  // and the sign picks one behind the register, which keeps the sign out of
  // the path from the chain banks.
  always_ff @(posedge clk) begin
    chord_forward_x <= chord_dx[14:0];
    chord_reverse_x <= reverse_dx[14:0];
    chord_negative_x <= chord_dx[16];
    chord_forward_y <= chord_dy[7:0];
    chord_reverse_y <= reverse_dy[7:0];
    chord_negative_y <= chord_dy[16];
  end

  assign chord_length_x = chord_negative_x ? chord_reverse_x : chord_forward_x;
  assign chord_length_y = chord_negative_y ? chord_reverse_y : chord_forward_y;

  // Radix-4 digits of |dY| for lane stage 2. Both differences are decoded
  // and the sign of dY picks one, so the sign passes a single multiplexer
  // and stage 2 starts from registered one-hot selects.
  always_ff @(posedge clk) begin
    logic [9:0] forward_bits;
    logic [9:0] reverse_bits;
    logic [2:0] forward_triple;
    logic [2:0] reverse_triple;
    forward_bits = {2'b00, chord_dy[7:0]};
    reverse_bits = {2'b00, reverse_dy[7:0]};
    for (int k = 0; k < 5; k++) begin
      if (k == 0) begin
        forward_triple = {forward_bits[1:0], 1'b0};
        reverse_triple = {reverse_bits[1:0], 1'b0};
      end else begin
        forward_triple = forward_bits[2*k+1 -: 3];
        reverse_triple = reverse_bits[2*k+1 -: 3];
      end
      chord_digit[k] <= chord_dy[16] ? booth_digit(reverse_triple) : booth_digit(forward_triple);
    end
  end

  // The threshold takes three more cycles, which a chord always has before its decision
  always_ff @(posedge clk) begin
    wide_t square_rows [ROWS];
    wide_t product_rows [ROWS];
    redundant_t product;
    logic [20:0] low;
    for (int i = 0; i < ROWS; i++) begin
      square_rows[i] = '0;
    end
    for (int i = 0; i < 15; i++) begin
      square_rows[i] = square_row(wide_t'(chord_length_x), i);
    end
    for (int i = 0; i < 8; i++) begin
      square_rows[15 + i] = square_row(wide_t'(chord_length_y), i);
    end
    chord_partial <= reduce(square_rows, 23);

    for (int i = 0; i < 16; i++) begin
      product_rows[2*i] = tol_square[i] ? chord_partial.sum << i : '0;
      product_rows[2*i+1] = tol_square[i] ? chord_partial.carry << i : '0;
    end
    product = reduce(product_rows, 32);
    low = 21'(product.sum[19:0]) + 21'(product.carry[19:0]);
    threshold_partial <= product;
    threshold_low <= low[19:0];
    threshold_carry <= low[20];

    threshold <= {27'(select_add(threshold_partial.sum >> 20, threshold_partial.carry >> 20, threshold_carry, 14)),
                  threshold_low};
  end

  // ---------------------------------------------------------------------------
  // Lane stage 1: differences to F and H
  // ---------------------------------------------------------------------------
  logic [L-1:0]              lane_accept;
  logic                      lane_first;
  logic signed [15:0]        along_factor [L];
  logic signed [15:0]        along_factor_negative [L];
  logic signed [15:0]        across_factor [L];
  logic signed [15:0]        across_factor_negative [L];
  logic [7:0]                lane_length_y [L];
  logic signed [13:0]        lane_u [L];
  logic signed [6:0]         lane_v [L];
  logic [15:0]               lane_px [L];
  logic [15:0]               lane_py [L];
  logic [9:0]                lane_address [L];
  logic                      lane_reverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_accept <= '0;
      lane_first <= 1'b0;
    end else begin
      lane_accept <= accept;
      lane_first <= returning & returning_first;
    end
  end

  always_ff @(posedge clk) begin
    logic [16:0] difference_x;
    logic [16:0] difference_y;
    logic [16:0] reverse_x;
    logic [16:0] reverse_y;
    logic [16:0] offset_x;
    logic [16:0] offset_y;
    for (int i = 0; i < L; i++) begin
      difference_x = {1'b0, lane_x[i]} - {1'b0, fx_now};
      difference_y = {1'b0, lane_y[i]} - {1'b0, fy_now};
      reverse_x = {1'b0, fx_now} - {1'b0, lane_x[i]};
      reverse_y = {1'b0, fy_now} - {1'b0, lane_y[i]};
      offset_x = {1'b0, lane_x[i]} - {1'b0, hx_now};
      offset_y = {1'b0, lane_y[i]} - {1'b0, hy_now};
      along_factor[i] <= difference_y[16] ? reverse_dx[15:0] : chord_dx[15:0];
      along_factor_negative[i] <= difference_y[16] ? chord_dx[15:0] : reverse_dx[15:0];
      across_factor[i] <= chord_dy[16] ? reverse_x[15:0] : difference_x[15:0];
      across_factor_negative[i] <= chord_dy[16] ? difference_x[15:0] : reverse_x[15:0];
      lane_length_y[i] <= difference_y[16] ? reverse_y[7:0] : difference_y[7:0];
      lane_u[i] <= offset_x[15:2];
      lane_v[i] <= offset_y[8:2];
      lane_px[i] <= lane_x[i];
      lane_py[i] <= lane_y[i];
      lane_address[i] <= returning_address[i];
    end
    lane_reverse <= returning_reverse;
  end

  // ---------------------------------------------------------------------------
  // Lane stage 2: cross products and moment products
  // ---------------------------------------------------------------------------
  logic [L-1:0]              product_accept;
  logic                      product_first;
  logic signed [24:0]        cross_product [L];
  logic signed [24:0]        cross_negative [L];
  logic [28:0]               product_uu [L];
  logic [12:0]               product_vv [L];
  logic signed [21:0]        product_uv [L];
  logic signed [13:0]        product_u [L];
  logic signed [6:0]         product_v [L];
  logic [15:0]               product_px [L];
  logic [15:0]               product_py [L];
  logic [9:0]                product_address [L];
  logic                      product_reverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_accept <= '0;
      product_first <= 1'b0;
    end else begin
      product_accept <= lane_accept;
      product_first <= lane_first;
    end
  end

  // The signs of dY and of each lane's dy are folded into the 16-bit factors one
  // stage early, from the chord that the chord registers take in the same cycle.
  // |dY| enters in radix 4 with digits -2..2, whose one-hot selects only pick a
  // factor or its negative. |cross| stays below 2^24 inside a strip.
  always_ff @(posedge clk) begin
    wide_t cross_rows [ROWS];
    wide_t negative_rows [ROWS];
    redundant_t cross_sum;
    redundant_t negative_sum;
    wide_t factor;
    wide_t factor_negative;
    wide_t plus_one;
    wide_t plus_two;
    wide_t minus_two;
    wide_t minus_one;
    logic signed [26:0] square_u;
    logic signed [13:0] square_v;
    logic signed [21:0] mixed;
    for (int i = 0; i < L; i++) begin
      for (int j = 0; j < ROWS; j++) begin
        cross_rows[j] = '0;
        negative_rows[j] = '0;
      end
      for (int j = 0; j < 8; j++) begin
        cross_rows[j] = lane_length_y[i][j] ? wide_t'(along_factor[i]) << j : '0;
        negative_rows[j] = lane_length_y[i][j] ? wide_t'(along_factor_negative[i]) << j : '0;
      end
      factor = wide_t'(across_factor[i]);
      factor_negative = wide_t'(across_factor_negative[i]);
      for (int k = 0; k < 5; k++) begin
        plus_one = {WIDE{chord_digit[k][0]}};
        plus_two = {WIDE{chord_digit[k][1]}};
        minus_two = {WIDE{chord_digit[k][2]}};
        minus_one = {WIDE{chord_digit[k][3]}};
        cross_rows[8 + k] = (plus_one & (factor_negative << (2 * k)))
                          | (plus_two & (factor_negative << (2 * k + 1)))
                          | (minus_two & (factor << (2 * k + 1)))
                          | (minus_one & (factor << (2 * k)));
        negative_rows[8 + k] = (plus_one & (factor << (2 * k)))
                             | (plus_two & (factor << (2 * k + 1)))
                             | (minus_two & (factor_negative << (2 * k + 1)))
                             | (minus_one & (factor_negative << (2 * k)));
      end
      cross_sum = reduce(cross_rows, 13);
      negative_sum = reduce(negative_rows, 13);
      square_u = 27'(lane_u[i]) * 27'(lane_u[i]);
      square_v = 14'(lane_v[i]) * 14'(lane_v[i]);
      mixed = 22'(lane_u[i]) * 22'(lane_v[i]);
      cross_product[i] <= 25'(select_add(cross_sum.sum, cross_sum.carry, 1'b0, 13));
      cross_negative[i] <= 25'(select_add(negative_sum.sum, negative_sum.carry, 1'b0, 13));
      product_uu[i] <= 29'(unsigned'(square_u));
      product_vv[i] <= square_v[12:0];
      product_uv[i] <= mixed;
      product_u[i] <= lane_u[i];
      product_v[i] <= lane_v[i];
      product_px[i] <= lane_px[i];
      product_py[i] <= lane_py[i];
      product_address[i] <= lane_address[i];
    end
    product_reverse <= lane_reverse;
  end

  // ---------------------------------------------------------------------------
  // Lane stage 3: farthest edgel and moment sums
  // ---------------------------------------------------------------------------
  logic [23:0]        distance [L];
  logic [L-1:0]       wins;
  logic [23:0]        dmax_base;
  redundant_t         winner_square;
  logic [20:0]        winner_low;
  redundant_t         square_partial;
  logic [19:0]        square_low;
  logic               square_carry;
  logic               square_load;

  always_comb begin
    wide_t rows [ROWS];
    redundant_t lane_square;
    logic [20:0] lane_low;
    for (int i = 0; i < L; i++) begin
      distance[i] = cross_product[i][24] ? cross_negative[i][23:0] : cross_product[i][23:0];
    end
    dmax_base = product_first ? 24'd0 : dmax;
    wins = '0;
    for (int i = 0; i < L; i++) begin
      wins[i] = product_accept[i] & (distance[i] > dmax_base);
      for (int j = 0; j < L; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & ~(product_accept[j] & (distance[j] >= distance[i]));
        end
        if (j > i) begin
          wins[i] = wins[i] & ~(product_accept[j] & (distance[j] > distance[i]));
        end
      end
    end
    winner_square = '0;
    winner_low = '0;
    for (int i = 0; i < L; i++) begin
      for (int j = 0; j < ROWS; j++) begin
        rows[j] = '0;
      end
      for (int j = 0; j < 24; j++) begin
        rows[j] = square_row(wide_t'(distance[i]), j);
      end
      lane_square = reduce(rows, 24);
      lane_low = 21'(lane_square.sum[19:0]) + 21'(lane_square.carry[19:0]);
      if (wins[i]) begin
        winner_square = lane_square;
        winner_low = lane_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_first) begin
      dmax <= dmax_base;
    end
    for (int i = 0; i < L; i++) begin
      if (wins[i]) begin
        dmax <= distance[i];
        m_address <= product_address[i];
        m_reverse <= product_reverse;
        m_x <= product_px[i];
        m_y <= product_py[i];
      end
    end
  end

  // dmax^2 follows dmax one cycle later, from the winner's carry-save square
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_load <= 1'b0;
    end else begin
      square_load <= product_first | (|wins);
    end
  end

  always_ff @(posedge clk) begin
    square_partial <= winner_square;
    square_low <= winner_low[19:0];
    square_carry <= winner_low[20];
    if (square_load) begin
      dmax_square <= {28'(select_add(square_partial.sum >> 20, square_partial.carry >> 20, square_carry, 14)),
                      square_low};
    end
  end

  // The low bits of dmax^2 and of the threshold settle a cycle before their
  // registers, so the decision compares only the upper bits
  always_ff @(posedge clk) begin
    low_greater <= (square_load ? square_low : dmax_square[19:0]) > threshold_low;
  end

  // Split compare check
  greater_exact: assert property (@(posedge clk) disable iff (!rst_n)
    greater == (dmax_square > {1'b0, threshold}));

  // Moment sums: the wide ones add in two halves, and the pending carry is
  // absorbed in the cycle after the last product, which comes before the decision.
  logic [18:0] sum_uu_low;
  logic [18:0] sum_uu_high;
  logic [1:0]  carry_uu;
  logic [15:0] sum_uv_low;
  logic [14:0] sum_uv_high;
  logic [1:0]  carry_uv;
  logic [12:0] sum_u_low;
  logic [12:0] sum_u_high;
  logic [1:0]  carry_u;

  assign sum_uu = {sum_uu_high, sum_uu_low};
  assign sum_uv = {sum_uv_high, sum_uv_low};
  assign sum_u = {sum_u_high, sum_u_low};

  always_ff @(posedge clk) begin
    logic [11:0]        add_n;
    logic signed [18:0] add_v;
    logic [22:0]        add_vv;
    logic [20:0]        low_uu;
    logic [18:0]        high_uu;
    logic [17:0]        low_uv;
    logic [14:0]        high_uv;
    logic [14:0]        low_u;
    logic [12:0]        high_u;
    add_n = product_first ? 12'd0 : sum_n;
    add_v = product_first ? 19'sd0 : sum_v;
    add_vv = product_first ? 23'd0 : sum_vv;
    low_uu = product_first ? 21'd0 : {2'b00, sum_uu_low};
    high_uu = product_first ? 19'd0 : sum_uu_high + 19'(carry_uu);
    low_uv = product_first ? 18'd0 : {2'b00, sum_uv_low};
    high_uv = product_first ? 15'd0 : sum_uv_high + 15'(carry_uv);
    low_u = product_first ? 15'd0 : {2'b00, sum_u_low};
    high_u = product_first ? 13'd0 : sum_u_high + 13'(carry_u);
    for (int i = 0; i < L; i++) begin
      if (product_accept[i]) begin
        add_n = add_n + 12'd1;
        add_v = add_v + 19'(product_v[i]);
        add_vv = add_vv + 23'(product_vv[i]);
        low_uu = low_uu + 21'(product_uu[i][18:0]);
        high_uu = high_uu + 19'(product_uu[i][28:19]);
        low_uv = low_uv + 18'(product_uv[i][15:0]);
        high_uv = high_uv + 15'(signed'(product_uv[i][21:16]));
        low_u = low_u + 15'(product_u[i][12:0]);
        high_u = high_u + 13'(signed'(product_u[i][13:13]));
      end
    end
    sum_n <= add_n;
    sum_v <= add_v;
    sum_vv <= add_vv;
    sum_uu_low <= low_uu[18:0];
    sum_uu_high <= high_uu;
    carry_uu <= low_uu[20:19];
    sum_uv_low <= low_uv[15:0];
    sum_uv_high <= high_uv;
    carry_uv <= low_uv[17:16];
    sum_u_low <= low_u[12:0];
    sum_u_high <= high_u;
    carry_u <= low_u[14:13];
  end

  // ---------------------------------------------------------------------------
  // Segment output
  // ---------------------------------------------------------------------------
  logic emit_decision;
  logic emit_abandon;
  logic emit_pending;
  logic emit_pop;
  logic emit_slot;

  assign emit_decision = decision_accept;
  assign emit_abandon = abandon & (f_valid | head_return);
  assign emit_pending = pending & head_return;
  assign emit_pop = pop_emit;
  assign emit_slot = (read2_kind == READ_HEAD);

  // an abandoned first scan waits for the head edgel it has already issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (abandon & ~f_valid & ~head_return) begin
      pending <= 1'b1;
    end else if (head_return) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_first <= 1'b0;
    end else if (fetch_check) begin
      chain_first <= 1'b1;
    end else if (emit_decision | abandon) begin
      chain_first <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_first <= 1'b0;
      seg_last <= 1'b0;
      seg_unscanned <= 1'b0;
      split_limited <= 1'b0;
      strip_done <= 1'b0;
    end else begin
      seg_valid <= emit_decision | emit_abandon | emit_pending | emit_pop | emit_slot;
      split_limited <= (emit_decision & greater) | emit_abandon | emit_pending | emit_pop | emit_slot;
      strip_done <= done_now;
      if (emit_decision | emit_abandon) begin
        seg_first <= chain_first;
        seg_last <= empty;
        seg_unscanned <= ~emit_decision;
      end else if (emit_pop) begin
        seg_first <= 1'b0;
        seg_last <= (depth == 5'd1);
        seg_unscanned <= 1'b1;
      end else begin
        seg_first <= 1'b1;
        seg_last <= 1'b1;
        seg_unscanned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    seg_merge_tol <= merge_tol;
    if (emit_pop) begin
      seg_sx <= g_x;
      seg_sy <= g_y;
      seg_ex <= stack_x[0];
      seg_ey <= stack_y[0];
    end else if (emit_slot) begin
      seg_sx <= read_x;
      seg_sy <= read_y;
      seg_ex <= g_x;
      seg_ey <= g_y;
    end else begin
      seg_sx <= fx_now;
      seg_sy <= fy_now;
      seg_ex <= g_x;
      seg_ey <= g_y;
    end
    if (emit_decision) begin
      seg_n <= sum_n;
      seg_su <= sum_u;
      seg_sv <= sum_v;
      seg_suu <= sum_uu;
      seg_svv <= sum_vv;
      seg_suv <= sum_uv;
    end else begin
      seg_n <= 12'd0;
      seg_su <= 26'sd0;
      seg_sv <= 19'sd0;
      seg_suu <= 38'd0;
      seg_svv <= 23'd0;
      seg_suv <= 31'sd0;
    end
  end

endmodule
