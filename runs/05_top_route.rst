Top route
=========

The top ``amo_top`` was taken from its placement through the clock tree,
global and detailed routing and fill to a final DEF and a GDS with the
routed slice merged in, and the whole sign-off was run on it. The slices
were read as the abstract and the three timing views of the routed slice.
The top was synthesized again for the TAP change of the BIST request, so it
was floorplanned and placed afresh by the existing flow before these
stages. Setup is timed at SS and hold at FF, in ``func`` and ``shift`` at
once, on estimated wires up to the global route and on extracted wires
after the detailed route.

Clock tree
----------

The slices' timing views give an insertion delay of 260 to 320 ps at SS
for the clock pin, and the tree builder balances each slice's pin against
that. With the placed slice's views, whose ``clk`` pin carried 1.09 pF of
unbuffered clock net, the tree came out 38 levels deep with 1.6 ns edges,
so the top waited for the routed views. An RVT tree then reached the
registers after about 600 ps, and the 5% derate on that much tree alone
took about 60 ps of hold at every input port. The tree is now built from
SLVT buffers and reaches the registers after 275 to 566 ps.

Three more things were needed before the tree could be timed:

- In ``shift`` the tester drives ``clk`` and ``reg_clk`` in phase, so the
  paths between them are timed for hold. The ``reg_clk`` tree has 79
  registers and was ready 412 ps before the ``clk`` tree. Hold buffers on
  those crossings pushed them past their 1250 ps bound in ``func`` (7.6 ps
  short at the global route). A chain of 13 buffers at the ``reg_clk``
  root now brings its registers to within 6 ps of the mean arrival of
  ``clk``.
- 52 of the 66 lockup latches took a gated clock from the flop before
  them. Behind the gate of the AXI4 write queue, whose branch runs across
  the spine, a latch at the entry of ``u_slice_1`` was clocked 300 ps late,
  and its half cycle into the slice missed by 155 ps. The latches now hang
  ahead of their gates, which ``test_en`` holds open in ``shift``.
- With a skew bound of 30 ps the builder could not meet it, and the slice
  clock pins came out 44 ps apart. At 60 ps they are within 14 ps.

Every input has a minimum delay of 0 from the mean arrival, so about 6,500
ends need hold buffers, more than the repair's default cap of 20% allows.
The cap is raised to 40%.

Global route
------------

.. code-block:: text

   scan: 52 lockup latches moved ahead of their clock gates
   reg_clk balance: 411.6 ps behind clk, 13 buffers, -5.4 ps left
   Inserted 6838 hold buffers.
   worst slack max 40.815
   worst slack min 5.460

Slew repair on the global routes was tried twice and dropped. With the
router's crosstalk cures on, it rebuffered 23,000 nets into and over the
slices, and the spine overflowed at up to 409% of what detailed routing can
fill. With the cures off it still added 5,300 buffers, after which neither
an incremental update nor a fresh route came out without overflow at the
corner of ``u_slice_3`` and ``u_slice_4``. A slew margin at the clock stage
instead left 511 pins over the limit and lost 387 ps to detours. The global
route therefore repairs timing only.

Each row is one run of the clock and global route stages on the routed
slice views, in order, with the change it made. Figures are on global
routes: setup in ``func`` at SS, hold the worst of both modes at FF, and
slew the pins over the 320 ps limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage WNS / hold (ps)
     - Hold buffers
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew pins
     - Global route
   * - SLVT tree, skew bound 30 ps
     - +2.2 / +1.3
     - 6,500
     - -7.6
     - -15.7
     - +5.0
     - 
     - no overflow
   * - ``reg_clk`` level with ``clk``, hold cap 40%
     - +49.4 / +5.0
     - 12,965
     - -50.1
     - -67.3
     - +5.3
     - 
     - no overflow
   * - skew bound 60 ps
     - +26.3 / +5.0
     - 8,284
     - -155.4
     - -608.0
     - +3.1
     - 718
     - no overflow
   * - lockup latches ahead of their gates
     - +14.8 / +5.9
     - 5,453
     - -45.1
     - -85.7
     - +7.1
     - 718
     - no overflow
   * - slew repair on global routes
     - 
     - 
     - 
     - 
     - 
     - 
     - overflow on 38,968 edges
   * - slew repair, then a fresh route
     - 
     - 
     - 
     - 
     - 
     - 
     - overflow on 3,427 edges
   * - slew margin of 35% at the clock stage
     - +2.2 / +5.0
     - 6,977
     - -387.1
     - -73,100
     - +2.7
     - 511
     - 4 edges short
   * - new synthesis and placement (recorded)
     - +40.8 / +5.5
     - 6,838
     - -93.3
     - -166.7
     - +5.0
     - 749
     - no overflow

The recorded run's global route misses in two places. The BIST result
chain's hop from ``u_slice_4`` to ``u_slice_5`` crosses the long arm,
about 600 um, behind the slice's 494 ps from its clock to ``bist_sout``:

.. code-block:: text

   267.7 ^ u_slice_4/clk (amo_slice)
   761.8 ^ u_slice_4/bist_sout (amo_slice)
  1392.1 ^ u_slice_5/bist_sin (amo_slice)

and the latch at the entry of chain 19 into ``u_slice_2``, which kept its
own clock, missed its half cycle by 62.7 ps. The timing
of the BIST hop moved between -36 and -93 ps from run to run with the
routes. It needs the register at the top that the Constraints chapter
asks for, and is left to the RTL.

Detailed route
--------------

An open-ended detailed route of an earlier global route was stopped in its
fourth iteration, still 19,208 violations and falling by a tenth an
iteration. The route is now bounded at six iterations, which took 48
minutes on six threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 91,413
     - 132,109
     - 50,423
     - 24,371
     - 19,926
     - 4,330
     - 3,188

The final check, with the ports, found 6,915. Of these, 2,920 lie at the
AXI4 pins on the notch's south edge. The floorplan draws them as 0.032 x
0.4 um shapes inside the die on M5 and M7, between the tracks, and the
router counts 1,698 wires off the grid there, 611 areas under the M5
minimum and 611 widths outside the M5 width table. The other 3,995 are
shorts and spacing, line-end and cut faults on M2 to M6 along the slices'
pin edges at the bottom of the spine, most densely over ``u_slice_2`` and
``u_slice_3``:

.. code-block:: text

   Violations left: 1097 RightWayOnGridOnly on M5, 671 Lef58EolKeepOut on M4,
     611 Min Area on M5, 611 Width Table on M5, 601 RightWayOnGridOnly on M7,
     426 Short on M6, 394 Lef58EolKeepOut on M2, 371 Short on M4
     36 at ( 568.79 149.76 ) - ( 570.23 151.20 ): more nets than tracks
     32 at ( 440.68 149.76 ) - ( 442.00 151.07 ): more nets than tracks

The global route saw no overflow, but 5% of the die asked for more than
detailed routing can fill in every run, up to 146% at the slice pin edges.
The spine's height, the density of the slice pin edges and the AXI4 pin
shapes are set in the floorplan, and a clean route needs them changed
there.

Fill with the fillers of all three flavours brings the top to 3,270,476
instances. Extraction refuses a layout with shorts unless told, and keeps
1,639 faults. On the extracted wires the flow's own timing is:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - ``func`` SS
     - -21.0 (``u_slice_5/bist_sin``)
     - -3.0 (``u_regs.hold_wdata[15]``)
   * - ``func`` FF
     - +290.5
     - -1.6
   * - ``shift`` SS
     - +556.0
     - -3.0

The slices' clock pins arrive within 17 ps of each other at SS, 242 to
260 ps after the clock edge, and the top's registers 478 ps after it on
average. The slice views give 170 to 320 ps from the pin to the slice's
own registers, so those registers are clocked within the spread of the
top's own.

.. code-block:: text

   ss registers 478.4
   ss u_slice_0 233.0 264.9
   ss u_slice_4 243.1 276.2
   ff registers 323.3
   ff u_slice_4 178.2 202.0

.. image:: 05_top_route.png

M6 (pink) fills the spine from end to end. The M7 signal wiring (cyan)
stays mostly in the spine and the channels.

Sign-off
--------

The whole sign-off was run on the final DEF and the merged GDS. These are
the results that had come in after 53 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, placement, bench, coverage, gatesim
     - pass
     - 
   * - structure
     - fail
     - ``reg_addr[1:0]`` are read by nothing
   * - equiv, rtl
     - fail
     - the 64 slice ``scan_in`` pins are fed by the stitched chains, and 2
       parser registers are undecided through the lockup latches
   * - grid, macros
     - fail
     - no M6 to M7 vias over the three MX slices
   * - parasitics and every timing and power check
     - error
     - the extracted SPEF has 2,388 nets without connections
   * - crossings
     - fail
     - chains 16 to 18 enter ``u_slice_2`` from a ``reg_clk`` latch, and
       the ``scan_in`` entry matches nothing
   * - mutants
     - fail
     - 24 of 30 caught, a matter of the bench
   * - lvs
     - fail
     - 8,614 shorts and 15,934 open nets

.. code-block:: text

   FAIL  grid         5 of 7 items passed, 1292 s
           fail connected/VDD: 84 pins and shapes are cut off: u_slice_5/VDD, u_slice_6/VDD, u_slice_7/VDD, ...
   ERROR slack        0 of 1 items passed, 1739 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 2686219, syntax error
   FAIL  lvs          5 of 7 items passed, 3169 s
           fail shorts: 8614 shorts: VDD to VSS to _10452_ to _11191_, _14508_ to reg_rdata[6], ...
           fail opens: 15934 of 64134 nets open: VDD (u_slice_5/VDD on M6 at 75.168 380.883 um does not reach port VDD), ...

The power stage inserts the slice grid for all eight slices, but the final
DEF holds M6 to M7 vias only below the spine, over the five R0 slices. The
supply of ``u_slice_5`` to ``u_slice_7`` is therefore open, which grid,
macros and lvs all report. The timing checks stop on nets that the shorts
leave without a pin, so the only timing of the routed top is the flow's
own above. Many of the open nets end at a slice pin on the pin edge
(``u_slice_0/ret_in_ready`` on M3 at y = 148.48 um, say), where the
router's wire meets the abstract's pin but the trace of the GDS finds no
metal of the slice to join.

The routing, drc and levels checks and the verdict line had not come in
when this record was written. The verdict cannot be better than FAIL,
because the errors above stand and several checks fail.

Not checked
-----------

- A detailed route without violations. The spine needs more height, or
  the AXI4 pin shapes moving onto tracks, to route clean.
- The supply of the three upper slices, which needs the power stage to
  connect the M7 straps to MX slices.
- Sign-off timing, power and drop on the routed top, which stopped on the
  extracted parasitics. The drop over the bumps given as power sources
  was not measured.
- Flat timing across the slices, and whether the pin opens at the slice
  edges come from the slice's GDS or from the top's wires.
- The BIST hop from ``u_slice_4`` to ``u_slice_5``, which needs a register
  at the top.
