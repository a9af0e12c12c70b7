===============================
C0: the cost-down layout
===============================

C0 is B1's function at A0's clock in a smaller die, built by ``make c0``:
B1's RTL synthesized against ``constraints/func.sdc`` (26,205 cells, 4,399
registers), and a layout of its own through A0's stages with the settings
and hooks of ``flow/c0/``. A layout from netlist to GDS takes about four
minutes on 8 threads. The design plan (C0) derives the outline and the
channels; this record gives what the runs measured.

.. image:: 12_c0_beside_a0.png
   :width: 900

A0 (run ``route-5``, left) and C0 (run ``c0-2``, right), routed, at the same
scale: C0's north memories stand on the core's edge, its centre column is
191 um wide against 373 um, and every other channel keeps A0's height.

Where A0's area went
====================

``flow/c0/channel_demand.py`` on A0's final DEF and the guides of its global
route after the tree (``make build/c0/demand/a0.guide``)::

    region                    width   height  cells um2  share  direction   most   mean tracks most/tracks
    top strip                1941.8    119.4      16798   7.2%  horizontal    90     14    469       19.2%
    pin channel (west)        784.5     58.9      17442  37.8%  horizontal   169    104    231       73.1%
    selection (west)          784.5    384.0     131925  43.8%  horizontal  1212    821   1508       80.3%
    transposer (east)         784.5    561.6     168857  38.3%  horizontal   694    457   2206       31.5%
    DAC (west)                784.5    100.5      22223  28.2%  horizontal   312    161    395       79.1%
    DAC (east)                784.5    100.5      22272  28.3%  horizontal   303    161    395       76.8%
    centre column             372.8   1177.2     177016  40.3%  vertical     591    440   1243       47.6%

The top strip was 7% used and the centre column under half, by cells and by
routes; the selection, pin and DAC channels were the busy ones. The plan
therefore takes the area from those two.

Floorplans
==========

.. list-table::
   :header-rows: 1
   :widths: 9 35 14 14 14 14

   * - Run
     - Floorplan
     - Core (um), die (um2)
     - Placed setup (ns)
     - Global route, placement
     - Global route after the tree
   * - ``c0-1``
     - A0's arrangement with the north rows on the core's edge and no top
       strip, centre column 191.4 um, outline derived at 63.2%; north pins
       at 1.44 um from the west group's end, four of them over state bank
       1's corner
     - 1,760.64 x 1,175.58; 2,133,861
     - +0.430
     - 0 overflow, +1.004 ns
     - 0 overflow, +1.115 ns setup, +0.101 ns hold
   * - ``c0-f2``
     - The same at 1.6:1 (centre column 249.0 um, selection channel
       303.9 um), judged at placement only
     - 1,818.24 x 1,137.78; 2,133,357
     - +0.615
     - 0 overflow, +0.907 ns
     - not run
   * - ``c0-2``
     - ``c0-1`` with the north row centred on the column (808.3 to
       972.5 um) and the outline frozen in the settings
     - 1,760.64 x 1,175.58; 2,133,861
     - +0.637
     - 0 overflow, +1.006 ns
     - 0 overflow, +0.978 ns setup, +0.102 ns hold

Both outlines routed at placement without overflow, so the choice came from
the congestion by channel at the placement's global route (``c0-2``'s
placement is ``c0-1``'s but for the pins):

.. list-table::
   :header-rows: 1

   * - Region
     - ``c0-2`` at 3:2, cells / tracks used
     - ``c0-f2`` at 1.6:1, cells / tracks used
   * - pin channel, west
     - 34.2% / 60.0%
     - 34.2% / 61.3%
   * - selection, west
     - 46.3% / 67.2%
     - 46.5% / 76.1%
   * - transposer, east
     - 46.3% / 31.2%
     - 46.5% / 32.3%
   * - DAC, west and east
     - 40.3%, 41.1% / 77.3%, 74.7%
     - 39.7%, 41.2% / 75.3%, 70.9%
   * - centre column
     - 41.7% / 70.2%
     - 42.3% / 56.5%

At 1.6:1 the wider column frees tracks that 3:2 does not need, and the
selection channel, the densest and the one that carries the table reads,
pays for them with 38 um of height and 9 points of its tracks. C0 stays at
3:2. ``c0-1``'s north row started at the west group's end, as A0's does, and
its four westmost pins (x 789.6 to 794.4 um) stood over state bank 1's
corner; they routed, but ``c0-2`` centres the whole row on the column, 15 um
inside its edges.

Congestion at global route
==========================

``c0-2``'s global route after the tree (``make build/c0/demand/c0.guide``)::

    region                    width   height  cells um2  share  direction   most   mean tracks most/tracks
    top strip                1760.3      0.0   (none)
    pin channel (west)        784.5     61.1      18725  39.1%  horizontal   149     95    240       62.1%
    selection (west)          784.5    380.2     147574  49.5%  horizontal  1041    715   1494       69.7%
    transposer (east)         784.5    560.0     212878  48.5%  horizontal   726    536   2200       33.0%
    DAC (west)                784.5    100.5      33329  42.3%  horizontal   304    203    395       77.0%
    DAC (east)                784.5    100.5      34082  43.2%  horizontal   303    210    395       76.8%
    centre column             191.4   1175.6      98478  43.8%  vertical     455    263    638       71.3%

The column gave 79,000 um2 of cells to the channels' mouths, mostly to the
transposer channel, and its worst cut fell from A0's 591 routes to 455: the
routes that took the wide column in A0 take the channels in C0. The router's
own summary::

    Total          1400584        324274           23.15%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (403.2, 806.4) (432.0, 835.2) um: 112% of what detailed routing can fill; 0.8% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 3056295 um

against A0's 20.28%, 110% at (216.0, 590.4) um, 0.6% of the die and
3,392,012 um. The tightest gcells lie in the selection channel under the
line buffers, where A0's did too. Detailed routing ended with 0 markers.

Worst paths
===========

Sign-off, ``func`` mode, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup
     - Worst hold
   * - ``route-5`` (A0)
     - +1.063 ns
     - +0.049 ns
   * - ``c0-1``
     - +1.068 ns, lane 4 ``table_index[1]`` to ``result[5]``
     - +0.037 ns, ``u_fire_sequencer.sample_index[8]`` into
       ``u_sample_mem2``
   * - ``c0-2``
     - +0.987 ns, ``mask_ready`` to ``u_mask_streamer.mask_data[37]``
     - +0.043 ns, lane 4 ``state_writeback[7]`` into ``u_state_bank0``

In both runs the worst hold paths run into the memories' inputs, as in A0,
and the worst setup paths are a lane's index read, a memory read and the
mask stream's ready input, each with about 1 ns. The shift mode's worst
setup is ``mask_ready`` at +26.03 ns, and its worst hold is the same lane 4
path at +0.043 ns.

Sign-off
========

``signoff run signoff/ginseng_hdc_c0.toml --record`` on ``c0-2``'s layout
(8 threads, 2,330 s), excerpt::

    PASS  antenna      1 of 1 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  bench        16 of 16 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  frozen       2 of 2 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  ir           2 of 2 items passed, 812 s
    PASS  lvs          11 of 11 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 2330 s
    figures: bench_select_cycles=213 bench_lanes=8 synth_cells=26195 die_area_um2=2.1339e+06 core_area_um2=2.0698e+06 cell_area_um2=5.5908e+05 wire_length_um=2.3508e+06 power_mw=12.13 period_ns=7.272 setup_slack_ns=0.98673 hold_slack_ns=0.042799 timed_endpoints=22604 exceptions=18 excepted_endpoints=2982 max_delays_ns=47.272 multicycles=5 select_cycles_per_lane_budget=1704
    SIGNOFF PASS ginseng_hdc_c0: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table holds C0's ports and their order to A0's final layout. The
record run wrote C0's rows of ``runs/signoff.csv``. ``c0-1`` had the same
verdict but for the record (no row yet): setup +1.068 ns, hold +0.037 ns,
power 12.022 mW.

Own checks
==========

``make own-checks REV=c0`` on ``c0-2``::

    pass  start utilization 63.1%, cells with scan and macros (at least 63%, within a point)
    pass  core 1760.64 x 1175.58 um, 1.498 to 1 (1.4 to 1.6)
    pass  die 1780.80 x 1198.26 um, 2133861 um2 (at most 2150000)
    pass  every cell within 76.6 um of a spare gate or flop, ties left out (limit 80 um)
    pass  every one of 868 cells of the lanes and the drop table within 75.7 um of a full cluster (limit 80 um), 42 full clusters
    floorplan check: passed
    pass  insertion 1.347 ns within 3.0 ns
    pass  u_core_regs: spare_89_flop 12.5 um from the centre of its 249 registers (889.2, 560.9 um), leaf clkbuf_leaf_11_core_clk at 137.5 um
    pass  lane 3: spare_93_flop 66.0 um from the centre of its 24 registers (501.5, 953.5 um), leaf clkbuf_leaf_20_core_clk at 219.5 um
    pass  lane 4: spare_94_flop 68.9 um from the centre of its 24 registers (638.9, 935.6 um), leaf clkbuf_leaf_20_core_clk at 46.0 um
    pass  101 spare flops on leaves of the core clock, 13 of them on the ungated branch (ungated_units)
    ratio     idle      10.52%  (limit 15.00%)
    PASS  idle standard-cell power
    pass  88 of 88 spare flops on gated branches on their nearest leaf with room (within 2 um), farthest 128.9 um, 13 on the ungated branch left in place
    spare cells 631, free 631, used 0, named used 0
    RESET-X PASS
    SCAN-SHIFT PASS

The four-state reset check, TopMetal2 and the shift of all eight chains
(4,500 flops) pass as well. Idle power is 1.591 of 15.124 mW with B1's
bench at 7.272 ns. The proofs of the synthesized and the final netlist
against B1's RTL pass (``make c0-equiv-synth``, ``make c0-equiv``).

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
2bfb572 (empty ``build/`` and home, the locked files beside it) ended with
exit 0 after 6,168 s. C0's DEF came out as ``c0-2``'s (f2390290...d4d6), and
A0's to B1's as their releases'. Excerpt::

    SIGNOFF PASS ginseng_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc_b1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc_c0: 31 passed; not applicable: rebuilt, levels, faults
    own checks c0: passed
    pass  insertion 1.347 ns within 3.0 ns
    ratio     idle      10.52%  (limit 15.00%)
    ports against a0: every signal pin on the same edge and in the same order along it (north 112, east 71, south 49, west 35), outline 1780.80 x 1198.26 um against 1962.24 x 1319.22 um

C0 is released as 1.3 with A0, A1, B0 and B1.

Failed and unchecked
====================

* The first own-check run on ``c0-2`` failed lane 4's ungated flop at
  84.6 um: the check paired units with flops nearest first, and lane 5
  took the flop that stands between the two lanes' centres. It now matches
  them, and lane 4 gets its own flop at 68.9 um; the failing log is kept
  out of the repository, the line is the one quoted here.
* The lanes' registers lie in two groups, under the line buffers and in the
  pin channel, so a lane's centre falls on a line buffer and its cluster
  is legalized 40 to 70 um from it. Lanes 0, 2, 3 and 4 have their flop
  64.6 to 68.9 um from the centre, inside the 80 um but with less room
  than the core registers' 12.5 um.
* Nine spare flops lie more than 80 um from their clock leaf, the farthest
  219.5 um (lane 3's ungated flop, whose leaf also serves other ungated
  sinks). The tree balanced each as a sink, but a metal change that uses
  one gets a long clock wire. Not changed.
* ``c0-f2`` was judged at placement and not routed.
* The mutant draw left A0's two survivors (``host_start`` stuck at 1, and
  ``rest_level`` without reset); B1's run had proved the second equivalent,
  C0's did not decide it, so the control figure reads 95% (19 of 20).
