# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout, cells by unit](runs/routed.png)

The picture is the final database of run R9 (flow at commit 7650aad, ECO at ec1cc3c), drawn by
flow/layout_image.py through `make image-final`: standard cells coloured by the unit whose registers they
feed (lanes in blue, deskew violet, parser and CRC orange, credit pink, lane banks green, flow banks olive,
error bank red, pass-through brown, AHB, registers and crossings cyan, clock and repair buffers grey), the
18 register files outlined and labelled, supply straps left out. runs/routed_vt.png shows the same
database by threshold voltage with its wires.

The design is not signed off. Its RTL changed after R9 for the review's line-rule findings, and no layout
of the present RTL has been routed yet: R10 judged the new RTL and clock schedule up to global routing,
and its detailed routing was stopped. The last whole sign-off run is R7's (SIGNOFF FAIL); R9 was checked
by partial runs.

## Targets and results

Each figure names its run and the commit it came from. R9 is the last routed database (old RTL, extracted
parasitics, SS with 5% OCV unless named). R10 (RTL and flow of this README's commit, apart from the
changes its record lists) reached global routing. The RTL rows come from sign-off runs on this commit.

| target (specification) | measured | check, run, commit |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000`; the longest counter read under back-to-back 26-byte packets takes 6 wait states (bound 16) | bench, this commit |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on this RTL; mutants 30 of 30, control mutants 19 of 20; the netlists of this RTL not yet simulated (R7: all pass) | bench, mutants in the CI dry run of 9f7389f (RTL as in this commit); gatesim R7 |
| coverage of lines and branches at least 90% | 99.0% of lines (2,067 of 2,088), 98.2% of branches (768 of 782) | coverage in the CI dry run of 9f7389f |
| size: about 117,000 cells at synthesis (the corrected plan) | 122,968 after synthesis of this RTL (R11), 54.7% on the frozen outline; R10: 122,694 | synthesis stat, R11 at commit 9f7389f; doc/plan.rst has R10's table by unit |
| die area at most 37,481 um2 (outline fixed at RTL freeze) | 229.068 x 163.620 um = 37,480.1 um2 from R10 on (R9: 37,604, sized from its own netlist) | flow/check_floorplan.tcl, R10 |
| setup at SS in both modes | this RTL placed (R11, ideal clocks): -3.3 ps on result registers that the +60 ps offset serves, every other endpoint +15.9 ps or more; R10 at global routing +5.2 ps (global-routing parasitics, functional mode); R9 final +5.6 ps extracted | flow/parasitic_correlation.tcl R10; slack R9 |
| hold at SS and FF in both modes | R10 at global routing: +9.7 ps at FF and +29.4 ps at SS (global-routing parasitics, functional mode, each corner alone), where R9's extraction took up to 8.5 ps from endpoints at the margin; R9 final: -1.6 ps at FF on 3 deskew FIFO inputs, cause fixed in the schedule | R10 estimate; slack R9 |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | R10 after the tree: 377.4 ps and 51.6 ps on placement parasitics, which overstate clock wires about twice; R9 extracted: 347.6 and 63.3 ps | flow/clock_report.tcl, R10 and R9 |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | R10 after the tree: all 14 bank SRAMs and 4 deskew FIFOs within plan at SS and FF; result groups within plan at SS, the error bank's spread 15.3 ps at FF (now a two-level sub-tree); R9 extracted: 7 of 14 result groups at SS | flow/clock_report.tcl, R10 and R9 |
| hold buffers under 10% of standard-cell area | R10 at global routing: 7,575 buffers, 552.2 um2, 3.03%; R9 final 5.74% | flow/check_targets.tcl |
| SLVT on at most 25% of cells | R10 at global routing: 6,445 of 130,728 cells, 4.93%; R9 final 4.30% | flow/check_targets.tcl |
| outline 1.4:1, long side west to east, 53% starting utilisation; pins on their edges | 1.400:1; 54.6% for R10's netlist on the frozen outline; floorplan check passes | flow/check_floorplan.tcl, R10 and CI |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing, R7 |
| static IR drop at most 2% a rail | 1.49% at 67.6 mW, with the specification's macro estimates | ir, R7 |
| DRC and LVS | LVS passes on R9; DRC passes on R7 | lvs R9, drc R7 |
| equivalence with the synthesised netlist and with the RTL | RTL against this commit's synthesised netlist: every register and register-file input shown equal (125 of 60,385 points rest on random cycles); R9's layout: synthesised netlist equal | rtl at synthesis, this commit; equiv R9 |
| clock-domain crossings | pass in both modes | crossings, R9 |
| scan: 16 chains, lockups at domain changes, shift through every chain | R9 final: 16 chains, 18,667 flops, 2 lockups, 19,696 bits shifted with no error; the self-test fails both checks on a broken chain | `make scan`, `make scan-selftest`, R9 |
| no control output unknown after reset (four-state) | passes on R9's final netlist | `make xprop`, R9 |
| hand-off views serve a top | the views check passes on R9's views and fails on a moved pin and a missing arc | `make views-check`, R9 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the project's own SRAM models |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected counts, rebuilt by `make cases` |
| tests/scan/, tests/xprop/, tests/views/ | the scan chain check, shift simulation and their self-test, the four-state reset simulation, and the views check |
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
| `make ci` | the test command: model self-test, cases check, bench, coverage and mutants, and beside them the flow to global placement, the floorplan check and `signoff run --early` on that database; the last line counts the steps |
| `make bench` | the twelve bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model |
| `make synth`, `floorplan`, `gplace`, `place` | the flow to global or detailed placement, stage by stage, into build/flow/ |
| `make scan-stitch`, `cts`, `grt`, `route` | scan stitching, clock tree with the offset schedule, global and detailed routing with fill |
| `make eco`, `final` | the ECO on the routed database (setup by threshold-voltage swaps against the routing's extracted parasitics, which keep every wire), then the final report, netlist and GDS |
| `make eco-cells` | the ECO with new cells (hold buffers) and a routing session for the touched nets, outside the main chain |
| `make signoff` | the flow to GDS, the whole `signoff run` in both modes at SS, TT and FF, then `make scan`, `xprop` and `targets` on its parasitics, and `make views` and `views-check` |
| `make scan`, `scan-selftest` | the chain check and the shift simulation on the final database and netlist, and both on a copy with a broken chain |
| `make xprop` | the four-state reset simulation in Icarus on the final netlist |
| `make targets` | hold-buffer area, SLVT share, and clk_core insertion, skew and offsets at SS and FF |
| `make early` | `signoff run --early` on the globally placed database |
| `make views`, `views-check` | hand-off views (GDS, netlist with black-box register files, SPEF and Liberty at SS and FF, SDC of both modes, abstract LEF, skew schedule) into build/views, and their check at a small top |
| `make image`, `make image-final` | the layout pictures of the placed and the final database |

`.ci/run` runs `make ci` (6 steps, 15.6 minutes in a fresh clone with an empty HOME at commit 23a65eb,
and 13.8 minutes at 9f7389f). The flow's stages wait on content stamps of their inputs, so a fresh checkout reuses nothing and
a changed script reruns its stage and those after it. A whole `make signoff` from a clean checkout took
about four and a half hours on eight threads for R9, and detailed routing needs about 41 GB, so it runs
with the machine to itself.

## Status

The design is not signed off. Each miss stands in signoff/pending with its figure, and this list gives
what is closed and open, with the run and commit of each figure.

Closed since R9:
- The parser's line rules, from the InfiniBand Architecture Specification: the ICRC's variant fields by
  LNH (VL and Resv8a on a local packet; the whole LRH, TClass, FlowLabel, HopLmt and Resv8a on a global
  one), raw packets with their VCRC only, 26-byte data packets with both ends of a word checked, and a
  damaged LRH counted as framing only (review rows L1 to L3, L6, L7), with the interface document, the
  model and new cases. Bank 13's queue holds 21 entries, one for every counter its two inputs reach (L5).
- RTL comparison: every register has a partner, and at synthesis every register and register-file input
  is shown equal to the RTL (this commit; R9's layout had 3,696 registers not shown equal).
- The outline is fixed at the freeze's 229.068 x 163.620 um, and the plan gives the corrected size with
  a cell table by unit.
- Scan: lockups are known by their Liberty cell; the chain check and the shift simulation pass on R9's
  final database and fail on broken copies.
- Clock schedule: one leaf for each bank's result registers (spread 1 to 6 ps after the tree on R10,
  against up to 25 ps on R9), trims both ways, and the deskew FIFOs' read-address registers on the FIFO's
  own clock buffer, which removes the cause of R9's hold misses at FF.
- Hold margin 15 ps from a correlation of R9's estimate with its extraction
  (runs/R9_parasitic_correlation.rst): R10's hold repair at global routing took 4,978 buffers in 33
  minutes, against 11,677 in 89 minutes on R9.
- The cause of R8's 1.5 million router violations: OpenRCX rewrites every net's wires in the database,
  and R8's trial wrote the database after extracting. The ECO now extracts in a session of its own and
  can add cells.
- CI stops the flow at global placement and runs beside the function checks.
- Hand-off views and their check (`make views`, `make views-check`), built and checked on R9.
- Shift budgets at the interface document's 4.0 ns; peer pins alternate as the plan gives them.

Open:
- No layout of the present RTL is routed. R10's detailed routing was stopped: the clock tree's
  non-default rule doubled the width, which ASAP7's width table does not allow (3,719 RECTONLY faults
  after three passes). The rule is now double spacing only, which the plan asked as double width and
  spacing. The next whole run starts from synthesis.
- The ECO with new cells has not finished at full size: on R9 its routing session ran out of memory
  beside other jobs (it needs about 40 GB, like a full detailed route).
- Setup, hold, insertion, offsets, hold-buffer area and SLVT share on extracted parasitics, and every
  sign-off check on a layout, wait for that run; R9's figures stand above for the old RTL.
- One control mutant survives: a lost reset on lane 3's canonical-word valid lets the lane deliver one
  word in the first cycle of a core reset, which the deskew, itself in reset, drops, so no port or
  register shows it.
- A live read of bank 13 waits for as long as a storm of CRC and credit errors lasts, because the queue
  never falls to one entry; the wait bound of the interface document holds for legal traffic.
- The bench does not check which epoch an update that meets a snapshot falls into: a planted fault in
  the snapshot delays passed it.
- Raw packets shorter than 26 bytes count as framing errors; 64b/66b control bytes are recognised by
  value.
- The Liberty views carry only the latest clock-to-output arc, so hold at the top on block outputs is
  optimistic by up to 39 ps (R9's views); they carry no derate, no arc for `rst_core_n` and no shift mode.
- The asap7 platform's FF RVT Liberty has a non-unate XOR arc that its SS view lacks, so the flow's
  two-corner FF timing is optimistic by up to 5.3 ps of hold on some endpoints; sign-off times each
  corner alone.
- Integration notes, the skew schedule with measured offsets, and release 1.0 wait for the routed run.
