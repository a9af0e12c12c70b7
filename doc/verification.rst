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

Each run is one plusargs entry of ``design.json``; all eleven take about 12 s
in Verilator.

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
       from a random start state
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

Coverage and mutants
====================

The runs reach 100% of the RTL's lines and 98.8% of its branches (run
``route-4``). The four branches not reached are a SELECT_MAX write in the same
cycle as a selection ends (``core_regs``), the hold branches of the drop table
and of the line input's input registers, which their clock gates never clock
without a load, and the reset synchronizer's ``test_mode`` bypass.

Of the mutants that the sign-off check draws, 29 of 30 and 19 of 20 in
control logic are caught (run ``route-4``). Two more were proved to change no
output and replaced: the sequence gate's enable stuck at 1, and an address bit
of a TRIM write decode. Two survive, and no legal input shows them:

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
   * - ``rest_level`` without reset
     - It acts only when a DAC output loads. After a reset the divider stays
       stopped until the clearing strobe, and that edge sets it.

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
       spare reach and share
     - a placed DEF with ``u_state_bank1`` turned MX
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
       (16.57%)
   * - ``flow/handoff_check.tcl``
     - ``handoff``
     - Every hand-off view reads back with every pin of the abstract, and no
       loaded net lacks parasitics at either corner
     - copies of the views with ``line_valid`` renamed in the fast Liberty
       view, and with its net taken out of the slow and then the fast SPEF.
       The first runs showed that a port net without parasitics stopped the
       script with an error, and that the fast corner's count read the slow
       parasitics; both are mended

The SDC sets no clock-path slew limit, so no clock-slew check of the project's
own is needed; the sign-off command holds clock-pin slew at the typical corner.
