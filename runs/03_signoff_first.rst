======================================
First routed layout and whole sign-off
======================================

The eight-lane RTL (with the registered ``mask_ready`` and ``line_valid``
inputs, the carry-free first multiply stage and the crossing's immediate
abort) went through the whole flow: floorplan, scan, placement with spare
clusters, clock tree, routing, fill and GDS. The whole sign-off run, in both
modes at the slow, typical and fast corners, gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, ``func``, slow
     - +0.740 ns
   * - Hold WNS, ``func``, fast
     - +0.051 ns
   * - Setup / hold WNS, ``shift``
     - +26.15 ns / +0.051 ns
   * - Core clock latency, slow (sign-off)
     - 1.224 ns, skew 0.277 ns, clock-pin slew 65.6 ps (typical)
   * - Router violations, DRC, LVS, antennas
     - 0, 0, pass, pass
   * - Power on the workload, typical
     - 14.02 mW (clock 4.60 mW)
   * - Static drop, worst rail
     - 0.048% (0.58 mV)
   * - Core, die
     - 1,941.6 x 1,296.5 um, 1,961.8 x 1,319.2 um
   * - Cells placed, cell area, utilization
     - 35,723, 576,039 um2, 54.7%
   * - Mutants caught, coverage
     - 93.3% and 95.0%; 100% of lines, 99.1% of branches

The sign-off lines, in short::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  crossings    7 of 7 items passed
    SIGNOFF PASS ginseng_hdc

Before this run a slack run on an earlier layout missed setup by 0.07 ns on
the drop table's read-back path (``table_addr`` in the core registers, through
the 64-entry read mux, into ``reg_rdata``), which crosses from the selection
channel to the top strip. The layout of this record, built with the finished
clock-tree stage (constraints read again with the tree built, then timing
repair), has 0.74 ns on every setup path; which of the changes closed that path
was not isolated.

The spare clusters now stand on a staggered grid over the cells that need
them: 106 clusters, 1.99% of the cell area, every cell within 78 um.

The project's own insertion check reads 1.01 ns at the slow corner with its
own extraction, against 1.22 ns from the sign-off run; both are well inside
3.0 ns. Not run in this record: the idle-power ratio, a scan shift simulation
and the hand-off views (LEF, Liberty, SPEF), which stand in the pending list.
