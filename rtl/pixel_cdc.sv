// ----------------------------------------------------------------------------
// pixel_cdc.sv
// Gray-pointer FIFO from rx_clk to core_clk
// ----------------------------------------------------------------------------

module pixel_cdc (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [7:0] pixel_tdata,
  input  logic       pixel_tvalid,
  input  logic       pixel_tuser,
  input  logic       pixel_tlast,
  output logic       beat_valid,
  output logic [7:0] beat_data,
  output logic       beat_user,
  output logic       beat_last
);

  localparam int DEPTH = 16;

  logic [9:0] entry [DEPTH];

  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [4:0] read_gray_at_write;
  logic       full;
  logic       push;

  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_at_read;
  logic       empty;

  logic       beat_valid_q;
  logic [9:0] beat_q;

  // ==========================================================================
  // Write side (rx_clk)
  // ==========================================================================

  for (genvar i = 0; i < 5; i++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk   (rx_clk),
      .rst_n (rx_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_at_write[i])
    );
  end

  assign full           = write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};
  assign push           = pixel_tvalid & ~full;
  assign write_bin_next = write_bin + 5'd1;

  // A beat that finds the FIFO full is dropped
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge rx_clk) begin
    if (push) begin
      entry[write_bin[3:0]] <= {pixel_tuser, pixel_tlast, pixel_tdata};
    end
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  for (genvar i = 0; i < 5; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_at_read[i])
    );
  end

  assign empty         = read_gray == write_gray_at_read;
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin     <= '0;
      read_gray    <= '0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ~empty;
      if (!empty) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!empty) begin
      beat_q <= entry[read_bin[3:0]];
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_user  = beat_q[9];
  assign beat_last  = beat_q[8];
  assign beat_data  = beat_q[7:0];

endmodule
