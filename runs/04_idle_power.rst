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

Not counted: glitch power (the simulation has no delays), and idle after a
printed sheet (the idle run is the state after reset with nothing loaded).
