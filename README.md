# Adige-LMON

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one transponder port, in ASAP7 at
1.0 GHz. Four 40-bit lane words pass from the PCS on the west edge to the line-side DSP on the east edge in
exactly three clk_core cycles. A tap of the same words is locked and decoded per lane (8b/10b or 64b/66b),
deskewed on ordered sets, parsed for data and flow-control packets with their ICRC, VCRC and LPCRC, checked
for credit per VL, and counted in 14 counter banks on 18 two-port SRAM macros. Software reads the counters
over AHB-Lite on clk_fab, and a time base on clk_ref takes snapshots at the same instant in all four
instances of the transponder. The block is one flat level, `adige_lmon`.

![Routed layout, cells by unit](runs/routed.png)

The picture is the final database of run R12, the release run, drawn by flow/layout_image.py through
`make image-final`: standard cells coloured by the unit whose registers they feed (lanes in blue, deskew
violet, parser and CRC orange, credit pink, lane banks green, flow banks olive, error bank red,
pass-through brown, AHB, registers and crossings cyan, clock and repair buffers grey), the 18 register
files outlined and labelled, supply straps left out. runs/routed_vt.png shows the same database by
threshold voltage with its wires.

The design is not signed off. Release 1.0's whole sign-off run (R12) ends
`SIGNOFF FAIL adige_lmon (not signed off): 25 passed; failed: clocks, electrical, record`. Setup and hold
pass in both modes at SS, TT and FF, and so do the bench, mutants, both equivalence checks, routing, DRC,
LVS and IR drop. Two slew limits miss (below), and the record check failed on R7's old figures, which
were then renewed. The misses stand in signoff/pending.

## Targets and results

Every figure comes from run R12: `make signoff` from a clean checkout, begun at commit 069ac3a, with
the ECO of 82b9c89 (runs/R12_release.rst). Slack is on the parasitics that sign-off extracted, with 5%
OCV, at SS unless named.

| target (specification) | measured | check |
|---|---|---|
| one deskewed word every two cycles | `FIGURE cycles_per_word 2.000`; the longest counter read under back-to-back 26-byte packets takes 6 wait states (bound 16) | bench |
| bench passes on RTL and on both netlists; mutants caught (bars 26 of 30, 14 of 20) | 12 of 12 runs on the RTL, every gate-level run passes; mutants 30 of 30, control mutants 19 of 20 | bench, gatesim, mutants |
| coverage of lines and branches at least 90% | 99.0% of lines (2,067 of 2,088), 98.2% of branches (768 of 782) | coverage |
| size: about 117,000 cells at synthesis (the corrected plan) | 122,968 after synthesis, 131,507 standard cells in the final database, 18,312.9 um2 | synthesis, targets |
| die area at most 37,481 um2 (outline fixed at RTL freeze) | 229.068 x 163.620 um = 37,480.1 um2 | flow/check_floorplan.tcl, signoff figures |
| setup at SS in both modes | +6.0 ps (functional), +4,346 ps (shift) | slack |
| hold at SS and FF in both modes | +5.3 ps worst (shift, FF); functional +7.6 ps at FF, +16.0 ps at SS | slack |
| clk_core insertion at most 350 ps, skew at most 80 ps at SS | 346.8 ps and 46.6 ps (FF: 205.8 and 39.8) | targets (clock report on sign-off's SPEF) |
| offsets at most 150 ps and within 15 ps of plan at SS and FF | every SRAM and result group within plan at SS; at FF 3 of 14 result groups reach 49 to 51 ps against +33 +- 15 (pending) | targets |
| hold buffers under 10% of standard-cell area | 7,902 buffers, 576.1 um2, 3.15% | targets |
| SLVT on at most 25% of cells | 7,064 of 131,507 cells, 5.37% | targets |
| clock slew at most 60 ps, signal slew at most 320 ps | clock 68.3 ps at TT on 14 of 18,991 clock pins; one scan input at 344.5 ps at SS (pending) | clocks, electrical |
| outline 1.4:1, long side west to east, 53% starting utilisation; pins on their edges | 1.400:1; 51% at the start; floorplan check passes | flow/check_floorplan.tcl |
| signals on M1 to M7, M8 and M9 for power only | routing passes with top layer M7 | routing |
| static IR drop at most 2% a rail | 1.50% on VDD, 0.91% on VSS at 67.8 mW, with the specification's macro estimates | ir, power |
| DRC and LVS | both pass | drc, lvs |
| equivalence with the synthesised netlist and with the RTL | both pass: 215 of 215 outputs, and against the RTL 19,976 of 20,098 registers proved with no difference in 64 random runs | equiv, rtl |
| clock-domain crossings | pass in both modes | crossings |
| scan: 16 chains, lockups at domain changes, shift through every chain | 16 chains of 1,186 or 1,187 flops, 18,987 flops, 2 lockups, 20,016 bits shifted with no error | `make scan` |
| no control output unknown after reset (four-state) | passes | `make xprop` |
| hand-off views serve a top | the small top times clean on the views at SS and FF, and the self-test fails on a moved pin and a missing arc; the check fails because the models' latest clock to output is up to 6.4 ps faster than the block's own (dsp_data[0] at SS; 3 ps allowed) | `make views-check` |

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

`.ci/run` runs `make ci` (6 steps in a fresh clone with an empty HOME: 16 minutes at commit 82b9c89, and
19.5 minutes at 8ab83ba, the release run's documents aside).
The flow's stages wait on content stamps of their inputs, so a fresh checkout reuses nothing and a
changed script reruns its stage and those after it. The whole `make signoff` of R12 took about four
and a half hours on eight threads from synthesis to the views, of which detailed routing took 95
minutes at 41 GB, so it runs with the machine to itself.

## Status

The design is not signed off: R12 ends SIGNOFF FAIL on two slew limits and the record, one offset
target misses at FF, and the views check fails on the models' clock-to-output accuracy. Each miss stands in signoff/pending with its figure.

Closed in R12 (figures above):
- The parser's line rules from the InfiniBand Architecture Specification (review rows L1 to L3, L6,
  L7), routed and signed off in both modes: the ICRC's variant fields by LNH, raw packets on their VCRC
  only, 26-byte data packets, a damaged LRH counted as framing only. Bank 13's queue holds 21 entries.
- RTL comparison on the final layout: every output, register clock, reset and macro input proved equal
  to the RTL, 19,976 of 20,098 register next states proved and the rest clean in random runs.
- Hold at FF: the deskew FIFOs' read-address registers on the FIFO's own clock buffer removed R9's
  misses; hold passes at every corner in both modes with 7,902 buffers (3.15%).
- Setup in both modes after a swap ECO of 9 cells; insertion 346.8 ps and skew 46.6 ps at SS.
- Scan chains (check and shift simulation), four-state reset, IR drop, DRC and LVS on the release layout.
- The hand-off views built from the release layout, the integration notes (doc/integration.rst) and the
  measured skew schedule (doc/plan.rst, clocking).

Open:
- Clock slew at TT: 68.3 ps on 14 clock pins, worst in g_flow_bank[1]'s result registers (limit 60).
  The same group spreads 18.1 ps at FF, so its one leaf buffer is too weak for its spread.
- Signal slew: one scan input (passthru.dsp_data[62] SI) at 344.5 ps at SS (limit 320). The swap ECO
  does not resize.
- The views check fails on the models' accuracy: their latest clock to output is faster than the
  block's own by 6.4 ps on dsp_data[0] at SS, 3.7 ps on ahb_hrdata[0] at SS and 3.6 ps on dsp_data[0]
  at FF, against 3 ps allowed. A top timed on the models then sees those outputs slightly early.
- Offsets at FF: three result groups (g_flow_bank[1], g_lane_bank[0].code_bank,
  g_lane_bank[2].set_bank) reach 49 to 51 ps against +33 +- 15.
- The ECO with new cells (`make eco-cells`) does not converge at full size: on R12 its routing
  session ran whole-block passes and still had 1,042 violations after the second. It is outside the
  main chain.
- A run of the command on R12's layout with the pending rows in place, which should end SIGNOFF OPEN,
  has not been made.
- One control mutant survives: a lost reset on lane 3's canonical-word valid lets the lane deliver one
  word in the first cycle of a core reset, which the deskew, itself in reset, drops, so no port or
  register shows it.
- A live read of bank 13 waits for as long as a storm of CRC and credit errors lasts, because the queue
  never falls to one entry. The wait bound of the interface document holds for legal traffic.
- The bench does not check which epoch an update that meets a snapshot falls into: a planted fault in
  the snapshot delays passed it.
- Raw packets shorter than 26 bytes count as framing errors, and 64b/66b control bytes are recognised
  by value.
- The Liberty views carry only the latest clock-to-output arc, so hold at the top on block outputs is
  optimistic (by up to 37.2 ps on R12's views, ahb_hrdata[0] at SS). They carry no derate, no arc for `rst_core_n` and no shift
  mode.
- The asap7 platform's FF RVT Liberty has a non-unate XOR arc that its SS view lacks, so the flow's
  two-corner FF timing is optimistic by up to 5.3 ps of hold on some endpoints. Sign-off times each
  corner alone.
- With the two instances of a port placed face to face (one mirrored about the x axis), the two wires of
  each peer bit cross between them, so the top routes them on two layers (doc/integration.rst).

## Release 1.0

Release 1.0 is the commit tagged v1.0, the one that adds this section. Its layout is R12's final database, and its
hand-off views are those that `make views` builds from it. The release is not signed off: the last
whole sign-off run gives SIGNOFF FAIL with the misses listed above.
