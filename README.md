# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout, cells by unit](runs/routed.png)

The picture is the final database of run R15, the release run, drawn by flow/layout_image.py through
`make image-final`: standard cells coloured by the unit whose registers they feed (lanes in blue, deskew
violet, parser and CRC orange, credit pink, lane banks green, flow banks olive, error bank red,
pass-through brown, AHB, registers and crossings cyan, clock and repair buffers grey), the 18 register
files outlined and labelled, supply straps left out. runs/routed_vt.png shows the same database by
threshold voltage with its wires.

Release 1.3 is signed off. Its sign-off run (R15), one `make signoff` from an empty build folder with
the locked limits beside the clone, ends
`SIGNOFF PASS adige_lmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
and all six steps of that release's `make signoff` passed: sign-off, scan, xprop, the target script
with every scheduled offset within plan at SS and FF, the views and their check.

ECO 1 (bank 13's live read answered within a bounded wait under any traffic) is not signed off. Its
RTL change, specification, storm run and netlist change are done and checked, but the incremental
routing of the changed nets on release 1.3's layout did not converge (run record "R16: ECO 1 on
release 1.3's layout (not converged)"). Release 1.4 has not been made.

## Targets and results

Every figure comes from run R15 (the run record "R15: the clock trim on the routed layout, release
1.3"): one `make signoff` in a fresh clone whose build folder was empty at the start, run in three
parts (synthesis to the scan stitch at 17d832e, the clock tree and routing at f220254, the clock trim to
the views at 4e00764), each stage's inputs unchanged by the later commits. Slack is on the parasitics that sign-off extracted, with 5%
OCV, at SS unless named.

| target (specification) | measured | check |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000`; the longest counter read under back-to-back 26-byte packets takes 6 wait states (bound 16) | bench |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on the RTL (with the epoch cut sweep), every gate-level run passes; mutants 30 of 30, control mutants 19 of 20 | bench, gatesim, mutants |
| coverage of lines and branches at least 90% | 99.0% of lines (2,067 of 2,088), 98.2% of branches (768 of 782) | coverage |
| size: about 117,000 cells at synthesis (the corrected plan) | 122,968 after synthesis, 131,307 standard cells in the final database, 18,302.0 um2 | synthesis, targets |
| die area at most 37,481 um2 (outline fixed at RTL freeze) | 229.068 x 163.620 um = 37,480.1 um2 | flow/check_floorplan.tcl, signoff figures |
| setup at SS in both modes | +6.7 ps (functional), +4,341.5 ps (shift) | slack |
| hold at SS and FF in both modes | +5.3 ps worst (shift, FF); functional +7.3 ps at FF, +17.9 ps at SS | slack |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | 348.0 ps and 48.3 ps (FF: 206.5 and 43.3) | targets (clock report on sign-off's SPEF) |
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
| `make scan-stitch`, `cts`, `grt`, `route` | scan stitching, clock tree with the offset schedule, global and detailed routing with fill |
| `make trim` | the clock trim on the routed database: each scheduled group measured at SS and FF on the routing's extraction, and threshold-voltage swaps on the buffers that clock one group alone, with hold at its sinks kept at the hold margin |
| `make eco`, `final` | the ECO on the trimmed database (setup by threshold-voltage swaps against the routing's extracted parasitics, which keep every wire), then the final report, netlist and GDS |
| `make eco-cells` | the ECO with new cells (hold buffers) and a routing session for the touched nets, outside the main chain |
| `make signoff` | both levels: the flow to GDS and the whole `signoff run` of release 1.3, then ECO 1 and its `signoff run`, then scan, xprop, targets, paths, views and views-check on the ECO database (9 steps); `SIGNOFF_FLAGS=--record` writes each level's figures to runs/signoff.csv |
| `make scan`, `scan-selftest` | the chain check and the shift simulation on the final database and netlist, and both on a copy with a broken chain |
| `make xprop` | the four-state reset simulation in Icarus on the final netlist |
| `make targets` | hold-buffer area, SLVT share, and clk_core insertion, skew and offsets at SS and FF, with the clock pin furthest from plan in each result group |
| `make paths` | excerpts of the worst setup path at SS, the worst hold paths at FF in both modes and the worst path into a result register, on sign-off's parasitics, after `make signoff` |
| `make early` | `signoff run --early` on the globally placed database |
| `make views`, `views-check` | hand-off views (GDS, netlist with black-box register files, SPEF and Liberty at SS and FF, SDC of both modes, abstract LEF, skew schedule) into build/views, and their check at a small top |
| `make image`, `make image-final` | the layout pictures of the placed and the final database |
| `make eco1-src`, `eco1-bench` | ECO 1's patches (eco/rtl.patch, eco/tb.patch) on a copy of the sources in build/eco1/src, and the level `adige_lmon_eco1`'s bench on it |
| `make eco-selftest` | the netlist patcher (flow/eco_netlist.py) on small cases, with bad ones that must fail |
| `make eco1-synth`, `eco1` | synthesis of the patched RTL, then the ECO stage on release 1.3's final database into build/eco1/flow: netlist change, placement of the new cells with every other cell locked, incremental routing, timing on the routing's extraction, final report and GDS |
| `make eco1-signoff`, `eco1-checks` | the whole `signoff run` at the level `adige_lmon_eco1`, and scan, xprop, targets, paths, views and views-check on the ECO database |

`.ci/run` runs `make ci`: the model self-test, the cases check, the bench with coverage and mutants,
the ECO level's bench and the netlist patcher's self-test, and beside them the flow to global placement,
the floorplan check and `signoff run --early` (8 steps; earlier commits had 6 steps in a fresh clone with an empty HOME: 16 minutes at commit 82b9c89,
19.5 minutes at 8ab83ba, 18 minutes at 40e18a4, 16.7 minutes at d68bf58 on this machine with R14's
synthesis and placement running beside it, 20.8 minutes at b02f0c1 with the machine to itself, 19.6 minutes at b6e56ef with R15's global routing beside it, and 8 steps in 19.7 minutes at 2a3898d with an ECO routing trial beside it; the later commits change flow stages after routing, documents and run records, which `make ci` does not run).
The flow's stages wait on content stamps of their inputs, so a fresh checkout reuses nothing and a
changed script reruns its stage and those after it. `make signoff` runs every stage at eight threads
(THREADS and FLOW_THREADS), the count of the release runs, so it rebuilds the released layout as
written. The whole `make signoff` of R14 took 4 hours
from synthesis to the sign-off verdict on eight threads, 4 hours 43 minutes with the views, of which detailed
routing took 109 minutes at 41 GB, so it runs with the machine to itself.

## Status

The design is signed off: R15, one `make signoff` from an empty build folder with the lock beside the
clone, ends SIGNOFF PASS with the lock compared, and the target script passes at SS and FF with every
scheduled offset within plan. signoff/pending is empty.

Closed in R15:
- Scheduled offsets: the tree stage aims lane bank 0's code group and flow bank 0's group at their plan
  less the bias that R14's extraction showed, and a clock trim stage after detailed routing (`make trim`)
  measures every group on the routing's extraction at SS and FF and swaps the threshold voltage of
  buffers that clock one group alone, with hold at its sinks kept at the 15 ps margin. It made 20 swaps.
  On sign-off's extraction every group lies within 13.2 ps of plan, and the flow's extraction equals
  sign-off's within 0.1 ps for every group.
- The release command: THREADS and FLOW_THREADS default to eight, the count of every release run, so
  `make signoff` as written rebuilds the release. The flow repeats exactly at a fixed thread count.
- The lock: the release clone had the locked limits beside it, and sign-off's lock check passed.
- The release record gives the worst paths (`make paths`) and each result group's clock pin furthest
  from plan.

Closed in R13 and held in R14 and R15:
- Signal slew: the scan ports' lines get a BUFx4 every 60 um (54 repeaters), which removed R12's
  344.5 ps scan input.
- Clock slew at TT: every result group of more than 24 registers hangs on a two-level sub-tree; the
  worst clock pin is 57.9 ps (limit 60) and the largest group spread 7.1 ps (R12: 18.1).
- The views: each output's clock-to-output tables are timed on the block at every load, and an early
  view per corner carries the earliest arrival for hold at the top. The views check passes.
- The bench checks the epoch cut of a snapshot by its order (a sweep of 13 trials), and catches a
  planted fault that R12's bench passed.

Closed in R12 and held in R13 to R15: the parser's line rules (review rows L1 to L3, L6, L7), the RTL
comparison on the final layout, hold at every corner in both modes, scan chains, four-state reset, IR
drop, DRC and LVS, the integration notes and the measured skew schedule.

ECO 1, closed (R16):
- Bank 13 grants a read at once unless old entries drain (eco/rtl.patch, `READ_FIRST` on `error_bank`
  only, no register added). The interface document derives a bound of 12 wait states under any traffic
  and what a live read returns (Adige-LMON interface, section Wait states).
- The storm phase of `test=ahb` fails on release 1.3's RTL (2,333 wait states) and passes on the
  patched RTL (7 live, 9 snapshot), with every count against the model.
- The review of the change's plan gave findings E1 to E23 in the review table.
- flow/eco_netlist.py takes the change into the released netlist at the grant net: 91 cells added and
  70 removed, every one of the 904 sinks behind the change proven equal to the new synthesis.
- Why the earlier ECO routed the whole block: the routed database keeps every net's guides, and the
  router routes every net that has guides. The stage clears them.

ECO 1, open:
- The incremental routing does not converge yet. With guides cleared, the router's first pass still
  takes every routed net into its workers and ran past the machine's memory. Hiding the routed nets
  outside a window around the change held it at 28 GB and took the violations from 943 to 350 in two
  passes, and then the router stopped on scan pins without an access point (DRT-1231), and the retry's
  incremental global route crashed. So the ECO level
  has no database, and its sign-off and the own checks on it have not run. signoff/pending lists the
  level's checks with this cause.
- The level's mutants in `lmon_cnt_bank` give 24 of 30 and 13 of 20 (bars 26 and 14). The survivors
  need queue depths that legal traffic does not reach, or change nothing at the ports.
- A snapshot during a storm that moves more than 14 of bank 13's counters can overflow its queue and
  lose an update, as in release 1.3 (review E11). Banks 0 and 4 to 7 can get one update per cycle for a
  long time, and then their reads can wait as bank 13's did (E19).
- In a diagnostic flood with a flow-control packet after every data packet, the RTL counted VL 3's FCCL
  errors as 66 where the model gave 1,346. The cause was not found, and that traffic is not in the bench.
- Release 1.4: one `make signoff` at its commit with `SIGNOFF_FLAGS=--record` (review H2 and H4).

Open:
- The integration notes' tables (clock arrivals, power, scan chains, model against block) still give
  R14's figures and name R14; R15's views were built and pass their check, but the tables were not yet
  compared with them value by value. The measured schedule in the plan names R15.
- Three result groups sit 9.6 to 13.2 ps early of +60 at SS (flow bank 1, lane bank 0's code group,
  the error bank): moving them later takes FF hold at their inputs below the 15 ps margin, so the trim
  refused it.
- runs/signoff.csv holds R15's figures, from `signoff run --record` on R15's database after its
  verdict; no release run has written it yet.
- The ECO with new cells (`make eco-cells`) does not converge at full size: on R12 its routing
  session ran whole-block passes and still had 1,042 violations after the second. It is outside the
  main chain.
- One control mutant survives: a lost reset on lane 3's canonical-word valid lets the lane deliver one
  word in the first cycle of a core reset, which the deskew, itself in reset, drops, so no port or
  register shows it.
- In release 1.3, a live read of bank 13 waits for as long as a storm of CRC and credit errors lasts,
  because the queue never falls to one entry. ECO 1 fixes it in the RTL, and is not yet on a layout.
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

Release 1.3 is R15's final database, signed off with SIGNOFF PASS and every project target met,
built by `make signoff` (eight threads by default) from an empty build folder. Its hand-off views are
those that `make views` builds from it.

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
