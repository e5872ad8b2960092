==========================
Adige-LMON integration
==========================

The transponder holds four instances of ``adige_lmon``, one for each direction of
its two ports. Each instance sits between the PCS, which abuts its west edge, and
the line-side DSP, one block to the east. The two instances of one port exchange
flow-control reports on their ``peer_`` ports. This note gives what the
transponder must provide around the block and what it gets back. Port behaviour
is specified in the Adige-LMON interface.

Placement
=========

The outline is 229.068 x 163.620 um. Every instance is placed in R0 or MX, never
mirrored about the y axis or rotated, so that data always enters from the PCS on
the west edge and leaves for the DSP on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 8 36

   * - edge
     - ports
     - pins
     - layer
     - position
   * - west
     - ``clk_core``, ``rst_core_n``, ``pcs_data``, ``pcs_valid``
     - 166
     - M4
     - full edge, about 0.97 um apart, lane 0 at the north end, ``clk_core``
       and ``rst_core_n`` between lanes 1 and 2
   * - east
     - ``dsp_data``, ``dsp_valid``
     - 164
     - M4
     - each bit level with its ``pcs_`` bit
   * - north
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``
     - 100
     - M5
     - centred, 0.144 um apart
   * - south
     - ``clk_ref``, ``rst_ref_n``, ``scan_*``, ``peer_*``
     - 71
     - M5
     - centred, 0.144 um apart, the 34 ``peer_`` pins at the east end
       (x = 114.8 to 119.6 um)

The two instances of a port are placed one above the other, with one of them
mirrored about the x axis, so that their south edges face each other and their
``peer_`` pins line up (see `Peer wiring`_). In the mirrored instance lane 0 is
at the south end of the west and east edges, so the PCS and DSP of that direction
must present their lanes in that order or cross them in the top.

Signals use M1 to M7 only, and M8 and M9 hold the supply pins (see
`Supplies and power`_).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - clock
     - period
     - source
     - requirement
   * - ``clk_core``
     - 1,000 ps
     - transponder PLL
     - one PLL for all four instances, so the ``peer_`` exchange is synchronous
   * - ``clk_fab``
     - 4,000 ps
     - fabric
     - the AHB-Lite HCLK of the interconnect port
   * - ``clk_ref``
     - 6,400 ps
     - board, 156.25 MHz
     - the same reference at all four instances, pin arrivals within 0.5 ns
   * - ``scan_clk``
     - 10,000 ps
     - tester
     - used only with ``scan_mode`` at 1

The three functional clocks are asynchronous to each other, and the block
carries its own synchronisers.

Each clock reaches the block's registers through its own mux and tree. The table
gives the mean arrival at those registers, counted from the clock pin, in the
release 1.4 layout (run R19). Every port budget below counts from this arrival and not from
the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - insertion at SS
     - insertion at FF
   * - ``clk_core``
     - 316.5 ps
     - 199.2 ps
   * - ``clk_fab``
     - 129.1 ps
     - 76.3 ps
   * - ``clk_ref``
     - 201.1 ps
     - 130.4 ps
   * - ``scan_clk`` (shift)
     - 453.9 ps
     - 282.4 ps

The top's clock trees must treat each block clock pin as a sink with this
insertion of its own, so that the register on the other side of an interface is
clocked when the block's registers are. A difference comes off the budget. On
an input, a launch register clocked late takes it from setup and one clocked
early from hold, and on an output it is the other way round. The timing models
carry the block's insertion on their clock pins, so a top
timed with propagated clocks on the models, or on the netlist with its SPEF,
sees it. The views check times its top that way, and the transponder should do
the same.

The committed constraints count the budgets from the clock pin until the
variable ``::clock_tree_built`` is set, and from the built tree after that. The
hand-off SDC was written with it set, and each budget there names the register
nearest the mean arrival at both corners as its reference. The top should
therefore read the hand-off SDC, not the committed files.

Port budgets
============

All figures are in ps against the rising edge of the port's clock at the block's
registers. An input delay is when the data reaches the block's pin after that
edge. An output delay is what the other side needs, the maximum before the next
edge and the minimum after the edge. The block was signed off with a
BUFx4_ASAP7_75t_L driving every input and 10 fF on every output, so the other
side registers or buffers each signal right at the pin (Adige-LMON interface,
section Ports).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 44

   * - ports
     - clock
     - input min / max
     - output min / max
     - assumed on the other side
   * - ``pcs_data``, ``pcs_valid``
     - clk_core
     - 0 / 400
     -
     - the PCS launches from a register on the same clk_core, clocked when the
       block's registers are, and its output reaches our pin within 400 ps
   * - ``dsp_data``, ``dsp_valid``
     - clk_core
     -
     - 0 / 450
     - the route to the DSP, with the top's repeaters, and the DSP register's
       setup fit in 450 ps, and the DSP register needs no hold after the edge
   * - ``peer_in_*``, ``peer_out_*``
     - clk_core
     - 0 / 500
     - 0 / 500
     - the other instance of the port, wired pin to pin (see `Peer wiring`_)
   * - ``ahb_*`` inputs, ``rst_fab_n``
     - clk_fab
     - 0 / 2,000
     -
     - the AHB interconnect launches from clk_fab registers clocked when the
       block's registers are, with HRESETn timed like the bus
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - clk_fab
     -
     - 0 / 2,000
     - the interconnect's route and capture register take at most 2,000 ps
   * - ``rst_ref_n``
     - clk_ref
     - 500 / 3,000
     -
     - one clk_ref register in the transponder drives all four instances (see
       `Resets`_)
   * - ``scan_in``, ``scan_en`` (shift)
     - scan_clk
     - 0 / 4,000
     -
     - the tester drives them within 40% of the scan_clk period
   * - ``scan_out`` (shift)
     - scan_clk
     -
     - 0 / 4,000
     - the tester strobes them with 40% of the period outside the block
   * - every other port (shift)
     - scan_clk
     - 0 / 4,000
     - 0 / 4,000
     - the tester holds the functional inputs and strobes the functional
       outputs with the scan budgets
   * - ``scan_in[0]`` (func)
     - clk_ref
     - 0 / 3,000
     -
     - held by the top in functional use
   * - ``scan_in[15:1]``, ``scan_out`` (func)
     - clk_core
     - 0 / 500
     - 0 / 500
     - held, and ``scan_out`` is not read

``rst_core_n`` is asynchronous and has no budget. The block bounds its path from
the pin to the reset synchroniser at 1,000 ps. ``scan_mode`` is static, and
``scan_en`` is held at 0 in functional use.

Peer wiring
===========

The ``peer_out_*`` ports of one instance connect to the ``peer_in_*`` ports of
the instance that monitors the other direction of the same port, and the other
way round. The connection is bit for bit, with no logic and no register between
the pins, since both ends are registered inside the blocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - instance A (port p, one direction)
     - instance B (port p, other direction)
   * - ``peer_out_valid``, ``peer_out_vl[3:0]``, ``peer_out_fccl[11:0]``
     - ``peer_in_valid``, ``peer_in_vl[3:0]``, ``peer_in_fccl[11:0]``
   * - ``peer_in_valid``, ``peer_in_vl[3:0]``, ``peer_in_fccl[11:0]``
     - ``peer_out_valid``, ``peer_out_vl[3:0]``, ``peer_out_fccl[11:0]``

The ``peer_in`` and ``peer_out`` pins alternate bit by bit, each input west of
its output. With
the pair placed as in `Placement`_, each output lies one pin pitch (0.144 um)
from the input it drives. The two wires of each bit cross in the gap between the
instances, so the top routes them on two layers.

The ``peer_`` budgets split the clk_core period evenly between the sending and
the receiving instance (see `Port budgets`_). The split assumes that clk_core
reaches both at the same time. Any difference between their clk_core pins comes
off those budgets, so the transponder should keep it under 50 ps and check the
path at its own level. Both instances must use the same ``DATA_VLS``.

Without a peer (for example in a single-instance test), ``peer_in_valid`` is tied
to 0. The FCCL check is then never made and FCTBS is still checked.

Resets
======

Each domain has its own reset, and the logic uses synchronous resets, so a
domain's clock must run while its reset is asserted. No order between the three
resets is required, and a reset of one domain is never seen as an event in
another.

At power-up the transponder starts clk_core, clk_fab and clk_ref with
``scan_mode`` and ``scan_en`` at 0 and all three resets asserted, and then
releases them in any order.

- ``rst_core_n`` is asynchronous and may be of any width. The block stretches it
  to at least 24 clk_core cycles inside.
- ``rst_fab_n`` is the HRESETn of the AHB interconnect. It is released
  synchronously to clk_fab, within the bus budget.
- ``rst_ref_n`` is released synchronously to clk_ref, to all four instances in
  the same clk_ref cycle (see below).

The pass-through runs from clk_core edge 29 after the release of ``rst_core_n``.
The monitor starts once the core has taken CONFIG from the AHB slave, which needs
the fab domain out of reset as well. STATUS[5] reads 1 while core-side accesses
would get ERROR, and STATUS[6] reads 1 until CONFIG and EPOCH have each been
loaded once.

First access after each reset
-----------------------------

Core-side accesses are COMMAND writes, SNAP_COUNT reads and counter reads. The
other registers are on the fab side. Edges are numbered as in the Adige-LMON
interface, from the first clk_core edge after the release, and its section Resets
gives the cycle counts in full.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - event
     - block
     - AHB
   * - ``rst_core_n`` released
     - Units leave reset at clk_core edge 29, and ``dsp_valid`` is first 1
       after edge 31. The core took CONFIG 71 ns after the release in the
       control unit's simulation, and the planned bound is 100 ns.
     - Fab-side registers are served throughout. Core-side accesses get ERROR
       from about two clk_fab cycles after the reset starts, one in flight
       included, until STATUS[5] is 0. The first one after that is served.
   * - ``rst_fab_n`` released
     - Monitoring and counting go on through the reset. After it the slave
       reloads CONFIG from the core and EPOCH from the time base.
     - In reset the slave drives ``ahb_hreadyout`` 1, OKAY and
       ``ahb_hrdata`` 0 and takes no transfer. A transfer in the first clk_fab
       cycle after release is taken. CONFIG, EPOCH and core-side accesses wait
       with ``ahb_hreadyout`` low for the reload (15 or 16 wait states for a
       CONFIG read in the first cycle after release and 20 to 23 for an EPOCH
       read, in simulation with asynchronous clocks), and EPOCH_TIME reads 0 until the time base has sent it
       again.
   * - ``rst_ref_n`` released
     - The time base counts from zero and takes EPOCH again from the slave.
     - Every access is served. An EPOCH write during the reset completes at
       once and is transferred after release.
   * - ``scan_mode`` set to 0
     - Every domain was held in reset. The core leaves it on its own as after
       ``rst_core_n``, and the transponder resets fab and ref (see `Scan`_).
     - As after ``rst_core_n`` and ``rst_fab_n`` together.
   * - CONFIG write that changes ENCODING
     - The new encoding's aligners, the deskew and the parser are held in
       reset for 16 clk_core cycles. One encoding change is counted, and the
       lanes lock and align again.
     - A core-side access, or a second CONFIG write, waits until the core has
       taken the new CONFIG.

Time base reset
---------------

``rst_ref_n`` must reach every instance between 500 ps and 3,000 ps after the
clk_ref edge at that instance's registers, which is its clk_ref pin arrival plus
the clk_ref insertion of `Clocks`_. The block uses it without a synchroniser, so
that the four time bases count in step and their epoch ticks, and the snapshots
they trigger, fall in the same clk_ref cycle.

A clk_ref reset of one instance alone restarts only that instance's time base.
Its epochs are then out of step with the other three until the next common
release, and software should not compare its EPOCH_TIME with theirs until then.
While the reset lasts, that instance takes snapshots only from COMMAND. Ticks
fall on multiples of EPOCH of the common count, so software may write the same
EPOCH to the four instances in any order. A new value gives its first tick at the
first multiple of EPOCH that the count reaches at least 49 clk_ref cycles after
the value arrives at the time base.

Supplies and power
==================

The block has one supply and one ground, VDD and VSS. Their pins are the block's
M8 and M9 straps. These two layers carry power only, and every signal stays on
M1 to M7, so the transponder may route over the block on M8 and above only with
its own power, on the strap positions of the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - use
   * - M1, M2
     - along rows
     - 0.018
     -
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - core straps
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - core straps
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - core straps
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - pins
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - pins

Each strap pitch holds one VDD and one VSS strap. The register files also get M5
straps of 0.12 um at a 2.0 um pitch over their M4 supply rails.

The power figure comes from the testbench's sustained 8b/10b workload (one
deskewed word every two cycles) on the final netlist, with
clk_core at 1 GHz and extracted parasitics. The static IR drop is taken at that
power, with each rail fed at its M9 pins, and the block's limit is 2% per rail.
The transponder grid above adds its own drop, so the chip budget must allow for
both. The figures below are from run R19's sign-off (release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - standard cells
     - 48.4 mW
   * - register files (estimate, below)
     - 20.4 mW
   * - total
     - 68.8 mW
   * - static drop on VDD
     - 9.7 mV (1.39%)
   * - static drop on VSS
     - 6.4 mV (0.91%)

No characterised power exists for the register-file macros. The power and
IR-drop figures use the estimates below, so every figure built on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - each
     - total
   * - fakeregfile_32x46
     - 13
     - 0.8 mW
     - 10.4 mW
   * - fakeregfile_128x64
     - 5
     - 2.0 mW
     - 10.0 mW
   * - all macros
     - 18
     -
     - 20.4 mW

Scan
====

``scan_mode`` is static. It is 0 in functional use and 1 for the whole of scan
test, and it changes only with the clocks stopped. At 1 it holds every domain in
reset and clocks every flop from ``scan_clk`` through the domain's clock mux.
``scan_en`` at 1 shifts and also enables every clock gate. The tester's budgets
are those of `Port budgets`_ at the 10 ns ``scan_clk`` period.

The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``, each through a
BUFx2 beside its ports. Chain 0 takes the domains in a fixed order, clk_ref,
then clk_fab, then clk_core, whatever the placement, so it starts in clk_ref,
and every chain ends in clk_core. The functional SDC bounds ``scan_in[0]``
against clk_ref and the other scan ports against clk_core, and the flow's
check after the stitch fails where a port's budget names another domain than
its chain's first or last flop.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - chains
     - domains
     - lockup latches
   * - 0
     - clk_ref, then clk_fab, then clk_core
     - 2, one at each change of domain
   * - 1 to 15
     - clk_core
     - none

The chains hold 19,315 flops in all, split as evenly as possible with
the longer chains first, so the longest has 1,208 flops. The scan
flops have an inverting output only, so a chain inverts its data when it holds an
odd number of inverting cells, flops included. In the release 1.4 layout (run R19) the chains
that invert are 3 to 15 (1,207 flops each), and chains 0 to 2 (1,208 flops) pass their data unchanged. ``make scan`` writes the chain table of
the final database, with each chain's length and inversions
(build/scan/final_chains.tsv).

To enter scan, the clocks are stopped, ``scan_mode`` is set to 1, and then
``scan_clk`` runs with ``scan_en`` at 1 for shift. To leave scan, ``scan_en`` is
set to 0 and at least four ``scan_clk`` cycles are given with ``scan_mode`` still
at 1, so that every flop takes its reset value. ``scan_mode`` is then set to 0
with the clocks stopped, and the functional clocks start. The block resets its
core domain on its own, and the transponder must then assert and release
``rst_fab_n`` and ``rst_ref_n`` as at power-up, with ``rst_ref_n`` released to
all four instances together, before functional traffic or AHB access. No chain
contents reach ``dsp_valid``, ``peer_out_valid`` or a crossing.

Hand-off views
==============

``make views`` builds the views from the final database and the committed files,
one OpenROAD session at a time, into build/views. It starts no flow stage and
fails when the final database is missing. ``make views-check`` then judges them.
Both run at the end of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - view
     - files
     - content and how it is built
   * - layout
     - adige_lmon.gds
     - The flow's final GDS, with tap and filler cells. The platform has no
       metal fill rules, so no density fill is added.
   * - netlist
     - adige_lmon.v, adige_lmon_blackboxes.v
     - The final netlist with the scan chains stitched, without tap, filler
       and decap cells. The 18 register files are instances of their LEF
       names, and the second file holds black-box modules for them, for a tool
       that does not bind the macros to their own views.
   * - parasitics
     - adige_lmon_SS.spef, adige_lmon_FF.spef
     - One extraction of the final database with the platform's rules and the
       sign-off cut resistances. The platform's extraction rules hold one
       corner, so the FF file is a copy of the SS extraction, as in sign-off.
   * - constraints
     - adige_lmon_func.sdc, adige_lmon_shift.sdc
     - The committed constraints of each mode, run on the final database with
       its parasitics and the built tree. Each command is written out with its
       numbers and objects resolved, so the file needs no procedure of ours,
       and every exception keeps its written reason. The header gives each
       clock's mean arrival at SS and FF. The func file also holds the
       functional budgets of the scan ports.
   * - abstract
     - adige_lmon.lef
     - OpenROAD's abstract of the final database with its pins on the four
       edges. Obstructions cover the whole outline on M1 to M7, with a notch
       of one spacing around each signal pin on its layer. M8 and M9 hold only
       the VDD and VSS pins and no obstruction.
   * - timing models
     - adige_lmon_SS.lib, adige_lmon_FF.lib and their early views adige_lmon_SS_early.lib, adige_lmon_FF_early.lib
     - write_timing_model in the func mode, one corner per OpenROAD session, on
       the final database with its SPEF and propagated clocks, from a copy of
       the func SDC without driving cells or loads. VDD and VSS are supply
       pins. The figures are estimates that rest on the typical-only
       register-file view.
   * - skew schedule
     - adige_lmon_skew.txt
     - Each scheduled clk_core group with its planned and measured offset and
       spread at SS and FF, and the mean insertion and skew at the
       unscheduled registers, from the clock report on the final database with
       each corner's SPEF.

The models were built one corner per session because, with both corners loaded,
the FF model took the SS clock-to-output. They have these known limits:

- Each output's clock-to-output tables are timed on the block at every load of
  the table, because write_timing_model rebuilds them from the output driver's
  own table and leaves out the port wire's resistance. The model holds the
  latest arrival, and a second file per corner, adige_lmon_SS_early.lib and
  adige_lmon_FF_early.lib, holds the earliest. A top reads the early file with
  ``read_liberty -min`` for hold. Read alone, the normal model would be
  optimistic by up to 38.6 ps of hold (``ahb_hrdata[0]`` at SS, run R19).
- They carry no derate. The block was signed off with 5% on cells and wires and
  10% on the register files, which the top must apply itself.
- ``rst_core_n`` has no arc, and neither have ``scan_mode``, ``scan_en`` and the
  inputs the slave never reads (``ahb_hburst``, ``ahb_hprot``,
  ``ahb_hmastlock``, ``ahb_htrans[0]``).
- There is no model of the shift mode. Shift timing at the top uses the netlist
  with its SPEF and the shift SDC.

The views check builds a small top from the abstract, with a register of the
port's own clock on every data port and ``scan_mode`` and ``scan_en`` tied low,
and times it on the models at SS and at FF. Each register's clock is set so that
its port stands exactly at its budget, counted from the mean arrival of the SDC
header, and no setup or hold slack may be negative. The check also covers pin
edges and layers, obstructions, supply pins, an arc on every timed port, the
reasons on every exception, the black boxes, the skew groups, and the model
against the block's own timing. It must fail on a copy with a pin moved off its
edge and on one with a setup arc removed.

The table compares the models of run R19 (release 1.4) with the block's own timing of the same paths
under the model's conditions (no driver and no derate, and 10 fF for the clock
to output). The check allows 1 ps on setup and hold and 3 ps on the latest clock
to output. The earliest clock to output is set against the model's single arc
and shows the hold optimism above.

.. list-table:: Model against block (ps)
   :header-rows: 1
   :widths: 18 22 15 15 15 15

   * - port
     - figure
     - model SS
     - block SS
     - model FF
     - block FF
   * - ``pcs_data[0]``
     - setup
     - -46.5
     - -46.5
     - -57.9
     - -57.9
   * - ``pcs_data[0]``
     - hold
     - 147.3
     - 147.3
     - 127.6
     - 127.7
   * - ``peer_in_valid``
     - setup
     - -135.8
     - -135.8
     - -106.1
     - -106.1
   * - ``peer_in_valid``
     - hold
     - 176.8
     - 176.8
     - 129.0
     - 129.0
   * - ``ahb_haddr[0]``
     - setup
     - 533.1
     - 533.1
     - 259.0
     - 259.0
   * - ``ahb_haddr[0]``
     - hold
     - -21.5
     - -21.5
     - 2.3
     - 2.2
   * - ``rst_ref_n``
     - setup
     - 277.2
     - 277.2
     - 158.3
     - 158.3
   * - ``rst_ref_n``
     - hold
     - 71.1
     - 71.1
     - 46.6
     - 46.6
   * - ``dsp_data[0]``
     - clock to output, latest
     - 443.8
     - 443.8
     - 267.8
     - 267.8
   * - ``dsp_data[0]``
     - clock to output, earliest
     - 443.8
     - 420.9
     - 267.8
     - 258.5
   * - ``peer_out_valid``
     - clock to output, latest
     - 539.5
     - 539.6
     - 310.1
     - 310.1
   * - ``peer_out_valid``
     - clock to output, earliest
     - 539.5
     - 516.4
     - 310.1
     - 300.6
   * - ``ahb_hrdata[0]``
     - clock to output, latest
     - 441.7
     - 441.7
     - 226.2
     - 226.2
   * - ``ahb_hrdata[0]``
     - clock to output, earliest
     - 441.7
     - 403.0
     - 226.2
     - 215.2
