============================================
Idle gating, spare leaves and the RTL freeze
============================================

Run ``power-1`` left idle power at 20.06% of printing, against 15%. The
sequencer, the line input's input registers and the crossing's core-side
copies were clocked on the ungated branch while idle. Three root gates were
added in the RTL (sequence, capture and access, see *ginseng-hdc design plan*,
Gating), and the four runs below took the block from that change to the frozen
layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Idle / printing (typical)
     - Result
   * - ``route-2a``
     - three new gates
     - 2 (placed stage)
     - 1.151 / 13.907 mW, 8.27%
     - CI's placed-stage check fails on the overflow
   * - ``route-2``
     - top strip blocked beyond the north ports
     - 0
     - 1.118 / 13.548 mW, 8.25% (8.26% between sheets)
     - whole sign-off PASS; 96 of 99 spare flops behind a gate
   * - ``route-3``
     - every spare flop on the ungated branch
     - 0
     - 2.476 / 14.941 mW, 16.57%
     - idle-power check fails
   * - ``route-4``
     - spare flops ungated only where that branch reaches
     - 0
     - 1.395 / 13.884 mW, 10.05% (10.05% between sheets)
     - all own checks pass; whole sign-off in ``06_signoff_frozen``

Overflow at the die margin
==========================

The first layout of the new netlist ended global routing with two Metal4 edges
over capacity, both in the 10 um west margin beside the south-west corner of
state bank 1::

    violation type: Vertical congestion
        srcs: net:clknet_4_0_0__00583_ ... net:u_nozzle_select.bank_read_data1\[11\] ...
        comment: capacity:21 usage:22 congestion:1
        bbox = (0.0000, 1065.6000) - (7.2000, 1072.8000) on Layer -

The nets' guides ran from flops at y = 1,237 um, in the top strip above the
bank, round its west end to the selection channel below. The placer had filled
the empty west end of the top strip with selection logic. The top strip is now
blocked above each north memory beyond 200 um from the centre column, which
still holds the core registers, the AHB slave and the crossing under the north
ports. Global routing then ended without overflow, and the wire length after the
tree fell from 3.64 m (``route-2a``) to 3.39 m (``route-4``).

Spare flops and the ungated branch
==================================

A review of the gating change found that spare flops now mostly hung behind a
gate: each took the leaf of the nearest core-clock flop. The clock-insertion
check, extended to the spares' leaves, read 96 of 99 behind a gate on
``route-2``. The sticky status bit of the second metal change must be set while
printing and cleared while idle, which needs a flop on the ungated branch.

Hanging all 99 spare flops on the ungated branch (``route-3``) spread that tree
over the whole die, and idle power doubled. Spare flops now take the ungated
branch only within 80 um of an ungated register, where that tree already runs:
15 of 99 in ``route-4``, three in the top strip and the rest along the centre
column and at its east edge. Idle power rose by 0.28 mW over ``route-2``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (router)
     - Core clock insertion, slow (own check)
     - Spare flops ungated
   * - ``route-2a``
     - +0.426 ns
     - not run
     - not run
   * - ``route-2``
     - +0.974 ns (sign-off +0.874, hold +0.046)
     - 1.032 ns
     - 3 of 99
   * - ``route-3``
     - not recorded
     - 0.966 ns
     - 99 of 99
   * - ``route-4``
     - +0.967 ns
     - 1.036 ns
     - 15 of 99

Not run: the whole sign-off on ``route-3``, and the idle-power breakdown by
instance on any of these runs.
