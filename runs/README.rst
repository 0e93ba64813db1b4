Runs
====

Each run that decided something has a record beside this table. Figures are
at the SS corner unless a record says otherwise. WNS and TNS are setup slack
in ns of the ``func`` mode, hold is the worst hold slack in ns, overflow is
the global router's, DRC is the router's violation count, and area is the
standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01_first_synthesis
     - both
     - synthesis
     - met (estimate)
     - 
     - 
     - 
     - 
     - slice 9,421; top 3,287
   * - 02_slice_placement
     - ``amo_slice``
     - global placement
     - +0.073
     - 0
     - -0.008
     - 
     - 
     - 10,652 with macros
   * - 03_top_placement
     - ``amo_top``
     - global placement
     - +0.063
     - 0
     - -0.005
     - 5,671 (trial route)
     - 
     - 176,748 with slices
   * - 04_slice_route
     - ``amo_slice``
     - GDS and views; whole sign-off not ended
     - +0.041
     - 0
     - +0.007
     - 0
     - 0
     - 11,452 with macros
   * - 05_top_route
     - ``amo_top``
     - detailed route bounded, GDS; sign-off fails
     - -0.021
     - -0.021
     - -0.003
     - 0
     - 6,915
     - 
   * - 06_slice_route
     - ``amo_slice``
     - GDS and views at the frozen outline; whole sign-off
     - +0.039
     - 0
     - +0.007
     - 0
     - 0
     - 11,444 with macros
   * - 07_top_route
     - ``amo_top``
     - GDS with an ECO stage; sign-off partly finished
     - +0.067
     - 0
     - +0.007
     - 0 in the spine
     - 1
     - 191,428 with slices
   * - 08_slice_grid
     - ``amo_slice``
     - GDS and views; whole sign-off passes, recorded
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 11,454 with macros
   * - 09_top_route
     - ``amo_top``
     - GDS; whole sign-off recorded, fails electrical and ir
     - +0.060
     - 0
     - +0.009
     - 1 gcell edge in the spine
     - 0
     - 191,749 with slices
   * - 10_throughput_study
     - RTL copy
     - sign-off bench only; not adopted
     - 
     - 
     - 
     - 
     - 
     - slice 40,653 cells synthesized
   * - 11_top_eco
     - ``amo_top``
     - ECO of run 09 with port buffers; sign-off timing in part
     - +0.047
     - 0
     - 
     - 
     - 0
     - 191,851 with slices
   * - 12_top_grid
     - ``amo_top``
     - GDS with the dense M8 and M9 mesh and the ECO touch-up; sign-off in part
     - +0.046
     - 0
     - +0.007
     - 1 gcell edge in the spine
     - 0
     - 191,846 with slices
   * - 13_throughput_goals
     - both
     - synthesis, sign-off bench and coverage; top mutants 27 of 30; no layout
     - +0.002 (estimate)
     - 
     - 
     - 
     - 
     - slice 10,831 (45,432 cells); top 4,445 (22,452 cells)
   * - 14_slice_throughput
     - ``amo_slice``
     - GDS and views of the changed RTL; whole sign-off passes, recorded
     - +0.008
     - 0
     - +0.006
     - 0
     - 0
     - 13,103 with macros
   * - 15_top_throughput
     - ``amo_top``
     - GDS of the changed RTL; sign-off in part (timing, routing and drop pass, one slew pin over)
     - +0.012
     - 0
     - +0.006
     - 3 gcell edges in the spine
     - 0
     - 218,696 with slices
   * - 16_slew_gap
     - ``amo_top``
     - run 15's extraction against sign-off's, net by net; the ECO's slew gap
     - 
     - 
     - 
     - 
     - 
     - 
   * - 17_top_clock_trunk
     - ``amo_top``
     - clock tree and global route of a trial trunk from the floorplan; not kept
     - +0.014
     - 0
     - +0.005
     - 2 gcell edges
     - 
     - 218,521 with slices
   * - 18_slice_clock
     - ``amo_slice``
     - GDS and whole sign-off, SIGNOFF PASS, with the balanced tree
     - +0.034
     - 0
     - +0.000
     - 1 gcell edge
     - 0
     - 13,115
   * - 20_top_clock_balance
     - ``amo_top``
     - clock tree and global route with the registers lagged and the slice pins padded; check skew 45.2 ps
     - +0.000
     - 0
     - +0.005
     - 3 gcell edges
     - 
     - 217,874 with slices
   * - 19_top_channels
     - ``amo_top``
     - ECO route stopped at 1,129 violations under the notch; not kept
     - +0.005 (ECO)
     - 0
     - +0.006
     - 3 gcell edges
     - 1,129
     - 
   * - 22_ci_lanes
     - both
     - CI in three lanes; 8 of 8 in 1,035 s, 1,195 s on a loaded machine
     - 
     - 
     - 
     - 
     - 
     - 
   * - 21_top_route
     - ``amo_top``
     - GDS; timing, electrical, routing and drop pass alone; clock tree and flat hold fail
     - +0.055
     - 0
     - +0.006
     - 3 gcell edges
     - 0
     - 218,182 with slices
   * - 23_clean_build
     - ``amo_slice``
     - ``make signoff`` from an empty build: GDS, SIGNOFF PASS
     - +0.068
     - 0
     - +0.008
     - 10 gcell edges
     - 0
     - 9,790
   * - 23_clean_build
     - ``amo_top``
     - ``make signoff`` from an empty build: GDS, SIGNOFF PASS; own clock tree open
     - +0.091
     - 0
     - +0.006
     - 70 gcell edges
     - 0
     - 218,820 with slices
   * - 24_mutant_survivors
     - both
     - mutants check with two new bench checks: slice 29 of 30, top 27 of 30
     - 
     - 
     - 
     - 
     - 
     - 
   * - 25_release
     - ``amo_slice``
     - release 1.0 at ``70a72bf``: ``make signoff`` from an empty build, SIGNOFF PASS; release bars SIGNOFF PASS
     - +0.068
     - 0
     - +0.008
     - 10 gcell edges
     - 0
     - 9,790
   * - 25_release
     - ``amo_top``
     - release 1.0 at ``70a72bf``: ``make signoff`` from an empty build, SIGNOFF PASS; release bars SIGNOFF PASS; own clock tree open
     - +0.091
     - 0
     - +0.006
     - 70 gcell edges
     - 0
     - 218,820 with slices
   * - 26_clock_entry
     - ``amo_top``
     - development of the notch clock entry: detailed route stalled in ten placements until global route took 40% off the band beside the slice pin edges; the notch pins on the edge shorted with the notch's blockage; no sign-off
     - +0.026 (flow)
     - 0
     - +0.006 (flow)
     - 2 gcell edges
     - 2,446
     - 217,582 with slices
   * - 27_clean_build
     - ``amo_slice``
     - ``make signoff`` from an empty build at ``ddd5c4c``: SLVT tree, leaf-order scan, SIGNOFF PASS
     - +0.033
     - 0
     - +0.010
     - 0 gcell edges
     - 0
     - 9,599
   * - 27_clean_build
     - ``amo_top``
     - ``make signoff`` from an empty build at ``ddd5c4c``: clock at the notch, sign-off stopped after DRC, LVS and slew failed where the ECO's touch-ups rerouted the band beside the slice pins; setup and hold met; own clock tree check fails on skew (60.0 ps)
     - +0.025
     - 0
     - +0.006
     - 2 gcell edges
     - 9,322
     - 217,566 with slices

   * - 28_repair_run
     - ``amo_slice``
     - ``make signoff`` from an empty build at ``c9a1a50``: held-copy staging loop, slew repair after hold, SIGNOFF PASS
     - +0.042
     - 0
     - +0.007
     - 0 gcell edges
     - 0
     - 9,917
   * - 28_repair_run
     - ``amo_top``
     - ``make signoff`` from an empty build at ``c9a1a50``: register port and BIST status under a core reset, ECO with the capacity cut and slew touch-up, bumps on one 50 um array; every check passed, crossings only on a re-run after its shift-mode entry; own clock tree check fails on skew (58.2 ps)
     - +0.024
     - 0
     - +0.006
     - 
     - 0
     - 8,782 without slices
   * - 29_signoff_run
     - ``amo_slice``
     - ``make signoff`` from an empty build at ``d26ddd5``: the same layout as run 28, SIGNOFF PASS
     - +0.042
     - 0
     - +0.007
     - 0 gcell edges
     - 0
     - 9,917
   * - 29_signoff_run
     - ``amo_top``
     - the rest of ``make signoff`` by hand at ``a7e5f02``: TAP done synchronizer cleared by trst_n, reg_clk chain stops short of 470 ps, slice pins padded past the latest, pin band cut 30%; SIGNOFF PASS; own clock tree check fails on skew (53.3 ps)
     - +0.014
     - 0
     - +0.005
     - 1 gcell edge
     - 0
     - 8,391 without slices
   * - 31_signoff_run
     - ``amo_slice``
     - ``make signoff`` from an empty build at ``c8b2bb1``, every step in the script: the same layout as runs 28 to 30, SIGNOFF PASS (run 30 at ``59f9c1a``: the same)
     - +0.042
     - 0
     - +0.007
     - 0 gcell edges
     - 0
     - 9,917
   * - 31_signoff_run
     - ``amo_top``
     - the same ``make signoff``: ECO touch-up sizes the slice clock pads and the early clock leaves; SIGNOFF PASS; every own check passes, clock tree skew 47.4 ps (run 30 at ``59f9c1a``: sign-off stopped for memory, skew 53.3 ps)
     - +0.015
     - 0
     - +0.005
     - 1 gcell edge
     - 0
     - 8,391 without slices
