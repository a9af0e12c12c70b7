=========================
ginseng-hdc verification
=========================

The self-checking testbench ``ginseng_hdc_tb`` drives the block from an AHB-Lite
master, a line source and a serializer model, and compares every mask beat,
every latched plane, every DAC code and every register read with the reference
model ``ginseng_model``, both written from *ginseng-hdc interface*. It also
checks the edge of every ``dac_sample`` change (only where ``dac_clk`` falls),
the edge of every strobe (with its boundary sample's code) and every AHB
response. A watchdog ends a run that hangs.

Runs
====

Each run is one plusargs entry of ``design.json``; all twelve take about 7 s
in Verilator. The other levels' benches chain the trim run after their last
run (``+then_trim``), since the sign-off takes at most twelve.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Seven lines at 40 kHz (LINE_PERIOD 859), eight boundaries and one past
       them, ``mask_ready`` stalls, clamping trims; prints FIGURE
       select_cycles and FIGURE lanes; the full-load activity for power, then
       20 us stopped, the idle activity between sheets
   * - ``idle``
     - Stopped and READY with clocks running, the idle activity after reset
   * - ``boundaries``
     - A last boundary before selection ends, boundary 7 at the minimum gap
       with 16 stall cycles, no end-of-waveform flag, a boundary in the last
       16 periods, a stall long enough to drop the rest of a plane
   * - ``samples``
     - Samples loaded while idle and read back; rewritten and read while
       printing, with every DAC code checked
   * - ``access_reset``
     - An 80 ns core reset in each cycle of a sample write, a register write
       and a register read, each followed by an access in the next cycle,
       from a random start state; ERROR unless the reset began within the
       access's final cycle or the two before it, which the core status
       takes to reach the slave
   * - ``restart``
     - Start from a random power-up, stop in mid-sheet, a new sheet from the
       newest state bank, START and STOP in one write
   * - ``lines``
     - Short, long and late lines, a malformed line in mid-sheet, a late line
       0, the idle count saturating, LATE_CODES cleared while running and
       while stopped
   * - ``core_reset``
     - A core reset in mid-line and mid-access, the clearing planes before
       ``dac_clk`` restarts, START ignored until READY
   * - ``ahb_reset``
     - AHB resets cutting writes, the first-cycle access, exact wait states
   * - ``resets``
     - Both resets together from a random start state and in mid-traffic
   * - ``registers``
     - Reset values, read-only and unused bits, unmapped addresses, other
       sizes, W1C bits, 60 pipelined transfers
   * - ``trim``
     - All four channels printing while each takes 32 TRIM writes, every move
       between two trims in each of the eight half-cycles of a DAC period, so
       that the core takes a write on each of the four edges of a DAC period
       and every pipeline stage meets one. Codes are drawn so that the old
       trim, the new one and both mixtures give four different codes; each
       played code must come from the old or the new trim, and never the old
       after the new. One pair per channel clips, above 4,095 or below 0,
       and on E1 STATUS[15:12] is read each round. On the RTL before the
       mend the run failed with 97 mixed samples on A0 and 96 on E1, where
       three CLAMPED bits were set by a trim that was never written

Coverage and mutants
====================

The runs reach 100% of the RTL's lines and 98.9% of its branches (run
``route-8``). The four branches not reached are a SELECT_MAX write in the same
cycle as a selection ends (``core_regs``), the hold branches of the drop table
and of the line input's input registers, which their clock gates never clock
without a load, and the reset synchronizer's ``test_mode`` bypass.

Of the mutants that the sign-off check draws, 29 of 30 and 20 of 20 in
control logic are caught (run ``route-8``). One more was proved to change no
output and replaced: the sequence gate's enable stuck at 1. ``rest_level``
without reset was set aside by sign-off's rule and redrawn. It acts only when
a DAC output loads, and after a reset the divider stays stopped until the
clearing strobe, whose edge sets it. One survives, and no legal input shows
it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``host_start`` stuck at 1 as the load enable of the crossing's held
       direction bit
     - The held bits reload only while the AHB side's gated clock runs, which
       is while a transfer is in flight, and then ``ahb_hready`` is low and
       the bus holds no new transfer. The one visible case is an AHB reset
       cutting a write as the core picks it up, where the specification
       allows the write to land or not.

A1
==

A1's bench is A0's with the changes' patches (``eco/``): the model judges
SEGMENT_SHORT at the ports (a boundary strobe sets it on the next edge if a
beat of the planes that it latches was not taken by that edge; the clearing
strobe never does; a set wins over a clear) and the override (entry
``16p + 4c + 1`` where ``p`` = ``c`` = 3, the state keeps ``m'``), every
STATUS read checks bit 10, and the run ``+test=a1`` adds 35 directed checks
(*ginseng-hdc design review*, review of the A1 plan, names which finding each
covers). All 12 runs pass with both changes and with SEGMENT_SHORT alone. The
``a1`` run fails on the A0 RTL (98 errors), and each of its checks failed on
one of 13 wrongly built models in a scratch build.

The sign-off's mutant draw on A1's RTL (run ``eco-5``) caught 29 of 30 and
19 of 20 in control logic. The survivors are A0's ``host_start`` above and
``rest_level`` without reset, which A0's draw set aside and whose reason
stands above. None of the 50 fell in SEGMENT_SHORT, so 13 mutants of
the new logic were made by hand from the patched RTL; 10 are caught and three
survive every run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - The event without ``job_active``, and without ``fetch_valid``
     - At a strobe neither term was seen high without ``offer_valid`` (767
       strobes over five runs), and no reading of the streamer found a way,
       within the specification, to make it so. The terms stay as the plan
       defines them; the proof of the netlist against the RTL holds them.
   * - A clear that wins over a set in the same edge
     - The specification does not fix on which core edge a clear lands, so
       at the ports this rule and "clear wins" differ only by a shift of one
       cycle. The clear-against-set sweep checks windows and order only. The
       rule holds in the RTL and, by the proof, in the netlist.

Weaknesses found while writing the A1 bench:

* The model takes a clear as landing two edges before its AHB access ends
  (the core writes before it acknowledges, and the acknowledge passes two
  ``ahb_hclk`` flops); this rests on the design plan, not the specification.
* A0's bench puts the deadline pre-send point five edges before the edge the
  specification names; the A1 deadline case sits at LINE_PERIOD - 20 to stay
  clear of it. The A0 bench is unchanged.
* A0's ``print_sheet`` holds the line source from the call of its stop task,
  so after each sheet's first two lines the lines arrive late and print
  blank; the A1 override sheet waits for its lines. ``print_sheet`` is
  unchanged.

Own checks
==========

The sign-off command makes most checks. These are the project's own, for
targets that it does not measure. Each was run once on a bad input and seen to
fail, as the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it holds
     - Seen to fail on
   * - ``tb/reset_x_tb.sv``
     - ``reset-x``
     - No control output unknown after reset, in a four-state simulation of
       the RTL from an unknown start
     - a copy of the RTL whose DAC divider had lost its reset (400 unknown
       ``dac_clk`` samples)
   * - ``checks/floorplan_check.tcl``
     - ``layout-check``
     - Start utilization, 3:2 outline, keep-outs, pin sides and order, macro
       orientation, routing layers, eight chains with one clock each and no
       chain ending on a synchronizer's first stage, the ``scan_en`` tree,
       spare reach and share; with ``SPARES_FREE_ONLY`` on A1's final layout
       (``make spare-reach REV=a1``), the reach of the spares that the changes
       left free, the taken ones counting as cells
     - a placed DEF with ``u_state_bank1`` turned MX; A1's final DEF with ten
       clusters renamed away
   * - ``checks/clock_insertion.tcl``
     - ``clock-insertion``
     - Core clock insertion at the slow corner, at most 3.0 ns at the latest
       register or memory clock pin, extracted with the slow corner's wire
       capacitance and every clock net annotated; every spare flop on a leaf
       of the core clock's tree, and on the ungated branch where an ungated
       register lies within 80 um
     - the same layout against a limit of 1.4 ns; a slow SPEF with one leaf
       net, and then the clock port's net, taken out; a copy of the layout
       with one spare flop moved behind the sequence gate and one hung on the
       clock port's net
   * - ``checks/topmetal2.py``
     - ``topmetal2``
     - No TopMetal2 shape in the GDS, so TM2.bR has nothing to hold
     - a copy of the GDS with one TopMetal2 box added
   * - ``tb/reset_cut_ahb_tb.sv``
     - ``reset-cut``, and on each level's sources in its own checks
     - The slave, the crossing and the reset synchronizers as the top wires
       them, 0.3 ns on ``link_ready``, ``core_down``, ``host_done`` and
       ``host_error`` into the slave and unequal delays on the reset paths;
       ``core_rst_n`` falls from 2 ns before to 1 ns after an ``ahb_hclk``
       edge in 10 ps steps at four core clock phases (1,204 times) while a
       STATUS read waits. The read must end with the two-cycle ERROR within
       16 cycles of its address phase, and a new read must then complete
     - the RTL before the mend: 116 times failed, at 340 to 60 ps before the
       edge, with ``ahb_hreadyout`` still low 4 us after the reset
   * - ``tb/reset_cut_sample_tb.sv``, ``tb/reset_cut_sram.sv``
     - ``reset-cut``, as above
     - The whole top with memory stand-ins that delay each pin by its own
       amount (0.15 to 0.85 ns) and treat a pin that moves inside a 0.2 ns
       setup and 0.1 ns hold window as corrupting every word it named; the
       reset swept from 3 ns before to 2 ns after the edge that takes a
       SAMPLES write, idle and while printing (1,002 times). Every other
       word keeps its contents, the cut word is old or new, and no write
       lands after the first core edge with the synchronized reset low
     - the RTL before the mend: 72 times failed, with other words of the
       channel overwritten (the macro saw addresses partly cleared)

   * - ``checks/scan_chains.tcl``, ``tb/scan_shift_tb.sv``
     - ``scan-shift``
     - Every chain traced from ``scan_in`` to ``scan_out`` on one clock, then
       patterns shifted through all eight at 25 MHz with the layout's delays
     - a netlist with two chain links swapped, and a wrong expected length
   * - ``checks/idle_power.tcl``
     - ``idle-power``
     - Idle standard-cell power at most 15% of printing power, each from its
       own run of the final netlist, both after reset and between sheets
     - the two activities swapped (498%); the layout of run ``route-3``
       (16.57%). Until the extraction was written and read back it reported
       the power of pin loads alone (10.05% on route-4); it now fails where a
       driver with a load has no parasitics
   * - ``flow/handoff_check.tcl``
     - ``handoff``
     - Every hand-off view reads back with every pin of the abstract, and no
       loaded net lacks parasitics at either corner
     - copies of the views with ``line_valid`` renamed in the fast Liberty
       view, and with its net taken out of the slow and then the fast SPEF.
       The first runs showed that a port net without parasitics stopped the
       script with an error, and that the fast corner's count read the slow
       parasitics; both are mended

   * - ``flow/eco.tcl`` and the two change scripts
     - ``a1``
     - Each ECO step adds, moves and resizes no instance, takes fewer than 30
       spare cells, and ends its route with no marker, antenna fault or
       wiring fault
     - the SEGMENT_SHORT step against a limit of 5 spare cells (it uses 9);
       a step that moved the STATUS read gate by one site (the instance
       check fails; the route had left 2 markers). The first SEGMENT_SHORT
       step also stopped on a spare's dont_touch mark and on a reset tie
       taken for a register
   * - ``tools/equiv.sh`` (layout mode)
     - ``a1-equiv``, ``a0-equiv``
     - The A1 netlist written by the ECO equals the patched RTL; A0's final
       netlist equals ``rtl/``
     - the first A1 netlist, which read ``job_active`` with the wrong
       polarity (a difference at the event flop's data)
   * - ``checks/base_layer_xor.py``
     - ``base-layer-xor``
     - Every kit layer up to Cont of A1's GDS equals A0's
     - a copy of A0's GDS with one nand2 moved by a site (Activ, GatPoly,
       pSD, Cont differ); seven small bad inputs
       (``checks/base_layer_xor_selftest.py``)
   * - ``flow/scan_order.tcl``, ``flow/handoff_reports.py``,
       ``flow/handoff_check.tcl``
     - ``handoff-views``, ``handoff``
     - The chain order file of each revision; reports copied only from a
       sign-off run of the present layout; A1's abstract, Liberty pins and
       arcs and scan order equal to A0's, the SRAMs' test pins tied
     - a DEF with one scan link cut; a run of another layout, an empty IR
       report, a stale idle-power log; a moved pin shape, a removed setup
       arc, two swapped flops in the order file, swapped SRAM ties

On the final layouts of A0 and A1 the clock-insertion check passes
(1.328 ns). Of the 101 spare flops, 16 are on the ungated branch, and no
spare flop behind a gate lies within 80 um of an ungated register.

Weaknesses of the trim run and the reset benches, none failing a check:

* The core edge at which a TRIM write lands cannot be seen at the ports. The
  trim run's coverage of the four edges and five stages rests on where it
  places each address phase and on the crossing's fixed delay in a
  zero-delay simulation, and a sample read up to two edges after the access
  ends may play either trim, so a mend that took effect late inside that
  window would pass. CLAMPED is judged only at STATUS reads, and no
  ``mask_ready`` stall or sample write runs beside the TRIM writes.
* The reset benches run the RTL with delays chosen by hand, not from the
  layout, and no flop goes metastable. The second way into the bus hang
  that the fault's analysis names (``pending`` and ``sent`` cleared while
  ``ahb_hresp`` misses the error) needs flops of one register set to see
  the reset on different edges, which they do not show. The memory window
  (0.2 ns setup, 0.1 ns hold) is assumed, not read from the macro's views.
* A write whose pins are up when the reset begins still lands, whole, at
  the next core edge, up to one cycle after ``core_rst_n`` fell; the
  sample bench allows exactly that. Writes to the state banks and the line
  and mask buffers that the reset cuts are counted, not judged, since the
  interface lets them leave a corrupt word.

B0's own checks add these (figures in the run records):

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it holds
     - Seen to fail on
   * - ``checks/floorplan_check.tcl``, B0's mode
     - ``spare-reach REV=b0``
     - Every cell within 80 um of a spare gate or flop, ties left out; no tie
       net over 8 loads; every cell of the lanes and the drop table within
       80 um of a full cluster
     - B0's placed DEF with every other cluster moved to one corner, with a
       spare flop's data input on the low tie (9 loads), and with every
       spare and4 deleted; B0's first layout, built under A0's rules (tie
       nets of 17 loads, full clusters 363.6 um away)
   * - ``checks/spare_leaves.tcl``
     - ``b0-spare-leaves``
     - Every spare flop on a leaf of the core clock with room under the
       fanout of 8, none on a leaf of memory read registers, and no leaf with
       room more than 2 um nearer
     - a copy with one spare flop moved to another spare's leaf 877 um away;
       B0's first layout (20 of 99 flops not on their nearest leaf); a
       missing DEF
   * - ``checks/clock_plan.tcl``
     - ``b0-clock-plan``
     - The 544 memory read registers found by connectivity, each at least
       0.2 ns after its memory's ``A_CLK`` and 0.35 +/- 0.15 ns after the
       other registers of its branch, and no other register more than
       0.15 ns after its branch's mean, at the slow corner on the extracted
       final layout
     - A0's layout (no register late); B0's layout with one leaf inverter
       slowed tenfold (8 other registers late); a missing DEF; parasitics
       that do not match the routing
   * - ``checks/clock_insertion.tcl`` with ``SPARE_FLOP_RULE=nearest_leaf``
     - ``clock-insertion REV=b0``
     - As for A0, with B0's constraints, and without A0's rule of ungated
       leaves for spare flops, which the spare-leaf check replaces
     - a missing constraints file
   * - ``checks/idle_power_window.py``
     - ``idle-power REV=b0``
     - Each window's measured core clock period equal to the revision's
       (6.06 ns for B0) within 1 ps, and a 1 ps time scale
     - A0's 7.272 ns activity against 6.06 ns; an activity file with a 1 ns
       time scale

The own checks run on A1 with ``REV=a1`` (``make own-checks REV=a1``) and on
B0 with ``REV=b0``.

Weaknesses of B0 that no check fails on:

* 110 of B0's 113 spare flops are on gated branches, because each takes its
  nearest leaf. A metal change that needs a register in every state moves the
  flop's clock pin to the ungated branch, whose leaves lie in the top strip,
  the centre column and the pin channel.
* Where every nearer leaf already drives eight registers, mostly in the DAC
  channel, a spare flop takes a leaf farther off: in run ``b0-10`` the
  farthest stands 148.6 um from its leaf.
  The spare-leaf check passes them, since no leaf with room is nearer.
* The ECO steps of A1 told a free spare gate by its cluster's single low tie
  net; B0's clusters have three tie nets. The test now takes all three (B1).
* The synchronizers' MTBF at 165 MHz was not computed.
* The four-state reset check runs the RTL at A0's clock period; it judges
  values after reset, not timing.

B1
==

B1's bench is B0's (A1's) on the RTL with all three patches, every run with
DRY_DOWNGRADE clear, except the last, ``+test=a1_b1``: A1's directed run, then
B1's directed run ``b1``, then the workload with the bit set
(``b1_workload``). The three are chained into one run because the sign-off
takes at most twelve; each can also be run alone. The model holds the bit,
clears it on the core reset, expects it in every THRESHOLDS read, and
applies the downgrade (entry ``16p + 8 + m'``, state (2, ``m'``, 0)). For a
line whose selection overlaps a write that changes the bit, it lets each dry
nozzle with code 3 take either value, fixed by the first mask beat that tells
the two entries apart, and then checks the stored state through the next
line's entry.

The ``b1`` run checks:

* the reset value; write and read back, alone, with the other fields, with
  all ones, and all ones but bit 12; writes of other registers with bit 12
  set leave the bit alone;
* a core reset clears the bit, an AHB reset leaves it; accesses in the
  first cycle after each reset ends, repeated until taken (after a core
  reset the first one gets ERROR and is checked to have had no effect);
* five sheets against a table of 64 distinct entries: dry nozzles with code
  3 in every lane, read as entry 11 and seen stored as code 2 through the
  next line's entry 46; the same sheet with the bit clear, as B0 selects it;
  DRY 0 with STATE_INIT (288 of 288 code-3 nozzles downgraded); a blank line
  over dry nozzles; and the bit written five times while RUNNING (727 nozzles
  free to take either value, 587 took the old and 140 the new). Each sheet
  checks that its cases came up: 599 ready nozzles turned dry and were
  downgraded in the same line, and 172 and 184 dry nozzles fired codes 1
  and 2 and kept them.

``b1_workload`` is the sustained workload with the bit set from the start,
every fourth row firing 3 every fourth line so that its nozzles are dry; it
counts downgrades by lane and fails on a lane with none.

On B0's RTL, ``b1`` fails with 4,852 errors (the first: THRESHOLDS reads
00000000, expected 00001000) and ``b1_workload`` with 1,053, and
``registers`` fails on bit 12; the other runs pass. On B1's RTL all twelve
sign-off runs pass.

Four assertions look inside each lane. They sit behind ``LANE_ASSERTIONS``,
because the netlist runs of the bench (sign-off's gate-level run and the
idle-power runs) have no lane hierarchy, and ``make b1-lane-assertions``
runs ``b1`` and ``b1_workload`` on the RTL with them (in the own checks and
CI): at an index load with the downgrade the nozzle is not an override case
(``p`` = ``c`` = 3); the override is low in the cycle after such a load;
at an index load with a previous code, ``m'`` is not dry (why the two never
meet); and at every bank write the write-back register holds the code and
meniscus of the index register. Each was seen to fail: the downgrade
without its dry term (23 times), that and an index left undowngraded, a
write-back left undowngraded or storing code 1 (3,509 times each), and an
advance that keeps a dry meniscus with a previous code (12,974 times).

Eighteen mutants of the new logic were made by hand in copies of the patched
RTL: the bit's reset value, its load enable (any register write; without the
write), its data bit, its read, its reset; the downgrade on code 2, on
recovering, without the bit, inverted, on the stored meniscus, into the
write-back alone, into the index alone, to code 1, storing code 1 while
reading code 2, without the dry term, the write-back seeing the bit 16 cycles
late, and both seeing it late. ``b1`` catches all eighteen; ``b1_workload``,
with the bit set throughout, misses six of them, and ``registers`` catches
the six register mutants.

Proofs: B1's netlist against the patched RTL (``make b1-equiv``), and the
patched RTL with the bit held at 0 against B0's RTL (``make
b1-clear-equiv``), which fails with the bit held at 1. So with the bit clear
B1 is B0 by proof, not only by the runs.

B1's own checks add these:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it holds
     - Seen to fail on
   * - ``flow/eco_free_test.tcl``
     - ``b1-free-spares``
     - The ECO steps' free-spare test on A1's final database (every spare
       that A1's change logs name reads used, every other free) and on B0's
       (all free)
     - A1's database with one of its two logs (nine cells of the first change
       read used); the rule A1 was built with, on B0 (218 cells read used)
   * - ``checks/base_layer_xor.py``
     - ``b1-base-layer-xor``
     - Every kit layer up to Cont of B1's GDS equals B0's
     - as for A1
   * - B1's bench with ``LANE_ASSERTIONS``
     - ``b1-lane-assertions``
     - The four lane assertions above
     - the mutants above
   * - Proof with the bit held at 0
     - ``b1-clear-equiv``
     - B1's RTL with DRY_DOWNGRADE held at 0 equals B0's RTL
     - the same with the bit held at 1
   * - ``checks/floorplan_check.tcl``, B0's mode, with ``SPARES_TAKEN``
     - ``b1-free-reach`` (a figure, not a check)
     - The reach of the spares that B1 left free, on B0's placement
     - not a check: it fails only if it does not run through

B1's spare reach (``spare-reach REV=b1``) is B0's check on B0's placement,
which the frozen check makes B1's; its clock plan and spare leaves are B0's
checks on B1's layout.

Weaknesses of B1 that no check fails on:

* The specification gives no nozzle order or time within a selection, so
  the model lets every dry code-3 nozzle of a line whose selection overlaps a
  write of the bit take either value; the two-cycle rule is checked a line at
  a time, not a cycle at a time.
* The specification does not say which nozzle goes to which lane; the bench
  takes lane ``(n mod 8) mod LANES`` from the design plan.
* The lane assertions run only on the RTL, in ``make b1-lane-assertions``,
  not in sign-off's bench.
* The bench's ``print_sheet`` (A0's) stops the line source when its stop task
  is called, so in ``boundaries``, ``lines`` and ``registers`` most lines
  after the second are selected blank; B1's sheets wait for their lines.
* On ``b1-5``, ``make b1-free-reach`` finds only 21 full clusters that keep
  their and4, or2 and nor2b together after B1, the farthest cell of the
  lanes and the drop table 314.7 um from one, and every cell within 76.5 um
  of a free spare gate or flop (110.3 um of a free mux, 120.2 um of a free
  flop).
* B1's worst setup path (+0.010 ns) and the lanes' new paths run through
  spare gates, and B1's changes take gates with pins up to 631 um from their
  nets (``spare_21_inv``); the margin at 165 MHz is smaller than B0's
  (+0.143 ns).

The SDC sets no clock-path slew limit, so no clock-slew check of the project's
own is needed; the sign-off command holds clock-pin slew at the typical corner.

C0
==

C0's RTL and bench are B1's, unchanged: the twelve runs of B1's bench, the
mutant draw and coverage run in C0's sign-off with the core clock at
7.272 ns (run ``c0-5``). All twelve runs pass, with 213 selection cycles for
eight lanes. The draw caught 29 of 30 and 20 of 20 in control logic. The
one survivor is A0's ``host_start`` stuck at 1, whose reason stands in the
table above, and ``rest_level`` without reset was proved equivalent, as in
B1's draw. Coverage is 100% of lines and 98.9% of
branches, with the four branches that B1's run left uncovered.

Both netlists of C0 are proved equal to B1's RTL: the synthesized one
(``make c0-equiv-synth``) and the final one of the layout, scan held off
(``make c0-equiv``). The bench's gate-level runs in sign-off pass on the
final netlist, and the idle-power and scan-shift checks simulate it.

``make own-checks REV=c0`` runs A0's own checks on C0: the four-state reset
check, the floorplan check with C0's outline targets (start utilization
between 63% and 64%, 1.4:1 to 1.6:1, die at most 2,150,000 um2), clock
insertion with the ungated spare flop of the core registers and of each
lane, TopMetal2, idle power with C0's own activity, the shift of every
chain, the spare-leaf check and the free-spare test on C0's routed
database (all 610 spare cells read free). The ungated-flop condition failed
on each of two bad inputs (a layout copy with the core registers' flop moved
to a gated leaf, and one with the drop table's registers named into the
core registers), and it failed lane 4 on the final layout while it still
paired units with flops nearest first; the hand-off's port comparison failed
on an abstract with two line-input pins swapped. None of these inputs is
kept in the repository.

Known weaknesses of C0's checks:

* The lanes' ungated flops stand 6.1 to 18.7 um from their registers' centre,
  and a lane's registers lie in two groups, so the centre is a weak proxy
  for what a metal change in a lane would need.
* The spare flops on gated branches stand up to 92.5 um from their clock
  leaf; no check limits that distance.

D0
==

D0's RTL is B1's with ``eco/d0_power.patch``, and its bench is B1's,
unchanged. In D0's sign-off (run ``d0-7``, core clock at 7.272 ns) all
twelve runs pass on the RTL, and all of them on the synthesized and final
netlists from three random starts and from all ones (gatesim, 24 items),
with 213 selection cycles for eight lanes. The draw caught 29 of 30 (29
failed runs, 0 hangs) and 20 of 20 in control logic (20 and 0). The one
survivor is A0's ``host_start`` stuck at 1, whose reason stands in the
table above, and ``rest_level`` without reset was proved equivalent, as in
C0's draw. One control mutant, an entry register's own
enable stuck at 1 inside its gated branch, was set aside by sign-off's
rule, since the gate in front of it already opens on exactly that
condition. Coverage is 100% of lines and 97.5% of branches (351 of 360), with
C0's four uncovered branches and five new ones. The new ones are
the ``else`` arms of the enables that the gated registers keep (the
channels' product, scale, offset and output stages and the streamer's
queue entries): the gate stops the clock whenever the enable is low, so the
arm never runs. The registers keep their enables so that the RTL reads as
B1's and each gate proves as its registers' enable.

The proofs:

* D0's synthesized netlist equals D0's RTL (``make d0-equiv-synth``), and
  its final netlist, scan held off, equals D0's RTL (``make d0-equiv``).
* D0's synthesized netlist equals B1's RTL with each library clock gate
  read as the enable of its registers (``make d0-equiv-b1``, the reference
  that C0's synthesis writes, no synthesis hints, each start state of D0
  matched by one of B1's). With the first proof this shows that D0's RTL
  loads every register of B1's on the same edges with the same values. It
  took 7 s. On a copy whose product gates took the scale stage's token it
  ended without an answer (exit 2) after 586 s, which counts as a failure.
* The patch changes no memory input, enable or address, so no memory
  needs a proof or an assertion of its own.

``make own-checks REV=d0`` runs A0's own checks on D0 with C0's outline
targets: the four-state reset check, the floorplan check (which now also
follows ``scan_en`` to every clock gate's test enable, 43 of 43, and failed
a copy with one gate's test enable on a tie), clock insertion (1.607 ns)
with the ungated spare flop of the core registers and of each lane, TopMetal2,
idle power with D0's own activity (12.77%), the shift of all eight chains
through the new branches, the spare-leaf check and the free-spare test on
D0's routed database. The ungated-flop rule now also measures a lane from
the nearest point outside the memory keep-outs when the centre of its
registers falls under a line buffer; it failed lane 4 of D0's layout before
that, and it fails a copy of the layout with two lanes' flops renamed away.
On D0's final layout the clock-insertion check passes, with 12 of the 99
spare flops on the ungated branch. The core registers' flop stands 11.2 um
from their centre, and the lanes' flops 11.1, 7.3, 9.6, 16.1, 19.4, 14.6,
14.2 and 9.3 um (lanes 0 to 7) from their registers' centre, or for lanes
0 to 4 from the nearest point outside the memory keep-outs.

CI (``.ci/run``, ``make ci``) now also synthesizes D0, proves its netlist
against D0's RTL and B1's, places it with the floorplan check and runs
``signoff --early`` on it. A whole CI run on a clean clone of commit
f7047fc with an empty home took 935 s (15.6 minutes), and its D0 netlist
and placed DEF were byte for byte those of the workspace.

Known weaknesses of D0's checks:

* Capture through the new branches is not simulated; the shift of every
  chain and sign-off's shift-mode timing are.
* At placement every cell is within 76.8 um of a spare gate or flop but up
  to 94.3 um of a spare flop (C0 94.2 um); the floorplan check holds the
  first and only reports the second.
* 14 spare flops hang on leaves behind D0's new gates, which open one edge
  in four or less.

E0
==

E0's RTL is D0's with ``eco/e0_size.patch``, and so is its bench: the
patch changes in ``tb/ginseng_hdc_tb.sv`` and ``tb/ginseng_model.sv`` only
the head's size and the figures that follow from it (nozzles, beats, plane
beats and the 120-beat pre-send, the end window, the selection times 413
and 655 and their bound, the host margins and the shortest LINE_PERIOD the
bench uses, 320 with eight lanes and 489 with four), and widens the
boundary gaps of its waveforms that were sized to hold a 20-beat plane by
the 20 extra beats (5 DAC periods), so that each plane keeps D0's spare
cycles. Gaps meant to cut a plane short stay. Putting D0's values back gives
the locked files byte for byte; the scan-shift and four-state reset benches
hold no head size and are unchanged. A copy of E0's bench that kept D0's end
window failed the boundaries test (219 errors) and the A1 test (6), and
E0's bench fails on D0's RTL.

In E0's sign-off (run ``e0-7``, core clock at 7.272 ns) all twelve runs
pass on the RTL, and on the synthesized and final netlists from three random
starts and from all ones (gatesim, 24 items), with 413 selection cycles
for eight lanes (``bench_select_cycles``). The runs take 3.9 s
together in sign-off's build. The draw caught 29 of 30 (29 failed runs, 0
hangs) and 19 of 20 in control logic (19 and 0), and ``rest_level`` without
reset was set aside by sign-off's rule, as in A0's draw. The survivors:

* ``host_start`` stuck at 1 (all), A0's, whose reason stands above.
* In ``sram_512x16``, ``write`` stuck at 0 in the read enable of line
  buffer 1 (control), which makes the macro read on its write cycles too.
  The line input writes only a free buffer, and selection reads only a full
  one, so nothing takes buffer 1's read data in a cycle in which it is
  written; its read register is loaded but never used until selection
  reads the buffer again. No test at the ports can tell the two apart.

Coverage is 100% of lines (860 of 860) and 97.5% of branches (351 of 360),
the same nine uncovered branches as D0's: C0's four and the five ``else``
arms of the enables that D0's gated registers keep.

The proofs:

* E0's synthesized netlist equals E0's RTL (``make e0-equiv-synth``), and
  its final netlist, scan held off, equals E0's RTL (``make e0-equiv``).
* E0's RTL built for 1,280 nozzles, synthesized, equals D0's RTL
  (``make e0-equiv-d0``, 6 s), with each macro in a generate block
  compared under D0's name. A copy with one mask-buffer read address bit
  cut ended not equal (exit 1). With the bench's byte-for-byte return to
  the locked files, this is what shows that the patch only sizes.

``make own-checks REV=e0`` runs A0's own checks on E0 with A0's outline
targets: the four-state reset check, the floorplan check (start utilization
51.9%, 1.497:1, and the three spare reaches 76.1, 77.5 and 77.6 um, each
held to 80 um; a copy of a stand-in layout with one cluster's flop taken
out failed the flop reach at 110.3 um), clock insertion (2.438 ns),
TopMetal2, idle power with E0's own activity (11.23%), the shift of all
eight chains through D0's gates, the spare-leaf check with the 512-word
memories' read-register leaves closed to spares (a copy of the final DEF
with a spare flop moved onto such a leaf failed it), the free-spare test
of E0's routed database (946 spare cells free), and B0's clock-plan check on
the six 512-word memories, holding each read register 0.6 to 0.85 ns over
its branch (with the band at 0.6 to 0.8 ns it failed 136 of ``e0-5``'s
registers, at up to 0.84 ns). On A0 to D0 the floorplan check now also
reports the three reaches, which the released layouts miss under this
reading (release notes, 1.5).

CI (``.ci/run``, ``make ci``) now also synthesizes E0, proves it against
E0's RTL and, at 1,280 nozzles, against D0's, places it with the floorplan
check and runs ``signoff --early`` on it, side by side with A0 to D0 on 4
layout threads. A whole CI run on a clean clone of commit 55f49ed with an
empty home passed in 1,123 s (18.7 minutes), while a whole sign-off run of
E0 shared the machine, one of commit 9894d55 in 1,157 s at the lowest
priority beside a release run, and one of commit 7d488d6 on an otherwise
idle machine in 1,273 s (21.2 minutes), a little over the 20-minute aim.

Known weaknesses of E0's checks:

* Capture through D0's gates is not simulated, as in D0.
* The spare flops on gated branches stand up to 127.6 um from their clock
  leaf (D0 100.9 um), where the nearest leaves are full or late.
* The spares take 3.25% of the cell area, more than the specification's
  "about 2%" (design plan, E0, Spare cells).

E1
==

E1's RTL is E0's with ``eco/e1_status.patch``, and so is its bench. The
reference model predicts each CLAMPED bit in every run: the bench records
each channel's value before the clamp as the model plays a sample, sets the
channel's bit on the edge on which the clamped code leaves on
``dac_sample``, and judges the four bits at every STATUS read with the
sticky-bit windows that SEGMENT_SHORT's checks use (a set and a read on one
edge may go either way, a clear lands within its access). A sample written
in the DAC period in which it is read is resolved by the code that leaves;
where the old and new codes are equal but only one clips, either value is
allowed until the next clear. CONFIG reads must give METAL_REVISION 1 and
the LANES value read at power-up. Sign-off takes twelve runs, so E1's
directed cases and its clipping workload run in ``a1_b1_e1``, after A1's
and B1's; ``+test=e1`` runs them alone.

The directed cases: each channel alone clipping above 4,095 and below 0,
setting its own bit and no other; two channels at once; codes that reach
exactly 0 and 4,095, and REST at both, leaving every bit clear; the largest
and smallest sums a trim can give (10,234 and -2,048); a clipped
end-of-waveform code held to the line end, and a clipped last sample before
a stop; a clear of one bit leaving the others, while printing and while
stopped, and a write of all four; clears swept across a set edge on
channels 3 and 1; two AHB resets keeping the bits and two core resets clearing
them, with STATUS and CONFIG read in the first cycle after each; CONFIG
written with all ones and with zero; then the sustained workload, seven
lines at 40 kHz, with a trim on every channel that clips both ways (GAIN
0xC00, 0x900, 0xFFF, 0xA00 and OFFSET -1,024, -200, -2,047, -100) and the
bits cleared in every line; in the simulator channels 0 to 3 set their bits
329, 70, 350 and 140 times. The same bench found that its wait for a bus
response (``wait (bus_served > ticket)``) made Verilator evaluate one
trigger per call site at every step; waiting on the counter's changes
instead took the twelve runs from about 70 s to 5.5 s in sign-off's build,
with the simulator's logs unchanged. The ``e1`` run fails on E0's RTL (514
errors).

In E1's sign-off (run ``e1-6``, its record from separate runs with
``--only`` and ``--record``) all twelve runs pass on
the RTL, and on the synthesized and final netlists from three random starts
and from all ones (gatesim), with 413 selection cycles for eight lanes. The
draw caught 29 of 30 and 19 of 20 in control logic. The survivors are E0's:
``host_start`` stuck at 1 (all, A0's, whose reason stands above) and line
buffer 1's read enable with ``write`` stuck at 0 (control, E0's, whose
reason stands under E0). The draw's one mutant of E1's new logic,
``clamped[2]`` stuck at 1, was caught. Coverage
is 100% of lines and 97.5% of branches.

45 mutants of the new logic were made by hand in copies of the patched RTL
and run through every run of the bench: each bit's reset value, a bit never
set or set by another channel, two channels' bits swapped, every channel
ORed into one bit or into bit 12, a channel's event missing, the clamp
also at exactly 0 or 4,095, only above or only below, without the offset
token, without the output load, a set one edge late, the clear on any
STATUS write, on any register write, on a read, by the AHB reset, on the
wrong data bit or a neighbour's, never, or winning over a set, a write that
sets, the read at other bits or in CTRL, METAL_REVISION at 0, 2 or other
bits or writable, and LANES changed or writable. 42 are caught (``e1`` and
``a1_b1_e1`` catch all 42). Three survive:

* The event without ``output_load``: equivalent, since the offset token is
  high only on output-load edges (the RTL asserts it) and the divider never
  stops once it runs.
* A clear that wins over a set on the same edge, and a set one edge late:
  the specification does not fix the core edge on which a clear lands or a
  read samples, so no test at the ports tells them apart; the RTL holds the
  rule and the proof holds the netlist to it.

The proofs:

* E1's synthesized netlist equals E1's RTL (``make e1-equiv-synth``), and
  the netlist that the ECO steps wrote equals it (``make e1-equiv``, and
  sign-off's ``rtl`` and ``equiv`` checks).
* E1's RTL with STATUS[15:12] and CONFIG[11:8] read as 0, synthesized,
  equals E0's RTL (``make e1-masked-equiv``, 8 s); with CONFIG[11:8] left
  at 1 it ends not equal (exit 1). So outside the two fields E1 is E0 by
  proof.

``make own-checks REV=e1`` runs E0's own checks on E1's layout (four-state
reset, E0's floorplan check on its placement, clock insertion 2.440 ns
(E0 2.438 ns; the latest register is a state bank's read register,
``bank_read_data1[31]``, in both), TopMetal2, idle power at 11.20% of full
load (1.357 of 12.112 mW), the shift of all eight chains with 4,575 flops, the
spare-leaf and clock-plan checks), the free-spare test, the base-layer XOR
against E0 through Cont, the masked proof, and the free reach, which
reports the spares that E1 left free (run record *E1: CLAMPED and
METAL_REVISION on E0 in metal alone*).

CI (``.ci/run``, ``make ci``) now runs a second stream from the start,
beside the function checks and A0 to B1: E0, C0 and D0 through synthesis,
their proofs, placement and ``signoff --early``, then E1's bench on its
patched RTL and the masked proof of E1's RTL against E0's, on 4 threads.
E1's ECO steps need E0 routed and stay in ``make signoff``. Whole CI runs on
clean clones with an empty home, each at lowered priority beside a release
run of commit dad9e3e:

.. list-table::
   :header-rows: 1

   * - Commit
     - Order
     - Time
     - Beside it
   * - dad9e3e
     - E0's and E1's stream from the start, C0 and D0 after B1
     - 1,109 s
     - the release run's build, 8 threads
   * - 975cd5e
     - the same
     - 1,207 s
     - E1's release sign-off, 4 threads
   * - 4b97c6b
     - C0 and D0 in the second stream
     - 864 s (14.4 minutes)
     - the release run's own checks

In the last, the second stream ended after 671 s and A0 to B1 set the
time. E1's bench itself runs in 5.5 s in sign-off's build.

With the reset benches in both streams, a whole CI run on a clean clone of
commit 1703a5b, with an empty home, passed in 565 s at lowered priority
beside the sign-off runs of A1, B1, E0 and E1.

Known weaknesses of E1's checks:

* The edge on which a clear lands and the edge on which a read samples are
  not fixed by the specification, so a bench at the ports cannot tell "set
  wins" from "clear wins", or a set one edge late; the RTL holds the rule,
  and the proof holds the netlist to it.
* The clear window (two edges before the access ends) comes from the design
  plan, not the specification.
* With clipping trims most CLAMPED reads of the workload fall inside a set.
* A TRIM written while printing is not tested, and a STATUS clear cut off
  by an AHB reset is not modelled.
* A hold after a line end is seen only at a stop, since lines follow each
  other without a gap.
* The clear-against-set sweep runs on channels 3 and 1 only (28 clears
  each); channels 0 and 2 are cleared in the directed cases and the
  workload. Two channels clip on one edge only as the pairs 1 and 2, 0 and
  3, and all four. A sample written in its own read period is tested on
  channel 1 only.
* In ``a1_b1_e1`` the E1 part does not check the bits' power-up value,
  which ``+test=e1`` alone and the read after a core reset do.
* When the sweep's check that the clears reach from before a set to after
  it fails, it reports its message twice for the channel.
