==================================
Sign-off of A0 (decaps) and of A1
==================================

Run ``route-5`` is A0 rebuilt with decap cells by the clock roots and in the
drop table's band (commit 422621e; the layouts are the same on every commit
from 4af1f5c on), signed off by the whole sign-off run on commit 38910a6. Run
``eco-1`` is A1 built on it by the two ECO steps (``runs/08_a1_eco.rst``),
signed off with ``--record`` on commit 14a854a. A0's run was not recorded:
its figures stay within 2% of ``route-4``'s rows, which its own record check
confirmed (``PASS record 19 of 19``). The clean checkout's release run is in
*ginseng-hdc release notes* (Release 1.0).

Verdicts
========

A0, 41 minutes on 8 threads (the DRC check, the last to end, at 2,459 s)::

    PASS  lvs          11 of 11 items passed, 828 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=12.304 period_ns=7.272 setup_slack_ns=1.0633 hold_slack_ns=0.048631 ...
    SIGNOFF PASS ginseng_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1, 43 minutes on 8 threads::

    PASS  frozen       7 of 7 items passed, 248 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  lvs          11 of 11 items passed, 892 s
    PASS  drc          3 of 3 items passed, 2593 s
    figures: bench_select_cycles=213 ... power_mw=12.31 period_ns=7.272 setup_slack_ns=0.88376 hold_slack_ns=0.047679 ...
    SIGNOFF PASS ginseng_hdc_a1: 30 passed; not applicable: rebuilt, levels, faults, record

A1's frozen check against A0: 0 cells added, moved, removed or resized, 123
nets rerouted; ports, placement, base layers, clock tree, pins, pin order and
outline unchanged.

Timing
======

::

    A0 setup/func/slow    1.0633 ns  u_core_regs.sample_addr[0] to u_core_regs.reg_rdata[14]
    A0 hold/func/fast     0.0486 ns  u_mask_transposer.collection[1224] to u_mask_buf1.u_macro
    A1 setup/func/slow    0.8838 ns  lane 2 table_index[5] through spare_95_and4 and spare_95_or2 to result[4]
    A1 hold/func/fast     0.0477 ns  u_mask_transposer.collection[1224] to u_mask_buf1.u_macro
    A1 setup/shift/slow  26.2917 ns

A1's worst path is the override's: the lane-2 index register drives 116 fF
to the and4 of cluster spare_95, 374 um away (0.85 ns at the register's
output), then the or2 drives the read decode.

Own checks
==========

A0 (``make own-checks``) and A1 (``make own-checks REV=a1``), every one
passing::

    A0 idle       1.708 mW of 15.359 mW, ratio 11.12% after reset and between sheets (limit 15%)
    A1 idle       1.710 mW of 15.371 mW, ratio 11.13% (limit 15%)
    insertion     1.489 ns (A0), 1.490 ns (A1) at the slow corner (limit 3.0 ns)
    spare reach   77.2 um (A0); 77.2 um to a free spare with 33 taken (A1)
    scan          8 chains, 4,495 flops, traced and shifted, both
    reset-X       RESET-X PASS, on rtl/ and on the patched RTL
    layers        no TopMetal2 shape, both
    XOR           185 layer/datatypes up to Cont equal

The idle figures are higher than ``route-4``'s 10.05%: the idle-power check
now reads its extraction back, so switching power carries the wires
(``runs/07_review_a0.rst`` found the same fault in the insertion check), and
the decap cells add their leakage.

Hand-off
========

``make handoff`` wrote both revisions' views, the chain order and the
reports copied from these runs; every view read back, A1's abstract and
Liberty pins equal to A0's, and the scan order equal line for line. From
``build/handoff/work/a0/summary.txt`` and the reports' ``sources.txt`` (A1's
are the same but for its own slack and idle figures above)::

    abstract: 1962.24 x 1319.22 um, 267 signal pins, 2 supply pins
    timing view slow: 366 arc sets, 0 of the abstract's signal pins missing
    scan order: 8 chains, 4495 flops listed, 4495 in the chain lengths
    sram test pins: 10 macros, 1218 BIST pins low and 10 A_DLY pins high, from 1228 tie cells
    parasitics slow: 427 drivers without parasitics, 0 of them loaded, 0 partly annotated
    views: all read back
    timing_func_setup_slow.rpt: worst slack 1.0633 ns     (A1 0.8838 ns)
    timing_func_hold_fast.rpt: worst slack 0.0486 ns      (A1 0.0477 ns)
    ir_VDD.log: drop 0.05 %    ir_VSS.log: drop 0.04 %   (A1 the same)
    idle_power.log: idle 11.12%, between 11.12%           (A1 11.13%)

.. image:: 09_routed.png
   :width: 480

The picture of ``route-5`` by ``make runs-picture``.

Release run
===========

Run ``release-1.0`` is ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit c3ea5d6, with an empty ``build/`` and home: exit 0 after
3,654 s. Its A0 and A1 DEFs equal those of ``route-5`` and ``eco-1`` (same
SHA-256); its GDS files differ only in their stream headers' dates. Both
sign-off runs with the release bars::

    PASS  drc          3 of 3 items passed, 1039 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ginseng_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ginseng_hdc_a1: 31 passed; not applicable: rebuilt, levels, faults

and the own checks and hand-off of both revisions passed with the figures
above (insertion 1.489 ns on A0 and 1.490 ns on A1).
