=====================================================
R16: ECO 1 on release 1.3's layout (not converged)
=====================================================

R16 is the first pass of ECO 1 (bank 13's read grant) on release 1.3's final database, the one that R15
built. The RTL change, the bench's storm phase and the netlist change are done and checked. The
incremental routing of the changed nets did not finish in this session, so ECO 1 is not signed off and
release 1.4 was not made. Every trial below ran on R15's final database from the release clone's build
folder. Trials 1 and 2 were probes with a script of their own, and the others ran the stage script
(flow/eco1.tcl) as it stood at each trial, the last one as committed with this record.

Storm run
---------

The storm phase of ``test=ahb`` (eco/tb.patch) runs 9,462 cycles of back-to-back 26-byte packets with a
bad VCRC or ICRC on VLs 0, 1, 2, 9 and 15, a ``peer_in`` report in every cycle, and a bad FCTBS every
12 packets, so bank 13 takes about 1.5 updates per cycle on 14 of its counters. AHB reads of bank 13
run back to back through it, live, snapshot and wide, with two SNAPSHOT commands and 15 epoch ticks.

On release 1.3's RTL (tb patch alone, ``signoff run ... --only design,bench``) the run fails on the
wait, as it must:

.. code-block:: text

   CHECK storm snapshot during the storm FAIL at 32995.2 ns: 0 SNAPSHOT commands of 2 and 0 epoch ticks of 12 fell in the storm
   FIGURE storm_read_waits 2333
   CHECK storm read wait FAIL at 32995.2 ns: longest live read of bank 13 in the storm 2333 wait states, planned 16
   CHECK storm reads made: FAIL (15 of 16)
   BENCH FAIL (17 errors)

On the patched RTL every run passes (``make eco1-bench``), with ``FIGURE storm_read_waits 7`` and
``FIGURE storm_snapshot_read_waits 9`` against the derived bound of 12 and the plan's 16. The counts
agreed with the model in both.

The level's mutants, drawn in ``lmon_cnt_bank`` alone, give 24 of 30 (bar 26) and 13 of 20 (bar 14)
after a second round of tests (a 20-counter flood, 700 SKIPs on every lane with a SNAPSHOT, and code
runs on lane bank A). The survivors need queue depths that legal traffic does not reach (lane bank
entries 3 to 7, bank 13 entries 10 and 15), a counter past 2^23, or change nothing at the ports (an
unused counter, the read acknowledge's reset, bank 12's read room, one ordered-set index compare).

Netlist change
--------------

``flow/eco_netlist.py`` compared the released netlist with the patched RTL's synthesis on 40,345 sinks
(register next states, SRAM pins and outputs, with ``scan_en`` and ``scan_mode`` at 0).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sinks changed before the patch
     - 722, all in ``error_bank``
   * - released nets with the old grant's function
     - 6, proven; one root, ``_073582_`` (OA21x2 ``_123138_``), and five buffers and inverters behind it
   * - sinks still changed after the root was driven by the new grant
     - 27 (``entry_inc[1]`` x 19, ``entry_index[1]`` x 6, ``match_q[1]`` x 2), whose logic the old
       synthesis had built on the old grant never firing with ``entry_valid[1]`` set; their cones were
       taken from the new synthesis
   * - cells added, removed
     - 91, 70
   * - nets created, emptied; pins reconnected
     - 90, 69; 27
   * - released nets reused
     - 115 (8 through an inverter)
   * - proof of the sinks behind the change
     - 904 of 904 proven equal to the new synthesis
   * - check of every sink after the patch, new patterns
     - 40,345 compared, 0 differ (16 ``scan_out`` bits, which the synthesis ties low, listed apart)
   * - time and memory
     - 104 s, 1.1 GB

Applied in OpenROAD and written out again, the patched netlist compares equal to the new synthesis on
every sink. The stage placed the 91 cells with every other cell locked, and no cell moved.

Why the earlier ECO routed the whole block
-------------------------------------------

The final database keeps every net's global-routing guides, and the detailed router routes every net
that has guides. The first trial, with the guides kept and three nets' wires destroyed, spent its track
assignment on 563,723 vertical and 400,986 horizontal pieces, the whole block. R12's ECO started from
the same kind of database.

With the guides cleared on the nets that keep their wires, track assignment took 11 pieces. The
router's first pass still visits every part of the die and takes every routed net there into its
workers, and its memory rose faster than in a full routing run (R15's routing: 13 GB at 10% of the
first pass, 23 GB at 20%).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - first pass
     - end
   * - 1
     - guides kept
     - track assignment over the whole block
     - stopped
   * - 2
     - guides cleared, three nets without wires
     - 17.2 GB at 10%, 31.5 GB at 20%
     - stopped before the 47 GB machine ran out
   * - 3
     - ECO 1 with guides cleared
     - 18.7 GB at 10%, 33.6 GB at 20% (40 GB on the machine)
     - stopped
   * - 3a
     - four threads
     - 17.5 GB at 10%
     - stopped: memory does not follow the thread count
   * - 3b
     - fill cells (156,822) taken out before routing
     - 17.7 GB at 10%
     - stopped
   * - 3c
     - routed wires marked FIXED
     - 18.0 GB at 10% (32.9 GB resident)
     - stopped
   * - 3d
     - two allocator arenas
     - pin access three times slower
     - stopped
   * - 4
     - routed nets whose guides lie outside a window around the change marked special for the session
       (90,438 of 130,691 hidden; window 113 to 234 um by 60 to 151 um)
     - 28 GB at its plateau; 943 violations after the first pass (12 min), 350 after the second (16 min)
     - the third pass stopped with DRT-1231 on
       ``g_lane_bank[1].code_bank.entry_inc[0][13]$_SDFFE_PP0P_/SE`` after 35 min, and the retry could
       not read the pin from the error
   * - 5
     - as 4, with the retry reading the pin from the log, showing that net to the router again and
       routing it after an incremental global route
     - the same as trial 4 (943, then 350 violations)
     - the third pass stopped with DRT-1231 on three scan pins
       (``g_lane[1].lane.code_merge.total[15]$_SDFF_PP0_/SE``,
       ``snapshot_ctl.snap_count[15]$_SDFFE_PP0P_/SI`` and the pin of trial 4), and the retry's
       incremental global route crashed (signal 11 in the router's pin-access update,
       ``updateDirtyPAData``)
   * - 6
     - as 5, with 15 um more around the window kept visible (72,761 nets hidden)
     - 1,080 violations after the first pass
     - DRT-1231 on the same two pins (``snap_count[15]`` SI and ``entry_inc[0][13]`` SE) in the second
       pass, and the same crash in the retry

The window of trials 4 and 5 is wide because a few touched nets (the grant and the reconnected queue
entries) span bank 13's logic. Every pin that stopped the router is a scan pin (SE or SI) of a flop
whose scan net runs far across the die. Trial 6 kept 15 um more visible and met the same pins, so the
hiding distance is not the cause. The router's own pin access in the ECO session finds no access point
for those pins, where the full routing of R15 did. The next attempt should keep the access points that
R15's routing stored in the database (``detailed_route -no_pin_access``), and retry without an
incremental global route.

Three different attempts (guides cleared, routed wires held back in several ways, and the window in
trials 4 to 6) did not converge, so ECO 1 stays in the ECO level's pending list with this cause.

What is open
------------

- ECO 1's routing, so the ECO level's sign-off, scan, four-state, target, path and view checks on the
  ECO database have not run. The figures at the edge of their limits in R15 (insertion 348.0 ps, clock
  slew 58.1 ps, flow bank 1's group 13.2 ps early, FF hold +7.3 and +5.3 ps, setup +6.7 ps) have no
  after-ECO values yet.
- Release 1.4 (one ``make signoff`` at its commit with ``SIGNOFF_FLAGS=--record``).
- The level's mutant bars (24 of 30, 13 of 20).
- In a diagnostic flood with a flow-control packet after every data packet, the patched RTL counted
  VL 3's FCCL errors as 66 where the model gave 1,346, with no queue overflow. With one every third,
  fourth or sixth packet they agree. Whether the credit unit or the model is wrong was not found, and
  that traffic is not in the bench.
