=============================
D0: the low-power grade
=============================

D0 is C0 with clock gates for power, built by ``make d0``: B1's RTL with
``eco/d0_power.patch``, synthesized against ``constraints/func.sdc``
(26,287 cells, 4,399 registers), and a layout of its own in C0's outline
with C0's settings and hooks and those of ``flow/d0/``. A layout from
netlist to GDS takes about three minutes on 8 threads. The design plan (D0)
gives the gating scheme and the estimates; this record gives what the runs
measured.

.. image:: 13_d0_routed.png
   :width: 600

D0 routed (run ``d0-4``): C0's floorplan, with the four channels' read
registers in a band of three rows in front of their sample memories (the
DAC channels at the bottom).

Power is sign-off's ``power_mw`` (the bench's whole workload on the final
netlist, typical corner, extracted parasitics) unless a row says otherwise.
"Estimate" is ``make d0-estimate`` after the tree (the workload on the
tree's netlist, the platform's wire estimate). Full load and idle are the
idle-power check's (``make idle-power REV=d0``), each from its own run.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 10 10 13 13

   * - Run
     - Change
     - Global route (overflow)
     - Setup, hold (ns)
     - power_mw
     - Estimate after the tree (mW)
     - Idle / full load (mW)
   * - ``c0-2``
     - C0 as released
     - 0
     - +0.987, +0.043
     - 12.13
     - 12.40
     - 1.591 / 15.124 (10.52%)
   * - ``d0-1``
     - stage gates in the channels and the streamer, clocked from the core
       clock at the root
     - not judged
     - +0.235, +0.050
     - 8.28
     - 8.44
     - 1.633 / 9.880 (16.53%, fails)
   * - ``d0-2``
     - stage gates behind their unit gates, gates on SELECT_MAX and the
       line input's counts, setup repair margin 0.45 ns
     - 8 at placement, 9 after the tree
     - not read
     - not read
     - not read
     - not read
   * - ``d0-3``
     - and DAC channel mouths of 60 um
     - 0 at placement, 5 after the tree
     - +0.978, +0.063
     - 7.95
     - 8.14
     - not read
   * - ``d0-4``
     - instead of the wider mouths, each channel's read register fenced in
       front of its memory
     - 0, 0
     - +0.770, +0.079
     - 8.02
     - 8.23
     - 1.266 / 9.655 (13.11%)

``d0-1`` was run before the plan was written; it showed that the stage
gates alone met the power goal and broke the idle limit. ``d0-2``
went to GDS in the same make call before its global route was read; it was
not judged further. ``d0-4`` is D0.

Four more layouts after ``d0-4`` tried to bring the lanes' ungated spare
flops nearer their registers, to keep spare flops off the stage branches
and to give every cell a spare flop within 80 um (below, Spare flops);
none was kept, and a rerun of ``d0-4``'s settings gave its DEF byte for
byte.

Where the power went
====================

Sign-off's per-instance power (``power/instances.tsv``) summed by
``flow/power_breakdown.py``, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - C0 (``c0-2``)
     - ``d0-1``
     - ``d0-3``
     - D0 (``d0-4``)
   * - registers, ``u_wave_channel0`` to 3 (924)
     - 3.94
     - 2.39
     - 2.39
     - 2.38
   * - registers, ``u_mask_streamer`` (524)
     - 1.90
     - 0.75
     - 0.75
     - 0.75
   * - registers, ``u_fire_sequencer`` (100)
     - 0.44
     - 0.45
     - 0.45
     - 0.45
   * - registers, ``u_mask_transposer`` (1,295)
     - 0.30
     - 0.30
     - 0.30
     - 0.30
   * - registers, ``u_core_regs`` (249)
     - 0.17
     - 0.16
     - 0.07
     - 0.07
   * - registers, ``u_line_input`` (59)
     - 0.16
     - 0.16
     - 0.07
     - 0.07
   * - registers, spare flops
     - 0.21
     - 0.14
     - 0.15
     - 0.16
   * - registers, the rest (1,248)
     - 0.30
     - 0.30
     - 0.30
     - 0.30
   * - clock tree buffers
     - 4.01 (754)
     - 2.81 (847)
     - 2.69 (903)
     - 2.78 (849)
   * - clock gates
     - 0.05 (20)
     - 0.11 (41)
     - 0.11 (43)
     - 0.11 (43)
   * - logic
     - 0.42
     - 0.49
     - 0.44
     - 0.42
   * - memories
     - 0.21
     - 0.21
     - 0.21
     - 0.21
   * - total
     - 12.13
     - 8.28
     - 7.95
     - 8.02

By change, against C0:

* The channels' stage gates took 1.55 mW off the channels' registers (the
  plan estimated 1.2), and the streamer's entry and output gates 1.15 mW
  off its registers (1.1 estimated). The tree lost 1.20 mW with them (1.15
  estimated), because a fifth of the leaves now open one edge in four.
* The gates on SELECT_MAX and the line input's counts took 0.09 mW each
  off their units' registers (0.09 and 0.08 estimated), at full load and in
  idle alike.
* The 23 new gates cost 0.06 mW, and the fenced read registers and the
  deeper tree none that the totals show. D0 is 4.11 mW (33.9%) below C0.

The placement stage's estimate is no guide to clock power: with no tree,
each gate drives its registers directly and the slow edges of those nets
gave 13.4 mW for ``d0-4``. The estimate after the tree came within 0.3 mW
of sign-off in every run.

Idle and full load
==================

Full-load printing fell by 35%, 15.124 to 9.880 mW, with the stage gates
alone (``d0-1``), and idle power rose a little, 1.591 to 1.633 mW, because
21 gate clock pins and the leaves that feed the root row ran in idle. With
the stage gates behind their unit gates and the two gates on the free
clock (``d0-4``), idle fell to 1.266 mW and full load to 9.655 mW::

    workload     9.655 mW  internal   7.290  switching   2.354  leakage  0.0104  annotated outputs  99.7%
    idle         1.266 mW  internal   0.824  switching   0.432  leakage  0.0102  annotated outputs  99.7%
    between      1.266 mW  internal   0.824  switching   0.432  leakage  0.0104  annotated outputs  99.7%
    ratio     idle      13.11%  (limit 15.00%)
    ratio     between   13.11%  (limit 15.00%)
    PASS  idle standard-cell power

The plan had estimated 1.31 of 9.67 mW (13.6%).

Congestion
==========

``d0-2``'s global route overflowed at one column of gcells, x = 1037 to
1044 um, between y = 130 and 230 um: the mouth of the east DAC channel,
just past C0's 30 um soft blockage. The placer had drawn channel 1's cells
(whose memory is on the west side) across the centre column into that
channel, and channels 2 and 3 up to the transposer's channel, away from
their memories, so that a DAC channel's 128 read buses left through its
mouth. Wider mouths (``d0-3``) cleared the placement's route but not the
one after the tree, which overflowed inside the wider blockage, where only
the through routes run. Fencing each channel's 64 read register bits in
three rows in front of its memory's pins (``d0-4``) kept those buses inside
the DAC channel: 0 overflow at both global routes, 24.11% of the tracks
(C0 23.15%), tightest gcells 107% (C0 112%), and detailed routing with no
marker.

Timing
======

Sign-off of ``d0-4`` read +0.770 ns of setup at the slow corner in func and
+0.079 ns of hold at the fast corner (C0 +0.987 and +0.043), so the 0.3 ns
margin for a later metal change holds. ``d0-1`` read +0.235 ns on a host
read (``u_core_regs.sample_addr[0]`` to ``reg_rdata``) through three hold
delay cells, 1.5 ns together, that hold repair had put on the stem that
also feeds the channels' memory masks. With the repairs' setup margin at
0.45 ns, no path in func has less setup slack than that in ``d0-3`` and
``d0-4``, hold cells or not. ``d0-4``'s worst path is the same host read
(``u_core_regs.sample_addr[0]`` to ``reg_rdata[7]``), still through two
delay cells (1.0 ns) on that stem; the cause stays, and the margin holds.
The worst hold path runs from the line input's ``input_data[4]`` into line
buffer 0 at the fast corner.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * -
     - C0 (``c0-2``)
     - D0 (``d0-4``)
   * - buffers
     - 754: 17 buf_1, 13 buf_2, 435 buf_4, 245 buf_8, 44 buf_16
     - 849: 21 buf_1, 63 buf_2, 513 buf_4, 212 buf_8, 40 buf_16
   * - clock gates
     - 20
     - 43
   * - buffer levels, root to register (registers)
     - 3 to 7, 5 for 3,476
     - 3 to 8, 6 or 7 for 3,987
   * - gates passed (registers)
     - none 118, one 4,382
     - none 89, one 3,658, two 753
   * - insertion at the slow corner, earliest to latest register (skew)
     - 1.180 to 1.347 ns (0.167 ns)
     - 1.337 to 1.520 ns (0.183 ns)

The stage gates stand in the root row at the die centre beside their unit
gates, and each drives its own branch to its channel or to the streamer,
which is a level deeper than C0's. The tree has 95 more buffers, mostly
small ones on those branches, and they cost nothing that the totals show,
because they run one edge in four or less.

Spare flops
===========

The clock-insertion check failed ``d0-4`` at first on lane 4: its
registers lie on both sides of line buffer 1, the centre of its 24
registers (621.3, 928.8 um) falls under the buffer, and the nearest place
outside the memory and its 40 um halo is 77.9 um away, so its flop stood
86.5 um from that centre. Two layouts that moved the lanes' ungated
clusters (to the register nearest the centre, and out of the keep-out)
left other lanes' flops farther from their leaves (up to 357 um), and were
dropped. The check now also measures a unit from the nearest point outside
the keep-outs where its centre falls under one; under that rule every unit
of ``d0-4`` has its own ungated flop within 80 um (lane 4's 9.1 um), and
the rule fails a copy of the layout with two lanes' flops taken away.

19 of the 101 spare flops are on leaves behind D0's new gates, where the
nearest-leaf rule put them. A layout that kept spare flops off those
branches sent one flop 408 um to the nearest other leaf with room, and was
dropped. Those 19 serve a change in their own stage. The farthest spare
flop stands 182.9 um from its leaf (C0 219.5 um).

At placement every cell is within 76.4 um of a spare gate or flop, the
floorplan check's limit, but up to 89.5 um of a spare flop (C0 89.6 um).
The flops are left free for the tree, and legalization moves them up to
47 um from their clusters' gates. A layout that added clusters until every
cell had both a gate and a flop within 77 um needed 154 clusters, 3.17% of
the cell area against the plan's 2%, and was dropped.

Sign-off
========

``signoff run signoff/ginseng_hdc_d0.toml --record`` on ``d0-4``'s layout
(commit 62e0d4d, DEF SHA-256 5137aa82...2beb), 8 threads, 29 minutes::

    PASS  frozen       4 of 4 items passed, 212 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=5.545e+05 wire_length_um=2.4401e+06 power_mw=8.0205
      period_ns=7.272 setup_slack_ns=0.7697 hold_slack_ns=0.078632 ...
    SIGNOFF PASS ginseng_hdc_d0: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds D0's ports, pin shapes, pin order and outline to
C0's final layout. The static drop is 0.049%, setup in shift +26.29 ns at
the slow corner and hold in shift +0.079 ns at the fast one. The mutant
draw caught 29 of 30 and 20 of 20 in control logic, and coverage is 100%
of lines and 97.4% of branches. ``runs/signoff.csv`` holds the 17 recorded
figures. ``make own-checks REV=d0`` on the same layout passes: four-state
reset, floorplan check (43 of 43 gates' test enables on ``scan_en``),
insertion 1.520 ns with each unit's ungated spare flop, TopMetal2, idle
power 13.11%, the shift of all eight chains, spare leaves and the free-spare
test (622 spare cells free).

Unchecked and open
==================

* Capture through the new branches is not simulated; the scan shift of
  every chain and sign-off's timing of the shift mode are.
* A spare flop is up to 89.5 um from a cell, against 80 um for a gate and
  a flop; the floorplan check holds a gate or a flop and reports the flops'
  reach.
