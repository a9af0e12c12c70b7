=========================
ginseng-hdc release notes
=========================

A release of ginseng-hdc is declared on one commit once ``make signoff
SIGNOFF_ARGS=--release``, run on a clean checkout of that commit with an empty
``build/`` and an empty home, has ended with exit 0. The SHA-256 digests of
each release's DEFs are kept in ``runs/release-1.N.sha256``. ``make
signoff`` checks every rebuilt DEF against ``runs/layouts.sha256``, the
digests of the layouts signed off last, so a layout that no longer rebuilds
to the same DEF fails sign-off.

Releases 1.0 to 1.6 carry three RTL faults that release 1.7 mends: a TRIM
write while printing could play one sample with the old GAIN and the new
OFFSET, a core reset during a waiting AHB access could hold
``ahb_hreadyout`` low until ``ahb_hresetn``, and a core reset in the cycle of
a sample-memory write could land it in another word. Their layouts no longer
rebuild from the present sources.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Versions
     - Release run
     - DEF digests
   * - 1.7
     - 59ab548
     - A0, A1, B0, B1, C0, D0, E0, E1
     - 6,916 s
     - ``runs/release-1.7.sha256`` (all eight)
   * - 1.6
     - dad9e3e
     - A0, A1, B0, B1, C0, D0, E0, E1
     - 10,715 s
     - ``runs/release-1.6.sha256`` (E1)
   * - 1.5
     - 9894d55
     - A0, A1, B0, B1, C0, D0, E0
     - 8,056 s
     - ``runs/release-1.5.sha256`` (E0)
   * - 1.4
     - 5c0e4dd
     - A0, A1, B0, B1, C0, D0
     - 7,121 s
     - ``runs/release-1.4.sha256`` (D0)
   * - 1.3
     - 2bfb572
     - A0, A1, B0, B1, C0
     - 6,168 s
     - ``runs/release-1.3.sha256`` (C0)
   * - 1.2
     - a44712c
     - A0, A1, B0, B1
     - 5,746 s
     - ``runs/release-1.2.sha256`` (B1)
   * - 1.1
     - b9556b8
     - A0, A1, B0
     - 4,405 s
     - ``runs/release-1.1.sha256`` (B0)
   * - 1.0
     - c3ea5d6
     - A0, A1
     - 3,654 s
     - ``runs/release-1.0.sha256`` (A0, A1)

Release 1.7
===========

Release 1.7 holds all eight versions again, each mended for the three RTL
faults above, and is declared on commit 59ab548. The mends are in the RTL
that every level shares and in the patches that carry the same files
(*ginseng-hdc design plan*, Units and Resets):

* The core registers hold a TRIM write until the next read edge of the
  channels, so every sample plays with one trim, old or new. The output
  latency, the strobe's edge and CLAMPED on the played sum are unchanged.
* The crossing's core-status synchronizer takes the AHB reset alone, so a
  waiting access sees a core reset through its two stages and ends with
  ERROR within the 16 ``ahb_hclk`` cycles.
* A host access to a sample memory is decided a cycle ahead, its enable is
  cleared by the core reset only at a clock edge, and its address, data and
  direction come from registers without a reset, so a cut write lands whole
  in its own word or not at all.

A0, B0, C0, D0 and E0 are new layouts of their mended sources, and A1, B1
and E1 are again metal-only changes of the new A0, B0 and E0, made by their
own ECO steps (10 and 24, 4 and 27, and 28 and 6 spare cells), each with
its base layers, placement, clock tree, pins and outline kept. The ports,
pin order and outlines of every version are those of release 1.6, so the
chip floorplan needs no change; its timing does, with the new views. The
host writes STATE_INIT after every core reset (*ginseng-hdc integration*,
Bring-up).

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of that commit,
with an empty ``build/``, an empty home and the locked files beside it,
ended with exit 0 after 6,916 s (115 minutes, on 2026-12-28):

* all eight DEFs equal to those of the runs signed off before it
  (``runs/layouts.sha256``, now also ``runs/release-1.7.sha256``);
* ``signoff run --release`` in four streams side by side (A0, A1 and E1; B0
  and B1; C0 and D0; E0), on 4 threads each and 3 for E0: **SIGNOFF PASS
  ginseng_hdc** (30 checks passed), **SIGNOFF PASS ginseng_hdc_a1** (31),
  **SIGNOFF PASS ginseng_hdc_b0** (31), **SIGNOFF PASS ginseng_hdc_b1**
  (31), **SIGNOFF PASS ginseng_hdc_c0** (31), **SIGNOFF PASS
  ginseng_hdc_d0** (31), **SIGNOFF PASS ginseng_hdc_e0** (31) and
  **SIGNOFF PASS ginseng_hdc_e1** (31), each with its lock check and its
  record check against ``runs/signoff.csv``, and nothing pending;
* every own check on the eight versions, the reset benches on each
  version's sources among them, the base-layer XORs of A1, B1 and E1
  through Cont (each empty), and the proofs of the eight netlists against
  their RTL;
* the hand-off (``build/handoff/``) of the eight versions, each read back
  against the version it is held to.

Setup at the slow corner reads +0.717, +0.146, +0.143, +0.010, +0.568,
+0.982, +0.494 and +0.493 ns (A0 to E1), hold at the fast corner +0.051,
+0.051, +0.067, +0.069, +0.038, +0.060, +0.029 and +0.029 ns, and D0's
workload power is 8.06 mW. The run record *The three RTL mends, laid out in
every level* gives the tests that fail before the mends and each run.

Known limitations, none failing a check (*ginseng-hdc verification*):

* B1's setup margin is 10 ps, on lane 1's index through the dry downgrade's
  gates, and A1's is 0.146 ns, on lane 2's meniscus override, whose gates
  stand 140 to 144 um from their nets.
* The trim run and the reset benches check the mends at the ports and in
  event simulation of the RTL; the reset benches' delays are chosen, not
  extracted from a layout.
* The state banks, line buffers and mask buffers can hold a corrupt word
  after a cut write of their own; they are rewritten before they are read,
  and the host writes STATE_INIT after a core reset.

The limitations of releases 1.6 to 1.0 still hold, except where they name
figures of their own layouts.

Release 1.6
===========

Release 1.6 adds E1, the metal-only respin of E0, to A0, A1, B0, B1, C0, D0
and E0 and is declared on commit dad9e3e. E1 adds STATUS[15:12] CLAMPED, a
sticky bit per channel set when the channel plays a sample that its trim
clamped, and CONFIG[11:8] METAL_REVISION, which reads 1, built from 28 and
6 of E0's spare cells in two ECO steps on E0's routed database, with E0's
base layers, placement, clock tree, pins and outline. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, with an empty
``build/``, an empty home and the locked files beside it, ended with exit 0
after 10,715 s (179 minutes, on 2026-12-27):

* A0's and A1's DEFs equal to release 1.0's, B0's to release 1.1's, B1's to
  release 1.2's, C0's to release 1.3's, D0's to release 1.4's and E0's to
  release 1.5's (``runs/release-1.*.sha256``), and E1's equal to run
  ``e1-3``'s (SHA-256 96dbafb2...ed5a, now ``runs/release-1.6.sha256``);
* ``signoff run --release``, the runs side by side on 2 threads each for A0
  to D0, 3 for E0 and 4 for E1 once A0's and A1's had ended: **SIGNOFF PASS
  ginseng_hdc** (30 checks passed), **SIGNOFF PASS ginseng_hdc_a1** (31),
  **SIGNOFF PASS ginseng_hdc_b0** (31), **SIGNOFF PASS ginseng_hdc_b1**
  (31), **SIGNOFF PASS ginseng_hdc_c0** (31), **SIGNOFF PASS
  ginseng_hdc_d0** (31), **SIGNOFF PASS ginseng_hdc_e0** (31) and
  **SIGNOFF PASS ginseng_hdc_e1** (31), each with its lock check and its
  record check against ``runs/signoff.csv``, and nothing pending; E1's is
  its first whole run;
* every own check on the eight versions, on E1 with E0's, the base-layer
  XOR against E0 through Cont (empty), the masked proof against E0's RTL
  and the free-spare reach;
* the proofs of the eight netlists against their RTL, and the hand-off
  (``build/handoff/``) of the eight versions, each read back, E1's views
  held to E0's abstract, timing arcs and scan order.

E1's sign-off checks passed in run ``e1-3``: the logic, timing and layout
groups with DRC and LVS, and then the function groups with ``--record``
(28 passed) on the same GDS. Its worst setup path is E0's, a read of
``u_mask_buf1`` into the streamer (+0.586 ns at the slow corner), and its
worst hold path E0's scan input in the transposer (+0.053 ns). The new
paths keep 1.6 ns of setup or more into the CLAMPED flops and 0.71 ns or
more into ``reg_rdata``. Insertion is 2.590 ns, the static drop 0.056%, the
workload power 10.00 mW. The run record *E1: CLAMPED and METAL_REVISION on
E0 in metal alone* gives each spare cell taken.

Known limitations, none failing a check (*ginseng-hdc verification*, E1):

* After E1 the nearest free spare mux is up to 147.7 um from a cell and the
  nearest free spare flop up to 127.6 um, over the 80 um that E0 holds, and
  the lanes stand up to 252.1 um from a whole full cluster (34 of 42 left);
  the free gates keep 75.9 um. A later metal change near the core
  registers must reach farther.
* ``spare_131_flop``, one of the four CLAMPED flops, is one of the 13 spare
  flops of E0 that stand over 80 um from their leaf (98 um); its clock
  arrives 0.52 ns after the nearest branch point's other sinks at the slow
  corner.
* A bench at the ports cannot tell a clear that wins over a set on the same
  edge from one that loses, nor a set one edge late; the RTL holds the rule
  and the proof holds the netlist to it.
* The clear window that the bench takes for CLAMPED rests on the design
  plan, not the specification; a TRIM written while printing and a STATUS
  clear cut off by an AHB reset are not tested.

The limitations of releases 1.5 to 1.0 still hold.

Release 1.5
===========

Release 1.5 adds E0, the 2,560-nozzle derivative, to A0, A1, B0, B1, C0 and
D0 and is declared on commit 9894d55. E0 carries D0's function for a head of
2,560 nozzles on 512-word line buffers, state banks and mask buffers, at
137.5 MHz, in its own die of 2,147.52 x 1,443.96 um (3.101 mm2, 51.9% start
utilization at 3:2) with D0's ports and pin order. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, with an empty
``build/``, an empty home and the locked files beside it, ended with exit 0
after 8,056 s (134 minutes, on 2026-12-27):

* A0's and A1's DEFs equal to release 1.0's, B0's to release 1.1's, B1's to
  release 1.2's, C0's to release 1.3's and D0's to release 1.4's
  (``runs/release-1.*.sha256``), and E0's equal to run ``e0-5``'s (SHA-256
  49ed1e97...92dc, now ``runs/release-1.5.sha256``);
* ``signoff run --release``, the seven runs side by side on 2 threads each
  for A0 to D0 and 3 for E0: **SIGNOFF PASS ginseng_hdc** (30 checks passed), **SIGNOFF PASS
  ginseng_hdc_a1** (31), **SIGNOFF PASS ginseng_hdc_b0** (31), **SIGNOFF
  PASS ginseng_hdc_b1** (31), **SIGNOFF PASS ginseng_hdc_c0** (31),
  **SIGNOFF PASS ginseng_hdc_d0** (31) and **SIGNOFF PASS ginseng_hdc_e0**
  (31), each with its lock check and its record check against
  ``runs/signoff.csv``, and nothing pending;
* every own check on the seven versions, on E0 with A0's outline targets,
  the three spare reaches held to 80 um, the clock plan at the 512-word
  memories, the spare-leaf check and the free-spare test;
* the proofs of the seven netlists against their RTL, E0 built for 1,280
  nozzles against D0's RTL, D0's synthesized netlist against B1's RTL, and
  the base-layer XORs of A0 and A1 and of B0 and B1 through Cont, each
  empty;
* the hand-off (``build/handoff/``) of the seven versions, each read back,
  E0's ports and pin order held to D0's.

E0 was signed off in run ``e0-5`` (with ``--record``, 30 passed, nothing
pending). Its worst setup path is a read of ``u_mask_buf1`` into the
streamer (+0.585 ns at the slow corner, over the 0.3 ns kept for a later
metal change), its worst hold path a scan input in the transposer
(+0.053 ns); insertion is 2.590 ns, the static drop 0.056%, the workload
power 10.00 mW and idle 13.47% of full load. Selection takes 413 cycles
with eight lanes. Every cell has a spare logic gate, mux and scan flop within
75.9, 77.7 and 77.1 um. The run record *E0: the 2,560-nozzle derivative*
gives each change.

Known limitations, none failing a check (*ginseng-hdc verification*, E0):

* E0's spares take 3.24% of the cell area, more than the specification's
  "about 2%".
* 13 of E0's spare flops stand over 80 um from their clock leaf, the
  farthest 155.7 um.
* The scan-shift simulation reports 41 setup misses at the data input of the
  request synchronizer's first stage, whose data comes from the AHB side;
  every chain shifts whole.
* E0's bench runs take 51 to 61 s together in sign-off's build, over its
  advice of 40 s.
* A D0 waveform whose boundaries stand closer than 12 DAC periods must be
  spaced out for E0 (*ginseng-hdc interface*, E0).
* A0 to D0 miss the reading of a spare gate, mux and flop each within 80 um
  (Spare reaches of the released layouts, above) and keep their layouts.

The limitations of releases 1.4, 1.3, 1.2, 1.1 and 1.0 still hold.

Spare reaches of the released layouts
=====================================

The specification asks for spare clusters of gates, a mux and a scan flop
within 80 um of every cell. Releases 1.0 to 1.4 read this as a spare gate
or flop within 80 um, and were signed off under that reading, which each of
them meets. Read as a spare logic gate, a spare mux and a spare scan flop,
each within 80 um of every cell, no released layout meets it. The floorplan
check now measures the three reaches on every level, at placement, and
reports these misses without failing the released levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Gate or flop (signed off)
     - Logic gate
     - Mux
     - Scan flop
   * - A0 (``route-5``)
     - 77.2 um, ties counted
     - 90.4 um, miss
     - 97.8 um, miss
     - 91.7 um, miss
   * - A1, free spares
     - 77.2 um, ties counted
     - 92.7 um, miss
     - 103.0 um, miss
     - 132.6 um, miss
   * - B0 (``b0-6``), and B1 on B0's placement
     - 75.6 um
     - 75.6 um
     - 95.6 um, miss
     - 91.3 um, miss
   * - C0 (``c0-2``)
     - 76.6 um
     - 76.6 um
     - 94.8 um, miss
     - 89.6 um, miss
   * - D0 (``d0-4``)
     - 76.4 um
     - 76.4 um
     - 97.4 um, miss
     - 89.5 um, miss

B1's free spares, after its change took 31 cells, reach every cell within
81.7 um (gate), 191.5 um (mux) and 181.9 um (flop). The released layouts
stay as they are. E0 is laid out for the full reading (*ginseng-hdc design
plan*, E0, Spare cells).

Release 1.4
===========

Release 1.4 adds D0, the low-power grade, to A0, A1, B0, B1 and C0 and is
declared on commit 5c0e4dd. D0 carries C0's function, outline, pins and
pin order with 23 clock gates added for power, and draws 8.02 mW on the
testbench's workload at the typical corner against C0's 12.13 mW. ``make
signoff SIGNOFF_ARGS=--release`` on a clean checkout of that commit, with an
empty ``build/``, an empty home and the locked files beside it, ended with
exit 0 after 7,121 s (119 minutes, on 2026-12-27):

* A0's and A1's DEFs equal to release 1.0's, B0's to release 1.1's, B1's to
  release 1.2's and C0's to release 1.3's (``runs/release-1.*.sha256``), and
  D0's equal to run ``d0-4``'s (SHA-256 5137aa82...2beb, now
  ``runs/release-1.4.sha256``);
* ``signoff run --release``, the six runs side by side on 2 threads each
  for A0 to B1 and 3 for C0 and D0: **SIGNOFF PASS ginseng_hdc** (30 checks
  passed), **SIGNOFF PASS ginseng_hdc_a1** (31), **SIGNOFF PASS
  ginseng_hdc_b0** (31), **SIGNOFF PASS ginseng_hdc_b1** (31), **SIGNOFF
  PASS ginseng_hdc_c0** (31) and **SIGNOFF PASS ginseng_hdc_d0** (31), each
  with its lock check and its record check 19 of 19 against
  ``runs/signoff.csv``, and nothing pending;
* every own check on the six versions, with clock insertion of 1.489,
  1.490, 1.783, 1.786, 1.347 and 1.520 ns and idle power of 11.12%, 11.13%,
  10.01%, 10.04%, 10.52% and 13.11%, and on D0 the floorplan check with
  C0's outline targets and every clock gate's test enable on ``scan_en``,
  the ungated spare flop of the core registers and of each lane, the
  spare-leaf check and the free-spare test;
* the proofs of the six netlists against their RTL, D0's synthesized netlist
  against B1's RTL with the clock gates read as enables, and the base-layer
  XORs of A0 and A1 and of B0 and B1 through Cont, each empty;
* the hand-off (``build/handoff/``) of the six versions, each read back,
  D0's abstract held to C0's (the same outline and pins).

D0 was signed off in run ``d0-4`` (with ``--record``, 30 passed, nothing
pending), with a frozen table against C0 that keeps the ports, pins, pin
order and outline. Full-load printing draws 9.655 mW and idle 1.266 mW
(13.11%), against C0's 15.124 and 1.591 mW. Its worst setup path is a host
read from ``u_core_regs.sample_addr[0]`` to ``reg_rdata[7]`` (+0.770 ns,
over the 0.3 ns kept for a later metal change), its worst hold path the
line input's ``input_data[4]`` into line buffer 0 (+0.079 ns); the static
drop is 0.049% and the insertion delay 1.520 ns. The run record *D0: the
low-power grade* gives each change with the power it saved.

Known limitations, none failing a check (*ginseng-hdc verification*):

* A spare flop is up to 89.5 um from a cell at placement (C0 89.6 um);
  every cell has a spare gate or flop within 76.4 um.
* 19 of D0's 101 spare flops hang on leaves behind its new gates, which
  open one edge in four or less.
* Capture through the new gated branches is not simulated.
* D0's worst setup path still passes two hold delay cells (1.0 ns) on a
  stem shared with the channels' memory masks.
* D0's timing views differ from C0's by up to 0.58 ns at slow
  (``scan_out[0]``, and the DAC outputs by 0.55 ns), so a chip timed with
  C0's views must be timed again (*ginseng-hdc integration*, D0).

The limitations of releases 1.3, 1.2, 1.1 and 1.0 still hold.

Release 1.3
===========

Release 1.3 adds C0, the cost-down derivative, to A0, A1, B0 and B1 and is
declared on commit 2bfb572. C0 carries B1's function at 137.5 MHz in a die
of 1,780.80 x 1,198.26 um (2,133,861 um2, 17.6% below A0's, at 63.1% start
utilization), with A0's ports, pin sides and pin order. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, with an empty
``build/``, an empty home and the locked files beside it, ended with exit 0
after 6,168 s (103 minutes, on 2026-12-26):

* A0's and A1's DEFs equal to release 1.0's, B0's to release 1.1's and B1's
  to release 1.2's (``runs/release-1.*.sha256``), and C0's equal to run
  ``c0-2``'s (SHA-256 f2390290...d4d6, now ``runs/release-1.3.sha256``);
* ``signoff run --release``, the five runs side by side on 3 threads each:
  **SIGNOFF PASS ginseng_hdc** (30 checks passed), **SIGNOFF PASS
  ginseng_hdc_a1** (31), **SIGNOFF PASS ginseng_hdc_b0** (31), **SIGNOFF
  PASS ginseng_hdc_b1** (31) and **SIGNOFF PASS ginseng_hdc_c0** (31), each
  with its lock check and its record check 19 of 19 against
  ``runs/signoff.csv``, and nothing pending;
* every own check on the five versions: four-state reset, spare reach,
  clock insertion (1.489, 1.490, 1.783, 1.786 and 1.347 ns), no TopMetal2,
  idle power (11.12%, 11.13%, 10.01%, 10.04% and 10.52%), every scan chain
  traced and shifted, on B0, B1 and C0 the spare-leaf checks, on B0 and B1
  the clock-plan checks, on B1 the base-layer XOR against B0, the free-spare
  test, the proof with the bit held at 0 and the lane assertions, and on C0
  the floorplan check with C0's outline targets, the ungated spare flop of
  the core registers and of each lane, and the free-spare test;
* the proofs of the five netlists against their RTL, and the base-layer XORs
  of A0 and A1 and of B0 and B1 through Cont, each empty;
* the hand-off (``build/handoff/``) of the five versions, each read back,
  C0's held to A0's in its 269 ports, their edges and their order.

C0 was signed off in run ``c0-2`` (with ``--record``, 30 passed, nothing
pending) on its layout of commit 1665a5c, with a frozen table against A0
that keeps the ports and their order. Its worst setup path is the mask
stream's ``mask_ready`` into the streamer (+0.987 ns), its worst hold path
lane 4's state write-back into ``u_state_bank0`` (+0.043 ns); the static drop
is 0.056% and the insertion delay 1.347 ns. The run record *C0: the
cost-down layout* gives the channel study, the floorplans tried and the
congestion by channel.

Known limitations, none failing a check (*ginseng-hdc verification*):

* Nine of C0's spare flops lie more than 80 um from their clock leaf, the
  farthest 219.5 um.
* A lane's registers lie in two groups, so its centre falls on a line
  buffer; the lanes' ungated spare flops stand 11 to 69 um from it.
* C0's mutant draw left A0's two survivors, and did not decide the one that
  B1's draw had proved equivalent, so its control figure reads 95%.
* C0's timing views differ from A1's by up to 0.73 ns at slow
  (``scan_out[0]``), so a chip timed with A1's or B1's views must be timed
  again (*ginseng-hdc integration*, C0).

The limitations of releases 1.2, 1.1 and 1.0 still hold.

Release 1.2
===========

Release 1.2 adds B1, B0's metal-only respin with DRY_DOWNGRADE, to A0, A1 and
B0 and is declared on commit a44712c. ``make signoff SIGNOFF_ARGS=--release``
on a clean checkout of that commit, with an empty ``build/`` and an empty
home, ended with exit 0 after 5,746 s (96 minutes, on 2026-12-26):

* A0's and A1's DEFs equal to release 1.0's, B0's to release 1.1's
  (``runs/release-1.*.sha256``), and B1's equal to run ``b1-3``'s (SHA-256
  4ff19362...97c7);
* ``signoff run --release``, the four runs side by side on 4, 4, 4 and 3
  threads: **SIGNOFF PASS ginseng_hdc** (29 checks passed),
  **SIGNOFF PASS ginseng_hdc_a1** (30), **SIGNOFF PASS ginseng_hdc_b0** (30)
  and **SIGNOFF PASS ginseng_hdc_b1** (30), each with its record check 19 of
  19 against ``runs/signoff.csv`` and nothing pending. The checkout stood
  without the locked files beside it, so the lock check read not applicable
  in these runs; ``signoff run --only lock`` of each of the four on the same
  checkout, with the lock beside it, passed;
* every own check on the four versions: four-state reset, spare reach,
  clock insertion (1.489, 1.490, 1.783 and 1.786 ns), no TopMetal2, idle
  power (11.12%, 11.13%, 10.01% and 10.04%), every scan chain traced and
  shifted, on B0 and B1 the spare-leaf and clock-plan checks, and on B1 the
  base-layer XOR against B0, the free-spare test, the proof with the bit
  held at 0 and the lane assertions;
* the proofs of the four netlists against their RTL, and the base-layer XORs
  of A0 and A1 and of B0 and B1 through Cont, each empty on 185
  layer/datatypes;
* the hand-off (``build/handoff/``) of the four versions, each read back:
  A1's equal to A0's and B1's to B0's in abstract, pins, arcs and scan order
  (B1's largest timing change is ``scan_out[1]``, 0.97 ns at slow), and B0's
  equal to A0's in abstract.

B1 was signed off at 165 MHz in run ``b1-3`` (with ``--record``, 30 passed,
nothing pending), on the layout that the ECO scripts of commit 3136dd4
build, with a frozen table against B0 that keeps ports, placement, base
layers, clock tree, pins, pin order and outline without exception. Its
worst setup path runs from the bank select through lane 1's new gates into
the index register (+0.196 ns), and its worst hold path is B0's, lane 2's
state write-back into ``u_state_bank0`` (+0.058 ns). DRY_DOWNGRADE is held by
``spare_5_flop`` on the ungated core clock. The bit's change takes 4 spare
cells (farthest 798 um, the read's and4 from the flop) and the lanes' change
27 (farthest 500 um, the inverter that drives lanes 0 to 3). The run record
*B1: the DRY_DOWNGRADE change on B0 in metal* gives the steps and shows the
changed nets.

Known limitations, none failing a check (*ginseng-hdc verification*):

* B1's worst setup path, lane 1's index through its new gates, keeps
  +0.196 ns at 6.06 ns, half of B0's margin.
* After B1 only 22 full clusters keep their and4, or2 and nor2b together, so
  the lanes' cells lie up to 263 um from one.
* B1's lane assertions run on the RTL in their own check, not in sign-off's
  bench.

The limitations of releases 1.1 and 1.0 still hold.

Release 1.1
===========

Release 1.1 adds B0, the 165 MHz grade, to A0 and A1 and is declared on
commit b9556b8. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of that commit, with an empty ``build/`` and an empty home, ended with exit 0
after 4,405 s (73 minutes, on 2026-12-26):

* A0's and A1's DEFs equal to release 1.0's (``runs/release-1.0.sha256``),
  and B0's equal to run ``b0-6``'s (SHA-256 8ae96b9b...e414);
* ``signoff run --release``, the three runs side by side on five threads
  each: **SIGNOFF PASS ginseng_hdc** (30 checks passed; frozen, rebuilt,
  levels and faults not applicable), **SIGNOFF PASS ginseng_hdc_a1** (31
  passed) and **SIGNOFF PASS ginseng_hdc_b0** (31 passed; rebuilt, levels and
  faults not applicable for both), each with its record check 19 of 19
  against ``runs/signoff.csv`` and nothing pending;
* every own check on the three versions: four-state reset, spare reach,
  clock insertion (1.489, 1.490 and 1.783 ns), no TopMetal2, idle power
  (11.12%, 11.13% and 10.01%), every scan chain traced and shifted, and on B0
  the spare-leaf and clock-plan checks;
* the proofs of A0's, A1's and B0's netlists against their RTL, and the
  base-layer XOR of A0 and A1 through Cont, empty on 185 layer/datatypes;
* the hand-off (``build/handoff/``) of the three versions, each read back,
  A1's equal to A0's in abstract, pins, arcs and scan order, and B0's equal to
  A0's in abstract (outline, pins and pin order).

B0 was signed off at 165 MHz in run ``b0-6`` (with ``--record``) with nothing
pending, and every own check passed on it. Its worst setup path is a read of
``u_sample_mem1`` into channel 1's read register (+0.395 ns), its worst hold
path lane 2's state write-back into ``u_state_bank0`` (+0.079 ns).

.. image:: ../runs/10_b0_routed.png
   :width: 360

B0 in run ``b0-6``: A0's footprint, pins and floorplan, with its own
placement, clock tree and routing.

The first release run of three versions, on commit bb6fc85, failed in A1's
own checks, because two make runs side by side raced on a stamp's temporary
file. It was repeated after the fix (run record *B0, the 165 MHz grade*,
Release runs).

Known limitations, none failing a check (*ginseng-hdc verification*):

* B0 measures spare reach to spare gates and flops alone.
* A spare flop is up to 91.3 um from a cell at placement, over 80 um,
  although every cell has a spare gate or flop within 75.6 um.
* 111 of B0's 113 spare flops are on gated branches, since each takes its
  nearest clock leaf.
* The synchronizers' MTBF at 165 MHz was not computed.

Release 1.0
===========

Release 1.0 is declared on commit c3ea5d6. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, with an empty
``build/`` and an empty home, ended with exit 0 after 3,654 s (61 minutes, on
2026-12-26):

* ``signoff run --release``: **SIGNOFF PASS ginseng_hdc** (30 checks passed;
  frozen, rebuilt, levels and faults not applicable) and **SIGNOFF PASS
  ginseng_hdc_a1** (31 passed; rebuilt, levels and faults not applicable),
  each with its record check 19 of 19 against ``runs/signoff.csv`` and
  nothing pending;
* every own check on both revisions: four-state reset, spare reach, clock
  insertion 1.489 and 1.490 ns, no TopMetal2, idle power 11.12% and 11.13%,
  every scan chain traced and shifted;
* A1's netlist proved equal to the patched RTL and A0's to ``rtl/``; the
  base-layer XOR through Cont empty on 185 layer/datatypes;
* the hand-off (``build/handoff/``): for A0 and A1 each the GDS, LEF, Liberty
  at slow, typical and fast, the netlist, SPEF at slow and fast, the SDC of
  both modes, the scan-chain order, the setup (slow) and hold (fast) timing
  reports of both modes, the IR and idle-power reports; and the base-layer
  XOR report. Every view read back, A1's equal to A0's in abstract, pins,
  arcs and scan order.

Its DEFs equal those of runs ``route-5`` (A0) and ``eco-1`` (A1). A0 gained
decap cells by the clock roots and in the drop table's band in ``route-5``,
after its first sign-off (run ``route-4``), when a review found that the
kit's decaps do not break M1.b as had been held. A1 is built on it by two ECO
steps from 9 and 24 of A0's spare cells. Both passed the whole sign-off in
the ``func`` and ``shift`` modes at the slow, typical and fast corners (run
record *Sign-off of A0 (decaps) and of A1*). A0's rows in
``runs/signoff.csv`` were later renewed by a recording run (``--record``) of
``route-5`` on commit be20faf.

Known limitations, none failing a check: A1's worst setup path is lane 2's
override (+0.884 ns), whose and4 stands 374 um from the lane's index
registers; two mutants of A0 and three hand-made mutants of A1's new logic
survive with written reasons (*ginseng-hdc verification*); spare gates and
flops alone reach every cell within 81.4 um on A0 and A1's free ones within
82.2 um, whereas the reach of 77.2 um given for A0 and A1 counts the
clusters' tie cells, as the specification's cluster reach was read; the block has no
revision register, so software tells the steppings apart by the chip's own
identification (*ginseng-hdc integration*). A later change to a figure of
this release needs a run record.
