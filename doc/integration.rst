==========================
Adige-LMON integration
==========================

The transponder holds four instances of ``adige_lmon``, one for each direction of
its two ports. Each instance sits between the PCS, which abuts its west edge, and
the line-side DSP, one block to the east. The two instances of one port exchange
flow-control reports on their ``peer_`` ports. This note lists what the
transponder must provide around the block. Port budgets and behaviour are given
in the interface document.

Hand-off views
==============

The block is delivered as GDS, a scan-inserted netlist, SDC for the ``func`` and
``shift`` modes, a LEF and a Liberty model of the block for the transponder top,
SPEF, and the skew schedule with its measured offsets. The Liberty model rests on
the typical-only SRAM views, so its timing around the counter banks is an
estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - source
     - requirement
   * - ``clk_core``
     - transponder PLL
     - one PLL for all four instances, so the ``peer_`` exchange is synchronous
   * - ``clk_fab``
     - fabric, 250 MHz
     - the AHB-Lite HCLK of the interconnect port
   * - ``clk_ref``
     - board, 156.25 MHz
     - the same reference at all four instances, arrivals within 0.5 ns
   * - ``scan_clk``
     - tester, 100 MHz
     - used only with ``scan_mode`` at 1

The three functional clocks are asynchronous to each other, and the block
carries its own synchronisers.

The ``peer_`` budgets split the clk_core period evenly between the two
instances of a port and assume that clk_core reaches both at the same time. Any
difference between their clk_core pins comes off those budgets, so the
transponder should keep it under 50 ps and check the path at its own level.

Resets
======

``rst_core_n`` is asynchronous and may be of any width. The block stretches it to
at least 24 clk_core cycles inside, and clk_core must run while it is asserted.

``rst_fab_n`` is the HRESETn of the AHB interconnect. It must be released
synchronously to clk_fab, within the same 2.0 ns input delay as the bus.

``rst_ref_n`` must be released synchronously to clk_ref, to all four instances
in the same clk_ref cycle. At every instance it must arrive between 0.5 ns and
3.0 ns after the clk_ref edge at that instance's pin. The block uses it without a
synchroniser, so that the four time bases count in step and their epoch ticks,
and the snapshots they trigger, fall in the same clk_ref cycle.

A clk_ref reset of one instance alone restarts only that instance's time base. Its
epochs are then out of step with the other three until the next common release,
and software should not compare its EPOCH_TIME with theirs until then. Ticks fall
on multiples of EPOCH of the common count, so software may write the same EPOCH
to the four instances in any order. A new value takes effect about 50 clk_ref
cycles after it reaches the time base.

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

The two instances of a port should sit side by side, with one mirrored about the
x axis, so that their south edges face each other. The ``peer_out`` and
``peer_in`` pins alternate bit by bit, so each output then faces its input one
pin pitch away. Each side has an input delay of 500 ps and an output delay of
500 ps on clk_core. Both instances must use the same ``DATA_VLS``.

Without a peer (for example in a single-instance test), ``peer_in_valid`` is tied
to 0. The FCCL check is then never made and FCTBS is still checked.

Scan
====

``scan_mode`` is static. It is 0 in functional use and 1 for the whole of scan
shift, and it changes only with the clocks stopped. ``scan_en`` is timed on
``scan_clk``. The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``,
and since the scan flops have an inverting output a chain may invert its data.
Chain 0 has 1,177 flops and the others 1,176 each. No inverter lies on a chain
in the final layout, so chain 0 inverts its data and the others pass it
unchanged. Chain 0 starts in the clk_ref
domain, passes through clk_fab and ends in clk_core, with a lockup latch at each
change. The other chains are clk_core only. The chain table of the final
database is written by ``make scan`` (build/scan/final_chains.tsv).

To leave scan, ``scan_en`` is set to 0 and at least four ``scan_clk`` cycles are
given with ``scan_mode`` still at 1. ``scan_mode`` is then set to 0 with the
clocks stopped. The block resets its core domain on its own, and the transponder
must then assert and release ``rst_fab_n`` and ``rst_ref_n`` as at power-up,
with ``rst_ref_n`` released to all four instances together, before functional
traffic or AHB access.

Supplies
========

The block has one supply and one ground, VDD and VSS, brought out as straps on
M8 and M9. These two layers carry power only, and every signal stays on M1 to
M7, so the transponder may route over the block on M8 and above only with its
own power. The block's static IR-drop limit is 2% per rail of its own, measured
from its M8 and M9 pins. The transponder grid above them adds its own drop, so
the chip budget must allow for both.

Power estimates
===============

No characterised power exists for the SRAM macros. The static IR-drop analysis
uses the estimates below, and every figure built on them is an estimate.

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

The standard-cell power is taken from the activity of the sustained workload run
of the testbench once the netlist exists. It has not been measured yet.
