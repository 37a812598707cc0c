// =============================================================================
// ossipee_tb.sv    Self-checking top-level testbench of Ossipee-DMS
// =============================================================================

`timescale 1ns / 1ps

module ossipee_tb;

  import ossipee_model_pkg::*;
`ifdef OSSIPEE_RAM_SCHEDULE
  import ossipee_ram_probe_pkg::*;
`endif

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

  // ===========================================================================
  // Random sources
  // ===========================================================================
  // Stimulus comes from its own generator so that it does not depend on the
  // simulator's random functions, which gate-level runs reseed.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  random_source stimulus_random;
  random_source sink_random;
  random_source idle_random;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SCENE  = 1;
  localparam int PAD_SLACK      = 2;
  localparam int STALL_LIMIT    = 20000;

  string test_name   = "workload";
  int    seed        = 1;
  real   period_ns   = 8.7;
  int    cycle_limit = 100000;
  bit    workload    = 1'b0;

  ossipee_model model;
  registers_t   plan;

  // Power windows, as simulation times in whole nanoseconds. The workload
  // marks one frame of luma, the others set edges or a length from the first
  // start of frame.
  int power_frame         = 0;
  int power_window_cycles = 0;
  int power_from_edge     = -1;
  int power_to_edge       = -1;
  int window_pixel_start  = 0;
  int window_pixels       = 0;

  function automatic void print_time(string name, bit round_up);
    int now;
    now = $rtoi($realtime);
    $display("FIGURE %s %0d", name, round_up ? now + 1 : now);
  endfunction

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  int edge_count = 0;
  int errors     = 0;

  task automatic stop_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // ===========================================================================
  // Input driver
  // ===========================================================================
  typedef struct {
    logic [23:0] data;
    logic [1:0]  user;
    logic        last;
    int          gap;
  } beat_t;

  beat_t stimulus [$];
  bit    head_loaded = 1'b0;
  int    head_gap    = 0;

  // Random data while TVALID is low, except in the runs that give the
  // activity for power, where an idle source holds its lines
  bit    idle_noise  = 1'b1;

  // A beat's gap is the number of idle cycles in front of it
  always @(posedge core_clk) begin : driver
    beat_t beat;
    if (s_raw_tvalid !== 1'b1 || s_raw_tready === 1'b1) begin
      if (stimulus.size() > 0 && !head_loaded) begin
        head_gap    = stimulus[0].gap;
        head_loaded = 1'b1;
      end
      if (stimulus.size() > 0 && head_gap <= 0) begin
        beat         = stimulus.pop_front();
        head_loaded  = 1'b0;
        s_raw_tdata  <= beat.data;
        s_raw_tuser  <= beat.user;
        s_raw_tlast  <= beat.last;
        s_raw_tvalid <= 1'b1;
      end else begin
        if (head_loaded)
          head_gap--;
        if (idle_noise) begin
          s_raw_tdata <= 24'(idle_random.next());
          s_raw_tuser <= 2'(idle_random.next());
          s_raw_tlast <= 1'(idle_random.next());
        end
        s_raw_tvalid <= 1'b0;
      end
    end
  end

  task automatic clear_stimulus();
    stimulus.delete();
    head_loaded = 1'b0;
  endtask

  // ===========================================================================
  // Output sinks
  // ===========================================================================
  int luma_ready_percent   = 100;
  int chroma_ready_percent = 100;
  bit burst_mode           = 1'b0;
  int burst_left           = 0;
  int burst_choice         = 0;

  always @(posedge core_clk) begin : sinks
    logic luma_ready;
    logic chroma_ready;
    luma_ready   = sink_random.chance(luma_ready_percent);
    chroma_ready = sink_random.chance(chroma_ready_percent);

    // Long stalls of one sink or both
    if (burst_mode) begin
      if (burst_left > 0) begin
        burst_left--;
        if (burst_choice != 1)
          luma_ready = 1'b0;
        if (burst_choice != 0)
          chroma_ready = 1'b0;
      end else if (sink_random.chance(2)) begin
        burst_left   = sink_random.range(10, 300);
        burst_choice = sink_random.below(3);
      end
    end

    m_luma_tready   <= luma_ready;
    m_chroma_tready <= chroma_ready;
  end

  // ===========================================================================
  // Monitor and checker
  // ===========================================================================
  // Every port is sampled at the rising edge. A block sampled in reset at edge
  // k is in reset for the edges k+1 up to the first edge that samples it high.
  bit          armed             = 1'b0;
  logic        reset_sample      = 1'b1;
  int          release_edge      = -100;
  bit          release_ready     = 1'b0;

  bit          luma_waiting      = 1'b0;
  logic [21:0] luma_held         = '0;
  bit          chroma_waiting    = 1'b0;
  logic [21:0] chroma_held       = '0;
  bit          luma_offered      = 1'b0;
  int          luma_offer_edge   = 0;

  int          last_stall_edge   = 0;
  bit          sinks_ready_now   = 1'b0;
  int          pad_window_end    = -1;
  int          sof_offer_edge    = -1;
  int          ready_low_edges   = 0;
  bit          entry_pending     = 1'b0;
  bit          drain_owed        = 1'b0;
  bit          hold_reported     = 1'b0;
  int          hold_edges        = 0;
  int          late_taken_starts = 0;

  int          latency_max       = -1;
  int          latency_checked   = 0;
  int          flushes_checked   = 0;
  real         throughput_min    = 1.0e9;
  int          throughput_frames = 0;
  int          holdoffs [$];

  int          input_beats       = 0;
  int          pixel_beats       = 0;
  int          luma_beats        = 0;
  int          chroma_beats      = 0;
  int          discarded_beats   = 0;
  int          resets            = 0;
  int          resets_input_both = 0;
  int          resets_output     = 0;
  bit          reset_input_at_k  = 1'b0;
  int          input_stalled     = 0;

  function automatic string beat_text(logic [19:0] data, logic user, logic last);
    return $sformatf("%0d/%0d user %b last %b", data[9:0], data[19:10], user, last);
  endfunction

  function automatic string status_text(int status);
    return (status == BEAT_EARLY) ? "before its input beats were taken" : "with no beat expected";
  endfunction

  function automatic void check_reset_levels();
    if (s_raw_tready !== 1'b0 || m_luma_tvalid !== 1'b0 || m_chroma_tvalid !== 1'b0)
      report_error($sformatf("in reset: s_raw_tready %b, m_luma_tvalid %b, m_chroma_tvalid %b",
                      s_raw_tready, m_luma_tvalid, m_chroma_tvalid));
    if (reset_input_at_k && s_raw_tvalid === 1'b1)
      resets_input_both++;
    reset_input_at_k = 1'b0;
  endfunction

  function automatic void check_chroma(output int taken_row, output int taken_beat);
    bit [19:0] expected;
    bit        expected_user;
    bit        expected_last;
    int        number;
    int        row;
    int        beat;
    int        status;
    taken_row  = -1;
    taken_beat = -1;

    if (chroma_waiting && (m_chroma_tvalid !== 1'b1 ||
                           {m_chroma_tdata, m_chroma_tuser, m_chroma_tlast} !== chroma_held))
      report_error("chroma beat changed or withdrawn before it was taken");

    if (m_chroma_tvalid === 1'b1 && m_chroma_tready === 1'b1) begin
      chroma_beats++;
      status = model.take_chroma(expected, expected_user, expected_last, number, row, beat);
      if (status != BEAT_OK)
        report_error($sformatf("chroma beat %s offered %s", beat_text(m_chroma_tdata, m_chroma_tuser, m_chroma_tlast),
                        status_text(status)));
      else begin
        taken_row  = row;
        taken_beat = beat;
        if ({m_chroma_tdata, m_chroma_tuser, m_chroma_tlast} !== {expected, expected_user, expected_last})
          report_error($sformatf("chroma frame %0d line %0d beat %0d: seen Cb/Cr %s, expected %s",
                          number, row, beat,
                          beat_text(m_chroma_tdata, m_chroma_tuser, m_chroma_tlast),
                          beat_text(expected, expected_user, expected_last)));
      end
    end

    chroma_waiting = (m_chroma_tvalid === 1'b1) && (m_chroma_tready !== 1'b1);
    chroma_held    = {m_chroma_tdata, m_chroma_tuser, m_chroma_tlast};
  endfunction

  function automatic void check_luma(int chroma_row, int chroma_beat);
    bit [19:0] expected;
    bit        expected_user;
    bit        expected_last;
    int        number;
    int        row;
    int        beat;
    int        status;
    int        reference;
    int        latency;
    int        pixels;
    frame_record source;

    if (luma_waiting && (m_luma_tvalid !== 1'b1 ||
                         {m_luma_tdata, m_luma_tuser, m_luma_tlast} !== luma_held))
      report_error("luma beat changed or withdrawn before it was taken");

    if (m_luma_tvalid === 1'b1 && !luma_offered) begin
      luma_offered    = 1'b1;
      luma_offer_edge = edge_count;
    end

    if (m_luma_tvalid === 1'b1 && m_luma_tready === 1'b1) begin
      luma_beats++;
      source = model.luma_source();
      status = model.take_luma(expected, expected_user, expected_last, number, row, beat, reference);
      if (status != BEAT_OK)
        report_error($sformatf("luma beat %s offered %s", beat_text(m_luma_tdata, m_luma_tuser, m_luma_tlast),
                        status_text(status)));
      else begin
        if ({m_luma_tdata, m_luma_tuser, m_luma_tlast} !== {expected, expected_user, expected_last})
          report_error($sformatf("luma frame %0d line %0d beat %0d: seen Y %s, expected %s",
                          number, row, beat,
                          beat_text(m_luma_tdata, m_luma_tuser, m_luma_tlast),
                          beat_text(expected, expected_user, expected_last)));

        // Latency bound, with both sinks ready from the reference edge on
        if (reference >= 0 && last_stall_edge < reference) begin
          latency = luma_offer_edge - reference;
          latency_checked++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_BOUND)
            report_error($sformatf("luma frame %0d line %0d beat %0d: latency %0d cycles (reference edge %0d, offered at %0d)",
                            number, row, beat, latency, reference, luma_offer_edge));
        end

        // Chroma of an even line leaves with its luma
        if (source.sinks_ready && row % 2 == 0 && (chroma_row != row || chroma_beat != beat))
          report_error($sformatf("luma frame %0d line %0d beat %0d left without its chroma beat",
                          number, row, beat));

        // Flush lines leave one beat per cycle
        if (source.closed && row == source.rows - 2 && beat == 0)
          source.flush_start = edge_count;
        if (source.closed && row == source.rows - 1 && beat == source.beats_per_line() - 1 &&
            source.flush_start >= 0 && source.sinks_ready) begin
          flushes_checked++;
          if (edge_count - source.flush_start + 1 != 2 * source.beats_per_line())
            report_error($sformatf("flush of frame %0d: %0d luma beats took %0d cycles with both sinks ready",
                                   number, 2 * source.beats_per_line(), edge_count - source.flush_start + 1));
        end

        // Steady part of the frame, lines 0 to n-3
        if (row == 0 && beat == 0)
          source.steady_start = edge_count;
        if (row == source.regs.height - 3 && beat == source.beats_per_line() - 1 &&
            source.steady_start >= 0 && source.sinks_ready) begin
          pixels = source.regs.width * (source.regs.height - 2);
          if (real'(pixels) / real'(edge_count - source.steady_start + 1) < throughput_min)
            throughput_min = real'(pixels) / real'(edge_count - source.steady_start + 1);
          throughput_frames++;
        end

        // Power window of the workload, one whole frame of luma
        if (number == power_frame && row == 0 && beat == 0)
          print_time("power_from_ns", 1'b0);
        if (number == power_frame && row == source.rows - 1 && beat == source.beats_per_line() - 1)
          print_time("power_to_ns", 1'b1);
      end
      luma_offered = 1'b0;
    end

    luma_waiting = (m_luma_tvalid === 1'b1) && (m_luma_tready !== 1'b1);
    luma_held    = {m_luma_tdata, m_luma_tuser, m_luma_tlast};
  endfunction

  // A start of frame ends the frame at its first offer. One that is taken
  // while that frame still owes output stays inside the block until the
  // drain, and enters the pipeline at the first edge after it at which
  // s_raw_tready is high.
  function automatic void frame_entered();
    holdoffs.push_back(edge_count - sof_offer_edge);
    sof_offer_edge          = -1;
    entry_pending           = 1'b0;
    ready_low_edges         = 0;
    model.frame.sinks_ready = sinks_ready_now;
  endfunction

  function automatic void check_input();
    int padded_before;
    bit start_offered;

    start_offered = (s_raw_tvalid === 1'b1 && s_raw_tuser === 2'b01);

    // Input closed through the padding, flush and drain of a frame, except to
    // take the start of frame that ended it
    if (drain_owed) begin
      hold_edges++;
      if (s_raw_tready === 1'b1 && start_offered && model.start_pending())
        late_taken_starts++;
      else if (s_raw_tready === 1'b1 && !hold_reported) begin
        hold_reported = 1'b1;
        report_error($sformatf("s_raw_tready high while frame %0d still owes %0d luma and %0d chroma beats",
                               model.owing_frame(), model.luma_missing(), model.chroma_missing()));
      end
    end else
      hold_reported = 1'b0;

    if (start_offered) begin
      model.sof_offered();
      if (sof_offer_edge < 0)
        sof_offer_edge = edge_count;
    end

    if (s_raw_tvalid === 1'b1 && s_raw_tready === 1'b1) begin
      input_beats++;
      if (core_rst_n !== 1'b1) begin
        discarded_beats++;
        return;
      end
      if (s_raw_tuser[1] !== 1'b1)
        pixel_beats++;
      padded_before = model.stats.padded_beats;
      model.accept(s_raw_tdata, s_raw_tuser, s_raw_tlast, edge_count);
      if (s_raw_tuser === 2'b01 && power_window_cycles > 0 && power_from_edge < 0) begin
        power_from_edge    = edge_count;
        power_to_edge      = edge_count + power_window_cycles;
        window_pixel_start = pixel_beats - 1;
        print_time("power_from_ns", 1'b0);
      end
      if (s_raw_tuser === 2'b01) begin
        if (model.older.size() > 0)
          entry_pending = 1'b1;
        else
          frame_entered();
      end
      if (model.stats.padded_beats > padded_before)
        pad_window_end = edge_count + model.stats.padded_beats - padded_before + PAD_SLACK;
    end
  endfunction

  function automatic void check_input_ready();
    // The input takes a beat within two cycles of the end of a reset
    if (edge_count == release_edge + 1)
      release_ready = (s_raw_tready === 1'b1);
    if (edge_count == release_edge + 2 && !release_ready && s_raw_tready !== 1'b1)
      report_error("s_raw_tready still low two cycles after the reset ended");

    // No frame since reset, so beats are taken and dropped
    if (edge_count >= release_edge + 2 && !model.record_valid() && sof_offer_edge < 0 &&
        s_raw_tready !== 1'b1)
      report_error("s_raw_tready low with no frame open since reset");

    if (entry_pending && model.older.size() == 0 && s_raw_tready === 1'b1)
      frame_entered();

    // Inside a frame with both sinks ready, only padding holds the input. A
    // frame reports this once, since one cause usually holds it for a while.
    if (model.frame_open && model.frame.sinks_ready && !entry_pending &&
        edge_count > pad_window_end && s_raw_tready !== 1'b1) begin
      ready_low_edges++;
      if (ready_low_edges == 1)
        report_error($sformatf("s_raw_tready low in line %0d beat %0d of frame %0d with both sinks ready",
                               model.lines(), model.line_beat, model.frame_number()));
    end
  endfunction

  int trace_from = -1;
  int trace_to   = -1;

  always @(posedge core_clk) begin : monitor
    int chroma_row;
    int chroma_beat;
    edge_count++;

    if (edge_count == power_from_edge) begin
      window_pixel_start = pixel_beats;
      print_time("power_from_ns", 1'b0);
    end
    if (edge_count == power_to_edge) begin
      window_pixels = pixel_beats - window_pixel_start;
      print_time("power_to_ns", 1'b0);
    end

    if (edge_count >= trace_from && edge_count <= trace_to)
      $display("edge %0d rst %b | in v%b r%b u%b l%b %h | luma v%b r%b u%b l%b %0d/%0d | chroma v%b r%b u%b l%b %0d/%0d | model lines %0d beat %0d open %b out %0d.%0d",
               edge_count, core_rst_n, s_raw_tvalid, s_raw_tready, s_raw_tuser, s_raw_tlast, s_raw_tdata,
               m_luma_tvalid, m_luma_tready, m_luma_tuser, m_luma_tlast, m_luma_tdata[9:0], m_luma_tdata[19:10],
               m_chroma_tvalid, m_chroma_tready, m_chroma_tuser, m_chroma_tlast, m_chroma_tdata[9:0], m_chroma_tdata[19:10],
               model.lines(), model.line_beat, model.frame_open, model.output_line(),
               (model.frame == null) ? 0 : model.frame.luma_beat);

    if (armed) begin
      sinks_ready_now = (m_luma_tready === 1'b1) && (m_chroma_tready === 1'b1);
      drain_owed      = model.drain_owed();
      if (!sinks_ready_now) begin
        last_stall_edge = edge_count;
        foreach (model.older[index])
          model.older[index].sinks_ready = 1'b0;
        if (model.frame != null)
          model.frame.sinks_ready = 1'b0;
      end

      if (reset_sample !== 1'b1)
        check_reset_levels();
      else begin
        if ($isunknown({s_raw_tready, m_luma_tvalid, m_chroma_tvalid}))
          report_error($sformatf("unknown handshake: s_raw_tready %b, m_luma_tvalid %b, m_chroma_tvalid %b",
                          s_raw_tready, m_luma_tvalid, m_chroma_tvalid));
        check_chroma(chroma_row, chroma_beat);
        check_luma(chroma_row, chroma_beat);
        check_input();
        check_input_ready();
`ifdef OSSIPEE_RAM_SCHEDULE
        ram_follow_model();
`endif
      end
    end

    // Reset sampled at this edge
    if (core_rst_n !== 1'b1) begin
      if (armed && reset_sample === 1'b1) begin
        resets++;
        reset_input_at_k = (s_raw_tvalid === 1'b1);
        if (m_luma_tvalid === 1'b1 || m_chroma_tvalid === 1'b1)
          resets_output++;
      end
      model.reset();
`ifdef OSSIPEE_RAM_SCHEDULE
      ram_schedule_reset();
`endif
      armed             = 1'b1;
      luma_waiting      = 1'b0;
      chroma_waiting    = 1'b0;
      luma_offered      = 1'b0;
      sof_offer_edge    = -1;
      pad_window_end    = -1;
      entry_pending     = 1'b0;
      hold_reported     = 1'b0;
    end else if (reset_sample !== 1'b1) begin
      release_edge = edge_count;
    end
    reset_sample = core_rst_n;

    // Watchdog
    if (s_raw_tvalid === 1'b1 && s_raw_tready !== 1'b1)
      input_stalled++;
    else
      input_stalled = 0;
    if (input_stalled > STALL_LIMIT) begin
      report_error($sformatf("input beat not taken for %0d cycles", STALL_LIMIT));
      stop_run();
    end
    if (edge_count > cycle_limit) begin
      report_error($sformatf("run still going after %0d cycles", cycle_limit));
      stop_run();
    end
    if (errors >= 100) begin
      $display("stopped after %0d errors", errors);
      stop_run();
    end
  end

`ifdef OSSIPEE_RAM_SCHEDULE
  // ===========================================================================
  // Line RAM schedule
  // ===========================================================================
  // Every beat that enters the line buffer makes one step, and each step at
  // most one RAM operation. The model's beats, padding included, and the two
  // flush lines of a frame of three lines or more give the operations in
  // order. The probes on the RAM macros give the operations made, which are
  // compared with them one edge at a time, whatever the stalls.
  typedef struct {
    bit       write;
    bit [3:0] rams;
    int       word;
    int       frame;
    int       line;
    int       flush;
    int       beat;
  } ram_operation_t;

  ram_operation_t ram_expected [$];
  frame_record    ram_record         = null;
  int             ram_record_beats   = 0;
  bit             ram_record_flushed = 1'b0;
  int             ram_quiet_until    = 0;
  bit             ram_lost           = 1'b0;
  int             ram_operations     = 0;
  int             ram_reads          = 0;
  int             ram_writes         = 0;

  function automatic bit [3:0] input_read_mask(int line);
    return (line >= 4) ? 4'b1111 : (line == 3) ? 4'b0111 : (line == 2) ? 4'b0011 : 4'b0000;
  endfunction

  // Flush 1 and 2 are the first and second flush lines of a frame of n rows
  function automatic bit [3:0] read_mask(int line, int flush, int rows);
    case (flush)
      0:       return input_read_mask(line);
      1:       return input_read_mask(rows);
      default: return 4'b1111 & ~(4'b0001 << (rows % 4));
    endcase
  endfunction

  // The line after input line n-1 is the first flush line, which reads as
  // input line n, and the line after the second flush line reads no RAM
  function automatic bit [3:0] next_read_mask(int line, int flush, int rows);
    case (flush)
      0:       return input_read_mask(line + 1);
      1:       return read_mask(0, 2, rows);
      default: return 4'b0000;
    endcase
  endfunction

  function automatic void ram_step(frame_record record, int line, int flush, int beat);
    ram_operation_t operation;
    int             beats;
    beats           = record.beats_per_line();
    operation.frame = record.number;
    operation.line  = line;
    operation.flush = flush;
    operation.beat  = beat;
    if (beat % 2 == 1) begin
      if (flush != 0)
        return;
      operation.write = 1'b1;
      operation.rams  = 4'b0001 << (line % 4);
      operation.word  = (beat - 1) / 2;
    end else if (beat == beats - 1)
      return;
    else if (beat < beats - 3) begin
      operation.write = 1'b0;
      operation.rams  = read_mask(line, flush, record.rows);
      operation.word  = beat / 2 + 1;
    end else begin
      operation.write = 1'b0;
      operation.rams  = next_read_mask(line, flush, record.rows);
      operation.word  = 0;
    end
    if (operation.rams != 4'b0000)
      ram_expected.push_back(operation);
  endfunction

  // Beats of a partial line that a start of frame drops have already made
  // their steps, so they stay in the expected order.
  function automatic void ram_catch_up();
    int beats;
    beats = ram_record.beats_per_line();
    while (ram_record_beats < ram_record.beat_edge.size()) begin
      ram_step(ram_record, ram_record_beats / beats, 0, ram_record_beats % beats);
      ram_record_beats++;
    end
    if (ram_record.closed && !ram_record_flushed) begin
      ram_record_flushed = 1'b1;
      if (ram_record.rows >= 3)
        for (int flush = 1; flush <= 2; flush++)
          for (int beat = 0; beat < beats; beat++)
            ram_step(ram_record, ram_record.rows, flush, beat);
    end
  endfunction

  function automatic void ram_follow_model();
    if (ram_record != null && ram_record != model.frame) begin
      ram_catch_up();
      ram_record = null;
    end
    if (ram_record == null && model.frame != null) begin
      ram_record         = model.frame;
      ram_record_beats   = 0;
      ram_record_flushed = 1'b0;
    end
    if (ram_record != null)
      ram_catch_up();
  endfunction

  // A beat loaded at the edge that samples the reset low still makes its
  // step at the next edge, so both edges go unchecked.
  function automatic void ram_schedule_reset();
    ram_expected.delete();
    ram_record      = null;
    ram_lost        = 1'b0;
    ram_quiet_until = edge_count + 1;
  endfunction

  function automatic string ram_operation_text(ram_operation_t operation);
    string text;
    text = "";
    for (int ram = 0; ram < LINE_RAMS; ram++)
      if (operation.rams[ram])
        text = {text, (text == "") ? "" : ", ", $sformatf("RAM %0d %s word %0d", ram,
                                                          operation.write ? "write" : "read", operation.word)};
    return text;
  endfunction

  function automatic string ram_step_text(ram_operation_t operation);
    if (operation.flush != 0)
      return $sformatf("frame %0d flush line %0d beat %0d", operation.frame, operation.flush, operation.beat);
    return $sformatf("frame %0d line %0d beat %0d", operation.frame, operation.line, operation.beat);
  endfunction

  // After a mismatch the order is lost, so the check rests until the next
  // reset empties the queue.
  function automatic void ram_check_edge();
    ram_operation_t expected;
    bit [3:0]       rams;
    bit [3:0]       writes;
    bit [3:0]       reads;
    bit             addressed;
    string          seen;
    rams      = '0;
    writes    = '0;
    reads     = '0;
    addressed = 1'b1;
    seen      = "";
    for (int ram = 0; ram < LINE_RAMS; ram++)
      if (ram_selected[ram]) begin
        rams[ram] = 1'b1;
        if (ram_select[ram] === 1'b1 && ram_write[ram] === 1'b1 && ram_read[ram] === 1'b0) begin
          writes[ram] = 1'b1;
          seen = {seen, (seen == "") ? "" : ", ", $sformatf("RAM %0d write word %0d", ram, ram_address[ram])};
        end else if (ram_select[ram] === 1'b1 && ram_write[ram] === 1'b0 && ram_read[ram] === 1'b1) begin
          reads[ram] = 1'b1;
          seen = {seen, (seen == "") ? "" : ", ", $sformatf("RAM %0d read word %0d", ram, ram_address[ram])};
        end else
          seen = {seen, (seen == "") ? "" : ", ", $sformatf("RAM %0d select %b write %b read %b", ram,
                                                            ram_select[ram], ram_write[ram], ram_read[ram])};
      end

    if (rams == 4'b0000 || edge_count <= ram_quiet_until || ram_lost) begin
      clear_operations();
      return;
    end

    if (ram_expected.size() == 0) begin
      clear_operations();
      ram_lost = 1'b1;
      report_error($sformatf("line RAMs: %s with no step expected to make it", seen));
      return;
    end

    expected = ram_expected.pop_front();
    for (int ram = 0; ram < LINE_RAMS; ram++)
      if (rams[ram] && ram_address[ram] !== 9'(expected.word))
        addressed = 1'b0;
    clear_operations();
    if (!addressed || (expected.write ? {writes, reads} != {expected.rams, 4'b0000}
                                      : {writes, reads} != {4'b0000, expected.rams})) begin
      ram_lost = 1'b1;
      report_error($sformatf("line RAMs: %s, expected %s at the step of %s", seen,
                             ram_operation_text(expected), ram_step_text(expected)));
      return;
    end

    ram_operations++;
    ram_writes += $countones(writes);
    ram_reads  += $countones(reads);
  endfunction

  always @(negedge core_clk) begin : ram_schedule
    ram_check_edge();
  end

  function automatic void ram_check_finish();
    for (int ram = 0; ram < LINE_RAMS; ram++)
      if (ram_probes[ram] != 1)
        report_error($sformatf("line RAM %0d has %0d probes, expected 1", ram, ram_probes[ram]));
    if (ram_strays > 0)
      report_error($sformatf("%0d RAM probes outside g_ram[0] to g_ram[3]", ram_strays));
    if (!ram_lost && ram_expected.size() > 0)
      report_error($sformatf("line RAMs: %0d operations never made, the first %s at the step of %s",
                             ram_expected.size(), ram_operation_text(ram_expected[0]),
                             ram_step_text(ram_expected[0])));
    $display("line RAM schedule checked on %0d operations (%0d RAM reads, %0d writes)",
             ram_operations, ram_reads, ram_writes);
  endfunction
`endif

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  int pattern_seed = 1;
  int frame_index  = 0;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // The scene has bands of vertical stripes, horizontal stripes, texture and
  // saturated noise, so that every coefficient set and both clamps are used.
  function automatic int pattern_pixel(int kind, int frame, int y, int x);
    int unsigned hash;
    int unsigned frame_hash;
    int          high;
    int          low;
    int          noise;
    int          value;
    hash = mix(mix(pattern_seed * 977 + frame) ^ (y * 65537 + x));
    if (kind == PATTERN_RANDOM)
      return int'(hash & 32'hFFF);
    frame_hash = mix(pattern_seed * 131 + frame + 7);
    high       = 2048 + int'(frame_hash & 2047);
    low        = int'((frame_hash >> 11) & 1023);
    noise      = int'(hash & 31) - 16;
    case ((x / 6 + y / 4 + frame) % 4)
      0:       value = (((x / 2) % 2 == 1) ? high : low) + noise;
      1:       value = (((y / 2) % 2 == 1) ? high : low) + noise;
      2:       value = 1024 + int'(hash & 255);
      default: value = hash[12] ? 4095 : 0;
    endcase
    return (value < 0) ? 0 : (value > 4095) ? 4095 : value;
  endfunction

  task automatic push(logic [23:0] data, logic [1:0] user, logic last, int gap);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap  = gap;
    stimulus.push_back(beat);
  endtask

  task automatic write_register(int address, int value, bit last = 1'b1, int gap = 0, bit both_bits = 1'b0);
    push({8'(address), 16'(value)}, {1'b1, both_bits}, last, gap);
    plan = apply_write(plan, address, value);
  endtask

  task automatic send_registers(registers_t regs, int gap = 0);
    write_register(ADDRESS_WIDTH, regs.width, 1'b0, gap);
    write_register(ADDRESS_HEIGHT, regs.height, 1'b0);
    write_register(ADDRESS_BAYER, regs.bayer, 1'b0);
    write_register(ADDRESS_THRESHOLD, regs.threshold, 1'b0);
    write_register(ADDRESS_CB_FROM_B, regs.cb_from_b & 'hFF, 1'b0);
    write_register(ADDRESS_CB_FROM_R, regs.cb_from_r & 'hFF, 1'b0);
    write_register(ADDRESS_CR_FROM_B, regs.cr_from_b & 'hFF, 1'b0);
    write_register(ADDRESS_CR_FROM_R, regs.cr_from_r & 'hFF, 1'b0);
    for (int set = 0; set < LUMA_SETS; set++)
      for (int tap = 0; tap < TAPS; tap++)
        write_register(ADDRESS_LUMA0 + 16 * set + tap, regs.luma[set][tap] & 'hFF,
                       set == LUMA_SETS - 1 && tap == TAPS - 1);
  endtask

  task automatic send_size(int width, int height, int gap = 0);
    write_register(ADDRESS_WIDTH, width, 1'b0, gap);
    write_register(ADDRESS_HEIGHT, height, 1'b1);
  endtask

  task automatic send_line(int kind, int y, int beats, bit start, bit last_at_end, int first_gap,
                           int beat_gap = 0);
    for (int j = 0; j < beats; j++)
      push({12'(pattern_pixel(kind, frame_index, y, 2 * j + 1)), 12'(pattern_pixel(kind, frame_index, y, 2 * j))},
           {1'b0, start && j == 0}, last_at_end && j == beats - 1,
           (j == 0) ? first_gap : (beat_gap > 0) ? stimulus_random.below(beat_gap + 1) : 0);
  endtask

  task automatic send_frame(int kind, int width, int height, int line_gap, int first_gap = 0, int beat_gap = 0);
    for (int y = 0; y < height; y++)
      send_line(kind, y, width / 2, y == 0, 1'b1, (y == 0) ? first_gap : line_gap, beat_gap);
    frame_index++;
  endtask

  // Coefficient sets: 0 random over the full range, 1 near the reset values,
  // 2 extreme values for the clamps
  function automatic registers_t random_registers(int variant);
    registers_t regs;
    regs = reset_registers();
    for (int set = 0; set < LUMA_SETS; set++)
      for (int tap = 0; tap < TAPS; tap++)
        case (variant)
          0:       regs.luma[set][tap] = stimulus_random.range(-128, 127);
          1:       regs.luma[set][tap] = regs.luma[set][tap] + stimulus_random.range(-6, 6);
          default: regs.luma[set][tap] = stimulus_random.chance(50) ? 127 : stimulus_random.chance(50) ? -128 : 0;
        endcase
    case (variant)
      0:       regs.threshold = stimulus_random.range(0, 1023);
      1:       regs.threshold = stimulus_random.range(0, 127);
      default: regs.threshold = stimulus_random.range(0, 15);
    endcase
    regs.cb_from_b = (variant == 1) ? 32 + stimulus_random.range(-4, 4) : stimulus_random.range(-128, 127);
    regs.cb_from_r = (variant == 1) ? -7 + stimulus_random.range(-4, 4) : stimulus_random.range(-128, 127);
    regs.cr_from_b = (variant == 1) ? -3 + stimulus_random.range(-4, 4) : stimulus_random.range(-128, 127);
    regs.cr_from_r = (variant == 1) ? 32 + stimulus_random.range(-4, 4) : stimulus_random.range(-128, 127);
    regs.bayer     = stimulus_random.below(4);
    return regs;
  endfunction

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================
  // The sequence acts at falling edges, clear of the processes that sample
  // and drive at the rising edge, so that every simulator orders it alike.
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic start(int reset_edges);
    core_rst_n = 1'b0;
    repeat (reset_edges) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic pulse_reset(int length);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_input();
    while (stimulus.size() > 0 || s_raw_tvalid === 1'b1)
      @(negedge core_clk);
  endtask

  task automatic wait_output(int limit);
    int waited;
    waited = 0;
    while (!model.record_complete() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic show_holdoffs(string what);
    string text;
    text = "";
    foreach (holdoffs[index])
      text = {text, $sformatf(" %0d", holdoffs[index])};
    $display("start of frame held, %s (cycles):%s", what, text);
    holdoffs.delete();
  endtask

  task automatic settle();
    wait_input();
    wait_output(STALL_LIMIT);
    cycles(40);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic test_workload();
    cycle_limit = 40000;
    workload    = 1'b1;
    idle_noise  = 1'b0;
    start(4);
    plan        = reset_registers();
    plan.width  = 2048;
    plan.height = 8;
    power_frame = 1;
    send_registers(plan);
    send_frame(PATTERN_RANDOM, 2048, 8, 0);
    send_frame(PATTERN_RANDOM, 2048, 8, 0);
  endtask

  // Window from 100 cycles after reset, clear of the reset's own activity
  task automatic test_idle();
    cycle_limit     = 6000;
    idle_noise      = 1'b0;
    start(4);
    power_from_edge = edge_count + 100;
    power_to_edge   = edge_count + 4000;
    cycles(4000);
    if (luma_beats + chroma_beats + input_beats > 0)
      report_error("transfers seen in the idle run");
  endtask

  // Pixels on 27% of cycles, as four lines of 1024 beats in six line times of
  // 2528 cycles, the last two being vertical blanking. The power window is
  // both frame times, from the first start of frame.
  task automatic test_one_stream();
    cycle_limit         = 40000;
    idle_noise          = 1'b0;
    power_window_cycles = 2 * 6 * 2528;
    start(4);
    plan        = reset_registers();
    plan.width  = 2048;
    plan.height = 4;
    send_registers(plan);
    send_frame(PATTERN_RANDOM, 2048, 4, 1504);
    send_frame(PATTERN_RANDOM, 2048, 4, 1504, 2 * 2528 + 1504);
    wait_input();
    while (power_to_edge < 0 || edge_count <= power_to_edge)
      @(negedge core_clk);
    $display("one stream: %0d pixel beats in %0d cycles of the power window (%0.1f%%)", window_pixels,
             power_window_cycles, 100.0 * real'(window_pixels) / real'(power_window_cycles));
    if (window_pixels != 2 * 4 * 1024)
      report_error($sformatf("power window holds %0d pixel beats, expected %0d", window_pixels, 2 * 4 * 1024));
  endtask

  task automatic test_phases();
    int widths [5] = '{16, 20, 24, 32, 40};
    int line_gap;
    cycle_limit = 30000;
    start(4);
    for (int phase = 0; phase < 4; phase++)
      for (int variant = 0; variant < 3; variant++) begin
        plan        = random_registers(variant);
        plan.bayer  = phase;
        plan.width  = widths[stimulus_random.below(5)];
        plan.height = 2 * stimulus_random.range(2, 4);
        send_registers(plan, stimulus_random.below(3));
        line_gap = stimulus_random.below(3);
        send_frame(PATTERN_SCENE, plan.width, plan.height, line_gap, stimulus_random.below(3));
      end
    settle();
    for (int phase = 0; phase < 4; phase++)
      if (model.stats.bayer_frames[phase] == 0)
        report_error($sformatf("no frame with Bayer phase %0d", phase));
    for (int set = 0; set < LUMA_SETS; set++)
      if (model.stats.set_count[set] == 0)
        report_error($sformatf("coefficient set %0d never chosen", set));
    if (model.stats.luma_clamps == 0 || model.stats.chroma_clamps == 0)
      report_error("stimulus reached no clamp");
  endtask

  task automatic test_sizes();
    cycle_limit = 60000;
    start(4);
    plan = reset_registers();
    send_registers(plan);
    send_size(16, 4);
    send_frame(PATTERN_SCENE, 16, 4, 0);
    send_size(2048, 4);
    send_frame(PATTERN_RANDOM, 2048, 4, 0);
    send_size(16, 4094);
    send_frame(PATTERN_SCENE, 16, 4094, 0);
  endtask

  task automatic test_backpressure();
    int line_gap;
    cycle_limit = 60000;
    start(4);
    plan        = random_registers(1);
    plan.width  = 64;
    plan.height = 6;
    send_registers(plan);
    for (int mode = 0; mode < 4; mode++) begin
      luma_ready_percent   = (mode == 1 || mode == 3) ? 100 : stimulus_random.range(30, 80);
      chroma_ready_percent = (mode == 0 || mode == 3) ? 100 : stimulus_random.range(30, 80);
      burst_mode           = (mode == 3);
      send_frame(PATTERN_SCENE, 64, 6, stimulus_random.below(3));
      line_gap = stimulus_random.below(3);
      send_frame(PATTERN_SCENE, 64, 6, line_gap, stimulus_random.below(2));
      wait_input();
      wait_output(STALL_LIMIT);
    end
    burst_mode = 1'b0;

    // Both sinks stopped through the flush and the held start of frame
    luma_ready_percent   = 100;
    chroma_ready_percent = 100;
    send_size(128, 4);
    send_frame(PATTERN_SCENE, 128, 4, 0);
    send_frame(PATTERN_SCENE, 128, 4, 0);
    while (!model.record_closed() || model.output_line() < 2)
      @(negedge core_clk);
    luma_ready_percent   = 0;
    chroma_ready_percent = 0;
    cycles(200);
    luma_ready_percent   = 100;
    cycles(100);
    chroma_ready_percent = 100;
  endtask

  task automatic test_config();
    int unknown [11] = '{'h08, 'h0F, 'h10 + TAPS, 'h1F, 'h20 + TAPS, 'h2F, 'h30 + TAPS, 'h3F, 'h40, 'h80, 'hFF};
    int value;
    cycle_limit = 20000;
    start(4);
    plan        = reset_registers();
    plan.width  = 32;
    plan.height = 4;
    send_registers(plan);

    // Packet in mid-line, used from the next start of frame
    send_line(PATTERN_SCENE, 0, 16, 1'b1, 1'b1, 0);
    send_line(PATTERN_SCENE, 1, 5, 1'b0, 1'b0, 0);
    write_register(ADDRESS_THRESHOLD, 20, 1'b0);
    write_register(ADDRESS_BAYER, 1, 1'b0, 0, 1'b1);
    write_register(ADDRESS_LUMA0, 40, 1'b0);
    write_register(ADDRESS_WIDTH, 24, 1'b0);
    write_register(ADDRESS_HEIGHT, 6, 1'b1);
    for (int j = 5; j < 16; j++)
      push({12'(pattern_pixel(PATTERN_SCENE, frame_index, 1, 2 * j + 1)),
            12'(pattern_pixel(PATTERN_SCENE, frame_index, 1, 2 * j))}, 2'b00, j == 15, 0);
    send_line(PATTERN_SCENE, 2, 16, 1'b0, 1'b1, 0);
    write_register(ADDRESS_CB_FROM_B, 'h50, 1'b1);
    send_line(PATTERN_SCENE, 3, 16, 1'b0, 1'b1, 0);
    frame_index++;
    send_frame(PATTERN_SCENE, 24, 6, 1);

    // Repeated writes, out-of-range values, unknown addresses, ignored bits
    write_register(ADDRESS_WIDTH, 20, 1'b0);
    write_register(ADDRESS_WIDTH, 2050, 1'b0);
    write_register(ADDRESS_WIDTH, 17, 1'b0);
    write_register(ADDRESS_WIDTH, 14, 1'b0);
    write_register(ADDRESS_WIDTH, 0, 1'b0);
    write_register(ADDRESS_HEIGHT, 4096, 1'b0);
    write_register(ADDRESS_HEIGHT, 3, 1'b0);
    write_register(ADDRESS_HEIGHT, 2, 1'b0);
    write_register(ADDRESS_HEIGHT, 'hFFFE, 1'b0);
    write_register(ADDRESS_BAYER, 'hFFFE, 1'b0);
    write_register(ADDRESS_THRESHOLD, 'hF0FF, 1'b0);
    write_register(ADDRESS_CB_FROM_B, 'h7F80, 1'b0);
    write_register(ADDRESS_CR_FROM_R, 'hFF7F, 1'b0);
    write_register(ADDRESS_LUMA1 + 3, 'h11, 1'b0);
    write_register(ADDRESS_LUMA1 + 3, 'h22, 1'b0);
    write_register(ADDRESS_LUMA2 + TAPS - 1, 'hFF81, 1'b0);
    foreach (unknown[index])
      write_register(unknown[index], 'h7F7F, 1'b0);
    write_register(ADDRESS_LUMA0 + 4, 'h0102, 1'b1);
    send_frame(PATTERN_SCENE, 20, 6, 0);

    // One packet per register, then an unclosed packet before the start of frame
    for (int address = ADDRESS_WIDTH; address <= ADDRESS_CR_FROM_R; address++) begin
      value = (address == ADDRESS_WIDTH) ? 16 : (address == ADDRESS_HEIGHT) ? 4 : stimulus_random.range(0, 'hFFFF);
      write_register(address, value, 1'b1, stimulus_random.below(2));
    end
    write_register(ADDRESS_LUMA2, 'h30, 1'b0, 0, 1'b1);
    send_frame(PATTERN_SCENE, 16, 4, 2);

    // Register writes alone between frames, with every luma set changed
    for (int set = 0; set < LUMA_SETS; set++)
      for (int tap = 0; tap < TAPS; tap++)
        write_register(ADDRESS_LUMA0 + 16 * set + tap, stimulus_random.range(0, 255), 1'b0);
    write_register(ADDRESS_WIDTH, 36, 1'b1);
    send_frame(PATTERN_SCENE, 36, 4, 0, 3);
  endtask

  task automatic test_line_rules();
    int widths [3] = '{18, 22, 30};
    cycle_limit = 20000;
    start(4);

    // Pixel beats before any start of frame are dropped
    plan = reset_registers();
    send_line(PATTERN_RANDOM, 0, 5, 1'b0, 1'b1, 0);
    send_line(PATTERN_RANDOM, 1, 3, 1'b0, 1'b0, 2);
    send_registers(plan);

    // Widths of 4k+2 with zero, one and two idle cycles between lines
    foreach (widths[index])
      for (int gap = 0; gap < 3; gap++) begin
        if (gap == 0)
          send_size(widths[index], 4);
        send_frame(PATTERN_SCENE, widths[index], 4, gap, gap);
      end

    // Early and late TLAST
    send_size(32, 8);
    send_line(PATTERN_SCENE, 0, 16, 1'b1, 1'b1, 0);
    send_line(PATTERN_SCENE, 1, 5, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 2, 19, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 3, 1, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 4, 15, 1'b0, 1'b1, 1);
    send_line(PATTERN_SCENE, 5, 16, 1'b0, 1'b0, 0);
    send_line(PATTERN_SCENE, 6, 16, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 7, 16, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 8, 17, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 9, 16, 1'b0, 1'b1, 0);
    frame_index++;

    // Lines past the height are dropped
    send_size(32, 4);
    for (int y = 0; y < 7; y++)
      send_line(PATTERN_SCENE, y, 16, y == 0, 1'b1, 0);
    frame_index++;

    // Start of frame inside a line, and one carrying TLAST
    send_size(32, 8);
    for (int y = 0; y < 3; y++)
      send_line(PATTERN_SCENE, y, 16, y == 0, 1'b1, 0);
    send_line(PATTERN_SCENE, 3, 5, 1'b0, 1'b0, 0);
    frame_index++;
    send_line(PATTERN_SCENE, 0, 1, 1'b1, 1'b1, 0);
    for (int y = 1; y < 8; y++)
      send_line(PATTERN_SCENE, y, 16, 1'b0, 1'b1, 0);
    frame_index++;
    send_frame(PATTERN_SCENE, 32, 8, 0);
  endtask

  task automatic test_frames();
    int gaps [8] = '{0, 1, 2, 3, 4, 7, 20, 100};
    cycle_limit = 20000;
    start(4);
    plan        = random_registers(1);
    plan.width  = 32;
    plan.height = 8;
    send_registers(plan);

    // Gaps after TLAST, and frame ends followed at once by a start of frame
    for (int y = 0; y < 8; y++)
      send_line(PATTERN_SCENE, y, 16, y == 0, 1'b1, gaps[y]);
    frame_index++;
    send_frame(PATTERN_SCENE, 32, 8, 300, 0);
    send_frame(PATTERN_SCENE, 32, 8, 4, 1);
    settle();
    show_holdoffs("frames after gaps");

    // Back to back with no vertical blanking, then two line times of blanking
    send_size(64, 6);
    send_frame(PATTERN_SCENE, 64, 6, 0);
    send_frame(PATTERN_SCENE, 64, 6, 0, 0);
    send_frame(PATTERN_SCENE, 64, 6, 0, 0);
    send_frame(PATTERN_SCENE, 64, 6, 0, 64);
    settle();
    show_holdoffs("frames back to back");

    // Start of frame after one to four lines, and inside lines 2, 1 and 0
    send_size(32, 8);
    for (int lines = 1; lines <= 4; lines++) begin
      for (int y = 0; y < lines; y++)
        send_line(PATTERN_SCENE, y, 16, y == 0, 1'b1, 0);
      frame_index++;
    end
    send_line(PATTERN_SCENE, 0, 16, 1'b1, 1'b1, 0);
    send_line(PATTERN_SCENE, 1, 16, 1'b0, 1'b1, 0);
    send_line(PATTERN_SCENE, 2, 7, 1'b0, 1'b0, 0);
    frame_index++;
    send_frame(PATTERN_SCENE, 32, 8, 0);
    send_line(PATTERN_SCENE, 0, 16, 1'b1, 1'b1, 0);
    send_line(PATTERN_SCENE, 1, 9, 1'b0, 1'b0, 0);
    frame_index++;
    send_line(PATTERN_SCENE, 0, 3, 1'b1, 1'b0, 0);
    frame_index++;
    send_frame(PATTERN_SCENE, 32, 8, 0);

    // Start of frame offered while the last line of a short frame is padded
    for (int y = 0; y < 4; y++)
      send_line(PATTERN_SCENE, y, (y == 3) ? 5 : 16, y == 0, 1'b1, 0);
    frame_index++;
    send_frame(PATTERN_SCENE, 32, 8, 0);
  endtask

  // Each case resets at a chosen point and then runs one frame. Some frames
  // configure only the size, so the other registers must be back at reset.
  task automatic reset_case(int scenario);
    int length;
    length = stimulus_random.chance(50) ? 1 : stimulus_random.range(2, 6);
    plan   = random_registers(stimulus_random.below(2));
    plan.width  = 16 * stimulus_random.range(1, 4);
    plan.height = 2 * stimulus_random.range(3, 5);
    send_registers(plan);
    send_frame(PATTERN_SCENE, plan.width, plan.height, stimulus_random.below(2));
    send_frame(PATTERN_SCENE, plan.width, plan.height, 0, 0);

    case (scenario)
      0: begin
        while (model.lines() < 3 || m_luma_tvalid !== 1'b1)
          @(negedge core_clk);
        cycles(stimulus_random.below(plan.width / 2));
      end
      1: begin
        while (!model.record_closed() || m_luma_tvalid !== 1'b1)
          @(negedge core_clk);
      end
      2: begin
        while (!(s_raw_tvalid === 1'b1 && s_raw_tuser === 2'b01 && s_raw_tready !== 1'b1))
          @(negedge core_clk);
        cycles(stimulus_random.below(4));
      end
      3: begin
        while (model.lines() < 3)
          @(negedge core_clk);
        luma_ready_percent   = stimulus_random.chance(50) ? 0 : 100;
        chroma_ready_percent = 100 - luma_ready_percent;
        cycles(stimulus_random.range(2, 12));
      end
      default: begin
        wait_input();
        plan = random_registers(0);
        send_registers(plan);
        cycles(stimulus_random.range(2, 20));
      end
    endcase

    pulse_reset(length);
    luma_ready_percent   = 100;
    chroma_ready_percent = 100;
    clear_stimulus();
    plan = reset_registers();
    if (stimulus_random.chance(50))
      write_register(ADDRESS_THRESHOLD, stimulus_random.range(0, 200), 1'b0);
    send_size(16 * stimulus_random.range(1, 3), 4);
    send_frame(PATTERN_SCENE, plan.width, plan.height, stimulus_random.below(2));
    settle();
  endtask

  task automatic test_reset();
    cycle_limit = 30000;
    start(1);

    // Alone, with beats waiting across the reset and in the first cycle after it
    cycles(10);
    pulse_reset(1);
    cycles(6);
    write_register(ADDRESS_LUMA0, 'h7F, 1'b1);
    pulse_reset(1);
    send_line(PATTERN_SCENE, 0, 3, 1'b0, 1'b1, 0);
    cycles(3);
    pulse_reset(stimulus_random.range(2, 5));
    cycles(1);
    send_size(16, 4);
    send_frame(PATTERN_SCENE, 16, 4, 0);
    settle();

    for (int round = 0; round < 2; round++)
      for (int scenario = 0; scenario < 5; scenario++)
        reset_case(scenario);

    if (resets_input_both == 0 || resets_output == 0)
      report_error("no reset met beats offered on every port");
  endtask

  // Kinds 3 to 9 add a packet in mid-frame, gaps inside lines, early TLAST,
  // late TLAST, a short frame, lines past the height and a line without TLAST
  task automatic random_frame();
    int kind;
    int width;
    int height;
    int lines;
    kind   = stimulus_random.below(10);
    width  = plan.width;
    height = plan.height;
    lines  = (kind == 7) ? stimulus_random.range(1, height - 1) : (kind == 8) ? height + 2 : height;
    for (int y = 0; y < lines; y++) begin
      int beats;
      int gap;
      beats = width / 2;
      if (kind == 5 && stimulus_random.chance(40))
        beats = stimulus_random.range(1, width / 2 - 1);
      if (kind == 6 && stimulus_random.chance(40))
        beats = width / 2 + stimulus_random.range(1, 4);
      gap = stimulus_random.chance(90) ? stimulus_random.below(3) : stimulus_random.range(5, 60);
      if (y == 0)
        gap = stimulus_random.chance(50) ? 0 : stimulus_random.range(0, width);
      send_line(PATTERN_SCENE, y, beats, y == 0, !(kind == 9 && y == 1), gap,
                (kind == 4) ? 2 : 0);
      if (kind == 3 && y == 1)
        write_register(ADDRESS_THRESHOLD, stimulus_random.range(0, 300), 1'b1);
    end
    frame_index++;
  endtask

  task automatic test_random();
    cycle_limit = 80000;
    start(stimulus_random.range(1, 4));
    for (int round = 0; round < 24; round++) begin
      plan        = random_registers(stimulus_random.below(3));
      plan.width  = 2 * stimulus_random.range(8, 48);
      plan.height = 2 * stimulus_random.range(2, 6);
      send_registers(plan, stimulus_random.below(4));
      luma_ready_percent   = stimulus_random.chance(50) ? 100 : stimulus_random.range(20, 95);
      chroma_ready_percent = stimulus_random.chance(50) ? 100 : stimulus_random.range(20, 95);
      random_frame();
      if (stimulus_random.chance(8)) begin
        cycles(stimulus_random.range(1, plan.width * plan.height / 2));
        pulse_reset(stimulus_random.range(1, 3));
        clear_stimulus();
      end
      wait_input();
    end
    luma_ready_percent   = 100;
    chroma_ready_percent = 100;
    plan = reset_registers();
    send_registers(plan);
    send_size(32, 4);
    send_frame(PATTERN_SCENE, 32, 4, 0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  task automatic finish_test();
    settle();
    if (model.record_valid() && !model.record_closed())
      report_error("the last frame was never closed");
    else if (!model.record_complete())
      report_error($sformatf("%0d luma and %0d chroma beats never arrived",
                      model.luma_missing(), model.chroma_missing()));

    $display("run of %0d cycles", edge_count);
    $display("frames %0d (short %0d, without output %0d), input beats %0d, luma beats %0d, chroma beats %0d",
             model.stats.frames, model.stats.short_frames, model.stats.silent_frames, input_beats, luma_beats,
             chroma_beats);
    $display("padded lines %0d, dropped beats %0d, register writes %0d taken and %0d ignored",
             model.stats.padded_lines, model.stats.dropped_beats, model.stats.accepted_writes,
             model.stats.ignored_writes);
    $display("coefficient sets %0d/%0d/%0d, luma clamps %0d, chroma clamps %0d",
             model.stats.set_count[0], model.stats.set_count[1], model.stats.set_count[2],
             model.stats.luma_clamps, model.stats.chroma_clamps);
    $display("starts of frame held through a drain %0d (taken after the frame had ended %0d), input hold checked on %0d edges",
             model.stats.held_starts, late_taken_starts, hold_edges);
    $display("resets %0d (input offered at k and k+1: %0d, output valid at k: %0d, beats discarded: %0d)",
             resets, resets_input_both, resets_output, discarded_beats);
    $display("latency checked on %0d luma beats, largest %0d cycles; flush rate checked on %0d frames",
             latency_checked, latency_max, flushes_checked);
`ifdef OSSIPEE_RAM_SCHEDULE
    ram_check_finish();
`endif

    if (workload) begin
      if (throughput_frames == 0 || latency_checked == 0)
        report_error("workload measured no steady frame");
      $display("FIGURE pixels_per_cycle %0.3f", throughput_min);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    stop_run();
  endtask

  initial begin : main
    int cases;
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    stimulus_random = new(seed * 3 + 1);
    sink_random     = new(seed * 7 + 2);
    idle_random     = new(seed * 11 + 3);
    pattern_seed    = seed;
    model           = new();
    plan            = reset_registers();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    failures = model_self_test(cases);
    $display("model self-check: %0d of %0d hand-computed cases agree", cases - failures, cases);
    if (failures > 0)
      report_error("the model disagrees with hand-computed values");

    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "one_stream":   test_one_stream();
      "phases":       test_phases();
      "sizes":        test_sizes();
      "backpressure": test_backpressure();
      "config":       test_config();
      "line_rules":   test_line_rules();
      "frames":       test_frames();
      "reset":        test_reset();
      "random":       test_random();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
