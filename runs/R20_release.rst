=================================================================
R20: the current RTL laid out again, with the schedule's mends
=================================================================

R20 is the release run that lays out the current RTL (unchanged since release 1.4) with the flow's mends
for release 1.4's three misses: the clock slew at TT, three result groups out of plan, and no timing arc
for scan_in[0]. It is one ``make signoff SIGNOFF_FLAGS=--record`` in a clone of its own, at eight
threads, with the locked limits beside the clone. This record gives the mends, the trials at the tree
stage that shaped them, and the run as far as it has gone.

The three misses of R19 and their causes
----------------------------------------

- Clock slew at TT, 85.7 ps against 60: lane 0's FIFO clock buffer sat at the FIFO's clock pins and
  also clocked the seven deskew read-index registers some 35 um away, at the end of its leaf wire; the
  error bank's 64 result registers hung in two halves of 32 on one BUFx12 each. On R19's tree (the
  clock tree database of d8af577 rebuilt in a work tree, 4_1_cts d490c237617a445d1c6a as in R18 and
  R19), flow/clock_slew.tcl read 80.1 ps at TT at deskew.read_index[6] with the tree stage's wire
  estimate (sign-off read 85.7 on the routed layout) and 37.6 ps at the error bank's registers
  (sign-off: 73.4). The estimate sees the first kind and not the second, which only the routing's wires
  show.
- Result groups out of plan: the same leaf wires spread the error bank's group over 20.1 ps at FF; the
  other two groups missed by 0.4 and 1.7 ps.
- No arc for scan_in[0]: the stitch took the domains by their flops' mean height, so chain 0 started on
  a clk_fab flop, while the functional SDC bounds scan_in[0] against clk_ref.

Mends
-----

- Scan (e40a081): the stitch takes the domains in the fixed order clk_ref, clk_fab, clk_core, and
  flow/check_scan_ports.tcl, run after the stitch, times each scan port against its chain in the
  functional mode. On R19's stitch (the stitch script of d8af577 on the same placement) it fails:
  ``FAIL scan_in[0]: budget against clk_ref, while its chain starts on control.ahb.hrdata[0]$_SDFFE_PP0P_/SI, a clk_fab flop``.
  On the new stitch it passes 32 of 32 ports; chain 0 starts on
  control.epoch_crossing.response_hold[16] (clk_ref).
- Result groups (ac9e23f): each group is split in halves across its longer side until each leaf has at
  most 16 registers within 20 um, under one head buffer.
- Read-index registers (dd59706, 506820a): a buffer of their own at their centroid, tapped, staged and
  sized so that they arrive with their FIFO's clock pin, and a last pass that re-taps SRAMs moved more
  than 8 ps from plan by the later steps.
- Clock slew checks (ac9e23f): flow/clock_slew.tcl at TT on the tree stage's estimate (before global
  routing) and on the routing's extraction (before the trim), each at 60 ps.

Trials at the tree stage
------------------------

Each trial built the clock tree and schedule on the same placement (3_5_place_dp 24c1bd8ba07bdf4227fd,
equal to R19's) and the new stitch, with the tree stage's wire estimate at SS:

.. list-table::
   :header-rows: 1

   * - schedule
     - result groups at SS
     - read-index registers against their FIFO
     - deskew FIFOs (plan 0 +-15)
   * - R19's (d8af577)
     - +51.0 to +69.2, spreads up to 7.7
     - on the FIFO's buffer
     - +0.6 to +16.2
   * - ac9e23f, index buffer fed from the FIFO buffer's input net
     - +42.2 to +70.0, spreads up to 5.0; two groups left 11.8 and 14.7 ps early by a move up the tree
     - -16.0 to -19.0 ps (BUFx4)
     - +15.2 to +28.6: the index buffers' wires slowed the FIFOs' tap nets
   * - fe5f3b7, index buffer hung from the FIFO's buffer
     - not reached
     - +44.9 ps (lane 0): the 35 um wire stays in front of it
     - not reached
   * - dd59706, index buffer tapped like an SRAM's
     - +51.0 to +70.0, spreads up to 5.0
     - -0.7 to +3.4 ps
     - +5.8 to +22.5: lanes 1 and 2 moved by the later steps
   * - 506820a, a last pass over SRAMs and read-index registers
     - +40.1 to +69.0: the last pass's SRAM re-taps moved lane bank 0's two groups 15 to 20 ps early
     - -1.2 to +2.6 ps
     - -4.2 to +7.0
   * - 506820a with seven tree levels at SLVT (main build, uncommitted config, the trial for 9d69a21)
     - +54.4 to +70.9, spreads up to 5.0
     - -2.1 to +3.9 ps
     - +0.7 to +4.2

The synthesis and placement are R19's (1_synth af3dd08b3f62471f1c56, 3_5_place_dp
24c1bd8ba07bdf4227fd in the flow's log lines). The trials of R19's schedule, ac9e23f, dd59706 and the
last row ran in the main build or a work tree, those of fe5f3b7 and 506820a in the release clone, whose tree stage was stopped and started again at each commit;
the stamps kept its synthesis and placement, and the stitch ran again on each new stamp with the same
result. At 9b33668 the last passes repeat in rounds until a round changes nothing.

The dd59706 tree, repaired and written, read at TT with its wire estimate (``make cts-slew``): worst
51.4 ps at lane 3's 64b/66b clock gate (a tree buffer's load, as before), 34.8 ps at the SRAM clock
pins, 13.3 ps at the read-index registers and 14.8 ps at the result registers. ``flow/clock_report.tcl``
on the same database put the latest unscheduled register at 379.7 ps at SS
(g_lane[0].lane.entry_word[507]), where R19's tree read 373.0 (at deskew.read_index[6]; sign-off then
read 342.2 against the limit of 350): lane 1's FIFO buffer, tapped on that register's level-5 tree net,
slowed the net. At 506820a the last pass moved that FIFO to another net.

With seven levels at SLVT, ``flow/clock_report.tcl`` on the repaired tree of that last trial put the
latest unscheduled register at 354.1 ps at SS (g_lane[1].lane.entry_word[495]), skew 39.9 ps, mean
334.5 ps, and ``make cts-slew`` read 51.4 ps at worst at TT (lane 3's 64b/66b clock gate), 34.9 ps at the
SRAM clock pins, 16.8 ps at the read-index registers and 14.8 ps at the result registers. 9d69a21 takes
seven levels (182 buffers at SLVT, 54 with six).

The run
-------

The release clone's ``make signoff`` was started at ac9e23f at 14:53 on an empty build folder and
stopped in its tree stage; it was started again at fe5f3b7, dd59706, 506820a and 9b33668, each stopped
in the tree stage when a trial showed a fault or, for 9b33668, a tree with more margin, and started
again at 9d69a21 at 18:16. Each start reused the stages whose stamped inputs had not
changed: synthesis to placement once built, the stitch again for e652ac2's SDC comment. At this record's
commit the tree stage of 9d69a21 had finished and global routing had started (19:20).

The tree stage of 9d69a21
-------------------------

The database (4_1_cts c040696de514f1922ed0 in the flow's log line) took 58 minutes. The last passes ran
three rounds (7, 4 and 4 changes; rounds 2 and 3 counted groups that an untrim tried and could not move).
On the tree stage's wire estimate, ``flow/clock_report.tcl`` reads:

- SS: latest unscheduled register 354.1 ps (g_lane[1].lane.entry_word[495]), skew 39.9 ps, mean
  334.5 ps; every SRAM within plan (-64.4 to +5.9 ps), every result group within +54.5 to +70.5 ps
  (plan +60 +-15).
- FF: insertion 226.1 ps, skew 39.4 ps; every SRAM and result group within plan, the groups at +34.8 to
  +47.1 ps (plan +33 +-15), the latest being g_lane_bank[2].set_bank at 0.9 ps inside the window.
- ``make cts-slew`` (TT, estimate): CLOCK SLEW PASS, worst 51.4 ps at lane 3's 64b/66b clock gate;
  34.9 ps at the SRAM clock pins, 16.8 ps at the read-index registers, 14.8 ps at the result
  registers.

Insertion and offsets are judged on sign-off's parasitics, which R19's tree moved by -30.8 ps at its
latest register; the clock trim after routing re-centres any group more than 7.5 ps from plan.

Still to run: global routing, detailed routing, ``make route-slew`` on the routing's extraction, the
trim, the ECO, the final stage, sign-off and the project's checks.
