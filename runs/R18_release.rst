==========================================================
R18: the current RTL laid out, stopped in detailed routing
==========================================================

R18 was the first release run of release 1.4: one ``make signoff SIGNOFF_FLAGS=--record`` at 9bfeedc in a
fresh clone whose build folder was empty at the start, with the locked limits beside the clone, at
eight threads. Its RTL is R17's with the deskew's new start rule, so this record gives that change and
its tests, and the flow as far as it has run. A first build of the same RTL at 2fac3a4 reached global
routing, where the stock hold repair stalled as R17's had, and the hold repair was changed (below).

The deskew start rule
---------------------

R17's rule took, on each lane, the first set of a run of identical sets as that lane saw it. When one
lane's run started at a later set, its start was paired with the other lanes' first set. Two inputs
showed it (review row D7):

- 8b/10b: the earliest lane loses lock in idle and relocks on the commas of TS1 1 to 4 while the other
  lanes are 5 to 9 words later. Its first set after lock, TS1 5, was its start.
- 64b/66b: one lane 8 to 10 words late, and a line error reads an early lane's second TS1 as an unknown
  set. The early lane's third TS1 became its start.

The lanes then ran 64 bytes apart through the training sets, fell out of step where the training ended,
and lost the packets up to the next SKIP (180 of 200 in every round). A set is now a start only if the
byte before its COM was received since the lane's lock change and is not the last byte of a set of its
kind, and no unknown set lies within its length before its COM (ec06c59). A lane that locks within a
run, or whose first set of the run is damaged, then has no start for that run, and the lanes align on
the first set of the next kind.

Two cases fail on R17's RTL and pass on R18's (bench lines):

.. code-block:: text

   relock of the earliest lane in a TS1 run counters: FAIL (51 of 752)
     bank 8 index 0 to 3: 136..139, expected 151..154
   flipped lane number in a 64b/66b TS1 counters: FAIL (51 of 752)
     bank 8 index 0 to 3: 135..138, expected 150..153

.. list-table::
   :header-rows: 1

   * - case (run)
     - input
     - R17's RTL
     - R18's RTL
   * - relockearly (lockslip)
     - three rounds, the other lanes 200 to 387 bits later
     - 565 of 625 packets in the model, 51 counters wrong on the RTL
     - 625 of 625, 752 of 752 counters
   * - tsflip64 (encchange)
     - three rounds, one lane 269 to 330 bits late, the flip on lanes 0, 1 and 2 in turn
     - 564 of 624 packets in the model, 51 counters wrong on the RTL
     - 624 of 624, one unknown set on each flipped lane, 752 of 752 counters

A unit probe of the deskew lane then found that an unknown set earlier in the same lane word as a SKIP's
COM did not bar that SKIP (review row D8), and 2fac3a4 compares those too. The case skipunknown
(lockslip run, b36fa15) fails on ec06c59's lane and passes on 2fac3a4's:

.. code-block:: text

   CHECK unknown set before a SKIP in one lane word counters FAIL at 145695.2 ns: bank 4 index 12 copy 0: 2, expected 1
   CHECK unknown set before a SKIP in one lane word counters FAIL at 145743.2 ns: bank 4 index 13 copy 0: 3, expected 2
   CHECK unknown set before a SKIP in one lane word counters FAIL at 146847.2 ns: bank 6 index 4 copy 0: 1, expected 0

The case was added after R18 started, so the bench of R18's own sign-off run at 2fac3a4 does not play
it. The RTL is the same. The same probe showed the
model stopping with TypeError on an unknown set after another; the model now skips unknown sets before
that comparison. R18's first start, at ec06c59, was stopped in its clock tree stage when D8 was found,
and the run began again from an empty build folder at 2fac3a4.

Flow
----

The figures of this section up to global routing are the first build's, at 2fac3a4. No input of
synthesis, floorplan, placement, the scan stitch or the clock tree changed between 2fac3a4 and 9bfeedc,
so the release run builds those stages again from the same inputs at the same thread count. It did:
the databases of every stage from synthesis to detailed placement have the same SHA-1 in both builds
(1_synth af3dd08b3f62471f1c56, 3_5_place_dp 24c1bd8ba07bdf4227fd, from the flow's own log lines), and
the scan stitch wrote the same chain table. The clock tree stage's database matches too (4_1_cts
d490c237617a445d1c6a in both), so the tree figures below are the release run's as well. The release
run had started global routing when a session ended, and resumed at 9bfeedc in the same build folder.

Synthesis, floorplan, placement and the scan stitch took 31 minutes: 125,147 cells after synthesis
(R17: 125,097) and 19,315 scan flops in 16 chains of 1,207 or 1,208 with 2 lockups (R17: 19,275). The
40 new flops are the deskew lanes' copy of the byte before a word. The clock tree stage took 46 minutes
and inserted 1,961 hold buffers against 1,038 endpoints. Its clock report, with placement wires:

.. code-block:: text

   SS
   FAIL insertion at the latest unscheduled register (ps)              373.0  <= 350.0
   PASS skew at unscheduled registers (ps)                              57.1  <= 80.0
   INFO latest deskew.read_index[6]$_DFFE_PP_/CLK 373.0 ps, earliest g_lane[0].lane.align_8b10b.decode_comma_at[3]$_DFF_P_/CLK 315.9 ps
   INFO mean 340.4 ps, earliest -24.5 and latest +32.7 ps against it
   FAIL deskew.lanes\[0\].write_side.fifo.sram/rclk, unscheduled       +16.9  +0 +-15.0
   INFO clk_core setup WNS      5.2 ps  TNS        0.0 ps  0 failing endpoints
   INFO clk_core hold  WNS     12.6 ps  TNS        0.0 ps  0 failing endpoints
   FF
   INFO insertion 239.7 ps at the latest register, skew 53.0 ps (limits apply at SS)
   INFO clk_core hold  WNS    -25.0 ps  TNS    -4186.5 ps  675 failing endpoints

Every bank SRAM and every result group is within plan at SS. The latest register is the same as in
R17's tree stage (358.7 ps there, +20.7 against a mean of 338.1), but lane 0's FIFO read clock arrives
16.9 ps after the mean and the deskew's read-address registers, which the tree moves onto their FIFO's
clock buffer, 32.7 ps after it. The path to that register, read from the tree stage's database at SS:

.. code-block:: text

   SINK deskew.read_index\[6\]$_DFFE_PP_ 373.0 ps
      <- clk_sched_sram19576                                 BUFx12_ASAP7_75t_L   out 353.1 ps  fanout 9  at 20.6 160.7
      <- clkbuf_5_11_0_control.config_crossing.dst_clk_regs  BUFx12_ASAP7_75t_SL  out 291.2 ps  fanout 5  at 31.4 126.6
      <- clkbuf_3_2_0_control.config_crossing.dst_clk_regs   BUFx12_ASAP7_75t_SL  out 255.4 ps  fanout 4  at 49.1 116.9

The schedule hung lane 0's FIFO buffer on a level-5 tap 35 um away, and the buffer then took 62 ps with
its wire to the FIFO's corner of the die, where the read-index registers follow it 20 ps later over
their leaf wire. The clock trim after routing changes only the bank SRAMs' and the result groups'
sub-trees, so this branch keeps its place until sign-off's extraction judges it. R15's tree stage read
its mean 27.3 ps above that extraction.

Global routing had no overflow (27.35% of the resources in use) and repaired setup from -40.7 ps (288
endpoints) to +5.2 ps. Hold repair then found 5,086 endpoints below the 15 ps margin, the worst at
-41.3 ps of hold slack (the repair's WNS and TNS columns give the slack itself). By iteration 960 only
two endpoints had negative slack, -4.7 ps in all, and from there to iteration 1,950 it stood still
while it added a buffer an iteration:

.. code-block:: text

   Total          5105443       1396087           27.35%             0 /  0 /  0
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -40.659 |   -43139.8 |    -2307.4 |    288 | parser.carry_long_q$_DFFE_PP_/D
    final |       0 |     209 |      131 |      3 |    23 |    +0.1% |    5.208 |   -40792.1 |        0.0 |      0 | ...
          0 |       0 |       0 |            0 |    +0.0% | -41.259 | -7232.914 | control.config_crossing.dst_request[2]$_DFFE_PP_/D
        960 |       0 |    1993 |            0 |    +0.7% |  -2.649 |  -4.659 | g_lane[0].lane.entry_word[627]$_DFFE_PP_/SI
       1950 |       0 |    2995 |            0 |    +1.0% |  -2.649 |  -4.659 | g_lane[0].lane.entry_word[627]$_DFFE_PP_/SI

R17 had done the same at -7.7 ps. The repair would have gone on to its buffer limit, a fifth of
the instances, so the stage was stopped. Global routing now repairs setup as before and hold in rounds
(flow/grt.tcl), and stops once a round lowers the total shortfall against the margin by less than 1 ps.
The first form of the rounds (738c0b1) bounded each by -max_iterations 100, which the hold loop ignores:
its first round on the first build's tree passed iteration 250. A trial on the tree stage's database
showed that -max_passes 20 does not bound it either, and that -max_buffer_percent 0.1 does, ending the
call at 137 buffers with RSZ-0060, after which a second call went on (TNS -44,576.7, then -41,227.9 ps).
From 9bfeedc each round is bounded so, and the release run started again from an empty build folder at
that commit. The first build's tree was routed again at 9bfeedc as a check of the rounds. Each round
placed 137 to 139 buffers and ended on RSZ-0060, and the worst hold slack rose from -41.3 ps to
-0.6 ps at the end of round 13 and +0.3 ps at the end of round 14, past the endpoints that had held the
stock repair. The rounds then went on towards the margin (4,097 endpoints below it at the start of
round 15, 5,436 after round 23), and the check was still running when the session ended:

.. code-block:: text

   GRT hold before repair: 9930 endpoints below the margin, 76780.9 ps short in all
   GRT hold round 1: 9884 endpoints below the margin, 75103.8 ps short in all
   GRT hold round 14: 8044 endpoints below the margin, 36156.5 ps short in all
       final |       0 |     138 |            0 |    +0.0% |  -0.598 | -14.296 | g_lane[1].lane.align_8b10b.word_data[2]$_DFF_P_/SI
       final |       0 |     139 |            0 |    +0.0% |   0.331 |   0.000 | parser.header_vl_q[3]$_DFFE_PP_/SI
   [INFO RSZ-0046] Found 4097 endpoints with hold violations.

The rounds' own count, from find_timing_paths, lists about twice the endpoints that the repair finds
below the margin (9,930 against 5,086 at the start); why was not found, and the rounds only compare it
with itself from one round to the next. The comment at the head of flow/grt.tcl described the stalled
endpoints as short of the margin rather than below zero; c241315 restates it, comment only, so the
script runs as at 9bfeedc.

The release run's global routing
--------------------------------

The release run resumed in global routing at 9bfeedc and repeated the check's rounds exactly (round 14:
8,044 endpoints below the margin, 36,156.5 ps short in all, in both). Its rounds ran to the end: 41
rounds, 5,629 hold buffers, and from the end of round 14 every endpoint had positive hold slack. The last round
ended on its own at 66 buffers with no endpoint below the margin, so the rounds stopped on that test, not
on the 1 ps gain or the round limit. The stage took 1 hour 54 minutes (6,822 s) at 4.6 GB, and left
135,035 cells; the incremental global routing after repair wrote no congestion report (no overflow), and
no antenna was found.

.. code-block:: text

   GRT hold before repair: 9930 endpoints below the margin, 76780.9 ps short in all
   GRT hold round 14: 8044 endpoints below the margin, 36156.5 ps short in all
   GRT hold round 30: 3028 endpoints below the margin, 3702.2 ps short in all
   GRT hold round 39: 419 endpoints below the margin, 68.8 ps short in all
   GRT hold round 40: 130 endpoints below the margin, 6.6 ps short in all
       final |       0 |      66 |            0 |    +0.0% |  15.000 |   0.000 | error_front.in_inc_q[20]$_DFF_P_/SI
   GRT hold round 41: 0 endpoints below the margin, 0.0 ps short in all
   5_1_grt                         6822           4643 0f6317d31638a7143530

Detailed routing (stopped)
--------------------------

Detailed routing started at 02:20 on the global routing stage's database, at eight threads. Its first
pass took 58 minutes and left 45,644 violations, its second 74 minutes and left 6,132, its third 55
minutes and left 4,502, with a peak of 40.7 GB of the machine's 47. The fourth pass had begun (10%
at 05:46) when the session ended, and the stage was stopped there. It saves no database before its end, so the run was to resume at 9bfeedc
from global routing's database (5_1_grt 0f6317d31638a7143530). R14's detailed routing took 109 minutes in all.

Before the next session the machine was replaced, and the build folder with it, so none of R18's
databases remain and the run cannot resume at 9bfeedc. The release run starts again from an empty build
folder as R19, at e227eb8. Between 9bfeedc and e227eb8 only documents, run records and the head comment
of flow/grt.tcl changed, so R19 runs the same stages on the same inputs at the same thread count.

CI dry runs
-----------

Each dry run cloned the repository afresh and ran ``bash .ci/run`` with an empty HOME, beside R18's
layout runs at eight threads, and passed 6 of 6 steps: at 6a12270 in 29.5 minutes, at 8e46cb5 in 37.1,
at 73dbb56 in 32.5, and at c241315 in 29.2, beside the release run's hold rounds in global routing.
