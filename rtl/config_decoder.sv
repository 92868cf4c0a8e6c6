// ----------------------------------------------------------------------------
// config_decoder.sv
// Input beat parsing, configuration packets and frame counters
// ----------------------------------------------------------------------------

module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [7:0]  beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  output logic        pix_valid,
  output logic [7:0]  pix_data,
  output logic [10:0] pix_x,
  output logic [11:0] pix_y,
  output logic        pix_sof,
  output logic        pix_eof,
  output logic        pix_abort,
  output logic [11:0] frm_width,
  output logic [12:0] frm_height,
  output logic [7:0]  frm_low,
  output logic [7:0]  frm_high,
  output logic [7:0]  frm_split_tol,
  output logic [7:0]  frm_merge_tol,
  output logic [7:0]  frm_reserved,
  output logic        config_error,
  output logic        frame_error
);

  typedef enum logic [1:0] {
    WAIT_SOF  = 2'd0,
    IN_FRAME  = 2'd1,
    IN_PACKET = 2'd2
  } input_state_t;

  localparam int QUEUE_DEPTH = 4;

  // Settings after reset
  localparam logic [12:0] DEFAULT_HEIGHT = 13'd1024;
  localparam logic [11:0] DEFAULT_WIDTH  = 12'd2048;
  localparam logic [7:0]  DEFAULT_LOW    = 8'd16;
  localparam logic [7:0]  DEFAULT_HIGH   = 8'd48;
  localparam logic [7:0]  DEFAULT_SPLIT  = 8'd16;
  localparam logic [7:0]  DEFAULT_MERGE  = 8'd16;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The rx reset clears the crossing's valid asynchronously, between core_clk
  // edges. stage_valid is the one flop that samples it, so the queue and every
  // later flop take the valid as one value from a core_clk edge. The beat is
  // taken at every edge, with no enable, so that each of its bits is the
  // crossing's word of the cycle before; the crossing's word changes only just
  // after an edge. A beat that reaches the stage while the retimed rx reset is
  // low is dropped, as the queue drops it.
  logic       stage_valid;
  logic [9:0] stage_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid & in_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= {beat_user, beat_last, beat_data};
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // Every beat is parsed in the cycle after it enters, so the queue holds at
  // most one beat and never meets a full queue. It is cleared by the rx reset.
  logic [9:0] queue_entry [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  logic       head_valid;
  logic       head_user;
  logic       head_last;
  logic [7:0] head_data;

  assign queue_push = stage_valid & in_rst_n & (queue_count != 3'(QUEUE_DEPTH));
  assign head_valid = queue_count != 3'd0;
  assign {head_user, head_last, head_data} = queue_entry[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (!in_rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= stage_beat;
    end
  end

  // ==========================================================================
  // Parser state
  // ==========================================================================

  input_state_t state;
  input_state_t state_next;

  logic [3:0]  body_count;
  logic [7:0]  body_byte [9];

  logic [12:0] staged_height;
  logic [11:0] staged_width;
  logic [7:0]  staged_low;
  logic [7:0]  staged_high;
  logic [7:0]  staged_split_tol;
  logic [7:0]  staged_merge_tol;
  logic [7:0]  staged_reserved;

  logic [10:0] column;
  logic [11:0] row;
  logic [10:0] last_column;
  logic [11:0] last_row;

  // Beat kinds
  logic is_marker;
  logic is_sof;
  logic is_plain;

  assign is_marker = head_user & head_last;
  assign is_sof    = head_user & ~head_last;
  assign is_plain  = ~head_user;

  // Packet checks
  logic [15:0] packet_height;
  logic [15:0] packet_width;
  logic        height_ok;
  logic        width_ok;
  logic        length_ok;

  assign packet_height = {body_byte[2], body_byte[1]};
  assign packet_width  = {body_byte[4], body_byte[3]};
  assign height_ok     = (packet_height[2:0] == 3'd0) && (packet_height >= 16'd8) && (packet_height <= 16'd4096);
  assign width_ok      = (packet_width[1:0] == 2'd0) && (packet_width >= 16'd256) && (packet_width <= 16'd2048);
  assign length_ok     = body_byte[0] == 8'd10;

  // ==========================================================================
  // Beat decision
  // ==========================================================================

  logic at_row_end;
  logic at_frame_end;
  logic emit_pixel;
  logic emit_abort;
  logic start_frame;
  logic start_packet;
  logic store_body;
  logic packet_accept;
  logic packet_error;
  logic frame_abort;
  logic advance_column;
  logic advance_row;

  assign at_row_end   = column == last_column;
  assign at_frame_end = row == last_row;

  always_comb begin
    state_next     = state;
    queue_pop      = head_valid;
    emit_pixel     = 1'b0;
    emit_abort     = 1'b0;
    start_frame    = 1'b0;
    start_packet   = 1'b0;
    store_body     = 1'b0;
    packet_accept  = 1'b0;
    packet_error   = 1'b0;
    frame_abort    = 1'b0;
    advance_column = 1'b0;
    advance_row    = 1'b0;

    if (!in_rst_n) begin
      // A packet cut by the rx reset is dropped without a configuration error
      queue_pop  = 1'b0;
      state_next = WAIT_SOF;
      if (state == IN_FRAME) begin
        emit_abort  = 1'b1;
        frame_abort = 1'b1;
      end
    end else if (head_valid) begin
      if (is_marker) begin
        // A marker while rows are expected ends the frame early: the abort
        // beat leaves in the cycle that starts the packet
        packet_error = state == IN_PACKET;
        emit_abort   = state == IN_FRAME;
        frame_abort  = state == IN_FRAME;
        start_packet = 1'b1;
        state_next   = IN_PACKET;
      end else if (is_sof) begin
        // A start of frame while rows are expected ends the frame early. It
        // leaves as the new frame's first pixel with no abort beat before it,
        // and the chainer ends the open frame when it meets it.
        packet_error = state == IN_PACKET;
        frame_abort  = state == IN_FRAME;
        start_frame  = 1'b1;
        emit_pixel   = 1'b1;
        state_next   = IN_FRAME;
      end else if (state == IN_PACKET) begin
        store_body = 1'b1;
        if (head_last || body_count == 4'd9) begin
          packet_accept = head_last && body_count == 4'd9 && length_ok && height_ok && width_ok;
          packet_error  = !packet_accept;
          state_next    = WAIT_SOF;
        end
      end else if (state == IN_FRAME) begin
        if (head_last != at_row_end) begin
          // Short or long row: the offending pixel is discarded
          emit_abort  = 1'b1;
          frame_abort = 1'b1;
          state_next  = WAIT_SOF;
        end else begin
          emit_pixel     = 1'b1;
          advance_column = ~at_row_end;
          advance_row    = at_row_end;
          if (at_row_end && at_frame_end) begin
            state_next = WAIT_SOF;
          end
        end
      end
    end
  end

  // ==========================================================================
  // State, packet body and staged settings
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_SOF;
      body_count <= '0;
    end else begin
      state <= state_next;
      if (start_packet) begin
        body_count <= '0;
      end else if (store_body) begin
        body_count <= body_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_body && body_count < 4'd9) begin
      body_byte[body_count] <= head_data;
    end
  end

  // The staged and frame settings load only on a packet or a start of frame,
  // so each set sits behind a clock gate of its own.
  logic staged_clk;
  logic frame_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (packet_accept),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_height    <= DEFAULT_HEIGHT;
      staged_width     <= DEFAULT_WIDTH;
      staged_low       <= DEFAULT_LOW;
      staged_high      <= DEFAULT_HIGH;
      staged_split_tol <= DEFAULT_SPLIT;
      staged_merge_tol <= DEFAULT_MERGE;
      staged_reserved  <= '0;
    end else begin
      staged_height    <= packet_height[12:0];
      staged_width     <= packet_width[11:0];
      staged_low       <= body_byte[5];
      staged_high      <= body_byte[6];
      staged_split_tol <= body_byte[7];
      staged_merge_tol <= body_byte[8];
      staged_reserved  <= head_data;
    end
  end

  // ==========================================================================
  // Frame settings and counters
  // ==========================================================================

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_width     <= DEFAULT_WIDTH;
      frm_height    <= DEFAULT_HEIGHT;
      frm_low       <= DEFAULT_LOW;
      frm_high      <= DEFAULT_HIGH;
      frm_split_tol <= DEFAULT_SPLIT;
      frm_merge_tol <= DEFAULT_MERGE;
      frm_reserved  <= '0;
      last_column   <= 11'(DEFAULT_WIDTH - 12'd1);
      last_row      <= 12'(DEFAULT_HEIGHT - 13'd1);
    end else begin
      frm_width     <= staged_width;
      frm_height    <= staged_height;
      frm_low       <= staged_low;
      frm_high      <= staged_high;
      frm_split_tol <= staged_split_tol;
      frm_merge_tol <= staged_merge_tol;
      frm_reserved  <= staged_reserved;
      last_column   <= 11'(staged_width - 12'd1);
      last_row      <= 12'(staged_height - 13'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else if (start_frame) begin
      column <= 11'd1;
      row    <= '0;
    end else if (advance_column) begin
      column <= column + 11'd1;
    end else if (advance_row) begin
      column <= '0;
      row    <= row + 12'd1;
    end
  end

  // ==========================================================================
  // Pixel beat output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid    <= 1'b0;
      pix_sof      <= 1'b0;
      pix_eof      <= 1'b0;
      pix_abort    <= 1'b0;
      pix_data     <= '0;
      pix_x        <= '0;
      pix_y        <= '0;
      config_error <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      pix_valid    <= emit_pixel | emit_abort;
      pix_sof      <= start_frame;
      pix_eof      <= emit_pixel & ~start_frame & at_row_end & at_frame_end;
      pix_abort    <= emit_abort;
      config_error <= packet_error;
      frame_error  <= frame_abort;
      if (emit_pixel) begin
        pix_data <= head_data;
      end
      if (emit_pixel | emit_abort) begin
        pix_x    <= start_frame ? 11'd0 : column;
        pix_y    <= start_frame ? 12'd0 : row;
      end
    end
  end

endmodule
