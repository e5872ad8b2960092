==================================================
R13: scan port repeaters, two-level result groups
==================================================

R13 fixes the two slew misses of R12 at their cause and is the first run to end SIGNOFF PASS. It ran in
the release checkout, whose build folder held R12. The content stamps found synthesis, floorplan and
placement unchanged, so the run started again at the scan stitch on R12's placed database
(``make final THREADS=8 FLOW_THREADS=8`` at commit 6e01f4a). ``make signoff`` followed at fdf8433, whose
further commits change the bench, the views scripts, the views check, documents and the pending list,
and no flow stage's input. Synthesis to placement were therefore not rerun in R13, and a whole run from
an empty build folder at the final commit has not been made.

Causes and fixes
----------------

R12's scan input ``passthru.dsp_data[62]`` reached 344.5 ps of slew at SS because every scan port sits on
the south edge while a chain starts anywhere: its port buffer (BUFx2) drove 186 um of wire, and four
other scan-input nets ran 131 to 173 um without a repeater. The stitch now places a BUFx4 every 60 um on
each scan port's line, 54 in all, none driving more than 58 um.

R12's clock slew at TT (68.3 ps on g_flow_bank[1]'s result registers) came from one BUFx12 driving 46
registers over 14.5 x 14.6 um. The buffer's own output slew was 32.5 ps; the leaf wire's resistance
added the rest, and it also spread the group's arrivals by 18 ps at FF. Every result group of more than
24 registers now gets a two-level sub-tree, so all 14 groups have one.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R13
   * - worst scan-input slew at SS (limit 320 ps)
     - 344.5 ps
     - under the limit (electrical passes, 13 of 13 items)
   * - clock slew at TT (limit 60 ps)
     - 68.3 ps, 14 pins over
     - 57.9 ps (deskew.read_index[6]), 0 pins over
   * - largest result-group spread at FF
     - 18.1 ps
     - 7.1 ps

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - scan stitch
     - under 1 min
     - 16 chains, 2 lockup latches, 54 repeaters
   * - clock tree and schedule
     - 19.5 min
     - 14 result groups on two-level sub-trees; 242 tree nets on the double rule, 1,675 leaf nets on the
       default; 2,147 hold buffers
   * - global routing
     - 57 min
     - no overflow; 8 slew violations repaired with 14 buffers; setup +5.1 ps, hold +13.7 ps against the
       15 ps margin (RSZ-0064), SS and FF
   * - detailed routing
     - 97 min, 41 GB
     - 43,863 violations after the first pass, 0 after the last
   * - swap ECO
     - 4 min
     - before: setup -24.3 ps, hold +3.5 ps, 0 slew violations (flow's extraction, SS and FF together);
       12 threshold-voltage swaps; after: setup +6.2 ps
   * - final report and GDS
     - 6 min
     - 131,499 standard cells, 18,315.7 um2

Sign-off
--------

The command ran every check in both modes at SS, TT and FF in 30 minutes on eight jobs::

   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        39 of 39 items passed, 543 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adige_lmon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +6.2 ps at SS (functional) and +4,304.7 ps in shift. Hold is +17.0 ps at SS and +8.9 ps at FF
(functional), and +2.8 ps at FF in shift, on the input ``peer_in_fccl[0]``. Bench 12 of 12 (with the
new epoch cut sweep), coverage 98.99% of lines and 98.21% of branches, mutants 30 of 30 and control 19
of 20, gatesim, equiv and rtl (215 of 215 outputs; 19,976 of 20,098 registers proved, the rest clean
in 64 random runs), routing, DRC, LVS, power (68.0 mW) and IR drop (1.51% on VDD, 0.91% on VSS) pass.
The record check compared with R12's figures in runs/signoff.csv, and all lie within 2%. The lock check
was not applicable because the release checkout had no lock beside it.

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
     - every view built, with the new early views; the check passes with 0 failures, the models within
       0.1 ps of the block's latest and earliest clock to output, and every broken copy fails

The result groups' spread is now 2.0 to 7.1 ps, but their means still miss the plan. At SS
g_flow_bank[0] runs from +44.3 to +46.9 ps and g_lane_bank[0].code_bank from +73.7 to +78.8, against
+60 +- 15; at FF g_lane_bank[0].code_bank runs from +49.2 to +53.4 against +33 +- 15. At the clock tree
stage the schedule's own estimate had placed the two groups at +48.9..+50.0 and +64.4..+69.3, so the trim
stages (about 23 ps each at SS) leave up to 11 ps of error before routing, and the extraction moved
lane bank 0's code group 7 to 10 ps later. A finer trim step and a trim against the routed estimate are
the next attempts; neither has been made.
