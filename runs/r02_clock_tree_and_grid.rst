===========================================
Run r02: LVT Clock Tree, Denser Grid Straps
===========================================

Run r01 left three layout misses: the clk insertion delay at SS (403.4 ps
against 380 ps), four scan inputs without a port buffer, and one shift-mode
hold path at FF (-0.45 ps). The flow's own drop analysis, which is not the
sign-off command's IR check (1.05% on r01), read 4.28% on VSS, and after
the first grid fix still 3.14% in the dense east half of the central
channel.

Causes and fixes, each in its own commit:

- The tree builder chose RVT buffers by itself. The clock tree is now built
  from LVT buffers.
- The SRAM grid's halo equalled the rows' halo, so the core straps stopped
  short of the last rail beside each north macro, which had no via up. The
  SRAM grid's halo now lies inside the rows' halo.
- The M5 and M6 straps over the logic were halved in pitch to 2.7 um.
- Every scan port got a buffer at the chain ends, and the hold repair
  margin was raised from 10 to 15 ps.

The following table compares the layouts of r01 and r02. Clock figures come
from the clock report at SS. Slack comes from the sign-off run for r01 and
from the flow's routed gate on extracted parasitics for r02, whose sign-off
run passed slack without a figure being kept.

=================================  =============  =============
Figure                             r01            r02
=================================  =============  =============
clk insertion, max (SS)            403.4 ps       351.9 ps
SRAM clock pins, max (SS)          397.9 ps       338.2 ps
reg_clk insertion, max (SS)        385.0 ps       340.9 ps
Skew, clk with SRAM pins (SS)      49.0 ps        39.7 ps
Hold buffers, share of cell area   2.56%          2.50%
Setup slack, func SS               +16.1 ps       +20.1 ps
Hold slack, worst of all modes FF  -0.45 ps       +13.1 ps
Flow drop estimate, VDD / VSS      2.61 / 4.28%   1.67 / 1.75%
=================================  =============  =============

A whole sign-off run on the r02 layout (commit efd2c12) passed every check
it reached (slack in all modes and corners, clocks, sdc, constrained,
exceptions, structure, crossings, equivalence, rtl, gatesim, power, IR,
LVS, routing) except one:

.. code-block:: text

   FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11]

Timing repair had removed those two port buffers after stitching. The run
was stopped before its DRC and mutant checks ended, to judge the fixed
layout (r03) instead. The buffers are now dont-touch.
