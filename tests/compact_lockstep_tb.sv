// =============================================================================
// compact_lockstep_tb.sv    Release 1.6 against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module compact_lockstep_tb;

  localparam int ADDRESS_WIDTH     = 'h00;
  localparam int ADDRESS_HEIGHT    = 'h01;
  localparam int ADDRESS_BAYER     = 'h02;
  localparam int ADDRESS_THRESHOLD = 'h03;
  localparam int ADDRESS_MATRIX    = 'h04;
  localparam int ADDRESS_ORDER     = 'h08;
  localparam int ADDRESS_LUMA0     = 'h10;
  localparam int RESET_WIDTH       = 1920;
  localparam int RESET_HEIGHT      = 1080;
  localparam int TAPS              = 13;
  localparam int REPORT_LIMIT      = 20;

  // ===========================================================================
  // Ports and designs
  // ===========================================================================
  logic        core_clk        = 1'b0;
  logic        core_rst_n      = 1'b0;
  logic        scan_en         = 1'b0;
  logic [7:0]  scan_in         = 8'h00;
  logic [23:0] s_raw_tdata     = 24'h000000;
  logic [1:0]  s_raw_tuser     = 2'b00;
  logic        s_raw_tlast     = 1'b0;
  logic        s_raw_tvalid    = 1'b0;
  logic        m_luma_tready   = 1'b1;
  logic        m_chroma_tready = 1'b1;

  // Port outputs of each design in one word: s_raw_tready, both streams and
  // scan_out
  typedef struct packed {
    logic        s_raw_tready;
    logic [19:0] m_luma_tdata;
    logic        m_luma_tuser;
    logic        m_luma_tlast;
    logic        m_luma_tvalid;
    logic [19:0] m_chroma_tdata;
    logic        m_chroma_tuser;
    logic        m_chroma_tlast;
    logic        m_chroma_tvalid;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t release_outputs;
  outputs_t compact_outputs;

  reference_ossipee reference (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (release_outputs.scan_out),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (release_outputs.s_raw_tready),
    .m_luma_tdata    (release_outputs.m_luma_tdata),
    .m_luma_tuser    (release_outputs.m_luma_tuser),
    .m_luma_tlast    (release_outputs.m_luma_tlast),
    .m_luma_tvalid   (release_outputs.m_luma_tvalid),
    .m_luma_tready   (m_luma_tready),
    .m_chroma_tdata  (release_outputs.m_chroma_tdata),
    .m_chroma_tuser  (release_outputs.m_chroma_tuser),
    .m_chroma_tlast  (release_outputs.m_chroma_tlast),
    .m_chroma_tvalid (release_outputs.m_chroma_tvalid),
    .m_chroma_tready (m_chroma_tready)
  );

  ossipee dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (compact_outputs.scan_out),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (compact_outputs.s_raw_tready),
    .m_luma_tdata    (compact_outputs.m_luma_tdata),
    .m_luma_tuser    (compact_outputs.m_luma_tuser),
    .m_luma_tlast    (compact_outputs.m_luma_tlast),
    .m_luma_tvalid   (compact_outputs.m_luma_tvalid),
    .m_luma_tready   (m_luma_tready),
    .m_chroma_tdata  (compact_outputs.m_chroma_tdata),
    .m_chroma_tuser  (compact_outputs.m_chroma_tuser),
    .m_chroma_tlast  (compact_outputs.m_chroma_tlast),
    .m_chroma_tvalid (compact_outputs.m_chroma_tvalid),
    .m_chroma_tready (m_chroma_tready)
  );

  real period_ns = 8.7;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ===========================================================================
  // Random source
  // ===========================================================================
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h5BD1E995;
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

  int unsigned  seed   = 1;
  int           cycles = 200000;
  random_source stimulus_random;
  random_source sink_random;
  random_source reset_random;

  // ===========================================================================
  // Input driver
  // ===========================================================================
  typedef struct {
    logic        valid;
    logic [23:0] data;
    logic [1:0]  user;
    logic        last;
  } beat_t;

  beat_t stimulus [$];

  always @(posedge core_clk) begin : driver
    beat_t beat;
    if (s_raw_tvalid !== 1'b1 || compact_outputs.s_raw_tready === 1'b1) begin
      if (stimulus.size() > 0) begin
        beat         = stimulus.pop_front();
        s_raw_tdata  <= beat.data;
        s_raw_tuser  <= beat.user;
        s_raw_tlast  <= beat.last;
        s_raw_tvalid <= beat.valid;
      end else
        s_raw_tvalid <= 1'b0;
    end
  end

  task automatic push(logic [23:0] data, logic [1:0] user, logic last);
    beat_t beat;
    beat.valid = 1'b1;
    beat.data  = data;
    beat.user  = user;
    beat.last  = last;
    stimulus.push_back(beat);
  endtask

  task automatic push_gap(int count);
    beat_t beat;
    beat.valid = 1'b0;
    beat.data  = 24'(stimulus_random.next());
    beat.user  = 2'(stimulus_random.below(4));
    beat.last  = 1'(stimulus_random.below(2));
    repeat (count)
      stimulus.push_back(beat);
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================
  // The shadow width and height as written, which the next frame start
  // makes active
  int shadow_width  = RESET_WIDTH;
  int shadow_height = RESET_HEIGHT;
  int packets       = 0;
  int set_rewrites  = 0;

  task automatic write_register(int address, int value, bit last);
    push({8'(address), 16'(value)}, 2'b10, last);
    if (address == ADDRESS_WIDTH && value % 2 == 0 && value >= 16 && value <= 2048)
      shadow_width = value;
    if (address == ADDRESS_HEIGHT && value % 2 == 0 && value >= 4 && value <= 4094)
      shadow_height = value;
  endtask

  function automatic int coefficient();
    if (stimulus_random.chance(70))
      return stimulus_random.range(-24, 40) & 'hFFFF;
    return stimulus_random.next() & 'hFFFF;
  endfunction

  task automatic write_size(int width, int height, bit last);
    write_register(ADDRESS_WIDTH, width, 1'b0);
    write_register(ADDRESS_HEIGHT, height, last);
  endtask

  // Random writes over the whole map, a few of them out of range or to
  // addresses that are not listed
  task automatic write_packet();
    int writes;
    int address;
    int value;
    int pick;
    writes = stimulus_random.range(1, 8);
    for (int index = 0; index < writes; index++) begin
      pick = stimulus_random.below(100);
      if (pick < 10) begin
        address = ADDRESS_WIDTH;
        value   = stimulus_random.chance(85) ? 2 * stimulus_random.range(8, 32) : stimulus_random.range(0, 80);
      end else if (pick < 20) begin
        address = ADDRESS_HEIGHT;
        value   = stimulus_random.chance(85) ? 2 * stimulus_random.range(2, 6) : stimulus_random.range(0, 14);
      end else if (pick < 25) begin
        address = ADDRESS_BAYER;
        value   = stimulus_random.next() & 'hFFFF;
      end else if (pick < 35) begin
        address = ADDRESS_THRESHOLD;
        value   = stimulus_random.chance(80) ? stimulus_random.range(0, 600) : stimulus_random.next() & 'hFFFF;
      end else if (pick < 42) begin
        address = ADDRESS_MATRIX + stimulus_random.below(4);
        value   = stimulus_random.next() & 'hFFFF;
      end else if (pick < 46) begin
        address = ADDRESS_ORDER;
        value   = stimulus_random.next() & 'hFFFF;
      end else if (pick < 95) begin
        address = ADDRESS_LUMA0 + 16 * stimulus_random.below(3) + stimulus_random.below(16);
        value   = coefficient();
      end else begin
        address = stimulus_random.below(256);
        value   = stimulus_random.next() & 'hFFFF;
      end
      write_register(address, value, index == writes - 1);
    end
    packets++;
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================
  typedef enum int {FLAT, NOISE, STRIPES, RAMP, SCENE, GRAIN} scene_t;

  int frames = 0;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  // Flat rows give set 0 on every pair, vertical stripes set 2 and a ramp down
  // the rows set 1 away from the first and last row. The scene has flat first
  // and last rows with stripes and a ramp between them.
  function automatic int pixel(scene_t kind, int frame, int height, int y, int x);
    int unsigned hash;
    hash = mix(32'(frame) * 32'h9E3779B9 ^ 32'(y) * 32'h85EBCA6B ^ 32'(x) * 32'hC2B2AE35);
    case (kind)
      FLAT:    return 300 + 37 * (frame % 97);
      NOISE:   return int'(hash & 'hFFF);
      STRIPES: return ((x / 2) % 2 == 1) ? 3000 : 500;
      RAMP:    return 200 + 300 * y + int'(hash % 8);
      SCENE: begin
        if (y == 0 || y == height - 1)
          return 1000 + 50 * (frame % 40);
        if (x < 16)
          return ((x / 2) % 2 == 1) ? 3000 : 500;
        return 400 * y + 100 * (frame % 8);
      end
      default: return 2000 + int'(hash % 160) - 80;
    endcase
  endfunction

  // A frame of the given size, with gaps at the given percentage. The
  // anomalies are short lines, long lines, short frames (ended by the next
  // start of frame, inside a line or not), extra lines and configuration
  // beats inside lines.
  task automatic send_frame(scene_t kind, int width, int height, int gap_percent, bit anomalies);
    int lines;
    int beats;
    int pairs;
    bit open_end;
    frames++;
    lines    = height;
    open_end = 1'b0;
    if (anomalies && stimulus_random.chance(10))
      lines = stimulus_random.range(1, height - 1);
    else if (anomalies && stimulus_random.chance(5))
      lines = height + stimulus_random.range(1, 3);
    if (lines < height && stimulus_random.chance(50))
      open_end = 1'b1;
    pairs = width / 2;
    for (int y = 0; y < lines; y++) begin
      beats = pairs;
      if (anomalies && stimulus_random.chance(6))
        beats = stimulus_random.range(1, pairs - 1);
      else if (anomalies && stimulus_random.chance(4))
        beats = pairs + stimulus_random.range(1, 4);
      if (open_end && y == lines - 1)
        beats = stimulus_random.range(1, pairs);
      for (int j = 0; j < beats; j++) begin
        if (gap_percent > 0 && stimulus_random.chance(gap_percent))
          push_gap(stimulus_random.range(1, 3));
        if (anomalies && stimulus_random.chance(1))
          write_packet();
        push({12'(pixel(kind, frames, height, y, 2 * j + 1)), 12'(pixel(kind, frames, height, y, 2 * j))},
             {1'b0, y == 0 && j == 0}, j == beats - 1 && !(open_end && y == lines - 1));
      end
    end
  endtask

  // ===========================================================================
  // Output sinks
  // ===========================================================================
  // The sinks change pattern every few hundred cycles, from both ready to
  // long stalls, so that both FIFOs fill, drain and empty in every order
  int sink_mode   = 0;
  int sink_cycles = 0;
  int luma_burst  = 0;
  int chroma_burst = 0;

  function automatic bit burst_ready(ref int burst);
    if (burst == 0)
      burst = sink_random.chance(50) ? sink_random.range(1, 24) : -sink_random.range(1, 24);
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    burst++;
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin : sinks
    if (sink_cycles == 0) begin
      sink_mode   = sink_random.below(7);
      sink_cycles = sink_random.range(20, 600);
    end
    sink_cycles--;
    case (sink_mode)
      0: begin
        m_luma_tready   = 1'b1;
        m_chroma_tready = 1'b1;
      end
      1: begin
        m_luma_tready   = sink_random.chance(50);
        m_chroma_tready = sink_random.chance(50);
      end
      2: begin
        m_luma_tready   = sink_random.chance(40);
        m_chroma_tready = 1'b1;
      end
      3: begin
        m_luma_tready   = 1'b1;
        m_chroma_tready = sink_random.chance(40);
      end
      4: begin
        m_luma_tready   = sink_random.chance(8);
        m_chroma_tready = sink_random.chance(8);
      end
      5: begin
        m_luma_tready   = burst_ready(luma_burst);
        m_chroma_tready = burst_ready(chroma_burst);
      end
      default: begin
        m_luma_tready   = sink_random.chance(85);
        m_chroma_tready = m_luma_tready;
      end
    endcase
  end

  // ===========================================================================
  // Reset
  // ===========================================================================
  // A reset drops what the driver still holds, and the next frame writes its
  // size again
  int resets     = 0;
  bit need_size  = 1'b1;
  bit resets_on  = 1'b0;
  bit compare_on = 1'b0;

  task automatic pulse_reset(int length);
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    stimulus.delete();
    s_raw_tvalid = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n    = 1'b1;
    shadow_width  = RESET_WIDTH;
    shadow_height = RESET_HEIGHT;
    need_size     = 1'b1;
    resets++;
  endtask

  initial begin : reset_source
    wait (resets_on);
    forever begin
      repeat (reset_random.range(500, 12000)) @(negedge core_clk);
      pulse_reset(reset_random.range(1, 3));
    end
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================
  // Every port and both FIFOs' entries at every edge, in four states, and the
  // luma coefficient operands beat by beat
  int edge_count         = 0;
  int compared           = 0;
  int port_mismatches    = 0;
  int operand_mismatches = 0;
  int entry_mismatches   = 0;
  int sequence_errors    = 0;
  int luma_beats         = 0;
  int chroma_beats       = 0;
  int full_cycles        = 0;
  int idle_data_changes  = 0;
  int beats_by_frame [int];

  logic [19:0] last_idle_luma;

  function automatic void report(string message);
    if (port_mismatches + operand_mismatches + entry_mismatches + sequence_errors <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void compare_ports();
    if (compact_outputs !== release_outputs) begin
      port_mismatches++;
      report($sformatf("ports differ: release 1.2 %h, release 1.6 %h", release_outputs, compact_outputs));
    end
  endfunction

  function automatic void compare_entries();
    if (dut.u_output.g_stream[0].entry !== reference.u_output.g_stream[0].entry ||
        dut.u_output.g_stream[1].entry !== reference.u_output.g_stream[1].entry) begin
      entry_mismatches++;
      report($sformatf("FIFO entries differ: release 1.2 %h %h, release 1.6 %h %h",
                       reference.u_output.g_stream[0].entry, reference.u_output.g_stream[1].entry,
                       dut.u_output.g_stream[0].entry, dut.u_output.g_stream[1].entry));
    end
  endfunction

  // ===========================================================================
  // Coefficient operands by beat
  // ===========================================================================
  // Release 1.6 loads the operands and takes the products one stage earlier
  // than release 1.2, so the operands are compared beat by beat. Before each
  // edge at which a design's product stage loads (stage 6 of release 1.2,
  // stage 5 of release 1.6), the operands that it holds are queued. A reset
  // drops both queues, because a beat between the two stages is then lost in
  // one design after the other has queued it.
  typedef logic [1:0][TAPS-1:0][7:0] operands_t;

  operands_t release_operands [$];
  operands_t compact_operands [$];
  int        release_products = 0;
  int        compact_products = 0;
  int        beats_compared   = 0;

  function automatic operands_t release_lanes();
    operands_t value;
    for (int tap = 0; tap < TAPS; tap++) begin
      value[0][tap] = reference.u_luma_filter.g_lane[0].coefficient_operand[tap];
      value[1][tap] = reference.u_luma_filter.g_lane[1].coefficient_operand[tap];
    end
    return value;
  endfunction

  function automatic operands_t compact_lanes();
    operands_t value;
    for (int tap = 0; tap < TAPS; tap++) begin
      value[0][tap] = dut.u_luma_filter.g_lane[0].coefficient_operand[tap];
      value[1][tap] = dut.u_luma_filter.g_lane[1].coefficient_operand[tap];
    end
    return value;
  endfunction

  function automatic void compare_operands();
    operands_t release_beat;
    operands_t compact_beat;
    if (reference.rst !== 1'b0 || dut.rst !== 1'b0) begin
      release_operands.delete();
      compact_operands.delete();
      return;
    end

    if (reference.u_luma_filter.load[6] === 1'b1) begin
      release_operands.push_back(release_lanes());
      release_products++;
    end
    if (dut.u_luma_filter.load[5] === 1'b1) begin
      compact_operands.push_back(compact_lanes());
      compact_products++;
    end

    while (release_operands.size() > 0 && compact_operands.size() > 0) begin
      release_beat = release_operands.pop_front();
      compact_beat = compact_operands.pop_front();
      beats_compared++;
      if (compact_beat !== release_beat) begin
        operand_mismatches++;
        report($sformatf("coefficient operands of beat %0d differ: release 1.2 %h, release 1.6 %h",
                         beats_compared, release_beat, compact_beat));
      end
    end
  endfunction

  always @(negedge core_clk) begin : compare
    edge_count++;
    if (compare_on) begin
      compared++;
      compare_ports();
      compare_operands();
      compare_entries();
      if (reference.u_output.level[0] == 3'd4 || reference.u_output.level[1] == 3'd4)
        full_cycles++;
      if (release_outputs.m_luma_tvalid !== 1'b1) begin
        if (release_outputs.m_luma_tdata !== last_idle_luma)
          idle_data_changes++;
        last_idle_luma = release_outputs.m_luma_tdata;
      end
    end
  end

  always @(posedge core_clk) begin : transfers
    if (compare_on && core_rst_n === 1'b1) begin
      if (release_outputs.m_luma_tvalid === 1'b1 && m_luma_tready === 1'b1) begin
        luma_beats++;
        beats_by_frame[frames] = beats_by_frame.exists(frames) ? beats_by_frame[frames] + 1 : 1;
      end
      if (release_outputs.m_chroma_tvalid === 1'b1 && m_chroma_tready === 1'b1)
        chroma_beats++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic wait_drained(int idle_cycles);
    while (stimulus.size() > 0 || s_raw_tvalid === 1'b1)
      @(negedge core_clk);
    repeat (idle_cycles) @(negedge core_clk);
  endtask

  // A frame that ends on set 0 in both lanes, a packet that rewrites one tap
  // of set 0 while the block is idle, and a frame that starts on set 0 again
  task automatic rewrite_set_in_use(scene_t kind, int tap, int value);
    int frame;
    write_size(32, 6, 1'b1);
    send_frame(kind, 32, 6, 0, 1'b0);
    wait_drained(100);
    write_register(ADDRESS_LUMA0 + tap, value, 1'b1);
    packets++;
    set_rewrites++;
    wait_drained(12);
    send_frame(kind, 32, 6, 0, 1'b0);
    frame = frames;
    wait_drained(60);
    if (!beats_by_frame.exists(frame) || beats_by_frame[frame] != 6 * 16) begin
      sequence_errors++;
      report($sformatf("frame %0d after the set 0 rewrite gave %0d luma beats, expected 96", frame,
                       beats_by_frame.exists(frame) ? beats_by_frame[frame] : 0));
    end
  endtask

  task automatic random_traffic();
    scene_t kind;
    int     gap_percent;
    while (edge_count < cycles) begin
      if (need_size) begin
        need_size = 1'b0;
        write_size(2 * stimulus_random.range(8, 24), 2 * stimulus_random.range(2, 5), 1'b1);
        packets++;
      end
      if (stimulus_random.chance(40))
        write_packet();
      kind        = scene_t'(stimulus_random.below(6));
      gap_percent = stimulus_random.chance(50) ? 0 : stimulus_random.range(1, 60);
      send_frame(kind, shadow_width, shadow_height, gap_percent, 1'b1);
      if (stimulus_random.chance(30))
        wait_drained(stimulus_random.range(0, 80));
      else
        wait_drained(0);
    end
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    stimulus_random = new(seed);
    sink_random     = new(seed * 3 + 1);
    reset_random    = new(seed * 7 + 2);

    repeat (3) @(negedge core_clk);
    compare_on = 1'b1;
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    need_size = 1'b0;

    // Rewrites of the set in use, with both sinks ready
    sink_mode   = 0;
    sink_cycles = 1 << 30;
    rewrite_set_in_use(FLAT, 0, 24);
    rewrite_set_in_use(SCENE, 1, 12);
    rewrite_set_in_use(FLAT, 3, 'hFFF8);

    // Random traffic, sinks and resets
    sink_cycles = 0;
    resets_on   = 1'b1;
    random_traffic();
    resets_on = 1'b0;

    // Both sinks ready at the end, so that no beat is left between the two
    // product stages
    sink_mode   = 0;
    sink_cycles = 1 << 30;
    wait_drained(200);
    finish_run();
  end

  task automatic finish_run();
    int errors;
    errors = port_mismatches + operand_mismatches + entry_mismatches + sequence_errors;
    if (luma_beats == 0 || chroma_beats == 0) begin
      errors++;
      $display("ERROR no output beats were transferred");
    end
    if (beats_compared == 0 || release_operands.size() > 0 || compact_operands.size() > 0) begin
      errors++;
      $display("ERROR %0d beats' operands compared, %0d of release 1.2 and %0d of release 1.6 left unmatched",
               beats_compared, release_operands.size(), compact_operands.size());
    end
    $display("FIGURE lockstep_cycles %0d", compared);
    $display("FIGURE lockstep_frames %0d", frames);
    $display("FIGURE lockstep_packets %0d", packets);
    $display("FIGURE lockstep_set_rewrites %0d", set_rewrites);
    $display("FIGURE lockstep_resets %0d", resets);
    $display("FIGURE lockstep_luma_beats %0d", luma_beats);
    $display("FIGURE lockstep_chroma_beats %0d", chroma_beats);
    $display("FIGURE lockstep_full_fifo_cycles %0d", full_cycles);
    $display("FIGURE lockstep_idle_tdata_changes %0d", idle_data_changes);
    $display("FIGURE lockstep_port_mismatches %0d", port_mismatches);
    $display("FIGURE lockstep_operand_mismatches %0d", operand_mismatches);
    $display("FIGURE lockstep_entry_mismatches %0d", entry_mismatches);
    $display("FIGURE lockstep_operand_beats %0d", beats_compared);
    $display("FIGURE lockstep_product_loads_release %0d", release_products);
    $display("FIGURE lockstep_product_loads_compact %0d", compact_products);
    if (errors == 0)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL (%0d cycles with ports apart)", port_mismatches);
    $finish;
  endtask

endmodule
