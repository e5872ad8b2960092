# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout, cells by unit](runs/routed.png)

The picture is the final database of run R19 (release 1.4's layout, the current RTL, built at commit
e227eb8), drawn by flow/layout_image.py as at 055dfd4 with the commands of `make image-final`: standard
cells coloured by the unit whose registers they feed (lanes in blue, deskew violet, parser and CRC
orange, credit pink, lane banks green, flow banks olive, error bank red, pass-through brown, AHB,
registers and crossings cyan, clock and repair buffers grey), the 18 register files outlined and
labelled, supply straps left out. runs/routed_vt.png shows the same database by threshold voltage with
its wires.

The layout of the current RTL (release 1.4, run R19, run record "R19: the current RTL laid out, release
1.4") misses two limits and one check of its views, which signoff/pending lists: the clock slew at TT
(85.7 ps against 60 at deskew.read_index[6], 21 of 19,319 clock pins over), the offsets of three result
groups (up to 4.0 ps outside their plan), and the models' arcs for scan_in[0]. Release 1.3 (commit 4ff903f, run R15) is the last layout with SIGNOFF PASS, and
it has the faults that the current RTL mends. The flow now carries a mend for each of the three misses,
and the layout that they make, run R20 (run record "R20: the current RTL laid out again, with the
schedule's mends"), is being built: its tree stage is done at 9d69a21 and it is not yet routed or signed
off, so no figure below is its.

## Targets and results

Every figure comes from run R19 (the run record "R19: the current RTL laid out, release 1.4"), the
layout of the current RTL: one `make signoff SIGNOFF_FLAGS=--record` at e227eb8 in a fresh clone whose
build folder was empty at the start, with the project's own checks run on the same final database
beside sign-off. Slack is on the parasitics that sign-off extracted, with 5% OCV, at SS unless named.
Sign-off's verdict is SIGNOFF FAIL: 27 checks pass and clocks fails on the clock slew.

| target (specification) | measured | check |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000`; in the storm phase the longest live read and snapshot read took 8 wait states each | bench |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on the current RTL, 24 of 24 gate-level items; mutants 30 of 30, control mutants 19 of 20 | bench, gatesim, mutants |
| coverage of lines and branches at least 90% | 99.1% of lines (2,155 of 2,174), 98.5% of branches (813 of 825) | coverage |
| size: about 117,000 cells at synthesis (the corrected plan) | 125,129 after synthesis (sign-off's count; the flow's is 125,147), 135,035 standard cells in the final database, 18,705.0 um2 | synthesis, targets |
| die area at most 37,481 um2 (outline fixed at RTL freeze) | 229.068 x 163.620 um = 37,480.1 um2 | flow/check_floorplan.tcl, signoff figures |
| setup at SS in both modes | +5.1 ps (functional), +4,412.8 ps (shift) | slack |
| hold at SS and FF in both modes | +5.7 ps worst (FF, both modes); +7.0 ps at SS | slack |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | 342.2 ps at the latest unscheduled register (deskew.read_index[6]), skew 46.8 ps, mean 314.4 ps (FF: 223.6, skew 48.0) | targets (clock report on sign-off's SPEF) |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | **missed** on three result groups: g_lane_bank[0].set_bank at +44.6..+54.5 at SS (0.4 ps early), error_bank at +31.9..+52.0 at FF (4.0 ps late), g_flow_bank[1] at +43.1..+49.7 at FF (1.7 ps late); every SRAM and the other 11 result groups within plan at both corners | targets |
| hold buffers under 10% of standard-cell area | 7,716 buffers, 562.5 um2, 3.01% | targets |
| SLVT on at most 25% of cells | 5,821 of 135,035 cells, 4.31% | targets |
| clock slew at most 60 ps, signal slew at most 320 ps | **missed**: clock 85.7 ps at TT (deskew.read_index[6]), 21 of 19,319 pins over, in both modes; signal slew passes at every corner | clocks, electrical |
| outline 1.4:1, long side west to east, 53% starting utilisation; pins on their edges | 1.400:1; 51% at the start; floorplan check passes | flow/check_floorplan.tcl |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing |
| static IR drop at most 2% a rail | 1.39% on VDD, 0.91% on VSS at 68.8 mW, with the specification's macro estimates | ir, power |
| DRC and LVS | both pass | drc, lvs |
| equivalence with the synthesised netlist and with the RTL | both pass: 215 of 215 outputs, and against the RTL 20,307 of 20,427 registers proved with no difference in 64 random runs | equiv, rtl |
| clock-domain crossings | pass in both modes | crossings |
| scan: 16 chains, lockups at domain changes, shift through every chain | 16 chains of 1,207 or 1,208 flops, 19,315 flops, 2 lockups, 20,352 bits shifted with no error | `make scan` |
| no control output unknown after reset (four-state) | passes | `make xprop` |
| hand-off views serve a top | **missed** on one port: the models have no setup or hold arc for scan_in[0], whose chain now starts in clk_fab while the SDC bounds it against clk_ref (`views check: 4 failures`); otherwise the models stand within 1 ps of the block's checks and 3 ps of its latest clock to output, the small top times clean at SS and FF, and each of the four broken copies fails | `make views-check` |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the project's own SRAM models |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected counts, rebuilt by `make cases` |
| tests/scan/, tests/xprop/, tests/views/, tests/eco/ | the scan chain check, shift simulation and their self-test, the four-state reset simulation, the views check, and the netlist patcher's self-test (its cases in tests/cases/eco/) |
| tests/faults/ | deliberate one-line RTL faults as patches, each naming the bench runs that must fail on it, and the script that plays them (`make faults`) |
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
| `make ci` | the test command: model self-test, cases check, bench, coverage, mutants and the deliberate faults (`make faults`), and beside them the flow to global placement, the floorplan check and `signoff run --early` on that database; the last line counts the steps |
| `make bench` | the twelve bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model |
| `make faults` | each patch in tests/faults/ applied to a copy of the RTL, bench and cases, the bench built in Verilator and the patch's runs played; passes when every fault ends BENCH FAIL |
| `make synth`, `floorplan`, `gplace`, `place` | the flow to global or detailed placement, stage by stage, into build/flow/ |
| `make scan-stitch`, `cts`, `grt`, `route` | scan stitching with the scan port check (flow/check_scan_ports.tcl), clock tree with the offset schedule, global routing with hold repaired in rounds (flow/grt.tcl), detailed routing with fill |
| `make cts-slew`, `route-slew` | the clock slew of every clock pin at TT (flow/clock_slew.tcl), on the tree stage's wire estimate before global routing and on the routing's extraction before the trim; the flow stops on a pin over 60 ps |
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
the deliberate faults, and beside them the flow to global placement, the floorplan check and
`signoff run --early` (7 steps).
A dry run in a fresh clone with an empty HOME passed 7 of 7 in 25.1 minutes at 9d69a21, beside two clock
tree runs; the commits after it change documents only.
The dry run at 0763d81 took 39.5 minutes with the machine to itself, and the one at e6b2f0c 19.9; the
run records list them and the ones before.
The flow's stages wait on content stamps of their inputs, so a fresh checkout reuses nothing and a
changed script reruns its stage and those after it. `make signoff` runs every stage at eight threads
(THREADS and FLOW_THREADS), the count of the release runs, so it rebuilds the released layout as
written. The whole `make signoff` of R19 took 5 hours 16 minutes from synthesis to the sign-off
verdict on eight threads, of which global routing took 81 minutes and detailed routing 138 minutes at
41 GB, so it runs with the machine to itself.

## Status

The current RTL is laid out in release 1.4 (run R19). Unlike release 1.3's RTL, it decodes 8b/10b
disparity by sub-block, keeps the deskew's encoding select on CONFIG through a core reset, takes deskew
starts by the rule of the interface document (section Ordered sets and deskew), rotates the credit
unit's error priority from the last pick, and grants bank 13's reads first (`READ_FIRST` on
`error_bank`). The bench's twelve runs, the model's tests and the mutants pass on it, and each
deliberate fault in tests/faults/ fails the bench (`make faults`, 3 of 3 caught at 0763d81).

R19 is one `make signoff SIGNOFF_FLAGS=--record` at e227eb8 in a fresh clone with the locked limits
beside it, from an empty build folder, at eight threads; the first release run, R18 at 9bfeedc, was
stopped in detailed routing and its databases were lost with the machine. In R19 every check of
`signoff run` passes but clocks, which fails on the clock slew at TT in both modes. The project's own
checks ran on the same final database beside sign-off, each in an output folder of its own: scan,
xprop and paths pass, targets fails on three result groups out of plan, and the views check on the
models' missing scan_in[0] arcs. Each miss stands in signoff/pending with its figure.

clk_core insertion is judged at the latest unscheduled register at SS (`make targets`), as the
specification states it: release 1.4 meets it at 342.2 ps (deskew.read_index[6], limit 350), where
release 1.3 missed it (about 366 ps). Release 1.4's clock tree took the mux and the top six buffer levels
to SLVT; the flow now takes seven, for margin (on the tree stage's wire estimate, 354.1 ps against
379.7 with six levels and the current schedule), and rebalances the aligners' gated branches.

ECO 1's level `adige_lmon_eco1`, its stage (flow/eco1.mk, flow/eco1.tcl, flow/eco1_timing.tcl,
flow/eco_netlist.py with tests/eco/) and its patches (eco/) stay in the tree outside `make signoff` and
CI, because its change is in the RTL. They run at commit f2620a7, where `make eco1-bench`,
`eco-selftest` and `eco1` exist. The patches do not apply to the current RTL.

The flow's mends for release 1.4's misses, which R20 lays out:
- The stitch takes the domains in the fixed order clk_ref, clk_fab, clk_core, so chain 0 starts in
  clk_ref as the functional SDC's budget for scan_in[0] says, and a check after the stitch
  (flow/check_scan_ports.tcl) fails where a scan port's budget names another domain than its chain's
  end; it fails on R19's stitch and passes on R20's.
- The offset schedule splits each result group into leaves of at most 16 registers within 20 um under
  one head buffer, and gives the deskew read-index registers a tapped buffer of their own in place of
  the end of their FIFO's leaf wire; last passes in rounds bring SRAMs, read-index registers and result
  groups back to plan.
- The flow measures every clock pin's slew at TT after the tree (wire estimate) and after routing
  (extraction), and stops on a pin over 60 ps. On R19's tree the estimate read 80.1 ps at
  deskew.read_index[6], where sign-off read 85.7 on the routed layout, but only 37.6 ps at the error
  bank's result registers, where sign-off read 73.4: only the routed check sees that kind.

Open:
- Release 1.4's clock slew at TT: 85.7 ps against 60 at deskew.read_index[6] (21 pins over), behind
  lane 0's FIFO clock buffer and the error bank's result-group buffer. R20 is to show whether the mends
  meet the limit.
- Release 1.4's offsets: g_lane_bank[0].set_bank 0.4 ps early at SS, error_bank 4.0 ps and
  g_flow_bank[1] 1.7 ps late at FF, against the plan's 15 ps. R20 is to show whether the schedule's
  mends meet the plan on sign-off's parasitics.
- Release 1.4's views: no model arc for scan_in[0], since chain 0 starts in clk_fab and the functional
  SDC bounds scan_in[0] against clk_ref. R20's chain 0 starts in clk_ref; its views are not yet built.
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

## Release 1.4

Release 1.4 is the commit tagged v1.4. Its layout is R19's final database, built by one `make signoff`
at commit e227eb8 from an empty build folder, of the current RTL. It is not signed off: sign-off ends
SIGNOFF FAIL on the clock slew at TT, `make targets` finds three result groups out of plan, and
`make views-check` finds no model arc for scan_in[0]; each stands in signoff/pending with its figure,
and every other check passes. The commits between e227eb8
and the tag change documents, the pending list, runs/signoff.csv, the pictures and the picture script
(flow/layout_image.py), none of them an input of the layout. Its hand-off views are those that
`make views` builds from it.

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
