.. ============================================================================
.. 017_grade148_trials.rst    Layout trials of the 148.5 MHz grade
.. ============================================================================

==============================================
Ossipee-DMS Run 017: 148.5 MHz Grade, Trials
==============================================

1 Run
=====

The grade synthesizes release 1.2's RTL at 6.73 ns (TAPS 13) and runs every
layout stage into ``build/g148`` with ``THREADS=4``. Synthesis gave 28,103
cells (3,896 registers) and an estimate 0.02 ns short of the period. The flow
from the netlist to GDS takes under a minute, so each trial ran the whole
flow, and each was judged at the tree stage and at global routing. Three
trials decided the tree stage. A fourth run was the first sign-off of the
grade, whose two planted faults did not reach their checks.

Release 1.2's final layout, timed with the grade's functional constraints
(``make g148-classes``), is the starting point. Its worst paths are the
window to direction detector at -0.426 ns and the RAM reads at -0.135 ns,
and its gate enables and ports miss by up to 0.164 ns.

2 Trial 1: RAM taps of release 1.1
==================================

The released RAM taps, asked for a lead of 1.125 ns, moved every RAM clock
gate up its branch to the output of the line buffer's region gate. The tree
stage then stopped on its port register check:

.. code-block:: text

   after the RAM taps
   corner    min_ns   mean_ns    max_ns spread_ns port_lo_ns port_hi_ns
   slow       1.689     1.929     4.050     2.361    -0.240     2.119
   Error: cts.tcl, 117 port registers lie 2.121 ns from the mean arrival
          at the slow corner, over 0.500 ns

The region gate (``u_line_buffer_gate``, ``sg13g2_slgcp_1``) then drove the
four long wires to the RAM gates beside its own subtree. At the fast corner
it carried 0.463 pF at a slew of 1.201 ns and a delay of 0.720 ns, so every
other register of the line buffer received its clock 2.1 ns late at the slow
corner.

Fix: one ``sg13g2_buf_16`` beside the region gate takes the clock pins of
the four RAM gates (``grade148/ram_taps.tcl``).

3 Trial 2: RAM clock trunk
==========================

With the trunk the tree was balanced again (spread 0.202 ns, port registers
within 0.146 ns), but the leads reached only 0.795 to 0.881 ns, under the
0.95 ns that the read budget needs (Ossipee-DMS Specification, section 19.3).
The RAM gates already sat on the highest net of their branch: above the
region gate they would lose the region's gating. A trial database with the
stage's stop taken out showed the RAM read path at +0.054 ns after repair,
with 0.243 ns in the trunk buffer and 0.474 ns in the wire and RAM gate, and
the capture flops' clock at 2.1 ns of insertion behind the capture gate.
Paths from the capture flops into the window kept +2.580 ns.

Fix: ``sg13g2_buf_2`` cells ahead of the capture gate's clock pin, one at a
time, until every lead reaches the target less its tolerance. The stop on a
short lead became a report, so that the planted fault of the released lead
reaches sign-off's timing check.

4 Trial 3: capture clock delay
==============================

Three buffers gave leads of 1.092 to 1.178 ns at the slow corner after the
tree. The flow reached GDS at +0.135 ns of setup and +0.095 ns of hold by its
own extracted estimate, and the ECO stage found nothing to repair. The worst
slack of each path class at each stage (``make g148-classes``, slow corner
for setup, fast for hold, the grade's functional constraints) is given below.
Placement has an ideal clock, so its RAM read has no lead yet. Global routes
are built again in the report session with the stage's layer adjustments.

.. code-block:: text

   stage        class                setup_slow  hold_fast
   release-1.2  window_to_direction      -0.426      0.161
   release-1.2  ram_read                 -0.135      1.883
   release-1.2  ram_inputs                0.887      0.112
   release-1.2  gate_enables             -0.141      0.266
   release-1.2  input_ports              -0.141      0.113
   release-1.2  output_ports             -0.164      0.115
   place        window_to_direction       0.132      0.342
   place        ram_read                 -0.616      2.251
   place        ram_inputs                1.477     -0.266
   place        gate_enables              0.427      0.187
   place        input_ports               0.161      0.080
   place        output_ports              0.467      0.141
   cts          window_to_direction       0.103      0.148
   cts          ram_read                  0.336      1.714
   cts          ram_inputs                1.116      0.100
   cts          gate_enables              0.166      0.236
   cts          input_ports               0.166      0.109
   cts          output_ports              0.162      0.130
   groute       window_to_direction       0.227      0.152
   groute       ram_read                  0.313      1.709
   groute       ram_inputs                1.514      0.108
   groute       gate_enables              0.139      0.245
   groute       input_ports               0.139      0.116
   groute       output_ports              0.376      0.120
   droute       window_to_direction       0.248      0.153
   droute       ram_read                  0.312      1.718
   droute       ram_inputs                1.673      0.103
   droute       gate_enables              0.140      0.234
   droute       input_ports               0.140      0.117
   droute       output_ports              0.485      0.105
   final        window_to_direction       0.248      0.153
   final        ram_read                  0.312      1.718
   final        ram_inputs                1.673      0.103
   final        gate_enables              0.140      0.234
   final        input_ports               0.140      0.117
   final        output_ports              0.485      0.105

The RAM clock leads of the same stages, at both corners, are given below.

.. code-block:: text

   stage        lead_slow_ns      lead_fast_ns
   release-1.2  0.554 to 0.685   0.240 to 0.332
   cts          1.092 to 1.178   0.411 to 0.482
   groute       1.068 to 1.176   0.403 to 0.487
   droute       1.062 to 1.164   0.398 to 0.481
   final        1.062 to 1.164   0.398 to 0.481

Every class is within the 0.34 ns (5% of the period) before detailed routing
except the RAM read at placement, whose lead comes only with the tree. At the
tree stage and on global routes every class meets the period. Synthesis at
6.73 ns and timing-driven placement recovered 0.674 ns on the window to
direction path, and the repair at 6.73 ns cleared the gate enables and ports.
The worst endpoints of the final layout are the gate enables and the raw
input ports at +0.140 ns, and hold at the fast corner is +0.095 ns.

5 Sign-off of the first layout
==============================

``signoff run signoff/ossipee_148.toml`` on this layout (the files of commit
1155bb5) passed 30 groups, slack included at +0.126 ns setup and +0.070 ns
hold, and failed two:

.. code-block:: text

   ERROR faults   0 of 2 items passed, 49 s
     error g148_release_ram_lead: the fault's build failed ... the ECO leaves:
     error g148_pin_moved: the fault's build failed ... final.tcl, 93 child
           process exited abnormally
   ERROR record   0 of 1 items passed: runs/signoff.csv has no row for ossipee_148

The released ECO stage stops on a setup miss that it cannot repair, so the
layout with the released lead (-0.271 ns after the ECO) never reached
sign-off. The moved pin left ``s_raw_tdata[0]`` unwired, and the view
sessions of the final stage failed on it. The grade's ECO stage
(``grade148/eco.tcl``) now leaves a lone setup miss to sign-off's timing
check and still stops on any other fault, and the pin fault moves its pin
in the final DEF after the views are written. ``signoff run --only faults``
then caught both in 216 s:

.. code-block:: text

   g148_pin_moved         caught by frozen:pins: 1 changes: s_raw_tdata[0]
                          (was Metal3 0.0 219.93 1.0 220.23, is Metal3 0.0
                          222.45 1.0 222.75)
   g148_release_ram_lead  caught by slack:setup/func/slow_1p08V_125C: -0.26678 ns,
                          u_line_buffer.g_ram[2].u_line_ram.u_sram/A_DOUT[22] to
                          u_line_buffer.capture[118]$_DFF_P_/D; 192 of 8103
                          endpoints miss

The record group is written by run 018.

6 Open
======

The latest port register is ``u_line_buffer.capture[143]``, which ends a
scan chain on ``scan_out``. Its clock comes behind the capture delay, 0.434 ns
after the mean arrival at the slow corner. Sign-off's port skew in the
functional mode reads the same 0.434 ns against the limit of 0.5 ns, a
margin of 66 ps. Its figure ``port_skew_ns`` of 0.460 ns is the shift mode's,
whose limit is 1.2 ns (run 018). An earlier version of this record took that
figure for the functional mode's.
