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
   * - ``route-8``
     - A0, each spare flop's clock branch decided from its own place
     - Routed, 0 markers; the clock check passes (16 of 101 spare flops
       ungated)
   * - ``eco-5``
     - A1's steps on ``route-8``
     - 10 and 24 cells, proved; setup +0.146 ns
   * - ``c0-5``, ``d0-7``
     - C0 and D0, a unit's ungated cluster placed beside the keep-out over
       its registers' centre
     - Routed, 0 markers; every lane keeps a free ungated spare flop
       within 20 um

Spare flops on the plan's rule
==============================

The first layouts on the mend passed sign-off, but the project's clock
check missed on three levels. On A0 (and so A1), ``spare_58_flop`` stood
on a gated branch 79.5 um from the ungated ``u_core_regs.select_max[13]``.
The plan puts a spare flop on the ungated branch wherever an ungated
register lies within 80 um, but the flow decided this when the cluster went
in, from the cluster's centre and with the cover's 78 um. Legalization then
reordered the cluster's cells, so the flop ended up elsewhere in its row.
On D0 the check found no free ungated spare flop within 80 um of lanes 3
and 4. Both lanes' registers lie on both sides of a memory, so their
centre falls under the memory, where the flow had put each cluster, and
legalization carried lane 4's cluster 82.9 um from the nearest open point.
Lane 3's nearest flop was then taken by lane 2, whose own had gone the same
way.

Two changes to the placement scripts mend it, and the RTL and constraints
are unchanged:

* A0's placement moves each spare flop onto the ungated clock net after the
  last legalization wherever an ungated register lies within 90 um of the
  flop itself. That is the check's 80 um with 10 um for the tree's and the
  repairs' later moves (``FLW-0936 Spares: 16 of 101 spare flops on the
  ungated branch, 4 moved there from their own places``).
* C0's placement, which D0 shares, puts a unit's ungated cluster at the
  nearest point outside every memory and its 40 um halo, 4 um clear of it,
  where the centre of the unit's registers falls inside. E0's clusters are
  held in place from the start and keep their centres (E0 passed).

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``route-7``, ``d0-6``)
     - After (``route-8``, ``d0-7``)
   * - A0's and A1's spare flops behind a gate within 80 um of an ungated
       register
     - 1 (``spare_58_flop``)
     - 0, with 16 of 101 ungated
   * - D0's lanes without a free ungated flop within 80 um
     - lanes 3 and 4 (82.9 um)
     - none, farthest 19.4 um (lane 4)
   * - C0's farthest lane flop
     - 61.1 um (lane 4)
     - 18.7 um (lane 5)
   * - A0's idle share of full load
     - 9.26%
     - 10.00%
   * - Setup, slow (A0, A1, C0, D0)
     - +1.032, +0.346, +0.812, +0.815 ns
     - +0.717, +0.146, +0.568, +0.982 ns

A1's worst setup path now runs in lane 2's meniscus override
(``table_index[2]`` to ``result[6]``), whose gates the ECO step took from
the full cluster ``spare_59``, 140 to 144 um from their nets. With the new
tree, A0's idle power rose from 1.452 to 1.556 mW, within the 15% limit.
B0, B1, E0 and E1 were not laid out again. Their own checks had passed,
and their scripts did not change.

.. image:: 16_a0_routed.png
   :width: 600

A0 routed (run ``route-8``).

Figures
=======

From each level's recording run (``--only`` the groups that give the
record's figures, ``--record``), and for A0 and A1 from their whole runs
with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Synthesized cells
   * - A0
     - ``route-8``
     - +0.717
     - +0.051
     - 12.50
     - 26,607
   * - A1
     - ``eco-5``
     - +0.146
     - +0.051
     - 12.51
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
     - ``c0-5``
     - +0.568
     - +0.038
     - 12.29
     - 26,349
   * - D0
     - ``d0-7``
     - +0.982
     - +0.060
     - 8.06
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
E1, with no route marker, antenna or wiring fault. The whole sign-off runs
of ``route-7``, ``eco-4``, ``b0-10``, ``b1-5``, ``c0-4``, ``d0-6``, ``e0-7``
and ``e1-6`` gave SIGNOFF PASS (A0 30 passed, the others 31); B1's and
E0's were run alone after the kernel had killed them for memory beside six
others. Those of ``route-8`` and ``eco-5``, with ``--record``, gave SIGNOFF
PASS (29 and 30 passed, the record check not applicable while it writes).
Those of ``c0-5`` and ``d0-7`` passed every check but the record, which still
held the figures of ``c0-4`` and ``d0-6``, and was renewed by their
recording runs after them. The release run of 1.7, on a clean checkout of
``59ab548``, rebuilt all eight DEFs to the same digests and gave SIGNOFF
PASS for each with the record check (A0 30 passed, the others 31), and
every own check passed. A build of every level
from a clean clone of ``9e11546`` gave DEFs equal to the cache's, before B1's
and E1's last steps changed.

What was not checked or stays weak
==================================

* B1's setup margin is 10 ps, at lane 1's index path through the dry
  downgrade's gates. A1's is +0.146 ns (A0's +0.717 ns), on lane 2's
  meniscus override, whose gates stand 140 to 144 um from their nets.
  SEGMENT_SHORT's clear takes its gates from the full cluster 212 um from
  the core registers.
* E1's clamp flops stand 455 to 500 um from the read muxes of bits 13 to 15,
  and its clears by the STATUS write's driver, so each clear drives one long
  wire to its keep gate.
* The placement check and the routing stage now let a gcell edge reach into
  the layer adjustments' reserve where it still has free tracks; the
  detailed router left no marker on any of them.
