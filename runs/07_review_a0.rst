==============================================
Clock insertion figure and decap cells on A0
==============================================

Two statements about the frozen A0 were checked on its final layout (run
``route-4``, ``build/layout/final.def`` and ``final.gds``) without changing
the layout. The insertion check was wrong and is mended. The reason given
for leaving decap cells out of the fill does not hold.

Clock insertion
===============

The README gave 1.30 ns as the sign-off's mean clock arrival at the port
registers and 1.036 ns as the latest arrival from the project's own check.
The latest arrival over all registers cannot lie below the mean over some of
them, so one of the two was wrong.

The own check extracted the final DEF with the platform's rules and timed
straight after. The extraction stayed in the database and never reached the
timer, so the tree was timed with pin loads alone. The same clock path shows
it (the capture side of ``u_mask_streamer.read_data1[52]``, net load in pF)::

    old check                    0.017  core_clk (in)
                                 0.040  clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
    slow SPEF                    0.119  core_clk (in)
                                 0.217  clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)

The sign-off's own slow extraction (``build/signoff/ginseng_hdc/parasitics``)
reads the kit's copy of the same rules file, which is identical to the
platform's and holds one model (``DensityModel 0``), so there is no
maximum-RC model to choose. It extracts with model 0, and its slow SPEF
carries ``*C_UNIT 1.12 PF`` (1 at typical, 0.88 at fast). The cut resistances
that it sets are the values of the tech LEF. The hand-off's slow SPEF is made
the same way (model 0, wire capacitance times 1.12 in the hand-off script).
The check now does the same: it extracts with model 0, raises the wire
capacitance by 12%, writes a SPEF to a temporary file and reads it back. With
``LAYOUT_SPEF`` set it reads that slow SPEF instead. It fails when the SPEF
cannot be read or leaves any driver of a clock net without parasitics.

.. list-table::
   :header-rows: 1

   * - Parasitics in the check (route-4, slow library, 5% late derate)
     - Earliest
     - Mean
     - Latest
   * - none reached the timer (check as it was)
     - 0.854 ns
     - 0.970 ns
     - 1.036 ns
   * - own extraction, nominal, written and read back
     - 1.257 ns
     - 1.344 ns
     - 1.434 ns
   * - own extraction, wire capacitance x1.12 (the check now)
     - 1.297 ns
     - 1.384 ns
     - 1.489 ns
   * - hand-off slow SPEF
     - 1.297 ns
     - 1.384 ns
     - 1.489 ns
   * - sign-off's slow SPEF
     - 1.297 ns
     - 1.384 ns
     - 1.489 ns

Means and ranges are over the 4,384 register clock pins of ``core_clk``; the
ten memory clock pins are also compared for the latest and none is later.
``make clock-insertion`` now gives::

    parasitics extracted, wire capacitance x1.12
    core_clk insertion at the slow corner: 1.297 to 1.489 ns (mean 1.384) over 4384 register clock pins, latest at u_nozzle_select.bank_read_data0[47]$_DFF_P_/CLK
    pass  insertion 1.489 ns within 3.0 ns
    pass  99 spare flops on leaves of the core clock, 15 of them on the ungated branch

The figure is 1.49 ns against 3.0 ns. The earlier own-check figures in these
records (1.01, 1.032 and 1.036 ns) had no wire parasitics either; on
``route-4`` that made 0.45 ns.

The sign-off's figure is a different quantity. Its clock report reads::

    port_skew/func/slow_1p08V_125C/core_clk  0.079976 ns (at most 0.5),
        u_mask_streamer.read_data1[52]$_DFF_P_/CLK at 1.222, mean 1.302; 0 of 168 port registers over

That is a mean over the 168 registers next to the ports, without the 5% late
derate, with the flow platform's copy of the standard-cell library (revision
0.1.3; the check reads the kit's, revision 0.1.4). The check's setting gives
1.298 ns at that pin. With the derate removed it gives 1.237 ns, and with the
platform's library as well 1.222 ns, the sign-off's value. So 1.30 ns (mean,
port registers, no derate) and 1.49 ns (latest of all registers, derated)
agree, and the README now gives the check's figure alone.

Seen to fail, each on the route-4 layout::

    INSERTION_LIMIT=1.4 make clock-insertion
    FAIL  insertion 1.489 ns over the limit of 1.4 ns
    make: *** [Makefile:78: clock-insertion] Error 1

    LAYOUT_SPEF=<slow SPEF without the net clknet_leaf_11_core_clk>
    FAIL  1 clock drivers without parasitics (from ...): clkbuf_leaf_11_core_clk/X

    LAYOUT_SPEF=<slow SPEF without the net core_clk>
    FAIL  1 clock drivers without parasitics (from ...): core_clk

    LAYOUT_SPEF=<no such file>
    FAIL  parasitics not read from ...: cannot read file ...

The spare-flop half of the check is unchanged and was not run again on its
earlier bad layouts.

The check needs no input beyond the DEF that ``make clock-insertion`` passes
it, so the make target stays as it is. It takes 56 s, against 36 s before.

Decap cells
===========

The layout's settings fill the rows with plain fill cells only, with the
comment that decap cells break the kit's rule M1.b (Metal1 space or notch,
0.18 um). No run record holds such a failure, so we placed decaps into copies
of the final layout as fill would and ran the kit's DRC deck.

Window at the clock root. In a copy of ``final.def``, read with the platform
LEFs, the 198 fill cells lying wholly inside 930-1030 x 640-690 um were removed.
This window holds the nine root gates at y = 661.5 um (``u_access_gate`` to
``u_transpose_gate``). The gaps were refilled with the platform's default fill
list::

    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
    [INFO DPL-0001] Placed 217 filler instances.
    decaps placed: sg13g2_decap_8 110, sg13g2_decap_4 29

The GDS was written by the flow's merge step (``def2stream.py`` with the kit's
standard-cell GDS and the two SRAM GDS, the same command as the flow's GDS
stage), clipped in KLayout to 920-1040 x 630-700 um, and checked with the
kit's deck::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=root_decap_window.gds --table=metal1 --mp=4 --topcell=window

    Executing rule M1.b
    KLayout DRC run for tables 'metal1' completed in 2.24 seconds
    Violated rules are : {'M1.a'}

All 39 M1.a markers lie on the clip edge, where shapes are cut, and the same
window of the unchanged layout gives the same 39. M1.b has no marker. The
whole deck without density on both windows gives the same count in every rule
(for example Act.c 113, Gat.c 102, NW.e 54), all within 5 um of the clip edge.
One Metal1 box added 0.10 um beside a decap_8's supply comb gives two M1.b
markers, so the deck does see a spacing fault at a decap.

Whole layout. In a second copy every one of the 72,804 fill cells was removed
and the rows refilled with the same list, giving 54,027 decap_8 and 7,117
decap_4 wherever the rows had fill, beside logic cells, at macro halos and at
row ends. The merged GDS of the whole block, with the Metal1 table::

    python3 .../run_drc.py --path=all_decap.gds --table=metal1 --mp=4 --topcell=ginseng_hdc
    KLayout DRC run for tables 'metal1' completed in 245.6 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The statement does not hold. Placed as fill after routing, the kit's decap
cells give no M1.b, and no other Metal1 fault, anywhere in the A0 layout. The
A0 layout is unchanged. The comment belongs to the layout settings, whose
content is part of every layout stage's stamp, so even a corrected comment
would rebuild the frozen layout. It is left as it stands for a later change
to the settings.

Not run: the whole deck (and density) on the whole decap layout, LVS and the
hand-off views with decaps, and their effect on static IR drop and leakage.
The layout copies, their GDS and the DRC reports are scratch files outside the
repository.
