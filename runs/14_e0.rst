===================================
E0: the 2,560-nozzle derivative
===================================

E0 is D0's function for a head of 2,560 nozzles, built by ``make e0``: D0's
sources with ``eco/e0_size.patch``, synthesized against
``constraints/func.sdc`` (26,258 cells, 4,408 registers), and a layout of
its own in the outline that the floorplan script derived from that netlist
(design plan, E0), with the settings and hooks of ``flow/e0/``, D0's and
C0's. A layout from netlist to GDS takes about four minutes on 8 threads.

.. image:: 14_e0_routed.png
   :width: 600

E0 routed (run ``e0-5``): C0's arrangement with the 512-word state banks
(west) and mask buffers (east) as the taller strips, the line buffers under
state bank 1, the sample memories and DAC channels at the bottom, and the
centre column of 558 um.

Floorplan
=========

The outline is 52% start utilization at 3:2 from E0's netlist: cells with
scan 504,993 um2 and memories 1,063,750 um2 give a core of 2,127.36 x
1,421.28 um (51.9%) and a die of 2,147.52 x 1,443.96 um (3.101 mm2). The
memories keep C0's places relative to the data flow (line input west,
lanes and table in the west selection channel, transposer and streamer east,
channels south), each facing its channel with its pins, and D0's fence
holds each channel's read register in front of its sample memory. The
taller strips take 145 um of the height; the rest of what 52% adds goes to
the centre column (558 um against C0's 191 um) and to the channels:
selection 369.7 um (C0 341.7 um), transposer 661.0 um (C0 560.5 um).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 14 28

   * - Run
     - Change
     - Global route (overflow), setup and hold there (ns)
     - Sign-off setup, hold (ns)
     - Outcome
   * - ``e0-1``
     - E0's outline and floorplan; B0's clock plan (0.7 ns) on all ten
       memories ahead of the tree
     - 0 at placement; not reached
     - not reached
     - The tree step stopped: the placement's repair had buffered read
       data of ``u_sample_mem0`` (``rebuffer6536``), and the clock plan
       requires each read pin to reach its register directly.
   * - ``e0-2``
     - the clock plan on the six 512-word memories only, asked before the
       placement's timing repair too
     - 0; +0.468, +0.100
     - +0.538, +0.069
     - Routed, 0 markers. Sign-off failed port skew (0.727 ns, chain 1
       starting on ``bank_read_data1[33]``, a late read register),
       ``line_last`` without a port buffer, and the frozen check, which
       could not read D0's DEF without the 256x16 macro.
   * - ``e0-3``
     - B0's port buffers before the tree; no chain begins or ends on a read
       register; the 256x16 macro named for the frozen check
     - 0
     - +0.560, +0.059
     - Port skew 0.700 ns at ``spare_15_flop``, a spare flop at a chain end
       that the leaf step had put on a late read register's leaf. The
       floorplan check failed the new reaches: mux 95.9 um, flop 95.3 um
       (B0's clusters).
   * - ``e0-4``
     - E0's spare clusters (compact, held, greedy cover); spare flops
       kept off the read registers' leaves
     - 0; +0.535, +0.100
     - not judged
     - Reaches 76.3, 77.7, 77.9 um with 215 clusters (4.17%). Clock slew
       158 ps at ``spare_163_flop`` (typical, limit 150 ps): with every
       memory's read-register leaves closed to spares, 40 spare flops went
       over 80 um to a leaf, one 565 um. Every other check that finished
       passed.
   * - ``e0-5``
     - only the 512-word memories' leaves closed to spares; lattice cover
       of the lean clusters at 76 um
     - 0; +0.536, +0.101
     - +0.585, +0.053
     - E0 (below).

Timing
======

The reads from the 512-word memories set the worst setup paths, as the plan
foresaw. Without the clock plan they would miss by about 0.26 ns; with it,
sign-off's worst setup path at the slow corner in ``e0-5`` is a read of
``u_mask_buf1``::

    u_mask_buf1.u_sram.u_macro/A_DOUT[50] -> u_mask_streamer.read_data1[50]/D   +0.585 ns

and the worst hold at the fast corner a scan input in the transposer::

    u_mask_streamer.fetch_plane[0]/Q -> u_mask_transposer.collection[445]/SCD   +0.053 ns

The tree built the asked 0.7 ns as 0.74 to 0.84 ns over each read
register's branch (``make e0-clock-plan``), the line buffers' the most.
Every read register stands at least 0.2 ns after its memory's clock, and no
other register stands more than 0.15 ns off its branch's mean.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - D0 (``d0-4``)
     - E0 (``e0-5``)
   * - tree buffers and inverters
     - 849
     - 983
   * - clock gates
     - 43
     - 43
   * - insertion at the slow corner, mean and latest
     - 1.520 ns (latest)
     - 1.773, 2.590 ns (``line_read_data1[0]``, a late read register)
   * - spare flops on gated branches, on their nearest leaf with room
     - 86 of 86, farthest 151.3 um from its leaf
     - 146 of 146, farthest 155.7 um from its leaf

The latest clock pin is a read register, 0.82 ns behind its branch by the
plan, so the insertion check's 3.0 ns leaves 0.41 ns.

Congestion by channel
=====================

``flow/c0/channel_demand.py`` on ``e0-5``'s final DEF and the guides of its
global route, against C0's at ``c0-2``:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2), share
     - Routes across, most (tracks), share
     - C0's share of tracks
   * - pin channel, west
     - 12,224, 26.2%
     - 124 (234), 53.0%
     - 62.1%
   * - selection, west
     - 121,951, 37.9%
     - 1,218 (1,609), 75.7%
     - 69.7%
   * - transposer, east
     - 145,069, 28.0%
     - 631 (2,595), 24.3%
     - 33.0%
   * - DAC, west and east
     - 19,715 and 17,837, 25.0% and 22.6%
     - 310 and 286 (395), 78.5% and 72.5%
     - 77%
   * - centre column
     - 245,320, 30.9%
     - 811 (1,860), 43.6%
     - 71.3%

The selection channel is again the busiest by its routes, a little more
than in C0 because its lanes now read nine-bit rows; the DAC channels carry
D0's buses. Global routing ended with no overflow after the tree in
``e0-2``, ``e0-4`` and ``e0-5``, and the router left no marker in any run
that reached it.

Power
=====

Sign-off's per-instance power (typical corner, the bench's whole workload,
``flow/power_breakdown.py``), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - D0 (``d0-4``)
     - E0 (``e0-5``)
   * - registers, all (cells)
     - 4.51 (4,500)
     - 5.04 (4,570)
   * - of which channels, streamer, transposer
     - 2.38, 0.75, 0.30
     - 2.34, 0.82, 0.57
   * - of which lanes and table, spare flops
     - 0.15, 0.16
     - 0.28, 0.26
   * - clock tree buffers
     - 2.78 (849)
     - 3.68 (983)
   * - clock gates
     - 0.11
     - 0.11
   * - logic
     - 0.42
     - 0.66
   * - memories
     - 0.21
     - 0.50
   * - total (``power_mw``)
     - 8.02
     - 10.00

A line now holds twice the nozzles in the same 25 us, so the lanes, the
transposer and the memories work twice as often. The tree spans a die 45%
larger with 162 held spare flops, and costs 0.9 mW more. The idle-power
check (``make idle-power REV=e0``) reads 1.628 mW idle and 12.082 mW at full
load, 13.47% (D0 13.11%).

Spare cells
===========

In ``e0-5`` 162 clusters (42 full, 120 lean) take 17,832 um2, 3.24% of the
cell area. Every cell lies within 75.9 um of a spare logic gate, 77.7 um of
a spare mux and 77.1 um of a spare scan flop, and every flop stands within
4.0 um of its own cluster's gates, held from placement on. ``e0-4``'s greedy
cover needed 215 clusters (4.17%) for about the same reaches. With B0's
clusters (``e0-3``) the mux and flop reaches were 95.9 and 95.3 um.

The floorplan check, with its new measure of each kind of spare, run on the
released layouts' placed DEFs (A1's final DEF for its free spares) gives
the reaches that the release notes list: logic gate, mux and scan flop at
90.4, 97.8 and 91.7 um on A0, 75.6, 95.6 and 91.3 um on B0, 76.6, 94.8 and
89.6 um on C0 and 76.4, 97.4 and 89.5 um on D0, and 92.7, 103.0 and
132.6 um to A1's free spares. Each of them passes its own rule of a gate or
flop within 80 um, and the check fails none of them. On a copy of a
stand-in placement (D0's netlist with E0's spare hooks) with one cluster's
flop taken out, the E0 rule failed the flop reach at 110.3 um.

Sign-off
========

``signoff run signoff/ginseng_hdc_e0.toml --record`` on ``e0-5`` (6
threads, 49 minutes, DRC most of it)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed  (VDD 0.056%, VSS 0.052%)
    PASS  mutants      2 of 2 items passed  (29 of 30, 18 of 20 in control logic)
    PASS  coverage     3 of 3 items passed  (lines 100%, branches 97.4%)
    figures: bench_select_cycles=413 ... power_mw=10.001 setup_slack_ns=0.58498
             hold_slack_ns=0.053156 select_cycles_per_lane_budget=3304
    SIGNOFF PASS ginseng_hdc_e0: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote E0's 17 figures to ``runs/signoff.csv``. The run
before it, without ``--record``, gave the same figures and failed only its
record check, since the file held no row for E0 yet. The DEF of ``e0-5``
has SHA-256 49ed1e97...92dc.

What was not checked
====================

* E0's own checks ran on ``e0-5`` (``make own-checks REV=e0``); the
  scan shift passed with 41 setup violations reported at the data input of
  ``u_reg_crossing.u_request_sync.meta``, the request synchronizer's first
  stage, whose data comes from the AHB side; in shift its scan mux takes the
  scan input, and every chain shifted whole.
* No ECO has been run on E0; the free-spare test read all 936 spare cells
  free.
