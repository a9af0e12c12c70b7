===========================
Sign-off of the frozen A0
===========================

Run ``route-4`` is ``make signoff`` on the frozen RTL (commit f604f8f) and the
frozen outline: synthesis and its proof, the layout to GDS, the placed
netlist's proof, the hand-off views, the whole sign-off run with
``--record`` and the project's own checks. It took 37 minutes on 8 threads;
the DRC check, the last to end, ended 1,933 s into the sign-off run. The
verdict::

    PASS  slack        42 of 42 items passed, 157 s
    PASS  drc          3 of 3 items passed, 1933 s
    SIGNOFF PASS ginseng_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed in the same run, so A0 is signed off.

.. image:: 06_routed.png
   :width: 480

The picture is made by ``make runs-picture`` from the final layout.

Timing, from the sign-off report
================================

::

    setup/func/slow_1p08V_125C   1.0633 ns   u_core_regs.sample_addr[0] to u_core_regs.reg_rdata[14]
    hold/func/fast_1p32V_m40C    0.048631 ns u_mask_transposer.collection[1224] to u_mask_buf1.u_macro/A_DIN[58]
    setup/shift/slow_1p08V_125C  26.326 ns   mask_ready to u_mask_streamer.mask_data[42]
    hold/shift/fast_1p32V_m40C   0.048655 ns (same path as func)
    port_skew/func/slow/core_clk 0.080 ns (at most 0.5), mean arrival 1.302 ns over 168 port registers
    slew/func/typ_1p20V_25C      63.2 ps (at most 150) at the clock pins

The closest hold path is the transposer's collection register into the mask
buffer's data pins at the fast corner, which the flow repaired with a 0.1 ns
margin; 49 ps remain after extraction.

Layout and power
================

::

    drop/VDD   0.044 % (at most 3), 0.528 mV
    drop/VSS   0.044 % (at most 3), 0.524 mV
    total      12.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lvs        compared 108068 instances, 35905 nets and 269 ports
    size       23993 cells (at most 96000), buffers and ties aside

DRC, LVS, antennas and routing have no fault. Coverage is 100% of lines and
98.8% of branches (339 of 343); the four branches not reached are a SELECT_MAX
write in the cycle in which a selection ends, the drop table's hold branch and
the line input's, which their clock gates never clock, and the reset
synchronizer's ``test_mode`` bypass.

Own checks
==========

::

    pass  start utilization 51.9%, cells with scan and macros (target 52%)
    pass  core 1942.08 x 1296.54 um, 1.498 to 1 (target 3:2)
    pass  every cell within 77.2 um of a spare cell (limit 80 um)
    pass  insertion 1.036 ns within 3.0 ns
    pass  99 spare flops on leaves of the core clock, 15 of them on the ungated branch
    ratio     idle      10.05%  (limit 15.00%)
    ratio     between   10.05%  (limit 15.00%)
    SCAN-SHIFT PASS
    RESET-X PASS

The sign-off command reads 12.3 mW over the workload run, with no window set
in its configuration, and the idle-power check 13.9 mW over the printing lines
alone; both use the final netlist at the typical corner.

The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC)
were written in the same run and read back::

    abstract: 1962.24 x 1319.22 um, 267 signal pins, 2 supply pins
    timing view slow: 367 arc sets, 0 of the abstract's signal pins missing
    parasitics slow: 427 drivers without parasitics, 0 of them loaded, 0 partly annotated
    views: all read back

The 427 drivers without parasitics are the spare cells' outputs and unused input
ports, which drive no wire.

Rebuilt from a clean checkout
=============================

``make signoff`` was then run on a fresh clone of commit 15f2e0e with an empty
``build/``. It rebuilt everything in 43 minutes and the sign-off run gave the
same figures (the record check compared all 19 with ``runs/signoff.csv``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ginseng_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

One own check failed there and not in the cached build: the idle-power
windows were made by the simulation's pattern rule, which ran tests named
``workload_window`` and ``idle_window`` and stopped with BENCH FAIL. The
windows now have explicit rules; ``make idle-power`` in that clone, from an
empty ``build/power``, then gave the same 10.05% and passed. The other own
checks passed in the clean build.

As a probe outside the flow, the kit's antenna deck was also run on the final
GDS in a stricter form, with every protection diode left out of the ratios (a
copy edited at run time, not kept in the project). It took 12 minutes and
found no violation; the layout holds no antenna diode, so the kit's own deck
and the strict one judge the same gates.

The hand-off read-back check was later seen failing on doctored copies of the
views (see *ginseng-hdc verification*, Own checks), which also showed that its
fast-corner parasitics count had read the slow parasitics. The same views of
``route-4``, read again with the mended check, pass at both corners. The
timing views were then rewritten without ``dac_clk`` declared at its port,
which had given that port arcs from itself that the read-back dropped; they now
hold 366 arc sets, with ``dac_clk`` and ``dac_sample`` timed from ``core_clk``.
