Slice placement
===============

The slice was placed from the four-lane netlist of the first synthesis
(36,788 cells, 10,799 flops, three threshold flavours) with the ``func``
constraints, at the SS corner for setup and the FF corner for hold. The
floorplan was derived from the netlist as the Floorplan chapter describes:
a core of 141.264 x 140.940 um in a die of 145.584 x 145.260 um. The run
covers the floorplan, grid, scan swap, a first global placement, stitching
of eight chains, timing-driven global placement, repair and legalization.
Clocks are ideal.

Scan inputs timed against their shift budget
--------------------------------------------

The first run ended with a setup slack of -3.796 ns. Every failing path
started at a ``scan_in`` port and ended at the SI pin of a chain's first
flop:

.. code-block:: text

   5000.000 5000.000 ^ input external delay
      1.790 5001.790 ^ scan_in[4] (in)
      0.100 5001.890 ^ u_rmw.wr_out_data[350]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
                      -3796.427   slack (VIOLATED)

The SDC gives ``scan_in`` its shift budget of 5 ns in every mode and cuts it
in ``func`` only when the ports drive something, so that the cut never
names an empty path. The flow read the SDC once, before the chains were
stitched, and the cut was never made. The place step now reads the SDC again
right after stitching.

Long nets with weak buffers
---------------------------

With the scan inputs cut the slice met timing by 46 ps. The worst path ran
from a line bank's read data through the RMW ALU back into its write data.
Its carry chain of full adders switched with 75 to 110 ps edges, and its
last gate, an AO221x2, drove 14 fF of wire to the bank with an 80 ps edge:

.. code-block:: text

   239.800  239.800 v u_bank0.u_macro/rd_out[128] (fakeram7_64x256)
    70.683 1112.270 v _48339_/Y (AO221x2_ASAP7_75t_L)
    16.281 1128.552 v u_bank0.u_macro/wd_in[163] (fakeram7_64x256)
                       46.448   slack (MET)

Setup repair after placement rebuffers and resizes such stages, and it was
added to the place step ahead of legalization at both levels. It took the
worst slack to +73 ps and left utilization within the target.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Design area (um2)
     - Utilization
   * - SDC read before stitching
     - -3.796
     - -30.370
     - -0.008
     - 10,634
     - 53.4%
   * - SDC read after stitching
     - +0.046
     - 0
     - -0.008
     - 10,651
     - 53.5%
   * - with setup repair
     - +0.073
     - 0
     - -0.008
     - 10,652
     - 53.5%

The design area counts cells, taps and macros. The hold misses are at input
ports with a minimum delay of 0 against ideal clocks, and are left to the
clock tree step.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, without taps
     - 40,145
   * - Taps and end caps
     - 2,356
   * - Utilization, cells, taps and macros over the core
     - 53.5%
   * - Scan chains
     - 8, of 1,349 or 1,350 flops, no lockup latch
   * - ``scan_en`` loads at the port
     - 2 buffers
   * - Cells beyond 30 um of a tap
     - 0
   * - Routing estimate of the placer, worst 5%
     - 0.95 of the target horizontally, 1.02 vertically

Setup repair also added 26 hold buffers on its own. A trial hold repair at
the fast corner, counted and not kept, added 855 buffers, of which 2 stand
in front of the 782 SRAM inputs. With ideal clocks the SRAM inputs need
almost nothing yet. The clock tree will move every arrival, and the count
must be taken again there.

The placement check passes every rule, and its self-test sees each check
fail on a spoiled copy. The early sign-off run on the placed DEF passes its
tap rule and the constraint checks in all three modes.

.. image:: 02_slice_placement.png

.. image:: 02_slice_placement_density.png

The cells spread evenly over the upper two thirds of the core. An area above
the east bank stays nearly empty, and the strips beside the bank pin edges
stay at 30 to 40%, as the hold reserves intended.

Not checked
-----------

Clock tree, routing, extraction and hold after the tree are not run. The
inversion of each chain is recorded, but no scan shift has been simulated.
The placed netlist has not been checked for equivalence.
