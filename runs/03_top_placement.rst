Top placement
=============

The top was placed from the first synthesis of ``amo_top`` (22,978 cells,
11,154 flops) with the eight slices as hard macros, each read as the
abstract and SS timing view of the placed slice of run 02. The die is
771.984 x 385.020 um with a 90.18 um spine, and the flow is the slice's:
floorplan, grid, scan swap, a first global placement, stitching of 64
chains, timing-driven global placement, repair and legalization, with ideal
clocks, setup at SS and hold at FF.

Long nets along the spine
-------------------------

The first run missed setup by 264 ps. Three groups of paths failed, all of
them over hundreds of microns of spine:

.. code-block:: text

   rst_n (input port)             -> axi_wvalid (output port)   -263.634
   u_core_reset.stage[1]          -> axi_wvalid (output port)   -173.227
   u_dist.el_line[155]            -> u_slice_4                  -105.502

The reset synchronizer and the element broadcast register sit near the
parser at the west end, and their nets reach the AXI4 outputs and
``u_slice_4`` at the east end, about 600 um away. Repair had buffered them
with BUFx2 and BUFx3 cells driving 12 to 22 fF each, with edges up to
145 ps, so the broadcast to ``u_slice_4`` alone took 1.19 ns through 14
buffers.

Setup repair after placement rebuffered these nets and met every path, with
65 ps to spare. The ``rst_n`` path runs through the reset bypass gate of the
synchronizer, which ``test_mode`` holds off in ``func``. Its gate is an
OA222, through which the constant does not block the arc, so the path is
timed against the 1.25 ns bound. The path from the synchronized reset to
the AXI4 valid outputs is real and crosses the die in one cycle.

Router bypass through the die margin
------------------------------------

A trial global route of that placement overflowed by 2,124 tracks against
the capacity less 25%, with free tracks left on every edge. The congestion
sat at the die's south edge under ``u_slice_2`` to ``u_slice_4``. The
router took nets between neighbouring slices, such as the request chain
from ``u_slice_3`` into ``u_slice_4``, from the spine down over a slice on
M7 to the free 2.16 um margin at the die edge, along it, and back up. The
floorplan now blocks M1 to M7 in the margin beside every slice, so that
signal wiring stays in the spine and the channels. The placer's routing
estimate then showed the demand where it really is, along the slices' pin
edges, and the placement met timing with less room.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Design area (um2)
     - Route overflow
   * - first run
     - -0.264
     - -2.847
     - -0.005
     - 177,001
     - 
   * - with setup repair
     - +0.065
     - 0
     - -0.005
     - 176,741
     - 2,124
   * - margin blocked
     - +0.012
     - 0
     - -0.005
     - 176,745
     - 5,859
   * - slice views for each corner
     - +0.063
     - 0
     - -0.005
     - 176,748
     - 5,671

The design area counts the eight slices. The overflow is the trial global
route's, against the capacity less 25% on M2 to M7. In the third run the
worst path was again ``rst_n`` to ``axi_wvalid``, and the worst in ``clk``
had 29 ps to spare. The last run reads the slice's fast view at the fast
corner, where the slow one had stood in before. That changed the
timing-driven placement, and the ``rst_n`` path came out 51 ps better, which
shows how loosely this path is held. The hold misses are at input ports
with a minimum delay of 0 against ideal clocks.

The trial route of the third run used 44% of the M4 and 45% of the M6
tracks.

That is the third run's route. Its busiest gcells, at (611.0, 145.9) to
(613.3, 148.2) um, were loaded to 126% of their routable capacity, and 0.8%
of the die was over capacity. The last run's busiest spot is the same, at
124%. A single gcell edge exceeds its free tracks. The spot is the north-east
corner of ``u_slice_3``, where the request and write chains into
``u_slice_4`` leave its pin edge beside the channel.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scanned top flops
     - 10,865, and 289 TAP registers on ``tck`` left out
   * - Scan chains
     - 64, of 1,518 to 1,520 flops each with the slice's chain
   * - Lockup latches
     - 66, one at each slice entry and two where chains 16 and 17 change
       from ``clk`` to ``reg_clk``
   * - Nets across the busiest slice column
     - 1,754, 53% of the spine's M4 and M6 tracks
   * - Cells beyond 30 um of a tap
     - 0

The placement check passes every rule, and its self-test sees each check
fail on a spoiled copy. The early sign-off run on the last run's DEF passed
its tap rule and the constraint checks in all three modes, as it had on the
second and third runs' DEFs.

.. image:: 03_top_placement.png

.. image:: 03_top_placement_density.png

The parser fills the west end of the spine, and the AXI4 port lies along the
notch's south edge and in a band from it down to ``u_slice_3``. The rest of
the spine is sparse, because its height is set by the east-west wiring.

Not checked
-----------

The SDC's treatment of the reset bypass, and whether the synchronized reset
should reach the AXI4 outputs through a register near the port, are open
with the constraints and the RTL. Clock tree, routing and flat timing
through the slices are not run. The top reads the slice's timing view, so
paths inside the slices are left out here.
