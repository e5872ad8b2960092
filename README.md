# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout](runs/routed.png)

The picture is the final database of run R7 (commit 21a8e86), drawn by flow/layout_image.py through
`make image-final`: cells coloured by threshold voltage (green LVT, blue RVT, orange SLVT), signal wires
in violet, macros in black and grey, and the M8 and M9 supply straps in red. The design is not signed
off: the whole sign-off run on R7 ends in SIGNOFF FAIL, with 23 checks passed and five failing, one of
which (ir) passes in a later rerun of power and ir.

## Targets and results

Figures are from run R7 (commit 21a8e86) at SS, 0.63 V, 100 C with 5% OCV, with the parasitics that
sign-off extracted, unless the row says otherwise.

| target (specification) | measured | check, run |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000` | goals, R7 |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on RTL, synthesised and final netlists; mutants pass | bench, gatesim, mutants, R7 |
| coverage of lines and branches at least 90% | 98.6% of lines, 97.6% of branches; in CI | coverage, R7 |
| about 50,000 cells | 116,289 after synthesis, 121,694 in the final database, at DATA_VLS 4 (2.3 times the plan; open) | size, R7 |
| setup at SS in both modes | func -14.0 ps on 4 endpoints (TNS -31.1 ps); shift met | slack, R7 (open) |
| hold at SS and FF in both modes | func met at SS, -3.2 ps on 2 endpoints at FF; shift misses on ahb_hrdata (-76.8 ps) and pcs_data (-26.4 ps) | slack, R7 (open) |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | 347.6 ps and 61.7 ps (205.0 and 50.0 ps at FF) | flow/clock_report.tcl, R7 |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | 14 bank SRAMs and 4 deskew FIFOs within plan at both; result registers within plan in 5 of 14 banks at SS and 11 of 14 at FF (open) | flow/clock_report.tcl, R7 |
| hold buffers under 10% of standard-cell area | 4,163 buffers, 303.5 um2, 1.74% | flow/check_targets.tcl, R7 |
| SLVT on at most 25% of cells | 7,870 of 121,694, 6.47% | flow/check_targets.tcl, R7 |
| outline 1.4:1, long side west to east, 53% starting utilisation | die 229.07 x 163.62 um, 52.9% at placement | flow/check_floorplan.tcl, R2 |
| pins on their edges, macros in facing pairs | floorplan check passes | flow/check_floorplan.tcl, R2 |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing, R7 |
| static IR drop at most 2% a rail | 1.49% at 67.6 mW, with the specification's macro estimates (a rerun of power and ir on R7) | ir, R7 |
| DRC and LVS | pass | drc, lvs, R7 |
| equivalence with the synthesised netlist and with the RTL | synthesised passes; RTL fails (open) | equiv, rtl, R7 |
| clock-domain crossings | pass in both modes | crossings, R7 |
| scan: 16 chains, lockups at domain changes, shift through every chain | 16 chains of 1,176 or 1,177 flops, 2 lockups, 19,856 bits shifted with no error | `make scan`, R7 |
| no control output unknown after reset (four-state) | passes on the final netlist | `make xprop`, R7 |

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
clean checkout takes about four hours on eight threads, and detailed routing needs about 40 GB.

## Status

The design is not signed off. The whole sign-off run on R7 ends in SIGNOFF FAIL: 23 checks pass, and
rtl, ir, slack, electrical and constrained fail. The drop failed there because the kit's register-file
views carry placeholder power (5.5 mW a macro) on top of the specification's estimates. Sign-off now
reads copies without it (`make macro-views`), and a rerun of power and ir on R7 passes at 1.49%. Each failing item is listed in signoff/pending with its
figure, as are the project's own target misses. The block is flat, so there is no flat-timing check
across a hierarchy.

Closed:
- the specification (doc/), with the plan review's findings R1 to R20 and a second review's six cases in
  the review table;
- the reference model and the twelve bench cases it generates;
- the whole RTL at full size, with all 18 macros behind their wrappers and DATA_VLS set to 4 from the
  trial synthesis; the RTL is frozen at commit a9dd2b7 and coverage runs in CI;
- the testbench: every run passes on the RTL and on the synthesised and final netlists, mutants and
  coverage pass;
- the flow to GDS: scan stitching with 16 chains, the clock tree with its offset schedule, routing with
  no router violation, fill and GDS; DRC, LVS, equivalence with the synthesised netlist, crossings,
  structure, placement, routing, grid, power, static drop, clocks and the SDC checks pass;
- the project's own checks: scan chains and shift, the four-state reset simulation, clk_core insertion
  (347.6 ps) and skew (61.7 ps), hold-buffer area and SLVT share pass on R7.

Open:
- Timing. Setup at SS misses by 14.0 ps on 4 parser endpoints and hold at FF by 3.2 ps on 2, after
  extraction. In shift, `ahb_hrdata` and `pcs_data` miss hold by up to 76.8 ps, because the flow does not
  time functional ports against `scan_clk`. 28 pins exceed the 320 ps slew limit, and `scan_in[0]` has no
  port buffer. These are the work of an ECO on the routed database and of the flow's SDC.
- The functional SDC gives the scan ports no delays.
- RTL comparison: 3,367 registers and 68 SRAM inputs are not shown equal to the RTL; synthesis merged or
  recoded 1,322 of the RTL's registers. Not traced yet.
- Offsets: the result registers of 9 of 14 banks at SS (3 at FF) spread beyond 15 ps of plan.
- Size. The design is 2.3 times the planned 50,000 cells, and DATA_VLS moves it by about 500 cells a VL.
  The counter banks' queues and the parser's CRC contribution trees are the first places to cut. The
  limits' bar (1.5 times 100,000) passes.
- Two control mutants survive: a stuck leaf of the core reset tree and a lost reset on one lane's canonical
  word valid. Both differ from the design only in the first cycle of a core reset, while everything that
  reads them is itself in reset, so no bench run can see them at the ports; the mutant tool did not prove
  them equal in its time limit.
- The line rules are a simplified reading of InfiniBand: the ICRC masks only the LRH VL field (not the BTH
  reserved byte or the GRH fields), every data packet is taken to carry an ICRC (raw packets are not told
  apart), data packets shorter than 28 bytes between the delimiters are framing errors, and 64b/66b control
  bytes are recognised by value.
- Only about 30 of the 2,300 clk_core tree nets carry a non-default rule; the plan asks for it on the
  whole tree.
- The hand-off views (`make views`) have not been built, and the Liberty view would be written from an
  SDC with driving cells.
- CI takes about 26 minutes in a fresh clone with an empty HOME (6 of 6 steps passed at fd8b54d), above
  the 20 minutes aimed at, because it synthesises and places 116,000 cells from scratch.
