==========================
First placement, 8 lanes
==========================

The first layout of the eight-lane netlist ran through floorplan, scan swap,
memories, pins, grid, global placement, spare clusters, chains and repair,
then a global route for congestion. Figures are at the slow corner with ideal
clocks, 5% derates and the functional uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - Floorplan
     - +1.44
     - 0
     - 51.9%
   * - Global placement
     - -1.24
     - -1.29
     - 52.4%
   * - After the first repair
     - +0.16
     - 0
     - 51.8%
   * - Placed
     - +0.903
     - 0
     - 52.7%
   * - Global route
     - +0.693
     - 0
     - overflow 0, 19.6% of resources

The core is 1,936.80 x 1,292.76 um: 498,251 um2 of cells with scan plus
801,698 um2 of memories, divided by 0.52, at 3:2 and rounded to whole sites
and rows. Static drop at the placed cells' power was 9.6 mV on VDD (0.9%) and
12.2 mV on VSS (1.1%), from the tool's default activity, so an estimate only.

Earlier runs of the same scripts overflowed at global route, and each cause
was fixed before this one:

- Buses from the line-buffer pin channel had to squeeze past the buffers to
  reach the selection channel. The line buffers now stand centred under state
  bank 1, 40 um apart, which leaves three open columns.
- The placer pulled the drop table into the top strip. Its flops are fenced
  into a band across the middle of the selection channel, between the lanes.
- Logic crowded the mouths of the memory channels at the centre column; each
  mouth has a 30 um soft blockage.
- Metal5 straps over the memories are 28 um apart, leaving about two thirds
  of Metal5 free for signals.
- Routes crowded a thin strip beside the macros flush with the core edge, so
  the die margin grew from 4.8 to 10 um.
- An earlier netlist ended placement at -1.04 ns on a long wire from the gain
  registers into a channel multiplier; a setup repair in placement fixed it.

Not met: the spare clusters come to 160 (10 full, 150 lean), 16,584 um2 or
3.2% of the cell area, against about 2%. Every cell is within 77.5 um of one.
The worst recovery path runs from the core reset synchronizer to the
streamer's output registers through 22 buffers (4.88 ns of 7.27), a tree that
the clock-tree stage rebuilds. Nothing past global route ran in this record.
