=====================================================
R5 and R6: first pass to GDS, and a faster tree tried
=====================================================

R5 took the placement of R2 through the flow's new stages for the first time: ``make final
FLOW_THREADS=8`` at commit 689e9e6. The scan stitch, the clock tree with the offset schedule, global
routing with repair at SS and FF, detailed routing, fill and the GDS all ran to the end, in about
2 hours. R6 tried a tree of BUFx16f buffers on the same placement and was stopped after the tree.

Cause and fix
-------------

The crossings check of sign-off, run on the stitched placement, found that chain 0 passed from a
synchroniser's first stage straight into a lockup latch::

   fail synchroniser/control.*_crossing.request_toggle: control.fab_reset_delay.rst_span to
   control.stamp_crossing.dst_span_synchroniser.meta: stage 1 of 2 (...) must feed one flip-flop of its
   own clock and nothing else, and feeds control.stamp_crossing.dst_span_synchroniser.q, scan_lockup_0_0

The stitch only kept first stages off chain ends. It now also swaps a first stage that stands ahead of a
change of domain with an earlier flop of its domain (two moves on chain 0), and both crossings and
structure pass on the stitched placement. R5 was started again with that stitch.

The four-state simulation, the scan shift simulation and the clock report each found that the offset
schedule named its buffers and their nets alike (``clk_sched_result14847`` was both), which is not
legal Verilog and breaks the reading of a SPEF. The nets now have their own prefix. R5's netlist still
has the clash, so R5 is not the database for sign-off. R7 repeats it with the fix.

After the tree, the clk_core insertion at SS was 375.8 ps against 350. In a trial of the tree alone
(no schedule, placement parasitics), BUFx16f with a buffer every 100 um cut the levels below the root
from 6-7 to 3-4 and moved the mean arrival 35 ps earlier. R6 put that into the flow. After the
schedule, though, R6 measured worse on every clock figure but insertion, so the flow went back to BUFx12.

Hold repair in the flow sees ``scan_clk`` on every flop, because ``scan_en`` is left free so that the
shift paths are repaired. The first repair after the tree therefore started at -219 ps on the
synchroniser first stages, whose functional paths ``scan_clk`` clocks through two different trees.
Those 1,529 buffers carry no function in either mode but cost 0.65% of the cell area.

Figures
-------

SS unless stated. Clock figures from ``flow/clock_report.tcl`` with placement parasitics, against the
mean arrival at unscheduled registers.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (BUFx12)
     - R6 (BUFx16f, 100 um)
   * - clk_core insertion (limit 350 ps)
     - 375.8
     - 365.4
   * - clk_core skew (limit 80 ps)
     - 62.1
     - 99.4
   * - insertion and skew at FF
     - 219.4, 48.3
     - 231.4, 91.6
   * - scheduled groups off plan at SS (of 28)
     - 5
     - 13, and 3 deskew FIFOs 16 to 28 ps late
   * - scheduled groups off plan at FF (of 28)
     - 0
     - 11, and 2 deskew FIFOs 17 to 19 ps late
   * - clk_core tree nets
     - 2,278
     - 1,413

R5 from the tree to the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (8 threads)
   * - clock tree and schedule
     - setup WNS -50.4 ps on 19 endpoints, repaired to +8.3 ps; 963 hold endpoints, 1,529 hold buffers
     - 15 min 30 s
   * - global routing
     - no overflow; 976,891 um; usage M2 48%, M3 36%, M4 26%, M5 11%, M6 22%, M7 1%; 1,999 hold
       endpoints at SS and FF; 121,694 cells
     - 23 min 32 s
   * - detailed routing
     - 39,613 violations after the first pass, 0 after the last; peak memory 39.8 GB
     - 61 min 2 s
   * - fill, final report, GDS
     - GDS written
     - 5 min

On the final database of R5 (``make targets``, placement parasitics): clk_core setup +9.3 ps and hold
+7.8 ps at SS, hold -11.4 ps on 6 endpoints at FF; 4,163 hold buffers, 303.5 um2, 1.74% of the
standard-cell area (limit 10%); 7,870 SLVT cells of 121,694, 6.47% (limit 25%). The flow's final
report gave a worst static drop of 14.2 mV on VDD and 15.0 mV on VSS at SS with its own default
activity, 2.3% and 2.4% of 0.63 V. Sign-off's drop comes from its own workload and corner.

Not done or not checked
-----------------------

- No sign-off run was made on R5, because its netlist has the name clash. R7 is the database for it.
- The plan's non-default rule on the whole clk_core tree is still not applied (28 of 2,278 nets).
- The tree trial for R6 measured only the tree, and the schedule then undid the gain. Neither a larger
  search for the SRAM taps nor a different result-register chain was tried with BUFx16f.
