.. ============================================================================
.. 030_compact_record.rst    Sign-off of the compact release with its record
.. ============================================================================

===================================================
Ossipee-DMS Run 030: Compact Release, Sign-off
===================================================

1 Run
=====

The compact release was built in the working checkout (``make
compact-layout``, ``THREADS=4``) and signed off with ``signoff run
signoff/ossipee_compact.toml -j 8 --record``, which wrote its 18 figures to
``runs/signoff.csv``. The run took 1,546 s.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 151 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ossipee_compact: 31 passed; not applicable: rebuilt, levels, record

An earlier run without the record failed on two groups. Four of the six
planted faults were not caught, because the checks of the placed layout and
of the outline named their files as make prerequisites, and in sign-off's
copies, which lack the large built files, make built the layout again over the
planted fault. Those checks now read their files where they stand, and a run
of the faults group alone caught 6 of 6. The record check failed because the
configuration had no rows yet, which this run wrote.

``make compact-checks`` then passed every project check of release 1.5 on the
release's layout, and ``make compact-lockstep`` passed 16 of 16 seeds.

2 Release 1.6 against release 1.5
=================================

The figures below come from sign-off (runs 025 and 030), from ``make
area-budget`` on both final layouts, from ``make compact-tree``, and from
the power check of each release's own checks at the typical corner.

======================================= ================= =================
Figure                                  Release 1.5       Release 1.6
======================================= ================= =================
Die                                     1,823.52 x        1,745.76 x
                                        1,141.56 um       1,092.42 um
Die area                                2,081,657 um2     1,907,103 um2
Aspect ratio                            1.597             1.598
Core less the keep-out                  1,995,456 um2     1,823,656 um2
RAMs                                    600,410 um2       600,410 um2
Cells after synthesis                   25,090            24,774
Cells at the start of placement         410,339 um2       383,116 um2
Utilization at the start of placement   50.65%            53.93%
Scan flops                              3,197, 203,040    2,820, 179,274
                                        um2               um2
Clock gates                             58, 1,789 um2     56, 1,727 um2
Logic                                   197,601 um2       200,059 um2
Clock tree buffers                      9,564 um2         7,709 um2
Repair and port buffers                 23,689 um2        21,867 um2
Ties, spares, scan buffers, diodes      10,237 um2        10,221 um2
Standard cells at the end (sign-off)    445,920 um2       420,857 um2
Utilization at the end                  52.44%            56.00%
Decap                                   1.10 nF,          0.87 nF,
                                        415,496 um2       329,254 um2
Row fill with decap                     62.78%            62.75%
Tree buffers buf_8 / buf_4 / buf_2      52 / 85 / 783     50 / 63 / 622
Clock pins                              3,223             2,846
Routed clock wire                       101,718 um        88,548 um
Signal and clock wire                   1,491,000 um      1,459,210 um
Setup slack, slow corner                +1.063 ns         +0.885 ns
Hold slack, fast corner                 +0.034 ns         +0.037 ns
Port register skew, ``func``            189 ps            144 ps
Power at full load                      32.278 mW         29.135 mW
Standard-cell power at full load        22.686 mW         19.542 mW
Tree, registers, logic power (mW)       4.23, 13.70,      3.47, 10.64,
                                        4.92              5.54
Idle and one stream, typical corner     2.9%, 30.9%       2.4%, 30.6%
Static IR drop                          0.10%             0.11%
DRC, LVS                                0, clean          0, clean
======================================= ================= =================

The release draws 13.9% less standard-cell power than release 1.5. The
registers lost 3.06 mW with the 377 flops that changed on every beat, and
the tree 0.76 mW with the 377 clock pins and 161 leaf buffers that they
needed. The logic gained 0.62 mW, since the set selection and the shared
operands now drive both lanes through larger cells.

The worst setup path of sign-off runs from a coefficient operand through the
merged multiply and sum to a group sum, as in release 1.5, and the worst hold
path from the beat register to a RAM's data input at the fast corner.

3 Path classes
==============

``make compact-classes`` times each path class at the slow and fast corners
at every stage of the release and on release 1.5's final layout, first with
the layout tool's own extraction and then, for both final layouts, on
sign-off's own parasitics. The rows below are in ns (setup slow, setup fast,
hold slow, hold fast).

.. code-block:: text

   stage                  class                setup_slow setup_fast  hold_slow  hold_fast
   place                  all                       1.248      3.373     -0.515     -0.214
   cts                    all                       0.845      3.143      0.287      0.082
   groute                 all                       1.030      3.239      0.268      0.089
   droute                 all                       0.935      3.274      0.243      0.067
   final                  filter_lanes              0.935      3.607      0.307      0.100
   final                  ram_inputs                2.830      6.149      0.243      0.067
   release-1.5-signoff    filter_lanes              1.063      3.548      0.355      0.109
   release-1.5-signoff    ram_inputs                2.748      6.368      0.189      0.034
   release-1.5-signoff    input_ports               1.200      3.178      0.302      0.092
   final-signoff          filter_lanes              0.884      3.609      0.320      0.096
   final-signoff          ram_inputs                2.543      6.307      0.267      0.036
   final-signoff          input_ports               1.430      3.285      0.410      0.132

Placement reads hold before the tree, with ideal clocks and no RAM clock
lead, so its negative hold on the RAM inputs is not a miss. The release's
setup at placement, +1.248 ns, is within 5% of the period.

Release 1.5's sign-off hold slack of +0.034 ns at the fast corner, which lay
in none of the classes of run 028, runs from
``u_line_buffer.assembly[21]`` to ``A_DIN[21]`` of RAM ``g_ram[0]``. It is
the worst path of the class ``ram_inputs``, which run 028 gave as +0.057 ns
from the layout tool's own extraction. Sign-off sets the via resistances and
scales the capacitance by 0.88 at the fast corner, which moves the launch and
capture clocks apart by 23 ps on this path. Timed on sign-off's parasitics,
with the constraints read after them as sign-off reads them, every worst
slack of sign-off of releases 1.5 and 1.6 equals a named class's worst
within 0.8 ps, and the check fails where one does not (``make
test-compact-classes``). Release 1.6's worst hold path at the fast corner,
+0.037 ns, runs from ``u_input.beat_pixels[19]`` to ``A_DIN[43]`` of the same
RAM, in the same class.
