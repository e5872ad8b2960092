=======================================
R7: routed database and whole sign-off
=======================================

R7 is R5 again with the schedule's nets named apart from its buffers (``make final FLOW_THREADS=8``
at commit 21a8e86, synthesis to placement reused from R2 through the content stamps). Its tree,
routing and final figures equal R5's. ``signoff run signoff/adige_lmon.toml --record -j 4`` then ran
every check on it, and ``make scan``, ``make xprop`` and ``make targets`` (with the parasitics that
sign-off extracted) ran the project's own checks.

Result
------

The verdict is FAIL: 23 checks pass, and rtl, ir, slack, electrical and constrained fail (ir passes in a
later rerun, below). Every failing item stands in signoff/pending with its figure. Among those that pass are the bench, gate simulation,
coverage and mutants, equivalence with the synthesised netlist, structure, crossings, placement,
routing, grid, macros, power, clocks, sdc, exceptions, DRC and LVS. The run took 42 minutes on four
jobs, and wrote runs/signoff.csv for the record check.

From the sign-off log::

   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 7 pins over; worst place11662/A 0.3588 ns (at most 0.32)
           fail slew/func/FF: 21 pins over; worst _189189_/A1 0.3299 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  slack        31 of 39 items passed
           fail setup/func/SS: -0.013965 ns, parser.data2_q[236]$_DFFE_PP_/QN to
                parser.u_icrc.tail_part_q[17]$_DFF_P_/D; 4 of 38659 endpoints miss, by 0.03106 ns in all
           fail hold/func/FF: -0.003206 ns, g_lane[3].lane.cw_data[14]$_DFF_P_/QN to
                deskew.lanes[3].write_side.fifo.sram/wdata_in[14]; 2 of 38640 endpoints miss
           fail output_hold/shift/SS: -0.076785 ns, control.ahb.hrdata[11]$_SDFFE_PP0P_/QN to
                ahb_hrdata[11]; 34 of 231 endpoints miss
           fail hold/shift/SS: -0.026426 ns, pcs_data[158] to passthru.tap_data[158]$_DFF_P_/D;
                7 of 57235 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.436 % (at most 2), 24.1 mV at g_lane_bank[1].code_bank.small_ram.ram.sram
           fail drop/VSS: 2.8161 % (at most 2), 19.7 mV at g_flow_bank[0].flow_bank.small_ram.ram.sram
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 3367 of 18914 registers' next states differ from the RTL: credit.after_last_q[0], ...
           fail macros: 68 of 2108 macro inputs differ from the RTL: g_lane_bank[3].set_bank.small_ram...
           note: 1322 registers of the RTL have no partner: error_bank.entry_index[9][4], ...
           note: 1016 registers of the final netlist have no partner: control.ahb.state[0], ...

Causes
------

- Setup at SS (4 endpoints, -14.0 ps) and hold at FF (2 endpoints, -3.2 ps). The flow's last repair was
  at global routing, against estimated wires, with 5 and 10 ps of margin. Extraction moved the parser's
  ICRC tail and one FIFO write input past it. Nothing was repaired after detailed routing.
- Shift-mode hold. The flow times functional ports only against their own clocks. In shift every
  register runs on ``scan_clk`` through its domain's tree, and the clk_fab tree is about 230 ps shorter
  than the clk_core tree that sets the mean arrival, so ``ahb_hrdata`` changes early at its port. The
  tap registers on ``pcs_data`` miss by up to 26 ps for the same reason. Repair never saw either path.
- Slew. 7 pins at SS and 21 at FF are up to 39 ps over the 320 ps limit. They were within the flow's
  estimate and went over after extraction.
- ``scan_in[0]`` reaches its first flop with no buffer, because the stitch buffers only the chain ends.
- Scan ports in the functional SDC. ``scan_in`` and ``scan_out`` have no delay in ``func``.
- RTL comparison. Synthesis merged or recoded 1,322 of the RTL's registers (the AHB state machine
  among them), so the check found no partner for them, and the registers and SRAM inputs that they feed
  could not be proved. 152 registers, mostly in the counter banks' update queues and the credit unit's
  pending events, differed on its random runs. The comparison of the final with the synthesised netlist
  passes, and so does the bench on both netlists, so the difference lies between the RTL as sign-off
  reads it and the synthesised netlist. It has not been traced yet.
- Static drop. The worst drops were at register files along the north edge (3.44% on VDD, 2.82% on
  VSS), at 166.8 mW. Of that, 99.2 mW was the register files' own Liberty power: the kit's views give
  1.345 pJ on each clock edge of either port and 129 uW of leakage, about 5.5 mW a macro whatever its
  size, and sign-off added the specification's estimates (20.4 mW in all) on top. The specification
  gives the estimates as the macros' power, so sign-off now reads run-time copies of the views without
  the power figures (``flow/register_file_views.py``, ``make macro-views``). A rerun of power and ir
  alone on R7 (``--only power,ir --record``) gave 67.6 mW and a drop of 1.49% (10.4 mW), and passed.
  The copying script stops when a view has no power group to remove, which it did on a view that it
  had already stripped (``expected internal_power groups to remove, found 0``, exit 1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (extracted)
     - limit
   * - clk_core setup WNS, TNS at SS
     - -14.0 ps, -31.1 ps (4 endpoints)
     - 0
   * - clk_core hold WNS at SS and FF
     - +1.2 ps, -3.2 ps (2 endpoints)
     - 0
   * - clk_core insertion and skew at SS (own script)
     - 347.6 ps, 61.7 ps
     - 350, 80
   * - insertion and skew at FF
     - 205.0 ps, 50.0 ps
     -
   * - bank SRAMs and deskew FIFOs within plan (SS, FF)
     - 18 and 18 of 18
     -
   * - result-register groups within plan (SS, FF)
     - 5 and 11 of 14
     - every one
   * - hold buffers
     - 4,163 cells, 303.5 um2, 1.74% of standard-cell area
     - 10%
   * - SLVT cells
     - 7,870 of 121,694, 6.47%
     - 25%
   * - static drop, worst rail
     - 3.44% at 166.8 mW; 1.49% at 67.6 mW with the macro estimates alone
     - 2%
   * - scan chains on the final database
     - 16 chains, 18,817 flops, 2 lockups, shift of 19,856 bits with 0 errors
     -
   * - four-state simulation of the final netlist
     - XPROP PASS
     -

The result registers of a bank sit on several leaves. The schedule delays each leaf until its mean is
near the plan, so a group's registers spread by up to 26 ps (flow bank 0 from +41.4 to +67.3 ps at SS),
and some fall outside the 15 ps window even where the mean is close.

Not done or not checked
-----------------------

- No ECO was run on the routed database. The setup, hold, slew and port-buffer items are its work.
- The functional ports are not yet timed against ``scan_clk`` in the flow's SDC, and the scan ports
  have no delays in the functional SDC.
- The grid was not changed. The drop rests on estimated macro power and is itself an estimate.
- The hand-off views (``make views``) were not built.
