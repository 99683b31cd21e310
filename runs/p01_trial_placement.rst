====================================
Run p01: Trial Netlist and Placement
====================================

The first synthesis of the full RTL (slow corner, LVT first, RVT allowed)
counted 54,430 cells with 18,005 registers and 85,852 um2 including the
macros. PYRAMID_LEVELS stays at 3, the setting nearest the estimate of
80,000 cells, and the frozen RTL counts 56,160 cells.

The floorplan holds 62.02% utilization at a core of 654.97 x 218.43 um
(3.000:1), with pin channels of 16.20 um, gaps of 2.0 um, end zones of
32.03 um and a central channel of 50.43 um. The placed design was timed at
SS with ideal clocks, scan flops, clock gates, 5% OCV and the uncertainty.
The following table gives the result against the target of -35 ps.

==========  ==========  =====  ==========
Clock       Setup WNS   TNS    Hold (FF)
==========  ==========  =====  ==========
clk         +9.8 ps     0      +10.3 ps
reg_clk     +129.4 ps   0      +17.3 ps
==========  ==========  =====  ==========

The worst placed paths run from a raster_timing plan row to a store slot
(row modulo 7 or 3), for example ``l1_reduce_row2[2]`` to
``u_line_store_level1.reduce_slot2[0]``. They meet the period, so the RTL
was left as it is. The slot could be computed a cycle earlier in
raster_timing if a later layout needs the margin.
