=========================
ginseng-hdc integration
=========================

ginseng-hdc is hardened as one flat block, ``ginseng_hdc``, with its ten SRAMs
inside. It comes in four versions with one footprint, one pin set and the
same port budgets: A0, the frozen block, and A1, its metal-only respin with
two changes, both at 137.5 MHz, B0, a 165 MHz grade with A1's function on a
layout of its own, and B1, B0's metal-only respin. A fifth, C0, has B1's
function at 137.5 MHz in a smaller outline, with A0's ports on the same edges
in the same order, and a sixth, D0, is C0 with clock gates for power in C0's
footprint. A chip carries one of them. This note gives chip
integration what it needs to place, connect, time, test and bring up each of
them; the differences of B0, B1, C0 and D0 are in their own sections below. Port
functions and registers are in *ginseng-hdc interface*, and the floorplan, budgets and the
way A1 and B0 are built in *ginseng-hdc design plan*.

Revisions
=========

A1 differs from A0 in metal alone. Every layer up to Cont, every instance and
its place, the outline and every pin are those of A0. At the ports and
registers the two differ in one status bit and in the table entry that some
nozzles read:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - 
     - A0
     - A1
   * - STATUS[10]
     - Reads 0, writes ignored
     - SEGMENT_SHORT, W1C, cleared by the core reset. Set one cycle after a
       strobe leaves while a beat of the plane that it latches has not been
       taken.
   * - Table entry read by a nozzle whose previous and new codes are both 3
     - 60 + ``m'``, after the advanced meniscus
     - 61 (meniscus settling), whatever ``m'`` is
   * - Every other port, register and timing behaviour
     - 
     - as A0

The exact rules, including the same-cycle outcomes, are in *ginseng-hdc
interface*, A1 stepping. The stored nozzle state is the same in both
revisions, so a table written for A0 gives the same drive on A1 except for
nozzles that fire the largest drop twice in a row while their advanced
meniscus ``m'`` is recovering or dry. A0 gives them entry 62 or 63, A1 entry
61. On A1 entries 60, 62 and 63 are never read.

The block holds no revision register, and the two revisions answer every
register access alike until SEGMENT_SHORT is first set. Software that must know
the stepping takes it from the chip's own identification.

A0 with its decap cells is signed off in run ``route-8`` and A1 in run
``eco-5`` (run record *The three RTL mends, laid out in every level*);
``make handoff`` copies their timing, IR and idle-power reports next to the
views.

Views
=====

``make handoff-views`` writes the views of both revisions from their final
layouts (A0 from ``build/layout``, A1 from ``build/a1``) into
``build/handoff/a0/`` and ``build/handoff/a1/``, and reads every view back. It
needs no sign-off run. ``make handoff`` adds each revision's reports, copied
from its sign-off run and its idle-power check, and the base-layer XOR. It
runs after both sign-off runs and ``make own-checks`` for each revision. It
stops and names the file while a report is missing or empty, or when the
sign-off run or the idle-power check was made on another layout than the one
that the views come from.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File, in each revision's folder
     - Contents
   * - ``ginseng_hdc.gds``
     - Layout, with the kit's cells and SRAMs merged in
   * - ``ginseng_hdc.lef``
     - Abstract for the chip floorplan
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views, each written in a session of its own with only its
       corner loaded. ``dac_clk`` and ``dac_sample`` have arcs from
       ``core_clk``, and the chip's constraints declare ``dac_clk`` at the
       block's pin as ``func.sdc`` does
   * - ``ginseng_hdc.v``
     - Final netlist, scan stitched
   * - ``ginseng_hdc_slow.spef``, ``_fast.spef``
     - Parasitics at each corner
   * - ``func.sdc``, ``shift.sdc``
     - Constraints by mode, the same for both revisions
   * - ``scan_chains.txt``
     - Scan chain order (see Test)
   * - ``reports/timing_func_setup_slow.rpt``,
       ``reports/timing_shift_setup_slow.rpt``
     - Setup at the slow corner in each mode, from the sign-off run
   * - ``reports/timing_func_hold_fast.rpt``,
       ``reports/timing_shift_hold_fast.rpt``
     - Hold at the fast corner in each mode, from the sign-off run
   * - ``reports/ir_VDD.log``, ``reports/ir_VSS.log``
     - Static IR drop of each rail, from the sign-off run
   * - ``reports/idle_power.log``
     - Idle against full-load standard-cell power, from the own check
   * - ``reports/sources.txt``
     - The file each report was copied from, the sign-off verdict, and the
       hash of the layout that both runs read

``build/handoff/base_layer_xor.txt`` is written once, from ``make
base-layer-xor`` on the same two GDS files. It compares every kit layer up to
Cont between A0 and A1 and must show no difference.

The read-back check (``flow/handoff_check.tcl``, once per revision) also holds
A1's views to A0's. The abstract's outline and pin shapes must be the same
text, and each timing view must hold the same pins and arcs with tables of the
same size. ``make handoff-views`` found them so for A0 of run ``route-8``
with A1 of run ``eco-5``, with these largest changes in A1's figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest time change
     - At
     - Largest pin capacitance change
   * - slow
     - 0.124 ns
     - ``mask_valid`` clock-to-output from ``core_clk``
     - 0.1 fF (``mask_data[35]``)
   * - typical
     - 0.073 ns
     - ``mask_valid`` clock-to-output
     - 0.1 fF (``mask_data[62]``)
   * - fast
     - 0.044 ns
     - ``mask_valid`` clock-to-output
     - 0.1 fF (``mask_data[49]``)

The ``mask_valid`` register now also drives SEGMENT_SHORT's spare multiplexer
(``spare_54_mux2``), so its clock-to-output at the slow corner grows from
1.874 to 1.998 ns (rising). ``mask_ready`` now also feeds SEGMENT_SHORT's
event gate beside the output registers, so its setup inside the block grows
from 1.261 to 1.281 ns at the slow corner (falling input). A chip that was
timed with A0's views must be timed again with A1's.

Building A1
===========

A1 is a script on A0's routed database, not a new layout. ``make a1`` applies
the patches in ``eco/`` to a copy of the RTL and testbench in
``build/a1/src``, synthesizes the patched RTL for the proofs, and runs two ECO
steps, each on the routed database of the step before it: SEGMENT_SHORT on
the routed A0, then the meniscus override. A step connects spare cells and
ties by their pins, routes again only the nets that it changed, and fails if
it adds, moves or resizes an instance or takes 30 spare cells or more. In run
``eco-5`` SEGMENT_SHORT takes 10 spare cells and the override 24 (three in
each lane). The last step's DEF, GDS, netlist and parasitics become
A1's views in ``build/a1``, and its netlist is proved equal to the patched
RTL. A1 is built again whenever A0's routed database changes.

SEGMENT_SHORT was asked for by the customer and can ship first, since the
override waits on the head vendor's qualification of the new ink. ``make a1
A1_CHANGES=segment_short`` builds A1 with SEGMENT_SHORT alone, and ``make
handoff A1_CHANGES=segment_short`` hands that layout off, once its own
sign-off run exists.


B0, the 165 MHz grade
=====================

B0 runs the core clock at 165 MHz. Its function is A1's, with both changes,
so its ports and registers behave as A1's do, cycle for cycle. Unlike A1 it
is a new layout on every layer, synthesized from A1's RTL against its own
constraints and placed and routed afresh. It stands in A0's footprint: the
outline, every pin shape, its place and the order of the pins along each edge
are those of A0 and A1, so a chip floorplan made for A0 takes B0 without
change. Placement, clock tree, spare cells and routing inside the outline are
B0's own, which is why there is no base-layer XOR between B0 and A0.

``make b0`` applies the patches in ``eco/`` to a copy of the RTL and
testbench in ``build/b0/src``, synthesizes it, lays it out in
``build/b0/layout`` and proves the final netlist equal to the RTL. Its
sign-off configuration is ``signoff/ginseng_hdc_b0.toml``, which holds B0 to
A0's outline, ports, pins and pin order, and ``make own-checks REV=b0`` runs
the own checks on it, with results in ``build/b0``. Its gate-level runs for
the idle-power check clock the core at 6.06 ns.

Only the core clock and what is derived from it are faster:

.. list-table::
   :header-rows: 1

   * - Clock
     - A0 and A1
     - B0
   * - ``core_clk``
     - 7.272 ns (137.5 MHz)
     - 6.06 ns (165 MHz)
   * - ``dac_clk``, a quarter of ``core_clk``
     - 29.088 ns
     - 24.24 ns
   * - ``ahb_hclk``
     - 20 ns
     - 20 ns
   * - Both clock ports in ``shift``
     - 40 ns
     - 40 ns

Setup uncertainty stays at 3% of each period. The port budgets of Port timing
hold in ns for B0 as well. Only the test ports follow the core period, and
their 25% in ``func`` comes to 1.515 ns. Shift mode is constrained by A0's
``shift.sdc`` as it is.

The line timer counts DAC periods, which are shorter on B0. The reset value
of LINE_PERIOD (859) gives a 48.0 kHz line, and the largest value that the
field holds (1,023) gives 24.80 us, or 40.3 kHz. Firing at 40 kHz or slower
needs A0 or A1, or B0 with ``core_clk`` at 137.5 MHz. B0's constraints at
6.06 ns are tighter than A0's in every setup check and bound, and its hold
checks do not depend on the period, but B0 is signed off at 165 MHz only.

``make handoff-views`` writes B0's views into ``build/handoff/b0/`` from
``build/b0/layout``, under the same names as A0's and A1's, and ``make
handoff`` copies in the reports of B0's sign-off run
(``build/signoff/ginseng_hdc_b0``) and of its idle-power check. While that run
does not exist, or was made on another layout, ``make handoff`` stops and
names it. The views compare with A0's and A1's as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - B0 against A0 and A1
   * - ``ginseng_hdc.lef``
     - Same outline, pin shapes and pin order. The read-back check compares
       this text with A0's up to the obstructions and fails on any
       difference. The obstructions are B0's own.
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Same pins, but arcs and tables of B0's own layout, written with B0's
       ``func.sdc``. They are not compared with A0's. A chip timed with A0's
       or A1's views must be timed again with these.
   * - ``func.sdc``
     - B0's own functional constraints (the table above)
   * - ``shift.sdc``
     - A0's
   * - ``ginseng_hdc.gds``, ``ginseng_hdc.v``, ``_slow.spef``, ``_fast.spef``
     - B0's own
   * - ``scan_chains.txt``
     - B0's own order, not compared with A0's

B0 keeps the eight chains with their ports, clocks and shift rate. Chain 7
holds the ``ahb_hclk`` flops and the others the ``core_clk`` flops. The flops
are stitched along B0's own placement, so the lengths and the order differ
from A0's, and the tester must take both from B0's ``scan_chains.txt``. The
SRAM test pins are tied as in A0 and A1. B0 shares each tie cell between
nearby pins, so the read-back check finds the same 1,218 BIST pins low and 10
``A_DLY`` pins high on far fewer tie cells.

B1, the metal-only respin of B0
===============================

B1 is B0 with one more register bit, THRESHOLDS[12] DRY_DOWNGRADE, and the
downgrade of a dry nozzle's code 3 to code 2 while it is set (*ginseng-hdc
interface*, B1 stepping). The bit resets to 0, and with it clear B1 behaves
as B0 cycle for cycle; the proof that B1's RTL with the bit held at 0 equals
B0's RTL (``make b1-clear-equiv``) stands behind that. Software that writes
unlisted bits as 1 must clear bit 12 to keep B0's behaviour, and tells B1
from B0 by the chip's own identification, since the block has no revision
register. B1 is signed off at 165 MHz, like B0.

B1 differs from B0 in metal alone: every instance, its place and
orientation, the clock tree and every layer up to Cont are B0's (sign-off's
frozen check against B0's final layout, and the base-layer XOR). One spare
flop and 30 spare gates of B0 are joined by new wires, and one flop's reset
pin moves from its tie to the core reset. The footprint, pins and pin order
are B0's and so A0's.

``make b1`` builds it on B0's routed database, with its views in
``build/b1``; ``signoff/ginseng_hdc_b1.toml`` is its sign-off configuration
and ``make own-checks REV=b1`` its own checks. ``make handoff-views`` writes
its views into ``build/handoff/b1/`` and holds them to B0's:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - B1 against B0
   * - ``ginseng_hdc.lef``
     - B0's outline, pin shapes and pin order; the obstructions follow B1's
       metal
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The same pins and the same 1,333 figures as B0's, with B1's own
       values. The largest change is 3.2 ps at slow (``dac_clk``
       clock-to-output), 1.8 ps at typical and 1.1 ps at fast. A chip
       timed with B0's views
       must be timed again with these
   * - ``func.sdc``, ``shift.sdc``
     - B0's
   * - ``ginseng_hdc.gds``, ``ginseng_hdc.v``, ``_slow.spef``, ``_fast.spef``
     - B1's own
   * - ``scan_chains.txt``
     - B0's chains and order: the bit's flop (``spare_80_flop``) keeps its
       place in chain 2, and no flop joins or leaves a chain

The bit's flop is one of B0's spare flops and stands 441st of the 629 flops
of chain 2, so the chains, their lengths and their order are B0's, and a B0
test program shifts B1 unchanged. In capture the flop takes its functional value, so
patterns that expect B0's spare flop to capture its tie (1) see the bit's
next value in B1 instead; the chain's flush and shift are unchanged.

C0, the cost-down derivative
============================

C0 has B1's function at A0's clock. Its RTL is A0's with all three changes
(SEGMENT_SHORT, the meniscus override and DRY_DOWNGRADE), synthesized against
A0's ``func.sdc`` (``core_clk`` at 7.272 ns) and placed and routed afresh in a
smaller outline. The ports, their names, directions and widths, the edge that
each one sits on and the order of the pins along each edge are A0's, so the
chip's connections to the block carry over. The outline and every pin
position are C0's own, and the chip floorplan must be adjusted for them. The
outline and floorplan are derived in *ginseng-hdc design plan*, C0, the
cost-down derivative.

.. list-table::
   :header-rows: 1

   * -
     - A0, A1, B0 and B1
     - C0
   * - Die
     - 1,962.24 x 1,319.22 um (2.589 mm2)
     - 1,780.80 x 1,198.26 um (2.134 mm2)
   * - Core
     - 1,942.08 x 1,296.54 um
     - 1,760.64 x 1,175.58 um

The die area is 17.6% smaller. The core sits 10.08 um inside the die on the west
and east edges and 11.34 um on the south and north edges, as in A0.

Pins
----

The table gives the pin centres from the die's lower-left corner, as the final
DEF of run ``c0-5`` places them. Buses run from bit 0 upwards, west to east on
the north and south edges and south to north on the west and east edges. Every
pin is a 0.20 x 0.72 um rectangle at the die edge, as in A0.

.. list-table::
   :header-rows: 1
   :widths: 8 46 16 20 10

   * - Edge
     - Ports, in order
     - Centres (um)
     - Pitch (um)
     - Layer
   * - North
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``ahb_hclk``,
       ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[15:0]``,
       ``ahb_hwdata[31:0]``, ``core_clk``, ``core_rst_n``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``,
       ``scan_out[7:0]`` (112 pins)
     - x 808.32 to 972.48
     - 1.44, with 3.36 before ``core_clk`` and 3.84 before
       ``ahb_hreadyout``
     - Metal2
   * - South
     - ``dac_clk``, ``dac_sample[47:0]`` (49 pins)
     - x 809.76 to 971.04
     - 3.36
     - Metal2
   * - West
     - ``line_data[31:0]``, ``line_last``, ``line_valid``, ``line_ready``
       (35 pins)
     - y 935.34 to 1,021.02
     - 2.52
     - Metal3
   * - East
     - ``mask_data[63:0]``, ``mask_plane[3:0]``, ``mask_valid``,
       ``mask_ready``, ``mask_latch`` (71 pins)
     - y 641.34 to 935.34
     - 4.20
     - Metal3

The north pins stand over the centre column, their row centred on the die's
centre line (x 890.40) with ``core_clk`` 17.76 um east of it, and the DAC pins
under the DAC output registers. The line input and the mask stream keep A0's
pitch beside their channels, 2.94 um and 0.42 um lower than in A0. In A0 the
north pins run from x 645.12 to 1,192.32 at a 4.8 um pitch with two wider
gaps, and the DAC pins from x 865.92 to 1,096.32 at 4.8 um.

Function and registers
----------------------

C0's ports and registers behave as B1's do, cycle for cycle, at A0's clock.
The register map is B1's, which is A1's with THRESHOLDS[12] DRY_DOWNGRADE
added (*ginseng-hdc interface*, Registers, A1 stepping and B1 stepping).
The bit resets to 0, and with it clear C0 behaves as A1, so software written
for A1 runs on C0 unchanged. As on B1, a driver that writes unlisted bits as
1 turns the downgrade on and must clear bit 12. Because the core clock is
A0's, the reset value of LINE_PERIOD gives A0's 40.01 kHz line. C0 has no
revision register either, and software tells it from A1 and B1 by the chip's
own identification.

The clocks, resets, port budgets, bring-up and test modes are A0's, as given
in the sections below, and C0 is constrained by A0's ``func.sdc`` and
``shift.sdc``. ``make c0`` builds it from B1's patched sources in
``build/b1/src`` and lays it out in ``build/c0/layout``. Its sign-off
configuration is ``signoff/ginseng_hdc_c0.toml``, which holds C0 to A0's
ports and pin order against A0's final layout.

C0's views
----------

``make handoff-views`` writes C0's views into ``build/handoff/c0/`` from
``build/c0/layout`` under the same names as the others, and ``make handoff``
copies in the reports of C0's sign-off run (``build/signoff/ginseng_hdc_c0``)
and of its idle-power check (``build/c0/power/idle_power.log``). While either
is missing or was made on another layout, ``make handoff`` stops and names
it. The read-back check holds C0's abstract to A0's by its ports alone. It
requires the same pins with the same names, directions and uses in the same
order, every signal pin on A0's edge and the same order along each edge, and
it does not compare the outline, pin positions or obstructions. There is no
base-layer XOR, since every layer is C0's own.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - View
     - C0 against A1 (A0's function at 137.5 MHz)
     - C0 against B1 (C0's function at 165 MHz)
   * - ``ginseng_hdc.lef``
     - C0's outline, pin positions and obstructions, with A1's pins, pin
       sides and pin order
     - The same, since B1 has A0's footprint
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The same pins and the same 1,333 figures, with tables of the same
       size and C0's own values (below)
     - As against A1
   * - ``func.sdc``
     - A1's, which is A0's
     - A0's, where B1 has B0's at 6.06 ns
   * - ``shift.sdc``
     - A0's
     - A0's
   * - ``ginseng_hdc.gds``, ``ginseng_hdc.v``, ``_slow.spef``, ``_fast.spef``
     - C0's own
     - C0's own
   * - ``scan_chains.txt``
     - C0's own order and lengths
     - C0's own order and lengths

The port timing of C0's views was compared with that of A1's and B1's, each
figure at the entry for the smallest slew and load of its table. There are 729
delay and constraint figures at each corner. C0's views were written by
``make handoff-views`` from the final DEF of run ``c0-5`` (sha256 5d3a4f71),
and A1's and B1's from those of runs ``eco-5`` and ``b1-5``. The table gives
the size of each change, whichever way it goes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Median change, against A1 and B1
     - 90th percentile, against A1 and B1
     - Largest, against A1 and B1
   * - slow
     - 0.067 and 0.159 ns
     - 0.195 and 0.273 ns
     - 0.502 and 2.008 ns
   * - typical
     - 0.040 and 0.105 ns
     - 0.129 and 0.173 ns
     - 0.323 and 1.244 ns
   * - fast
     - 0.025 and 0.080 ns
     - 0.090 and 0.125 ns
     - 0.201 and 0.801 ns

Some figures at the slow corner, rising edges except where noted:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - C0
     - A1
     - B1
   * - ``mask_data[0]`` clock-to-output
     - 1.752
     - 1.713
     - 1.990
   * - ``dac_sample[0]`` clock-to-output
     - 1.996
     - 1.849
     - 2.026
   * - ``ahb_hrdata[0]`` clock-to-output
     - 1.131
     - 1.158
     - 1.261
   * - ``line_data[0]`` setup
     - -0.226
     - -0.289
     - -0.523
   * - ``mask_ready`` setup (falling input)
     - 1.450
     - 1.281
     - 0.751
   * - ``ahb_hresetn`` setup
     - 1.356
     - 1.145
     - 3.364
   * - ``core_clk`` insertion delay, latest
     - 1.326
     - 1.161
     - 1.781
   * - ``scan_out[0]`` clock-to-output
     - 2.089
     - 1.982
     - 2.529

At slow the largest change against A1 is the setup of ``ahb_haddr[5]``,
0.50 ns larger, and against B1 the setup of ``ahb_hresetn``, 2.008 ns
smaller. Against A1 the setup of a few more ``ahb_haddr`` bits (up to
0.47 ns larger), the setup and hold of ``scan_in[5]`` and ``ahb_hwdata[24]``
(up to 0.44 ns) and a few ``dac_sample`` bits (up to 0.40 ns later) come
next. Against B1 the setup of ``mask_ready`` and ``line_valid`` (up to
0.81 ns larger) and the ``scan_out`` bits (up to 0.59 ns earlier, most of
it from C0's clock insertion delay, 0.46 ns shorter than B1's) come next.
``scan_out[0]`` is 0.11 ns later than A1's. The input pin capacitances
differ by 1.5 to 1.9 fF at the median, and by up to 27.5 fF against A1
(``mask_ready``) and 17.8 fF against B1 (``core_clk``). A chip timed
with A1's or B1's views must be timed again with C0's.

Test and supplies
-----------------

C0 keeps the eight chains with their ports, clocks and shift rate, stitched
along its own placement, so the tester must take the order from C0's
``scan_chains.txt``. The 4,500 flops are 4,402 registers and 98 spare flops.
The SRAM test pins are tied as in A0, 1,218 BIST pins low and 10 ``A_DLY``
pins high, and C0 shares each tie cell between nearby pins as B0 does (342
tie cells).

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Clock
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - ``ahb_hclk``
   * - Flops
     - 628
     - 627
     - 629
     - 628
     - 627
     - 627
     - 625
     - 109

The supply scheme is A0's. ``VDD`` and ``VSS`` are TopMetal1 straps at A0's
pitch of 75.6 um, 23 full-height ``VDD`` straps and 24 ``VSS`` straps across
the narrower core where A0 has 26 of each, with Metal5 straps over the SRAM
strips and Metal1 rails below. TopMetal2 stays free for the chip grid. C0's
own sign-off run on the layout of run ``c0-5`` gives a worst static drop of
0.06% on ``VDD`` and 0.05% on ``VSS``.

D0, the low-power grade
=======================

D0 drops into C0's place on the chip. Its ports, pin shapes, pin places,
pin order and outline are C0's, which its sign-off holds against C0's final
layout (``[frozen]`` with ports, pins, pin order and outline), and its
ports and registers behave as C0's do, cycle for cycle, at 137.5 MHz. Its
RTL is C0's with clock gates added for power (*ginseng-hdc interface*, D0),
and its placement, clock tree and routing are its own. ``make d0`` builds
it in ``build/d0``; its sign-off configuration is
``signoff/ginseng_hdc_d0.toml``.

D0's views
----------

``make handoff-views`` writes D0's views into ``build/handoff/d0/``, and
``make handoff`` copies in the reports of its sign-off run
(``build/signoff/ginseng_hdc_d0``) and of its idle-power check. The
read-back check holds D0's abstract to C0's: the same outline, pins, pin
shapes and order, obstructions aside. The chip floorplan therefore needs no
change for D0; its timing does. The port timing of D0's views against C0's,
each figure at the entry for the smallest slew and load of its table, 729
delay and constraint figures at each corner, D0's from run ``d0-7`` and
C0's from run ``c0-5``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Median change
     - 90th percentile
     - Largest
   * - slow
     - 0.156 ns
     - 0.317 ns
     - 0.592 ns
   * - typical
     - 0.093 ns
     - 0.182 ns
     - 0.340 ns
   * - fast
     - 0.054 ns
     - 0.108 ns
     - 0.205 ns

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner (ns)
     - D0
     - C0
   * - ``mask_data[0]`` clock-to-output
     - 1.936
     - 1.752
   * - ``dac_sample[0]`` clock-to-output
     - 2.136
     - 1.996
   * - ``ahb_hrdata[0]`` clock-to-output
     - 1.189
     - 1.131
   * - ``line_data[0]`` setup
     - -0.583
     - -0.226
   * - ``mask_ready`` setup (falling input)
     - 0.910
     - 1.450
   * - ``scan_out[0]`` clock-to-output
     - 2.199
     - 2.089

The clock-to-output of ``scan_out[5]`` moves most, 0.592 ns later at the
slow corner. The DAC outputs are up to 0.56 ns later (``dac_sample[0]``
0.14 ns), because ``dac_code`` now sits behind the channel's output gate on
a branch of its own from the die centre, and ``scan_out[0]`` is 0.11 ns
later, whose last flop stands elsewhere. The outputs stay within the
block's output budgets, which sign-off checks. A chip timed with C0's views
must be timed again with D0's.

Power, test and supplies
------------------------

D0 draws 8.06 mW on the testbench's workload at the typical corner (C0
12.29 mW), 9.662 mW printing at full load and 1.233 mW idle (C0 15.296 and
1.393 mW), from the sign-off run and the idle-power check on ``d0-7``. Its
eight chains keep the ports, clocks and shift rate, with 4,501 flops in
D0's own order (``scan_chains.txt``); ``scan_en`` opens the 23 new gates as
it opens the others. The SRAM test pins are tied as in C0 and the supply
grid is C0's.

E0, the 2,560-nozzle derivative
===============================

E0 drives one 2,560-nozzle head. Its ports are D0's, with the same names,
directions and order, and every signal pin stands on D0's edge in D0's
order along it (north 112, east 71, south 49, west 35). Its outline is its
own: a die of **2,147.52 x 1,443.96 um (3.101 mm2)**, 45% more than D0's
1,780.80 x 1,198.26 um, so the pins move with the edges and the chip
floorplan must make room. Its sign-off holds the ports and pin order to
D0's final layout (``[frozen]`` with ports and pin order). What its ports
and registers show that D0's do not is in *ginseng-hdc interface*, E0: lines
of 160 beats, planes of 40 beats, the longer end window and the host rules
on boundaries and LINE_PERIOD. ``make e0`` builds it in ``build/e0``; its
sign-off configuration is ``signoff/ginseng_hdc_e0.toml``.

E0's views
----------

``make handoff-views`` writes E0's views into ``build/handoff/e0/``, and
``make handoff`` copies in the reports of its sign-off run
(``build/signoff/ginseng_hdc_e0``) and of its idle-power check. The
read-back check holds E0's abstract to D0's ports, pin edges and pin order
(the outline and pin places differ by design). The port timing of E0's views
against D0's, each figure at the entry for the smallest slew and load of
its table, 729 delay and constraint figures at each corner, E0's from run
``e0-7`` and D0's from run ``d0-7``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Median change
     - 90th percentile
     - Largest
   * - slow
     - 0.093 ns
     - 0.256 ns
     - 0.807 ns
   * - typical
     - 0.071 ns
     - 0.166 ns
     - 0.520 ns
   * - fast
     - 0.061 ns
     - 0.117 ns
     - 0.353 ns

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner (ns)
     - E0
     - D0
   * - ``mask_data[0]`` clock-to-output
     - 2.100
     - 1.936
   * - ``dac_sample[0]`` clock-to-output
     - 2.112
     - 2.136
   * - ``ahb_hrdata[0]`` clock-to-output
     - 1.242
     - 1.189
   * - ``line_data[0]`` setup, hold
     - -0.644, 0.854
     - -0.583, 0.742
   * - ``mask_ready`` setup (falling input)
     - 0.967
     - 0.910
   * - ``scan_out[0]`` clock-to-output
     - 2.427
     - 2.199

The core clock's tree is deeper on the larger die (insertion at the slow
corner up to 2.438 ns, D0's up to 1.607 ns). Input hold and the ``ahb_hclk``
outputs grow, and so do most ``core_clk`` outputs (183 of the 254 figures,
``mask_data[0]`` by 0.164 ns), while ``dac_sample[0]`` is 0.024 ns earlier.
Every port stays within
the block's budgets, which sign-off checks. A chip must be timed with E0's
own views.

Power, test and supplies
------------------------

E0 draws 9.96 mW on the testbench's workload at the typical corner (D0
8.06 mW), 12.081 mW printing at full load and 1.356 mW idle, from the
sign-off run and the idle-power check on ``e0-7``. Its eight chains keep
the ports, clocks and shift rate, with 4,575 flops in E0's own order
(``scan_chains.txt``). The grid is D0's scheme over the larger core:
TopMetal1 straps at 75.6 um (29 VDD and 28 VSS pin shapes), Metal5 over the
memories; the static drop at sign-off is 0.05%. The memories' test pins are
tied as in D0, and the 512-word macros take their supply on the same Metal4
pins.

E1, the metal-only respin of E0
===============================

E1 is E0 with two register fields more, STATUS[15:12] CLAMPED (one sticky
bit per channel, set when the channel plays a sample that its trim clamped)
and CONFIG[11:8] METAL_REVISION, which reads 1 (*ginseng-hdc interface*, E1
stepping). Both read 0 in E0, so software tells the two apart by
METAL_REVISION. Every other register, port and host rule is E0's.

E1 differs from E0 in metal alone: every instance, its place and
orientation, the clock tree and every layer up to Cont are E0's (sign-off's
frozen check against E0's final layout, and the base-layer XOR). Four spare
flops and 30 spare gates of E0 are joined by new wires, and the four flops'
reset pins move from their ties to the core reset. The footprint, pins and
pin order are E0's.

``make e1`` builds it on E0's routed database, with its views in
``build/e1``; ``signoff/ginseng_hdc_e1.toml`` is its sign-off configuration
and ``make own-checks REV=e1`` its own checks. ``make handoff-views`` writes
its views into ``build/handoff/e1/`` and holds them to E0's:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - E1 against E0
   * - ``ginseng_hdc.lef``
     - E0's outline, 267 signal pins and pin order; the obstructions follow
       E1's metal
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The same pins and the same 1,333 figures as E0's, with E1's own
       values; the largest change is 0.015 ns at slow (``dac_clk``'s
       clock-to-output, 0.009 ns at typical, 0.005 ns at fast)
   * - ``func.sdc``, ``shift.sdc``
     - E0's
   * - ``ginseng_hdc.gds``, ``ginseng_hdc.v``, ``_slow.spef``, ``_fast.spef``
     - E1's own
   * - ``scan_chains.txt``
     - E0's chains and order: the four CLAMPED flops (``spare_135_flop``,
       ``spare_105_flop``, ``spare_143_flop``, ``spare_141_flop``) keep their
       places in chains 2, 2, 1 and 1, and no flop joins or leaves a chain

A chip timed with E0's views is within 0.02 ns of E1 at every port, but
must be timed again with E1's views. The CLAMPED flops stood on the ungated
core clock in E0 already, so E1 adds no clock load; its power and scan
figures are in the release notes.

Supplies and grid
=================

The block's supply pins are TopMetal1 straps, ``VDD`` and ``VSS``, the same in
A0, A1, B0 and B1. TopMetal2 is free over the whole block for the chip grid,
which must drop onto every TopMetal1 strap. The block's own static drop is held
to its share of the 3% rail budget, and the chip's share is the rest.

Clocks and resets
=================

``core_clk`` (137.5 MHz, 165 MHz on B0) and ``ahb_hclk`` (50 MHz) are
asynchronous. Drive each
from a buffer no weaker than sg13g2_buf_8. ``dac_clk`` leaves the block as a
forwarded clock with ``dac_sample``. Route the two as a group to the DACs,
which capture on the rising edge of ``dac_clk``.

``core_rst_n`` and ``ahb_hresetn`` are active low, each at least 80 ns long.
``ahb_hresetn`` must be released synchronously to ``ahb_hclk``, as the fabric's
own reset is, because the block's address-phase registers take it directly.

Port timing
===========

Budgets are given outside the block, from the mean clock arrival at the
block's port registers, and are the same for both revisions:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - ``line_*``
     - west
     - 2.6 ns in and out
   * - ``mask_*``
     - east
     - 3.3 ns in and out
   * - ``dac_sample``
     - south
     - 3.6 ns against ``dac_clk`` at the pin
   * - ``ahb_*``
     - north
     - 10 ns in and out
   * - ``scan_*``, ``test_mode``
     - north
     - 25% of the core period in ``func``, 10 ns in ``shift``

Bring-up
========

1. Release both resets. Wait until STATUS.READY reads 1, which follows the
   clearing strobe on the mask stream.
2. Load TRIM0 to TRIM3, REST, THRESHOLDS, LINE_PERIOD and the 64 table
   entries, and write the waveforms into SAMPLES0 to SAMPLES3.
3. Write CTRL.STATE_INIT after power-up and after every core reset, because
   the state banks are not cleared and a core reset loses track of which bank
   to read.
4. Send lines 0 and 1 of the sheet on the line input, then write CTRL.START.
   Send line k+2 while line k fires.
5. Send one line of zero codes after the last, so that the line selected
   while the last one fires is not late and LATE_CODES stays clear. Write
   CTRL.STOP during the sheet's last line. Wait for READY before sending the
   next sheet.

On A1, SEGMENT_SHORT set after a sheet means that a strobe cut a segment's
mask short, for example because the serializer held ``mask_ready`` low too
long. Writing STATUS with bit 10 set clears it.

Test
====

``test_mode`` high bypasses the reset synchronizers and ``scan_en`` high
opens every clock gate and shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` at 25 MHz, one bit on each rising clock edge. Both clock
ports run at the shift rate. Hold ``core_rst_n`` and ``ahb_hresetn`` high while
shifting, because with ``test_mode`` high they reach the flops' resets
directly. ``scan_en`` and ``test_mode`` must be low in functional use.

Chain 7 holds the ``ahb_hclk`` flops, the others the ``core_clk`` flops. No
chain inverts between ``scan_in`` and ``scan_out``. The chains of A1 are those
of A0, flop for flop, including the two spare flops that SEGMENT_SHORT uses.
The table comes from the final layouts of runs ``route-8`` (A0) and ``eco-5``
(A1), which give the same order:

.. list-table::
   :header-rows: 1
   :widths: 7 12 9 36 36

   * - Chain
     - Clock
     - Flops
     - First (at ``scan_in``)
     - Last (at ``scan_out``)
   * - 0
     - ``core_clk``
     - 629
     - ``u_nozzle_select.bank_read_data1[6]$_DFF_P_``
     - ``u_nozzle_select.bank_read_data1[18]$_DFF_P_``
   * - 1
     - ``core_clk``
     - 629
     - ``u_nozzle_select.line_read_data0[8]$_DFF_P_``
     - ``u_reg_crossing.core_live[1]$_DFF_PP0_``
   * - 2
     - ``core_clk``
     - 627
     - ``u_reg_crossing.acknowledge$_DFFE_PP0P_``
     - ``u_reg_crossing.reg_wdata[25]$_DFFE_PP_``
   * - 3
     - ``core_clk``
     - 627
     - ``u_reg_crossing.reg_wdata[24]$_DFFE_PP_``
     - ``u_reg_crossing.response[23]$_DFFE_PP_``
   * - 4
     - ``core_clk``
     - 630
     - ``spare_0_flop``
     - ``u_mask_streamer.read_data1[19]$_DFF_P_``
   * - 5
     - ``core_clk``
     - 627
     - ``u_mask_streamer.read_data1[20]$_DFF_P_``
     - ``u_mask_streamer.read_data1[38]$_DFF_P_``
   * - 6
     - ``core_clk``
     - 622
     - ``u_mask_streamer.read_data1[39]$_DFF_P_``
     - ``u_mask_streamer.read_data1[51]$_DFF_P_``
   * - 7
     - ``ahb_hclk``
     - 109
     - ``u_ahb_reset_sync.meta$_DFF_PN0_``
     - ``u_ahb_slave.ahb_hrdata[18]$_DFFE_PN0P_``

The 4,500 flops are the 4,399 registers of the design and 101 spare flops. The
full order is ``scan_chains.txt`` in each revision's hand-off folder. It is
generated by ``flow/scan_order.tcl``, which traces each chain through the
final DEF from ``scan_in`` to ``scan_out``, across port buffers, hold delays
and inverters, and fails unless every scan flop lies on exactly one chain with
one clock. The file lists each chain (clock port, length, first and last flop,
inversion at ``scan_out``) and then every flop in shift order, with its cell,
its inversion against ``scan_in`` and its place in um. Instance names are
those of the final netlist.

SRAM test pins
==============

Each SRAM is a kit macro with a BIST port beside its functional port. The
wrappers ``sram_256x16`` and ``sram_256x64`` tie the BIST port off and
``A_DLY`` high, and the final layout keeps this with a tie cell of its own for
each pin:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Macro pins
     - Tied
     - Effect
   * - ``A_BIST_EN``
     - low
     - The functional port (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
       ``A_WEN``, ``A_REN``, ``A_CLK``) is in use
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - low
     - BIST port idle
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, every bit
     - low
     - BIST port idle
   * - ``A_DLY``
     - high
     - Internal read timing at the kit's recommended setting
   * - ``A_BM`` of the line buffers, state banks and mask buffers
     - high
     - Every write takes the whole word. The sample memories take their mask
       from the core registers.

That is 1,218 BIST pins held low and 10 ``A_DLY`` pins held high, by 1,228
tie cells, in both revisions. The read-back check counts them on each
revision's final DEF and fails on any other connection.

None of these pins reaches a port of the block, and the abstract has no pin
for them, so integration cannot run the kit's BIST, retie ``A_DLY`` or reach
the memories in any other way than through the block's function. Any change
there is a new stepping of the block with a sign-off of its own. The memories
can be tested functionally: each sample memory is written and read back over
AHB through its SAMPLES window, and the line buffers, state banks and mask
buffers are exercised by printing, where the codes sent on the line input
return as planes on the mask stream. Scan covers every register around the
memories, their read registers included, but not the arrays.
