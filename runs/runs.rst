====
Runs
====

Every run of the flow that decided something, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainties. Slack at placement uses ideal clocks and placement parasitics, and slack
of R7 to R9 the parasitics that sign-off extracted. Hold is at SS and FF where both are given.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - clk_core WNS / TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - 2233149
     - synthesis, DATA_VLS 4, 8, 15
     - 116,289 / 118,093 / 121,864
     - not run
     - not run
     - not run
     - not run
     - 17,700 / 18,000 / 18,400
     - S1: trial synthesis, DATA_VLS
   * - R1
     - 70834e7 (in progress)
     - detailed placement, DATA_VLS 8
     - 118,318
     - -42.1 / -235.8, then +6.3 / 0
     - not run
     - not run
     - not run
     - 19,761 at 54%
     - R1: first placement of the design
   * - R2
     - a9dd2b7
     - detailed placement, DATA_VLS 4
     - 113,664 placed
     - +10.3 / 0
     - not run
     - 0.78% of tiles at the end of global placement
     - not run
     - 19,386 at 52.9%
     - R2: placement at DATA_VLS 4
   * - R3
     - a9dd2b7
     - scan chains on R2
     - 18,817 scan flops, 2 lockup latches
     - shift setup +4467, hold -0.56 (scan_in to first flop)
     - not run
     - not run
     - not run
     - unchanged
     - R3: scan chains on the placed design
   * - R4
     - a9dd2b7
     - clock tree and offset schedule on R2, trial outside the flow's targets
     - 388 hold buffers added
     - setup +9.7; insertion 382.7 and skew 89.0 at SS
     - SS -1.7 (3 endpoints); FF -28.7 (1,330, not repaired)
     - not run
     - not run
     - hold buffers 28.3
     - R4: clock tree and offset schedule (trial)
   * - R5
     - 689e9e6
     - GDS, from R2's placement through the scan stitch, tree, routing and fill
     - 121,694
     - +9.3 / 0 (placement parasitics)
     - SS +7.8; FF -11.4 (6 endpoints), estimated
     - none at global routing
     - 0 after detailed routing
     - 17,393 cells
     - R5 and R6: first pass to GDS, and a faster tree tried
   * - R6
     - ddeabf2
     - clock tree with BUFx16f, stopped after the tree
     - not counted
     - +9.9 / 0; insertion 365.4 and skew 99.4 at SS
     - FF -45.5 (2,833, before routing repair)
     - not run
     - not run
     - not counted
     - R5 and R6: first pass to GDS, and a faster tree tried
   * - R7
     - 21a8e86
     - GDS and a whole sign-off run (FAIL, 23 checks pass)
     - 121,694
     - -14.0 / -31.1 (extracted, 4 endpoints)
     - SS +1.2; FF -3.2 (2 endpoints); shift -76.8 (outputs)
     - none at global routing
     - 0 (router); DRC and LVS pass
     - 17,393 cells, hold buffers 303.5
     - R7: routed database and whole sign-off
   * - R8
     - 5adb29a (ECO), R7 before it
     - ECO on R7's routed database: trials with new cells, then threshold-voltage swaps only
     - 121,694 (4 cells swapped)
     - +17.2 / 0 (sign-off, extracted)
     - SS +0.9; FF -3.2 (2 endpoints); shift -76.7 (outputs), unchanged
     - not run
     - router trials stopped at 1.5 million violations; final database has R7's wires
     - unchanged
     - R8: ECO trials on the routed database of R7
   * - R9
     - 7650aad (flow), ec1cc3c (ECO)
     - whole flow from synthesis to GDS with the ECO; partial sign-off runs
     - 117,667 after synthesis; 133,418 standard cells final
     - +5.6 / 0 (extracted; -2.3 before the ECO's one swap)
     - SS +20.7; FF -1.6 (3 endpoints), both modes
     - none at global routing
     - 0 (router); LVS passes, DRC not run
     - hold buffers 1,045.0 (14,335 cells)
     - R9: the whole flow again, with the ECO and margins
   * - R10
     - a working tree ahead of e0f8499: parser of L1 to L4 with the whole-LRH mask, bank 13's 21-entry
       queue, no RTL-comparison fixes; flow between 5d56d13 and 8a0fe44 (see its record)
     - global routing; detailed routing stopped after three passes
     - 122,694 after synthesis; 130,728 standard cells at global routing
     - -20.6 / -146.8 placed (ideal clocks); +5.2 at global routing (estimate)
     - SS +29.4; FF +9.7 at global routing (estimate, functional mode)
     - none at global routing
     - 9,468 after three router passes, 3,719 RECTONLY on the double-width clock rule
     - hold buffers 552.2 (7,575 cells) at global routing
     - R10: new parser and bank queue, the new clock schedule, to GRT
   * - R11
     - 9f7389f
     - detailed placement with its checks; the clock tree was stopped at the landing time
     - 122,968 after synthesis
     - -3.3 / -4.6 placed (ideal clocks, result registers only; others +15.9 or more)
     - not run
     - not run
     - not run
     - 18,382.8 at synthesis, 54.7% of the core
     - this row (placement of the committed RTL)
   * - R12
     - 069ac3a (flow from synthesis), 82b9c89 (ECO)
     - whole ``make signoff`` from a clean checkout: GDS, sign-off, scan, xprop, targets, views
     - 122,968 after synthesis; 131,507 standard cells final
     - +6.0 / 0 (extracted; -13.0 on 9 endpoints before the swap ECO)
     - SS +16.0, FF +7.6 (functional); shift +5.3 at FF
     - none at global routing
     - 0 (router); DRC and LVS pass
     - 18,312.9; hold buffers 576.1 (7,902 cells)
     - R12: the whole sign-off run for release 1.0
   * - R13
     - 6e01f4a (scan stitch and clock tree on R12's placement), fdf8433 (sign-off and views)
     - ``make final`` then ``make signoff`` from the scan stitch on: GDS, sign-off (SIGNOFF PASS), scan,
       xprop, targets, views
     - 122,968 after synthesis (R12's); 131,499 standard cells final
     - +6.2 / 0 (extracted; -24.3 before the swap ECO of 12 cells)
     - SS +17.0, FF +8.9 (functional); shift +2.8 at FF
     - none at global routing
     - 0 (router); DRC and LVS pass
     - 18,315.7; hold buffers 571.2 (7,835 cells)
     - R13: scan port repeaters, two-level result groups and the sign-off pass
   * - R14
     - d68bf58 (every stage, from an empty build folder)
     - whole ``make signoff`` from a clean checkout: GDS, sign-off (SIGNOFF PASS), scan, xprop, targets,
       views
     - 122,968 after synthesis; 131,499 standard cells final
     - +6.2 / 0 (extracted; -24.3 before the swap ECO of 12 cells)
     - SS +17.0, FF +8.9 (functional); shift +2.8 at FF
     - none at global routing
     - 0 (router); DRC and LVS pass
     - 18,315.7; hold buffers 571.2 (7,835 cells)
     - R14: the whole sign-off run from an empty build folder
   * - R15
     - 17d832e (synthesis to scan stitch), f220254 (clock tree and routing), 4e00764 (trim to views)
     - whole ``make signoff`` from an empty build folder, lock beside the clone: clock trim, GDS, sign-off
       (SIGNOFF PASS), scan, xprop, targets (all offsets within plan), views
     - 122,968 after synthesis; 131,307 standard cells final
     - +6.7 / 0 (extracted; -10.7 before the swap ECO of 13 cells)
     - SS +17.9, FF +7.3 (functional); shift +5.3 at FF
     - none at global routing
     - 0 (router); DRC and LVS pass
     - 18,302.0; hold buffers 556.7 (7,636 cells)
     - R15: the clock trim on the routed layout, release 1.3
   * - R16
     - d3e0a0a and later (ECO 1 patches on release 1.3's RTL); layout R15's final database
     - ECO 1: netlist change and placement of the new cells, incremental routing trials (not converged)
     - 91 cells added, 70 removed (netlist); no final database
     - not run
     - not run
     - not run (incremental global routing of 217 nets)
     - 943 after the first pass, 350 after the second, then DRT-1231 on scan pins (trials 4 to 6)
     - not run
     - R16: ECO 1 on release 1.3's layout (not converged)
   * - R17
     - 07cf6f6 (synthesis to scan stitch), 12f84e3 (clock tree on)
     - clock tree; global routing stopped in its hold repair at a session's end, not resumed
     - 125,097 after synthesis; 19,275 scan flops
     - +5.0 at the tree stage; -54.2 at global routing, repaired to +5.3 (placement and global-route wires)
     - SS +12.4 at the tree stage; at global routing 4,773 endpoints below the margin, worst -7.7 ps after 1,400 iterations
     - none at global routing
     - not run
     - not run
     - R17: the repaired RTL laid out, stopped in global routing
   * - R18
     - 9bfeedc (a first build at 2fac3a4 to global routing)
     - release run through global routing (databases to the clock tree equal to the first build's); stopped in detailed routing, its databases lost with the machine
     - 125,147 after synthesis; 19,315 scan flops; 135,035 after global routing
     - +5.2 at the tree stage; -40.7 at global routing, repaired to +5.2
     - SS +12.6 at the tree stage; at global routing 5,086 endpoints below the margin, worst -41.3, then none below it after 41 rounds (5,629 buffers)
     - none at global routing
     - not run
     - not run
     - R18: the current RTL laid out, stopped in detailed routing
   * - R19
     - e227eb8 (every stage, from an empty build folder)
     - whole ``make signoff`` from a clean checkout: GDS, sign-off (clocks fails on clock slew at TT), and
       beside it scan, xprop, targets (three result groups out of plan), paths, views (check fails on
       scan_in[0]'s arcs)
     - 125,147 after synthesis; 135,035 standard cells final
     - +5.1 / 0 (extracted; -24.6 before the swap ECO of 21 cells)
     - +5.7 at FF in both modes
     - none at global routing
     - 0 (router)
     - 7,716 hold buffers, 562.5 um2
     - R19: the current RTL laid out, release 1.4
   * - R20
     - the current RTL; flow at 9d69a21 (in progress)
     - release run with the schedule's mends: synthesis to placement at ac9e23f, then the stitch and
       the tree stage again at each schedule commit up to 9d69a21 in the same clone; tree stage done
       (tree-stage estimate: insertion 354.1 ps, skew 39.9 ps at SS, every offset in plan, clock slew
       51.4 ps at TT), global routing started
     - 125,147 after synthesis (as R19); 19,315 scan flops
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - R20: the current RTL laid out again, with the schedule's mends
