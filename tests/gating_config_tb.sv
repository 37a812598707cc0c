// =============================================================================
// gating_config_tb.sv    Coefficient set rewritten between two frames
// =============================================================================

`timescale 1ns / 1ps

module gating_config_tb;

  import ossipee_model_pkg::*;

  localparam int WIDTH       = 32;
  localparam int HEIGHT      = 6;
  localparam int TAP         = 1;
  localparam int NEW_VALUE   = 24;
  localparam int CYCLE_LIMIT = 5000;

  // ===========================================================================
  // Ports and design
  // ===========================================================================
  logic        core_clk        = 1'b0;
  logic        core_rst_n      = 1'b0;
  logic        scan_en         = 1'b0;
  logic [7:0]  scan_in         = 8'h00;
  logic [7:0]  scan_out;
  logic [23:0] s_raw_tdata     = 24'h000000;
  logic [1:0]  s_raw_tuser     = 2'b00;
  logic        s_raw_tlast     = 1'b0;
  logic        s_raw_tvalid    = 1'b0;
  logic        s_raw_tready;
  logic [19:0] m_luma_tdata;
  logic        m_luma_tuser;
  logic        m_luma_tlast;
  logic        m_luma_tvalid;
  logic        m_luma_tready   = 1'b1;
  logic [19:0] m_chroma_tdata;
  logic        m_chroma_tuser;
  logic        m_chroma_tlast;
  logic        m_chroma_tvalid;
  logic        m_chroma_tready = 1'b1;

  ossipee dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (s_raw_tready),
    .m_luma_tdata    (m_luma_tdata),
    .m_luma_tuser    (m_luma_tuser),
    .m_luma_tlast    (m_luma_tlast),
    .m_luma_tvalid   (m_luma_tvalid),
    .m_luma_tready   (m_luma_tready),
    .m_chroma_tdata  (m_chroma_tdata),
    .m_chroma_tuser  (m_chroma_tuser),
    .m_chroma_tlast  (m_chroma_tlast),
    .m_chroma_tvalid (m_chroma_tvalid),
    .m_chroma_tready (m_chroma_tready)
  );

  real period_ns = 8.7;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ===========================================================================
  // Input driver
  // ===========================================================================
  typedef struct {
    logic [23:0] data;
    logic [1:0]  user;
    logic        last;
  } beat_t;

  beat_t stimulus [$];

  always @(posedge core_clk) begin : driver
    beat_t beat;
    if (s_raw_tvalid !== 1'b1 || s_raw_tready === 1'b1) begin
      if (stimulus.size() > 0) begin
        beat         = stimulus.pop_front();
        s_raw_tdata  <= beat.data;
        s_raw_tuser  <= beat.user;
        s_raw_tlast  <= beat.last;
        s_raw_tvalid <= 1'b1;
      end else
        s_raw_tvalid <= 1'b0;
    end
  end

  task automatic push(logic [23:0] data, logic [1:0] user, logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    stimulus.push_back(beat);
  endtask

  task automatic write_register(int address, int value, bit last);
    push({8'(address), 16'(value)}, 2'b10, last);
  endtask

  // Flat first and last rows, where both gradients are zero, so that every
  // pair of them takes set 0. Vertical stripes and a ramp down the rows in
  // between bring in sets 2 and 1.
  function automatic int scene(int frame, int y, int x);
    if (y == 0 || y == HEIGHT - 1)
      return 1000 + 50 * frame;
    if (x < WIDTH / 2)
      return ((x / 2) % 2 == 1) ? 3000 : 500;
    return 400 * y + 100 * frame;
  endfunction

  task automatic send_frame(int frame);
    for (int y = 0; y < HEIGHT; y++)
      for (int j = 0; j < WIDTH / 2; j++)
        push({12'(scene(frame, y, 2 * j + 1)), 12'(scene(frame, y, 2 * j))}, {1'b0, y == 0 && j == 0},
             j == WIDTH / 2 - 1);
  endtask

  // ===========================================================================
  // Checker
  // ===========================================================================
  ossipee_model model = new();
  frame_record  frames [$];
  int           edge_count   = 0;
  int           errors       = 0;
  int           luma_beats   = 0;
  int           chroma_beats = 0;
  int           frame_luma [int];

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  always @(posedge core_clk) begin : monitor
    bit [19:0] expected;
    bit        expected_user;
    bit        expected_last;
    int        number;
    int        row;
    int        beat;
    int        reference;
    edge_count++;
    if (core_rst_n === 1'b1) begin
      if (s_raw_tvalid === 1'b1 && s_raw_tready === 1'b1) begin
        model.accept(s_raw_tdata, s_raw_tuser, s_raw_tlast, edge_count);
        if (s_raw_tuser === 2'b01)
          frames.push_back(model.frame);
      end

      if (m_luma_tvalid === 1'b1 && m_luma_tready === 1'b1) begin
        luma_beats++;
        if (model.take_luma(expected, expected_user, expected_last, number, row, beat, reference) != BEAT_OK)
          report_error("luma beat offered with no beat expected");
        else begin
          frame_luma[number] = frame_luma.exists(number) ? frame_luma[number] + 1 : 1;
          if ({m_luma_tdata, m_luma_tuser, m_luma_tlast} !== {expected, expected_user, expected_last})
            report_error($sformatf("luma frame %0d line %0d beat %0d: seen %0d/%0d, expected %0d/%0d", number,
                                   row, beat, m_luma_tdata[9:0], m_luma_tdata[19:10], expected[9:0],
                                   expected[19:10]));
        end
      end

      if (m_chroma_tvalid === 1'b1 && m_chroma_tready === 1'b1) begin
        chroma_beats++;
        if (model.take_chroma(expected, expected_user, expected_last, number, row, beat) != BEAT_OK)
          report_error("chroma beat offered with no beat expected");
        else if ({m_chroma_tdata, m_chroma_tuser, m_chroma_tlast} !== {expected, expected_user, expected_last})
          report_error($sformatf("chroma frame %0d line %0d beat %0d: seen %h, expected %h", number, row, beat,
                                 m_chroma_tdata, expected));
      end
    end
    if (edge_count > CYCLE_LIMIT) begin
      report_error($sformatf("run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic wait_frames(int count);
    while (frames.size() < count || !model.record_complete() || stimulus.size() > 0 || s_raw_tvalid === 1'b1)
      @(negedge core_clk);
  endtask

  // Sets that both lanes select at the last pair of the first frame and the
  // first pair of the second
  function automatic string pair_sets(frame_record frame, int y, int beat);
    return $sformatf("%0d/%0d", frame.direction(y, 2 * beat), frame.direction(y, 2 * beat + 1));
  endfunction

  task automatic finish_run();
    frame_record     first;
    frame_record     second;
    frame_record     old_view;
    model_statistics scratch;
    int              set;
    for (int index = 0; index < LUMA_SETS; index++)
      $display("coefficient set %0d chosen %0d times", index, model.stats.set_count[index]);
    if (model.stats.set_count[1] == 0 || model.stats.set_count[2] == 0)
      report_error("the frames never leave set 0");
    if (frames.size() == 2) begin
      first  = frames[0];
      second = frames[1];
      set    = first.direction(HEIGHT - 1, WIDTH - 2);
      $display("sets of the last pair of frame 1: %s, of the first pair of frame 2: %s",
               pair_sets(first, HEIGHT - 1, WIDTH / 2 - 1), pair_sets(second, 0, 0));
      if (first.direction(HEIGHT - 1, WIDTH - 1) != set || second.direction(0, 0) != set ||
          second.direction(0, 1) != set)
        report_error("the frames do not end and start on one coefficient set");
      if (first.regs.luma[set][TAP] == NEW_VALUE || second.regs.luma[set][TAP] != NEW_VALUE)
        report_error($sformatf("set %0d tap %0d is %0d in frame 1 and %0d in frame 2", set, TAP,
                               first.regs.luma[set][TAP], second.regs.luma[set][TAP]));

      // The old coefficients on frame 2's pixels must give another first beat
      scratch         = new();
      old_view        = new(first.regs, 0, scratch);
      old_view.pixel  = second.pixel;
      old_view.rows   = second.rows;
      old_view.closed = second.closed;
      if (old_view.luma(0, 0) == second.luma(0, 0) && old_view.luma(0, 1) == second.luma(0, 1))
        report_error("frame 2's first luma beat is the same under the old coefficients");
      $display("first luma beat of frame 2: %0d/%0d, %0d/%0d under the old coefficients",
               second.luma(0, 0), second.luma(0, 1), old_view.luma(0, 0), old_view.luma(0, 1));
    end else
      report_error($sformatf("%0d frames taken, expected 2", frames.size()));

    if (!model.record_complete())
      report_error($sformatf("%0d luma and %0d chroma beats never arrived", model.luma_missing(),
                             model.chroma_missing()));
    $display("run of %0d cycles, luma beats %0d (frame 2: %0d), chroma beats %0d", edge_count, luma_beats,
             frame_luma.exists(2) ? frame_luma[2] : 0, chroma_beats);
    $display("FIGURE config_frame2_luma_beats %0d", frame_luma.exists(2) ? frame_luma[2] : 0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : main
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    write_register(ADDRESS_WIDTH, WIDTH, 1'b0);
    write_register(ADDRESS_HEIGHT, HEIGHT, 1'b1);
    send_frame(1);
    wait_frames(1);
    repeat (20) @(negedge core_clk);

    // The set in use at the end of frame 1, rewritten while the block is idle
    write_register(ADDRESS_LUMA0 + TAP, NEW_VALUE, 1'b1);
    wait_frames(1);
    repeat (10) @(negedge core_clk);
    send_frame(2);
    wait_frames(2);
    repeat (20) @(negedge core_clk);
    finish_run();
  end

endmodule
