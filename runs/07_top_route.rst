Top route at the frozen RTL
===========================

The top was synthesized from the frozen RTL (22,704 cells), floorplanned
around the eight routed slices of run 06 and taken through placement, the
clock tree, global and detailed routing, an ECO stage, fill and the GDS
merge. The whole sign-off was run on the result. Setup is timed at SS and
hold at FF, in ``func`` and ``shift`` together.

Causes found in run 05
----------------------

Run 05 ended with 6,915 router violations, an open supply on the three
mirrored slices and a BIST hop 21 ps short. Each had a cause in a committed
file:

- The top had been floorplanned with an older abstract of the slice,
  1.08 um lower than the one that the GDS merge and sign-off read. The R0
  slices' pins still met, but the mirrored ones did not, which gave the open
  supply of ``u_slice_5`` to ``u_slice_7`` and most of the opens at the
  slice edges. A clean rebuild through make keeps the two together.
- The AXI4 pins were drawn 0.032 um wide between tracks on M5 and M7 (2,920
  violations). They now sit on their layer's tracks at its width.
- The BIST result hop from ``u_slice_4`` to ``u_slice_5`` got its register
  in the RTL.

Detailed route
--------------

The rows now keep 5.4 um clear of the slice pin edges. At the placement
density of 0.55 the detailed route still fell only slowly, from 172,748
violations to 62,180 in its first three passes.

Nearly all of these lay in the first 20 um of the spine between x = 450 and
650 um, where the placer had packed some 4,300 repair buffers of the buses.
At a density of 0.30, routability-driven, the cells spread over the spine,
which is 85% free, and the route converged in minutes:

.. list-table::
   :header-rows: 1

   * - Layout
     - Violations after passes 0, 1, 2, 3 and at the end
   * - density 0.55
     - 172,748, 106,509, 71,730, 62,180, stopped
   * - density 0.30
     - 34,179, 7,465, 1,499, 286, 56
   * - M8 and M9 straps 1 um apart
     - 34,204, 4,334, 842, 151, 0
   * - synchronizers off the chains (recorded)
     - 35,356, 3,443, 1,007, 98, 1

The 56 left in the second row were 55 pairs of M8 and M9 straps 0.4 um
apart, where straps as long as the die need 1 um, and one short of
``scan_out[1]`` against the edge of ``u_slice_0``. The recorded layout
leaves one spacing fault of the same kind:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:scan_out[18] inst:u_slice_1
   	bbox = (163.2350, 62.7360) - (163.2960, 62.7600) on Layer M4

The scan port wires run up the channels and jog on M4 next to the slices'
obstructions there. Keeping them clear of the channel edges is left to the
next layout.

Timing
------

Hold repair may now use the HB delay cells, as in the slice, which took the
clock stage from 7,785 hold buffers to 4,594 in the same placement. The
router's repair prices area against period; at its default it stopped
setup repair on the global routes at -43 ps with the spine mostly empty.
At 20% of area a point of period, and with the spread placement, the
global route ended at +79 ps.

The ECO stage times the routed database on extracted wires. The recorded
layout came to it at -9.9 ps of setup (``u_axi.w_valid_q``) and -2.9 ps of
hold. The stage resized 4 cells for setup, and resized 84 and inserted
1,423 hold buffers for hold, routed the touched nets again and ended with
the flow's figures below. The whole top took 9,049 hold buffers.

.. list-table:: Flow figures on extracted wires (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +48.0 (``u_axi.u_read_queue.stored[1]``)
     - +10.7
   * - ``func`` FF
     -
     - +6.5 (``u_dist.el_key[1]``)
   * - ``shift`` SS
     - +633.8
     - +10.7

The slice clock pins arrive 253 to 313 ps after the edge at SS, and the
top's registers 479 ps after it on average.

Flat timing across both levels, with the sign-off parasitics of each, passes
at every corner and mode: setup +55.7 ps at SS (inside ``u_slice_5``), hold
+2.8 ps at FF, and the paths across the slice boundaries +139.8 ps and
+29.5 ps.

.. image:: 07_top_route.png

Sign-off
--------

The whole sign-off was started on this layout, and its DRC, which reads
the GDS in 648 windows of 10 um, ran at about three windows a minute. To
have the other results before the record, the run was stopped after its
first checks and restarted in two parts: the DRC alone, and every other
check that had not yet finished. These are the results when this record
was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, size, structure, design, bench, coverage, placement, gatesim,
       crossings, mutants
     - pass
     - mutants 26 of 30 against 26, control 19 of 20; coverage passes with
       17 places uncovered
   * - equiv
     - open
     - the 64 slice ``scan_in`` pins, which ``[[inserted]]`` cannot name
   * - rtl
     - error
     - ``u_dist.el_group`` undecided behind the lockup latches, and the
       same 64 pins
   * - grid, lvs, power, macros
     - pass but for their pending rows
     - written for run 05, with nothing left under them, and now gone
   * - slack, corners
     - pass but for their pending rows
     - setup +0.067 ns at SS, +0.271 at TT, +0.340 at FF in ``func`` and
       ``mbist``; hold +0.010, +0.009 and +0.007 ns; ``shift`` setup
       +0.707 ns at SS, hold as in ``func``
   * - routing, ir, clocks, electrical, sdc, exceptions, constrained,
       levels, record
     - not finished
     -
   * - drc
     - not finished
     - 414 of 648 windows read

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 2056 s
   ERROR rtl          4 of 6 items passed, 2222 s
           error registers: 1 of 11169 registers' next states are undecided, with differences elsewhere: u_dist.el_group
   PASS  crossings    12 of 12 items passed, 2832 s
   PASS  mutants      2 of 2 items passed, 3866 s
   FAIL  grid         7 of 8 items passed, 1826 s
           fail pending/connected/*: nothing fails under the pending row amo_top:grid:connected/*: remove the row
   FAIL  lvs          7 of 8 items passed, 2438 s
           fail pending/*: nothing fails under the pending row amo_top:lvs:*: remove the row

The mirrored slices now have their supply, and the trace of the GDS finds
no short or open, where run 05 had 8,614 shorts and 15,934 open nets.

The routing check's checker marks more than the router's last count of
one. Its first tiles show end-of-line, spacing and width faults on M3 to
M6 of nets that the ECO stage did not route again:

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:net21058
   	bbox = (160.9390, 171.9680) - (160.9810, 172.0000) on Layer M6
   violation type: Min Width
   	srcs: net:net5778
   	bbox = (235.9250, 220.8000) - (235.9450, 220.8240) on Layer M4

The ECO stage extracts the routed database to judge its timing before it
repairs, and extraction drops the router's patches; the stage then routes
only the nets it touched, and saves the database without the patches of
the others. The timing must be judged in a session of its own, or the
patches restored by a full detailed route, before the next layout.

Among the first 414 DRC windows, the markers outside the classes that
stock blocks break are GCUT.AUX.1 (290), M4.W.5 (268), V1.M2.EN.2 (33),
M2.A.1 (18), M3.A.1 (14) and ACTIVE.AUX.1 (10). The DRC has no verdict.

Not checked
-----------

- The DRC, the routing check to its end, the drop, the clocks, the
  electrical limits and the constraint audits, which had not finished.
- A route without the last spacing fault at ``u_slice_1`` and with the
  router's patches kept through the ECO stage.
- The own clock tree limits, which the two levels' trees together miss
  (insertion up to 603 ps, skew 83 ps).
