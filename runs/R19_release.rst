=========================================================
R19: the current RTL laid out, release 1.4 (in progress)
=========================================================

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
     -
   * - sign-off (``signoff run``)
     - in progress
     -
