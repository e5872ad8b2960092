# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout](runs/routed.png)

The picture is the final database of run R9 (flow at commit 7650aad, ECO at ec1cc3c), drawn by
flow/layout_image.py through `make image-final`: cells coloured by threshold voltage (green LVT, blue
RVT, orange SLVT), signal wires in violet, macros in black and grey, and the M8 and M9 supply straps in
red. The design is not signed off. R7 (commit 21a8e86) is the last whole sign-off run (SIGNOFF FAIL, 23
checks passed); R9 was checked by partial sign-off runs, listed in its run record.

## Targets and results

Figures are from run R9 at SS, 0.63 V, 100 C with 5% OCV, with the parasitics that sign-off extracted,
unless the row names another run. R9 rebuilt everything from synthesis; checks that did not run on R9
give R7's figure and say so.

| target (specification) | measured | check, run |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000` | goals, R7 (RTL unchanged since) |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on RTL, synthesised and final netlists; mutants pass | bench, gatesim, mutants, R7; bench, coverage and mutants in CI at 5adb29a |
| coverage of lines and branches at least 90% | 98.6% of lines, 97.6% of branches; in CI | coverage, R7 |
| about 50,000 cells | 117,667 after synthesis, 133,418 standard cells in the final database (2.4 times the plan; open) | size, R9 |
| setup at SS in both modes | func +5.6 ps after one threshold-voltage swap in the ECO (-2.3 ps before it); shift +4.5 ns | slack, R9 |
| hold at SS and FF in both modes | met at SS (+20.7 ps func, +20.1 ps shift); -1.6 ps at FF on 3 endpoints into a deskew FIFO's read address, in both modes (open) | slack, R9 |
| slew and capacitance within Liberty's limits, a buffer at every port | pass | electrical, R9 |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | 347.6 ps and 63.3 ps (204.8 and 46.3 ps at FF) | flow/clock_report.tcl, R9 |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | 13 of 14 bank SRAMs and 4 deskew FIFOs within plan at both (flow bank 2 at -76.5 ps at SS); result registers within plan in 7 of 14 banks at SS and 10 of 14 at FF (open) | flow/clock_report.tcl, R9 |
| hold buffers under 10% of standard-cell area | 14,335 buffers, 1,045.0 um2, 5.74% | flow/check_targets.tcl, R9 |
| SLVT on at most 25% of cells | 5,735 of 133,418, 4.30% | flow/check_targets.tcl, R9 |
| outline 1.4:1, long side west to east, 53% starting utilisation | die 229.07 x 163.62 um, 52.9% at placement | flow/check_floorplan.tcl, R2 |
| pins on their edges, macros in facing pairs | floorplan check passes | flow/check_floorplan.tcl, R2 |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing, R7 (not run on R9) |
| static IR drop at most 2% a rail | 1.49% at 67.6 mW, with the specification's macro estimates | ir, R7 (not run on R9) |
| DRC and LVS | LVS passes on R9; DRC passes on R7 (not run on R9) | lvs, R9; drc, R7 |
| parasitics of every net | pass | parasitics, R9 |
| equivalence with the synthesised netlist and with the RTL | synthesised passes (R9); RTL fails (open; R9's stitched placement) | equiv, rtl, R9 |
| clock-domain crossings | pass in both modes | crossings, R9 |
| scan: 16 chains, lockups at domain changes, shift through every chain | R9: the chain check fails, because repair resized lockup latch `scan_lockup_0_1` to DLLx2_ASAP7_75t_R, and the shift simulation did not run; R7: 16 chains, 2 lockups, 19,856 bits shifted with no error | `make scan`, R9 (open) and R7 |
| no control output unknown after reset (four-state) | passes on the final netlist | `make xprop`, R9 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the project's own SRAM models |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected counts, rebuilt by `make cases` |
| tests/scan/, tests/xprop/ | the scan chain check and shift simulation, and the four-state reset simulation |
| doc/ | the plan, the interface specification, integration notes and the review table |
| constraints/ | SDC for the functional and the scan-shift mode |
| flow/ | the Tcl flow over the installed ORFS asap7 platform, with the scan, clock-tree and target scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the run table, run records, the sign-off record and the layout pictures |

## Tools

The project needs, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout's Python module (for the pictures), and Python 3.11
with its standard library.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases check, bench, coverage and mutants, flow to placement with its checks, the early sign-off run, and the floorplan check; the last line counts the steps |
| `make bench` | the twelve bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model |
| `make synth`, `floorplan`, `place` | the flow to placement, stage by stage, into build/flow/ |
| `make scan-stitch`, `cts`, `grt`, `route` | scan stitching, clock tree with the offset schedule, global and detailed routing with fill |
| `make eco`, `final` | the ECO on the routed database (setup repair by threshold-voltage swaps against extracted parasitics), then the final report, netlist and GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` in both modes at SS, TT and FF, then `make scan`, `xprop` and `targets` on its parasitics |
| `make scan` | the chain check and the shift simulation on the final database and netlist |
| `make xprop` | the four-state reset simulation in Icarus on the final netlist |
| `make targets` | hold-buffer area, SLVT share, and clk_core insertion, skew and offsets at SS and FF |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (not yet run) |
| `make image`, `make image-final` | the layout pictures of the placed and the final database |

`.ci/run` runs `make ci`. The flow's stages wait on content stamps of their inputs, so a fresh checkout
reuses nothing and a changed script reruns its stage and those after it. A whole `make signoff` from a
clean checkout takes about four and a half hours on eight threads (R9: 3 hours 42 minutes of flow,
over half of it in the hold repair at global routing and in detailed routing), and detailed routing
needs about 41 GB.

## Status

The design is not signed off. The last whole sign-off run, on R7, ended in SIGNOFF FAIL with 23 checks
passed. R9, the first run of the whole flow with the ECO stage, was checked by partial runs, because a
whole run would not have ended in the session. Of the checks run on it, hold at FF (-1.6 ps on 3
endpoints), the RTL comparison and the project's scan chain check fail; bench, coverage, mutants,
gatesim, routing, drc and ir were not run on it (they pass on R7, and bench, coverage and mutants pass
in CI). Each miss stands in signoff/pending with its figure, as do the project's own target misses. The
block is flat, so there is no flat-timing check across a hierarchy.

Closed:
- the specification (doc/), with the plan review's findings R1 to R20 and a second review's six cases in
  the review table;
- the reference model and the twelve bench cases it generates;
- the whole RTL at full size, with all 18 macros behind their wrappers and DATA_VLS set to 4 from the
  trial synthesis; the RTL is frozen at commit a9dd2b7 (die 229.07 x 163.62 um, 37,480.1 um2) and
  coverage runs in CI;
- the testbench: every run passes on the RTL and on the synthesised and final netlists (R7), mutants and
  coverage pass;
- the flow to GDS from a clean checkout: synthesis that keeps the RTL's register names, scan stitching
  with 16 chains and a buffer at every scan port, the clock tree with its offset schedule, repair with
  margins for what extraction moves, routing with no router violation, and an ECO stage that repairs
  setup by threshold-voltage swaps against extracted parasitics;
- the classes that R7 failed on and R9 passes: setup at SS, hold in shift through the ports (the flow
  SDC now carries the tester's budgets), slew after extraction, the port buffer on `scan_in`, and the
  scan ports' budgets in functional mode (constraints/func_scan.sdc);
- the project's own checks on R9: the four-state reset simulation, clk_core insertion (347.6 ps) and skew
  (63.3 ps), hold-buffer area (5.74%) and SLVT share (4.30%).

Open:
- Hold at FF: -1.6 ps on 3 endpoints from `deskew.read_index` into deskew FIFO 3's read address, in both
  modes. The hold repair at global routing left one such endpoint at -3.4 ps, and the ECO adds no
  cells after routing.
- RTL comparison. Inferred arrays and state machines now keep the RTL's register names, which took the
  registers without a partner from 1,322 to 358 in the RTL and from 1,016 to 149 in the netlist (a
  comparison of R9's stitched placement), but 3,696 of 19,828 registers and 74 register-file inputs are
  still not shown equal. The remaining unpartnered RTL registers are mostly bits that synthesis removed
  as constant or unused; from the check's arbitrary start states they can differ for a cycle, and the
  difference stays in the queue data that reads them. That reading is inferred, not proved.
- Scan on R9: repair resized lockup latch `scan_lockup_0_1` to DLLx2_ASAP7_75t_R, which the chain check
  does not take as a lockup latch, so the check fails and the shift simulation did not run.
- Offsets: the result registers of 7 of 14 banks at SS (4 at FF) and flow bank 2's SRAM fall outside
  15 ps of plan.
- Size. 117,667 cells after synthesis and 133,418 in the final database, 2.4 times the planned 50,000;
  the 20 ps hold margin added about 10,000 hold buffers. The limits' bar (1.5 times 100,000) passes at
  synthesis.
- Two control mutants survive: a stuck leaf of the core reset tree and a lost reset on one lane's canonical
  word valid. Both differ from the design only in the first cycle of a core reset, while everything that
  reads them is itself in reset, so no bench run can see them at the ports; the mutant tool did not prove
  them equal in its time limit.
- The line rules are a simplified reading of InfiniBand: the ICRC masks only the LRH VL field (not the BTH
  reserved byte or the GRH fields), every data packet is taken to carry an ICRC (raw packets are not told
  apart), data packets shorter than 28 bytes between the delimiters are framing errors, and 64b/66b control
  bytes are recognised by value.
- Only 28 of the 2,262 clk_core tree nets carry a non-default rule; the plan asks for it on the whole tree.
- An ECO that adds cells is not available: detailed routing on the routed database flagged 1.5 million
  violations (R8), so hold and slew are mended before routing, with margins.
- The hand-off views (`make views`) have not been built, and the Liberty view would be written from an
  SDC with driving cells.
- CI took 22 minutes in a fresh clone with an empty HOME at 5adb29a (6 of 6 steps passed), above the 20
  minutes aimed at, because it synthesises and places 117,000 cells from scratch.
- The hold repair at global routing took 89 minutes on R9 with the 20 ps margin, most of a whole run's
  time.
