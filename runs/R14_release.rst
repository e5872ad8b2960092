=====================================================
R14: the whole sign-off run from an empty build folder
=====================================================

R14 is one ``make signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone of commit d68bf58, with its build
folder empty at the start. No commit reached the clone while it ran. Every stage from synthesis to the
hand-off views ran once, in order, on this machine's installed tools. It repeats R13's inputs: R13 had
started at the scan stitch on R12's placement, and its later commits changed the bench, the views
scripts and check, documents and the pending list. R14 shows that the committed files alone rebuild the
signed-off layout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 6 min
     - 122,968 cells, 18,382.8 um2 (as R12)
   * - floorplan and placement
     - 13.5 min
     - placement ends at 01:11, 20 minutes into the run
   * - scan stitch
     - under 1 min
     - 16 chains, 2 lockup latches, 54 repeaters
   * - clock tree and schedule
     - 20 min
     - the schedule's estimates equal R13's line for line (g_flow_bank[0]'s results at +48.9..+50.0 ps,
       g_lane_bank[0].code_bank's at +64.4..+69.3); 2,147 hold buffers
   * - global routing
     - 55 min
     - no overflow; 8 slew violations repaired with 14 buffers; setup +5.1 ps, hold +13.7 ps against the
       15 ps margin (RSZ-0064), SS and FF
   * - detailed routing
     - 109 min, 41 GB
     - 43,863 violations after the first pass, 0 after the last
   * - swap ECO
     - 5 min
     - before: setup -24.3 ps, hold +3.5 ps, 0 slew violations (flow's extraction, SS and FF together);
       12 threshold-voltage swaps; after: setup +6.2 ps
   * - final report and GDS
     - 5.5 min
     - 131,499 standard cells, 18,315.7 um2
   * - sign-off (``signoff run``)
     - 27 min
     - SIGNOFF PASS
   * - scan, xprop, targets, views, views check
     - 41 min
     - below

Sign-off
--------

The command ran every check in both modes at SS, TT and FF in 27 minutes on eight jobs::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  bench        18 of 18 items passed, 128 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   13 of 13 items passed, 525 s
   PASS  slack        39 of 39 items passed, 530 s
   PASS  corners      11 of 11 items passed, 532 s
   PASS  macros       11 of 11 items passed, 728 s
   PASS  power        5 of 5 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   PASS  exceptions   3 of 3 items passed, 1342 s
   PASS  clocks       16 of 16 items passed, 1342 s
   PASS  constrained  19 of 19 items passed, 1342 s
   PASS  sdc          23 of 23 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  routing      5 of 5 items passed, 1622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adige_lmon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +6.2 ps at SS (functional) and +4,304.7 ps in shift. Hold is +17.0 ps at SS and +8.9 ps at FF
(functional), and +2.8 ps at FF in shift. Bench 18 of 18 items, coverage 98.99% of lines and 98.21% of
branches, mutants 30 of 30 and control 19 of 20, gatesim, equiv and rtl, routing, DRC, LVS, power
(68.0 mW) and IR drop (1.51% on VDD, 0.91% on VSS) pass. The record check compared with R12's figures in
runs/signoff.csv, and all lie within 2%. The lock check was not applicable because the release clone
had no lock beside it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make scan``
     - SCAN CHECK PASS (16 chains, 18,987 flops, 2 lockups); SCAN SHIFT PASS
   * - ``make xprop``
     - XPROP PASS
   * - ``make targets``
     - hold buffers 7,835 cells, 571.2 um2, 3.12%; SLVT 7,068 of 131,499 cells, 5.37%; clk_core at SS:
       insertion 348.4 ps, skew 47.5 ps; at FF: insertion 206.6 ps, skew 42.3 ps. The step fails on
       two result groups (below).
   * - ``make views``, ``views-check``
     - every view built; the check passes with 0 failures, the models within 0.1 ps of the block's
       latest and earliest clock to output, and each of the four broken copies fails

The result groups' offsets are R13's to the tenth of a picosecond. At SS g_flow_bank[0] runs from
+44.3 to +46.9 ps and g_lane_bank[0].code_bank from +73.7 to +78.8, against +60 +- 15; at FF
g_lane_bank[0].code_bank runs from +49.2 to +53.4 against +33 +- 15. Every other result group and
every register file is within plan at both corners, and the largest spread is 7.1 ps. The cause
stands as R13's record gives it: the trim stages of about 23 ps at SS leave up to 11 ps of error at
the clock tree stage, and the extraction moves lane bank 0's code group 7 to 10 ps later than the
tree's estimate. Three schedules have now been measured on extracted layouts: R9's (several leaves a group; 7
groups missed at SS and 4 at FF), R12's (one leaf buffer a group with trims both ways; every group
within plan at SS, 3 missed at FF by their spread) and R13's (two-level sub-trees; spread 7.1 ps at
most, 2 groups missed by their mean). The target stays in signoff/pending with R14's figures. The
attempts not yet made are a finer trim step than the BUFx2 and a trim against the global-routing
estimate.

Against R13
-----------

Every figure that R13's record and the README give was read again from R14's reports and
equals R13's: the sign-off figures (setup, hold in both modes at each corner, clock slew and
insertion, power, IR drop, cell count and area), the target script's lines, the clock-tree
schedule's estimates, the global-routing repair and the swap ECO's figures. Both layout pictures
drawn from R14's final database by ``make image-final`` are byte for byte the committed pictures
of R13. The flow is therefore repeatable at eight threads, and the committed files rebuild the
signed-off layout from an empty build folder.

The whole run, from the start of synthesis to the sign-off verdict, took 4 hours 3 minutes, and
4 hours 43 minutes to the end of ``make signoff``, whose last line reads ``signoff: 1 of 6 steps
failed`` (the target script, on the two result groups above), with the project's own steps and the views.
The integration notes' tables (clock insertion, power, scan chains, model against block) and the
plan's measured schedule were compared value by value with R14's reports and views output, and
equal them.
