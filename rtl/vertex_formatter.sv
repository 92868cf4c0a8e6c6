// ----------------------------------------------------------------------------
// vertex_formatter.sv
// Vertex FIFO, AXI4-Stream output and sticky status
// ----------------------------------------------------------------------------

module vertex_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        v_valid,
  input  logic [15:0] v_x,
  input  logic [15:0] v_y,
  input  logic        v_last,
  input  logic        overflow_in,
  input  logic        split_limited_in,
  input  logic        config_error_in,
  input  logic        frame_error_in,
  output logic        vertex_tvalid,
  output logic [31:0] vertex_tdata,
  output logic        vertex_tlast,
  output logic        status_overflow,
  output logic        status_split_limited,
  output logic        status_config_error,
  output logic        status_frame_error
);

  // ==========================================================================
  // FIFO control
  // ==========================================================================

  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [8:0]  stored;
  logic        full;
  logic        write_accept;
  logic        write_drop;
  logic        read_issue;
  logic [1:0]  read_in_flight;
  logic        fifo_men;
  logic [7:0]  fifo_addr;
  logic [31:0] fifo_din;
  logic [31:0] fifo_dout;

  // Stored counts words not yet read, so a slot is free once its read issues
  assign full = stored[8];
  assign write_accept = v_valid & ~full;
  assign write_drop = v_valid & full;
  assign read_issue = ~v_valid & (stored != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      stored <= 9'd0;
      read_in_flight <= 2'b00;
    end else begin
      if (write_accept) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      if (write_accept) begin
        stored <= stored + 9'd1;
      end else if (read_issue) begin
        stored <= stored - 9'd1;
      end
      read_in_flight <= {read_in_flight[0], read_issue};
    end
  end

  // ==========================================================================
  // Vertex memory
  // ==========================================================================

  assign fifo_men = write_accept | read_issue;
  assign fifo_addr = write_accept ? write_ptr : read_ptr;
  assign fifo_din = {v_y, v_last, v_x[14:0]};

  sram_256x32 u_fifo (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (fifo_men),
    .wen     (write_accept),
    .addr    (fifo_addr),
    .din     (fifo_din),
    .bm      ({32{1'b1}}),
    .dout    (fifo_dout)
  );

  // ==========================================================================
  // Stream output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_tvalid <= 1'b0;
      vertex_tlast <= 1'b0;
      vertex_tdata <= 32'd0;
    end else begin
      vertex_tvalid <= read_in_flight[1];
      if (read_in_flight[1]) begin
        vertex_tlast <= fifo_dout[15];
        vertex_tdata <= {fifo_dout[31:16], 1'b0, fifo_dout[14:0]};
      end
    end
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_split_limited <= 1'b0;
      status_config_error <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      if (overflow_in | write_drop) begin
        status_overflow <= 1'b1;
      end
      if (split_limited_in) begin
        status_split_limited <= 1'b1;
      end
      if (config_error_in) begin
        status_config_error <= 1'b1;
      end
      if (frame_error_in) begin
        status_frame_error <= 1'b1;
      end
    end
  end

endmodule
