============================================
The three RTL mends, laid out in every level
============================================

Three faults lay in RTL that every level shares: a TRIM write while
printing could play one sample with the old GAIN and the new OFFSET, a core
reset during a waiting AHB access could hold ``ahb_hreadyout`` low until the
AHB reset, and a core reset in the cycle of a sample-memory write could land
it in another word. The mends are in ``rtl/`` and in the patches that carry
the same files (*ginseng-hdc design plan*, Units and Resets), so A0, B0, C0,
D0 and E0 were laid out again from their mended sources, and A1, B1 and E1
were made again as metal-only changes of the new A0, B0 and E0 by their own
ECO steps. Each level is built by ``make`` as before.

.. image:: 16_e0_routed.png
   :width: 600

E0 routed (run ``e0-7``), the largest of the five new layouts.

.. image:: 16_e1_nets.png
   :width: 600

E1's changed nets on E0 (run ``e1-6``).

Tests that fail before the mends
================================

On the RTL of the last release (kept as ``48fb938``), with sign-off's
Verilator build for the bench and the simulator for the reset benches:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Before the mends
     - After
   * - bench run ``trim`` (A0), chained as ``then_trim`` elsewhere
     - ``BENCH FAIL (98 errors in test trim)``, 97 samples of 128 TRIM
       writes mixed (A0, A1, B1, D0); 96 on E0 and E1, where three CLAMPED
       bits were set by a trim never written
     - passes on all eight levels
   * - ``tb/reset_cut_ahb_tb.sv``, 1,204 reset times
     - 116 fail, at 340 to 60 ps before the ``ahb_hclk`` edge:
       ``waiting access did not end within 16 cycles (request 0, pending
       1, sent 1, hresp 0, hreadyout 0)``
     - 0 fail, on the sources of every level
   * - ``tb/reset_cut_sample_tb.sv``, 1,002 reset times
     - 72 fail, idle and printing alike: other words of the channel
       overwritten, the macro seeing addresses partly cleared
     - 0 fail, on the sources of every level

The first trim mend copied each channel's OFFSET beside its gain multiples,
48 registers in the DAC channels. It passed the trim run, but D0's DAC
channel, which C0's outline already fills, spilled logic along the east
edge and left a gcell edge into the router's reserve there. The mend as
built holds the TRIM write in the core registers until a read edge instead,
one register in all.

Runs
====

Runs of the first mend (offset copy) are given where they decided
something; all others are of the mend as built.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - ``b0-7``
     - B0 on the first mend
     - The placement check failed: 13 of state bank 0's read register bits
       were drawn into the DAC channel, and the repair had buffered their
       read buses, which the clock plan at the memories forbids; one gcell
       edge over above the drop table
   * - ``b0-8``
     - state bank 0's read register fenced in three rows at its pins
     - Placement passed (overflow 0); the tree step stopped, because the
       resizer after global placement had buffered one read bus as a net
       over a block (``rebuffer11805`` on ``A_DOUT[39]``)
   * - ``b0-9``
     - every memory read bus marked dont_touch from the floorplan on
     - Routed, 0 markers
   * - ``d0-5``
     - D0 on the first mend
     - The placement check failed on one gcell edge, one track into the
       layer adjustments' reserve at the east edge, with free tracks; a
       copy taken on past the check routed with 0 markers
   * - ``route-7``, ``b0-10``, ``c0-4``, ``d0-6``, ``e0-7``
     - the five layouts on the mend as built, with the placement check
       failing only on a gcell edge short of tracks
     - Routed, 0 markers each. C0's and E0's placement and the final global
       route of B0, D0 and E0 left one or two gcell edges into the reserve
       (GRT-9010), each with free tracks
   * - ``eco-3``
     - A1's steps on ``route-7``: the STATUS[10] read gate found through
       the fan-in of ``reg_rdata[10]``, the held beat from a spare mux2, the
       joined STATUS clear net taken at its level
     - 10 and 24 cells; the ECO netlist proved equal to A1's RTL. Sign-off
       failed ``port_buffers``: the held beat's mux2 had its select on the
       ``mask_ready`` port net itself
   * - ``eco-4``
     - the mux2's select from the nearest copy of ``mask_ready`` behind its
       port buffer
     - 10 and 24 cells, proved
   * - ``b1-4``
     - B1's steps on ``b0-10``, each lane's index load found on any copy of
       c[0]'s source (inverted in lanes 3, 4 and 6, gated with an or2)
     - 4 and 27 cells, proved; lane 0's index missed setup by 3 ps
   * - ``b1-5``
     - m' on the and4's fastest pins A and B
     - setup +0.010 ns
   * - ``e1-4``
     - E1's steps on ``e0-7``
     - 28 and 6 cells, proved; a clamp flop's D missed by 1.326 ns: the
       four clears hung 211 fF on the STATUS write's nand2_1
   * - ``e1-5``
     - each clear by the STATUS write's driver
     - missed by 0.687 ns: two flops came from lean clusters 370 um and
       more from any free nor2b or or2
   * - ``e1-6``
     - each clamp flop from a full cluster
     - setup +0.493 ns, the worst path E0's

Figures
=======

From each level's recording run (``--only`` the groups that give the
record's figures, ``--record``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Synthesized cells
   * - A0
     - ``route-7``
     - +1.032
     - +0.060
     - 12.58
     - 26,607
   * - A1
     - ``eco-4``
     - +0.346
     - +0.060
     - 12.58
     - 26,385
   * - B0
     - ``b0-10``
     - +0.143
     - +0.067
     - 14.45
     - 26,429
   * - B1
     - ``b1-5``
     - +0.010
     - +0.069
     - 14.45
     - 26,436
   * - C0
     - ``c0-4``
     - +0.812
     - +0.083
     - 12.41
     - 26,349
   * - D0
     - ``d0-6``
     - +0.815
     - +0.048
     - 8.09
     - 26,472
   * - E0
     - ``e0-7``
     - +0.494
     - +0.029
     - 9.96
     - 26,443
   * - E1
     - ``e1-6``
     - +0.493
     - +0.029
     - 9.96
     - 26,551

The ECO steps rerouted 28 and 80 nets on A1, 14 and 79 on B1, 74 and 19 on
E1, with no route marker, antenna or wiring fault. The whole sign-off run of
each level gives SIGNOFF PASS (A0 30 passed, the others 31); B1's and E0's
were run alone after the kernel had killed them for memory beside six
others. A build of every level
from a clean clone of ``9e11546`` gave DEFs equal to the cache's, before B1's
and E1's last steps changed.

What was not checked or stays weak
==================================

* B1's setup margin is 10 ps, at lane 0's index path through the dry
  downgrade's gates; A1's fell from A0's +1.032 ns to +0.346 ns, on the
  SEGMENT_SHORT clear, whose gates stand in the full cluster 212 um from
  the core registers.
* E1's clamp flops stand 455 to 500 um from the read muxes of bits 13 to 15,
  and its clears by the STATUS write's driver, so each clear drives one long
  wire to its keep gate.
* The own clock check misses on A0 and A1 (``spare_58_flop`` on a gated
  branch, 79.5 um from the ungated ``u_core_regs.select_max[13]``; the flow
  decides from the cluster's centre with 78 um, the check from the flop
  with 80 um) and on D0 (lanes 3 and 4 without a free ungated spare flop
  within 80 um of their registers' centre, lane 4's cluster legalized
  82.9 um away).
* The placement check and the routing stage now let a gcell edge reach into
  the layer adjustments' reserve where it still has free tracks; the
  detailed router left no marker on any of them.
