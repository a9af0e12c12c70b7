===========================================
B1: the DRY_DOWNGRADE change on B0 in metal
===========================================

B1 is built by ``make b1``: B0's routed database of run ``b0-6`` (the layout
of release 1.1), and two ECO steps on it, each a layout variant of its own
(``flow/eco_dry_downgrade_bit.tcl``, ``flow/eco_dry_downgrade_lanes.tcl``,
shared procedures in ``flow/eco.tcl``). A step takes under a minute on 8
threads, and the final report and GDS of each step about two minutes more.
The design plan (B1) gives the gates; this record gives what the steps took
and what the runs measured.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result (sign-off ``slack``, ``electrical``, ``clocks``, ``frozen``)
   * - ``b1-1``
     - Lanes: one and4 and one nor2b per lane, the nor2b driving both the
       write-back register's D and the index's load mux
     - Setup -0.045 ns in lane 3: the spare nor2b drove 76 fF to loads 200 um
       apart (0.78 ns), behind the and4 (0.21 ns); hold +0.058 ns
   * - ``b1-2``
     - A gate beside each load, nor2b preferred over mux2 within 60 um, and
       the and4 between the ``m'`` drivers and the loads
     - Setup +0.103 ns (lane 0's index through a mux2 select, 0.32 ns); all
       four checks pass
   * - ``b1-3``
     - The index's load chooses its gate first, since its load mux follows
     - Setup +0.196 ns (lane 1's index), hold +0.058 ns; all four pass. This
       is B1 as built

Before ``b1-1`` the lanes' gates were planned where the index register is
read, as A1's override is; B0's index-to-result paths had 0.49 to 1.30 ns of
slack at the slow corner (timing records of B0), against the 0.41 to 1.35 ns
that A1's override cost on A0, so that form was not built.

Free-spare test
===============

``make b1-free-spares``, ahead of the first step::

    A1's final database:  spare cells 525, free 492, used 33, named used 33   PASS
    B0's final database:  spare cells 670, free 670, used 0, named used 0     PASS

The rule that A1 was built with reads 218 of B0's spare cells as used (every
flop, whose D is tied high, and every and4, or2 and nor2b, on the second low
net). With only the second of A1's change logs given, the test fails on the
nine cells of the first change (``spare_38_and4 reads used`` and eight more).
A1 rebuilt with the new rule to release 1.0's DEF (SHA-256 checked).

Step 1: the DRY_DOWNGRADE bit
=============================

From ``build/b1/dry_downgrade_bit/changes.txt``::

    200 nets are functions of the register crossing's access, direction and address
    bit flop spare_5_flop on clknet_leaf_13_core_clk, 368.70 um from u_core_regs.cfg_dry[0], 431.81 um from the lanes' centre
    distance spare_5_flop: farthest 82.83 um (Q 5.22, CLK 33.65, RESET_B 82.83, SCD 33.65, D 12.72, SCE 13.18)
    distance spare_5_mux2: farthest 375.47 um (A0 9.87, A1 159.69, S 375.47, X 12.72)
    distance spare_48_and4: farthest 797.65 um (A 797.65, B 27.80, C 73.52, D 7.20, X 3.12)
    distance spare_48_or2: farthest 91.19 um (X 91.19, B 3.12, A 82.38)
    DRY_DOWNGRADE bit uses 4 spare cells: spare_48_and4, spare_48_or2, spare_5_flop, spare_5_mux2
    nets rerouted 14, route markers 0, antenna violations 0, wiring faults 0

The bit's flop stands in the top strip on the ungated core clock; its load
mux is its own cluster's, 375 um from the THRESHOLDS write decode that it
selects on. The read (and4, or2) is in the full cluster beside
``reg_rdata[12]``, 798 um from the flop. Timing of the touched paths
(``build/b1/dry_downgrade_bit/timing.txt``, slack in ns, setup at the slow
corner, hold at the fast one, the platform's extraction with wire
capacitance x1.12 and x0.88)::

    check  point                           before    after   change
    setup  pin spare_5_flop/D             untimed    2.294
    setup  pin reg_rdata[12]/D              0.894    0.466   -0.428
    setup  net the bit (spare_5_flop/Q)     3.746    2.960   -0.786
    hold   pin spare_5_flop/D             untimed    0.281
    hold   pin reg_rdata[12]/D              0.301    0.399   +0.098
    hold   net the bit                      0.178    0.358   +0.180

Step 2: the downgrade in the lanes
==================================

From ``build/b1/dry_downgrade_lanes/changes.txt``: each lane's and4 and the
gates beside its index load mux and its write-back register, with the
farthest distance from each to a pin of a net it joins, and the slack of the
lane's index register (its load input) and write-back register from
``build/b1/dry_downgrade_lanes/timing.txt`` (setup at the slow corner, hold
at the fast one, ns). Before the step these D pins saw only the code's path;
the meniscus advance that now reaches them had 0.69 to 1.79 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 14 13 13

   * - Lane
     - Spare cells (farthest, um): and4, index, write-back
     - Index setup
     - Write-back setup
     - Index hold
     - Write-back hold
   * - 0
     - spare_30_and4 (46), spare_30_nor2b (47), spare_30_mux2 (34)
     - 2.338 to 0.094
     - 3.154 to 0.123
     - 0.289 to 0.289
     - 0.388 to 0.445
   * - 1
     - spare_107_and4 (100), spare_39_nor2b (223), spare_21_nor2b (241)
     - 2.633 to 0.027
     - 3.216 to 0.131
     - 0.308 to 0.308
     - 0.389 to 0.474
   * - 2
     - spare_60_and4 (121), spare_107_nor2b (81), spare_60_nor2b (113)
     - 2.932 to 0.216
     - 3.219 to 0.424
     - 0.317 to 0.317
     - 0.381 to 0.495
   * - 3
     - spare_10_and4 (220), spare_109_nor2b (213), spare_10_nor2b (22)
     - 3.089 to 0.020
     - 3.346 to 0.477
     - 0.323 to 0.323
     - 0.434 to 0.496
   * - 4
     - spare_11_and4 (173), spare_11_nor2b (9), spare_11_mux2 (59)
     - 2.999 to 0.994
     - 3.208 to 0.941
     - 0.297 to 0.296
     - 0.476 to 0.528
   * - 5
     - spare_88_and4 (76), spare_49_nor2b (98), spare_88_nor2b (74)
     - 2.850 to 0.822
     - 3.747 to 0.991
     - 0.295 to 0.295
     - 0.411 to 0.495
   * - 6
     - spare_57_and4 (76), spare_88_mux2 (82), spare_57_nor2b (52)
     - 2.165 to 0.841
     - 3.548 to 1.216
     - 0.275 to 0.275
     - 0.485 to 0.440
   * - 7
     - spare_67_and4 (100), spare_67_nor2b (140), spare_57_mux2 (148)
     - 1.813 to 0.619
     - 3.503 to 0.690
     - 0.284 to 0.285
     - 0.492 to 0.463

The bit reaches the lanes through spare_11_inv (between the flop and the
lanes; 254 um from its input pin to the nearest other pin of the bit's net),
spare_30_inv (lanes 0 to 3; 500 um from the middle inverter) and
spare_49_inv (lanes 4 to 7; 148 um). The step uses 27 spare cells; nets
rerouted 77, route markers 0, antenna violations 0, wiring faults 0.
Its slack at the bit's flop output is 0.938 ns at the slow corner.
The design's worst setup in the timing records went from
0.301 to 0.020 ns (lane 3's index); sign-off,
with its own extraction, gives +0.196 ns for the same layout (lane 1's index,
lane 3's at +0.200 ns).

.. image:: 11_b1_nets.png
   :width: 600

The nets that B1 added (``b1_*`` and the bit's flop output) over B1's
layout, from ``make runs-picture`` (``flow/picture_nets.tcl``): the bit's
flop in the top strip, the read in the core registers' cluster below the
centre, the western lanes' gates left of the upper state bank, the eastern
lanes' along the centre column.

Proofs, frozen check and XOR
============================

* ``make b1-equiv``: B1's netlist written by the ECO equals the RTL with all
  three patches (``layout equivalence: exit 0 after 14 s``).
* ``make b1-equiv-synth``: the synthesis of that RTL equals it.
* ``make b1-clear-equiv``: the patched RTL with the bit held at 0 in place of
  its register, synthesized, equals B0's RTL. The same job with the bit held
  at 1 ends ``NOT-EQUIVALENT (exit 1)``. A first form, with the register
  kept and only its data held at 0, ran past 11 minutes without an answer and
  was stopped: the proof must then find that the register stays at its reset
  value.
* Sign-off ``frozen`` against B0's final DEF: 7 of 7 items (ports,
  placement, base layers, clock tree, pins, pin order, outline), with no
  exception.
* ``make b1-base-layer-xor``, B0 against B1::

    Layer                      GDS  B0 shapes  B1 shapes      XOR um2  Result
    NWell.drawing             31/0     762525     762525       0.0000  match
    Activ.drawing              1/0    4818154    4818154       0.0000  match
    GatPoly.drawing            5/0    3799712    3799712       0.0000  match
    pSD.drawing               14/0     956669     956669       0.0000  match
    Cont.drawing               6/0    8735860    8735860       0.0000  match
    DigiBnd.drawing           16/0     361948     361948       0.0000  match
    SRAM.drawing              25/0     319104     319104       0.0000  match
    185 layer/datatypes compared, 7 of them by XOR
    pass  every compared layer matches between build/b0/layout/final.gds and build/b1/final.gds

Own checks
==========

``make own-checks REV=b1``: four-state reset PASS; B0's spare
rule on B0's placement (B1's, by the frozen check) passes as for B0; clock
insertion 1.786 ns (B0 1.783 ns); every spare flop on a core-clock leaf, two
on the ungated branch; no TopMetal2; idle power 10.04% (1.816 of 18.097 mW,
both at 6.06 ns); all 8 chains traced and shifted (628, 630, 629, 628, 628,
628, 629 flops on ``core_clk``, 111 on ``ahb_hclk``); spare leaves as B0's
(113 on their nearest leaf with room, farthest 304.2 um); clock plan PASS
(544 read registers 0.308 to 0.409 ns late over their branches); base-layer
XOR pass; free-spare test PASS; the proof with the bit held at 0; the lane
assertions on ``b1`` (7,040 bank writes) and ``b1_workload`` (1,280).

``make b1-free-reach``, for the next metal change: the spares that B1 left
free reach every cell of B0's placement within 77.3 um (gates and flops,
ties left out; 31 cells taken), but only 22 full clusters keep their and4,
or2 and nor2b together, and the farthest cell of the lanes and the drop
table is 263.1 um from one. A second change of the lanes' size would have
to take its and4s, or2s and nor2bs from different clusters.

Sign-off
========

``signoff run signoff/ginseng_hdc_b1.toml --record`` on ``b1-3`` (commit
1765bd9, 8 threads; DRC alone took 2,218 s)::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed     VDD 0.088 %, VSS 0.077 %
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed     29 of 30, 20 of 20 in control
    PASS  coverage     3 of 3 items passed     851 of 851 lines, 348 of 352 branches
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=13.884 period_ns=6.06 setup_slack_ns=0.19628 hold_slack_ns=0.058211
    SIGNOFF PASS ginseng_hdc_b1: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is ``read_bank`` to lane 1's ``table_index[2]`` through
spare_107_and4 and spare_39_nor2b (+0.196 ns); lane 3's is +0.200 ns. The worst hold path is lane 2's ``state_writeback[4]`` into
``u_state_bank0`` (+0.058 ns in both modes), which the change does not
touch: its driver's net lost 7 fF of coupling to lane 2's rerouted nets and
21 ps of hold with it (B0: +0.079 ns). The mutant that survives is A0's
``host_start`` (*ginseng-hdc verification*). The output whose timing moved
most is ``scan_out[1]``, which the bit's flop ends: 27.18 ns of setup slack
in shift.

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
a44712c (empty ``build/`` and home) ended with exit 0 after 5,746 s: B1's
DEF equal to ``b1-3``'s (4ff19362...97c7) and A0's, A1's and B0's to their
releases'; SIGNOFF PASS for ``ginseng_hdc`` (29), ``ginseng_hdc_a1``,
``ginseng_hdc_b0`` and ``ginseng_hdc_b1`` (30 each), record 19 of 19 each; the
own checks of all four passed. The lock check read not applicable, since the
clean checkout had no locked files beside it; run alone on the same
checkout with them, it passed for all four. B1's own checks in that run:
insertion 1.786 ns, idle power 10.04% (1.816 of 18.097 mW), all chains
shifted (628, 630, 629, 628, 628, 628, 629 and 111 flops), clock plan 0.308
to 0.409 ns, lane assertions on 7,040 and 1,280 bank writes. Idle power was
10.01% (1.816 of 18.152 mW) in a first own-check run on the same layout with
A1's bench, before B1's bench changes came in; with B1's bench the workload
run gives 18.097 mW, and 10.04% is the figure of record.
