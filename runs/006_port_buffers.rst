.. ============================================================================
.. 006_port_buffers.rst    Port buffers for the electrical sign-off check
.. ============================================================================

=====================================
Ossipee-DMS Run 006: Port Buffers
=====================================

1 Cause
=======

The electrical check of run 005 failed on one item:

.. code-block:: text

    FAIL  electrical   18 of 19 items passed, 88 s
            fail port_buffers: 14 ports meet logic with no buffer or pad between:
            m_chroma_tready, m_chroma_tvalid, m_luma_tready, m_luma_tvalid, s_raw_tdata[0] and 9 more

Synthesis and placement repair had put buffers on most ports but left 14
of them wired straight to logic.

2 Fix
=====

The clock tree stage now buffers every input and output port before the
tree is built (40 input and 55 output buffers of ``sg13g2_buf_1``), and the
detailed placer legalizes them. Repairs later size these buffers but do not
remove them.

3 Results
=========

The flow was run again from detailed placement on the same design. The
figures before and after are listed in the table below.

============================== ============ ============
Figure                         Run 005      Run 006
============================== ============ ============
Setup WNS, final (ns)          +0.705       +0.699
Hold WNS, final (ns)           +0.111       +0.085
Hold WNS after droute (ns)     -0.102       +0.085
ECO stage                      hold repair  nothing to fix
Sign-off setup slack (ns)      +0.675       +0.674
Sign-off hold slack (ns)       +0.088       +0.077
Sign-off clock latency (ns)    1.852        1.851
Sign-off port skew (ns)        0.213        0.231
Sign-off electrical            fail         pass
============================== ============ ============

On this layout the ECO stage found nothing below its targets and passed the
routed database on unchanged. The sign-off groups slack, electrical,
clocks, placement, macros, grid, routing, antenna, parasitics and corners
passed. The corners group notes that the kit's extraction rules are
nominal, with maximum and minimum RC taken as 1.12 and 0.88 times their
capacitance.

4 Not checked
=============

DRC, LVS, power and IR drop were not part of this run.
