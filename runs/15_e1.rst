===================================================
E1: CLAMPED and METAL_REVISION on E0 in metal alone
===================================================

E1 is built by ``make e1``: E0's routed database of run ``e0-5`` (the layout
of release 1.5), and two ECO steps on it, each a layout variant of its own
(``flow/eco_clamped.tcl``, ``flow/eco_metal_revision.tcl``, with the shared
procedures of ``flow/eco.tcl`` and the reach-keeping choice of
``flow/eco_reach.tcl``). A step takes about a minute on 8 threads, and its
final report and GDS about a minute more. The design plan (E1) gives the
gates; this record gives what the steps took and what the runs measured.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - ``e1-1``
     - CLAMPED as one bit for all four channels (the plan's first count put
       four bits at 32 cells), each spare the nearest of its kind: the
       events ORed by the channels, the flop ``spare_219_flop``, the sticky
       logic from the full clusters' and4, nor2b and or2
     - 23 and 5 cells; sign-off's logic, timing and layout groups passed
       through the frozen check. The free reach after it: gate 78.8 um, mux
       132.8 um, flop 114.8 um, and the lanes 201.5 um from a whole full
       cluster (40 of 42 left), since the and4, nor2b and or2 came from the
       two full clusters beside the core registers
   * - ``e1-2``
     - One bit, the lean clusters' nand2, nor2 and inverters only, and
       each spare chosen to keep the others' reach (``flow/eco_reach.tcl``);
       the CONFIG decode from a nand2 and a nor2
     - 25 and 6 cells; free reach gate 78.8 um, mux 116.2 um, flop 77.1 um
       (``spare_131_flop`` taken in place of ``spare_219_flop``), full
       clusters all 42 whole, the lanes within 76.2 um of one
   * - ``e1-3``
     - After the plan's review (M1): a sum is out of range exactly when its
       bit 13 or 12 is set, so each channel's event takes two gates, and
       CLAMPED is STATUS[15:12], one bit per channel; the sticky logic from
       the full clusters' nor2b and or2 again, since the lean gates alone
       would take 36 cells
     - 28 and 6 cells; sign-off in two runs on the same GDS: the logic,
       timing and layout groups with DRC and LVS (22 passed), then the
       function groups and the rest with the final bench and ``--record``
       (28 passed), nothing failed or pending. Free reach gate 75.9 um, mux
       147.7 um, flop 127.6 um, the lanes 252.1 um from a whole full
       cluster (34 left). This is E1 as built

Free-spare test
===============

``make e1-free-spares``, ahead of the first step, on E0's final database::

    spare cells 936, free 936, used 0, named used 0
    PASS

Step 1: CLAMPED
===============

From ``build/e1/clamped/changes.txt``, for each channel the gates by its
offset stage, its flop, the three gates of its sticky logic and its read
mux, with the farthest distance from each spare to another pin of a net it
joins (um). The shared nand2 of the STATUS read is ``spare_212_nand2``
(15 um).

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 30 16

   * - Bit
     - Channel gates
     - Flop, leaf
     - Clear, keep, next
     - Read
   * - 12
     - E0's ``~(s13 | s12)``, ``spare_248_nor2``
     - ``spare_131_flop``, ``clknet_leaf_14_core_clk``
     - ``spare_131_nor2b``, ``spare_76_nor2b``, ``spare_131_or2``
     - ``spare_259_mux2``
   * - 13
     - ``spare_235_nor2``, ``spare_216_nor2``
     - ``spare_219_flop``, ``clknet_leaf_22_core_clk``
     - ``spare_100_nor2b``, ``spare_98_nor2b``, ``spare_100_or2``
     - ``spare_229_mux2``
   * - 14
     - ``spare_215_nor2``, ``spare_247_nor2``
     - ``spare_206_flop``, ``clknet_leaf_15_core_clk``
     - ``spare_125_nor2b``, ``spare_97_nor2b``, ``spare_76_or2``
     - ``spare_212_mux2``
   * - 15
     - ``spare_223_nor2``, ``spare_228_nor2``
     - ``spare_158_flop``, ``clknet_leaf_20_core_clk``
     - ``spare_137_nor2b``, ``spare_138_nor2b``, ``spare_138_or2``
     - ``spare_131_mux2``

The flops stand 314, 686, 571 and 970 um from their channel's event gate
and 189, 83, 186 and 391 um from their read register. The farthest spare
from a net it joins is ``spare_228_nor2``, channel 3's event gate, 976 um
from the or2 by its flop (``spare_138_or2``); channel 2's clear and keep
gates stand in full clusters 410 to 420 um from its flop, the nearest with
a free nor2b. The step uses 28 spare cells (under the limit of 30); nets
rerouted 75, route markers 0, antenna violations 0, wiring faults 0.

Clock pins of the four flops (``build/e1/clamped/clock_pin.txt``, the
platform's extraction as in the timing records)::

    slow spare_131_flop: arrival 1.640 ns, slew 0.073 ns; 2 sinks of the branch above it 1.123 to 1.124 ns
    slow spare_219_flop: arrival 1.689 ns, slew 0.042 ns; 5 sinks of its leaf 1.688 to 1.689 ns
    slow spare_206_flop: arrival 1.654 ns, slew 0.080 ns; 7 sinks of its leaf 1.654 ns
    slow spare_158_flop: arrival 1.657 ns, slew 0.060 ns; 3 sinks of its leaf 1.658 ns
    fast spare_131_flop: arrival 0.726 ns, slew 0.028 ns; 2 sinks of the branch above it 0.513 to 0.514 ns

``spare_131_flop`` is alone on its leaf, 98 um from the leaf buffer, and
arrives 0.52 ns after the nearest branch point's other sinks; the others
arrive with their leaves.

Step 2: METAL_REVISION
======================

From ``build/e1/metal_revision/changes.txt``: the CONFIG read from
``spare_259_nand2`` (64 um) and ``spare_259_nor2`` (76 um), and the four
muxes ``spare_100_mux2`` (bit 8, on ``spare_100_high``, 144 um),
``spare_155_mux2`` (bit 9, 90 um), ``spare_249_mux2`` (bit 10, 121 um) and
``spare_76_mux2`` (bit 11, 129 um), each on its own cluster's tie. The step
uses 6 spare cells; nets rerouted 19, route markers 0, antenna violations 0,
wiring faults 0.

Timing of the touched paths
===========================

From ``build/e1/clamped/timing.txt`` and
``build/e1/metal_revision/timing.txt`` (slack in ns, setup at the slow
corner, hold at the fast one, the platform's extraction with wire
capacitance x1.12 and x0.88, which reads E0's worst hold at -0.014 ns where
sign-off reads +0.053 ns)::

    check  point                         before    after   change
    setup  pin spare_131_flop/D         untimed    2.081
    setup  pin spare_219_flop/D         untimed    1.809
    setup  pin spare_206_flop/D         untimed    1.605
    setup  pin spare_158_flop/D         untimed    2.311
    setup  pin reg_rdata[12]/D            2.038    1.466   -0.572
    setup  pin reg_rdata[13]/D            1.690    1.171   -0.519
    setup  pin reg_rdata[14]/D            1.837    1.437   -0.400
    setup  pin reg_rdata[15]/D            1.770    0.983   -0.787
    setup  pin reg_rdata[8]/D             1.447    0.884   -0.563
    setup  pin reg_rdata[9]/D             1.360    0.710   -0.650
    setup  pin reg_rdata[10]/D            1.968    1.416   -0.552
    setup  pin reg_rdata[11]/D            1.907    1.271   -0.636
    hold   pin spare_131_flop/D         untimed    0.360
    hold   pin spare_219_flop/D         untimed    0.416
    hold   pin spare_206_flop/D         untimed    0.499
    hold   pin spare_158_flop/D         untimed    0.371
    hold   pin reg_rdata[12]/D            0.292    0.252   -0.040
    hold   pin reg_rdata[13]/D            0.282    0.279   -0.003
    hold   pin reg_rdata[8]/D             0.342    0.495   +0.153
    setup  design all                     0.533    0.535
    hold   design all                    -0.014   -0.014

The design's worst paths are untouched: sign-off gives +0.586 ns of setup
at the slow corner (``u_mask_buf1`` A_DOUT[50] into
``u_mask_streamer.read_data1[50]``, as in E0) and +0.053 ns of hold at the
fast corner (``u_mask_streamer.fetch_plane[0]`` into
``u_mask_transposer.collection[445]``).

.. image:: 15_e1_nets.png
   :width: 600

The nets that E1 added (``e1_*`` and the four flops' outputs) over E1's
layout, from ``make runs-picture`` (``flow/picture_nets.tcl``): the channels'
event gates at the bottom, the flops and their sticky logic in the centre
column, the read muxes by ``reg_rdata`` in the middle.

Proofs, frozen check and XOR
============================

* ``make e1-equiv``: E1's netlist written by the ECO equals the RTL with all
  of E0's patches and E1's.
* ``make e1-equiv-synth``: the synthesis of that RTL equals it.
* ``make e1-masked-equiv``: the patched RTL with STATUS[15:12] and
  CONFIG[11:8] read as 0, synthesized, equals E0's RTL (8 s). With
  ``E1_MASK_KEEP=revision`` (CONFIG[11:8] left at 1) the proof ends
  ``NOT-EQUIVALENT (exit 1)``.
* Sign-off ``frozen`` against E0's final DEF: 7 of 7 items (ports,
  placement, base layers, clock tree, pins, pin order, outline), with no
  exception.
* ``make e1-base-layer-xor``, E0 against E1: every layer through Cont
  matches.

Free spares after E1
====================

``make e1-free-reach``, on E0's placement with the 34 taken cells counted as
cells::

    pass  every cell within 75.9 um of a free spare logic gate
    FAIL  every cell within 147.7 um of a free spare mux (farthest _28109_ at 984.0, 659.6 um)
    FAIL  every cell within 127.6 um of a free spare scan flop (farthest u_fire_sequencer.stream_clear at 1224.7, 735.2 um)
    FAIL  every one of 864 cells of the lanes and the drop table within 252.1 um of a free full cluster, 34 full clusters

The gate figure stays within 80 um. The mux, flop and full-cluster figures
miss E0's reading: eight muxes (four reads, four revision bits) and four
ungated flops were taken where each kind stands alone in its 76 um
lattice, and twelve nor2b and or2 from eight full clusters. A later metal
change near the core registers must reach farther for a mux or a flop.
