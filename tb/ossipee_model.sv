// =============================================================================
// ossipee_model.sv    Bit-exact reference model of Ossipee-DMS
// =============================================================================

package ossipee_model_pkg;

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================
  localparam int TAPS          = 13;
  localparam int LUMA_SETS     = 3;
  localparam int LATENCY_BOUND = 14;

  localparam int ADDRESS_WIDTH     = 'h00;
  localparam int ADDRESS_HEIGHT    = 'h01;
  localparam int ADDRESS_BAYER     = 'h02;
  localparam int ADDRESS_THRESHOLD = 'h03;
  localparam int ADDRESS_CB_FROM_B = 'h04;
  localparam int ADDRESS_CB_FROM_R = 'h05;
  localparam int ADDRESS_CR_FROM_B = 'h06;
  localparam int ADDRESS_CR_FROM_R = 'h07;
  localparam int ADDRESS_LUMA0     = 'h10;
  localparam int ADDRESS_LUMA1     = 'h20;
  localparam int ADDRESS_LUMA2     = 'h30;

  localparam int MIN_WIDTH  = 16;
  localparam int MAX_WIDTH  = 2048;
  localparam int MIN_HEIGHT = 4;
  localparam int MAX_HEIGHT = 4094;

  // Status of an output beat request
  localparam int BEAT_OK         = 0;
  localparam int BEAT_UNEXPECTED = 1;
  localparam int BEAT_EARLY      = 2;

  typedef struct {
    int width;
    int height;
    int bayer;
    int threshold;
    int cb_from_b;
    int cb_from_r;
    int cr_from_b;
    int cr_from_r;
    int luma [LUMA_SETS][TAPS];
  } registers_t;

  // ===========================================================================
  // Tap positions and reset values
  // ===========================================================================
  function automatic int tap_dy(int tap);
    case (tap)
      3, 9, 10:  return -1;
      4, 11, 12: return 1;
      7:         return -2;
      8:         return 2;
      default:   return 0;
    endcase
  endfunction

  function automatic int tap_dx(int tap);
    case (tap)
      1, 9, 11:  return -1;
      2, 10, 12: return 1;
      5:         return -2;
      6:         return 2;
      default:   return 0;
    endcase
  endfunction

  function automatic int reset_luma(int set, int tap);
    case (set)
      0: case (tap)
           0:          return 16;
           1, 2, 3, 4: return 8;
           5, 6, 7, 8: return 4;
           default:    return 0;
         endcase
      1: case (tap)
           0, 1, 2:    return 16;
           5, 6:       return 8;
           default:    return 0;
         endcase
      default:
         case (tap)
           0, 3, 4:    return 16;
           7, 8:       return 8;
           default:    return 0;
         endcase
    endcase
  endfunction

  function automatic registers_t reset_registers();
    registers_t regs;
    regs.width     = 1920;
    regs.height    = 1080;
    regs.bayer     = 0;
    regs.threshold = 64;
    regs.cb_from_b = 32;
    regs.cb_from_r = -7;
    regs.cr_from_b = -3;
    regs.cr_from_r = 32;
    for (int set = 0; set < LUMA_SETS; set++)
      for (int tap = 0; tap < TAPS; tap++)
        regs.luma[set][tap] = reset_luma(set, tap);
    return regs;
  endfunction

  // ===========================================================================
  // Register writes
  // ===========================================================================
  function automatic int signed_byte(int value);
    int byte_value;
    byte_value = value & 'hFF;
    return (byte_value >= 128) ? byte_value - 256 : byte_value;
  endfunction

  function automatic bit luma_address(int address, output int set, output int tap);
    set = (address >> 4) - 1;
    tap = address & 'hF;
    return (set >= 0) && (set < LUMA_SETS) && (tap < TAPS);
  endfunction

  // Out-of-range values and unlisted addresses are ignored
  function automatic bit write_accepted(int address, int value);
    int set;
    int tap;
    case (address)
      ADDRESS_WIDTH:
        return (value % 2 == 0) && (value >= MIN_WIDTH) && (value <= MAX_WIDTH);
      ADDRESS_HEIGHT:
        return (value % 2 == 0) && (value >= MIN_HEIGHT) && (value <= MAX_HEIGHT);
      ADDRESS_BAYER, ADDRESS_THRESHOLD,
      ADDRESS_CB_FROM_B, ADDRESS_CB_FROM_R, ADDRESS_CR_FROM_B, ADDRESS_CR_FROM_R:
        return 1'b1;
      default:
        return luma_address(address, set, tap);
    endcase
  endfunction

  function automatic registers_t apply_write(registers_t regs, int address, int value);
    int set;
    int tap;
    if (!write_accepted(address, value))
      return regs;
    case (address)
      ADDRESS_WIDTH:     regs.width     = value;
      ADDRESS_HEIGHT:    regs.height    = value;
      ADDRESS_BAYER:     regs.bayer     = value & 'h3;
      ADDRESS_THRESHOLD: regs.threshold = value & 'hFFF;
      ADDRESS_CB_FROM_B: regs.cb_from_b = signed_byte(value);
      ADDRESS_CB_FROM_R: regs.cb_from_r = signed_byte(value);
      ADDRESS_CR_FROM_B: regs.cr_from_b = signed_byte(value);
      ADDRESS_CR_FROM_R: regs.cr_from_r = signed_byte(value);
      default:
        if (luma_address(address, set, tap))
          regs.luma[set][tap] = signed_byte(value);
    endcase
    return regs;
  endfunction

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================
  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clamp10(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  function automatic int reflect(int index, int size);
    if (index < 0)
      return -index;
    if (index >= size)
      return 2 * (size - 1) - index;
    return index;
  endfunction

  // ===========================================================================
  // Statistics
  // ===========================================================================
  class model_statistics;
    int frames;
    int short_frames;
    int silent_frames;
    int padded_lines;
    int padded_beats;
    int dropped_beats;
    int accepted_writes;
    int ignored_writes;
    int held_starts;
    int luma_clamps;
    int chroma_clamps;
    int set_count [LUMA_SETS];
    int bayer_frames [4];

    function new();
      frames          = 0;
      short_frames    = 0;
      silent_frames   = 0;
      padded_lines    = 0;
      padded_beats    = 0;
      dropped_beats   = 0;
      accepted_writes = 0;
      ignored_writes  = 0;
      held_starts     = 0;
      luma_clamps     = 0;
      chroma_clamps   = 0;
      for (int set = 0; set < LUMA_SETS; set++)
        set_count[set] = 0;
      for (int phase = 0; phase < 4; phase++)
        bayer_frames[phase] = 0;
    endfunction
  endclass

  // ===========================================================================
  // Frame record
  // ===========================================================================
  // One frame as the block took it: its active registers, its pixels after
  // padding, the edge of every input beat (-1 when padded), how far its
  // output has been checked and the testbench's timing marks.
  class frame_record;

    registers_t      regs;
    model_statistics stats;
    int              number;
    bit              closed;
    bit              ended_by_start;
    int              lines;
    int              rows;
    int              pixel [$];
    int              beat_edge [$];
    int              luma_line;
    int              luma_beat;
    int              chroma_line;
    int              chroma_beat;

    // Set by the testbench
    bit              sinks_ready;
    int              steady_start;
    int              flush_start;

    function new(registers_t frame_regs, int frame_number, model_statistics shared);
      regs           = frame_regs;
      stats          = shared;
      number         = frame_number;
      closed         = 1'b0;
      ended_by_start = 1'b0;
      lines          = 0;
      rows           = 0;
      luma_line      = 0;
      luma_beat      = 0;
      chroma_line    = 0;
      chroma_beat    = 0;
      sinks_ready    = 1'b0;
      steady_start   = -1;
      flush_start    = -1;
      pixel.delete();
      beat_edge.delete();
    endfunction

    function int beats_per_line();
      return regs.width / 2;
    endfunction

    function int luma_missing();
      if (!closed || rows < 3)
        return 0;
      return (rows - luma_line) * beats_per_line() - luma_beat;
    endfunction

    function int chroma_missing();
      if (!closed || rows < 3)
        return 0;
      return ((rows + 1) / 2 - chroma_line) * beats_per_line() - chroma_beat;
    endfunction

    function bit complete();
      return closed && luma_missing() == 0 && chroma_missing() == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Bit-exact function
    // -------------------------------------------------------------------------
    function int raw(int y, int x);
      int row;
      int column;
      row    = closed ? reflect(y, rows) : reflect(y, 1 << 30);
      column = reflect(x, regs.width);
      return pixel[row * regs.width + column];
    endfunction

    function int direction(int y, int x);
      int gh;
      int gv;
      gh = absolute(raw(y, x - 2) - raw(y, x + 2)) + absolute(raw(y, x - 1) - raw(y, x + 1));
      gv = absolute(raw(y - 2, x) - raw(y + 2, x)) + absolute(raw(y - 1, x) - raw(y + 1, x));
      if (gv > gh + regs.threshold)
        return 1;
      if (gh > gv + regs.threshold)
        return 2;
      return 0;
    endfunction

    function int luma(int y, int x);
      int set;
      int sum;
      int result;
      set = direction(y, x);
      stats.set_count[set]++;
      sum = 0;
      for (int tap = 0; tap < TAPS; tap++)
        sum += regs.luma[set][tap] * raw(y + tap_dy(tap), x + tap_dx(tap));
      result = (sum + 128) >>> 8;
      if (result != clamp10(result))
        stats.luma_clamps++;
      return clamp10(result);
    endfunction

    function void chroma(int y, int x, output int cb, output int cr);
      int quad [4];
      int red;
      int blue;
      int green_sum;
      int dr;
      int db;
      int cb_sum;
      int cr_sum;
      quad[0] = raw(y, x);
      quad[1] = raw(y, x + 1);
      quad[2] = raw(y + 1, x);
      quad[3] = raw(y + 1, x + 1);
      case (regs.bayer)
        0:       begin red = quad[0]; blue = quad[3]; green_sum = quad[1] + quad[2]; end
        1:       begin red = quad[1]; blue = quad[2]; green_sum = quad[0] + quad[3]; end
        2:       begin red = quad[2]; blue = quad[1]; green_sum = quad[0] + quad[3]; end
        default: begin red = quad[3]; blue = quad[0]; green_sum = quad[1] + quad[2]; end
      endcase
      dr = 2 * red - green_sum;
      db = 2 * blue - green_sum;
      cb_sum = ((regs.cb_from_b * db + regs.cb_from_r * dr + 256) >>> 9) + 512;
      cr_sum = ((regs.cr_from_b * db + regs.cr_from_r * dr + 256) >>> 9) + 512;
      if (cb_sum != clamp10(cb_sum) || cr_sum != clamp10(cr_sum))
        stats.chroma_clamps++;
      cb = clamp10(cb_sum);
      cr = clamp10(cr_sum);
    endfunction

    // -------------------------------------------------------------------------
    // Output beats
    // -------------------------------------------------------------------------
    // Output line r needs input line r+2 up to beat j+1, as the window does
    function int availability(int row, int beat);
      int needed;
      if (closed)
        return (rows >= 3 && row < rows) ? BEAT_OK : BEAT_UNEXPECTED;
      needed = (row + 2) * beats_per_line() + ((beat + 2 < beats_per_line()) ? beat + 2 : beats_per_line());
      return (beat_edge.size() >= needed) ? BEAT_OK : BEAT_EARLY;
    endfunction

    // Reference edge of luma beat (row, beat), or -1 where no bound applies:
    // flush lines and beats whose input beats were padded
    function int reference_edge(int row, int beat);
      int first;
      int edge_now;
      int edge_next;
      if (closed && row + 2 >= rows)
        return -1;
      first = (row + 2) * beats_per_line() + beat;
      if (2 * beat + 2 < regs.width) begin
        if (first + 1 >= beat_edge.size())
          return -1;
        edge_now  = beat_edge[first];
        edge_next = beat_edge[first + 1];
        if (edge_now < 0 || edge_next < 0)
          return -1;
        return (edge_now > edge_next - 1) ? edge_now : edge_next - 1;
      end
      if (first >= beat_edge.size())
        return -1;
      return beat_edge[first];
    endfunction

    function int take_luma(output bit [19:0] data, output bit user, output bit last,
                           output int row, output int beat, output int reference);
      int status;
      row       = luma_line;
      beat      = luma_beat;
      data      = '0;
      user      = 1'b0;
      last      = 1'b0;
      reference = -1;
      status    = availability(row, beat);
      if (status != BEAT_OK)
        return status;
      data[9:0]   = 10'(luma(row, 2 * beat));
      data[19:10] = 10'(luma(row, 2 * beat + 1));
      user        = (row == 0) && (beat == 0);
      last        = (beat == beats_per_line() - 1);
      reference   = reference_edge(row, beat);
      luma_beat++;
      if (luma_beat == beats_per_line()) begin
        luma_beat = 0;
        luma_line++;
      end
      return BEAT_OK;
    endfunction

    function int take_chroma(output bit [19:0] data, output bit user, output bit last,
                             output int row, output int beat);
      int status;
      int cb;
      int cr;
      row    = 2 * chroma_line;
      beat   = chroma_beat;
      data   = '0;
      user   = 1'b0;
      last   = 1'b0;
      status = availability(row, beat);
      if (status != BEAT_OK)
        return status;
      chroma(row, 2 * beat, cb, cr);
      data[9:0]   = 10'(cb);
      data[19:10] = 10'(cr);
      user        = (row == 0) && (beat == 0);
      last        = (beat == beats_per_line() - 1);
      chroma_beat++;
      if (chroma_beat == beats_per_line()) begin
        chroma_beat = 0;
        chroma_line++;
      end
      return BEAT_OK;
    endfunction

  endclass

  // ===========================================================================
  // Stream model
  // ===========================================================================
  // The model takes the input beats in the order the block accepts them, and
  // hands out the expected output beats in order. A start of frame taken while
  // the frame it ends still owes output opens the new record at once, and the
  // older record is served first. The block holds that beat until the drain.
  class ossipee_model;

    registers_t      shadow;
    frame_record     frame;
    frame_record     older [$];
    model_statistics stats;

    // Input side
    bit frame_open;
    bit dropping;
    int line_beat;

    function new();
      stats = new();
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset and register access
    // -------------------------------------------------------------------------
    function void reset();
      shadow     = reset_registers();
      frame      = null;
      frame_open = 1'b0;
      dropping   = 1'b0;
      line_beat  = 0;
      older.delete();
    endfunction

    function void write(int address, int value);
      if (write_accepted(address, value))
        stats.accepted_writes++;
      else
        stats.ignored_writes++;
      shadow = apply_write(shadow, address, value);
    endfunction

    // -------------------------------------------------------------------------
    // State seen by the testbench
    // -------------------------------------------------------------------------
    function bit record_valid();
      return frame != null;
    endfunction

    function bit record_closed();
      return frame != null && frame.closed;
    endfunction

    function int lines();
      return (frame == null) ? 0 : frame.lines;
    endfunction

    function int frame_number();
      return (frame == null) ? 0 : frame.number;
    endfunction

    function int output_line();
      return (frame == null) ? 0 : frame.luma_line;
    endfunction

    function int luma_missing();
      int missing;
      missing = (frame == null) ? 0 : frame.luma_missing();
      foreach (older[index])
        missing += older[index].luma_missing();
      return missing;
    endfunction

    function int chroma_missing();
      int missing;
      missing = (frame == null) ? 0 : frame.chroma_missing();
      foreach (older[index])
        missing += older[index].chroma_missing();
      return missing;
    endfunction

    function bit record_complete();
      return older.size() == 0 && (frame == null || frame.complete());
    endfunction

    // A closed frame of three lines or more still owes output beats
    function bit drain_owed();
      return luma_missing() + chroma_missing() > 0;
    endfunction

    // The frame was ended by a start of frame that is still at the port
    function bit start_pending();
      return frame != null && frame.closed && frame.ended_by_start;
    endfunction

    function int owing_frame();
      foreach (older[index])
        if (older[index].luma_missing() + older[index].chroma_missing() > 0)
          return older[index].number;
      return frame_number();
    endfunction

    function frame_record luma_source();
      foreach (older[index])
        if (older[index].luma_missing() > 0)
          return older[index];
      return frame;
    endfunction

    function frame_record chroma_source();
      foreach (older[index])
        if (older[index].chroma_missing() > 0)
          return older[index];
      return frame;
    endfunction

    // -------------------------------------------------------------------------
    // Frame rules
    // -------------------------------------------------------------------------
    function void store_beat(int even_pixel, int odd_pixel, int edge_number);
      frame.pixel.push_back(even_pixel);
      frame.pixel.push_back(odd_pixel);
      frame.beat_edge.push_back(edge_number);
      line_beat++;
    endfunction

    // Missing beats repeat the last beat taken
    function void pad_line();
      int even_pixel;
      int odd_pixel;
      if (line_beat == 0 || line_beat >= frame.beats_per_line())
        return;
      even_pixel = frame.pixel[frame.pixel.size() - 2];
      odd_pixel  = frame.pixel[frame.pixel.size() - 1];
      stats.padded_lines++;
      while (line_beat < frame.beats_per_line()) begin
        stats.padded_beats++;
        store_beat(even_pixel, odd_pixel, -1);
      end
    endfunction

    function void close_frame();
      frame.rows   = frame.lines;
      frame.closed = 1'b1;
      frame_open   = 1'b0;
      if (frame.rows < frame.regs.height)
        stats.short_frames++;
      if (frame.rows < 3)
        stats.silent_frames++;
    endfunction

    function void end_line();
      frame.lines++;
      line_beat = 0;
      if (frame.lines == frame.regs.height)
        close_frame();
    endfunction

    // A start of frame inside a line ends that line and the frame. The line
    // is padded from line 2 on, and dropped in a frame that gives no output.
    function void sof_offered();
      if (!frame_open)
        return;
      if (line_beat > 0 && frame.lines >= 2) begin
        pad_line();
        frame.lines++;
      end else if (line_beat > 0) begin
        stats.dropped_beats += line_beat;
        repeat (line_beat) begin
          void'(frame.pixel.pop_back());
          void'(frame.pixel.pop_back());
          void'(frame.beat_edge.pop_back());
        end
      end
      line_beat            = 0;
      frame.ended_by_start = 1'b1;
      close_frame();
    endfunction

    function void open_frame();
      if (frame != null && !frame.complete()) begin
        stats.held_starts++;
        older.push_back(frame);
      end
      stats.frames++;
      stats.bayer_frames[shadow.bayer]++;
      frame      = new(shadow, stats.frames, stats);
      frame_open = 1'b1;
      dropping   = 1'b0;
      line_beat  = 0;
    endfunction

    function void accept(bit [23:0] data, bit [1:0] user, bit last, int edge_number);
      if (user[1]) begin
        write(int'(data[23:16]), int'(data[15:0]));
        return;
      end

      if (user[0]) begin
        sof_offered();
        open_frame();
      end

      if (!frame_open) begin
        stats.dropped_beats++;
        return;
      end

      if (dropping) begin
        stats.dropped_beats++;
        if (last)
          dropping = 1'b0;
        return;
      end

      store_beat(int'(data[11:0]), int'(data[23:12]), edge_number);
      if (line_beat == frame.beats_per_line()) begin
        dropping = !last;
        end_line();
      end else if (last) begin
        pad_line();
        end_line();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Output beats
    // -------------------------------------------------------------------------
    function void retire();
      while (older.size() > 0 && older[0].complete())
        void'(older.pop_front());
    endfunction

    function int take_luma(output bit [19:0] data, output bit user, output bit last, output int number,
                           output int row, output int beat, output int reference);
      frame_record source;
      int          status;
      source = luma_source();
      if (source == null) begin
        {data, user, last, number, row, beat, reference} = '0;
        return BEAT_UNEXPECTED;
      end
      number = source.number;
      status = source.take_luma(data, user, last, row, beat, reference);
      retire();
      return status;
    endfunction

    function int take_chroma(output bit [19:0] data, output bit user, output bit last, output int number,
                             output int row, output int beat);
      frame_record source;
      int          status;
      source = chroma_source();
      if (source == null) begin
        {data, user, last, number, row, beat} = '0;
        return BEAT_UNEXPECTED;
      end
      number = source.number;
      status = source.take_chroma(data, user, last, row, beat);
      retire();
      return status;
    endfunction

  endclass

  // ===========================================================================
  // Self-check against hand-computed values
  // ===========================================================================
  // Frames are fed as accepted beats of a w x h frame whose pixel at (y, x)
  // is given by the pattern below.
  function automatic int self_test_pixel(int pattern, int y, int x);
    case (pattern)
      0: return 1000;
      1: return 4095;
      2: return 100 * x;
      3: return ((y % 2 == 0) && (x % 2 == 0)) ? 2000 :
                ((y % 2 == 1) && (x % 2 == 1)) ? 500 : 1000;
      4: return 16 * x;
      default: return 0;
    endcase
  endfunction

  function automatic void self_test_frame(ossipee_model model, int pattern, int width, int height);
    int edge_number;
    edge_number = 0;
    model.write(ADDRESS_WIDTH, width);
    model.write(ADDRESS_HEIGHT, height);
    for (int y = 0; y < height; y++)
      for (int j = 0; j < width / 2; j++) begin
        model.accept({12'(self_test_pixel(pattern, y, 2 * j + 1)), 12'(self_test_pixel(pattern, y, 2 * j))},
                     {1'b0, (y == 0 && j == 0)}, j == width / 2 - 1, edge_number);
        edge_number++;
      end
  endfunction

  int self_test_cases;

  function automatic int self_test_check(string name, int seen, int expected);
    self_test_cases++;
    if (seen == expected)
      return 0;
    $display("MODEL SELF-CHECK FAIL %s: %0d, expected %0d", name, seen, expected);
    return 1;
  endfunction

  function automatic int model_self_test(output int cases);
    ossipee_model model;
    registers_t   regs;
    int           failures;
    int           cb;
    int           cr;
    bit [19:0]    data;
    bit           user;
    bit           last;
    int           number;
    int           row;
    int           beat;
    int           reference;
    failures        = 0;
    self_test_cases = 0;

    // Flat field and saturation
    model = new();
    self_test_frame(model, 0, 16, 4);
    failures += self_test_check("flat luma", model.frame.luma(1, 5), 250);
    model.frame.chroma(0, 0, cb, cr);
    failures += self_test_check("flat cb", cb, 512);
    failures += self_test_check("flat cr", cr, 512);
    model = new();
    self_test_frame(model, 1, 16, 4);
    failures += self_test_check("white luma", model.frame.luma(2, 7), 1023);

    // Horizontal ramp: set 2 inside, set 0 at both reflected edges
    model = new();
    self_test_frame(model, 2, 16, 4);
    failures += self_test_check("ramp set", model.frame.direction(1, 4), 2);
    failures += self_test_check("ramp luma", model.frame.luma(1, 4), 100);
    failures += self_test_check("ramp left set", model.frame.direction(0, 0), 0);
    failures += self_test_check("ramp left luma", model.frame.luma(0, 0), 13);
    failures += self_test_check("ramp right luma", model.frame.luma(3, 15), 363);

    // RGGB mosaic with R 2000, G 1000, B 500, reset matrix
    model = new();
    self_test_frame(model, 3, 16, 4);
    failures += self_test_check("mosaic luma R", model.frame.luma(0, 0), 375);
    failures += self_test_check("mosaic luma G", model.frame.luma(0, 1), 281);
    model.frame.chroma(2, 6, cb, cr);
    failures += self_test_check("mosaic cb", cb, 422);
    failures += self_test_check("mosaic cr", cr, 643);

    // Same mosaic read as BGGR: R and B swap
    model = new();
    model.write(ADDRESS_BAYER, 3);
    self_test_frame(model, 3, 16, 4);
    model.frame.chroma(0, 0, cb, cr);
    failures += self_test_check("bggr cb", cb, 651);
    failures += self_test_check("bggr cr", cr, 438);

    // Threshold is a strict bound: gh 96 and gv 0 on the ramp at x 4
    model = new();
    model.write(ADDRESS_THRESHOLD, 96 + 'hF000);
    self_test_frame(model, 4, 16, 4);
    failures += self_test_check("threshold 96", model.frame.direction(1, 4), 0);
    model.frame.regs.threshold = 95;
    failures += self_test_check("threshold 95", model.frame.direction(1, 4), 2);

    // Rounding half up, negative floor and clamp at zero
    model = new();
    for (int set = 0; set < LUMA_SETS; set++)
      for (int tap = 0; tap < TAPS; tap++)
        model.write(ADDRESS_LUMA0 + 16 * set + tap, (tap == 0) ? 1 : 0);
    model.write(ADDRESS_CB_FROM_B, 1);
    model.write(ADDRESS_CB_FROM_R, 0);
    model.write(ADDRESS_CR_FROM_B, -1);
    model.write(ADDRESS_CR_FROM_R, 0);
    self_test_frame(model, 0, 16, 4);
    model.frame.pixel[1 * 16 + 4] = 128;
    model.frame.pixel[1 * 16 + 6] = 127;
    failures += self_test_check("round 128", model.frame.luma(1, 4), 1);
    failures += self_test_check("round 127", model.frame.luma(1, 6), 0);
    for (int set = 0; set < LUMA_SETS; set++)
      model.frame.regs.luma[set][0] = -1;
    model.frame.pixel[1 * 16 + 4] = 129;
    failures += self_test_check("negative clamp", model.frame.luma(1, 4), 0);
    model.frame.pixel[3 * 16 + 1] = 872;
    model.frame.chroma(2, 0, cb, cr);
    failures += self_test_check("cb minus half", cb, 512);
    failures += self_test_check("cr plus half", cr, 513);
    model.frame.pixel[3 * 16 + 1] = 871;
    model.frame.chroma(2, 0, cb, cr);
    failures += self_test_check("cb floor", cb, 511);
    model.frame.pixel[3 * 16 + 1] = 873;
    model.frame.chroma(2, 0, cb, cr);
    failures += self_test_check("cr below half", cr, 512);

    // Register rules
    regs = reset_registers();
    regs = apply_write(regs, ADDRESS_WIDTH, 2048);
    regs = apply_write(regs, ADDRESS_WIDTH, 2050);
    regs = apply_write(regs, ADDRESS_WIDTH, 17);
    regs = apply_write(regs, ADDRESS_WIDTH, 14);
    failures += self_test_check("width range", regs.width, 2048);
    regs = apply_write(regs, ADDRESS_HEIGHT, 4094);
    regs = apply_write(regs, ADDRESS_HEIGHT, 4096);
    regs = apply_write(regs, ADDRESS_HEIGHT, 2);
    regs = apply_write(regs, ADDRESS_HEIGHT, 5);
    failures += self_test_check("height range", regs.height, 4094);
    regs = apply_write(regs, ADDRESS_BAYER, 'hFFFE);
    failures += self_test_check("bayer bits", regs.bayer, 2);
    regs = apply_write(regs, ADDRESS_CR_FROM_R, 'h1280);
    failures += self_test_check("coefficient sign", regs.cr_from_r, -128);
    regs = apply_write(regs, ADDRESS_LUMA2 + 8, 'h7F);
    regs = apply_write(regs, ADDRESS_LUMA2 + 8, 'h05);
    failures += self_test_check("later write wins", regs.luma[2][8], 5);
    regs = apply_write(regs, ADDRESS_LUMA1 + TAPS, 'h55);
    regs = apply_write(regs, 'h08, 'h55);
    regs = apply_write(regs, 'hFF, 'h55);
    failures += self_test_check("unknown address luma", regs.luma[1][TAPS - 1], 0);
    failures += self_test_check("unknown address matrix", regs.cr_from_r, -128);
    failures += self_test_check("unknown address width", regs.width, 2048);

    // Early TLAST, late TLAST, start of frame inside a line
    model = new();
    model.write(ADDRESS_WIDTH, 16);
    model.write(ADDRESS_HEIGHT, 4);
    model.accept(24'h00A00B, 2'b01, 1'b0, 0);
    model.accept(24'h00C00D, 2'b00, 1'b1, 1);
    failures += self_test_check("pad copies last beat", model.frame.pixel[15], 'hC);
    failures += self_test_check("pad edge", model.frame.beat_edge[7], -1);
    for (int j = 0; j < 11; j++)
      model.accept(24'(j), 2'b00, j == 10, 2 + j);
    failures += self_test_check("late line ends at width", model.lines(), 2);
    failures += self_test_check("late beats dropped", model.stats.dropped_beats, 3);
    model.accept(24'h001001, 2'b00, 1'b0, 20);
    model.sof_offered();
    failures += self_test_check("start of frame ends line", model.frame.rows, 3);
    failures += self_test_check("short frame padded", model.frame.pixel[2 * 16 + 15], 1);
    failures += self_test_check("ended by start", int'(model.start_pending()), 1);

    // Output order and flags of a three-line frame
    failures += self_test_check("three lines luma", model.luma_missing(), 24);
    failures += self_test_check("three lines chroma", model.chroma_missing(), 16);
    for (int j = 0; j < 8; j++)
      void'(model.take_luma(data, user, last, number, row, beat, reference));
    failures += self_test_check("second line", row, 0);
    failures += self_test_check("line last", int'(last), 1);
    void'(model.take_luma(data, user, last, number, row, beat, reference));
    failures += self_test_check("row after line", row, 1);
    failures += self_test_check("not first", int'(user), 0);

    // A start of frame taken during the drain is held, and the old frame is served first
    failures += self_test_check("drain owed", int'(model.drain_owed()), 1);
    model.accept(24'h000000, 2'b01, 1'b1, 30);
    failures += self_test_check("held start", model.stats.held_starts, 1);
    failures += self_test_check("start taken", int'(model.start_pending()), 0);
    void'(model.take_luma(data, user, last, number, row, beat, reference));
    failures += self_test_check("old frame first", number, 1);
    failures += self_test_check("old frame row", row, 1);
    failures += self_test_check("old frame owed", model.luma_missing(), 14);


    // A start of frame in line 1 drops the partial line without padding
    model = new();
    model.write(ADDRESS_WIDTH, 16);
    model.write(ADDRESS_HEIGHT, 8);
    for (int j = 0; j < 11; j++)
      model.accept(24'(j), {1'b0, j == 0}, j == 7, j);
    model.sof_offered();
    failures += self_test_check("partial line dropped", model.frame.rows, 1);
    failures += self_test_check("partial line not padded", model.stats.padded_lines, 0);
    failures += self_test_check("partial beats dropped", model.stats.dropped_beats, 3);
    failures += self_test_check("nothing owed", int'(model.drain_owed()), 0);

    cases = self_test_cases;
    return failures;
  endfunction

endpackage
