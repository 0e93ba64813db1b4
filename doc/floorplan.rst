Floorplan
=========

The block is built in two levels. The slice ``amo_slice`` is placed and
routed once and used eight times as a hard macro by the top ``amo_top``.
The slice routes on M1 to M6 and the top on M1 to M7, with only M7 over a
slice. The numbers below come from the current netlists. The flow derives
the outlines again from each new netlist, so they follow synthesis.

Slice
-----

Outline
~~~~~~~

The slice is square, and its core is sized for 53% utilization, counted as
standard cells, taps and macros over the core area, in the routed slice. The
flops are swapped for their scan twins after the floorplan, so the outline is
derived from the area after that swap, with an allowance for what the clock
tree, hold repair and timing repair add up to the route. The first routed
slice grew 14% from its scan netlist and came out at 57.0% in a core sized
with 3%, so the allowance is 14%. This outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells from synthesis
     - 7,349 um2
     - 45,599 cells, 12,962 of them flops
   * - After the scan swap
     - 8,389 um2
     - every flop as SDFH, the scan enable buffered
   * - Growth to the route
     - +14%
     - tree, hold and setup repair, 14.0% in the first routed slice
   * - Taps
     - +0.6%
     - TAPCELL every 25 um in every row
   * - Macros
     - 3,483 um2
     - two fakeram7_64x256, one fakeregfile_64x64, two fakeram_32x46
   * - Core
     - 157.248 x 157.140 um
     - (8,389 x 1.14 x 1.006 + 3,483) um2 / 0.53, width on a 0.432 um
       grid, height in row pairs
   * - Die
     - 161.568 x 161.460 um
     - core plus a 2.16 um margin on every side

The routed slice of this outline fills 53.04% of its core (7,888 um2 of
cells, 73 um2 of taps), with 13.5% growth from the scan netlist (run 06).

The table is the derivation at freeze (commit ``e32b8fc``), and the flow
keeps its core for every later netlist, because the top's floorplan and
the slice's die-area goal of at most 26,100 um2 rest on it. The RTL changes
of the design review (commit ``f021bd1``) add 1,969 cells, so the same
derivation now gives a core of 158.544 x 158.760 um. The flow prints both,
and the frozen core is filled beyond 53% instead. The routed utilization
check bounds it at 56%.

The margin of 2.16 um is the least common multiple of the row pair (0.54 um)
and the M4 pitch (0.048 um), so that macros placed on the core edge have
their M4 pins on tracks.

Macros
~~~~~~

The pin edge is north. The two line banks sit in the two south corners,
flush with the core, because rows under 14 um beside a macro would get no
tap. Their pins are on the macro's west edge in R0, so the west bank is
placed MY and the east bank R0, and the pin edges face each other across the
RMW ALU. The pending table and the two key halves stand on the south edge
between the banks. The key halves face their pins outwards (the low half R0
to the west, the high half MY to the east), and the pending table faces its
pins west over a 6 um channel to the low half.

Every macro has a keep-out of 2.16 um on all sides, in which no row is
made. Beside each pin edge a strip of 5.4 um is held at 50% density during
global placement, so that about five hold buffers can be placed at each of
the 782 SRAM inputs after the clock tree. Five BUFx2 an input take 285 um2,
and the strips keep 418 um2 free.

Pins and supply
~~~~~~~~~~~~~~~

All 2,400 signal pins are on the north edge, on M3 and M5, two tracks apart.
The edge offers 3,494 places. The clock pin is at the middle of the edge.
Each scan chain takes an eighth of the flops from west to east, and its
``scan_in`` and ``scan_out`` pins are placed over its own stripe.

The supply grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and
M6 straps (0.288 um, 5.4 um pitch). The M6 straps are the slice's supply
pins. The SRAM supply pins are M4 bars, which the M5 straps reach through a
macro grid.

Views for the top
~~~~~~~~~~~~~~~~~

The top reads the placed slice as an abstract, with M1 to M6 blocked over
its whole area, and as one timing view a corner (SS, TT and FF). Each view
is written in a session of its own, with only its corner loaded and from the
SDC without the driving cell on the ports, because that cell would be
counted into every arc.

Top
---

Arrangement
~~~~~~~~~~~

The top is an L inside a rectangular die. Five slices form the long arm
along the south edge (``u_slice_0`` to ``u_slice_4``, west to east, R0,
pins north). Three slices form the short arm above the west end of the long
arm (``u_slice_5`` to ``u_slice_7`` above ``u_slice_0`` to ``u_slice_2``,
MX, pins south). The spine of top logic runs between the two rows along the
whole long arm. The north-east corner above ``u_slice_3`` and ``u_slice_4``
is a notch: a placement blockage and a routing blockage on every layer from
M1 to M9, with no grid in it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slice
     - 151.200 x 151.200 um
     - from the slice
   * - Slice pitch
     - 161.136 um
     - slice width plus 10 um, on a 0.144 um grid
   * - Channel
     - 9.936 um
     - pitch less the slice width, at most 12 um
   * - Spine
     - 90.18 um
     - see below
   * - Die
     - 800.064 x 396.900 um
     - five slices and four channels wide, two slices and the spine high,
       with a 2.16 um margin
   * - Notch
     - from x = 485.568 um, y = 243.540 um
     - one channel east of ``u_slice_7``, above the spine

The slice origins stay on the 0.144 um grid, the least common multiple of
the M3 and M5 pitches, so the slice pins fall on the top's tracks.

The channels are plain. Rows exist only in the spine, 5.4 um clear of the
slices, so no cell is placed in a channel or in the notch, and the wires
from each slice's 2,400 pins fan out over a band free of cells. With 1.08 um
of clearance the first detailed route left its shorts and spacing faults in
the rows next to the pin edges. The 2.16 um
margin between each slice and the die edge is blocked on M1 to M7, because
the router otherwise takes it as a bypass for the spine, down over a slice
on M7 and back.

Spine height
~~~~~~~~~~~~

The spine carries the east-west buses: the element broadcast, the read data
broadcast, the request chains between columns, and the register, retire and
BIST signals, about 1,900 nets across any vertical cut. They run on M4
(0.048 um pitch) and M6 (0.064 um pitch), which give 36.46 tracks per um of
spine height. For these nets to take at most 60% of the tracks, the spine
must be 1,900 / (0.6 x 36.46) = 86.9 um high. It is 90.18 um, rounded up to
row pairs from 90 um, which gives 3,288 tracks and room for 1,973 nets at
60%. In the first placements of the top, 1,754 to 1,791 nets crossed the
busiest slice column, 53 to 55% of the tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``msg_*``, ``cpl_*``, ``clk``, ``rst_n``
     - west
     - the spine's height, on M4 and M6
   * - ``axi_*``
     - the notch's south edge
     - just inside the spine over ``u_slice_3`` and ``u_slice_4``, on M5
       and M7, in the order AR, R, AW, W, B
   * - ``scan_in``, ``scan_out``
     - south
     - the two channels west of the notch: for each chain, the nearer of
       them beside its slice's column, in the order of the slice's scan
       pins, on M5 and M7 (24 chains in the first, 40 in the second)
   * - ``reg_*``
     - south
     - the channel between ``u_slice_0`` and ``u_slice_1``
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``test_mode``, ``scan_en``
     - south
     - the channel between ``u_slice_0`` and ``u_slice_1``

The south pins reach the spine through the two west channels. The spine
under the notch carries the AXI4 pins, ``axi_port`` and the pin edges of
``u_slice_3`` and ``u_slice_4``; with south pins in the channels beside
those slices, the ECO's detailed route there ended with 1,129 violations
(run 19).

Supply
~~~~~~

The spine has M1 and M2 rails and M5 and M6 straps like the slice. M7
straps (0.544 um, 10.8 um pitch) cross the whole die and land on the slices'
M6 straps. M8 and M9 form a mesh of 1.8 um straps, 5.6 um apart for each
net, whose M9 straps are the top's supply pins. Both layers carry nothing
else, so the straps are as close as the 1 um spacing of long wide wires
allows, and stay under the 1.805 um width above which a via needs two cuts.
Each bump's 16 um pad lands on two or three M9 straps of its rail. The cut pitches follow the deck: 0.078 um between
M6 and M7 and 0.114 um between M8 and M9. M8 and M9 have no resistance in
the platform's RC file, so the top sets 8.4e-3 and 8.9e-3 for the drop
analysis.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` port is on the west edge at the spine's height, and the tree
builder grows the whole tree from it. The tree reaches the 10,874 sinks of
``clk``, most of them behind 84 clock gates, and balances each of the eight
slice pins against the slice's own insertion delay, which the slice's timing
view gives. The top's registers must therefore arrive as late as the
slice's registers do, that is, at the slice pin's arrival plus 229 to 255 ps.
The clock stage's estimates price the tree's long nets on the clock layers
(M4 to M7).

A stage of a repeated clock wire, a buffer and the wire of length L that it
drives, delays the clock by

.. code-block:: text

   d = t0 + Rd (c L + Cin) + r L (c L / 2 + Cin)

with the values below. The pitch of least delay per length is
L = sqrt(2 (t0 + Rd Cin) / (r c)).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - r, c
     - 11.86 ohm/um, 0.176 fF/um
     - M6 in the platform's RC values
   * - t0
     - 20 ps
     - BUFx12f_ASAP7_75t_SL at SS, 20 to 40 ps input slew, light load
   * - Rd
     - 0.38 kohm
     - slope of the same cell's rise delay over load
   * - Cin
     - 2.34 fF
     - the same cell's input
   * - Repeater pitch
     - 141 um
     - the pitch of least delay per length
   * - Delay per 100 um
     - 41 ps
     - 39 ps at the pitch of 141 um, with the late derate of 5%
   * - Port to farthest slice pin
     - 796 um
     - from the port at y = 190.4 um to ``u_slice_4/clk`` at x = 769.0 um,
       y = 163.6 um
   * - Arrival at that pin, at best
     - 336 ps
     - 796 um at 41 ps per 100 um, and 10 ps for the root buffer at the
       port
   * - Insertion delay of ``clk``, at best
     - 591 ps
     - that arrival plus the slice's slowest own insertion, 255 ps

The tree of run 15 comes close to this bound. Its trunk runs from the port
along the spine in BUFx12f_ASAP7_75t_SL stages 97 um apart, at 38.6 ps per
100 um where the formula gives 43 ps for that pitch, and it reaches the
slice pins at 335 to 354 ps. The slices' registers then lie at 566 to 649
ps and the top's at 546 to 592 ps. A trunk laid out from the floorplan, with
repeaters 141 um apart and a chain of its own for each slice column, ran at
34 to 39 ps per 100 um and reached ``u_slice_4`` at 351.4 ps, against 351.5
ps (run 17).

The bound exceeds the 500 ps of the clock tree check (Checks chapter,
section Clock tree) with the port on the west edge, whatever shape the tree
takes, because every tree must carry the clock 796 um to ``u_slice_4``. Wide
wires lower the delay per length. At 0.16 um on M6 the formula gives 27 ps
per 100 um (r falls five times, and c is taken as 0.25 fF/um), so the
farthest pin could be reached in about 225 ps, and the insertion delay would
be about 480 ps. Such a trunk was priced at 23 to 25 ps per 100 um at the
clock stage and at about 10 ps at global route, so a balance made at the
clock stage did not hold there (run 17). With the slice's own 255 ps, wide
trunk wires alone would bring the bound under the limit, if their balance
held from the clock stage to the routed tree. A port on the notch's
south edge beside the AXI pins would leave the farthest slice pin
(``u_slice_0``) 495 um away, which gives 508 ps at 41 ps per 100 um and 439
ps on wide wires.

The check counts each slice's fastest and slowest register, so the top's
skew is at least the slice's own (26.5 ps) plus the spread of the slice
pins, and the top's registers must lie within 50 ps of both ends. The tree
builder balances the top's registers against a slice pin plus about 197
ps, while the slice's registers lie 229 to 255 ps behind it. The clock
stage therefore asks the builder for the top's registers 40 ps later than
that balance and pads the slice pins to the latest of them. The check then
gives 45.2 ps, with the top's registers at 555 to 590 ps and the slices'
at 565 to 600 ps, and setup into the slices holds at global route (run 20).
The global routes lay the trunk's horizontal nets on M4 and price them up to
twice as slow as the clock stage does, and read the same tree at 86.9 ps.

Scan
----

Flops are swapped for their SDFH or SDFL twins after the floorplan, with SE
on ``scan_en``. The TAP's registers (those clocked by ``tck``) and the
registers with an asynchronous reset stay unscanned. SDFH has only a QN
output, so every flop inverts the shift data. Each chain's inversion count
is recorded with its flops in shift order in ``scan_chains.json`` beside the
placed design.

The slice has eight chains, stitched after the first global placement. The
flops are split by x into eight stripes of equal count. Each chain runs down
the west half of its stripe and back up the east half, so both its pins are
on the north edge above it.

The top has 64 chains. Chain ``8s + k`` starts at ``scan_in[8s+k]``, runs
through a segment of top flops near ``u_slice_s``, a lockup latch, and chain
``k`` of that slice, and ends at ``scan_out[8s+k]``. Top flops are assigned
to the nearest slice with room left, so each slice takes an equal share.
Within a segment the flops are ordered by clock and then from far to near
the slice pin.

A DLLx1 lockup latch is inserted wherever a chain changes clock and where it
enters a slice. Every ``scan_out`` is an AND2 of the chain and
``test_mode``. No chain ends on the first stage of a synchronizer.
``scan_en`` is buffered into a tree by placement repair.

Placement targets
-----------------

``scripts/check_placement.py`` holds each placed level to these rules, and
its ``--self-test`` shows every check failing on a spoiled copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - placed slice from 49% to 54%, which leaves the room of the 14%
       growth to the route under the routed 53%
   * - macros
     - slice: banks MY and R0 in the south corners, small macros on the
       south edge between them; top: the arrangement above, channels over 0
       and at most 12 um, the notch blocked on placement and on M1 to M9
   * - keepout
     - no standard cell within 2 um of a macro; at the top, cells only in
       the spine
   * - pins
     - the edges above; slice clock within 1% of the die width from the
       middle
   * - taps
     - every cell within 30 um of a tap along both its wells
   * - chains
     - 8 (slice) or 64 (top) chains, each scan flop on exactly one, lengths
       within 2%, each ``scan_out`` gated by ``test_mode``
   * - lockups
     - a lockup latch at every change of clock and every slice entry
   * - chain_ends
     - no ``scan_out`` gate fed by a synchronizer's first stage
   * - scan_enable
     - every SE pin on a buffer tree from ``scan_en``, at most 64 loads on
       the port
   * - layers
     - signal and clock layers up to M6 (slice) or M7 (top), slice supply
       pins on M6
   * - spine
     - nets across any slice column at most 60% of the spine's M4 and M6
       tracks
