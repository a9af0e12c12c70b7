=====================================
A1: the two metal-only ECO steps
=====================================

Run ``eco-1`` is ``make a1 a1-timing base-layer-xor`` on the routed A0 of run
``route-5`` (A0 with its decap cells, commit 422621e and later; the ECO
scripts of commit de7a5af). The steps take under a minute each on 8 threads,
the final report and GDS of each step about as long again.

Step 1: SEGMENT_SHORT
=====================

From ``build/a1/segment_short/changes.txt``::

    takes spare_58_flop (sg13g2_sdfrbpq_1) at 1873.20, 788.13 um, 39.25 um from its nets
    held beat on _06900_, offer count zero on _06894_
    takes spare_46_nor2 (sg13g2_nor2_1) at 1792.32, 674.73 um, 43.07 um from its nets
    takes spare_58_inv (sg13g2_inv_1) at 1861.20, 784.35 um, 18.04 um from its nets
    takes spare_38_and4 (sg13g2_and4_1) at 1698.24, 784.35 um, 124.79 um from its nets
    takes spare_38_nor2b (sg13g2_nor2b_1) at 1702.32, 791.91 um, 137.03 um from its nets
    STATUS[10] read gate _25519_ pin A2, tie _25519__1227
    takes spare_67_flop (sg13g2_sdfrbpq_1) at 900.72, 557.55 um, 44.19 um from its nets
    takes spare_62_and4 (sg13g2_and4_1) at 897.60, 478.17 um, 79.44 um from its nets
    takes spare_62_nor2b (sg13g2_nor2b_1) at 903.12, 478.17 um, 79.42 um from its nets
    takes spare_62_or2 (sg13g2_or2_1) at 900.72, 478.17 um, 79.38 um from its nets
    SEGMENT_SHORT uses 9 spare cells
    nets rerouted 28, route markers 0, antenna violations 0, wiring faults 0

The event flop (spare_58) stands 40 um from ``mask_valid``'s output register
at the east edge on the streamer's gated clock; the bit's flop (spare_67) on
the ungated core clock 50 um from the STATUS read gate; their gates come from
the streamer's and the core registers' full clusters and two lean ones.

Timing of the touched paths (``build/a1/segment_short/timing.txt``), slack in
ns, setup at the slow corner and hold at the fast one, wire capacitance x1.12
and x0.88 on the platform's extraction (the sign-off's figures are in its
own run)::

    check  point                             before    after   change
    setup  pin spare_58_flop/D (event)      untimed    2.224
    setup  pin spare_67_flop/D (bit)        untimed    3.562
    setup  net u_fire_sequencer.strobe        2.633    2.038   -0.595
    setup  net _06894_ (offer count zero)     2.945    2.560   -0.385
    setup  net _06900_ (held beat)            1.195    1.158   -0.037
    setup  net _02650_ (STATUS decode)        3.574    3.348   -0.226
    setup  pin _25519_/A2 (STATUS[10] read)  untimed    4.878
    setup  design, worst                      0.976    0.975   -0.001
    hold   pin spare_58_flop/D (event)      untimed    0.260
    hold   pin spare_67_flop/D (bit)        untimed    0.349
    hold   net u_fire_sequencer.strobe        0.096    0.223   +0.127
    hold   design, worst                      0.018    0.017   -0.001

The strobe's path loses most, since it now also runs 730 um east to the
event's nor2b; it keeps 2.0 ns.

Step 2: meniscus override
=========================

From ``build/a1/meniscus_override/changes.txt``: the eight lanes take the
full clusters spare_82, 83, 95, 20, 31, 77, 51 and 53 (and4, nor2b, or2 each,
24 spare cells), moving 2 to 6 read loads of each index bit; nets rerouted 81,
route markers 0, antenna violations 0, wiring faults 0.

The table read through the index register's low bits loses 0.41 to 1.35 ns
of setup, since it now runs through the and4 and the nor2b or or2 in a
cluster up to 350 um away (lanes 0 to 3 reach their clusters across the
drop table's band)::

    check  point                                  before    after   change
    setup  lane 4 table_index[1]                   2.161    1.102   -1.059
    setup  lane 2 table_index[1]                   2.330    1.131   -1.199
    setup  lane 3 table_index[1]                   2.492    1.145   -1.347
    setup  net a1_override_both_2 (worst)         absent    0.791
    setup  design, worst                           0.975    0.791   -0.184
    hold   lane 3 table_index[1]                   0.296    0.378   +0.082
    hold   lane 6 table_index[0]                   0.233    0.206   -0.027
    hold   design, worst                           0.017    0.017   +0.000

The worst path of A1 in this extraction is lane 2's override: its and4
(spare_95, 374 um from the lane's index registers) feeds the read decode.

Proofs and XOR
==============

``make a1-equiv``: the A1 netlist written by the ECO equals the patched RTL
(``layout equivalence: exit 0 after 11 s``); ``make a0-equiv``: A0's final
netlist equals ``rtl/`` (exit 0 after 10 s). An earlier A1 netlist, whose
event read ``job_active`` (set on reset, so held inverted by its flop) as
true, was found different at the event flop's data, which led to reading
every register by its value.

``make base-layer-xor``, A0 against A1 of the same make run::

    NWell.drawing             31/0     763141     763141       0.0000  match
    Activ.drawing              1/0    4819106    4819106       0.0000  match
    GatPoly.drawing            5/0    3803410    3803410       0.0000  match
    pSD.drawing               14/0     957904     957904       0.0000  match
    Cont.drawing               6/0    8756409    8756409       0.0000  match
    185 layer/datatypes compared, 7 of them by XOR
    pass  every compared layer matches between build/layout/final.gds and build/a1/final.gds

The own checks on A1 (``make own-checks REV=a1``): four-state reset PASS,
free spares within 77.2 um of every cell with 33 spare cells taken (gates
and flops alone, ties left out, 82.2 um; A0's own check gives 81.4 um for
all its spares), insertion 1.490 ns, no
TopMetal2, every chain traced and shifted (626/628/628/626/626/626/624 on
``core_clk``, 111 on ``ahb_hclk``). Idle power and the sign-off are in the
run record of both revisions' sign-off.
