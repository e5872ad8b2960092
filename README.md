# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout, cells by unit](runs/routed.png)

The picture is the final database of run R15 (release 1.3), drawn by flow/layout_image.py through
`make image-final`: standard cells coloured by the unit whose registers they feed (lanes in blue, deskew
violet, parser and CRC orange, credit pink, lane banks green, flow banks olive, error bank red,
pass-through brown, AHB, registers and crossings cyan, clock and repair buffers grey), the 18 register
files outlined and labelled, supply straps left out. runs/routed_vt.png shows the same database by
threshold voltage with its wires. It is the layout of release 1.3's RTL, not of the current RTL.

The current RTL has no signed-off layout yet. Its release run (R19, run record "R19: the current RTL
laid out, release 1.4 (in progress)") is being built, and no figure in the table below comes from it.

## Targets and results

Every figure comes from run R15 (the run record "R15: the clock trim on the routed layout, release
1.3"), the layout of release 1.3's RTL, which is not the current RTL: one `make signoff` in a fresh
clone whose build folder was empty at the start, run in three parts (synthesis to the scan stitch at 17d832e, the clock tree and routing at f220254, the clock trim to
the views at 4e00764), each stage's inputs unchanged by the later commits. Slack is on the parasitics that sign-off extracted, with 5%
OCV, at SS unless named.

| target (specification) | measured | check |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000`; the longest counter read under back-to-back 26-byte packets takes 6 wait states (bound 16) | bench |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on release 1.3's RTL (with the epoch cut sweep), every gate-level run passes; mutants 30 of 30, control mutants 19 of 20 | bench, gatesim, mutants |
| coverage of lines and branches at least 90% | 99.0% of lines (2,067 of 2,088), 98.2% of branches (768 of 782) | coverage |
| size: about 117,000 cells at synthesis (the corrected plan) | 122,968 after synthesis, 131,307 standard cells in the final database, 18,302.0 um2 | synthesis, targets |
| die area at most 37,481 um2 (outline fixed at RTL freeze) | 229.068 x 163.620 um = 37,480.1 um2 | flow/check_floorplan.tcl, signoff figures |
| setup at SS in both modes | +6.7 ps (functional), +4,341.5 ps (shift) | slack |
| hold at SS and FF in both modes | +5.3 ps worst (shift, FF); functional +7.3 ps at FF, +17.9 ps at SS | slack |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | **missed**: the latest unscheduled register (parser.inner_end2_q[3]) at about 366 ps; the mean over those registers 348.0 ps, which is what R15's target script judged, and skew 48.3 ps (FF: mean 206.5 and skew 43.3) | targets (clock report on sign-off's SPEF), the latest register from R15's worst setup path |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | every SRAM and every result group within plan at both corners; furthest pin g_flow_bank[1].flow_bank.rd_data[36] at +46.8 ps at SS (13.2 ps early); g_lane_bank[0].code_bank at +48.0..+52.5 (SS) and +28.2..+32.1 (FF), g_flow_bank[0] at +57.9..+60.0 and +37.0..+39.1 | targets |
| hold buffers under 10% of standard-cell area | 7,636 buffers, 556.7 um2, 3.04% | targets |
| SLVT on at most 25% of cells | 7,090 of 131,307 cells, 5.40% | targets |
| clock slew at most 60 ps, signal slew at most 320 ps | clock 58.1 ps at TT (deskew.read_index[6]), 0 of 18,991 pins over; signal slew passes at every corner | clocks, electrical |
| outline 1.4:1, long side west to east, 53% starting utilisation; pins on their edges | 1.400:1; 51% at the start; floorplan check passes | flow/check_floorplan.tcl |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing |
| static IR drop at most 2% a rail | 1.53% on VDD, 0.91% on VSS at 68.0 mW, with the specification's macro estimates | ir, power |
| DRC and LVS | both pass | drc, lvs |
| equivalence with the synthesised netlist and with the RTL | both pass: 215 of 215 outputs, and against the RTL 19,976 of 20,098 registers proved with no difference in 64 random runs | equiv, rtl |
| clock-domain crossings | pass in both modes | crossings |
| scan: 16 chains, lockups at domain changes, shift through every chain | 16 chains of 1,186 or 1,187 flops, 18,987 flops, 2 lockups, 20,016 bits shifted with no error | `make scan` |
| no control output unknown after reset (four-state) | passes | `make xprop` |
| hand-off views serve a top | passes: the models stand within 1 ps of the block's checks and 3 ps of its latest clock to output, the small top times clean at SS and FF with hold from the early views, and the self-test fails on each of four broken copies | `make views-check` |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the project's own SRAM models |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected counts, rebuilt by `make cases` |
| tests/scan/, tests/xprop/, tests/views/, tests/eco/ | the scan chain check, shift simulation and their self-test, the four-state reset simulation, the views check, and the netlist patcher's self-test (its cases in tests/cases/eco/) |
| doc/ | the plan, the interface specification, integration notes and the review table |
| constraints/ | SDC for the functional and the scan-shift mode |
| flow/ | the Tcl flow over the installed ORFS asap7 platform, with the scan, clock-tree and target scripts |
| signoff/ | the sign-off configurations of both levels, the locked limits and the pending list |
| eco/ | ECO 1's RTL and testbench patches |
| runs/ | the run table, run records, the sign-off record and the layout pictures |

## Tools

The project needs, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout's Python module (for the pictures), and Python 3.11
with its standard library.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases check, bench, coverage and mutants, and beside them the flow to global placement, the floorplan check and `signoff run --early` on that database; the last line counts the steps |
| `make bench` | the twelve bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model |
| `make synth`, `floorplan`, `gplace`, `place` | the flow to global or detailed placement, stage by stage, into build/flow/ |
| `make scan-stitch`, `cts`, `grt`, `route` | scan stitching, clock tree with the offset schedule, global routing with hold repaired in rounds (flow/grt.tcl), detailed routing with fill |
| `make trim` | the clock trim on the routed database: each scheduled group measured at SS and FF on the routing's extraction, and threshold-voltage swaps on the buffers that clock one group alone, with hold at its sinks kept at the hold margin |
| `make eco`, `final` | the ECO on the trimmed database (setup by threshold-voltage swaps against the routing's extracted parasitics, which keep every wire), then the final report, netlist and GDS |
| `make eco-cells` | the ECO with new cells (hold buffers) and a routing session for the touched nets, outside the main chain |
| `make signoff` | the flow to GDS, the whole `signoff run`, then scan, xprop, targets, paths, views and views-check on the final database with sign-off's parasitics (7 steps); `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make scan`, `scan-selftest` | the chain check and the shift simulation on the final database and netlist, and both on a copy with a broken chain |
| `make xprop` | the four-state reset simulation in Icarus on the final netlist |
| `make targets` | hold-buffer area, SLVT share, and clk_core insertion, skew and offsets at SS and FF, with the clock pin furthest from plan in each result group |
| `make paths` | excerpts of the worst setup path at SS, the worst hold paths at FF in both modes and the worst path into a result register, on sign-off's parasitics, after `make signoff` |
| `make early` | `signoff run --early` on the globally placed database |
| `make views`, `views-check` | hand-off views (GDS, netlist with black-box register files, SPEF and Liberty at SS and FF, SDC of both modes, abstract LEF, skew schedule) into build/views, and their check at a small top |
| `make image`, `make image-final` | the layout pictures of the placed and the final database |

`.ci/run` runs `make ci`: the model self-test, the cases check, the bench with coverage and mutants,
and beside them the flow to global placement, the floorplan check and `signoff run --early` (6 steps).
A dry run in a fresh clone with an empty HOME passed in 29.2 minutes at c241315, beside a layout run
at eight threads; the run records list the earlier ones.
The flow's stages wait on content stamps of their inputs, so a fresh checkout reuses nothing and a
changed script reruns its stage and those after it. `make signoff` runs every stage at eight threads
(THREADS and FLOW_THREADS), the count of the release runs, so it rebuilds the released layout as
written. The whole `make signoff` of R14 took 4 hours
from synthesis to the sign-off verdict on eight threads, 4 hours 43 minutes with the views, of which detailed
routing took 109 minutes at 41 GB, so it runs with the machine to itself.

## Status

The current RTL is not laid out and not signed off. Unlike release 1.3's RTL, it decodes 8b/10b
disparity by sub-block, keeps the deskew's encoding select on CONFIG through a core reset, takes deskew
starts by the rule of the interface document (section Ordered sets and deskew), rotates the credit
unit's error priority from the last pick, and grants bank 13's reads first (`READ_FIRST` on
`error_bank`). The bench's twelve runs, the model's tests and the mutants pass on it.

Its release run, R19, is one `make signoff SIGNOFF_FLAGS=--record` at e227eb8 in a fresh clone with the
locked limits beside it, from an empty build folder, at eight threads. The first release run, R18 at
9bfeedc, passed global routing and was stopped in detailed routing, and its databases were lost with
the machine; e227eb8 differs from 9bfeedc in documents and a comment only. R19's run record says how far
it has got. Until it has passed sign-off, release 1.3 (commit 4ff903f) stays the last finished and
signed-off layout, and the faults that the current RTL mends are still in that layout.

clk_core insertion is judged at the latest unscheduled register at SS (`make targets`), as the
specification states it. Release 1.3 misses it (about 366 ps against 350). The clock tree takes the
mux and the top six buffer levels to SLVT and rebalances the aligners' gated branches. The target is
judged only on sign-off's parasitics, and signoff/pending lists it until a layout meets it.

ECO 1's level `adige_lmon_eco1`, its stage (flow/eco1.mk, flow/eco1.tcl, flow/eco1_timing.tcl,
flow/eco_netlist.py with tests/eco/) and its patches (eco/) stay in the tree outside `make signoff` and
CI, because its change is in the RTL. They run at commit f2620a7, where `make eco1-bench`,
`eco-selftest` and `eco1` exist. The patches do not apply to the current RTL.

Open:
- Release 1.4: the layout of the current RTL, sign-off in both modes at both corners, the project's own
  checks on it, the pictures, the integration notes' tables (which still give R14's figures) and
  runs/signoff.csv (which holds R15's).
- clk_core insertion at the latest unscheduled register (above).
- A lane that locks within the TS2 run of training has no TS2 start, so alignment waits for the first
  SKIP after training and the packets before it are not counted.
- A snapshot during a storm that moves more than 14 of bank 13's counters can overflow its queue and
  lose an update (review E11). Banks 0 and 4 to 7 can get one update per cycle for a long time, and then
  their reads can wait as bank 13's did (E19).
- The interface document does not yet say what a 64b/66b lock loss does with words still in the word
  buffer (whether the block with the 16th bad header and the buffered words are delivered).
- The ECO with new cells (`make eco-cells`) does not converge at full size (R12). It is outside the main
  chain.
- One control mutant survives: a lost reset on lane 3's canonical-word valid lets the lane deliver one
  word in the first cycle of a core reset, which the deskew, itself in reset, drops, so no port or
  register shows it.
- The epoch cut check sees a cut that differs between a bank's stages, not one moved alike in every
  stage, which looks at the ports like a snapshot taken a cycle later.
- Raw packets shorter than 26 bytes count as framing errors, and 64b/66b control bytes are recognised
  by value.
- The Liberty views carry no derate, no arc for `rst_core_n` and no shift mode.
- The asap7 platform's FF RVT Liberty has a non-unate XOR arc that its SS view lacks, so the flow's
  two-corner FF timing is optimistic by up to 5.3 ps of hold on some endpoints. Sign-off times each
  corner alone.
- With the two instances of a port placed face to face (one mirrored about the x axis), the two wires of
  each peer bit cross between them, so the top routes them on two layers (Adige-LMON integration, "Peer wiring").

## Release 1.3

Release 1.3 is R15's final database, signed off with SIGNOFF PASS, built by `make signoff` (eight
threads by default) from an empty build folder. Its hand-off views are those that `make views` builds
from it. It misses the clk_core insertion target at the latest unscheduled register (about 366 ps
against 350), which its target script did not judge.

## Release 1.2

Release 1.2 is the commit tagged v1.2. Its layout is R14's final
database, built by one `make signoff` at commit d68bf58 from an empty build folder and signed off
with SIGNOFF PASS; it equals R13's layout (release 1.1) in every reported figure and in both
pictures. Its hand-off views are those that `make views` builds from it. The commits between
d68bf58 and the tag change only documents and the pending list.

## Release 1.1

Release 1.1 is the commit tagged v1.1 (d68bf58). Its layout is R13's final
database, signed off with SIGNOFF PASS, and its hand-off views are those that `make views` builds from
it. Release 1.0 (tag v1.0) was R12's layout, which failed sign-off on two slew limits.

## Release 1.0

Release 1.0 is the commit tagged v1.0 (7e03b99). Its layout is R12's final database, and its
hand-off views are those that `make views` builds from it. The release is not signed off: the last
whole sign-off run gave SIGNOFF FAIL with the misses that R12's run record lists.
