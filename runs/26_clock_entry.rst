Run 26: the core clock at the notch, the slice's SLVT tree and leaf-order scan
===============================================================================

Development runs towards release 1.1, on the flow of commits ``70ae1fb`` to
``9a515e9`` and on the trial versions before them. The clean build of that
flow is run 27. Release 1.0's layouts were first rebuilt here at ``8a470d7``
(the same cell counts as run 25: 61,694 in the slice and 66,582 in the top)
so that its hold buffers could be counted.

Changes tried
-------------

- ``clk`` on the notch's south edge, 1 um east of its inner corner, 524.7 um
  from the farthest slice pin (``u_slice_0/clk``) against 796 um from the
  west edge (Floorplan chapter, section Clock structure).
- The slice's tree built of SLVT buffers, with SLVT drivers at the SRAM
  clock pins (Floorplan chapter, Slice, section Clock tree).
- Both levels stitch their chains again after the tree is built, in the
  order of the tree's leaves, between the fixed lockup latches, ports,
  slices and ``scan_out`` gates.
- Slice pins balanced by pads at the clock stage, on the global routes, and
  on the extracted wires in the ECO; slice-entry lockup latches padded to
  the registers' mean.
- Clock wires estimated on M6 and M7, the trunk kept to M6 and M7, and the
  whole tree kept to M5 to M7, each in turn.
- The AXI4 pins and ``clk`` drawn with their north ends on the notch's
  edge.

Clock figures
-------------

Own clock tree check, SS, ``clk`` of the top with each slice's registers
counted at its pin plus the slice's own 195 to 224 ps (skew 28.6 ps, on
placement estimates of the routed slice, against release 1.0's 239 to
265 ps):

.. list-table::
   :header-rows: 1

   * - Database and wires
     - Insertion (ps)
     - Skew (ps)
   * - release 1.0, routed, placement estimates (run 25)
     - 557 to 613
     - 55.7
   * - clock stage, placement estimates
     - 423 to 480
     - 57.4
   * - routed, after the ECO, the flow's extraction
     - 436 to 501
     - 65.0

On the routed top the eight slice pins came at 246 to 284 ps on extracted
wires before the ECO balanced them to 281 to 286 ps. The clock stage had
them at 260 to 267 ps. The trunk to the farthest pin read 50.1 ps per 100 um
at the clock stage, 55.4 at global route and 49.6 extracted, so the far
branch held its balance. The branches to ``u_slice_2`` to ``u_slice_4``,
which the tree builder slows to match it, came 11 to 29 ps later extracted
than estimated. The slices' registers then reach 478 to 501 ps while the
top's stay at 436 to 460 ps, which sets both the skew and the insertion
delay. ``reg_clk`` reaches its registers at 485 to 495 ps.

Detailed route
--------------

Every placement of the top after the slice's tree changed stalled in
detailed routing, with the clock pin on either edge and with release 1.0's
top flow. Violations after each iteration, as told:

.. list-table::
   :header-rows: 1

   * - Slice, top flow, clock pin
     - Violations
   * - release 1.0 (run 25 rebuilt)
     - 22,421, 752, 47, ... 0
   * - SLVT, release 1.0's top flow, west
     - 104,701, 52,840, 34,252, 23,655, 19,278, 21,861
   * - LVT, new top flow without leaf order, notch
     - 118,774, 37,607, 21,804, 11,102, 7,221, 11,249
   * - SLVT, new top flow without leaf order, west
     - 154,202, 91,554, 70,499, 57,337, 43,654, 43,587
   * - SLVT, new top flow without leaf order, notch pins 0.1 um inside
     - 146,446, 65,611, 40,666, 26,454, 21,029, 22,041
   * - SLVT, new top flow with leaf order, notch
     - 97,076, 92,054, 36,286, 36,777
   * - as above, trunk kept to M6 and M7
     - 111,827, 109,134
   * - as above, whole tree on M5 to M7 and pins balanced on global routes
     - 168,012, 88,548, 59,233, 53,267, 42,312 (stopped)
   * - as above, whole tree on M4 to M7
     - 211,566 (stopped)
   * - SLVT, new top flow with leaf order, notch, global route band
     - 15,444, 5,200, 3,750, 2,273, 1,398, 0, 0; 2,447 at the pins

Nearly all of the stalled runs' faults lay in the rows beside the pin
edges of ``u_slice_2`` to ``u_slice_4`` (x 400 to 750 um, y 160 to 190 um),
where the read data and operand buses enter the slices, mostly shorts on
M6. Release 1.0's placement had routed there by chance: in each stalled
run, setup repair after placement could not close a path into a slice by
sizing alone and rebuilt the buffer trees of about 5,000 nets. Keeping those
buffers made it worse (254,803 violations). Taking 40% of global route's
capacity off M2 to M6 in that band made the route converge, in the trial
above and in the full flow (13,606, 3,538, 2,319, 1,211, 893, then 0).

With the notch pins on the edge, the route ended with 2,446 faults, all
between the AXI4 pins and the notch's routing blockage (shorts and M5 and
M7 end-of-line spacing). The flow keeps those pins 0.1 um inside, as in
release 1.0.

Balancing the slice pins again on the global routes rerouted their nets
with the congestion around them at each pad change, and the trial with it
came to about twice the violations of the one without. The flow balances
them at the clock stage and in the ECO only, and keeps the platform's clock
wire values on M4 to M7.

Hold buffers
------------

``make hold-buffers`` on release 1.0's layouts and on the full flow of this
run (notch pins on the edge):

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, release 1.0
     - Slice, run 26
     - Top, release 1.0
     - Top, run 26
   * - scan shift
     - 4,378
     - 32
     - 6,880
     - 317
   * - input ports
     - 1,211
     - 2,087
     - 5,253
     - 4,605
   * - SRAM or slice inputs
     - 22
     - 34
     - 6
     - 0
   * - other paths
     - 727
     - 1,096
     - 554
     - 1,313
   * - total
     - 6,338
     - 3,249
     - 12,693
     - 6,235
   * - cells without fill and taps
     - 61,694
     - 59,137
     - 66,582
     - 54,815

The block would hold 8 x 59,137 + 54,815 = 527,911 cells against release
1.0's 560,134. Leaf order took nearly every scan-shift buffer away. The
port classes grew in the slice (``rd_data`` from 641 to 1,303), because
each input has a minimum delay of 0 from the mean clock arrival and the
faster tree spreads the registers relatively more about that mean.

Not done
--------

No sign-off ran on these layouts; run 27 is the clean build of the chosen
flow. The three ways to keep the estimates through routing were each tried
once.
