// =============================================================================
// ossipee_input.sv    Input port, beat decode and line framing
// =============================================================================

module ossipee_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        stall_next,
  input  logic        pipeline_busy,

  input  logic [23:0] s_raw_tdata,
  input  logic [1:0]  s_raw_tuser,
  input  logic        s_raw_tlast,
  input  logic        s_raw_tvalid,
  output logic        s_raw_tready,

  input  logic [9:0]  last_beat,
  input  logic [9:0]  near_beat,
  input  logic [11:0] final_line,
  output logic        config_write,
  output logic        frame_start,

  output logic        beat_valid,
  output logic [23:0] beat_pixels,
  output logic [9:0]  beat_index,
  output logic        beat_last,
  output logic        beat_near_end,
  output logic        beat_flush,
  output logic        beat_second,
  output logic [11:0] beat_line,
  output logic        beat_output,
  output logic        beat_even_row,
  output logic        beat_first_line
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    OPEN         = 3'd1,
    PAD          = 3'd2,
    FLUSH_FIRST  = 3'd3,
    FLUSH_SECOND = 3'd4,
    DRAIN        = 3'd5
  } phase_t;

  typedef struct packed {
    phase_t      phase;
    logic        dropping;
    logic        start_held;
    logic [9:0]  beat_count;
    logic [11:0] line_count;
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        ready_next;
  logic        held_last;
  logic [23:0] held_pixels;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  logic accept;
  logic accept_pixel;
  logic accept_start;

  assign s_raw_tready = ready & ~rst;

  assign accept       = s_raw_tvalid & s_raw_tready;
  assign accept_pixel = accept & ~s_raw_tuser[1] & ~s_raw_tuser[0];
  assign accept_start = accept & ~s_raw_tuser[1] & s_raw_tuser[0];
  assign config_write = accept & s_raw_tuser[1];

  // ---------------------------------------------------------------------------
  // Line position
  // ---------------------------------------------------------------------------
  logic        count_last;
  logic        count_near;
  logic        line_final;
  logic        flush_phase;
  logic        pipeline_empty;

  assign count_last     = (state.beat_count == last_beat);
  assign count_near     = (state.beat_count >= near_beat);
  assign line_final     = (state.line_count == final_line);
  assign flush_phase    = (state.phase == FLUSH_FIRST) | (state.phase == FLUSH_SECOND);
  assign pipeline_empty = ~pipeline_busy & ~beat_valid;

  // ---------------------------------------------------------------------------
  // Framing state
  // ---------------------------------------------------------------------------
  // The next state is worked out from the registers alone for each kind of
  // beat that the port may bring, and the port only picks one at the end,
  // because its inputs arrive 3.9 ns into the cycle. Both counters are zero
  // in IDLE and DRAIN, so a start of frame is loaded like any other beat.
  // A frame that cannot reach three lines gives no output, so a start of
  // frame ends it at once, without padding, flush or drain.
  function automatic state_t advance(
    input state_t current,
    input logic   pixel,
    input logic   start,
    input logic   last,
    input logic   moving,
    input logic   empty,
    input logic   held_with_last,
    input logic   at_last_beat,
    input logic   at_final_line
  );
    state_t next;
    logic   flushing;
    logic   short_frame;
    logic   take;
    logic   generate_now;
    logic   from_hold;
    next         = current;
    flushing     = (current.phase == FLUSH_FIRST) | (current.phase == FLUSH_SECOND);
    short_frame  = (current.phase == OPEN) & ((current.line_count < 12'd2) | ((current.line_count == 12'd2) & (current.beat_count == 10'd0)));
    take         = pixel & (current.phase == OPEN) & ~current.dropping;
    generate_now = ~pixel & ~start & moving & ((current.phase == PAD) | flushing);
    from_hold    = ~pixel & ~start & moving & (current.phase == DRAIN) & current.start_held & empty;

    if ((start && (current.phase == IDLE || short_frame)) || from_hold) begin
      next.phase      = (start ? last : held_with_last) ? PAD : OPEN;
      next.dropping   = 1'b0;
      next.start_held = 1'b0;
      next.beat_count = 10'd1;
      next.line_count = 12'd0;
    end else if (start && current.phase == OPEN) begin
      next.dropping   = 1'b0;
      next.start_held = 1'b1;
      next.phase      = (current.beat_count != 10'd0) ? PAD : FLUSH_FIRST;
    end else if (take || generate_now) begin
      if (!at_last_beat) begin
        next.beat_count = current.beat_count + 10'd1;
        if (take && last) begin
          next.phase = PAD;
        end
      end else begin
        next.beat_count = 10'd0;
        case (current.phase)
          FLUSH_FIRST: begin
            next.phase = FLUSH_SECOND;
          end
          FLUSH_SECOND: begin
            next.phase      = DRAIN;
            next.line_count = 12'd0;
          end
          default: begin
            next.line_count = current.line_count + 12'd1;
            if (at_final_line || current.start_held) begin
              next.phase = FLUSH_FIRST;
            end else begin
              next.phase    = OPEN;
              next.dropping = take & ~last;
            end
          end
        endcase
      end
    end else if (pixel && current.phase == OPEN && current.dropping && last) begin
      next.dropping = 1'b0;
    end else if (current.phase == DRAIN && !current.start_held && empty) begin
      next.phase = IDLE;
    end
    return next;
  endfunction

  state_t quiet_next;
  state_t pixel_next;
  state_t pixel_last_next;
  state_t start_next;
  state_t start_last_next;

  assign quiet_next      = advance(state, 1'b0, 1'b0, 1'b0, ~stall, pipeline_empty, held_last, count_last, line_final);
  assign pixel_next      = advance(state, 1'b1, 1'b0, 1'b0, ~stall, pipeline_empty, held_last, count_last, line_final);
  assign pixel_last_next = advance(state, 1'b1, 1'b0, 1'b1, ~stall, pipeline_empty, held_last, count_last, line_final);
  assign start_next      = advance(state, 1'b0, 1'b1, 1'b0, ~stall, pipeline_empty, held_last, count_last, line_final);
  assign start_last_next = advance(state, 1'b0, 1'b1, 1'b1, ~stall, pipeline_empty, held_last, count_last, line_final);

  always_comb begin
    if (accept_pixel) begin
      state_next = s_raw_tlast ? pixel_last_next : pixel_next;
    end else if (accept_start) begin
      state_next = s_raw_tlast ? start_last_next : start_next;
    end else begin
      state_next = quiet_next;
    end
  end

  // The stall copy is taken from the same next value as the stall register,
  // so a beat accepted at an edge always finds the pipeline moving
  assign ready_next = ~stall_next & ((state_next.phase == IDLE) | (state_next.phase == OPEN)) & ~state_next.start_held;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  logic take_pixel;
  logic short_frame;
  logic start_early;
  logic start_direct;
  logic start_from_hold;
  logic hold_start;
  logic generate_beat;
  logic beat_load;
  logic pixel_load;

  assign take_pixel      = accept_pixel & (state.phase == OPEN) & ~state.dropping;
  assign short_frame     = (state.phase == OPEN) & ((state.line_count < 12'd2) | ((state.line_count == 12'd2) & (state.beat_count == 10'd0)));
  assign start_early     = accept_start & short_frame;
  assign start_direct    = accept_start & ((state.phase == IDLE) | short_frame);
  assign hold_start      = accept_start & (state.phase == OPEN) & ~short_frame;
  assign generate_beat   = ~stall & ((state.phase == PAD) | flush_phase);
  assign start_from_hold = ~stall & (state.phase == DRAIN) & state.start_held & pipeline_empty;

  assign frame_start = start_direct | start_from_hold;
  assign beat_load   = take_pixel | frame_start | generate_beat;
  assign pixel_load  = take_pixel | frame_start;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic control_clk;
  logic ready_clk;
  logic pixel_clk;
  logic held_clk;
  logic control_active;

  assign control_active = accept | beat_valid | ((state.phase != IDLE) & (state.phase != OPEN));

  ossipee_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ossipee_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      ((ready ^ ready_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  ossipee_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load | rst),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  ossipee_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_start | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge ready_clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= '{phase: IDLE, dropping: 1'b0, start_held: 1'b0, beat_count: 10'd0, line_count: 12'd0};
    end else begin
      state <= state_next;
    end
  end

  // Held start of frame
  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_last <= 1'b0;
    end else begin
      held_last <= s_raw_tlast;
    end
  end

  always_ff @(posedge held_clk) begin
    held_pixels <= s_raw_tdata;
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  // The fields follow the state and matter only while the valid bit is set.
  // A start of frame that ends a short frame finds the counters of the old
  // one, so its fields are forced to line 0, beat 0.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      beat_valid      <= 1'b0;
      beat_index      <= 10'd0;
      beat_last       <= 1'b0;
      beat_near_end   <= 1'b0;
      beat_flush      <= 1'b0;
      beat_second     <= 1'b0;
      beat_line       <= 12'd0;
      beat_output     <= 1'b0;
      beat_even_row   <= 1'b0;
      beat_first_line <= 1'b0;
    end else if (!stall) begin
      beat_valid      <= beat_load;
      beat_index      <= start_early ? 10'd0 : state.beat_count;
      beat_last       <= ~start_early & count_last;
      beat_near_end   <= ~start_early & count_near;
      beat_flush      <= flush_phase;
      beat_second     <= (state.phase == FLUSH_SECOND);
      beat_line       <= start_early ? 12'd0 : state.line_count;
      beat_output     <= ~start_early & (flush_phase | (state.line_count >= 12'd2));
      beat_even_row   <= start_early | ((state.phase == FLUSH_SECOND) ? state.line_count[0] : ~state.line_count[0]);
      beat_first_line <= ~start_early & ~flush_phase & (state.line_count == 12'd2);
    end
  end

  // Pad and flush beats keep the pixels of the last beat received
  always_ff @(posedge pixel_clk) begin
    beat_pixels <= start_from_hold ? held_pixels : s_raw_tdata;
  end

endmodule
