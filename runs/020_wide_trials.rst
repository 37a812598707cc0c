.. ============================================================================
.. 020_wide_trials.rst    Layout trials of the wide-line derivative
.. ============================================================================

===================================================
Ossipee-DMS Run 020: Wide-Line Derivative, Trials
===================================================

1 Run
=====

The derivative patches release 1.2's sources for lines of up to 4,096
pixels, synthesizes them at 8.70 ns with TAPS 13 and the 1024 x 64 RAM, and
runs every layout stage into ``build/wide`` with ``THREADS=4`` (Ossipee-DMS
Specification, section 20). Synthesis gave 27,918 cells (26,913 logic, 3,902
registers) and an estimate 0.07 ns inside the period. The floorplan stage,
run first with the plan's outline of 4,473 sites by 353 rows, derived 4,474
by 353 from this netlist, and the outline was fixed there (section 20.4).
Each trial ran the whole flow, which takes a few minutes, and was judged at
the tree stage and at global routing.

2 Trial 1: released stages on the new outline
=============================================

The first layout ran the released scripts with the derivative's RAM, outline
and release 1.1's decap total of 1.6 nF. Placement met the period without the
RAM lead (+0.457 ns on the RAM read at the slow corner, within the 0.435 ns
that the plan allows before detailed routing), with the RAM inputs' hold
unrepaired (-0.580 ns) as in every release before the tree stage. Global
routing left no overflow after its fourth pass (228 tracks short in the first
routes), the ECO stage found nothing to repair, and the layout tool's own
extracted timing gave +0.972 ns of setup and +0.091 ns of hold.

The tree stage's first trial tree, before the RAM taps, had a register spread
of 0.085 ns and the port registers within -0.044 to +0.030 ns of the mean at
the slow corner. The taps then moved each RAM's gate two nets up its branch
and added two buffers ahead of the capture gate, which left the figures
below.

.. code-block:: text

   after the RAM taps
   corner    min_ns   mean_ns    max_ns spread_ns port_lo_ns port_hi_ns
   slow       1.735     1.807     2.033     0.298    -0.063     0.224
   fast       0.770     0.822     0.974     0.204    -0.052     0.152

   RAM clock ...g_ram[0]   lead  0.645 ns, was  0.015 ns, steps: up, up, buffer, buffer
   RAM clock ...g_ram[3]   lead  1.032 ns, was  0.016 ns, steps: up, up, buffer, buffer
   RAM clock leads after the taps: every one at 0.30 ns or more

The spread of 0.298 ns comes from the delayed capture clock, whose flops end
the arrival range. It is within 2 ps of the stage's 0.30 ns bound for the
tree before the taps, and above release 1.1's 0.218 ns (W5). The port
registers stay within 0.224 ns of the mean, under the 0.50 ns bound. The
leads exceed the 0.50 ns target by 0.15 to 0.53 ns, because each step of the
taps moves the lead by 0.1 to 0.3 ns. The larger lead takes time from the
RAM inputs, which keep +2.9 ns.

3 Trial 2: decap from the derivative's power
============================================

The power check of trial 1 gave 7.70 mW in the clock tree and 18.90 mW in
the registers at full load (typical corner, ``workload`` run with lines of
2,560 pixels). By the rule of the specification's section 11.1 that needs
1.607 nF, more than release 1.1's 1.6 nF. The decap total became 1.61 nF,
and the flow ran again from the floorplan, since the total is part of every
stage's settings. The detailed routing stage placed 45,451
``sg13g2_decap_8`` and 4,313 ``sg13g2_decap_4`` cells (1,610.0 pF), and the
timing moved by 2 to 10 ps. The placement and tree are those of trial 1.

The worst slack of each path class at each stage (``make wide-classes``,
slow corner for setup, fast for hold, the released functional constraints)
is given below beside release 1.2's final layout. Placement has an ideal
clock, so its RAM read has no lead yet.

.. code-block:: text

   stage        class                setup_slow  hold_fast
   release-1.2  ram_to_window             4.386      0.156
   release-1.2  window_to_direction       1.544      0.161
   release-1.2  filter_lanes              2.003      0.098
   release-1.2  ram_read                  1.835      1.883
   release-1.2  ram_inputs                2.857      0.112
   release-1.2  gate_enables              1.829      0.266
   release-1.2  input_ports               1.829      0.113
   release-1.2  output_ports              1.806      0.115
   release-1.2  all                       1.544      0.096
   place        ram_to_window             4.415      0.339
   place        window_to_direction       1.140      0.265
   place        filter_lanes              1.686      0.171
   place        ram_read                  0.457      2.557
   place        ram_inputs                3.339     -0.241
   place        gate_enables              1.656      0.167
   place        input_ports               1.350      0.103
   place        output_ports              1.775      0.153
   place        all                       0.457     -0.241
   cts          ram_to_window             3.693      0.237
   cts          window_to_direction       1.110      0.143
   cts          filter_lanes              1.539      0.100
   cts          ram_read                  0.981      1.999
   cts          ram_inputs                2.880      0.100
   cts          gate_enables              1.469      0.261
   cts          input_ports               1.469      0.136
   cts          output_ports              1.398      0.140
   cts          all                       0.981      0.100
   groute       ram_to_window             3.545      0.230
   groute       window_to_direction       1.077      0.151
   groute       filter_lanes              1.600      0.101
   groute       ram_read                  0.987      2.012
   groute       ram_inputs                3.024      0.099
   groute       gate_enables              1.332      0.267
   groute       input_ports               1.332      0.123
   groute       output_ports              1.582      0.114
   groute       all                       0.987      0.099
   droute       ram_to_window             3.302      0.241
   droute       window_to_direction       1.168      0.167
   droute       filter_lanes              1.525      0.113
   droute       ram_read                  0.970      2.016
   droute       ram_inputs                2.907      0.091
   droute       gate_enables              1.428      0.270
   droute       input_ports               1.408      0.111
   droute       output_ports              1.525      0.116
   droute       all                       0.970      0.091
   final        ram_to_window             3.302      0.241
   final        window_to_direction       1.168      0.167
   final        filter_lanes              1.525      0.113
   final        ram_read                  0.970      2.016
   final        ram_inputs                2.907      0.091
   final        gate_enables              1.428      0.270
   final        input_ports               1.408      0.111
   final        output_ports              1.525      0.116
   final        all                       0.970      0.091

The RAM clock leads at both corners are given below.

.. code-block:: text

   stage        lead_slow_ns      lead_fast_ns
   release-1.2  0.554 to 0.685   0.240 to 0.332
   cts          0.645 to 1.032   0.287 to 0.512
   groute       0.652 to 0.985   0.300 to 0.497
   droute       0.631 to 0.974   0.286 to 0.496
   final        0.631 to 0.974   0.286 to 0.496

The worst path of each class on the final layout is given below.

.. code-block:: text

   ram_to_window        setup slow    3.302  u_line_buffer.row_source[23]$_SDFF_PP0_/Q -> u_window.window_pixels[317]$_DFF_P_/D
   ram_to_window        hold  fast    0.241  u_line_buffer.tail[51]$_DFFE_PP_/Q -> u_window.window_pixels[265]$_DFFE_PP_/SCD
   window_to_direction  setup slow    1.168  u_window.window_pixels[169]$_DFF_P_/Q -> u_direction.horizontal[25]$_DFF_P_/D
   window_to_direction  hold  fast    0.167  u_window.window_pixels[108]$_DFF_P_/Q -> u_direction.vertical[22]$_DFF_P_/SCD
   filter_lanes         setup slow    1.525  u_direction.vertical[14]$_DFF_P_/Q -> u_luma_filter.g_lane[1].coefficient_operand[1][1]$_DFF_P_/D
   filter_lanes         hold  fast    0.113  u_luma_filter.g_lane[0].low_products[12][3]$_DFF_P_/Q -> u_luma_filter.g_lane[0].group_sums[4][3]$_DFF_P_/SCD
   ram_read             setup slow    0.970  u_line_buffer.g_ram[0].u_line_ram.u_sram/A_DOUT[20] -> u_line_buffer.capture[20]$_DFF_P_/D
   ram_read             hold  fast    2.016  u_line_buffer.g_ram[3].u_line_ram.u_sram/A_DOUT[28] -> u_line_buffer.capture[172]$_DFF_P_/D
   ram_inputs           setup slow    2.907  u_input.beat_line[1]$_SDFFE_PP0P_/Q -> u_line_buffer.g_ram[3].u_line_ram.u_sram/A_MEN
   ram_inputs           hold  fast    0.091  u_line_buffer.assembly[18]$_DFF_P_/Q -> u_line_buffer.g_ram[0].u_line_ram.u_sram/A_DIN[18]
   gate_enables         setup slow    1.428  s_raw_tvalid -> u_input.u_ready_gate.u_icg/GATE
   gate_enables         hold  fast    0.270  u_input.ready$_SDFF_PP1_/Q -> u_input.u_ready_gate.u_icg/GATE
   input_ports          setup slow    1.408  s_raw_tvalid -> u_input.state[1]$_SDFF_PP0_/D
   input_ports          hold  fast    0.111  s_raw_tdata[16] -> u_input.held_pixels[16]$_DFF_P_/D
   output_ports         setup slow    1.525  rst$_DFF_P_/Q -> s_raw_tready
   output_ports         hold  fast    0.116  u_output.g_stream[1].entry[11]$_DFFE_PP_/Q -> m_chroma_tdata[11]
   all                  setup slow    0.970  u_line_buffer.g_ram[0].u_line_ram.u_sram/A_DOUT[20] -> u_line_buffer.capture[20]$_DFF_P_/D
   all                  hold  fast    0.091  u_line_buffer.assembly[18]$_DFF_P_/Q -> u_line_buffer.g_ram[0].u_line_ram.u_sram/A_DIN[18]

Every class meets the period at every stage from the tree on. The RAM read
is the worst setup path at +0.970 ns, 0.2 ns more than the plan's estimate of
+0.75 ns, because the leads came out above 0.5 ns. The window to direction
path lost 0.376 ns against release 1.2 (+1.168 ns), and the RAM capture
registers to the window lost 1.084 ns (+3.302 ns), both to the longer wires
of the larger die. Hold at the fast corner is +0.091 ns on the RAM data
inputs, as in release 1.2 (+0.096 ns).

4 Checks that failed on the first build
=======================================

The floorplan check failed its two keep-out items on the derivative, although
the blockage and the obstructions were in place. The keep-out's corner is the
die's less 160 um, and in floating point 2,167.68 - 160 came out a rounding
step below the blockage's 2,007.68 um. The check now allows half a database
unit.

The first sign-off run stopped in ``frozen``. The table reads its start,
release 1.2's final DEF, with the views of the configuration's macros, which
named only the 1024 x 64 RAM, so release 1.2's 512 x 64 instances could not be
linked. Release 1.2's final database could not stand in, since its schema is
newer than the table's reader. The configuration now lists release 1.2's RAM
as a second macro, and sign-off's macro check notes that it is not placed at
this level.

The released bench on the derivative's RTL passed ``sizes`` (lines of up to
2,048 pixels), and the derivative's own bench was added before sign-off.

5 Sign-off of trial 2
=====================

``signoff run signoff/ossipee_wide.toml -j 5`` on the layout of trial 2 (the
files of commit d824efc) passed 31 groups, with rebuilt and levels not
applicable, and failed only ``record``, since ``runs/signoff.csv`` had no row
for the derivative yet. Its main figures are given below.

.. code-block:: text

   setup_slack_ns      0.979   (func, slow corner)
   hold_slack_ns       0.071   (func and shift, fast corner)
   port_skew_ns        0.267
   clock_latency_ns    1.716   (slow), 0.745 (fast)
   power_mw           45.957   (12.398 in the RAMs)
   ir_drop_pct         0.111
   die_area_um2    2,941,585
   placed_cells       32,386
   wire_length_um  1,577,323
   drc_violations          0
   faults              4 of 4
   bench_max_line_pixels  4,096, bench_line_pixels 2,560

The bench groups passed with lines of up to 4,096 pixels, coverage at 100%
of lines and 99.4% of branches, and mutants at 93.3% of all and 95.0% on
control, with the three survivors of release 1.2. The rtl group rests 777 of
12,908 compare points on random cycles. DRC treats the RAM as a black box,
and density was not checked.

6 Left open
===========

- The leads exceed the target by up to 0.53 ns, and the register spread at
  the tree stage is 0.298 ns against 0.30 ns.
- The RAM schedule check runs ``config``, ``line_rules``, ``frames`` and
  ``random``, so the 2,560 and 4,094-pixel lines of ``sizes`` are checked at
  the ports only.
