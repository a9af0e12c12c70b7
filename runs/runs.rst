====
Runs
====

Each row is one run of the flow that decided something; its record is named
in the last column. Slack is setup at the slow corner (5% derates), hold at
the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-4
     - synthesis, 4 lanes
     - -0.536
     - -8.18
     - not run
     - not run
     - not run
     - 349,650
     - 01_synth_lanes
   * - synth-8
     - synthesis, 8 lanes
     - -0.236
     - -0.77
     - not run
     - not run
     - not run
     - 388,362
     - 01_synth_lanes
   * - place-1
     - global route
     - +0.693
     - 0
     - not run
     - 0
     - not run
     - 494,431
     - 02_place_first
   * - place-2
     - global route, CI flow
     - +0.396
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - 03_signoff_first
   * - route-1
     - GDS, whole sign-off
     - +0.740
     - 0
     - +0.051
     - 0
     - 0
     - 576,039
     - 03_signoff_first
   * - power-1
     - idle-power check on route-1
     - not run
     - not run
     - not run
     - not run
     - not run
     - 576,039
     - 04_idle_power
   * - route-2a
     - GDS, three new clock gates
     - +0.426 (router)
     - 0
     - +0.100 (router)
     - 2 (placed stage)
     - 0
     - not recorded
     - 05_idle_gating
   * - route-2
     - GDS, whole sign-off, top strip blocked
     - +0.874
     - 0
     - +0.046
     - 0
     - 0
     - 566,460
     - 05_idle_gating
   * - route-3
     - GDS, own checks, every spare flop ungated
     - not run
     - not run
     - not run
     - 0
     - 0
     - not recorded
     - 05_idle_gating
   * - route-4
     - GDS, whole sign-off, frozen A0
     - +1.063
     - 0
     - +0.049
     - 0
     - 0
     - 568,123
     - 06_signoff_frozen
   * - route-5
     - GDS, whole sign-off, A0 with decap cells
     - +1.063
     - 0
     - +0.049
     - 0
     - 0
     - 568,123
     - 09_signoff_a0_a1
   * - eco-1
     - A1 ECO steps on route-5, whole sign-off with record
     - +0.884
     - 0
     - +0.048
     - 0
     - 0
     - 568,123
     - 08_a1_eco, 09_signoff_a0_a1
   * - release-1.0
     - clean checkout, make signoff with the release bars, A0 and A1
     - +1.063, +0.884
     - 0
     - +0.049, +0.048
     - 0
     - 0
     - 568,123
     - 09_signoff_a0_a1
   * - b0-1
     - GDS, B0 at 6.06 ns with A0's flow, timing checks
     - +0.017
     - 0
     - +0.056
     - 0
     - not run
     - not recorded
     - 10_b0
   * - b0-2
     - GDS, clock plan at the memories, timing checks
     - +0.331
     - 0
     - +0.048
     - 0
     - not run
     - not recorded
     - 10_b0
   * - b0-3
     - GDS, port buffers kept, timing checks
     - +0.112
     - 0
     - +0.054
     - 0
     - not run
     - not recorded
     - 10_b0
   * - b0-4
     - GDS, memory clocks asked earlier (dropped)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not recorded
     - 10_b0
   * - b0-5
     - GDS, B0's spare and tie plan, timing checks
     - +0.371
     - 0
     - +0.072
     - 0
     - not run
     - not recorded
     - 10_b0
   * - b0-6
     - GDS, memory inputs split, whole sign-off with record
     - +0.395
     - 0
     - +0.079
     - 0
     - 0
     - 560,459
     - 10_b0
   * - release-1.1
     - clean checkout, make signoff with the release bars, A0, A1 and B0
     - +1.063, +0.884, +0.395
     - 0
     - +0.049, +0.048, +0.079
     - 0
     - 0
     - 568,123, 568,123, 560,459
     - 10_b0
   * - b1-1
     - B1 ECO steps on b0-6, one gate for both loads of each lane
     - -0.045
     - -0.045
     - +0.058
     - 0
     - 0 (router)
     - 560,459
     - 11_b1
   * - b1-2
     - B1 ECO steps, a gate beside each load
     - +0.103
     - 0
     - +0.058
     - 0
     - 0 (router)
     - 560,459
     - 11_b1
   * - b1-3
     - B1 ECO steps, the index's load first; whole sign-off with record
     - +0.196
     - 0
     - +0.058
     - 0
     - 0
     - 560,459
     - 11_b1
   * - release-1.2
     - clean checkout, make signoff with the release bars, A0, A1, B0 and B1
     - +1.063, +0.884, +0.395, +0.196
     - 0
     - +0.049, +0.048, +0.079, +0.058
     - 0
     - 0
     - 568,123, 568,123, 560,459, 560,459
     - 11_b1
   * - c0-1
     - C0, first floorplan; whole sign-off (no record row yet)
     - +1.068
     - 0
     - +0.037
     - 0
     - 0
     - 555,034
     - 12_c0
   * - c0-f2
     - C0 at 1.6:1, placement and its global route only
     - +0.907 (global route)
     - 0
     - not run
     - 0
     - not run
     - 527,709 (placed)
     - 12_c0
   * - c0-2
     - C0, north pins centred, outline frozen; whole sign-off with record
     - +0.987
     - 0
     - +0.043
     - 0
     - 0
     - 559,082
     - 12_c0
   * - release-1.3
     - clean checkout, make signoff with the release bars, A0, A1, B0, B1 and C0
     - +1.063, +0.884, +0.395, +0.196, +0.987
     - 0
     - +0.049, +0.048, +0.079, +0.058, +0.043
     - 0
     - 0
     - 568,123, 568,123, 560,459, 560,459, 559,082
     - 12_c0
   * - d0-1
     - D0, stage gates at the root; timing, power and idle checks of sign-off
       and the own checks
     - +0.235
     - 0
     - +0.050
     - not judged
     - not run
     - not read
     - 13_d0
   * - d0-2
     - D0, gates behind their units and on the free clock; placement and
       global route
     - not read
     - not read
     - not read
     - 8 (placement), 9 (after the tree)
     - not run
     - not read
     - 13_d0
   * - d0-3
     - D0, with DAC channel mouths of 60 um; timing and power of sign-off
     - +0.978
     - 0
     - +0.063
     - 0 (placement), 5 (after the tree)
     - not run
     - not read
     - 13_d0
   * - d0-4
     - D0, read registers fenced at their memories; whole sign-off with
       record
     - +0.770
     - 0
     - +0.079
     - 0
     - 0
     - 554,497
     - 13_d0
   * - release-1.4
     - clean checkout, make signoff with the release bars, A0, A1, B0, B1, C0
       and D0
     - +1.063, +0.884, +0.395, +0.196, +0.987, +0.770
     - 0
     - +0.049, +0.048, +0.079, +0.058, +0.043, +0.079
     - 0
     - 0
     - 568,123, 568,123, 560,459, 560,459, 559,082, 554,497
     - 13_d0
   * - e0-1
     - E0, own outline and floorplan, clock plan on all ten memories;
       placement, then the tree step stopped
     - -0.035 (placement)
     - -7.87
     - not reached
     - 0 (placement)
     - not run
     - not read
     - 14_e0
   * - e0-2
     - E0, clock plan on the 512-word memories from placement on; routed,
       sign-off's timing, logic and layout groups
     - +0.538
     - 0
     - +0.069
     - 0
     - 0 (router)
     - not read
     - 14_e0
   * - e0-3
     - E0, port buffers, no chain ending on a read register; sign-off's
       clocks, electrical, frozen and slack checks
     - +0.560
     - 0
     - +0.059
     - not read
     - 0 (router)
     - not read
     - 14_e0
   * - e0-4
     - E0, held spare clusters by greedy cover; whole sign-off until the
       clock slew failed, stopped before DRC
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - 14_e0
   * - e0-5
     - E0, lattice cover of the spares, late leaves of the 512-word memories
       alone; whole sign-off, then with record
     - +0.585
     - 0
     - +0.053
     - 0
     - 0
     - 574,272
     - 14_e0
   * - release-1.5
     - clean checkout, make signoff with the release bars, A0, A1, B0, B1, C0,
       D0 and E0
     - +1.063, +0.884, +0.395, +0.196, +0.987, +0.770, +0.585
     - 0
     - +0.049, +0.048, +0.079, +0.058, +0.043, +0.079, +0.053
     - 0
     - 0
     - 568,123, 568,123, 560,459, 560,459, 559,082, 554,497, 574,272
     - 14_e0
   * - e1-1
     - E1 on E0's routed database, CLAMPED as one bit from the nearest
       spares; sign-off's logic, timing and layout groups through frozen
     - passed, not read
     - 0
     - passed, not read
     - 0 (ECO route)
     - 0 (router)
     - 574,272
     - 15_e1
   * - e1-2
     - E1, one bit from the lean clusters' gates, spares chosen to keep the
       others' reach; sign-off's groups through routing
     - passed, not read
     - 0
     - passed, not read
     - 0 (ECO route)
     - 0 (router)
     - 574,272
     - 15_e1
   * - e1-3
     - E1, CLAMPED as four bits (28 cells) and METAL_REVISION (6); sign-off's
       logic, timing and layout groups with DRC and LVS, then the rest with
       the final bench and ``--record`` on the same GDS
     - +0.586
     - 0
     - +0.053
     - 0 (ECO route)
     - 0
     - 574,272
     - 15_e1
   * - release-1.6
     - clean checkout, make signoff with the release bars, A0, A1, B0, B1, C0,
       D0, E0 and E1
     - +1.063, +0.884, +0.395, +0.196, +0.987, +0.770, +0.585, +0.586
     - 0
     - +0.049, +0.048, +0.079, +0.058, +0.043, +0.079, +0.053, +0.053
     - 0
     - 0
     - 568,123, 568,123, 560,459, 560,459, 559,082, 554,497, 574,272, 574,272
     - 15_e1
   * - b0-7
     - B0 on the first mend, placement
     - not read
     - not read
     - not run
     - 1
     - not run
     - not read
     - 16_mends
   * - b0-8
     - B0, state bank 0's read register fenced; stopped at the tree step
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
     - 16_mends
   * - d0-5
     - D0 on the first mend, placement
     - not read
     - not read
     - not run
     - 1 into the reserve, with free tracks
     - not run
     - not read
     - 16_mends
   * - route-7, b0-10, c0-4, d0-6, e0-7
     - A0, B0, C0, D0, E0 on the mended RTL, routed; recording runs of the figures' groups
     - +1.032, +0.143, +0.812, +0.815, +0.494
     - 0
     - +0.060, +0.067, +0.083, +0.048, +0.029
     - 0 short of tracks; 1 to 2 edges into the reserve (B0, D0, E0)
     - 0 (router)
     - 565,837, 570,132, 561,849, 563,705, 575,914
     - 16_mends
   * - eco-3
     - A1's ECO steps on route-7 (10 and 24 cells); sign-off failed port_buffers (mask_ready)
     - +0.346
     - 0
     - +0.060
     - 0 (ECO route)
     - 0 (router)
     - 565,837
     - 16_mends
   * - eco-4
     - A1, the held beat's select behind mask_ready's port buffer; whole sign-off
     - +0.346
     - 0
     - +0.060
     - 0 (ECO route)
     - 0 (router)
     - 565,837
     - 16_mends
   * - b1-4
     - B1's ECO steps on b0-10 (4 and 27 cells)
     - -0.003
     - -0.003
     - +0.069
     - 0 (ECO route)
     - 0 (router)
     - 570,132
     - 16_mends
   * - b1-5
     - B1, m' on the and4's fastest pins
     - +0.010
     - 0
     - +0.069
     - 0 (ECO route)
     - 0 (router)
     - 570,132
     - 16_mends
   * - e1-4
     - E1's ECO steps on e0-7 (28 and 6 cells)
     - -1.326
     - -1.326
     - +0.029
     - 0 (ECO route)
     - 0 (router)
     - 575,914
     - 16_mends
   * - e1-5
     - E1, clears by the STATUS write's driver
     - -0.687
     - -0.687
     - +0.029
     - 0 (ECO route)
     - 0 (router)
     - 575,914
     - 16_mends
   * - e1-6
     - E1, clamp flops from full clusters
     - +0.493
     - 0
     - +0.029
     - 0 (ECO route)
     - 0 (router)
     - 575,914
     - 16_mends
   * - route-8, c0-5, d0-7
     - A0's spare flops on the ungated branch by their own places; C0's and D0's unit clusters beside the keep-outs; routed
     - +0.717, +0.568, +0.982
     - 0
     - +0.051, +0.038, +0.060
     - 0 short of tracks; 3 and 2 edges into the reserve (A0, C0)
     - 0 (router)
     - 565,011, 560,176, 558,471
     - 16_mends
   * - eco-5
     - A1's ECO steps on route-8 (10 and 24 cells); whole sign-off
     - +0.146
     - 0
     - +0.051
     - 0 (ECO route)
     - 0 (router)
     - 565,011
     - 16_mends
   * - release-1.7
     - clean checkout, make signoff with the release bars, A0, A1, B0, B1, C0,
       D0, E0 and E1
     - +0.717, +0.146, +0.143, +0.010, +0.568, +0.982, +0.494, +0.493
     - 0
     - +0.051, +0.051, +0.067, +0.069, +0.038, +0.060, +0.029, +0.029
     - 0
     - 0
     - 565,011, 565,011, 570,132, 570,132, 560,176, 558,471, 575,914, 575,914
     - 16_mends
