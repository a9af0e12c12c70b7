==========================
B0, the 165 MHz grade
==========================

B0 is A1's function on a new layout in A0's footprint, closed at 6.06 ns
(design plan, B0). Runs ``b0-1`` to ``b0-6`` led to it. Each was a whole
layout to GDS in ``build/b0`` (about three minutes on 8 threads), judged by
sign-off's timing checks (``--only slack,electrical,clocks,frozen``, about
six minutes); ``b0-6`` then had the whole sign-off run with ``--record``.

Runs
====

``b0-1``: A0's floorplan and flow with B0's netlist and constraints. Sign-off
met 6.06 ns by 0.017 ns at ``u_mask_buf1``'s read into
``u_mask_streamer.read_data1[0]``: the macro's clock-to-output ends at
6.652 ns against a required 6.669 ns, with the read register clocked 0.087 ns
before the macro. 512 of the 518 endpoints under 0.3 ns were the memories'
read registers::

    setup/func/slow_1p08V_125C  0.017469 ns  u_mask_buf1.u_macro/A_DOUT[0] to u_mask_streamer.read_data1[0]
    hold/func/fast_1p32V_m40C   0.056152 ns  u_core_regs.sample_wdata[26] to u_sample_mem0.u_macro/A_DIN[26]

``b0-2``: the clock plan at the memories. The read registers' clock pins ask
0.35 ns of latency before the tree, which builds it as skew (the tree
builder: "latencies asked span 350.0 ps, the tree is off by up to +28.9
ps"). Setup rose to +0.331 ns, but the electrical check failed: the repair
after the tree folded ``line_last``'s inverter into the gate behind it
(``port_buffers: 1 ports meet logic with no buffer or pad between:
line_last``).

``b0-3``: each port's repeater kept from the tree on. Electrical passed; setup
+0.112 ns at ``u_core_regs.reg_rdata[4]`` from ``sample_addr[0]``, whose first
stage was a 0.638 ns hold delay put on the register's output for the sample
memories' bit masks. Every read now had 0.31 ns or more.

``b0-4``: the memories' clock pins also asked 0.15 ns earlier. The tree
builder still reported a span of 350 ps, so it built no negative latency at a
macro; the idea was dropped. This run also took in spare scripts that were
being written, so its slack is not compared.

``b0-5``: B0's spare and tie plan (full clusters over the lanes and drop
table, reach to spare gates and flops alone, tie nets within 8 loads, spare
flops on their nearest leaf, memory ties shared by bus). Setup +0.371 ns, hold
+0.072 ns; ``reg_rdata`` had 0.621 ns here, since the repair had placed the
hold delay elsewhere.

``b0-6``: nets that feed memories and logic split before the tree (169 nets),
so that the memories' hold delays stay on their own branch. Setup +0.395 ns
(a read of ``u_sample_mem1``), hold +0.079 ns (into ``u_state_bank0``);
``reg_rdata`` at 0.492 ns. This is B0 as built.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Verdict of the timing checks
   * - ``b0-1``
     - A0's flow, B0's netlist and constraints
     - +0.017
     - +0.056
     - pass
   * - ``b0-2``
     - clock plan, read registers 0.35 ns later
     - +0.331
     - +0.048
     - electrical fails (``line_last``)
   * - ``b0-3``
     - port repeaters kept
     - +0.112
     - +0.054
     - pass
   * - ``b0-4``
     - memory clocks asked earlier
     - not judged
     - not judged
     - dropped (not built)
   * - ``b0-5``
     - spare and tie plan
     - +0.371
     - +0.072
     - pass
   * - ``b0-6``
     - memory inputs split
     - +0.395
     - +0.079
     - whole sign-off, below

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b0-1``
     - ``b0-6``
   * - Worst read of a memory, setup (ns)
     - 0.017
     - 0.395
   * - Endpoints under 0.3 ns
     - 518
     - 0
   * - Read registers after their memory's ``A_CLK``, latest arrivals (ns)
     - 0.031 to 0.193
     - 0.484 to 0.563
   * - Worst hold, fast (ns)
     - 0.056
     - 0.079
   * - Memory tie cells
     - 1,516
     - 414
   * - Spare clusters (full, lean), reach to gates and flops
     - 99 (10, 89), 79.9 um
     - 113 (35, 78), 75.6 um
   * - Largest tie net (loads)
     - 17
     - 8

Sign-off of ``b0-6``
====================

The whole sign-off run with ``--record`` on commit 9bcaa69, 8 threads::

    PASS  slack        42 of 42 items passed, 185 s
    PASS  frozen       4 of 4 items passed, 250 s
    PASS  power        4 of 4 items passed, 500 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  lvs          11 of 11 items passed, 808 s
    figures: ... synth_cells=26192 ... cell_area_um2=5.6046e+05 ... power_mw=13.882 period_ns=6.06 setup_slack_ns=0.39516 hold_slack_ns=0.079254 ...
    SIGNOFF PASS ginseng_hdc_b0: 30 passed; not applicable: rebuilt, levels, faults, record

::

    setup/func/slow    0.3952 ns  u_sample_mem1.u_macro/A_DOUT[3] to u_wave_channel1.read_word[3]
    hold/func/fast     0.0793 ns  u_nozzle_select.g_lane[2].u_select_lane.state_writeback[4] to u_state_bank0.u_macro/A_DIN[20]
    setup/shift/slow  26.7320 ns  mask_ready to u_mask_streamer.mask_data[13]
    drop/VDD           0.0876 %   drop/VSS 0.0769 %
    mutants            29 of 30 and 20 of 20 caught; lines 100%, branches 98.9%
    frozen             ports, pins, pin order, outline: 0 changes against A0

While that run's DRC check was going, a second sign-off of B0, started by
mistake, used the same output folder for about half an hour and was then
stopped. The figures above come from checks that had ended before it
started. The DRC, LVS and antenna checks were therefore run again on their
own on the same layout (``--only drc,lvs,antenna``, 6 threads), all
passing, and the release run repeats the whole sign-off from a clean
checkout::

    PASS  antenna      1 of 1 items passed, 66 s
    PASS  lvs          11 of 11 items passed, 777 s
    PASS  drc          3 of 3 items passed, 2425 s

Own checks
==========

``make own-checks REV=b0`` on the same layout, every one passing::

    pass  start utilization 51.8%, cells with scan and macros (target 52%)
    pass  every cell within 75.6 um of a spare gate or flop, ties left out (limit 80 um)
    pass  every tie net within 8 loads, largest 8, 480 tielo and 666 tiehi
    pass  every one of 866 cells of the lanes and the drop table within 76.8 um of a full cluster (limit 80 um), 35 full clusters
    pass  8 chains of 8 hold 4511 of 4511 flops
    pass  insertion 1.783 ns within 3.0 ns
    pass  113 spare flops on leaves of the core clock, 2 of them on the ungated branch (nearest_leaf)
    pass  no TopMetal2 shape in build/b0/layout/final.gds, so TM2.bR has nothing to hold
    workload    18.150 mW    idle 1.816 mW    between 1.817 mW
    ratio     idle      10.01%  (limit 15.00%)
    chain 0..7: 628, 630, 629, 628, 628, 628, 629 flops on core_clk, 111 on ahb_hclk, shifted
    pass  113 of 113 spare flops on their nearest leaf with room (within 2 um), farthest 304.2 um, 111 on gated branches
    lateness of 544 read registers over their branches: min 0.308, median 0.375, max 0.409 ns
    read register skew over the memories: 0.484 to 0.563 ns
    CLOCK-PLAN PASS

The four-state reset check passed on B0's sources. B0's synthesized netlist
and its final netlist were each proved equal to the patched RTL (``make
b0-equiv-synth``, ``make b0-equiv``). The gate-level runs of the idle-power
check clocked the core at 6.06 ns, and the window script measured that
period in each window.

Not run for B0: no metal change was tried on its spares, and the
synchronizers' MTBF at 165 MHz was not computed.

Release runs
============

The first run of ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit bb6fc85 (empty ``build/`` and home) ended with exit 2 after
3,669 s. All three sign-off runs passed with the release bars, and the own
checks of A0 and B0 passed, but A1's stopped at once::

    mv: cannot stat 'build/synth/inputs.sha256.new': No such file or directory
    make[1]: *** [tools/synth.mk:36: build/synth/inputs.sha256] Error 1

The own checks of the three versions ran side by side, and each make run
rewrites the stamps that it passes through by way of one temporary name, so two
of them raced on it; the hand-off then missed A1's idle-power log.
The stamp writers now take temporary files of their own (commit 6a37148),
and A1's own checks run after A0's, beside B0's (commit b9556b8). In the same
checkout, A1's own checks and the hand-off then passed.

Run ``release-1.1``, the same on a clean checkout of commit b9556b8, ended
with exit 0 after 4,405 s. Its A0 and A1 DEFs equal release 1.0's and its
B0 DEF equals ``b0-6``'s (same SHA-256)::

    PASS  drc          3 of 3 items passed, 1357 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ginseng_hdc_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ginseng_hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    own checks a0: passed
    own checks a1: passed
    own checks b0: passed

