===============================
Run r03: Sign-off Pass
===============================

The r02 layout failed only port_buffers on scan_in[0] and scan_in[11]:
timing repair had taken their buffers out after stitching. The scan port
buffers are now dont-touch, and the layout was rebuilt from commit 5786438
(RTL frozen at 1f6ce5f). The whole sign-off run judged it in the func, shift
and capture modes at SS, TT and FF with extracted parasitics and ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS debander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift
simulation on the final netlist (16 chains of 1,154 and 1,155 flops, 2,374
cycles at 5 ns), the four-state reset run on the synthesized and the final
netlist, and the clock report at SS and FF (``runs/clock_report.txt``). The
run was recorded into ``runs/signoff.csv``.

The following table gives the main figures against r02.

==================================  ==============  ==============
Figure                              r02             r03
==================================  ==============  ==============
Setup slack, worst (func SS)        +20.1 ps (1)    +16.7 ps
Hold slack, worst (FF)              +13.1 ps (1)    +11.9 ps
clk insertion, max (SS)             351.9 ps        363.6 ps
Skew, clk with SRAM pins (SS)       39.7 ps         41.9 ps
Hold buffers, share of cell area    2.50%           2.75%
SLVT share of cells                 12.7%           14.7%
Cell area                           11,917 um2      11,963 um2
IR drop (estimate)                  not kept        0.76%
Power, workload (estimate)          not kept        195.0 mW
Router and DRC violations           0               0
==================================  ==============  ==============

(1) From the flow's routed gate on extracted parasitics.

DRC ran on 304 of the die's 1,518 windows, as the sign-off command draws
them for a die of this size. Power and IR drop rest on the abstract SRAM
model and are estimates. Nothing in this run was waived.
