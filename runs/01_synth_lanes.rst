=======================================
First synthesis at four and eight lanes
=======================================

The plan leaves ``LANES`` at 4 or 8, to be set by the first synthesis so that
the block comes nearest 32,000 cells. We synthesized the complete RTL at both
counts with the functional constraints at the slow corner (1.08 V, 125 C, 5%
derate), every register kept as written, and no scan. Both netlists were
built by ``make synth``, the four-lane one from a copy of the sources with only
``ginseng_pkg`` changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 8 lanes
   * - Cells without buffers, ties and macros
     - 19,392
     - 22,990
   * - Registers
     - 3,934
     - 4,027
   * - Buffers
     - 1,688
     - 2,246
   * - Standard-cell area (um2)
     - 349,650
     - 388,362
   * - Macro area (um2)
     - 801,698
     - 801,698
   * - Worst slack, estimate of placement (ns)
     - +0.034
     - +0.016
   * - Worst slack, ideal clocks, wires by fan-out (ns)
     - -0.536 (TNS -8.18)
     - -0.236 (TNS -0.77)

Eight lanes add about 3,600 cells, the four added lanes with their read muxes
on the 640 table flops. The first placement of the eight-lane netlist, with
scan flip-flops, spare cells and repair, holds 24,571 cells without buffers,
ties and macros, and 494,431 um2 of standard cells, 27% more area than the
netlist. Eight lanes give the count nearest 32,000, so ``LANES`` stays at 8.

The worst paths by the placement estimate are, at both counts, the channels'
first multiply stage: from the lane select register through the 4:1 choice of
a sample in the 64-bit read word into three 12 x 4 partial products.
Synthesis spends any spare time there on area, so a slack near zero is
expected and not yet a miss. Next come the paths from ``mask_ready`` into the
streamer's 192 queue flip-flops (+0.19 ns at eight lanes), which pass about
eleven gates, the queue's write decode and the tree of its enables, although
the interface has every input go first into a register. With ideal clocks and
wires by fan-out alone the same two families lead, with the offset and clamp
stage of a channel at four lanes. These figures move by some 0.3 ns from one
build of the RTL to the next. Every SRAM read bus goes straight into a register
with no gate between, with 1.4 ns of slack before wires.

The netlist at eight lanes was proved equal to the RTL in 13 s, and the first
placed netlist, with its scan chains and shift held off, in 20 s. The early
sign-off run (constraints, exceptions, port budgets) passed on the netlist and
on the placed database.
