--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -25,7 +25,7 @@
   output logic [7:0]  frm_high,
   output logic [7:0]  frm_split_tol,
   output logic [7:0]  frm_merge_tol,
-  output logic [7:0]  frm_reserved,
+  output logic [4:0]  frm_split_tol_length,
   output logic        config_error,
   output logic        frame_error
 );
@@ -136,7 +136,7 @@
   logic [7:0]  staged_high;
   logic [7:0]  staged_split_tol;
   logic [7:0]  staged_merge_tol;
-  logic [7:0]  staged_reserved;
+  logic [4:0]  staged_split_tol_length;
 
   logic [10:0] column;
   logic [11:0] row;
@@ -295,21 +295,21 @@
 
   always_ff @(posedge staged_clk or negedge rst_n) begin
     if (!rst_n) begin
-      staged_height    <= DEFAULT_HEIGHT;
-      staged_width     <= DEFAULT_WIDTH;
-      staged_low       <= DEFAULT_LOW;
-      staged_high      <= DEFAULT_HIGH;
-      staged_split_tol <= DEFAULT_SPLIT;
-      staged_merge_tol <= DEFAULT_MERGE;
-      staged_reserved  <= '0;
+      staged_height           <= DEFAULT_HEIGHT;
+      staged_width            <= DEFAULT_WIDTH;
+      staged_low              <= DEFAULT_LOW;
+      staged_high             <= DEFAULT_HIGH;
+      staged_split_tol        <= DEFAULT_SPLIT;
+      staged_merge_tol        <= DEFAULT_MERGE;
+      staged_split_tol_length <= '0;
     end else begin
-      staged_height    <= packet_height[12:0];
-      staged_width     <= packet_width[11:0];
-      staged_low       <= body_byte[5];
-      staged_high      <= body_byte[6];
-      staged_split_tol <= body_byte[7];
-      staged_merge_tol <= body_byte[8];
-      staged_reserved  <= head_data;
+      staged_height           <= packet_height[12:0];
+      staged_width            <= packet_width[11:0];
+      staged_low              <= body_byte[5];
+      staged_high             <= body_byte[6];
+      staged_split_tol        <= body_byte[7];
+      staged_merge_tol        <= body_byte[8];
+      staged_split_tol_length <= head_data[4:0];
     end
   end
 
@@ -319,25 +319,25 @@
 
   always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
-      frm_width     <= DEFAULT_WIDTH;
-      frm_height    <= DEFAULT_HEIGHT;
-      frm_low       <= DEFAULT_LOW;
-      frm_high      <= DEFAULT_HIGH;
-      frm_split_tol <= DEFAULT_SPLIT;
-      frm_merge_tol <= DEFAULT_MERGE;
-      frm_reserved  <= '0;
-      last_column   <= 11'(DEFAULT_WIDTH - 12'd1);
-      last_row      <= 12'(DEFAULT_HEIGHT - 13'd1);
+      frm_width            <= DEFAULT_WIDTH;
+      frm_height           <= DEFAULT_HEIGHT;
+      frm_low              <= DEFAULT_LOW;
+      frm_high             <= DEFAULT_HIGH;
+      frm_split_tol        <= DEFAULT_SPLIT;
+      frm_merge_tol        <= DEFAULT_MERGE;
+      frm_split_tol_length <= '0;
+      last_column          <= 11'(DEFAULT_WIDTH - 12'd1);
+      last_row             <= 12'(DEFAULT_HEIGHT - 13'd1);
     end else begin
-      frm_width     <= staged_width;
-      frm_height    <= staged_height;
-      frm_low       <= staged_low;
-      frm_high      <= staged_high;
-      frm_split_tol <= staged_split_tol;
-      frm_merge_tol <= staged_merge_tol;
-      frm_reserved  <= staged_reserved;
-      last_column   <= 11'(staged_width - 12'd1);
-      last_row      <= 12'(staged_height - 13'd1);
+      frm_width            <= staged_width;
+      frm_height           <= staged_height;
+      frm_low              <= staged_low;
+      frm_high             <= staged_high;
+      frm_split_tol        <= staged_split_tol;
+      frm_merge_tol        <= staged_merge_tol;
+      frm_split_tol_length <= staged_split_tol_length;
+      last_column          <= 11'(staged_width - 12'd1);
+      last_row             <= 12'(staged_height - 13'd1);
     end
   end
 
--- a/rtl/edgel_chainer.sv
+++ b/rtl/edgel_chainer.sv
@@ -20,7 +20,7 @@
   input  logic [12:0]        frm_height,
   input  logic [7:0]         frm_split_tol,
   input  logic [7:0]         frm_merge_tol,
-  input  logic [7:0]         frm_reserved,
+  input  logic [4:0]         frm_split_tol_length,
   output logic [3:0]         ch_b_men,
   output logic [3:0]         ch_b_wen,
   output logic [35:0]        ch_b_addr,
@@ -38,7 +38,7 @@
   output logic [11:0]        strip_base,
   output logic [7:0]         strip_split_tol,
   output logic [7:0]         strip_merge_tol,
-  output logic [7:0]         strip_reserved,
+  output logic [4:0]         strip_split_tol_length,
   output logic [13:0]        strip_budget,
   output logic               strip_forced,
   input  logic               splitter_idle,
@@ -55,7 +55,7 @@
   logic [11:0] last_row;
   logic [7:0]  frame_split_tol;
   logic [7:0]  frame_merge_tol;
-  logic [7:0]  frame_reserved;
+  logic [4:0]  frame_split_tol_length;
   logic [13:0] budget_full;
   logic [13:0] budget_last;
   logic [11:0] frame_width;
@@ -143,19 +143,19 @@
   // closes the open strip in that cycle, with the ending frame's settings.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_col        <= 11'd2044;
-      last_row        <= 12'd1020;
-      frame_split_tol <= 8'd16;
-      frame_merge_tol <= 8'd16;
-      frame_reserved  <= 8'd0;
-      frame_width     <= 12'd2048;
+      last_col               <= 11'd2044;
+      last_row               <= 12'd1020;
+      frame_split_tol        <= 8'd16;
+      frame_merge_tol        <= 8'd16;
+      frame_split_tol_length <= 5'd0;
+      frame_width            <= 12'd2048;
     end else if (advance && hold_sof) begin
-      last_col        <= frm_width[10:0] - 11'd4;
-      last_row        <= frm_height[11:0] - 12'd4;
-      frame_split_tol <= frm_split_tol;
-      frame_merge_tol <= frm_merge_tol;
-      frame_reserved  <= frm_reserved;
-      frame_width     <= frm_width;
+      last_col               <= frm_width[10:0] - 11'd4;
+      last_row               <= frm_height[11:0] - 12'd4;
+      frame_split_tol        <= frm_split_tol;
+      frame_merge_tol        <= frm_merge_tol;
+      frame_split_tol_length <= frm_split_tol_length;
+      frame_width            <= frm_width;
     end
   end
 
@@ -194,6 +194,13 @@
   strip_info_t closing;
   strip_info_t pend;
   strip_info_t queued;
+
+  // The minimum length waits beside the struct in registers of its own, which
+  // take the free slots of the configuration clock leaves. The struct keeps
+  // its reserved byte at zero so that the other fields keep their bits.
+  logic [4:0]  strip_split_tol_length_pending;
+  logic [4:0]  strip_split_tol_length_queued;
+
   logic        pend_valid;
   logic [2:0]  pend_drain;
   logic        queued_valid;
@@ -288,7 +295,7 @@
     closing.base       = base_row;
     closing.split_tol  = frame_split_tol;
     closing.merge_tol  = frame_merge_tol;
-    closing.reserved   = frame_reserved;
+    closing.reserved   = 8'd0;
     closing.budget     = forced ? 14'd0 : (close_last ? budget_last : budget_full);
     closing.forced     = forced;
     move_up     = queued_valid && (queued_drain == 3'd0) && (!pend_valid || handover);
@@ -913,7 +920,6 @@
       strip_base      <= 12'd0;
       strip_split_tol <= 8'd0;
       strip_merge_tol <= 8'd0;
-      strip_reserved  <= 8'd0;
       strip_budget    <= 14'd0;
       strip_forced    <= 1'b0;
       force_deadline  <= 1'b0;
@@ -967,7 +973,6 @@
         strip_base      <= pend.base;
         strip_split_tol <= pend.split_tol;
         strip_merge_tol <= pend.merge_tol;
-        strip_reserved  <= pend.reserved;
         strip_budget    <= close_abort ? 14'd0 : pend.budget;
         strip_forced    <= pend.forced | close_abort;
         held            <= 1'b1;
@@ -982,6 +987,28 @@
     end
   end
 
+  // Minimum length of the waiting strips
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      strip_split_tol_length_pending <= 5'd0;
+      strip_split_tol_length_queued  <= 5'd0;
+      strip_split_tol_length         <= 5'd0;
+    end else begin
+      if (move_up) begin
+        strip_split_tol_length_pending <= strip_split_tol_length_queued;
+      end
+      if (load_pend) begin
+        strip_split_tol_length_pending <= frame_split_tol_length;
+      end
+      if (load_queued) begin
+        strip_split_tol_length_queued <= frame_split_tol_length;
+      end
+      if (handover) begin
+        strip_split_tol_length <= strip_split_tol_length_pending;
+      end
+    end
+  end
+
   // A third strip closing while two wait for the splitter is discarded
   always_comb begin
     overflow_event = dropped || (s2_end && no_chain) || (close && !load_pend && !load_queued && closing.has_buffer);
--- a/rtl/edgel_linker.sv
+++ b/rtl/edgel_linker.sv
@@ -115,35 +115,35 @@
   logic [7:0]  frm_high;
   logic [7:0]  frm_split_tol;
   logic [7:0]  frm_merge_tol;
-  logic [7:0]  frm_reserved;
+  logic [4:0]  frm_split_tol_length;
   logic        config_error;
   logic        frame_error;
 
   config_decoder u_config (
-    .clk           (core_clk),
-    .rst_n         (core_side_rst_n),
-    .in_rst_n      (decoder_rst_n),
-    .scan_en       (scan_en),
-    .beat_valid    (beat_valid),
-    .beat_data     (beat_data),
-    .beat_user     (beat_user),
-    .beat_last     (beat_last),
-    .pix_valid     (pix_valid),
-    .pix_data      (pix_data),
-    .pix_x         (pix_x),
-    .pix_y         (pix_y),
-    .pix_sof       (pix_sof),
-    .pix_eof       (pix_eof),
-    .pix_abort     (pix_abort),
-    .frm_width     (frm_width),
-    .frm_height    (frm_height),
-    .frm_low       (frm_low),
-    .frm_high      (frm_high),
-    .frm_split_tol (frm_split_tol),
-    .frm_merge_tol (frm_merge_tol),
-    .frm_reserved  (frm_reserved),
-    .config_error  (config_error),
-    .frame_error   (frame_error)
+    .clk                  (core_clk),
+    .rst_n                (core_side_rst_n),
+    .in_rst_n             (decoder_rst_n),
+    .scan_en              (scan_en),
+    .beat_valid           (beat_valid),
+    .beat_data            (beat_data),
+    .beat_user            (beat_user),
+    .beat_last            (beat_last),
+    .pix_valid            (pix_valid),
+    .pix_data             (pix_data),
+    .pix_x                (pix_x),
+    .pix_y                (pix_y),
+    .pix_sof              (pix_sof),
+    .pix_eof              (pix_eof),
+    .pix_abort            (pix_abort),
+    .frm_width            (frm_width),
+    .frm_height           (frm_height),
+    .frm_low              (frm_low),
+    .frm_high             (frm_high),
+    .frm_split_tol        (frm_split_tol),
+    .frm_merge_tol        (frm_merge_tol),
+    .frm_split_tol_length (frm_split_tol_length),
+    .config_error         (config_error),
+    .frame_error          (frame_error)
   );
 
   // ==========================================================================
@@ -244,7 +244,7 @@
   logic [11:0] strip_base;
   logic [7:0]  strip_split_tol;
   logic [7:0]  strip_merge_tol;
-  logic [7:0]  strip_reserved;
+  logic [4:0]  strip_split_tol_length;
   logic [13:0] strip_budget;
   logic        strip_forced;
   logic        splitter_idle;
@@ -253,48 +253,48 @@
   logic        chain_overflow;
 
   edgel_chainer u_chainer (
-    .clk             (core_clk),
-    .rst_n           (core_side_rst_n),
-    .scan_en         (scan_en),
-    .e_valid         (e_valid),
-    .e_x             (e_x),
-    .e_y             (e_y),
-    .e_sof           (e_sof),
-    .e_eof           (e_eof),
-    .e_abort         (e_abort),
-    .e_edgel         (e_edgel),
-    .e_sector        (e_sector),
-    .e_offset        (e_offset),
-    .e_strong        (e_strong),
-    .frm_width       (frm_width),
-    .frm_height      (frm_height),
-    .frm_split_tol   (frm_split_tol),
-    .frm_merge_tol   (frm_merge_tol),
-    .frm_reserved    (frm_reserved),
-    .ch_b_men        (ch_b_men),
-    .ch_b_wen        (ch_b_wen),
-    .ch_b_addr       (ch_b_addr),
-    .ch_b_din        (ch_b_din),
-    .ch_b_bm         (ch_b_bm),
-    .ch_t_men        (ch_t_men),
-    .ch_t_wen        (ch_t_wen),
-    .ch_t_addr       (ch_t_addr),
-    .ch_t_din        (ch_t_din),
-    .t_dout          (t_dout),
-    .strip_valid     (strip_valid),
-    .strip_buf       (strip_buf),
-    .strip_edgels    (strip_edgels),
-    .strip_chains    (strip_chains),
-    .strip_base      (strip_base),
-    .strip_split_tol (strip_split_tol),
-    .strip_merge_tol (strip_merge_tol),
-    .strip_reserved  (strip_reserved),
-    .strip_budget    (strip_budget),
-    .strip_forced    (strip_forced),
-    .splitter_idle   (splitter_idle),
-    .strip_done      (strip_done),
-    .force_deadline  (force_deadline),
-    .overflow        (chain_overflow)
+    .clk                    (core_clk),
+    .rst_n                  (core_side_rst_n),
+    .scan_en                (scan_en),
+    .e_valid                (e_valid),
+    .e_x                    (e_x),
+    .e_y                    (e_y),
+    .e_sof                  (e_sof),
+    .e_eof                  (e_eof),
+    .e_abort                (e_abort),
+    .e_edgel                (e_edgel),
+    .e_sector               (e_sector),
+    .e_offset               (e_offset),
+    .e_strong               (e_strong),
+    .frm_width              (frm_width),
+    .frm_height             (frm_height),
+    .frm_split_tol          (frm_split_tol),
+    .frm_merge_tol          (frm_merge_tol),
+    .frm_split_tol_length   (frm_split_tol_length),
+    .ch_b_men               (ch_b_men),
+    .ch_b_wen               (ch_b_wen),
+    .ch_b_addr              (ch_b_addr),
+    .ch_b_din               (ch_b_din),
+    .ch_b_bm                (ch_b_bm),
+    .ch_t_men               (ch_t_men),
+    .ch_t_wen               (ch_t_wen),
+    .ch_t_addr              (ch_t_addr),
+    .ch_t_din               (ch_t_din),
+    .t_dout                 (t_dout),
+    .strip_valid            (strip_valid),
+    .strip_buf              (strip_buf),
+    .strip_edgels           (strip_edgels),
+    .strip_chains           (strip_chains),
+    .strip_base             (strip_base),
+    .strip_split_tol        (strip_split_tol),
+    .strip_merge_tol        (strip_merge_tol),
+    .strip_split_tol_length (strip_split_tol_length),
+    .strip_budget           (strip_budget),
+    .strip_forced           (strip_forced),
+    .splitter_idle          (splitter_idle),
+    .strip_done             (strip_done),
+    .force_deadline         (force_deadline),
+    .overflow               (chain_overflow)
   );
 
   // ==========================================================================
@@ -365,43 +365,43 @@
   polyline_splitter #(
     .SCAN_LANES (SCAN_LANES)
   ) u_splitter (
-    .clk             (core_clk),
-    .rst_n           (core_side_rst_n),
-    .strip_valid     (strip_valid),
-    .strip_buf       (strip_buf),
-    .strip_edgels    (strip_edgels),
-    .strip_chains    (strip_chains),
-    .strip_base      (strip_base),
-    .strip_split_tol (strip_split_tol),
-    .strip_merge_tol (strip_merge_tol),
-    .strip_reserved  (strip_reserved),
-    .strip_budget    (strip_budget),
-    .strip_forced    (strip_forced),
-    .force_deadline  (force_deadline),
-    .splitter_idle   (splitter_idle),
-    .strip_done      (strip_done),
-    .sp_b_men        (sp_b_men),
-    .sp_b_addr       (sp_b_addr),
-    .b_dout          (b_dout),
-    .sp_t_men        (sp_t_men),
-    .sp_t_addr       (sp_t_addr),
-    .t_dout          (t_dout),
-    .seg_valid       (seg_valid),
-    .seg_first       (seg_first),
-    .seg_last        (seg_last),
-    .seg_unscanned   (seg_unscanned),
-    .seg_sx          (seg_sx),
-    .seg_sy          (seg_sy),
-    .seg_ex          (seg_ex),
-    .seg_ey          (seg_ey),
-    .seg_n           (seg_n),
-    .seg_su          (seg_su),
-    .seg_sv          (seg_sv),
-    .seg_suu         (seg_suu),
-    .seg_svv         (seg_svv),
-    .seg_suv         (seg_suv),
-    .seg_merge_tol   (seg_merge_tol),
-    .split_limited   (split_limited)
+    .clk                    (core_clk),
+    .rst_n                  (core_side_rst_n),
+    .strip_valid            (strip_valid),
+    .strip_buf              (strip_buf),
+    .strip_edgels           (strip_edgels),
+    .strip_chains           (strip_chains),
+    .strip_base             (strip_base),
+    .strip_split_tol        (strip_split_tol),
+    .strip_merge_tol        (strip_merge_tol),
+    .strip_split_tol_length (strip_split_tol_length),
+    .strip_budget           (strip_budget),
+    .strip_forced           (strip_forced),
+    .force_deadline         (force_deadline),
+    .splitter_idle          (splitter_idle),
+    .strip_done             (strip_done),
+    .sp_b_men               (sp_b_men),
+    .sp_b_addr              (sp_b_addr),
+    .b_dout                 (b_dout),
+    .sp_t_men               (sp_t_men),
+    .sp_t_addr              (sp_t_addr),
+    .t_dout                 (t_dout),
+    .seg_valid              (seg_valid),
+    .seg_first              (seg_first),
+    .seg_last               (seg_last),
+    .seg_unscanned          (seg_unscanned),
+    .seg_sx                 (seg_sx),
+    .seg_sy                 (seg_sy),
+    .seg_ex                 (seg_ex),
+    .seg_ey                 (seg_ey),
+    .seg_n                  (seg_n),
+    .seg_su                 (seg_su),
+    .seg_sv                 (seg_sv),
+    .seg_suu                (seg_suu),
+    .seg_svv                (seg_svv),
+    .seg_suv                (seg_suv),
+    .seg_merge_tol          (seg_merge_tol),
+    .split_limited          (split_limited)
   );
 
   logic        v_valid;
--- a/rtl/polyline_splitter.sv
+++ b/rtl/polyline_splitter.sv
@@ -15,7 +15,7 @@
   input  logic [11:0]        strip_base,
   input  logic [7:0]         strip_split_tol,
   input  logic [7:0]         strip_merge_tol,
-  input  logic [7:0]         strip_reserved,
+  input  logic [4:0]         strip_split_tol_length,
   input  logic [13:0]        strip_budget,
   input  logic               strip_forced,
   input  logic               force_deadline,
@@ -281,6 +281,7 @@
   logic [7:0]  split_tol;
   logic [15:0] tol_square;
   logic [7:0]  merge_tol;
+  logic [4:0]  split_tol_length;
 
   logic [9:0]  f_address;
   logic        f_reverse;
@@ -304,6 +305,9 @@
   logic [4:0]  depth;
   logic        empty;
   logic        full;
+  logic        short_segment;
+  logic        token_short;
+  logic        stack_full_or_short;
 
   logic signed [11:0] scan_address;
   logic               scan_reverse;
@@ -419,7 +423,7 @@
   // low 20 bits were compared a cycle earlier (low_greater).
   assign greater = (dmax_square[47:20] > {1'b0, threshold[46:20]})
                  | ((dmax_square[47:20] == {1'b0, threshold[46:20]}) & low_greater);
-  assign take_split = greater & ~full;
+  assign take_split = greater & ~stack_full_or_short;
   assign decision_split = decision & ~deadline & take_split;
   assign decision_accept = decision & (deadline | ~take_split);
   assign decision_pop = decision_accept & ~deadline & ~empty;
@@ -441,6 +445,7 @@
       base_row <= strip_base;
       split_tol <= strip_split_tol;
       merge_tol <= strip_merge_tol;
+      split_tol_length <= strip_split_tol_length;
     end
     tol_square <= split_tol * split_tol;
   end
@@ -1285,6 +1290,21 @@
   greater_exact: assert property (@(posedge clk) disable iff (!rst_n)
     greater == (dmax_square > {1'b0, threshold}));
 
+  // Short segment
+  // sum_n is final in the cycle before the decision and holds through it, so
+  // the compare is registered there. stack_full_or_short replaces the
+  // stack-full bit at the split gate, which keeps that gate's cells on the
+  // path from the distance compare.
+  assign short_segment = sum_n < 12'(split_tol_length);
+
+  always_ff @(posedge clk) begin
+    token_short         <= short_segment;
+    stack_full_or_short <= full | short_segment;
+  end
+
+  short_exact: assert property (@(posedge clk) disable iff (!rst_n)
+    decision |-> (token_short == short_segment) && (stack_full_or_short == (full | short_segment)));
+
   // Moment sums: the wide ones add in two halves, and the pending carry is
   // absorbed in the cycle after the last product, which comes before the decision.
   logic [18:0] sum_uu_low;
@@ -1393,7 +1413,7 @@
       strip_done <= 1'b0;
     end else begin
       seg_valid <= emit_decision | emit_abandon | emit_pending | emit_pop | emit_slot;
-      split_limited <= (emit_decision & greater) | emit_abandon | emit_pending | emit_pop | emit_slot;
+      split_limited <= (emit_decision & greater & ~token_short) | emit_abandon | emit_pending | emit_pop | emit_slot;
       strip_done <= done_now;
       if (emit_decision | emit_abandon) begin
         seg_first <= chain_first;
