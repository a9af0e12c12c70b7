=======================
ginseng-hdc design plan
=======================

ginseng-hdc is the digital core of a print-bar driver chip. It drives one
1,280-nozzle piezo head: each firing line, it turns every nozzle's two-bit drop
code into a rail choice and an eight-segment switch mask, streams those masks to
the head-data serializer one segment at a time, and plays four trimmed drive
waveforms to the DACs at a quarter of the core clock. A latch strobe marks each
segment boundary and leaves on the same core clock edge as the boundary-flagged
DAC sample. Configuration arrives over AHB-Lite on the 50 MHz fabric clock.

This plan is the specification's architecture: units, memories, clocks,
floorplan and budgets. What the ports and registers do is in *ginseng-hdc
interface*.

Every level is built from the present RTL. A0, B0, C0, D0 and E0 each have
a layout of their own, made by the flow from their sources, and A1, B1 and
E1 are metal-only changes of the A0, B0 and E0 layouts, made by their ECO
steps from the spare cells alone, as the sections below describe.

Line schedule
=============

A line lasts LINE_PERIOD DAC periods of four core cycles, so every line starts
on the same ``dac_clk`` phase. At 40 kHz that is 859 periods, 3,436 cycles.
Three lines are in flight at once, each in its own buffer:

.. list-table::
   :header-rows: 1

   * - During line period k
     - Unit
     - Buffer
   * - codes of line k+2 arrive
     - line input
     - the free line buffer
   * - line k+1 is selected
     - lanes, table, transposer
     - the full line buffer, one state bank read and the other written, mask
       buffer (k+1) mod 2
   * - line k is fired
     - channels, streamer
     - mask buffer k mod 2, sample memories
   * - after line k's last boundary
     - streamer
     - planes 8, 9 and 0 of line k+1 from mask buffer (k+1) mod 2

Buffers change hands on flags, never on the line timer. A line buffer is full
from its line's last beat until its selection ends, and a mask buffer is
selected from its last write until its line has fired. With eight lanes the
selection takes eight rows in every ten cycles, because each 64-nozzle block
needs ten writes to the single-port mask buffer, so a line is selected in about
200 cycles plus the pipeline, against a budget of 3,360 / LANES.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock branch
   * - line input
     - ``line_input``
     - ``core_clk`` ungated; input registers on the capture gate
   * - selection
     - ``nozzle_select``, ``select_lane`` x LANES, ``drop_table``
     - selection gate
   * - transposer
     - ``mask_transposer``
     - transposer gate
   * - streamer
     - ``mask_streamer``
     - streamer gate
   * - channels
     - ``wave_channel`` x 4
     - channel gate
   * - sequencer
     - ``fire_sequencer``
     - ``core_clk`` ungated for the divider, sheet state and strobe index;
       the rest on the sequence gate
   * - AHB slave
     - ``ahb_slave``
     - ``ahb_hclk``, gated behind the address phase
   * - register crossing
     - ``reg_crossing``
     - both clocks, ungated for the handshake on each side; the core-side
       copies of request and response on the access gate
   * - core registers
     - ``core_regs``
     - configuration gate

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_256x16``, ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

A channel takes a sample's gain on the edge after its read and adds the
offset four edges later, on the next read edge. The core registers therefore
hold a TRIM write until a read edge (``trim_slot``, one cycle after
``dac_clk`` rises, or at once while the divider stands) and answer the
access then, so that both fields of one TRIM reach every sample. That costs
one register, where a copy of each channel's offset beside its gain
multiples would cost 48 in the DAC channels, which C0 and D0 fill.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Written by
     - Read by
   * - ``u_line_buf0``, ``u_line_buf1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.8
     - line input
     - selection
   * - ``u_state_bank0``, ``u_state_bank1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - selection
     - selection
   * - ``u_mask_buf0``, ``u_mask_buf1``
     - same
     - 784.5 x 118.8
     - transposer
     - streamer
   * - ``u_sample_mem0`` to ``u_sample_mem3``
     - same
     - 784.5 x 118.8
     - core registers
     - channels

The ten macros take 801,700 um2. At the slow corner the kit gives a read
access of 5.15 to 5.29 ns from ``A_CLK`` (slew and load), so with the 5% late
derate, 0.218 ns of uncertainty and about 0.1 ns of setup, some 1.2 ns is left
for wire. Every read data bus therefore goes straight into a register placed at
the pins. The BIST pins are tied off and ``A_DLY`` is tied high in the wrappers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - ``core_clk``
     - port ``core_clk``
     - 7.272
     - 0.218 / 0.05
   * - ``ahb_hclk``
     - port ``ahb_hclk``, asynchronous to ``core_clk``
     - 20.0
     - 0.60 / 0.05
   * - ``dac_clk``
     - divide-by-4 of ``core_clk``, forwarded on port ``dac_clk``
     - 29.088
     - 0.873 / 0.05

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are high and both clock ports run at 40 ns. Timing is signed off
at slow_1p08V_125C with 5% OCV on cells and nets, and hold also at
fast_1p32V_m40C.

``dac_sample`` changes on the core edge at which ``dac_clk`` falls, and the DAC
captures on the rising edge, so each code is stable for two core cycles on
either side of the capture. The constraints state this with a multicycle path,
and the testbench checks the edge of every change.

Gating
------

``core_clk`` enters at the north centre and its root sits at the die centre.
Root gates with a test enable (sg13g2_slgcp_1, TE from ``scan_en``) stand there,
one for each of the selection, transposer, streamer, channel and configuration
branches, and three more that keep the core clock's idle load small:

* the sequence gate, for the sequencer's line timer, line count, selection
  registers and strobe pipeline, open while a sheet is active, on a start
  command, during the core reset and while a pipeline stage still holds a one;
* the capture gate, for the line input's 33 input registers, open for a beat
  that ``line_ready`` accepts;
* the access gate, for the crossing's core-side copies of request and
  response, open in the cycles that load them.

The divider, the sheet state, the state-init request, the strobe index, the
line input's beat and buffer flags, the crossing's handshake and the core
registers' status, event and SELECT_MAX bits stay on the ungated branch, since
they change outside a sheet. A spare flop joins this branch wherever an
ungated register lies within 80 um, so that a metal change can use it for
logic that runs in every state; elsewhere it takes the leaf of its nearest
flop. Each SRAM has a gate of its own, enabled when either of its
users needs it, because every memory is written by one unit and read by
another. The AHB side gates its branch behind its address-phase registers.

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer. The AHB address-phase registers take ``ahb_hresetn``
directly, whose release is synchronous to ``ahb_hclk`` and timed as an input, so
an access in the first cycle after the reset is captured. The minimum reset
lengths of the specification (80 ns) cover two synchronizer stages of the slower
clock with margin.

No register that one reset clears asynchronously reaches a register of the
other reset, or a sample-memory pin, through logic alone. The AHB side sees the
core reset only through the crossing's core status: the core side's live flag,
cleared by the core reset, crosses through a two-stage synchronizer that the
AHB reset alone clears, so a waiting access ends with ERROR two ``ahb_hclk``
edges after the reset falls. Were the core reset to clear that synchronizer
directly, it would fall at any point of the ``ahb_hclk`` period and reach the
crossing's request and the slave's ready and response registers through logic,
so that one could see it on an edge and another not, and leave the access
waiting for good.

A sample-memory write must land whole in its own word or not at all when a
core reset cuts it, since the host rewrites only the cut word. The channel
therefore decides a host access one cycle ahead (never in the cycle before a
read slot, ``sample_ahead``) and drives the macro from ``host_issued``, which
the core reset clears at a clock edge, and from the core registers' access
address, data and direction, which take no reset and change only when a new
access arrives. A cut write then keeps its pins through the macro's edge, and
no write starts once the reset has reached the channel. An access takes one
more cycle (``host_wait``) so that the read data reaches ``read_word``. The
state banks and the line and mask buffers are written from the units' own
state, which the reset clears, so a cut write there can leave a corrupt word;
the buffers are written whole before they are read, and the host writes
STATE_INIT after a core reset (*ginseng-hdc interface*, Core reset).

Size
====

The specification estimates about 32,000 cells. The plan keeps that estimate
and sets the planned ceiling, the specification's planned size of 64,000
cells, at twice it, because synthesis settings alone move the count by half;
the sign-off's size check allows 1.5 times the ceiling. The synthesized
netlist holds 24,129 cells without buffers and ties (26,607 in all, run
``route-8``).

Floorplan
=========

The core is sized from the synthesized netlist: standard-cell area with every
flop counted as its scan twin, plus the 801,700 um2 of memories, divided by the
52% starting utilization, at 3:2. In the first placement (run ``place-1``) that
was 498,251 um2 of cells, so

.. math::

   A_{core} = (498{,}251 + 801{,}698) / 0.52 = 2.500\ \mathrm{mm^2},
   \qquad w = \sqrt{A_{core} / 0.6667} = 1{,}936.8\ \mathrm{um},
   \qquad h = 1{,}292.8\ \mathrm{um}

rounded up to whole sites (0.48 um) and rows (3.78 um). A 10 um margin gives a
die of 1,956.96 x 1,315.44 um.

At RTL freeze the same derivation, from the frozen netlist of run ``route-4``
(505,349 um2 of cells with scan), gives the fixed outline:

.. math::

   A_{core} = (505{,}349 + 801{,}698) / 0.52 = 2.514\ \mathrm{mm^2},
   \qquad w = \sqrt{A_{core} / 0.6667} = 1{,}941.7\ \mathrm{um}

rounded up to 4,046 sites (1,942.08 um), and h = 0.6667 w = 1,294.8 um rounded
up to 343 rows: a core of 1,942.08 x 1,296.54 um
(2.518 mm2, 1.498:1). The margin, rounded to whole sites and rows (10.08 um
east and west, 11.34 um north and south), gives the **frozen die of
1,962.24 x 1,319.22 um, 2.589 mm2**. The layout settings hold these numbers;
the floorplan script still derives the outline from each netlist and prints
both, and the floorplan check holds the start utilization within a point of
52%.

::

                          north: ahb_*, core_clk, core_rst_n, scan
   +--------------------------------------------------------------------+
   | top strip 120 um: core registers, AHB slave, crossing               |
   | [ u_state_bank1  R0, pins S ]  |          | [ u_mask_buf1  R0 ]      |
   |   pin channel 60 um            |          |                          |
   |   [LB0 MX][LB1 MX], centred    |  centre  |  transposer channel      |
   W|  selection channel, 339 um    |  column  |  557.6 um, streamer     E|
   |   lanes 0..3, drop table band, |  367.5 um|                          |
   |   lanes 4..7                   |          |                          |
   | [ u_state_bank0  MX, pins N ]  |          | [ u_mask_buf0  MX ]      |
   | [ u_sample_mem1  R0, pins S ]  |          | [ u_sample_mem3  R0 ]    |
   |   DAC channel 100 um: channels 0, 1      |   channels 2, 3          |
   | [ u_sample_mem0  MX, pins N ]  |          | [ u_sample_mem2  MX ]    |
   +--------------------------------------------------------------------+
                          south: dac_clk, dac_sample

Two columns of memories stand flush with the west and east core edges, 784.5
um wide, with the centre column between them. Every memory has all its pins on
one edge (south in R0, north in MX), so the rows alternate R0 and MX and each
pair faces one channel of logic, with no memory on another's pin edge:

.. list-table::
   :header-rows: 1

   * - Channel
     - Height (um)
     - Holds
   * - top strip
     - 120
     - core registers, AHB slave, crossing; the north pins
   * - pin channel
     - 60
     - state bank 1's and the line buffers' read registers, the line input
   * - selection
     - 338.9
     - eight lanes, the drop table fenced in a band between lanes 0 to 3 and
       4 to 7, state bank 0's pins
   * - transposer
     - 557.6
     - transposer, streamer and both mask buffers' pins
   * - DAC
     - 100
     - sample memories' read registers and the four channels
   * - centre column
     - 367.5 wide
     - sequencer, clock root gates, the lane result bus east, the strobe to
       the streamer, the sample write bus south

The drop table's flops are fenced into a band across the middle of the
selection channel, filled to about 50%, so that each table bit runs a short way
to the eight lanes' read muxes. The line buffers stand centred under state
bank 1, 40 um apart, so that the
buses of the shared pin channel reach the selection channel through three open
columns. Edges without pins keep a 40 um halo, and pin edges two rows. Each
channel mouth at the centre column has a 30 um soft blockage, because the
placer otherwise fills the mouths and the buses that turn there overflow.
Pins sit on their plan edges in bus order.

Spare cells
-----------

Spare clusters stand on staggered rows fitted to each band of cells between
the memory strips, so that every cell lies within 80 um of one. A full cluster
(and4, or2, nor2b, nand2, nor2, inv, mux2 and a scan flop) stands beside each
lane, the streamer and the core registers; a lean one (nand2, nor2, inv, mux2
and a scan flop) serves elsewhere. Each spare flop is clocked from its nearest
leaf, on the ungated branch where an ungated register lies within 80 um (see
Gating), and stitched into a chain. The flow decides the branch from each
flop's own place after the last legalization, and counts 90 um there, since
the tree's and the repairs' legalizations still move flops and registers by
a few um. A cluster's centre is no guide: legalization reorders its cells,
and a flop can end up more than half the cluster's width from it. In run ``route-8`` the count came to 101
clusters (10 full, 91 lean), 10,589 um2 or 2.0% of the cell area, with every
cell within 77.3 um and 16 spare flops on the ungated branch:

.. list-table::
   :header-rows: 1

   * - Band
     - West
     - Centre column
     - East
   * - Upper memory row and top strip
     - 1
     - 6
     - 1
   * - Selection (west), transposer (east)
     - 31
     - 12
     - 28
   * - Lower memory rows
     -
     - 7
     -
   * - DAC channel
     - 5
     - 3
     - 5
   * - South memory row
     -
     - 2
     -

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps, 2.2 um wide at a 75.6 um pitch,
are the block's supply pins and drop straight to the rails. The memories take
their supply on Metal4 (``VDD!``, ``VDDARRAY!``, ``VSS!``), so Metal5 straps,
2 um at a 28 um pitch, cross every memory strip and join TopMetal1. That leaves
about two thirds of Metal5 over the memories for signals. TopMetal2 is left to
the chip. Signals route on Metal2 to Metal5.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register, ``core_clk``
     - 7.272 ns less 0.218 ns uncertainty and 5% derate, about 6.7 ns of
       logic and wire; the lanes' table read and the channels' multiply
       stages are the deepest logic
   * - SRAM read into its register
     - 5.29 ns access at most, about 1.2 ns left for wire and setup
   * - Input port into its register
     - 7.272 - 2.6 (line), 3.3 (mask) ns, less uncertainty, from the mean
       clock arrival
   * - ``line_valid`` into the capture gate's enable
     - 7.272 - 2.6 ns less uncertainty, against the gate's clock at the die
       centre, about 1.5 ns earlier than the mean arrival; about 1.4 mm of
       wire from the west pins
   * - Register to output port
     - the same, and 3.6 ns against ``dac_clk`` at its pin for ``dac_sample``,
       two core periods after the launching edge
   * - Crossings and ``core_rst_n``
     - bounded at one core period (7.272 ns) each

Clock insertion at the slow corner is held to 3.0 ns, root gates counted. With
about 4,500 flops, fan-out 8 per buffer gives five levels of buffers under the
root gate, about 0.25 ns each at the slow corner plus the gate (0.3 ns) and the
trunk from the north centre (about 0.6 mm), some 2.0 to 2.6 ns in all.

A1 stepping
===========

A1 ships beside A0 and differs from it in metal alone: no instance is added,
moved or resized, and every layer up to Cont matches A0 by layout XOR. It takes
two changes, each under 30 gates, built from the spare clusters and tie cells
of A0. What they do at the registers is in *ginseng-hdc interface*, A1
stepping. Both are built (``make a1``); this section gives what each does and
how it is built, with the gates that the ECO steps took in the present build.

Meniscus override
-----------------

When a nozzle's previous code ``p`` and its new code ``c`` are both 3, its lane
indexes the table with meniscus 1 (settling), whatever ``m'`` is; the entry
read is ``16p + 4c + 1`` = 61. The stored state still takes ``m'``. With
``p`` not 0, ``m'`` is already settling unless the stored meniscus was
recovering or dry, so only those nozzles read another entry than in A0.

The plan first put the override at the index register's inputs. In the routed
A0 the register's input value of ``p`` exists only inverted in six of the
eight lanes (the enable mux takes it through an a22oi or an o21ai), so the
and4 of true values would have needed an inverter or two per lane, past 30
gates. The override is therefore applied where the index register is read:
the register loads ``{p, c, m'}`` as in A0, and the table read takes

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
   * - and4
     - ``both = index[5] & index[4] & index[3] & index[2]`` (``p`` and ``c``
       as loaded)
   * - nor2b
     - read index bit 1 = ``index[1] & ~both``
   * - or2
     - read index bit 0 = ``index[0] | both``

The register's outputs are true in every lane, and the values are those that
entered the register, after the STATE_INIT and blank-line substitutions, in
the same pipeline stage, so the table reads the same entry as the plan's form
in every cycle. The read loads of ``index[1:0]`` move to the new gates; the
register's own enable feedback and its scan connection stay on its output.
That is 24 gates over the eight lanes, one full cluster's and4, nor2b and or2
for each lane, which add two gates and the wire to the cluster to the table
read.

SEGMENT_SHORT
-------------

STATUS[10] becomes SEGMENT_SHORT, write 1 to clear, cleared by the core reset.
It is set when a strobe leaves while a beat of the plane that it latches is
unsent. The streamer sees each strobe one cycle ahead of ``mask_latch`` and
drops the rest of the plane on the edge E on which ``mask_latch`` rises. A beat
is unsent at E when any of these holds in the cycle before E:

* reads of the plane are still to be issued (``job_active``),
* a read was issued in the last cycle (``fetch_valid``),
* a word is in the read register or the queue (``offer_valid``),
* the output register holds a beat that ``mask_ready`` does not take at E
  (``mask_valid`` and not the output register's load enable).

A beat taken at E counts as sent. Zero beats (the deadline fallback) pass the
same stages. A pre-send point that is not a strobe does not set the bit: after
the line's last boundary the plane being sent is never latched, and the next
line's planes 8, 9 and 0 are judged at its boundary-0 strobe. No strobe comes
during the clearing after a stop or a reset, whose own strobe follows the last
zero beat taken. A set and a clear in the same cycle leave the bit set, as for
the other status bits.

The last term depends on ``mask_ready`` in its own cycle, through the output
register's load enable at the east edge, so the event is registered there, in
a spare flop beside the output registers on the streamer's own gated clock,
reset by the core reset, and only that flop's output crosses to the core
registers. The streamer's gate is open from a sheet's start to the end of its
clearing, so the registered pulse always returns to zero. SEGMENT_SHORT is
therefore set on the edge after E.

The layout holds ``job_active``, which is set on reset, as its complement, and
``offer_valid`` only as its parts (the queue's offer count zero, and
``word_valid``); the gates take what the layout has:

.. list-table::
   :header-rows: 1

   * - Gates (east, beside the output registers)
     - Function
   * - nor2
     - ``idle = ~fetch_valid & ~word_valid``
   * - mux2, where synthesis left no held-beat gate
     - ``held = mask_ready ? 0 : mask_valid``, from the cluster's tie low and
       a copy of ``mask_ready`` behind its port buffer
   * - inv
     - ``taken`` = the output register's load enable, from its held-beat net
   * - and4
     - ``drained = ~job_active & idle & taken & offer count zero``
   * - nor2b
     - ``event = strobe & ~drained``
   * - spare scan flop
     - the registered event, reset pin from the tie to the core reset
   * - **Gates (beside the core registers)**
     - 
   * - mux2, or an and4 with a tie high
     - clear: where the clears of bits 8 and 9 share one active-low net of
       the STATUS decode and the register write, the mux2 passes
       ``reg_wdata[10]`` while that net is low and the tie low otherwise;
       else the and4 of the decode, the write and ``reg_wdata[10]``
   * - nor2b
     - hold: the bit and not the clear
   * - or2
     - next state: the event, or the hold (set wins)
   * - spare scan flop
     - the bit, on the ungated core clock, its reset pin moved from the tie
       to the synchronized core reset

In run ``eco-5`` that is 10 spare cells, with both mux2s. The bit's flop output replaces the tie on the
STATUS[10] read net, which A0 keeps for this (``u_segment_short_tie`` in the
synthesized netlist, a tie of the layout's tie repair on the a22oi of the
STATUS read decode in the routed A0). The tie cell stays in place,
unconnected. The same decode net and the register write also gate the clears
of bits 8 and 9, which is how the step finds them. Both flops keep their scan
connections. The event's gates come from the streamer's full cluster and
lean clusters beside it. The bit's flop and clear come from the lean cluster
nearest the STATUS read gate, and its nor2b and or2 from the nearest full
cluster (``spare_80``, 213 um from their nets in ``eco-5``), so the first
change keeps every lane's cluster.

Implementation and checks
-------------------------

* The RTL, reference model and testbench changes stand as one patch for each
  change in ``eco/`` (``segment_short.patch``, then
  ``meniscus_override.patch``), which ``make a1`` applies to a copy in
  ``build/a1/src``; ``rtl/`` and ``tb/`` stay those of A0, so that ``make``
  rebuilds the frozen A0 as it was. ``make a1 A1_CHANGES=segment_short``
  builds A1 with the second change alone.
* Each change is an ECO step of its own on the routed database of the step
  before it, the first on the routed A0 (``flow/eco_segment_short.tcl``,
  ``flow/eco_meniscus_override.tcl``, shared procedures in
  ``flow/eco.tcl``). A step finds its nets by query (registers by name and
  polarity, their nearest copies, the gates that the clears of bits 8 and 9
  share, the tie on the STATUS read gate) and takes the nearest free spare
  of each kind to the nets it joins. It reconnects pins only, destroys the
  wires of every net whose pins changed, routes them again incrementally,
  counts the spare cells it used and fails at 30 or more, and fails if any
  instance was added, moved or resized, or if the route ends with a marker,
  an antenna fault or an open. Each step writes its database, DEF, netlist,
  parasitics and GDS as a layout variant of its own.
* Antenna faults on the rerouted nets may be mended by layer changes in the
  routing only; a diode would be a new instance and fail the XOR.
* The A1 netlist written by the ECO is proved equal to the patched RTL, and
  A0's final netlist to ``rtl/`` (``make a1-equiv``, ``make a0-equiv``).
* A sign-off configuration of its own (``signoff/ginseng_hdc_a1.toml``) holds
  A1 to the same limits, with a frozen table that compares A1 with the A0
  layout (ports, placement, base layers, clock tree, pins, pin order,
  outline). The A1 testbench runs every A0 run on the patched RTL and a
  directed run of the cases in *ginseng-hdc design review*, review of the A1
  plan.
* The layout XOR of A0 and A1 on every layer up to Cont must be empty
  (``make base-layer-xor``, a KLayout script of the project's own).
* The scan shift simulation, the four-state reset check and the other own
  checks run on A1 too (``make own-checks REV=a1``), and A1 meets every target
  of A0, the idle-power limit included.

B0, the 165 MHz grade
=====================

A head that fires at 48 kHz needs its drive waveforms with the same sample
count, so B0 runs the core clock and the DAC clock a fifth faster: ``core_clk``
at 165 MHz (6.06 ns, 0.182 ns setup uncertainty) and ``dac_clk`` at a quarter
of it (24.24 ns). ``ahb_hclk`` (50 MHz), scan shift (25 MHz), the port budgets
in nanoseconds, the hold uncertainty, the 5% OCV and the corners stay as they
are, and so does every other target.

B0 carries A1's function. Its sources are ``rtl/`` with both changes of
``eco/`` applied in order, always both, and its testbench is A1's. It is a new
layout on every layer, built by ``make b0`` from a synthesis against the faster
constraints (``constraints/b0_func.sdc``). Those are A0's functional
constraints with the two faster periods and their uncertainties, the test
ports at a quarter of 6.06 ns (1.515 ns), and the crossings and
``core_rst_n`` bounded at one B0 period (6.06 ns). The DAC multicycle pair
(setup 2, hold 3 from the launch) carries over, and shift mode keeps
``constraints/shift.sdc`` as it is, ``dac_clk`` at 160 ns included. B0 drops
in where A0 and A1 stand: the same outline, the same pins at the same places
in the same order, so the chip floorplan takes any of the three. Its timing
views are its own. B0 is closed by implementation alone.

What limits the faster clock
----------------------------

The first B0 layout (run ``b0-1``) kept A0's floorplan and flow and changed
only the netlist and the constraints. At sign-off it met 6.06 ns by 0.017 ns.
Of the 518 endpoints under 0.3 ns of slack at the slow corner, 512 were the
memories' read registers (``bank_read_data0/1``, ``read_word`` of the four
channels, ``read_data0/1`` of the streamer), all between 0.017 and 0.131 ns,
four were ``mask_data`` from ``mask_ready`` (0.24 ns) and two were line buffer
reads (0.30 ns). Every register-to-register path of logic had more than
0.3 ns. The read registers already stand at the memory pins, and what limits
them is the macro's clock-to-output, so no placement helps them. The floorplan
of A0 is therefore kept as it is: outline, memory places and orientations,
channels, the drop table's fence, keep-outs and the power grid. That also
keeps A0's routability and its drop figures as the starting point. The
synthesized netlist holds 26,429 cells (run ``b0-10``), and the floorplan
check holds the start utilization within a point of 52% on the frozen
outline.

Clock plan at the memories
--------------------------

At the slow corner, a read from a memory's ``A_CLK`` into its register has

.. math::

   s = T - U - t_{su} - 1.05\,t_{acc} - t_{w} + (0.95\,L_{r} - 1.05\,L_{m})

where :math:`L_m` and :math:`L_r` are the tree's latencies to the macro's
``A_CLK`` (behind the memory's own clock gate) and to the read register's clock
pin below their last common buffer, and the factors are the late and early
derates. With :math:`T` = 6.06 ns, :math:`U` = 0.182 ns, :math:`t_{su}` =
0.32 ns for the scan flop and the macro's access of 5.19 ns (5.45 ns derated,
at the register's 4.5 fF), 0.10 ns is left for wire and skew. The memory's
gate and the read registers' branch gate part at the root, so most of the
tree's 1.2 to 1.4 ns is uncommon, and a balanced tree loses 0.12 to 0.14 ns
to the derates alone, less the clock reconvergence credit above the parting
buffer. A balanced tree therefore meets the reads by chance or not at all, as
``b0-1`` showed.

The plan asks every read register's clock to arrive :math:`d` = 0.35 ns later
than the tree's, and leaves the memories and every other register on the
balanced tree. Each read gains :math:`0.95\,d` = 0.33 ns, which puts the worst
read at about 0.3 ns. What the other paths give up:

* The register's next stage launches later and gives up :math:`1.05\,d` =
  0.37 ns of setup. In ``b0-1`` the least slack from any read register was
  1.43 ns (``sample_mem2`` into channel 2's sample select and multiply), so
  about 1.0 ns is left.
* Hold at the fast corner: the tree's latency there is about 0.45 of the slow
  one's, so :math:`d` is about 0.16 to 0.2 ns. The read's own hold (the
  macro's clock-to-output at the fast corner is about 1.75 ns) keeps some
  1.5 ns, and the next stage's hold gains. A read register has no reset (the
  step fails on one that has) and no load enable, so the only other path into
  it is its scan input, which loses about 0.2 ns of hold in both modes. The
  layout's hold repair runs with ``scan_en`` and ``test_mode`` free, so it
  sees those shift paths and pads them.
* The paths into the memories (address, data, write enable, bit mask) are
  launched and captured as before and give up nothing.
* The mean arrival at the registers moves by 544/4,511 of :math:`d`, about
  0.04 ns, and the port budgets count from it. The hand-off's timing views
  carry B0's own arrivals.

``flow/b0/clock_plan.tcl`` finds the 544 read registers by connectivity (each
``A_DOUT`` pin reaches the data input of exactly one scan flop, whose reset is
tied off, and the step fails otherwise) and asks the latency at their clock
pins before the tree is built; the tree step builds it as skew and takes the
annotation off. In run ``b0-10`` the tree builder reported the asked
latencies spanning 350 ps and its tree off them by at most 26 ps. Because
nothing in the final database marks the read registers, an own check
(``make b0-clock-plan``) finds them again on the final layout and holds each
one at least 0.2 ns after
its memory's ``A_CLK`` and 0.35 +/- 0.15 ns after the other registers of its
branch, and every other register within 0.15 ns of its branch's mean.

The figures at sign-off in run ``b0-10`` (B0 as built), slow corner for setup
and fast for hold, against ``b0-1`` without the plan:

.. list-table::
   :header-rows: 1

   * - Memory
     - Read setup, ``b0-1`` (ns)
     - Read setup, ``b0-10`` (ns)
     - Next stage setup, ``b0-10`` (ns)
     - Into the memory, setup / hold (ns)
   * - ``u_mask_buf0``, ``u_mask_buf1``
     - 0.047, 0.017
     - 0.441, 0.423
     - 3.417, 3.010
     - 1.347 / 0.069, 0.971 / 0.094
   * - ``u_sample_mem0`` to ``u_sample_mem3``
     - 0.111 to 0.117
     - 0.433 to 0.486
     - 0.703 to 1.408
     - 1.742 to 2.259 / 0.082 to 0.162
   * - ``u_state_bank0``, ``u_state_bank1``
     - 0.115, 0.131
     - 0.372, 0.385
     - 1.954, 2.452
     - 3.041 / 0.067, 3.311 / 0.078
   * - ``u_line_buf0``, ``u_line_buf1``
     - 0.333, 0.296
     - 0.516, 0.498
     - 3.453, 2.739
     - 2.393 / 0.074, 2.785 / 0.071

In ``b0-10`` the read registers' hold at the fast corner was 1.485 ns or
more, their scan inputs' hold 0.081 ns or more, and their next stages' hold
0.155 ns or more.

Moving the memories' clocks earlier instead would cost the paths into them,
whose setup is as low as 0.57 ns, and the tree step did not build a negative
latency asked at a macro pin (run ``b0-4``: the asked span stayed 350 ps).

Other layout changes
--------------------

* State bank 0's read register is fenced in three rows in front of the
  bank's pins (``flow/b0/macros.tcl``), as D0 fences the channels', and
  every memory read bus is marked dont_touch from the floorplan on. Left
  free, the placer drew 13 of the register's bits into the DAC channel and
  the repair buffered their buses (``b0-7``), and with the fence alone the
  resizer after global placement still buffered one bus as a net over a
  block (``b0-8``), which the clock plan forbids.
* Every data port keeps the buffer or inverter that stands at it from the
  tree on, and a port that meets logic gets one
  (``flow/b0/port_buffers.tcl``). The repair after the tree in run ``b0-2``
  folded ``line_last``'s inverter into the gate behind it, which sign-off
  fails.
* A net that feeds memory inputs and logic as well gets a buffer for the
  memory pins alone before the tree (164 nets in ``b0-10``), so that the hold
  delays that the memories need stay off the logic's setup paths. In run
  ``b0-3`` a 0.64 ns hold delay on ``sample_addr[0]``, put there for the bit
  masks of the sample memories that the bit decodes, sat at the head of the
  register read mux and made it B0's worst setup path (0.112 ns).

Other paths at the faster clock
-------------------------------

In ``b0-10``, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup (ns)
     - Hold (ns)
   * - ``line_valid`` into the line input and the capture gate's enable
     - 1.255 (registers), 0.966 (gate)
     - 0.265
   * - ``mask_ready`` into the output registers' load enable
     - 0.389
     - 0.120
   * - Clock gates' enables, all 18 gates
     - 1.511 (``u_mask_buf1_gate`` from the streamer's ``word_valid``)
     - 0.425
   * - The core registers' read mux (``reg_rdata``)
     - 0.143
     - 
   * - Worst of the block
     - 0.143 (``reg_rdata[6]`` from ``table_addr[0]``)
     - 0.067 (into ``u_state_bank0``), the same in ``shift``

Sign-off's slack check covers the gating checks of every clock gate in both
modes.

Spare cells and ties
--------------------

B0 has spare clusters of its own, for its own metal changes later, laid out
by A0's method (staggered rows fitted to each band of cells) with the lessons
of A0 and A1:

* Reach is measured to the spare gates and flops alone, centre to centre:
  every cell lies within 80 um of a spare gate or flop, and the clusters are
  laid out for 77 um. The ties stand inside a cluster's row, with small gates
  at its ends.
* Full clusters are placed first, so that every cell of the eight lanes and
  of the drop table lies within 80 um of the and4, or2 and nor2b of one full
  cluster. A1's override found its nearest free full cluster 374 um from a
  lane's index registers, because that region had one full cluster a lane.
  The streamer and the core registers keep a full cluster each, as in A0.
* No tie net drives more than the fanout limit of 8: the spare flop's data
  input takes the cluster's high tie with its reset, the lean gates' eight
  inputs take the low tie, and a full cluster's added gates a second low tie.
* Each spare flop takes its nearest leaf of the clock tree that has room under
  the fanout limit, whichever branch that leaf is on, so that its clock wire
  is short; leaves of the memory read registers, late by the clock plan, take
  none. A change that needs a register on the ungated branch moves the flop's
  clock pin to that branch in metal. ``make b0-spare-leaves`` checks the rule
  on the final layout.

The memories' test and unused inputs are tied in the wrappers. The stock tie
repair of A0 gave each such pin a tie cell of its own (1,218 low and 298 high
ties, each with one load). B0 shares them: the tied pins of a memory, by
polarity and bus (``A_BIST_DIN``, ``A_BIST_BM``, ``A_BIST_ADDR``, ``A_BM``),
in order along its pin edge, are grouped eight at most within 40 um (eight
BIST pins at their 5.6 um pitch span 39.3 um), and each group takes one tie
cell at its middle in the row nearest the pin edge. The single control pins
(``A_DLY``, ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``) keep a tie each, so that a metal change can turn one of them
alone, and ``A_DLY`` sets the read timing that the clock plan counts on. The
shared ties are kept from the later repairs, which would give every pin its
own tie again, and they are shared after the first timing repair, because
sharing them earlier left the selection channel over capacity at the
placement's global route.

In ``b0-10`` that came to 113 clusters (34 full, 79 lean), 12,592 um2 or
2.32% of the cell area, every cell within 76.5 um of a spare gate or flop,
each of the 865 cells of the lanes and the drop table within 76.4 um of a full
cluster, 414 memory ties in place of 1,516, and no tie net over 8 loads.
110 of the 113 spare flops are on gated branches. Where every nearer leaf
already drives eight registers, five spare flops stand farther than 80 um
from their leaf (the farthest 149 um).

Implementation and checks
-------------------------

* ``make b0`` builds B0: sources with both changes in ``build/b0/src``,
  synthesis against ``constraints/b0_func.sdc`` and its proof, the layout with
  A0's settings and B0's hooks (``flow/b0/``), and the proof of the final
  netlist against the patched RTL.
* ``signoff/ginseng_hdc_b0.toml`` holds B0 to the specification's limits at
  165 MHz, with a frozen table against A0 that keeps ports, pins, pin order
  and outline. Its testbench is A1's, every run of it.
* ``make own-checks REV=b0`` runs the four-state reset check, the floorplan
  check with B0's spare and tie rules, clock insertion, TopMetal2, idle power
  with both powers simulated at 6.06 ns, the scan shift of every chain, the
  clock-plan check and the spare-leaf check.
* ``make handoff`` writes B0's views beside A0's and A1's; B0's abstract must
  equal A0's in outline, pins and pin order.
* The ECO steps of A1 tell a free spare gate by its cluster's low tie net.
  B0's clusters have three tie nets, so a B0 metal change needs that test to
  take all three.

B1, the metal-only respin of B0
===============================

The 48 kHz heads that B0 drives are to fire a dry nozzle's first drop at most
as code 2, while heads in the field keep B0's behaviour. B1 therefore adds
THRESHOLDS[12] DRY_DOWNGRADE, reset to 0, and the downgrade in the lanes while
it is set (*ginseng-hdc interface*, B1 stepping). B0's base layers are
frozen, so B1 takes both changes in metal alone, from B0's spare clusters and
ties, as A1 did on A0: no instance is added, moved or resized, no clock pin
moves, and every layer up to Cont matches B0 by layout XOR. B1 meets every
target of B0 at 165 MHz. The RTL, reference model and testbench changes are
one patch, ``eco/dry_downgrade.patch``, applied after A1's two.

The DRY_DOWNGRADE bit
---------------------

The bit is a register of the core registers, written and read through the
register crossing like the other THRESHOLDS fields. Its flop must see a clock
edge at every THRESHOLDS write. The other fields sit behind the core
registers' configuration gate (``u_core_regs.u_config_clock_gate``, enabled
by ``reg_busy`` or the core reset), which runs while the crossing holds an
access. Of B0's 113 spare flops, 110 are on gated branches, four of them
behind the configuration gate and three on the ungated core clock. The candidates, with their
distances to ``u_core_regs.cfg_dry[0]`` and to the centre of the eight lanes'
index registers:

.. list-table::
   :header-rows: 1

   * - Spare flop
     - Branch
     - To the THRESHOLDS registers
     - To the lanes
     - Clock pin
   * - ``spare_55_flop``
     - access gate (leaf ``clknet_leaf_0__00570_``)
     - 29.7 um
     - 524.4 um
     - must move to a leaf that runs at every write
   * - ``spare_80_flop``
     - ungated core clock (leaf ``clknet_leaf_14_core_clk``)
     - 100.0 um
     - 632.4 um
     - stays
   * - ``spare_65_flop``
     - configuration gate (leaf ``clknet_leaf_0__00571_``)
     - 130.9 um
     - 511.4 um
     - stays
   * - ``spare_5_flop``
     - ungated core clock (leaf ``clknet_leaf_21_core_clk``)
     - 653.9 um
     - 510.2 um
     - stays
   * - ``spare_112_flop``
     - ungated core clock (the same leaf)
     - 717.4 um
     - 469.3 um
     - stays

The nearest flop stands on the access gate's branch, which opens only in the
cycles that load the crossing's copies of request and response, so the bit
would depend on that gate's enable. Its clock pin could move in metal to an
ungated leaf, but that
leaf would then drive one more register than the tree was built and balanced
for, the frozen table would need a clock-tree exception, and that leaf's skew,
hold and insertion would have to be measured again at both corners. The bit
is written rarely and read by paths with slack to spare, so a farther flop
costs only wire. B1 takes ``spare_80_flop`` (run ``b1-5``): it needs no
move, it is on the ungated core clock, which runs at every edge whatever the
gates do, and of the ungated flops it stands nearest the midpoint between the
THRESHOLDS registers and the lanes' centre. Because its flop is on the ungated clock, the
RTL's DRY_DOWNGRADE register is on ``core_clk`` as well, with the THRESHOLDS
write as its load enable, like the sticky status bits beside it. The flop's
reset pin moves from its cluster's tie to the nearest copy of the core reset
that the sticky bits use, so a core reset clears the bit. It keeps its place
in scan chain 2.

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
   * - spare scan flop
     - the bit, on the ungated core clock, reset by the core reset
   * - mux2
     - next value: ``reg_wdata[12]`` on a THRESHOLDS write, else the bit
   * - and4 with a tie high
     - read: the bit, a register read, and index 3
   * - or2
     - ``reg_rdata[12]``'s next value or the read

A read of THRESHOLDS loads ``reg_rdata[12]`` with 0 in B0, since no field
answers there, so the or2 at its input gives the bit exactly on such reads
and leaves every other load alone. That is 4 spare cells. The nets that the
gates join (the THRESHOLDS write, a register read, index 3) are found by
their function: the step evaluates every net that depends on the crossing's
access, direction and address registers alone over all their values, and
takes the nearest net that equals the decode. The THRESHOLDS write is
``reg_access & reg_write`` with the address decode, where ``reg_access`` is the
crossing's one-cycle access pulse, a register that the core reset clears and
that rises only for a request first seen after the reset. So the held
address, direction and data of the last access, which the core reset does
not clear, never load the bit after a reset. The mux2 is the flop's own
cluster's, the and4 and or2 those of the full cluster beside ``reg_rdata``.
The decodes are exact: index 3 needs ``reg_addr[3:0]`` = 3 and a register
read or write ``reg_addr[13:4]`` = 0, so TRIM3, TABLE3 and the sample words at
offset 0xC never reach the bit.

The downgrade in the lanes
--------------------------

Each lane registers ``{p, c, m'}`` into the index register, whose load
enable keeps it quiet in pause cycles, and ``{n', m', c}`` into the
write-back register, which loads at every edge and goes to the bank only in
the cycle after an index load. The downgrade goes ahead of both, on the
code's low bit:

.. list-table::
   :header-rows: 1

   * - Gate (each lane)
     - Function
   * - and4
     - ``down`` = bit, ``c[1]``, ``m'[1]`` and ``m'[0]`` (the write-back's D
       nets of bits 1, 3 and 2)
   * - nor2b or mux2, beside the write-back register
     - its ``c[0]`` = ``c[0] & ~down``
   * - nor2b or mux2, beside the index register's load mux
     - its ``c[0]`` = ``c[0] & ~down``, into the mux's data input

The idle count keeps the code as it came, which is not 0 either way, so
``n'`` is 0 as the specification asks. With ``c`` = 3 and ``m'`` dry the
nozzle then indexes entry ``16p + 8 + m'`` and stores (2, ``m'``, 0). With the
bit clear, ``down`` is 0 and the lane is B0's. A mux2 takes ``c[0]`` on A0,
its cluster's tie low on A1 and ``down`` on its select. Each load takes
whichever of a free nor2b and a free mux2 stands nearer.

We first put the change where the index register is read, as A1's override
is. In B0 that path, from the index register through the table decode to the
lane's result register, has 0.49 to 1.30 ns of slack at the slow corner, and
A1's override cost 0.41 to 1.35 ns there on A0, so lane 6 would have failed.
At the registers' inputs it sits on the meniscus advance, whose latest paths
start at the bank select (``read_bank``) and had 0.69 to 1.79 ns of slack in
B0.
A first build with one gate for both loads missed by 0.045 ns in lane 3,
where the write-back register and the index's load mux stand 200 um apart
and the spare nor2b drove both (76 fF, 0.78 ns). Each load now has a gate of
its own, and the and4 stands between the ``m'`` nets' drivers and the loads,
since ``m'`` is the late input.

The index register's hold path (its own output back through the load mux)
keeps its value, so a nozzle held in a pause keeps the code it was loaded
with, and the write-back register has no hold to change. In B0 the index's
data input and the write-back's D are one net in every lane, true, so the
gates need no inverter.

The bit reaches the eight lanes through three spare inverters: one at the
middle of the way from the flop to the lanes, driving one at the middle of
the and4s of lanes 0 to 3 and one at the middle of those of lanes 4 to 7
(in B0 the first four lanes stand west of x = 300 um and the others east of
x = 420 um). That is 24 gates in the lanes and 3 inverters, 27 spare cells.
The two changes are two ECO steps, 4 and 27 spare cells, each under the
limit of 30, as A1's two are.

A1's override (``p`` and ``c`` both 3) never meets the downgrade: with ``p``
not 0, ``m'`` is settling or recovering, never dry, so a downgraded nozzle has
``p`` = 0. The testbench asserts at every index load that a nozzle with ``p``
not 0 has ``m'`` other than dry.

A write of THRESHOLDS reaches the bit's flop on the edge after the core sees
it, the same edge on which the other fields load, and the lanes one edge
later, within the two cycles that the specification allows. A write that
changes DRY and the bit together therefore reaches every nozzle as one.
Each nozzle's code is decided in one cycle, for its table read and its
stored state alike, so no nozzle sees two values of the bit.

Timing budget
-------------

The index path now runs from the bank select (``read_bank``) through the
meniscus advance, the and4 and the nor2b or mux2 into the index register's
load mux, or straight into the write-back register. At 6.06 ns and the slow
corner, the ``m'`` nets had 0.52 to 1.77 ns of slack in B0 by the step's
timing records (the platform's extraction with 12% more wire capacitance),
and the and4 and the gate beside each load take 0.46 to 1.09 ns of it:

.. list-table::
   :header-rows: 1

   * - Path (run ``b1-5``)
     - B0
     - B1
   * - Worst setup of the block, sign-off
     - +0.143 ns (the core registers' read mux)
     - +0.010 ns (lane 1's index, from ``use_state``)
   * - Lanes' index registers, timing records
     - 2.51 to 3.70 ns
     - -0.190 to 1.189 ns
   * - Lanes' write-back registers, timing records
     - 2.70 to 4.05 ns
     - 0.065 to 1.332 ns
   * - The bit to the lanes (its flop's output)
     - 
     - 1.833 ns
   * - ``reg_rdata[12]``, the bit's read
     - 1.430 ns
     - 0.039 ns
   * - Worst hold of the block, sign-off, fast corner
     - +0.067 ns
     - +0.069 ns (``u_mask_transposer.collection[1015]`` into ``u_mask_buf0``)

The timing records' extraction reads 0.1 to 0.2 ns worse than sign-off's on
these paths, which is why the lanes' worst there (-0.190 ns, lane 0's index)
reads +0.010 ns or more in sign-off, whose worst path is lane 1's index. The
bit itself is static in a line, and its path through three inverters and up
to 630 um of wire per stage keeps 1.83 ns. Hold on the lanes' changed paths
gains, since the gates only add delay ahead of the registers, while
``reg_rdata[12]``, which now reads the bit, loses 8 ps (0.288 ns at the fast
corner). No gate of the change lies on the worst hold paths: B0's, into
state bank 0, reads 2 ps more in B1, and B1's worst (+0.069 ns) runs from
the transposer into mask buffer 0.


Implementation and checks
-------------------------

* ``make b1`` builds B1: sources with A1's two changes and
  ``eco/dry_downgrade.patch`` in ``build/b1/src``, their synthesis against
  B0's constraints and its proof (for the proofs and the sign-off's
  synthesis view), B0 to GDS, the free-spare test, the two ECO steps on B0's
  routed database (``flow/eco_dry_downgrade_bit.tcl``,
  ``flow/eco_dry_downgrade_lanes.tcl``), and the proof of B1's netlist
  against the patched RTL.
* The free-spare test of the ECO steps takes all three tie nets of a B0
  cluster and a flop's tied reset. Before B1's first step it runs on A1's
  final database, where every spare that A1's changes list must read used
  and every other one free, and on B0's, where all must read free. The rule
  that A1 was built with read 218 of B0's 670 spare cells as used.
* Each step fails at 30 spare cells or more, on a new, moved or resized
  instance, and on a route marker, antenna fault or open; no antenna diode
  can be added. It records the spares it took, their distance to the nets
  they join, and the paths it touched for the timing records
  (``make b1-timing``: before and after, setup at the slow corner and hold
  at the fast one, at 6.06 ns).
* ``signoff/ginseng_hdc_b1.toml`` holds B1 to B0's limits at 165 MHz, with a
  frozen table against B0's final layout that keeps ports, placement, base
  layers, clock tree, pins, pin order and outline, with no exception. Its
  testbench is B0's with DRY_DOWNGRADE clear, plus the runs ``b1`` and
  ``b1_workload``. With the bit clear, the proof of B0's netlist against its
  RTL and of B1's against the patched RTL, and the RTL's own gating of every
  change by the bit, hold B1 to B0's behaviour.
* ``make own-checks REV=b1`` runs the four-state reset check, the floorplan
  check of B0's clusters on B1's layout, clock insertion, TopMetal2, idle
  power at 6.06 ns, the scan shift of every chain, the clock-plan and
  spare-leaf checks, the base-layer XOR against B0 through Cont and the
  free-spare test. ``make b1-free-reach`` measures what the changes left
  free for the next metal change.
* ``make handoff`` writes B1's views and holds them to B0's in abstract,
  timing arcs and scan order.

C0, the cost-down derivative
============================

C0 is the block for the volume part, the 40 kHz chips, in a smaller die. It
carries B1's function (``rtl/`` with all three changes of ``eco/``, so
DRY_DOWNGRADE exists and resets to 0) at A0's clocks and targets: 137.5 MHz,
``constraints/func.sdc`` and ``constraints/shift.sdc`` as they are, every
limit of A0 and a die of at most 2,150,000 um2, 17% below A0's
2,588,626 um2. No unit, lane, memory, port or width changes, and the ten
memories stay the kit's 256x16 and 256x64 macros. The ports, their sides and
their order are A0's, so the chip's connections carry over, and the pins
move with the new edges. C0 is a new layout on every layer, built by
``make c0`` from a synthesis of B1's RTL against A0's constraints (26,349
cells, 4,402 registers, run ``c0-5``).

Where A0's area goes
--------------------

A0's outline was sized at 52% start utilization, and its channels hold
about 505,000 um2 of cells with scan in about 1.7 mm2 beside the
memories. Which channels can give area back follows from the cells that
each one holds and the routes that cross it. ``flow/c0/channel_demand.py``
reads both from a placed DEF and the global router's guides, and for A0's
layout (run ``route-5``, guides of its global route after the clock tree)
it gives:

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Cells (um2)
     - Cell share
     - Routes across, most (tracks)
     - Share of tracks
   * - top strip
     - 1,941.8 x 119.4
     - 16,798
     - 7.2%
     - 90 horizontal (469)
     - 19.2%
   * - pin channel, west
     - 784.5 x 58.9
     - 17,442
     - 37.8%
     - 169 horizontal (231)
     - 73.1%
   * - selection, west
     - 784.5 x 384.0
     - 131,925
     - 43.8%
     - 1,212 horizontal (1,508)
     - 80.3%
   * - transposer, east
     - 784.5 x 561.6
     - 168,857
     - 38.3%
     - 694 horizontal (2,206)
     - 31.5%
   * - DAC, west and east
     - 784.5 x 100.5 each
     - 22,223 and 22,272
     - 28%
     - 312 and 303 horizontal (395)
     - 79% and 77%
   * - centre column
     - 372.8 x 1,177.2
     - 177,016
     - 40.3%
     - 591 vertical (1,243)
     - 47.6%

A route counts once for each net and layer that crosses a cut through the
region (vertical cuts for a channel, horizontal ones for the column), and
the tracks are those of Metal3 and Metal5, or Metal2 and Metal4, after the
global router's layer adjustments. The selection channel is the densest by
both measures, and so are the DAC channels by their routes. The top strip is
nearly empty: the strip over the memory columns is blocked beyond 200 um of
the north pins, and what it holds (the core registers, the AHB slave and the
crossing, 16,798 um2) lies over the centre column. The centre column is
half used, and the transposer channel is a third used by its routes.

The memories block Metal1 to Metal4, so every route between the rows of a
column runs through the centre column. Its vertical demand is therefore set
by the units, not by its width: about 430 nets at the worst cut, beside the
middle memory row, and 591 net-layers.

Outline
-------

C0 takes the area back from the top strip and the centre column and keeps
every channel that A0's figures show to be busy at A0's height. The north
memories stand on the core's north edge, and the top strip's units move to
the centre column, under the north pins. The outline comes from C0's netlist
as A0's did (cells with every flop counted as its scan twin, plus the
801,698 um2 of memories), at a start utilization of 63.2% and 3:2:

.. math::

   A_{core} = (503{,}726 + 801{,}698) / 0.632 = 2.066\ \mathrm{mm^2},
   \qquad w = \sqrt{1.5\,A_{core}} = 1{,}760.2\ \mathrm{um}

rounded up to 3,668 sites (1,760.64 um), and h = 0.6667 w rounded up to 311
rows (1,175.58 um): a core of 1,760.64 x 1,175.58 um at 1.498:1 and 63.1%.
With A0's margin of 10.08 um east and west and 11.34 um north and south,
the **die is 1,780.80 x 1,198.26 um, 2,133,861 um2**, 17.6% below A0's. The
die goal takes the place of A0's starting utilization of 52%: at 3:2 a die of
2,150,000 um2 needs at least 62.6%. The layout settings freeze these
numbers, since rounding to whole sites and rows moves the derived outline
by up to 0.35% of its area, and the floorplan check holds the start
utilization between 63% and 64%, the core between 1.4:1 and 1.6:1 and the
die at most 2,150,000 um2.

The two memory columns stay 784.48 um wide, so the centre column is
191.68 um, or 191.36 um between the placed memories, since the east column
stands on the site grid 0.32 um inside the core's east edge (A0: 373.12 um).
The column heights give the channels:

.. list-table::
   :header-rows: 1

   * - Channel
     - A0 (um)
     - C0 (um)
     - Why
   * - top strip
     - 120
     - 0
     - its units move under the north pins, in the centre column
   * - pin channel, west
     - 60
     - 60
     - 73% of its tracks used in A0
   * - selection, west
     - 338.9
     - 341.7
     - the densest channel, kept whole
   * - halo under the line buffers, and back to back
     - 40, 40
     - 40, 40
     - as A0
   * - DAC channels
     - 100
     - 100
     - 77 to 79% of their tracks used in A0
   * - transposer, east
     - 557.6
     - 560.5
     - set by the east column's height
   * - centre column
     - 373.1 wide
     - 191.4 wide
     - 638 vertical tracks for A0's worst 591

Of the centre column's 177,016 um2 in A0, the placer moves what no longer
fits into the mouths of the selection and transposer channels, whose cells
lie by their connections and not by the column's edges. Its vertical demand
does not move: at 591 of 638 tracks it is the tight point of the plan, and
the congestion at C0's global route is judged there first. The flow stops
at any overflow. Should the column overflow, the fallback is the same area at
1.6:1 (a core of about 1,820 x 1,137 um): a column of 251 um and 836
tracks, paid for by 38 um of the west channels' height.

At ``c0-5``'s global route after the tree, the regions hold (cells, then
the most routes across one cut against the tracks):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2), share
     - Routes across, most (tracks), share
   * - pin channel, west
     - 18,351, 38.3%
     - 138 (240), 57.5%
   * - selection, west
     - 149,100, 50.0%
     - 1,015 (1,494), 68.0%
   * - transposer, east
     - 218,730, 49.8%
     - 789 (2,200), 35.9%
   * - DAC, west and east
     - 31,213 and 31,387, 40%
     - 385 and 347 (395), 97.6% and 87.9%
   * - centre column
     - 98,146, 43.6%
     - 488 (638), 76.5%

The column kept 98,000 um2 and gave the rest to the channels' mouths, most
of it to the transposer channel, and its worst cut carries 488 routes, not
A0's 591, because routes that took the wide column in A0 take the channels.
The core registers do not stand under the north pins: the placer puts them
by their loads, and the centre of their registers lies in the middle of the
column (906, 504 um), with the AHB slave and the crossing near the pins.

A0 reached no overflow only after five fixes, and C0 keeps each for its own
reason:

* The line buffers stand centred under state bank 1, 40 um apart, so that
  the pin channel's buses reach the selection channel through three open
  columns. C0's selection channel and pin channel are A0's, and so is their
  traffic.
* The drop table's flops are fenced into a band across the middle of the
  selection channel at half its rows, since that channel is unchanged.
* Each channel mouth at the centre column has a 30 um soft blockage. With
  the column half as wide, every bus between a channel and the column turns
  in a smaller space, so the mouths matter more.
* Metal5 straps 2 um wide, 28 um apart, cross every memory and reach its
  Metal4 supply pins. They leave about two thirds of Metal5 over the
  memories to signals, which C0 needs as A0 did, because no vertical layer
  crosses a memory.
* The die margin stays 10 um. With the north rows on the core's edge, no
  cell stands above them, and no route has to run round a memory through the
  margin, which is what overflowed in A0's run ``route-2a``.

Pins
----

The pins keep A0's sides and order. The line input's 35 pins stand on the
west edge beside the pin channel and the line buffers (2.52 um apart), and
the mask stream's 71 on the east edge beside the transposer channel
(4.2 um), as in A0. The south and north pins now lie over a column of
191.4 um. The 49 DAC pins stand on Metal2 under the column at 3.36 um
(A0: 4.8 um). The 112 north pins, AHB-Lite, scan, test and the core clock
and reset, stand on Metal2 over the column at 1.44 um, three tracks, kept
10 um inside the column's edges so that each reaches the column's logic
without crossing a memory. The row is centred on the column, with the clock
and reset where the west group (AHB inputs, scan inputs and enable, test
mode) meets the east group (AHB outputs and scan outputs).

Power grid, clock and gating
----------------------------

The grid is A0's: Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um
pitch as the block's supply pins, and the Metal5 straps over the memories.
The block draws A0's current in a smaller core, so the current in each
TopMetal1 strap grows by the ratio of the widths (1,962.24 to 1,780.80, 10%)
and the length of its rail runs shrinks by that of the heights. A0 dropped
0.048% at sign-off, so the pitch stays; C0's drop is measured by sign-off.
The clock enters at the north row's meeting point and the tree's root gates
are A0's, with A0's tree settings (clusters of 8 and a skew bound of
0.15 ns).

Spare cells
-----------

C0 takes B0's clusters and shared memory ties (B0, Spare cells and ties):
full clusters over every cell of the lanes and the drop table and beside the
streamer and the core registers, lean ones elsewhere, every cell within
77 um of a spare gate or flop. It adds what A1 and B1 needed and did not
find: a spare flop on the ungated core clock beside the core registers and
each lane. B1's bit had to take a flop 369 um from the THRESHOLDS registers,
because B0's spare flops sit on their nearest leaves, nearly all gated. C0
therefore places one more full cluster at the centre of the registers of
``u_core_regs`` and of each of the eight lanes, and puts its flop on
``core_clk`` ahead of every gate before the tree is built, so that the tree
brings an ungated leaf to it. Where a lane's registers lie on both sides of a
memory, their centre falls on the memory or its 40 um halo, where no cell
stands, and legalization can carry a cluster placed there more than 80 um
away. Such a cluster goes to the nearest point outside every memory and its
halo instead, 4 um clear of the edge. Every other spare flop takes its nearest leaf
with room after the tree, as in B0. The memories' ties are shared as in B0,
so a metal change that moves a memory pin off a tie finds a tie net of its
own to cut. In run ``c0-5`` this came to 98 clusters (40 full), 11,264 um2 or
2.12% of the cell area, with every cell within 76.9 um of a spare gate or
flop; the core registers' ungated flop stands 9.5 um from their centre and
the lanes' 6.1 to 18.7 um from theirs. For lanes 2 to 5, whose registers
lie in two groups with the centre on a line buffer, that is measured from
the nearest point outside the keep-outs.

Checks
------

* ``signoff/ginseng_hdc_c0.toml`` holds C0 to A0's limits with C0's die
  area, B1's testbench at 7.272 ns, and a frozen table against A0's final
  layout that keeps the ports and their order.
* The synthesized netlist and the final one are proved equal to B1's RTL.
* ``make own-checks REV=c0`` runs A0's own checks on C0 (four-state reset,
  the floorplan check with C0's outline targets, clock insertion, TopMetal2,
  idle power with its own activity, the scan shift of every chain), the
  spare-leaf check with the ungated flops of the core registers and lanes,
  and the free-spare test of C0's routed database.
* ``make handoff`` writes C0's views and holds its ports and pin order to
  A0's.

D0, the low-power grade
=======================

D0 is C0 for customers who mount up to sixteen chips on a bar beside the
heads, where the block's heat reaches the ink. It has C0's function (B1's
RTL), C0's outline, pins and pin order, so it drops into C0's place on the
chip, and every limit of C0 at 137.5 MHz. Its own goal is sign-off's
``power_mw`` of at most 9.7 mW on the bench's whole workload at the typical
corner, 20% below C0's 12.13 mW, with idle standard-cell power still at
most 15% of full-load printing, each from its own activity, and at least
0.3 ns of setup slack left at the slow corner in func for a later metal
change.

The only RTL change is ``eco/d0_power.patch``, applied after B1's three in
a copy under ``build/d0/src``. It adds clock gates through the existing
``clock_gate`` wrapper and changes no port, width, memory input or
register value: every register loads on the same edges with the same
values as in B1. No unit, lane or memory is cut. This section was written
after run ``d0-1``, a first layout of the channel and streamer gates with
the gates at the root, and its figures come from that run.

Where C0's power goes
---------------------

We measure with our own estimate (``flow/power_estimate.tcl``): the bench's
workload is run on the stage's netlist in the simulator, and its activity
is read into the timer at the typical corner with the platform's wire
estimate. ``flow/power_breakdown.py`` sums the result by unit and by kind.
On C0's clock-tree stage (run ``c0-2``) it gives 12.40 mW, against
sign-off's 12.13 mW on the routed layout:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Registers or cells
     - uW each
   * - registers, all
     - 7.35
     - 4,500
     -
   * - ``u_wave_channel0`` to 3
     - 3.83
     - 924
     - 4.14
   * - ``u_mask_streamer``
     - 1.93
     - 524
     - 3.69
   * - ``u_fire_sequencer``
     - 0.44
     - 100
     - 4.44
   * - ``u_mask_transposer``
     - 0.30
     - 1,295
     - 0.23
   * - spare flops
     - 0.21
     - 101
     - 2.05
   * - ``u_core_regs``, ``u_line_input``, selection, table and the rest
     - 0.65
     - 1,556
     - 0.42
   * - clock tree buffers
     - 4.34
     - 754
     -
   * - clock gates
     - 0.05
     - 20
     -
   * - logic
     - 0.44
     - 27,554
     -
   * - memories
     - 0.21
     - 10
     -

Almost all of it is clock power. A register costs about 5.6 uW when its
clock runs at every edge (``u_core_regs.select_max``, on the free clock)
and scales with the share of edges that reach it: 4.1 to 4.4 uW behind the
channel and streamer gates, which stay open for the whole sheet (77% of the
workload), and 0.01 to 0.35 uW behind the selection, transposer and table
gates. Logic is 3.6% of the total, so sizing can save little, and we leave
the logic as C0 sized it. The tree's buffers follow their registers: a leaf
buffer and the trunk above it cost about what their eight registers cost.

Within a sheet, most of the channel and streamer registers load far less
often than their gate opens:

* In each channel, the multiply (57 registers), scale (15), offset (15) and
  output (12) stages load once a sample, one edge in four while a line
  plays (the tokens ``word_token``, ``multiply_token``, ``scale_token`` and
  ``output_load``). That is 396 registers over the four channels.
* In the streamer, each of the four queue entries (64 data and 4 plane
  bits) loads when a word enters it, and the output registers (68) load
  when a word is offered. The workload sends 1,580 beats in 36,747 cycles.

The rest of each channel (the read word, the gain multiples, the tokens
and the host handshake, 133 registers) and of the streamer (the read
registers and the control, 184) loads at every edge or nearly so, and we
leave it as it is, because a gate there would need an enable that B1's RTL
does not have.

Changes and what each must save
-------------------------------

Each estimate takes the register's cost as 5.6 uW times the share of edges
that reach it, from the table above, and adds half as much again for its
share of the tree's leaves. The goal needs 2.43 mW off C0's 12.13.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Estimate, workload
     - Estimate, idle
   * - stage gates in each channel (product, scale, offset, output)
     - 396
     - -1.2 mW registers, -0.6 mW tree
     - 0
   * - entry gates (4) and output gate in the streamer
     - 340
     - -1.1 mW registers, -0.55 mW tree
     - 0
   * - gate on ``u_core_regs.select_max``
     - 16
     - -0.09 mW
     - -0.09 mW
   * - gate on ``u_line_input``'s beat and late counts
     - 15
     - -0.08 mW
     - -0.08 mW

That is about 3.6 mW on the workload, 1.2 mW more than the goal needs. The
first two changes cut full-load power by about a third and leave idle
power as it is, so the idle ratio rises from C0's 10.5% to about 16%. The
last two, and the place of the stage gates in the tree, are there to bring
idle power down with it.

Gating scheme
-------------

Each new gate is a ``clock_gate`` with its stage's own enable, and the
register keeps its enable in the RTL, so the gate only stops edges at which
the register would have held its value.

.. list-table::
   :header-rows: 1

   * - Gate
     - Behind
     - Enable
     - Registers
   * - ``u_wave_channelN.u_product_gate``
     - ``u_channel_gate``
     - ``word_token``
     - ``product_low``, ``products``
   * - ``u_wave_channelN.u_scale_gate``
     - ``u_channel_gate``
     - ``multiply_token``
     - ``scaled_high``, ``scaled_carry``
   * - ``u_wave_channelN.u_offset_gate``
     - ``u_channel_gate``
     - ``scale_token``
     - ``offset_sum``
   * - ``u_wave_channelN.u_output_gate``
     - ``u_channel_gate``
     - ``output_load`` or the core reset
     - ``dac_code``
   * - ``u_mask_streamer.g_entry[N].u_entry_gate``
     - ``u_stream_gate``
     - ``word_valid`` and ``queue_tail`` equal to N
     - ``queue_data[N]``, ``queue_plane[N]``
   * - ``u_mask_streamer.u_output_gate``
     - ``u_stream_gate``
     - ``offer_valid`` outside a flush, or the core reset
     - ``mask_data``, ``mask_plane``
   * - ``u_core_regs.u_select_max_gate``
     - the core clock
     - ``select_done``, a write of SELECT_MAX, or the core reset
     - ``select_max``
   * - ``u_line_input.u_count_gate``
     - the core clock
     - ``beat_high``, ``selection_start``, ``sheet_clear`` or the core reset
     - ``beat_count``, ``late_count``

The gates whose registers have an asynchronous reset also open during the
core reset, as A0's engine gates do, because a simulation whose reset net
starts low shows no falling edge and would leave those registers unknown.
The reset term is the synchronized core reset (``core_in_reset``, the
inverse of ``u_core_reset_sync``'s output), which is timed to the core
clock. The streamer's output gate leaves ``mask_ready`` out of its enable:
the output registers still take a word only when it is taken, through
their own enable, and the port's 3.3 ns budget does not have to reach a
gate. ``flush`` is the streamer's own decode of a strobe, a pre-send point
or the sequencer's ``stream_clear``; in a flush, and while nothing is
offered, the output registers' next value is their own, so the gate may
stay shut. The stage enables are registers of their own channel
(``word_token``, ``multiply_token``, ``scale_token``) and the sequencer's
``output_load``, on which ``dac_code`` also loads the REST level. The
streamer's come from its own registers and the sequencer's strobe and
pre-send registers. ``select_done`` and ``selection_start`` are the
sequencer's, ``sheet_clear`` a decode of its registers, and the SELECT_MAX
write the core registers' own decode. No enable reads a port.

The floorplan places every gate whose clock comes from ``core_clk``,
directly or through another gate, in one row at the die centre beside the
tree's root (A0's ``flow/clock_gates.tcl``). So the new gates stand at the
root too, and each drives its own branch from there to its registers. The
channel's and streamer's new gates take their clock from their unit's
gate in the same row, and not from the core clock. Run
``d0-1`` clocked them from the core clock: their 21 clock pins and the
leaves that feed the root row then ran in idle, about 0.15 mW, a tenth of
idle power. Behind the unit's gate they stop with it. The gates on the
free clock (``select_max`` and the counts) take the core clock. Each enable
reaches the row at the centre over up to 900 um and must arrive before the
gate's clock, which comes well before the registers' own. Sign-off's
gating checks hold them in both modes and at every corner; in ``d0-7`` none
reads below the block's worst setup slack (+0.982 ns at the slow corner) or
worst hold slack (+0.060 ns at the fast one).

With scan shifting, ``scan_en`` opens every gate through its test enable,
as it does A0's, so every chain shifts through the new branches.

Clock tree
----------

The tree keeps C0's settings, clusters of 8 (Liberty's fanout limit of 8
on IHP binds them) and a skew bound of 0.15 ns, and the root gates stay in
their row at the die centre. The new gates are sinks of their unit's branch
and roots of their own. We expect about the same number of buffers, with
about a fifth of the leaves (736 of 4,500 registers) behind a gate that
opens one edge in four or less.

Timing and the setup margin
---------------------------

Sign-off must read at least 0.3 ns of setup slack at the slow corner in
func. Run ``d0-1`` read 0.235 ns on a host read (``u_core_regs.sample_addr[0]``
to ``reg_rdata``), because hold repair put three delay cells on the stem
that also feeds the channels' memory masks. D0's layout repairs after the
tree with a setup margin of 0.45 ns, which the same call's hold repair
keeps too, and hold with C0's 0.1 ns. The 0.15 ns over sign-off's 0.3 ns
is a guess at the difference between the flow's wire estimate and
extraction, which sign-off then measures. No sizing recovery is run, so
nothing else spends slack.

Idle budget
-----------

C0 idled at 1.591 mW against 15.124 mW printing (10.5%). The idle power is
the free clock's: about 0.6 mW in the ungated registers, gate clock pins and
spare flops, and 0.75 mW in the 58 buffers of the ungated tree (run
``d0-1``). With the full-load cut alone D0 read 16.5% (1.633 of 9.880 mW in
run ``d0-1``). The two gates on the free clock take about 0.17 mW off both,
and the stage gates behind their units about 0.15 mW off idle, for an
estimate of 1.31 of 9.67 mW, or 13.6%. That leaves room for a metal change
that adds a register on the free clock.

Spare cells
-----------

D0 keeps C0's spare plan: B0's clusters and shared memory ties, and a full
cluster at the centre of the registers of ``u_core_regs`` and of each lane
with its flop on the free clock ahead of every gate. An ungated spare flop
costs about 6 uW in idle, and a lane's costs the leaf that the tree brings
to it as well, so the eight lanes' flops cost about 80 uW of idle power
(0.8 points of the ratio at 9.7 mW). What they save is the cost of a change
in a lane that needs a register outside selection (a sticky status or a
host-written bit, as A1's and B1's were): without them such a change would
take a flop behind the selection gate and a new gate from spare cells, or a
flop hundreds of um away. The budget above has room for them, so D0 keeps
them. Every other spare flop takes its nearest leaf with room after the
tree, as in B0 and C0, which can be a leaf behind one of D0's new gates; a
flop there serves a change in that stage. C0 left nine spare flops more
than 80 um from their clock leaf, the farthest 219.5 um; D0 must have none
farther.

Checks
------

* ``signoff/ginseng_hdc_d0.toml`` holds D0 to C0's limits with the power
  goal, B1's testbench at 7.272 ns, and a frozen table against C0's final
  layout that keeps the ports, the pin shapes, their order and the outline.
* D0's synthesized and final netlists are proved equal to D0's RTL, and
  the synthesized netlist to B1's RTL with each clock gate read as the
  enable of its registers (``make d0-equiv-b1``), so D0's RTL loads every
  register of B1's on the same edges. The patch changes no memory input,
  so no memory needs a proof of its own.
* ``make own-checks REV=d0`` runs A0's own checks on D0 (four-state reset,
  the floorplan check with C0's outline, clock insertion with the ungated
  spare flops, TopMetal2, idle power with its own activity, the scan shift
  of every chain), the spare-leaf check and the free-spare test.
* Each change is judged at placement and after the tree with the power
  estimate and slow-corner timing, before detailed routing.
* ``make handoff`` writes D0's views and holds its ports and pin order to
  C0's.

As built
--------

Run ``d0-7`` is D0 (run records *D0: the low-power grade* and *The three
RTL mends, laid out in every level*). The layout is
C0's, with one change the plan did not foresee: each channel's 64 read
register bits are fenced in three rows in front of their memory's pins
(``flow/d0/macros.tcl``). Without them the placer drew whole channels away
from their memories, a DAC channel's 128 read buses left through its mouth,
and global routing overflowed there (runs ``d0-2`` and ``d0-3``). With them
the placement's global route and the final one read 0 overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (``c0-5``)
     - D0 (``d0-7``)
   * - sign-off ``power_mw``
     - 12.29
     - 8.06
   * - registers, tree buffers, gates, logic, memories (mW)
     - 7.48, 4.07, 0.05, 0.48, 0.21
     - 4.51, 2.79, 0.11, 0.43, 0.21
   * - full load and idle (mW), ratio
     - 15.296, 1.393, 9.10%
     - 9.662, 1.233, 12.77%
   * - setup (slow), hold (fast)
     - +0.568, +0.038 ns
     - +0.982, +0.060 ns
   * - tree buffers, clock gates
     - 750, 20
     - 865, 43
   * - insertion at the slow corner
     - 1.482 ns
     - 1.607 ns

The changes saved what the plan estimated or more: 1.60 mW in the
channels' registers, 1.15 mW in the streamer's, 1.27 mW in the tree and
0.17 mW in the core registers and the line input, for 0.06 mW of new gates.


E0, the 2,560-nozzle derivative
===============================

E0 drives one head of 2,560 nozzles, the head vendor's next head, which
fires at the same 40 kHz. It carries D0's function (B1's RTL with D0's clock
gates) sized for that head, at 137.5 MHz and every target of the
specification: A0's clocks, port budgets, IR drop, layers and insertion
cap, idle power at most 15% of printing, and at least 0.3 ns of setup slack
at the slow corner in func for a later metal change, as in D0. There is no
power goal. The outline is E0's own, about 3:2 at 52% start utilization, and
the ports and their order are D0's, on the same edges.

The one change is ``eco/e0_size.patch``, applied after D0's in a copy
under ``build/e0/src``. The head's size stands on one line of
``ginseng_pkg.sv`` (``NOZZLES``), and every size that follows from it
(beats, rows, blocks, address widths, memory depths, the end window)
is derived there. Built for 1,280 nozzles, the same sources pick the
256-word memories and are proved equal to D0's RTL. The testbench and the
reference model take the head's size and nothing else from the patch.
What E0 shows at its ports and registers is in *ginseng-hdc interface*, E0.

Memories
--------

Six of the ten memories double in depth. The sample memories stay, since a
waveform does not depend on the head:

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Words used
   * - ``u_line_buf0``, ``u_line_buf1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - 320
   * - ``u_state_bank0``, ``u_state_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - 320
   * - ``u_mask_buf0``, ``u_mask_buf1``
     - same
     - 784.5 x 191.3
     - 400 (ten planes of 40 blocks)
   * - ``u_sample_mem0`` to ``u_sample_mem3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - 256

The ten macros take 1,063,751 um2, 262,053 um2 more than D0's. Their
timing at the slow corner, from the kit's Liberty at a clock slew of
0.107 ns and a load of 5.1 fF (one scan flop and its wire), the setups at a
data slew of 0.107 ns and the larger of rise and fall, against the period
of 7.272 ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read access (ns)
     - Derated by 5% (ns)
     - Address, data, enable setup (ns)
   * - 256x64 (sample memories, and D0's)
     - 5.203
     - 5.463
     - -0.596, -0.767, 0.446
   * - 512x16 (line buffers)
     - 6.300
     - 6.615
     - -0.596, -0.512, 0.446
   * - 512x64 (state banks, mask buffers)
     - 6.468
     - 6.791
     - -0.596, -0.767, 0.446

The inputs have room, as in D0: setups are the same as the 256-word
macros' or smaller, and the enable's 0.45 ns is met with nearly the whole
period to spare. The reads do not. With the read register's setup of about 0.32 ns
and 0.218 ns of uncertainty, a read from a 512x64 macro leaves

.. math::

   s = 7.272 - 0.218 - 0.32 - 6.791 - t_w + (0.95\,L_r - 1.05\,L_m)
     = -0.057 - t_w + (0.95\,L_r - 1.05\,L_m)

where :math:`L_m` and :math:`L_r` are the tree's latencies to the macro's
``A_CLK`` and to the register's clock pin below their last common buffer
(B0, Clock plan at the memories). On a balanced tree of about 1.5 ns the
derates alone take some 0.15 ns, and the wire from the pin to its register
about 0.05 ns, so a read misses by about 0.26 ns, and the line buffers' by
about 0.08 ns. D0's reads, from 256-word macros, kept about 1 ns.

E0 therefore takes B0's clock plan at the six 512-word memories: every read
register of theirs is asked to come :math:`d` later than the tree's clock,
which the tree builds as skew, and the memories and every other register stay
on the balanced tree. With :math:`d` = 0.7 ns each read gains 0.665 ns,
which puts the worst read at about +0.40 ns, 0.1 ns above the margin that
sign-off must keep. The sample memories keep about 1 ns without it and stay
on the balanced tree. What the rest gives up:

* The next stage launches 1.05 :math:`d` = 0.735 ns later. The state banks'
  reads go into the lanes, the mask buffers' into the streamer's output and
  the line buffers' into the lanes' code select. In B0, at 6.06 ns with
  :math:`d` = 0.35 ns, each of these had 1.7 ns or more, so at 7.272 ns with
  0.385 ns more lateness about 2.5 ns is left.
* Hold at the fast corner: :math:`d` there is about 0.3 ns. The read's own
  hold keeps about 1.4 ns, and the scan input of each read register loses
  0.3 ns, which the layout's hold repair pads as in B0.
* The paths into the memories give up nothing.
* A scan chain that began or ended on a read register would put a register
  0.7 ns off the mean arrival at a scan port, where sign-off allows 0.5 ns, so
  no chain begins or ends on one, and no spare flop takes one of their
  leaves.

``flow/e0/clock_plan.tcl`` is B0's script on the 512-word memories: it finds
their read registers by connectivity (each ``A_DOUT`` pin reaches exactly one
scan flop with its reset tied off, 288 in all) and asks the latency before the
placement's timing repair, so that the repair does not chase the reads'
apparent miss, and again ahead of the tree. ``make e0-clock-plan`` runs B0's
check on the final layout with E0's :math:`d` and memories, and with the
lateness held between 0.6 and 0.85 ns: at 0.6 ns the worst read keeps about
0.31 ns, where B0's band of 0.7 +/- 0.15 ns would let it fall to 0.27 ns,
and the upper edge is B0's.

Line budget at 40 kHz
---------------------

A line at 40 kHz is LINE_PERIOD = 859 DAC periods, 3,436 cycles. Three lines
are in flight, each in its own buffer (Line schedule), so each stage must
fit one line period on its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - D0 (cycles)
     - E0 (cycles)
     - Share of 3,436
   * - line input, 160 beats at most every other cycle
     - 160
     - 320
     - 9.3%
   * - selection and transposition, eight lanes
     - 213
     - 413
     - 12.0%
   * - selection, four lanes
     - 335
     - 655
     - 19.1%
   * - ten planes of 40 beats streamed
     - 200
     - 400
     - 11.6%

Selection reads 320 rows of eight nozzles. With eight lanes a row takes one
cycle, each block of eight rows two more so that the transposer writes its
ten plane words, and the pipeline 13: 320 + 80 + 13 = 413 cycles, well
inside the bound of 6,720 / 8 = 840 that scales the specification's with
the head (the locked goals: bench_select_cycles at most 1,680, and 6,720 for
cycles times lanes), and inside the unscaled 420 as well, by 7 cycles. The
stream is split by the boundaries: after boundary ``b`` plane ``b + 1``
(40 beats), and from the pre-send point planes 8, 9 and 0 (120 beats).

The sample-to-strobe alignment does not depend on the head: a boundary
sample's code and its strobe leave on the same edge, five cycles after the
sample read. What grows is the pre-send, and with it two margins. The
deadline comes 32 DAC periods (128 cycles) before the next line's
boundary-0 strobe, instead of 16 (64), so that 120 zero beats fit where 60
did. The host keeps boundary 7 at least 35 DAC periods before the line end
(120 beats, up to 16 cycles with ``mask_ready`` low and 4 of the streamer's
latency), consecutive boundaries at least 12 DAC periods apart (a plane's
40 beats and 8 cycles), and LINE_PERIOD at least 320. That figure is chosen,
twice D0's 160: it leaves room for a selection at the bound of 840 cycles,
the pre-send and the end window, 4 x 320 = 1,280 >= 840 + 120 + 16 + 4 + 5 +
128 = 1,113, where 279 would do. At 40 kHz the planes of one line take 400 of
3,436 cycles, and boundary 7 may stand as late as sample 824. The
boundaries of a waveform therefore do depend on the head: a D0 waveform
whose boundaries stand 7 to 11 DAC periods apart must be spaced out for
E0.

Floorplan
---------

E0 keeps the arrangement of A0 and C0, which follows the data flow: the
line input on the west edge feeds the line buffers and the selection
channel in the west column, the lanes' results cross the centre column to
the transposer and streamer in the east column and leave on the east edge,
and the channels sit in the DAC channels on the south with their pins on
the south edge. The 512-word strips are 191.3 um tall, 72.6 um more than the
256-word ones, and every memory keeps its pins on the edge that faces its
channel:

::

                 north: ahb_*, core_clk, core_rst_n, scan, test_mode
   +--------------------------------------------------------------------+
   | [ u_state_bank1 R0, pins S ]    |          | [ u_mask_buf1 R0 ]     |
   |   pin channel 60 um             |          |                        |
   |  [LB0 MX][LB1 MX] 191.3 tall    |  centre  |  transposer channel    |
   W|  selection channel             |  column  |  streamer             E|
   |   lanes, drop table band        |          |                        |
   | [ u_state_bank0 MX, pins N ]    |          | [ u_mask_buf0 MX ]     |
   | [ u_sample_mem1 R0, pins S ]    |          | [ u_sample_mem3 R0 ]   |
   |   DAC channel 100 um: ch 0, 1   |          |   ch 2, 3              |
   | [ u_sample_mem0 MX, pins N ]    |          | [ u_sample_mem2 MX ]   |
   +--------------------------------------------------------------------+
                 south: dac_clk, dac_sample

``flow/e0/macros.tcl`` is C0's script with the height of each row taken
from its own memories, and D0's fence of each channel's 64 read register
bits in three rows in front of its memory. The north row stands on the
core's north edge, as in C0, and the core registers, the AHB slave and the
crossing lie in the centre column under the north pins.

Channel widths follow from the memory buses, which E0 does not widen (a
64-bit word, one more address bit), and from what C0's channel study
measured at the global route of run ``c0-2``, on which E0 was planned (the
present C0's figures are in C0, Outline):

.. list-table::
   :header-rows: 1

   * - Channel
     - C0 (um)
     - E0 (um)
     - Why
   * - pin channel, west
     - 60
     - 60
     - the line buffers' and state bank 1's read buses, 149 routes of 240
       tracks in C0
   * - selection, west
     - 341.7
     - 369.7
     - the lanes' logic is D0's; 1,041 routes of 1,494 tracks in C0,
       more tracks now
   * - halo under the line buffers, back to back
     - 40, 40
     - 40, 40
     - as A0
   * - DAC channels
     - 100
     - 100
     - the sample buses are D0's, 304 routes of 395 tracks in C0
   * - transposer, east
     - 560.5
     - 661.0
     - set by the east column's height
   * - centre column
     - 191.4 wide
     - 558.1 wide
     - set by the outline; C0's worst cut carried 455 routes

Outline
-------

The outline comes from E0's netlist as A0's did: cells with every flop
counted as its scan twin, plus the memories, at 52% start utilization and
3:2. E0's synthesis (26,258 cells, 4,408 registers) gives 504,993 um2 of
cells with scan, so

.. math::

   A_{core} = (504{,}993 + 1{,}063{,}750) / 0.52 = 3.017\ \mathrm{mm^2},
   \qquad w = \sqrt{1.5\,A_{core}} = 2{,}127.2\ \mathrm{um}

rounded up to 4,432 sites (2,127.36 um), and h = 0.6667 w = 1,418.3 um
rounded up to 376 rows (1,421.28 um): a core of 2,127.36 x 1,421.28 um
(3.024 mm2, 1.497:1) at a start utilization of 51.9%. With A0's margin of
10.08 um east and west and 11.34 um north and south, the **die is
2,147.52 x 1,443.96 um, 3,100,932 um2**, 19.8% more than A0's 2,588,626 um2
and 45.3% more than D0's. The 262,053 um2 of extra memory alone, at 52%,
would add 0.504 mm2 of core; the cells with scan are 1,267 um2 more than
C0's. The layout settings freeze these numbers, and the floorplan check
holds the start utilization within a point of 52% and the aspect within
0.01 of 1.5, as A0's does.

The columns of memories stay 784.48 um wide, so the centre column is
558.1 um between the placed memories, against C0's 191.4 um and A0's
373.1 um. The west column's height gives the selection channel: from the
core's 1,421.28 um the four memory rows take 620.2 um (two 191.3 um strips
and two of 118.8 um), the line buffers 191.3 um, and the DAC channel, the
back-to-back gap, the pin channel and the halo under the line buffers
240 um, which leaves 369.7 um. The east column has no line buffers, so the
transposer channel is 661.0 um.

Pins
----

The ports and their order are D0's (C0's, A0's), on the same edges, placed
by C0's script (``flow/c0/pins.tcl``): the line input's 35 pins on the west
edge beside the pin channel, the mask stream's 71 on the east edge beside the
transposer channel, the 49 DAC pins on the south edge under the centre
column, and the 112 north pins over the centre column, 10 um inside its
edges. ``signoff/ginseng_hdc_e0.toml`` holds the ports and their order to
D0's final layout. The pin shapes move with the outline.

Power grid and IR drop
----------------------

The grid is A0's: Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um
pitch as the block's supply pins, and Metal5 straps 2 um wide at a 28 um
pitch over every memory, joining their Metal4 supply pins. The 512-word
macros have the same supply pins. E0 draws about D0's standard-cell
current (D0's 8.0 mW at the typical corner, so some 7 mA at 1.2 V), spread
over a wider core with more straps; D0 dropped 0.049% at sign-off, so the
pitch stays, and sign-off measures E0's drop against the 3% limit.

Clock tree and gating
---------------------

The tree is D0's: the root gates and D0's 23 stage gates in their row at the
die centre (``flow/clock_gates.tcl``), clusters of 8 and a skew bound of
0.15 ns, and the clock plan at the memories above, built with
``-latency_as_skew``. The die is about 2.17 mm wide, against C0's 1.78 mm, so
the tree's reach to the corners grows by about a fifth. D0's insertion was
1.520 ns, and the 0.7 ns of lateness at the read registers is built as skew
below the branches, not on the root, so we expect about 1.8 to 2.3 ns at
the slow corner against the cap of 3.0 ns. The skew bound holds the port
registers near the mean arrival, as in D0.

Spare cells
-----------

The specification asks for clusters of gates, a mux and a scan flop within
80 um of every cell, at about 2% of the cell area. Up to D0 the plan read
this as a spare gate or flop within 80 um. For E0 every cell (spares and ties
aside) must have a spare logic gate, a spare mux and a spare scan flop, each
within 80 um centre to centre.

On D0's layout the gates meet that (76.4 um), the muxes and flops do not
(97.4 and 89.5 um). Two things cause it. B0's clusters stand as one row of
cells, 31 um long for a lean cluster and 41 um for a full one, and B0's
cover counts a cell as reached from either end of that row, so in effect a
cell may lie some 91 um from the middle, where the flop stands, and more
from the mux at the east end. And the flop is left free for the tree, so the
first legalization puts it wherever a gap of its 16.8 um opens, up to 60 um
from its gates on D0. E0 removes both:

* Each cluster stands compact on two neighbouring rows at its place: the
  flop between its ties on one, the gates with the mux in the middle on the
  other, all within about 4 um of the place. Its cells are FIRM from then
  on, so legalization, the tree and the repairs move other cells and never
  a spare (``flow/e0/spares.tcl``).
* B0's full clusters over the lanes and the drop table stay, C0's ungated
  clusters beside the core registers and each lane stay, with their flops on
  the free clock, placed at the centre of their registers and held there
  (C0 and D0 move one that falls on a memory's keep-out), and the lean clusters are placed by a cover counted from
  each place at 77 um, 3 um inside the limit for the cluster's own size. A
  last pass at placement, after the repairs there, gives any cell more than
  78 um from the nearest spare gate, mux or flop (each kind counted alone) a
  cluster of its own, whose flop joins the chain beside it. The check then
  measures the cells as placed, so a cell that the cluster's own spread of
  up to 4 um puts over 80 um fails it.
* After the tree each spare flop takes its nearest leaf with room by its
  nets alone, as in C0, never a leaf of the late read registers
  (``flow/e0/cts_spares.tcl``). It stays in a chain, and no chain begins or
  ends on a read register.

The reach, not the cell count, sets the number of clusters. A hexagonal cover
at 77 um places one cluster for every 15,400 um2 that holds cells, and E0's
cells spread over about 1.8 mm2 beside the memories at 52%, so E0 needs at
least about 120 places; narrow channels (the 60 um pin channel, the 100 um
DAC channels) cover worse than a hexagonal lattice. On D0's layout, as a
stand-in before E0's existed, these hooks gave 140 clusters (2.92% of the
cell area) against D0's 101 (2.19%). On E0's own layout a greedy cover
needed 215 clusters (4.17%, run ``e0-4``); the lean clusters are therefore
placed by a lattice cover at 76 um over the open places, which is then
shrunk place by place while every cell stays covered. That gives 164
clusters (42 full, 122 lean), 18,035 um2 or 3.25% of the cell area, with
gate, mux and flop reaches of 76.1, 77.5 and 77.6 um (run ``e0-7``). E0
therefore spends more than the specification's "about 2%" on spares: on a
core this sparse the full reading cannot be held with less, and the plan
keeps the reach. The floorplan check measures the three reaches on every
level and fails E0 when one is over 80 um; A0 to D0 keep their released
layouts, and the check reports their figures as misses of this reading.

Checks
------

* ``signoff/ginseng_hdc_e0.toml`` holds E0 to its locked limits (A0's
  without A0's die goal, with the scaled selection goals), E0's testbench,
  and a frozen table against D0's final layout that keeps the ports and
  their order.
* E0's synthesized and final netlists are proved equal to E0's RTL, and
  E0 built for 1,280 nozzles, synthesized, to D0's RTL (``make e0-equiv-d0``).
* ``make own-checks REV=e0`` runs A0's own checks on E0: four-state reset,
  the floorplan check with E0's outline (aspect and utilization as A0's)
  and the three spare reaches, clock insertion, TopMetal2, idle power with
  its own activity, the scan shift of every chain through D0's gates, the
  spare-leaf check, the free-spare test and B0's clock-plan check.
* Each layout is judged at placement and at global route, with slow-corner
  timing and the congestion map, before detailed routing.
* ``make handoff`` writes E0's views and holds its ports and pin order to
  D0's.

As built
--------

Run ``e0-7`` is E0 (run records *E0: the 2,560-nozzle derivative* and *The
three RTL mends, laid out in every level*). It
follows this plan with three changes that the runs called for:

* The clock plan is asked before the placement's timing repair as well as
  ahead of the tree, and on the 512-word memories alone. On all ten, the
  placement's repair buffered a sample memory's long read net inside D0's
  fence, and the plan's rule that each read pin reaches its register
  directly then stopped the tree step (``e0-1``).
* No scan chain begins or ends on a late read register, and no spare flop
  takes a late register's leaf: a chain starting on one, and a spare flop at
  a chain's end on such a leaf, broke sign-off's port skew of 0.5 ns
  (``e0-2``, ``e0-3``). The port buffers of B0 stand before the tree, since
  the repairs folded ``line_last``'s buffer into its gate (``e0-2``).
* The lean spare clusters are placed by the lattice cover above instead of
  the greedy one (``e0-4``: 215 clusters).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - E0 (``e0-7``)
   * - worst read setup, slow (ns)
     - about +0.40
     - +0.494 (``u_mask_buf1`` into the streamer)
   * - hold, fast (ns)
     - positive
     - +0.029
   * - lateness of the read registers over their branch (ns)
     - 0.7
     - 0.67 to 0.82
   * - insertion at the slow corner, latest (ns)
     - 1.8 to 2.3
     - 2.438, a state bank's read register (mean 1.651)
   * - tree buffers and inverters, clock gates
     - about D0's 849, 43
     - 888, 43
   * - global route overflow, router markers
     - 0, 0
     - 2 gcell edges into the layer adjustments' reserve with free
       tracks, 0
   * - spare clusters, share, gate/mux/flop reach
     - about 120 or more, about 3%
     - 164, 3.25%, 76.1/77.5/77.6 um
   * - ``power_mw``, idle share
     - no goal
     - 9.96 mW, 11.23%
   * - static IR drop
     - within 3%
     - 0.05%

Insertion came out above the plan's range. The mean rose from 1.498 ns in
``e0-3`` to 1.651 ns in ``e0-7``, whose 164 spare flops are held in their
clusters across the die instead of moving to the tree, and the late read
registers stand 0.80 to 0.82 ns behind their branch. It stays 0.56 ns
inside the 3.0 ns cap. Power is 2 mW above D0's, since a line moves twice
the nozzles through the lanes, the transposer and the memories in the same
time, and the tree spans a die 45% larger.

E1, the metal-only respin of E0
===============================

Bar makers trim each channel of the 2,560-nozzle head, and a trim that
clips the waveform at 0 or 4,095 changes the drop volume with no sign at
the registers. E1 adds STATUS[15:12] CLAMPED, a sticky bit per channel set
by a clamp in that channel, and CONFIG[11:8] METAL_REVISION, which reads 1
(*ginseng-hdc interface*, E1 stepping). E0's base layers are frozen, so E1
takes both changes in metal alone, from E0's spare clusters and ties, as B1
did on B0: no instance is added, moved or resized, no clock pin moves, and
every layer up to Cont matches E0 by layout XOR. Each change is one ECO step
and is held under 30 spare cells on its own. E1 meets every target of E0 at
137.5 MHz. The RTL, reference model and testbench changes are one patch,
``eco/e1_status.patch``, applied after E0's.

Where the new logic stands
--------------------------

The four channels' offset and output stages stand at the south edge (the
output registers about 45 um from it, between x = 990 and 1,260 um). The
core registers' read register ``reg_rdata`` stands in the middle of the
centre column (bits 8 to 15 near 1,050, 650 um), and the sticky status bits
above it (LATE_CODES at 1,025, 845 um). So the new paths run 500 um to 1 mm,
not the 1.2 to 1.4 mm that a read register at the north end would need. The
south channel carries 78.5% (west) and 72.5% (east) of its tracks in E0, and
D0's fenced read registers stand in it. The lean clusters there hold a
nand2, a nor2, an inverter, a mux2 and a flop each. The or2, and4 and nor2b
stand only in the 42 full clusters, by the lanes, the drop table, the
streamer and the core registers.

CLAMPED at gate level
---------------------

A channel clamps when its offset stage's sum ``offset_sum`` is out of range,
and the output register loads the clamped code when the channel's offset
token ``offset_token`` and ``output_load`` are both high. The sum has 15
bits and runs from -2,048 to 10,235, so a negative sum has bits 14 to 11
set, and a sum is out of range exactly when bit 13 or bit 12 is set. The
RTL's event is therefore ``output_load & offset_token & (s13 | s12)``, and
an assertion holds bits 13 and 12 set with bit 14 at every token. The held
output after an end-of-waveform sample, REST and the clearing sequence all
load without the offset token, so they never set a bit.

E0 has, for every channel, the nand of the token and the load (the select
of the output register's input), and in channel 0 a net of ``~(s13 | s12)``.
Each channel ``c`` takes:

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Where
   * - nor2 (channels 1 to 3)
     - ``in_range`` = ``~(s13 | s12)``; channel 0 uses E0's own net
     - beside the offset stage
   * - nor2
     - ``event`` = ``~(~(token & load) | in_range)``
     - beside the offset stage
   * - spare scan flop
     - bit 12 + ``c``, on the ungated core clock, reset by the core reset
     - between the channel and the read
   * - nor2 or nor2b
     - ``clear`` = STATUS write and ``reg_wdata[12 + c]``: a nor2 of E0's
       complements of both where E0 has the data bit's complement, else a
       nor2b of the write's complement and the data bit
     - by the STATUS write's driver
   * - nor2b
     - ``keep`` = ``bit & ~clear``
     - near the flop
   * - or2
     - next value ``event | keep``: a set wins over a clear
     - near the flop
   * - mux2
     - ``reg_rdata[12 + c]``'s next value: the bit on a STATUS read, else its
       value in E0
     - beside ``reg_rdata``

The four read muxes share one nand2, ``~(register read & index 1)``, where
the register read is ``reg_access & ~reg_write`` with ``reg_addr[13:4]`` = 0,
so TABLE1, the sample words and the unmapped offsets never select the bit.
A read of STATUS loads 0 into ``reg_rdata[15:12]`` in E0, since no field
answers there, so the muxes change nothing but that read. The nets that the
gates join are found by their function: the step evaluates every net that
depends on the crossing's access, direction and address registers alone,
or on a channel's token, the DAC phase and the sum's bits 13 and 12, over
all their values, and takes the nearest net that equals the decode. The
STATUS write is the one that clears LATE_CODES, ``reg_access & reg_write``
with the address decode, where ``reg_access`` is a one-cycle pulse that the
core reset clears, so an access held over a core reset never clears a bit.

That is 28 spare cells: 7 gates in the channels, 4 flops, 4 clears by the
STATUS write, 8 gates near the flops, 4 muxes and the nand2 at the read (6 for channel 0, 7 for the
others, and the shared nand2). A first count that took bit 14 into the
event and built the logic from the lean clusters' gates alone came to 32 and
more; the arithmetic above saves a gate in three channels, and the full
clusters' nor2b and or2 save two per bit. The full clusters that lend them
are no longer whole (below).

The flops and their clocks
--------------------------

Each bit's flop must see an edge at every STATUS write and at every output
load of its channel. The channels' stages sit behind D0's gates (the
channels' branch and each stage's own gate), which stop when the channels
are idle, and the core registers' configuration branch runs only while an
access is in progress. So the flops must be on the ungated core clock, where
E0 has 17 spare flops. A nearer flop on a gated branch would need its clock
pin moved in metal to an ungated leaf: that leaf would drive one more
register than the tree was built for, the frozen table would need a
clock-tree exception, and the leaf's skew, hold and insertion would have to
be measured again. The paths have slack to spare, so a farther flop costs
only wire.

The step takes, for each channel in turn, the free ungated flop nearest the
centre of its event gate, its read register and the STATUS write, among
those whose cluster still has its nor2b and or2, so that the keep and next
gates stand beside the flop. Each clear stands by the STATUS write's driver,
a size-1 gate that the four share. As built (run ``e1-6``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Flop, leaf
     - To ``reg_rdata``
     - To the event gate
     - Clock at slow, fast
   * - 12
     - ``spare_135_flop``, ``clknet_leaf_16_core_clk``
     - 125 um
     - 240 um
     - 1.545, 0.677 ns
   * - 13
     - ``spare_105_flop``, ``clknet_leaf_19_core_clk``
     - 455 um
     - 880 um
     - 1.534, 0.679 ns
   * - 14
     - ``spare_143_flop``, ``clknet_leaf_19_core_clk``
     - 479 um
     - 994 um
     - 1.535, 0.680 ns
   * - 15
     - ``spare_141_flop``, ``clknet_leaf_19_core_clk``
     - 500 um
     - 674 um
     - 1.535, 0.680 ns

Each flop's clock arrives with its leaf's other sinks (within 2 ps), with a
slew of 62 to 64 ps at the slow corner. Taken for the reach they kept, two
flops of lean clusters left their nor2b and or2 370 um and more away and the
clear's path 0.687 ns short (run ``e1-5``), and four clears beside their
flops hung 211 fF on the shared STATUS write gate (``e1-4``). Each flop's
reset pin moves from its cluster's tie to the nearest copy of the core reset
that the sticky bits use, and each keeps its place in its scan chain.

Because the flops run at every edge, a clamped sum held in a stopped offset
stage would set a bit again on every output load if the offset token stayed
high while the token's clock stopped. The tokens are registers of the
channels' branch, not of the stages' own gates, and the token falls on the
edge after its sample. The RTL asserts at every clamp event that the
channels' gate is enabled, so that the branch runs on that next edge
(``clamp_event_single``), in every run of the bench on the RTL.

METAL_REVISION at gate level
----------------------------

A read of CONFIG loads 0 into ``reg_rdata[11:8]`` in E0. Beside each of the
four registers a spare mux2 takes the register's D net on A0 and a tie of
its own cluster on A1, with the CONFIG read on its select. The tie is high
for bit 8 and low for bits 9 to 11, so the bits read 1, and a later metal
change sets any revision by moving ties alone. The mux is the only spare
kind that takes a tie in one gate this way. The CONFIG read is
``nor2(~register read, nand2(addr[1:0] = 3, addr[3:2] = 1))``, from three
nets of E0's decode, the register read again with ``reg_addr[13:4]`` = 0.
That is 6 spare cells. Writes to CONFIG change nothing, since no register
loads from them.

Spares and their reach
----------------------

Each spare but the flops is the nearest free one of its kind that keeps the
cells around it within 80 um of another free spare of its class (gate, mux
or flop), among those within 60 um of the nearest; where none does, the one
that leaves the smallest gap. The spare cells stand about 76 um apart in each
kind's lattice, so taking a mux or a flop where no other covers its cells
leaves a gap of 105 to 150 um, and the two changes take eight muxes and
four flops in full clusters. After E1, measured on E0's placement with the
taken cells counted as cells (``make e1-free-reach``), every cell is within
76.1 um of a free spare gate, 147.0 um of a free mux and 105.9 um of a free
flop, and the lanes and drop table within 156.1 um of a whole full cluster
(34 of 42 remain whole). The mux, flop and full-cluster
figures are over the 80 um that E0 holds, which four bits of CLAMPED and
four tie-set bits of METAL_REVISION leave no way to keep; a later metal
change there must reach farther.

Timing budget
-------------

At 7.272 ns and the slow corner, an event path has two gates in the channel,
up to 1 mm of wire from a size-1 nor2 (about 0.17 fF/um, 170 fF, inside the
300 fF that the cell allows), and two gates near the flop: about 2.5 to
4 ns, against about 5.5 ns from a token launched at 1.3 ns to a flop
clocked at 1.65 ns. The read paths into ``reg_rdata`` keep 1.4 to 2.0 ns in
E0 and lose the delay of one mux2 and its wire, 0.4 to 0.8 ns. Hold on the
read paths falls by up to 0.07 ns where the mux's select is the faster
path. The steps' timing records (run ``e1-6``, the platform's extraction
with 12% more wire capacitance at slow and 12% less at fast, which reads
E0's worst hold at -0.035 ns where sign-off reads +0.029 ns):

.. list-table::
   :header-rows: 1

   * - Path
     - E0
     - E1
   * - the four bits' D (event, clear), setup, slow
     - 
     - +1.407 to +2.170 ns
   * - ``reg_rdata[12]`` to ``[15]``'s D, setup, slow
     - +1.532 to +1.537 ns
     - +0.779 to +1.184 ns
   * - ``reg_rdata[8]`` to ``[11]``'s D, setup, slow
     - +1.189 to +1.507 ns
     - +0.607 to +1.071 ns
   * - the four bits' D, hold, fast
     - 
     - +0.329 to +0.414 ns
   * - ``reg_rdata[8]`` to ``[15]``'s D, hold, fast
     - +0.228 to +0.300 ns
     - +0.218 to +0.425 ns

Sign-off's slew, capacitance, recovery and removal checks cover the long
new nets and the flops' reset pins.

Checks
------

* ``make e1`` builds E1: sources with ``eco/e1_status.patch`` in
  ``build/e1/src``, their synthesis against E0's constraints and its proof,
  E0 to GDS, the free-spare test, the two ECO steps on E0's routed database
  (``flow/eco_clamped.tcl``, ``flow/eco_metal_revision.tcl``), and the proof
  of E1's netlist against the patched RTL.
* Each step fails at 30 spare cells or more, on a new, moved or resized
  instance, and on a route marker, antenna fault or open. It records the
  spares it took, their distance to the nets they join, and the paths it
  touched for the timing records (``make e1-timing``, which also measures
  the flops' clock pins).
* ``signoff/ginseng_hdc_e1.toml`` holds E1 to E0's limits with a frozen
  table against E0's final layout that keeps ports, placement, base layers,
  clock tree, pins, pin order and outline, with no exception. Its testbench
  is E0's on the patched RTL, with E1's directed cases and the clipping
  workload chained after A1's and B1's in the run ``a1_b1_e1``, since
  sign-off takes twelve runs.
* ``make e1-masked-equiv`` proves E1's RTL with STATUS[15:12] and
  CONFIG[11:8] read as 0 equal to E0's RTL; with CONFIG[11:8] left unmasked
  it fails.
* ``make own-checks REV=e1`` runs E0's own checks on E1, the base-layer XOR
  against E0 through Cont, the masked proof and the free-spare reach.
