===========================================
R8: ECO trials on the routed database of R7
===========================================

R8 ran the ECO stage on R7's routed database (``build/flow/results/asap7/adige_lmon/scan/5_route.odb``
of commit 21a8e86), with ``make eco`` and ``make final`` told to keep that database
(``-o .../scan/5_route.odb``), so that only the ECO and the final report ran. The stages before it are
R7's, built with the flow SDC of that commit, which had no ``scan_clk`` budgets on functional ports. Three
forms of the ECO were tried; the last one was committed at 7650aad and corrected after R9.

Trial 1: repair with new cells, routing in the same session (09029be)
----------------------------------------------------------------------

``flow/eco.tcl`` extracted the routing with the platform's OpenRCX rules, read the SDC again, and
repaired at SS and FF. Its own lines::

   ECO before: worst setup -14.0 ps, worst hold -69.6 ps, setup TNS -31.1 ps (SS and FF)
   ECO before: slew violations 28, capacitance violations 0
   ECO port buffer on scan_in[0]
   ECO cells added 843, resized 5, moved 0; nets rerouted 1564
   ECO after repair: worst setup 16.8 ps, worst hold 10.0 ps, setup TNS 0.0 ps (SS and FF)
   ECO after repair: slew violations 0, capacitance violations 0

The figures before the repair equal sign-off's on R7 (setup -14.0 ps, 28 slew pins), so the ECO's
extraction agrees with sign-off's. The hold figure is the shift-mode output hold on ``ahb_hrdata``,
which the flow SDC now times. Setup was mended by 4 threshold-voltage swaps; hold took 838 buffers.

The first attempt read -1695.3 ps of setup before any repair: the tester's input delay on
``rst_core_n`` (2 ns against ``scan_clk``) counted against the port's 1 ns ``set_max_delay``. The flow
SDC now leaves ``rst_core_n`` out of the shift budgets: in shift, ``scan_mode`` holds every reset
synchroniser. The report's fanout count crashed OpenSTA (signal 11 in ``CheckFanouts``) because
nothing limits fanout; it was taken out.

Detailed routing in the same session was killed by the kernel at 49 GB (20% into the first pass),
since the session also held two corners of parasitics.

Trial 2: routing in a session of its own
----------------------------------------

The repaired database was routed by a second script. The router used 36 GB at 20% of the first pass
and then reported::

   Completing 30% with 1550547 violations.
   elapsed time = 00:04:37, memory = 43004.06 (MB).
   Completing 60% with 2494471 violations.

It was stopped. The database held global routes for every net (1,155,363 guides), so the router
routed every net again over the wires that were still there. With the global routes of the 120,554
untouched nets cleared, leaving only the 1,564 rerouted nets, the count was the same (1,550,541 at
30%, 43 GB), so the untouched wires themselves were flagged. The cause was not found. Routing on a
routed database is therefore not used.

Trial 3: threshold-voltage swaps only (7650aad)
-----------------------------------------------

The committed ECO repairs setup with ``repair_timing -sequence vt_swap`` alone and stops if any cell
is added, removed, moved or changes outline; an ASAP7 cell has the same outline in every flavour, so
no wire changes. The swaps run inside an incremental global-routing session, because without one the
swap's callback crashed OpenROAD (signal 11 in ``GlobalRouter::addDirtyNet``)::

   ECO before: worst setup -14.0 ps, worst hold -69.6 ps, setup TNS -31.1 ps (SS and FF)
   ECO cells swapped to another threshold voltage: 4
   ECO after: worst setup 16.8 ps, worst hold -69.6 ps, setup TNS 0.0 ps (SS and FF)
   ECO after: slew violations 28, capacitance violations 0

Hold, slew and the ``scan_in[0]`` port buffer are now mended before routing instead (the stitch
buffers every scan input, and the repair after the tree and at global routing keeps 20 ps of hold and
15% of slew margin); those changes need a new run from the stitch, which is R9.

Sign-off on R8 (timing groups only)
-----------------------------------

``signoff run signoff/adige_lmon.toml --only slack,electrical,constrained,sdc,exceptions,clocks -j 3
--out build/signoff/r8_timing`` (SIGNOFF FAIL, as a partial run):

- setup/func/SS passes at +17.2 ps (R7: -14.0 ps), and the pending row is obsolete;
- constrained: the scan ports now have budgets in functional mode (constraints/func_scan.sdc), and both
  pending rows are obsolete;
- sdc failed: no ``[[timing.port]]`` entry gave the scan ports' functional budgets; one is added;
- clocks failed: ``port_skew/func/SS/clk_core`` 65.5 ps (at most 50), at ``error_bank.rd_data[46]``, the
  last flop of R7's chain 1 and a result register with the scheduled +60 ps offset, which the new
  functional ``scan_out`` budget makes a port register. R9's chains end on no result register;
- unchanged from R7: hold/func/FF -3.2 ps (2 endpoints), the shift-mode holds (-76.8 ps on
  ``ahb_hrdata``, -26.5 ps on ``pcs_data``), 28 slew pins and ``scan_in[0]``'s port buffer.

R9 later showed that the incremental global-routing session took the wires off the swapped cells'
nets and left them open (sign-off's parasitics and LVS checks found 4 open nets on R9's one swap).
R8's partial run did not include those checks, so its 4 swapped cells' nets were most likely open
too, and its slack figures read them without extracted wires. The committed ECO opens no
global-routing session.

R8's database is not the project's result: its stages before the ECO came from an older flow SDC.
