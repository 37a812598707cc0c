.. ============================================================================
.. 005_route_and_eco.rst    First route to GDS with a hold ECO
.. ============================================================================

=========================================
Ossipee-DMS Run 005: Route, ECO and GDS
=========================================

1 Run
=====

The design of run 002 (commit de08d77, TAPS 13) was taken from detailed
placement through the clock tree, global and detailed routing, the ECO stage
and the final stage with ``make final THREADS=4``, and then through the
sign-off groups slack, electrical and clocks. The layout stages from the
clock tree to the GDS and views took about a minute together.

2 Global routing
================

Global routing used Metal2 to Metal5 with the capacity of Metal2 cut by
65%, Metal3 by 50% and Metal4 and Metal5 by 15%, on the tracks of 0.48 um
along x and 0.42 um along y that the floorplan makes. It ended without
overflow, and the busiest gcell was filled to 88% of what detailed routing
can use. Repair added hold buffers only, since setup met with margin:

.. code-block:: text

    timing on global routes before repair:
    worst slack max 0.762
    worst slack min 0.021
    overflow: 0
    worst slack max 0.761
    worst slack min 0.104

The layout was judged ready for detailed routing at this point.

3 Detailed routing and ECO
==========================

Detailed routing finished with no rule marker. The router bridged 65 nets
that broke the antenna rule after its first pass, and the check after it
found none. On the extracted wires, hold missed by 0.102 ns, although
repair on global routes had left 0.1 ns in hand. The ECO stage found the
miss, repaired hold to a margin of 0.05 ns with the other cells locked,
dropped the wires of the 1,502 nets on new, resized or moved cells, and
routed them again:

.. code-block:: text

    ECO findings on the routed database:
      hold WNS                            -0.102 ns (target 0.030)
    ECO: 1502 nets routed again
    ECO findings after the ECO:
      hold WNS                             0.110 ns (target 0.030)
      routing rule markers                     0

4 Results
=========

The figures of each stage are listed in the table below. Setup is at the
slow corner, hold the worst of both corners, with the flow constraints.
Area is the standard-cell area without the RAMs.

========== ======== ======== ======== ======== =========== ============
Stage      WNS (ns) TNS (ns) Hold     Overflow Rule marks  Area (um2)
========== ======== ======== ======== ======== =========== ============
cts        +0.645   0        +0.100   .        .           510,760
groute     +0.761   0        +0.104   0        .           511,962
droute     +0.708   0        -0.102   .        0           512,032
eco        +0.706   0        +0.110   .        0           513,257
final      +0.705   0        +0.111   .        0           513,257
========== ======== ======== ======== ======== =========== ============

The sign-off run on this layout gave the results below.

============ ====== ===========================================================
Group        Result Figures or cause
============ ====== ===========================================================
slack        pass   setup +0.675 ns (func, slow), hold +0.088 ns (func, fast)
clocks       pass   latency 1.852 ns, port skew 0.213 ns, clock slew 54 ps
electrical   fail   port_buffers: 14 ports meet logic with no buffer between
============ ====== ===========================================================

The electrical failure is mended in run 006.

5 Not run
=========

DRC, LVS, power and IR drop were not run on this layout.
