--- a/design.json
+++ b/design.json
@@ -33,9 +33,9 @@
       "+test=config",
       "+test=line_rules",
       "+test=frames",
-      "+test=reset +seed=3",
-      "+test=reset +seed=4",
-      "+test=random +seed=5"
+      "+test=reset +seed=3 +seeds=2",
+      "+test=random +seed=5",
+      "+test=chroma_order +seed=6"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ossipee_model.sv
+++ b/tb/ossipee_model.sv
@@ -19,6 +19,7 @@
   localparam int ADDRESS_CB_FROM_R = 'h05;
   localparam int ADDRESS_CR_FROM_B = 'h06;
   localparam int ADDRESS_CR_FROM_R = 'h07;
+  localparam int ADDRESS_ORDER     = 'h08;
   localparam int ADDRESS_LUMA0     = 'h10;
   localparam int ADDRESS_LUMA1     = 'h20;
   localparam int ADDRESS_LUMA2     = 'h30;
@@ -42,6 +43,7 @@
     int cb_from_r;
     int cr_from_b;
     int cr_from_r;
+    int chroma_order;
     int luma [LUMA_SETS][TAPS];
   } registers_t;
 
@@ -100,6 +102,7 @@
     regs.cb_from_r = -7;
     regs.cr_from_b = -3;
     regs.cr_from_r = 32;
+    regs.chroma_order = 0;
     for (int set = 0; set < LUMA_SETS; set++)
       for (int tap = 0; tap < TAPS; tap++)
         regs.luma[set][tap] = reset_luma(set, tap);
@@ -131,7 +134,8 @@
       ADDRESS_HEIGHT:
         return (value % 2 == 0) && (value >= MIN_HEIGHT) && (value <= MAX_HEIGHT);
       ADDRESS_BAYER, ADDRESS_THRESHOLD,
-      ADDRESS_CB_FROM_B, ADDRESS_CB_FROM_R, ADDRESS_CR_FROM_B, ADDRESS_CR_FROM_R:
+      ADDRESS_CB_FROM_B, ADDRESS_CB_FROM_R, ADDRESS_CR_FROM_B, ADDRESS_CR_FROM_R,
+      ADDRESS_ORDER:
         return 1'b1;
       default:
         return luma_address(address, set, tap);
@@ -152,6 +156,7 @@
       ADDRESS_CB_FROM_R: regs.cb_from_r = signed_byte(value);
       ADDRESS_CR_FROM_B: regs.cr_from_b = signed_byte(value);
       ADDRESS_CR_FROM_R: regs.cr_from_r = signed_byte(value);
+      ADDRESS_ORDER:     regs.chroma_order = value & 'h1;
       default:
         if (luma_address(address, set, tap))
           regs.luma[set][tap] = signed_byte(value);
@@ -193,6 +198,7 @@
     int held_starts;
     int luma_clamps;
     int chroma_clamps;
+    int order_beats [2];
     int set_count [LUMA_SETS];
     int bayer_frames [4];
 
@@ -208,6 +214,7 @@
       held_starts     = 0;
       luma_clamps     = 0;
       chroma_clamps   = 0;
+      order_beats     = '{0, 0};
       for (int set = 0; set < LUMA_SETS; set++)
         set_count[set] = 0;
       for (int phase = 0; phase < 4; phase++)
@@ -422,8 +429,15 @@
       if (status != BEAT_OK)
         return status;
       chroma(row, 2 * beat, cb, cr);
-      data[9:0]   = 10'(cb);
-      data[19:10] = 10'(cr);
+      if (regs.chroma_order == 0) begin
+        data[9:0]   = 10'(cb);
+        data[19:10] = 10'(cr);
+      end else begin
+        data[9:0]   = 10'(cr);
+        data[19:10] = 10'(cb);
+      end
+      if (cb != cr)
+        stats.order_beats[regs.chroma_order]++;
       user        = (row == 0) && (beat == 0);
       last        = (beat == beats_per_line() - 1);
       chroma_beat++;
@@ -796,6 +810,14 @@
     failures += self_test_check("bggr cb", cb, 651);
     failures += self_test_check("bggr cr", cr, 438);
 
+    // Chroma order 1 puts Cr in the low half of the word
+    model = new();
+    model.write(ADDRESS_ORDER, 1);
+    self_test_frame(model, 3, 16, 4);
+    void'(model.take_chroma(data, user, last, number, row, beat));
+    failures += self_test_check("order 1 low half", int'(data[9:0]), 643);
+    failures += self_test_check("order 1 high half", int'(data[19:10]), 422);
+
     // Threshold is a strict bound: gh 96 and gv 0 on the ramp at x 4
     model = new();
     model.write(ADDRESS_THRESHOLD, 96 + 'hF000);
@@ -853,11 +875,16 @@
     regs = apply_write(regs, ADDRESS_LUMA2 + 8, 'h05);
     failures += self_test_check("later write wins", regs.luma[2][8], 5);
     regs = apply_write(regs, ADDRESS_LUMA1 + TAPS, 'h55);
-    regs = apply_write(regs, 'h08, 'h55);
+    regs = apply_write(regs, 'h09, 'h55);
     regs = apply_write(regs, 'hFF, 'h55);
     failures += self_test_check("unknown address luma", regs.luma[1][TAPS - 1], 0);
     failures += self_test_check("unknown address matrix", regs.cr_from_r, -128);
     failures += self_test_check("unknown address width", regs.width, 2048);
+    failures += self_test_check("unknown address order", regs.chroma_order, 0);
+    regs = apply_write(regs, ADDRESS_ORDER, 'hFFFF);
+    failures += self_test_check("order set", regs.chroma_order, 1);
+    regs = apply_write(regs, ADDRESS_ORDER, 'hFFFE);
+    failures += self_test_check("order bits", regs.chroma_order, 0);
 
     // Early TLAST, late TLAST, start of frame inside a line
     model = new();
--- a/tb/ossipee_tb.sv
+++ b/tb/ossipee_tb.sv
@@ -106,6 +106,7 @@
 
   string test_name   = "workload";
   int    seed        = 1;
+  int    seeds       = 1;
   real   period_ns   = 8.7;
   int    cycle_limit = 100000;
   bit    workload    = 1'b0;
@@ -946,6 +947,16 @@
   // ===========================================================================
   // Sequencing helpers
   // ===========================================================================
+  // The reset run takes +seeds=N and repeats its test for N seeds from +seed
+  // on, each pass with the stimulus that a run of that seed alone gets
+  function automatic void seed_sources(int value);
+    stimulus_random = new(value * 3 + 1);
+    sink_random     = new(value * 7 + 2);
+    idle_random     = new(value * 11 + 3);
+    pattern_seed    = value;
+    frame_index     = 0;
+  endfunction
+
   // The sequence acts at falling edges, clear of the processes that sample
   // and drive at the rising edge, so that every simulator orders it alike.
   task automatic cycles(int count);
@@ -1346,7 +1357,7 @@
   endtask
 
   task automatic test_reset();
-    cycle_limit = 30000;
+    cycle_limit = edge_count + 30000;
     start(1);
 
     // Alone, with beats waiting across the reset and in the first cycle after it
@@ -1428,6 +1439,218 @@
   endtask
 
   // ===========================================================================
+  // Chroma order
+  // ===========================================================================
+  // Beats first to first + count - 1 of line y of the scene
+  task automatic send_beats(int y, int first, int count, bit last_at_end);
+    for (int j = first; j < first + count; j++)
+      push({12'(pattern_pixel(PATTERN_SCENE, frame_index, y, 2 * j + 1)),
+            12'(pattern_pixel(PATTERN_SCENE, frame_index, y, 2 * j))},
+           {1'b0, y == 0 && j == 0}, last_at_end && j == first + count - 1, 0);
+  endtask
+
+  // One packet of order writes, the last beat with TLAST
+  task automatic send_orders(int values [$], bit both_bits = 1'b0);
+    foreach (values[index])
+      write_register(ADDRESS_ORDER, values[index], index == values.size() - 1, 0, both_bits);
+  endtask
+
+  // Lines of a frame with a packet of order writes ahead of beat `beat` of
+  // line `line`. With fewer lines than the height, the next start of frame
+  // ends the frame.
+  task automatic send_frame_writing(int width, int lines, int line, int beat, int values [$]);
+    for (int y = 0; y < lines; y++) begin
+      if (y == line) begin
+        send_beats(y, 0, beat, 1'b0);
+        send_orders(values);
+        send_beats(y, beat, width / 2 - beat, 1'b1);
+      end else
+        send_beats(y, 0, width / 2, 1'b1);
+    end
+    frame_index++;
+  endtask
+
+  // The first `lines` lines of a frame, then `beats` beats of the next one
+  // without TLAST, so that the next start of frame ends it
+  task automatic send_frame_start(int width, int lines, int beats = 0);
+    for (int y = 0; y < lines; y++)
+      send_beats(y, 0, width / 2, 1'b1);
+    send_beats(lines, 0, beats, 1'b0);
+    frame_index++;
+  endtask
+
+  // Frame numbers count every start of frame since the run began
+  task automatic wait_lines(int number, int lines);
+    while (model.frame_number() < number || (model.frame_number() == number && model.lines() < lines))
+      @(negedge core_clk);
+  endtask
+
+  task automatic wait_chroma(int number, int beats);
+    frame_record source;
+    forever begin
+      source = model.chroma_source();
+      if (source != null && (source.number > number ||
+                             (source.number == number &&
+                              source.chroma_line * source.beats_per_line() + source.chroma_beat >= beats)))
+        break;
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic stop_chroma(int length);
+    chroma_ready_percent = 0;
+    cycles(length);
+    chroma_ready_percent = 100;
+  endtask
+
+  task automatic test_chroma_order();
+    int neighbours [9] = '{'h00, 'h09, 'h0A, 'h0C, 'h0F, 'h18, 'h28, 'h48, 'h88};
+    int number;
+    cycle_limit = 30000;
+    start(4);
+
+    // Each order on full frames, order 0 from reset
+    plan = reset_registers();
+    send_size(16, 4);
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    send_orders('{1});
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    send_size(48, 6);
+    send_frame(PATTERN_SCENE, 48, 6, 1);
+    send_orders('{0});
+    send_frame(PATTERN_SCENE, 48, 6, 0);
+    settle();
+
+    // Front and rear cameras interleaved by frame, each with its own packet
+    for (int pair = 0; pair < 4; pair++) begin
+      write_register(ADDRESS_WIDTH, 32, 1'b0);
+      write_register(ADDRESS_HEIGHT, 4, 1'b0);
+      write_register(ADDRESS_BAYER, 0, 1'b0);
+      send_orders('{0});
+      send_frame(PATTERN_SCENE, 32, 4, stimulus_random.below(2));
+      write_register(ADDRESS_WIDTH, 24, 1'b0);
+      write_register(ADDRESS_HEIGHT, 6, 1'b0);
+      write_register(ADDRESS_BAYER, 3, 1'b0);
+      send_orders('{1});
+      send_frame(PATTERN_SCENE, 24, 6, stimulus_random.below(2));
+    end
+    settle();
+
+    // Writes inside a frame wait for the next start of frame: in line 1, in
+    // the last line ahead of the flush, and three writes in one packet. The
+    // last frames are ended by a start of frame that is held through the
+    // drain, which must not load the write made early in the frame.
+    plan = reset_registers();
+    send_registers(plan);
+    send_size(32, 6);
+    send_frame_writing(32, 6, 1, 5, '{1});
+    send_frame_writing(32, 6, 5, 9, '{0});
+    send_frame_writing(32, 6, 2, 0, '{0, 1, 0});
+    send_frame_writing(32, 6, 3, 15, '{1, 0, 1});
+    send_frame(PATTERN_SCENE, 32, 6, 0);
+    send_size(32, 8);
+    send_frame_writing(32, 6, 1, 5, '{0});
+    send_frame_writing(32, 6, 4, 0, '{1});
+    send_frame(PATTERN_SCENE, 32, 8, 0, 12);
+    settle();
+
+    // Packet just ahead of a start of frame: in IDLE with and without TLAST,
+    // after a whole line, inside a line, and after a frame without output
+    send_orders('{0});
+    send_frame(PATTERN_SCENE, 32, 6, 0);
+    write_register(ADDRESS_ORDER, 1, 1'b0);
+    send_frame(PATTERN_SCENE, 32, 6, 0);
+    send_size(32, 8);
+    send_frame_start(32, 5);
+    send_orders('{0});
+    send_frame_start(32, 5, 7);
+    send_orders('{1}, 1'b1);
+    send_frame_start(32, 1, 3);
+    send_orders('{0});
+    send_frame(PATTERN_SCENE, 32, 8, 0);
+    settle();
+
+    // Value bits 15 to 1 are ignored, and so are writes to the addresses
+    // that differ from 0x08 in one bit, and to 0x0F. The width ignores
+    // both values, and the luma taps at 0x18 and 0x28 take them.
+    send_size(16, 4);
+    send_orders('{'hFFFF});
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    send_orders('{'hFFFE});
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    send_orders('{'h0003});
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    foreach (neighbours[index])
+      write_register(neighbours[index], 'hFFFE);
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    send_orders('{'h0002});
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    foreach (neighbours[index])
+      write_register(neighbours[index], 'hFFFF);
+    send_frame(PATTERN_SCENE, 16, 4, 0);
+    settle();
+
+    // Reset in mid-frame with order 1 active, then with order 1 only in
+    // the shadow. Neither packet after the reset writes the order.
+    for (int shadow_only = 0; shadow_only < 2; shadow_only++) begin
+      number = model.stats.frames + 2;
+      send_size(32, 6);
+      send_orders('{1 - shadow_only});
+      send_frame(PATTERN_SCENE, 32, 6, 0);
+      if (shadow_only)
+        send_frame_writing(32, 6, 1, 3, '{1});
+      else
+        send_frame(PATTERN_SCENE, 32, 6, 0);
+      wait_chroma(number, 20);
+      pulse_reset(1 + 3 * shadow_only);
+      clear_stimulus();
+      plan = reset_registers();
+      send_size(32, 6);
+      send_frame(PATTERN_SCENE, 32, 6, 0);
+      send_frame(PATTERN_SCENE, 32, 6, 0);
+      settle();
+    end
+
+    // Chroma sink stopped alone across the change from order 0 to 1: in the
+    // last input line, as the last chroma beats of the old frame leave, so
+    // that they alone hold the drain, and after the first beats of the new
+    // frame. The next start of frame is taken in IDLE, then held.
+    for (int held = 0; held < 2; held++) begin
+      number = model.stats.frames + 1;
+      send_orders('{0});
+      send_size(32, held ? 8 : 6);
+      if (held)
+        send_frame_start(32, 6);
+      else
+        send_frame(PATTERN_SCENE, 32, 6, 0);
+      write_register(ADDRESS_HEIGHT, 6, 1'b0);
+      send_orders('{1});
+      send_frame(PATTERN_SCENE, 32, 6, 0);
+      wait_lines(number, 5);
+      stop_chroma(stimulus_random.range(60, 120));
+      wait_chroma(number, 3 * 16 - 3);
+      stop_chroma(stimulus_random.range(60, 120));
+      wait_chroma(number + 1, 2);
+      stop_chroma(stimulus_random.range(20, 60));
+      settle();
+    end
+
+    // Random chroma stalls through frames of alternating order
+    chroma_ready_percent = 40;
+    send_size(16, 4);
+    for (int frame = 0; frame < 6; frame++) begin
+      send_orders('{frame % 2});
+      send_frame(PATTERN_SCENE, 16, 4, stimulus_random.below(2));
+    end
+    settle();
+    chroma_ready_percent = 100;
+
+    if (model.stats.order_beats[0] == 0 || model.stats.order_beats[1] == 0)
+      report_error($sformatf("chroma beats with Cb and Cr apart: %0d in order 0, %0d in order 1",
+                             model.stats.order_beats[0], model.stats.order_beats[1]));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   task automatic finish_test();
@@ -1448,6 +1671,8 @@
     $display("coefficient sets %0d/%0d/%0d, luma clamps %0d, chroma clamps %0d",
              model.stats.set_count[0], model.stats.set_count[1], model.stats.set_count[2],
              model.stats.luma_clamps, model.stats.chroma_clamps);
+    $display("chroma beats with Cb and Cr apart, by order: %0d/%0d", model.stats.order_beats[0],
+             model.stats.order_beats[1]);
     $display("starts of frame held through a drain %0d (taken after the frame had ended %0d), input hold checked on %0d edges",
              model.stats.held_starts, late_taken_starts, hold_edges);
     $display("resets %0d (input offered at k and k+1: %0d, output valid at k: %0d, beats discarded: %0d)",
@@ -1472,12 +1697,10 @@
     int failures;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("seeds=%d", seeds));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
-    stimulus_random = new(seed * 3 + 1);
-    sink_random     = new(seed * 7 + 2);
-    idle_random     = new(seed * 11 + 3);
-    pattern_seed    = seed;
+    seed_sources(seed);
     model           = new();
     plan            = reset_registers();
     $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
@@ -1497,8 +1720,13 @@
       "config":       test_config();
       "line_rules":   test_line_rules();
       "frames":       test_frames();
-      "reset":        test_reset();
+      "reset":
+        for (int pass = 0; pass < seeds; pass++) begin
+          seed_sources(seed + pass);
+          test_reset();
+        end
       "random":       test_random();
+      "chroma_order": test_chroma_order();
       default:        report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
