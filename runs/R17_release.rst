===============================================================
R17: the repaired RTL laid out, stopped in global routing
===============================================================

R17 was a release run for release 1.4: one ``make signoff`` in a fresh clone whose build folder was
empty at the start, with the locked limits beside the clone. Its RTL carries six repairs of release
1.3's RTL and ECO 1's read grant for bank 13 (``READ_FIRST`` on ``error_bank``), and its target script
judges clk_core insertion at the latest unscheduled register. This record gives the repairs and their
tests, the review of the repaired deskew rules, and the flow as far as it has run.

Repairs and their tests
-----------------------

Each repair has a bench case that fails on the RTL before it and passes after it. The lines below are
the bench's own, on release 1.3's RTL with ECO 1's change (the RTL before the repairs):

.. code-block:: text

   CHECK disparity by sub-block counters FAIL at 37775.2 ns: bank 0 index 1 copy 0: 15, expected 2
   CHECK disparity by sub-block counters FAIL at 40079.2 ns: bank 3 index 1 copy 0: 16, expected 2
   CHECK no encoding change at a core reset FAIL at 42979.2 ns: bank 4 index 14 reads 1 just after the core reset with ENCODING 1
   CHECK training runs counters FAIL at 57715.2 ns: bank 8 index 0 copy 0: 68, expected 98
   CHECK ten-word skew 8b/10b counters FAIL at 30675.2 ns: bank 8 index 0 copy 0: 25, expected 194
   CHECK ten-word skew 64b/66b counters FAIL at 46135.2 ns: bank 8 index 0 copy 0: 0, expected 109
   CHECK credit error storm counters FAIL at 43195.2 ns: bank 13 index 14 copy 0: 144, expected 400
   CHECK flagged COM counters FAIL at 39811.2 ns: bank 5 index 4 copy 0: 0, expected 1
   CHECK comdisparity peer reports FAIL at 35732.5 ns: 15 peer reports seen, 22 expected

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
     - case (run)
     - before
     - after
   * - disparity after a bit error
     - disparity from the whole symbol's ones count; D0.0 has five ones in sub-blocks of opposite sign
     - disparity by sub-block (lmon_decode_8b10b, lmon_align_8b10b)
     - disparity (errors)
     - 15 and 16 disparity errors on a lane for 2, lock lost
     - 752 of 752 counters
   * - encoding change at a core reset
     - CONFIG loaded at the edge that ends the deskew's reset, with the select following the old value
     - the select follows CONFIG one cycle more (lmon_deskew)
     - last phase (resets)
     - bank 4 index 14 reads 1
     - 0
   * - training sets under skew
     - each lane's latest start of any kind, and runs of identical sets
     - no start within a set's length after its own kind or a flagged byte, starts per kind, lock changes
       clear their own lane (lmon_deskew_lane, lmon_deskew)
     - training (lockslip)
     - 68 of 98 packets
     - 98
   * - nine-word skew
     - a start usable for ten words from its COM, recorded two words after it
     - 14 words
     - skew, skew64 (encchange)
     - 1 of 6 alignments in 8b/10b, none in 64b/66b
     - all
   * - credit errors starved
     - the rotating priority was loaded with the entries below the last pick
     - the entries above it (lmon_credit)
     - creditstorm (fcburst)
     - 144 of 400 on VL 2 and VL 3
     - 400
   * - flagged COM
     - classification and the in-step comparison read no error flag
     - both do (lmon_deskew_lane, lmon_deskew)
     - comdisparity (lockslip)
     - an unknown set, out of step, 15 of 22 peer reports
     - as expected

A sweep of 1,204 bench runs on the repaired RTL, outside the bench, aligned every skew up to 516 bits
(12.9 words) in 8b/10b and 431 bits in 64b/66b, and paired the right SKIPs at a ten-word skew down to a
spacing of 11 words. The model and the RTL agreed in every run. The credit repair also explains the
diagnostic flood of R16, in which VL 3's FCCL errors read 66 against the model's 1,346.

The repaired deskew rules
-------------------------

The first repair of the deskew took a set as a start only when it did not directly follow one of its own
kind, kept one latest start per lane, and cleared every lane's starts at any lock change (c8932b0). A
review of that rule, made from the interface document and the plan alone, found four ways to a wrong or
lost alignment (review rows D1 to D4), and the rule was changed before layout (07cf6f6). Each has a
case in the lockslip run that fails on c8932b0's RTL and passes now:

.. code-block:: text

   CHECK damaged first TS1 counters FAIL at 72807.2 ns: bank 8 index 0 copy 0: 36, expected 46
   CHECK SKIP next to a TS1 counters FAIL at 86923.2 ns: bank 7 index 4 copy 0: 2, expected 0
   CHECK relock in a TS1 run counters FAIL at 101907.2 ns: bank 8 index 0 copy 0: 12, expected 17
   CHECK relock before the TS2 run counters FAIL at 116295.2 ns: bank 8 index 0 copy 0: 12, expected 17

Mutants on the repaired RTL give the same result as release 1.3 (``make function``): both items pass,
and one control mutant survives, the lost reset on lane 3's canonical-word valid.

clk_core insertion at the latest register
-----------------------------------------

``flow/clock_report.tcl`` now judges insertion at the latest unscheduled register at SS against 350 ps,
where it had judged their mean (348.0 ps in R15). R15's own worst setup path launched from
parser.inner_end2_q[3], a register with no scheduled offset, with the clock at 384.5 ps under the 1.05
late derate, about 366 ps at the midpoint that the script uses. The changed check was seen to fail on a
tree built with R15's settings (c8932b0's placement, placement wires):

.. code-block:: text

   FAIL insertion at the latest unscheduled register (ps)              397.8  <= 350.0
   PASS skew at unscheduled registers (ps)                              53.3  <= 80.0
   INFO latest g_lane[1].lane.entry_word[398]$_DFFE_PP_/CLK 397.8 ps, earliest g_lane[0].lane.align_64b66b.window[88]$_DFFE_PP_/CLK 344.5 ps
   INFO mean 379.9 ps, earliest -35.4 and latest +17.9 ps against it

On the repaired RTL's placement (07cf6f6) the latest register was lane 1's 8b/10b aligner, whose clock
gate the tree builder had put behind two delay buffers to balance it with the register tree, and which
arrived 34.8 ps after the mean. Every path from the clock pin passes the mux (56 ps at SS as an LVT
AO21x2, the largest stage) and eight or nine BUFx12 levels. Tree-stage trials, all with placement
wires at SS on 07cf6f6's placement:

.. list-table::
   :header-rows: 1

   * - tree
     - latest (ps)
     - mean (ps)
     - skew (ps)
     - offsets within plan
   * - R15's settings
     - 410.4 (lane 1 8b/10b aligner)
     - 375.6
     - 63.1
     - lane bank 0's code group at +39.1 (aimed at +50.6 for the routing's bias)
   * - SLVT mux and top three levels
     - 385.4 (the same register)
     - 348.6
     - 63.1
     - the same group at +38.6, every other within plan
   * - the same with sink clusters of 30
     - 385.8
     - 356.7
     - 90.6
     - not read (skew over the limit)
   * - SLVT mux, sink clusters of 30
     - 401.0
     - 372.1
     - 92.4
     - flow bank 2 at +43.0

Larger sink clusters moved the mean little and spread the leaves, so they were dropped. The rebalancing
of the gated branches, run alone on the three-level tree, took out one delay buffer (29.9 ps) and left
every aligner branch within -16.3..+15.7 ps of the register tree's mean.

R17's first tree stage at af462d3 (SLVT mux, four SLVT levels, the rebalancing) gave, with placement
wires at SS:

.. code-block:: text

   FAIL insertion at the latest unscheduled register (ps)              370.3  <= 350.0
   PASS skew at unscheduled registers (ps)                              54.7  <= 80.0
   INFO latest g_lane[0].lane.align_8b10b.current[20]$_DFFE_PP_/CLK 370.3 ps, earliest g_lane[2].lane.align_8b10b.word_data[2]$_DFF_P_/CLK 315.6 ps
   INFO mean 342.2 ps, earliest -26.6 and latest +28.1 ps against it
   FAIL g_lane_bank\[0\].code_bank.rd_data, 46 (mean +40.9, spread 6.2) +39.1..+45.3  +60 +-15

Two things were changed before routing, and the tree stage ran again at 12f84e3:

- Lane bank 0's code group had been aimed at +50.6 ps for a bias that R14 showed and R15 did not (R15's
  routing moved that group and flow bank 0's by about -3 ps, like every other group). From +69.8 ps the
  schedule took it one level up the tree, to -10.1 ps from that aim. Every group now aims at the plan.
- With six SLVT levels instead of four, the rebalancing took out the delay buffer above lane 0's 8b/10b
  gate in place of lane 1's, and on the same tree it left every gated branch's latest register within
  -3.7..+11.0 ps of the register tree's mean (four levels: -15.7..+20.0), with the mean 12 ps earlier.

R17's tree stage at 12f84e3, placement wires:

.. code-block:: text

   SS
   FAIL insertion at the latest unscheduled register (ps)              358.7  <= 350.0
   PASS skew at unscheduled registers (ps)                              43.6  <= 80.0
   INFO latest deskew.read_index[6]$_DFFE_PP_/CLK 358.7 ps, earliest g_lane[0].lane.align_8b10b.decode_data[3]$_DFF_P_/CLK 315.1 ps
   INFO mean 338.1 ps, earliest -23.0 and latest +20.7 ps against it
   FAIL g_flow_bank\[3\].flow_bank.small_ram.ram.sram/rclk             -42.3  -60 +-15
   FAIL g_flow_bank\[4\].flow_bank.small_ram.ram.sram/rclk             -43.2  -60 +-15
   INFO clk_core setup WNS      5.0 ps  TNS        0.0 ps  0 failing endpoints
   INFO clk_core hold  WNS     12.4 ps  TNS        0.0 ps  0 failing endpoints
   FF
   INFO insertion 231.8 ps at the latest register, skew 43.8 ps (limits apply at SS)
   INFO clk_core hold  WNS    -24.4 ps  TNS    -3454.2 ps  589 failing endpoints
   clock_report: 0 figures out of limits

.. list-table::
   :header-rows: 1

   * - tree stage, SS, placement wires
     - latest (ps)
     - mean (ps)
     - skew (ps)
     - offsets outside plan at SS
   * - release 1.3's settings (07cf6f6)
     - 410.4
     - 375.6
     - 63.1
     - lane bank 0's code group
   * - SLVT mux, four levels, rebalancing (af462d3)
     - 370.3
     - 342.2
     - 54.7
     - lane bank 0's code group (aimed at +50.6)
   * - SLVT mux, six levels, rebalancing, every group aimed at plan (12f84e3)
     - 358.7
     - 338.1
     - 43.6
     - the read and write clocks of flow banks 3 and 4, 2.3 to 3.2 ps late of -45

R15 measured its tree stage's mean 27.3 ps above sign-off's extraction. If the latest register moves
alike, R17's is near 331 ps at sign-off, but that bias was measured on the mean, so the insertion is
judged only on sign-off's parasitics. The two register files late of plan are within reach of the clock
trim after routing, which takes a register file's own buffer to SLVT (5 to 9 ps at SS). Hold at FF is
repaired from global routing on, where the fast corner joins. 125,097 cells after synthesis (release 1.3:
122,968) and 19,275 scan flops in 16 chains (18,987), mostly the deskew's starts of each kind.

Flow
----

R17 runs in one clone with the locked limits beside it and a build folder that was empty at the start.
Synthesis to the scan stitch ran at 07cf6f6 (39 minutes). The clock tree and everything after it run at
12f84e3 (the tree stage 38 minutes), after the tree stages at 07cf6f6 (release 1.3's tree settings) and
af462d3, and one started at 8e44185, had been replaced. No commit between 07cf6f6 and 12f84e3 changes
an input of synthesis, floorplan, placement or the scan stitch (the RTL, config.mk, the SDC and their
scripts), so their content stamps left those stages as they were.

Global routing started at 14:34 and was still repairing hold when the session ended, so it did not
write its database. Its routing had no overflow on any layer (27.3% of the resources in use, 1,024,690 um
of wire, 127,395 nets), and 8 slew violations were repaired with 16 buffers. Setup started at -54.2 ps
(error_bank.entry_old[6], 223 endpoints) and was repaired to +5.3 ps. Hold repair then found 4,773
endpoints, and from iteration 280 to 1,400 its worst endpoint stayed at -7.7 ps of hold slack (the
repair's WNS and TNS columns give the slack itself, not the shortfall against the margin) on
deskew.lanes[1].write_side.locked_before's scan input while the repair added buffers elsewhere:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          5105550       1394591           27.32%             0 /  0 /  0
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -54.207 |   -42310.7 |    -2791.7 |    223 | error_bank.entry_old\[6\]$_DFF_P_/D
    final |       0 |     119 |       25 |      1 |     1 |    +0.0% |    5.327 |   -40883.9 |        0.0 |      0 | parser.u_crc.g_engine\[0\].end_part_q\[24\]$_DFF_P_/D
       1400 |       0 |     946 |            0 |    +0.9% |  -7.697 | -39.061 | deskew.lanes[1].write_side.locked_before$_SDFF_PP0_/SI

That scan input is driven by the QN of g_lane[1].lane.align_8b10b.disparity_errors[0], a register on
the gated branch of lane 1's 8b/10b aligner, and the same net feeds four gates of the aligner's logic
(read from the tree stage's database). Why the repair did not buffer the scan input's branch alone was
not found. Over those iterations the total negative hold slack fell from -1,582.5 to -39.1 ps, with the
endpoints still below the 15 ps margin to come after it.

R17 was not resumed. The deskew's start rule changed after it (the interface document, section Ordered
sets and deskew), so the current RTL is laid out by a new release run, R18, from an empty build folder.
Not run in R17: the rest of global routing, detailed routing, the clock trim, the swap ECO, the final
report and GDS, sign-off, scan, xprop, targets, paths and the views.
