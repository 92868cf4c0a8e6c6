// ----------------------------------------------------------------------------
// edgel_linker_tb.sv
// Self-checking top-level testbench of the edgel linker
// ----------------------------------------------------------------------------

module edgel_linker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  STIM_DEPTH     = 1 << 21;
  localparam int  VERTEX_DEPTH   = 1 << 18;
  localparam int  STRIP_DEPTH    = 1 << 12;
  localparam int  META_WORDS     = 7;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SHOWN_ERRORS   = 8;
  localparam real RX_PERIOD      = 10.0;
  localparam real RX_PHASE       = 3.1;
  localparam real DRIVE_DELAY    = 1.0;
  localparam real WATCHDOG_SLACK = 200000.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rx_clk               = 1'b0;
  logic        rx_rst_n             = 1'b1;
  logic [7:0]  pixel_tdata          = 8'h00;
  logic        pixel_tvalid         = 1'b0;
  logic        pixel_tuser          = 1'b0;
  logic        pixel_tlast          = 1'b0;
  logic        core_clk             = 1'b0;
  logic        core_rst_n           = 1'b1;
  logic [31:0] vertex_tdata;
  logic        vertex_tvalid;
  logic        vertex_tlast;
  logic        status_overflow;
  logic        status_split_limited;
  logic        status_config_error;
  logic        status_frame_error;
  logic [7:0]  scan_out;

  edgel_linker dut (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .pixel_tdata          (pixel_tdata),
    .pixel_tvalid         (pixel_tvalid),
    .pixel_tuser          (pixel_tuser),
    .pixel_tlast          (pixel_tlast),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .vertex_tdata         (vertex_tdata),
    .vertex_tvalid        (vertex_tvalid),
    .vertex_tlast         (vertex_tlast),
    .status_overflow      (status_overflow),
    .status_split_limited (status_split_limited),
    .status_config_error  (status_config_error),
    .status_frame_error   (status_frame_error),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period  = 8.474;
  real run_period   = 8.474;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    run_period = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The odd phase keeps rx edges and drive times off the core edges at 8.474 ns
  initial begin
    #(RX_PHASE);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       test_name     = "";
  logic [31:0] meta          [16];
  logic [15:0] stim          [STIM_DEPTH];
  logic [35:0] expected      [VERTEX_DEPTH];
  logic [31:0] strips        [2 * STRIP_DEPTH];
  int          stim_words    = 0;
  int          vertex_count  = 0;
  int          strip_count   = 0;
  int          compare_mode  = 0;
  int          period_word   = -1;
  real         later_period  = 0.0;

  int          errors        = 0;
  int          mismatches    = 0;
  bit          finished      = 1'b0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 2 * SHOWN_ERRORS)
      $display("ERROR: %s", message);
  endtask

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic require_file(input string path, inout bit ok);
    if (!file_present(path)) begin
      report_error($sformatf("case file %s not found", path));
      ok = 1'b0;
    end
  endtask

  // Each array is filled with ones one word past its expected length, so a
  // short or long file shows up as a sentinel in the wrong place.
  task automatic load_case(output bit ok);
    string base;
    base = {"tests/cases/", test_name, "."};
    ok = 1'b1;

    require_file({base, "meta.hex"}, ok);
    require_file({base, "stim.hex"}, ok);
    require_file({base, "vtx.hex"}, ok);
    require_file({base, "strips.hex"}, ok);
    if (!ok)
      return;

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({base, "meta.hex"}, meta);
    if (meta[META_WORDS - 1] === '1) begin
      report_error("meta.hex holds too few words");
      ok = 1'b0;
      return;
    end

    stim_words   = meta[0];
    vertex_count = meta[1];
    strip_count  = meta[3];
    compare_mode = meta[4];

    // Optional words 8 and 9: from stim word meta[8] on, core_clk runs at
    // meta[9] ps, for a part of a case that needs a slower clock
    if (meta[8] !== '1) begin
      period_word = meta[8];
      if (meta[9] === '1 || meta[9] < 1000 || meta[9] > 100000 || period_word >= stim_words) begin
        report_error($sformatf("meta.hex clock change out of range: word %0d, %0d ps", meta[8], meta[9]));
        ok = 1'b0;
        return;
      end
      later_period = meta[9] / 1000.0;
    end
    if (stim_words < 1 || stim_words > STIM_DEPTH || vertex_count > VERTEX_DEPTH ||
        strip_count > STRIP_DEPTH || compare_mode > 1) begin
      report_error($sformatf("meta.hex out of range: %0d stim words, %0d vertices, %0d strips, mode %0d",
                             stim_words, vertex_count, strip_count, compare_mode));
      ok = 1'b0;
      return;
    end

    for (int i = 0; i <= stim_words && i < STIM_DEPTH; i++)
      stim[i] = '1;
    $readmemh({base, "stim.hex"}, stim);
    if (stim[stim_words - 1] === '1 || (stim_words < STIM_DEPTH && stim[stim_words] !== '1)) begin
      report_error($sformatf("stim.hex does not hold %0d words", stim_words));
      ok = 1'b0;
    end

    for (int i = 0; i <= vertex_count && i < VERTEX_DEPTH; i++)
      expected[i] = '1;
    if (vertex_count > 0)
      $readmemh({base, "vtx.hex"}, expected);
    if ((vertex_count > 0 && expected[vertex_count - 1] === '1) ||
        (vertex_count < VERTEX_DEPTH && expected[vertex_count] !== '1)) begin
      report_error($sformatf("vtx.hex does not hold %0d words", vertex_count));
      ok = 1'b0;
    end

    for (int i = 0; i <= 2 * strip_count && i < 2 * STRIP_DEPTH; i++)
      strips[i] = '1;
    if (strip_count > 0)
      $readmemh({base, "strips.hex"}, strips);
    if ((strip_count > 0 && strips[2 * strip_count - 1] === '1) ||
        (strip_count < STRIP_DEPTH && strips[2 * strip_count] !== '1)) begin
      report_error($sformatf("strips.hex does not hold %0d words", 2 * strip_count));
      ok = 1'b0;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  real first_edge    = 0.0;
  int  input_beats   = 0;
  bit  reset_applied = 1'b0;
  int  release_count = 0;

  // Word k is sampled by the rx_clk edge that ends cycle k
  function automatic real accept_time(input int index);
    return first_edge + (index + 1) * RX_PERIOD;
  endfunction

  // A core reset loses every vertex in flight, so the count at its release
  // marks where the expected list of a mode 1 case begins
  task automatic apply_word(input logic [15:0] word, input bit hold_reset);
    if (!core_rst_n && !(word[12] | hold_reset))
      release_count = received_count;
    core_rst_n   = ~(word[12] | hold_reset);
    rx_rst_n     = ~(word[11] | hold_reset);
    pixel_tvalid = word[10];
    pixel_tuser  = word[9];
    pixel_tlast  = word[8];
    pixel_tdata  = word[7:0];
    if (word[10])
      input_beats++;
  endtask

  // Resets start high and fall before the first clock edge, so every
  // asynchronous reset sees an edge even in a four-state simulator
  initial begin
    #(RX_PHASE / 2.0);
    rx_rst_n      = 1'b0;
    core_rst_n    = 1'b0;
    reset_applied = 1'b1;
  end

  task automatic drive_stimulus();
    for (int k = 0; k < stim_words || k < RESET_CYCLES; k++) begin
      @(posedge rx_clk);
      if (k == 0)
        first_edge = $realtime;
      if (k == period_word) begin
        core_period = later_period;
        $display("CLOCK core_clk period %.3f ns from stim word %0d at %.3f ns", core_period, k, $realtime);
      end
      #(DRIVE_DELAY);
      apply_word((k < stim_words) ? stim[k] : 16'h0000, k < RESET_CYCLES);
    end

    @(posedge rx_clk);
    #(DRIVE_DELAY);
    apply_word(16'h0000, 1'b0);
  endtask

  // ==========================================================================
  // Vertex monitor
  // ==========================================================================

  logic [35:0] received      [VERTEX_DEPTH];
  real         received_time [VERTEX_DEPTH];
  int          received_count = 0;

  // Vertices are numbered from 1 as in the strip list, beats print as in vtx.hex
  task automatic show_mismatch(input int index, input string want, input logic [35:0] got);
    mismatches++;
    if (mismatches <= SHOWN_ERRORS)
      $display("MISMATCH vertex %0d: expected %s got %09h", index + 1, want, got);
  endtask

  task automatic take_beat(input logic [35:0] beat);
    received[received_count % VERTEX_DEPTH]      = beat;
    received_time[received_count % VERTEX_DEPTH] = $realtime;
    if (compare_mode == 0) begin
      if (received_count >= vertex_count)
        show_mismatch(received_count, "no vertex", beat);
      else if (beat !== expected[received_count])
        show_mismatch(received_count, $sformatf("%09h", expected[received_count]), beat);
    end
    received_count++;
  endtask

  // Edges since the last core reset release, counted up to 2
  int edges_after_release = 2;

  always @(posedge core_clk) begin
    if (reset_applied && (^{vertex_tvalid, status_overflow, status_split_limited,
                            status_config_error, status_frame_error, scan_out}) === 1'bx)
      report_error($sformatf("unknown control output at %.3f ns", $realtime));

    // Reset values while core_rst_n is low, and in the first cycle after its release
    if (reset_applied && !core_rst_n) begin
      if ({vertex_tvalid, vertex_tlast, vertex_tdata} !== '0)
        report_error($sformatf("vertex port not at its reset value while core_rst_n is low at %.3f ns",
                               $realtime));
      if ({status_overflow, status_split_limited, status_config_error, status_frame_error} !== 4'b0000)
        report_error($sformatf("status flag set while core_rst_n is low at %.3f ns", $realtime));
      edges_after_release = 0;
    end else if (reset_applied && edges_after_release < 2) begin
      if ({vertex_tvalid, status_overflow, status_split_limited, status_config_error,
           status_frame_error} !== 5'b00000)
        report_error($sformatf("vertex_tvalid or a flag set in the first cycle after core_rst_n at %.3f ns",
                               $realtime));
      edges_after_release++;
    end

    if (reset_applied && core_rst_n && vertex_tvalid === 1'b1)
      take_beat({3'b000, vertex_tlast, vertex_tdata});
  end

  // ==========================================================================
  // Final checks
  // ==========================================================================

  // Mode 1 cases lose an unknown number of vertices to a core reset, so the
  // list is compared with exactly the vertices received after its release
  task automatic compare_after_reset();
    int count;
    count = received_count - release_count;
    if (count != vertex_count)
      report_error($sformatf("%0d vertices received after the last core reset, %0d expected",
                             count, vertex_count));
    for (int i = 0; i < vertex_count && i < count; i++)
      if (received[(release_count + i) % VERTEX_DEPTH] !== expected[i])
        show_mismatch(i, $sformatf("%09h", expected[i]), received[(release_count + i) % VERTEX_DEPTH]);
  endtask

  task automatic check_status();
    logic [3:0] status;
    logic [3:0] mask;
    status = {status_frame_error, status_config_error, status_split_limited, status_overflow};
    mask   = meta[6][3:0];
    if ((status & mask) !== (meta[2][3:0] & mask))
      report_error($sformatf("status {frame, config, split, overflow} is %b, expected %b under mask %b",
                             status, meta[2][3:0], mask));
  endtask

  task automatic measure_margin();
    int  offset;
    int  position;
    int  margin;
    int  least;
    bit  measured;
    offset   = (compare_mode == 1) ? release_count : 0;
    least    = 0;
    measured = 1'b0;

    for (int s = 0; s < strip_count; s++) begin
      position = offset + int'(strips[2 * s]) - 1;
      if (strips[2 * s] < 1 || strips[2 * s] > vertex_count || position < 0 ||
          position >= received_count || strips[2 * s + 1] >= stim_words) begin
        report_error($sformatf("strip %0d: vertex %0d or stim word %0d not available",
                               s, strips[2 * s], strips[2 * s + 1]));
        continue;
      end

      margin = int'($floor((accept_time(strips[2 * s + 1]) - received_time[position % VERTEX_DEPTH]) /
                           run_period));
      $display("STRIP %0d: vertex %0d at %.3f ns, stim word %0d accepted at %.3f ns, margin %0d cycles",
               s, strips[2 * s], received_time[position % VERTEX_DEPTH], strips[2 * s + 1],
               accept_time(strips[2 * s + 1]), margin);
      if (margin < 1)
        report_error($sformatf("strip %0d: last vertex %0d only %0d core cycles before stim word %0d",
                               s, strips[2 * s], margin, strips[2 * s + 1]));
      if (!measured || margin < least)
        least = margin;
      measured = 1'b1;
    end

    if (measured)
      $display("FIGURE strip_margin_cycles %0d", least);
    else
      report_error("no strip margin could be measured");
  endtask

  task automatic final_checks();
    if (compare_mode == 1)
      compare_after_reset();
    if (received_count < vertex_count)
      report_error($sformatf("%0d vertices missing", vertex_count - received_count));
    check_status();
    if (strip_count > 0)
      measure_margin();
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s: %0d input beats, %0d vertex beats received, %0d expected, %0d mismatches, %0d errors",
             test_name, input_beats, received_count, vertex_count, mismatches, errors);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    bit  loaded;
    real watchdog_ns;
    loaded = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      report_error("no +test=NAME given");
    else
      load_case(loaded);

    if (loaded) begin
      watchdog_ns = (stim_words + meta[5]) * RX_PERIOD + WATCHDOG_SLACK;
      fork
        begin
          #(watchdog_ns);
          report_error($sformatf("watchdog expired after %.0f ns", watchdog_ns));
          finish_bench();
        end
      join_none

      drive_stimulus();
      repeat (meta[5])
        @(posedge rx_clk);
      final_checks();
    end

    finish_bench();
  end

endmodule
