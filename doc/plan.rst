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
synchronizer. The AHB side sees the core reset through a third synchronizer on
its ungated branch. The AHB address-phase registers take ``ahb_hresetn``
directly, whose release is synchronous to ``ahb_hclk`` and timed as an input, so
an access in the first cycle after the reset is captured. The minimum reset
lengths of the specification (80 ns) cover two synchronizer stages of the slower
clock with margin.

Size
====

The specification estimates about 32,000 cells. The plan keeps that estimate
and sets the planned ceiling, the specification's planned size of 64,000
cells, at twice it, because synthesis settings alone move the count by half;
the sign-off's size check allows 1.5 times the ceiling. The synthesized
netlist holds 23,993 cells without buffers and ties (26,342 in all, run
``route-4``).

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
Gating), and stitched into a chain. In run ``route-4`` the count came to 99
clusters (10 full, 89 lean), 10,386 um2 or 1.9% of the cell area, with every
cell within 77.2 um and 15 spare flops on the ungated branch:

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
     - 29
     - 12
     - 27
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
     - 3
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
   * - and4 with a tie high
     - clear: the STATUS decode, the register write and ``reg_wdata[10]``
   * - nor2b
     - hold: the bit and not the clear
   * - or2
     - next state: the event, or the hold (set wins)
   * - spare scan flop
     - the bit, on the ungated core clock, its reset pin moved from the tie
       to the synchronized core reset

That is 9 spare cells. The bit's flop output replaces the tie on the
STATUS[10] read net, which A0 keeps for this (``u_segment_short_tie`` in the
synthesized netlist, a tie of the layout's tie repair on the a22oi of the
STATUS read decode in the routed A0). The tie cell stays in place,
unconnected. The same decode net and the register write also gate the clears
of bits 8 and 9, which is how the step finds them. Both flops keep their scan
connections. The event's gates come from the streamer's full cluster and
lean clusters beside it, the bit's from the core registers' full cluster, so
the first change keeps every lane's cluster.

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
