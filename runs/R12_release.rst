=========================================
R12: the whole sign-off run for release 1.0
=========================================

R12 is one ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout, with its build folder empty
at the start. It began at commit 069ac3a. Three commits reached the checkout while it ran, each
before the stage that reads it, and none of them changed a file that an earlier stage had read:
7eddbe8 (the pending list), 82b9c89 (the main chain's ECO, taken before the ECO stage) and the
commit of this record, which changes only documents and the pending list. Every stage from synthesis
to the GDS ran once, apart from the ECO, which is described below.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4.5 min
     - 122,968 cells, 18,382.8 um2 (as R11)
   * - floorplan, scan swap
     - 1 min
     - the frozen outline, 229.068 x 163.620 um; 18,987 flops swapped to SDFH, 2 reset-synchroniser
       flops kept
   * - placement
     - 11 min
     - clk_core WNS -3.3 ps, TNS -5.1 ps at SS with ideal clocks, on result registers only (as R11)
   * - scan stitch
     - under 1 min
     - 16 chains, 2 lockup latches
   * - clock tree and schedule
     - 19 min
     - 28 read-address registers on their FIFO's clock buffer; 237 tree nets on the double-spacing
       rule, 1,663 leaf nets on the default; 2,198 hold buffers; setup +7.9 ps at SS (margin 5)
   * - global routing
     - 40 min
     - no overflow; 5,704 hold buffers; setup +6.2 ps and hold at the 15 ps margin, SS and FF
   * - detailed routing
     - 95 min, 41 GB
     - 43,966 violations after the first pass, 0 after the last
   * - ECO with new cells (stopped)
     - 55 min
     - extracted before the ECO: setup -13.0 ps on 9 endpoints, hold +7.6 ps, 1 slew violation.
       The repair made 9 threshold-voltage swaps and added no cell, but the incremental session took
       the wires off 29 nets, and the routing session ran full passes over the whole block: 1,370
       violations after the first (17 minutes), 1,042 after the second (21.5 minutes, 38 GB). It was
       stopped there.
   * - swap ECO
     - 4 min
     - the same 9 swaps, made on the routed database with every wire kept; setup +6.0 ps, hold +7.6 ps
       on the flow's extraction (SS and FF together)
   * - final report and GDS
     - 6 min
     - 131,507 standard cells, 18,312.9 um2

The ECO with new cells is now a target of its own (``make eco-cells``), and the main chain runs the
swap ECO, as R9 did. Why its routing session reroutes the whole block has not been found.

Sign-off
--------

The command ran every check in both modes at SS, TT and FF in 27 minutes on eight jobs::

   FAIL  electrical   11 of 13 items passed, 631 s
           fail slew/func/SS: 1 pins over; worst passthru.dsp_data[62]$_DFF_P_/SI 0.3445 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst passthru.dsp_data[62]$_DFF_P_/SI 0.3445 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 634 s
   FAIL  clocks       14 of 16 items passed, 1302 s
           fail slew/func/TT: 68.321 ps (at most 60), g_flow_bank[1].flow_bank.rd_data[2]$_DFF_P_/CLK; 14 of 18991 pins over
           fail slew/shift/TT: 68.321 ps (at most 60), g_flow_bank[1].flow_bank.rd_data[2]$_DFF_P_/CLK; 14 of 18991 pins over
   FAIL  record       11 of 16 items passed, 0 s
   SIGNOFF FAIL adige_lmon (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, among them bench, coverage (99.0% of lines, 98.2% of branches), mutants (30
of 30, control 19 of 20), gatesim, equiv, rtl (215 of 215 outputs; 19,976 of 20,098 registers proved,
the rest clean in 64 random runs of 20,000 cycles), crossings, routing, drc, lvs, power (67.8 mW) and ir
(1.50% on VDD, 0.91% on VSS). Setup is +6.0 ps at SS and hold +5.3 ps at worst (shift, FF). The lock
check was not applicable because the checkout had no lock to compare with.

The record check failed because runs/signoff.csv still held R7's figures. It was renewed with
``signoff run --record`` on the size, placement, exceptions, slack and routing checks of this
database. The two slew misses stand in the pending list, so a later run on this layout would end
SIGNOFF OPEN; that run has not been made.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make scan``
     - SCAN CHECK PASS (16 chains of 1,186 or 1,187 flops, 18,987 flops, 2 lockups); SCAN SHIFT PASS
       (20,016 bits, 0 errors)
   * - ``make xprop``
     - XPROP PASS
   * - ``make targets``
     - hold buffers 7,902 cells, 576.1 um2, 3.15% of standard-cell area; SLVT 5.37% of cells;
       clk_core at SS: insertion 346.8 ps, skew 46.6 ps, every offset within plan; at FF: insertion
       205.8 ps, skew 39.8 ps, 3 result groups past plan (below). The step failed on that FF report.
   * - ``make views``, ``views-check``
     - every view built (29 of 32 skew groups within plan at both corners); the check fails on the
       models' latest clock to output, faster than the block's by 6.4 ps on dsp_data[0] at SS, 3.7 ps on
       ahb_hrdata[0] at SS and 3.6 ps on dsp_data[0] at FF (3 ps allowed); the small top times clean at
       both corners, and both self-test inputs fail as they must

At FF the result registers of g_flow_bank[1] spread from +32.5 to +50.6 ps, g_lane_bank[0].code_bank
from +40.2 to +49.4 and g_lane_bank[2].set_bank from +39.4 to +49.1, against +33 +- 15 ps. Flow bank 1
is also the group whose clock pins break the TT clock slew limit, so its leaf is too long for one
buffer; this has not been examined further.
