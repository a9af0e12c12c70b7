=====================
Idle power, first run
=====================

The project's idle-power check simulated the final netlist of run ``route-1``
for the testbench's ``workload`` and ``idle`` runs, cut a steady window out of
each (printing from the second strobe to the last; idle from 1 us after the
clearing strobe to 1 us before the last register read) and read each with
extracted parasitics at the typical corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard-cell power
     - Internal
     - Switching
     - Leakage
   * - workload
     - 14.393 mW
     - 12.604
     - 1.782
     - 0.0075
   * - idle
     - 2.887 mW
     - 2.477
     - 0.403
     - 0.0073

Idle is 20.06% of printing, against the limit of 15%, so the target is missed.
Every one of the 17 clock gates has its gated clock stopped in the idle run, so
the gates work; 60% of the idle power is flops on the ungated branches (the
sequencer, the line input, the crossing's core side, the core registers'
status and the AHB side) and 32% the clock tree down to the gates. Meeting the
limit needs gating nearer the root or over more of those flops, an RTL change
that the next round takes before RTL freeze.

A breakdown of the same idle window by top-level instance (own script in
the scratch area, same extraction and activity) shows where the 2.887 mW go:

.. list-table::
   :header-rows: 1

   * - Instance
     - Idle power (mW)
     - Flops
   * - clock tree above the gates and the ungated leaves
     - 0.890
     - 0
   * - ``u_fire_sequencer``
     - 0.605
     - 100
   * - ``u_reg_crossing``
     - 0.532
     - 141
   * - ``u_line_input``
     - 0.426
     - 59
   * - buffers and spare cells at the top
     - 0.221
     - 106
   * - ``u_core_regs``
     - 0.110
     - 247
   * - ``u_ahb_slave``
     - 0.046
     - 53
   * - everything behind the 17 gates
     - under 0.05
     - about 3,700

The limit is 2.159 mW (15% of 14.393), so about 0.73 mW must go. The crossing's
core-side copies of address, data and response (about 80 flops loaded only
during an access) and the line input's registers can move behind gates that
open on a request or a beat, and the sequencer's line timer and strobe delay
line behind one that opens while printing; the ungated part of the tree then
shrinks with them.

Not counted: glitch power (the simulation has no delays), and idle after a
printed sheet (the idle run is the state after reset with nothing loaded).
