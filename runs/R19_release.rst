==========================================
R19: the current RTL laid out, release 1.4
==========================================

R19 is the release run of release 1.4: one ``make signoff SIGNOFF_FLAGS=--record`` at e227eb8 in a
fresh clone whose build folder was empty at the start, with the locked limits beside the clone, at
eight threads. It repeats R18 (run record "R18: the current RTL laid out, stopped in detailed
routing"), whose databases were lost with the machine before it could resume. The RTL and every flow
input are those of R18 at 9bfeedc; between the two commits only documents, run records and the head
comment of flow/grt.tcl changed. The RTL's changes against release 1.3 and the hold rounds of global
routing are given in R18's record.

Flow
----

The run started at 14:27 on a machine that had just been started. Up to the clock tree nothing else ran
beside it; a CI dry run ran beside the start of global routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement, scan stitch
     - 20 min
     - databases equal to R18's (1_synth af3dd08b3f62471f1c56, 3_5_place_dp 24c1bd8ba07bdf4227fd, from the
       flow's log lines); 19,315 scan flops in 16 chains, 2 lockup latches
   * - clock tree and schedule
     - 24 min
     - database equal to R18's (4_1_cts d490c237617a445d1c6a), so R18's tree-stage figures hold: 1,961 hold
       buffers, clk_core's latest unscheduled register at 373.0 ps at SS with placement wires
       (deskew.read_index[6])
   * - global routing
     - 81 min (4,844 s) at 4.6 GB
     - no overflow (27.35% of the resources in use), no antenna; 41 hold rounds with the same counts as
       R18's from the first to the last (round 14: 8,044 endpoints below the margin, 36,156.5 ps short;
       round 41: none below it), 135,035 cells, as R18. The database's SHA-1 in the flow's log line is
       7620bdec59535ab46f45, where R18's was 0f6317d31638a7143530; R18's database is gone, so where they
       differ could not be found
   * - detailed routing
     - 127 min of routing (138 min for the stage) at 41.0 GB peak
     - violations after each pass 45,644, 6,132, 4,502 (R18's three passes), then 151, 2 and 0; the passes
       took 38, 46, 28, 14 and 1 minutes, against R18's 58, 74 and 55 for the first three
   * - fill, clock trim
     - 5 min
     - 14 threshold-voltage swaps on clock buffers; on the routing's own extraction three result groups
       stay out of plan after the trim (below)
   * - swap ECO
     - 5 min
     - before: setup -24.6 ps (TNS -155.2 ps), hold +5.7 ps, 0 slew violations (flow's extraction, SS and FF
       together); 21 swaps; after: setup +5.1 ps, hold +5.7 ps
   * - final report and GDS
     - 6 min
     - 135,035 standard cells
   * - sign-off (``signoff run``)
     - 38 min
     - below

The clock trim swapped 14 clock buffers, LVT to SLVT: its SRAM groups moved to -55..-64 ps at SS against
the plan's -60. On the routing's extraction it left three result groups out of plan, and sign-off's
extraction puts the same three out (below).

Sign-off
--------

The command ran every check in both modes at SS, TT and FF on eight jobs, with the lock beside the
clone, in 38 minutes::

   SIGNOFF FAIL adige_lmon (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks fails on two items, ``slew/func/TT`` and ``slew/shift/TT``: 85.7 ps against 60 at
deskew.read_index[6]/CLK, 21 of 19,319 clock pins over. Every other item of clocks passes (port skew at
every corner and mode). Setup is +5.1 ps at SS (functional) and +4,412.8 ps in shift; hold is +7.0 ps at
SS and +5.7 ps at FF in both modes. Power is 68.8 mW (register files 20.4 mW of it, as estimated), and
the static IR drop 1.39% on VDD and 0.91% on VSS. Bench 18 of 18 items, coverage 99.13% of lines and
98.55% of branches, mutants 30 of 30 and control 19 of 20, gatesim, equiv, rtl, routing, DRC and LVS
pass. The record check wrote 16 figures to runs/signoff.csv.

Clock slew
----------

An own probe (OpenSTA on the final database with sign-off's TT parasitics, the platform's TT Liberty
and the functional SDC) lists the same 21 pins over 60 ps, on two nets:

.. code-block:: text

   deskew.read_index[0..6]    84.5 .. 85.7 ps   clk_sched_sram_net19575    driver clk_sched_sram19576 (BUFx12, LVT)
   error_bank.rd_data, 14     60.4 .. 73.4 ps   clk_sched_result_net19599  driver clk_sched_result19600 (BUFx12, LVT)

The first is lane 0's FIFO clock buffer, which the schedule hung on a level-5 tap 35 um away and which
also clocks the deskew's read-index registers (R18's tree stage); R15 read 58.1 ps at the same pin. The
second is the error bank's result group (64 registers), whose offsets spread over 20.1 ps and which is
out of plan at FF. Why the two leaf nets are this slow (length, load or the trim) was not looked into.
Both rows stand in signoff/pending.

Own checks
----------

The own checks ran on the final database beside ``signoff run``, each with an output folder of its own
(scan, xprop and views while sign-off ran; targets and paths once sign-off had written its parasitics).
``make signoff`` runs the same steps again after sign-off; those were still running when the session
ended, so the figures below are from the runs beside it:

- ``make scan``: SCAN CHECK PASS (16 chains, 19,315 scan flops, 2 lockup latches, 0 failures) and SCAN
  SHIFT PASS (20,352 bits checked, 0 errors). Chains 0 to 2 hold 1,208 flops, chains 3 to 15 hold 1,207.
- ``make xprop``: XPROP PASS.
- ``make targets``: hold buffers 7,716 cells, 562.5 um2, 3.01% of standard-cell area; SLVT 5,821 of
  135,035 cells, 4.31%. clk_core at SS: insertion at the latest unscheduled register 342.2 ps
  (deskew.read_index[6], limit 350, met), skew 46.8 ps, mean 314.4 ps; at FF 223.6 ps at the same
  register, skew 48.0 ps, mean 197.9 ps. Three result groups are out of plan, so the SS and FF clock
  reports each fail (``targets: 2 of 3 reports failed``):

  .. code-block:: text

     FAIL g_lane_bank\[0\].set_bank.rd_data, 46 (mean +50.0, spread 9.9) +44.6..+54.5  +60 +-15   (SS)
     FAIL error_bank.rd_data, 64 (mean +38.1, spread 20.1)           +31.9..+52.0  +33 +-15   (FF)
     FAIL g_flow_bank\[1\].flow_bank.rd_data, 46 (mean +46.1, spread 6.6) +43.1..+49.7  +33 +-15   (FF)

  Every SRAM clock pin and every other result group is within plan at both corners; the deskew FIFOs'
  read clocks lie at -1.7 to +9.6 ps against the unscheduled registers.
- ``make views`` and ``views-check``: every view built; the check ends ``views check: 4 failures``. The
  SS and FF models have no setup or hold arc for scan_in[0], and the small top finds no check and no
  timed path at scan_in[0] at SS and at FF. Chain 0 starts on control.ahb.hrdata[0], a clk_fab flop
  (domains clk_fab, clk_ref, clk_core in the chain table), because the stitch takes the domains by their
  flops' mean height, while constraints/func_scan.sdc bounds scan_in[0] against clk_ref. Every other
  item passes: the models stand within 1 ps of the block's checks and 3 ps of its latest clock to
  output, the early views match at the top, and each of the four broken copies fails.
- ``make paths``: worst setup at SS +5.1 ps (parser.egp1_q[11] to parser.carry_long_q), worst setup into
  a result register +21.2 ps (error bank); worst hold at FF +5.7 ps in both modes, on a scan path
  (g_lane_bank[0].code_bank.half_valid[11][1] to g_lane[1].lane.align_8b10b.word_data[11]/SI).

CI dry run
----------

A dry run cloned the repository afresh at 7916ef7 and ran ``bash .ci/run`` with an empty HOME, beside
R19's global routing, and passed 6 of 6 steps in 19.4 minutes.

A second dry run at e6b2f0c, after sign-off, beside the release run's own steps after sign-off, passed
6 of 6 steps in 19.9 minutes. The commits after it change documents, the pending list and the run
records only.
