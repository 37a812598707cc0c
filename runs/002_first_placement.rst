.. ============================================================================
.. 002_first_placement.rst    First placement of the full design at TAPS 13
.. ============================================================================

=====================================
Ossipee-DMS Run 002: First Placement
=====================================

1 Run
=====

Commit de08d77 was taken from a clean checkout through synthesis,
floorplan, power grid, global placement, scan stitching and detailed
placement with ``make detail THREADS=4``, followed by ``make equiv early
check``. Synthesis to detailed placement took about 15 seconds, and the
equivalence proof, the early sign-off run and the floorplan check about 40.

2 Results
=========

The figures of the run are listed in the table below. Timing is at the slow
corner with the flow constraints, scan flops, clock gates, 5% OCV and
uncertainty, and ideal clocks.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
Cells after synthesis               27,869 (26,869 logic, 998 buffers, 2 ties)
Registers, clock gates              3,894 and 49
Die                                 1,823.52 x 1,141.56 um (1.597:1)
Utilization at placement start      53.89% (net of the keep-out)
Utilization after detailed place    54.6%
Setup WNS, TNS after global place   +1.353 ns, 0
Setup WNS, TNS after detailed place +1.314 ns, 0
Hold WNS before the clock tree      -0.593 ns (RAM data inputs, not repaired yet)
Scan chains                         8 of 486 or 487 flops
Equivalence, stitched netlist       EQUIVALENT with scan_en held at 0
Early sign-off, func and shift      lock, sdc, constrained, exceptions pass
Floorplan check                     every item passes
=================================== ===========================================

The placed slack is far inside the 5% bound (-0.435 ns) that placement must
meet before routing, so no RTL change was made for timing at this point. The
worst setup paths run from the window registers into the direction
detector's gradient sums.

3 Not run
=========

Clock tree, routing, parasitic extraction and the full sign-off were not part
of this run.
