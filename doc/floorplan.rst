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

Clock tree
~~~~~~~~~~

The slice's 12,975 clock sinks spread over a core of 157 um. The tree
builder keeps the slew at a register under 60 ps, which allows about 20
sinks to a leaf buffer, so some 650 leaves are needed. With a fanout of 8
to 16 a level, three levels of buffers stand above them, and most registers
lie behind one of the 175 clock gates, which is followed by a buffer of its
own. The longest path is therefore the port, four buffer stages, a clock
gate and a leaf buffer. At SS a loaded buffer stage takes 35 to 64 ps in
LVT and 25 to 55 ps in SLVT, so the tree needs about 265 ps in LVT and
about 220 ps in SLVT.

.. list-table:: Slowest register's clock path at the clock stage, ps
   :header-rows: 1

   * - Stage
     - LVT tree (release 1.0)
     - SLVT tree
   * - port
     - 11.4
     - 15.9
   * - root buffer
     - 44.2 (BUFx12)
     - 44.0 (BUFx16f)
   * - second level
     - 57.6
     - 55.5
   * - third level
     - 53.2
     - (none)
   * - clock gate
     - 33.0
     - 30.8
   * - buffer behind the gate
     - (none)
     - 25.0
   * - leaf buffer
     - 63.8
     - 49.3
   * - register pin
     - 265.0
     - 224.3

The tree is built of SLVT buffers (BUFx4 to BUFx12, root BUFx16f). The
registers lie at 186 to 213 ps at the clock stage, against 227 to 252 ps
with LVT, with about 27 ps of skew in both. The 873 clock buffers are 1.4%
of the slice's cells, which leaves the SLVT share well under its limit. The
SRAM clock pins are driven by SLVT buffers too, sized to the mean register
arrival. Every slice keeps its clock pin at the middle of its pin edge.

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
     - 161.568 x 161.460 um
     - from the slice
   * - Slice pitch
     - 171.504 um
     - slice width plus 10 um, on a 0.144 um grid
   * - Channel
     - 9.936 um
     - pitch less the slice width, at most 12 um
   * - Spine
     - 90.18 um
     - see below
   * - Die
     - 851.904 x 417.420 um
     - five slices and four channels wide, two slices and the spine high,
       with a 2.16 um margin
   * - Notch
     - from x = 516.672 um, y = 253.800 um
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
   * - ``msg_*``, ``cpl_*``, ``rst_n``
     - west
     - the spine's height, on M4 and M6
   * - ``clk``
     - the notch's south edge
     - 1 um east of the notch's inner corner, on M7 (section Clock
       structure)
   * - ``axi_*``
     - the notch's south edge
     - east of ``clk`` over ``u_slice_3`` and ``u_slice_4``, on M5 and M7,
       in the order AR, R, AW, W, B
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

The ``clk`` port is on the notch's south edge, 0.98 um east of the notch's
inner corner (516.672, 253.800), on M7. The slices' clock pins lie at x 83
to 769 um on the two edges of the spine, and the farthest of them from any
point of the notch's edges are those of ``u_slice_0`` and ``u_slice_5`` at
the west end. Along the notch's south edge every micron east adds a micron
to their paths, and along the notch's west edge every micron north adds a
micron to the path of every slice, since all their pins lie at or below y
253.8 um. The inner corner is therefore the point of the notch's edges
nearest the farthest slice pin. The chip brings its clock to the pin from
the notch, on M7 (Integration notes, section Clock pins).

The tree builder grows the whole tree from the port. It reaches the 10,874
sinks of ``clk``, most of them behind 84 clock gates, and balances each of
the eight slice pins against the slice's own insertion delay, which the
slice's timing view gives. The top's registers must therefore arrive as
late as the slice's registers do, that is, at the slice pin's arrival plus
the slice's own insertion.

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
     - 524.7 um
     - from the port at x = 517.6 um, y = 253.8 um to ``u_slice_0/clk``
   * - Arrival at that pin, at best
     - 225 ps
     - 524.7 um at 41 ps per 100 um, and 10 ps for the root buffer
   * - Slice's own insertion, slowest register
     - 224 ps
     - the slice's SLVT tree (Slice, section Clock tree)
   * - Insertion delay of ``clk``, at best
     - 449 ps
     - 51 ps (10%) under the 500 ps of the clock tree check

With the port on the west edge, as in release 1.0, every tree had to carry
the clock 796 um to ``u_slice_4``, which gave 336 ps at best and, with the
slice's LVT tree of 255 ps, an insertion delay of at least 591 ps. Runs 15,
17 and 20 built trees within 10 to 25 ps of that bound, and none passed.
From the notch the clean build of run 27 reaches the slice pins at 236 to
252 ps and every register at 414 to 474 ps, on the sign-off's parasitics at
SS, 26 ps under the limit. Its skew of 60.0 ps fails the limit of 50 ps
(run 27's record gives the cause).

Run 26 tried three ways to make the clock stage's estimates hold through
routing. Estimating every clock wire on M6 and M7 and keeping the trunk to
those layers did not converge in detailed route, and neither did keeping
the whole tree on M5 to M7 (168,012 violations after the first iteration,
65,884 of them shorts on M6, where the tree's horizontal wires met the
spine's buses). Balancing the slice pins again on the global routes cost
about 100,000 detailed-route violations, because every pad change reroutes
its nets with the congestion around them. The flow therefore keeps the
platform's clock wire values and the layers M4 to M7, and balances the
slice pins twice: at the clock stage on placement estimates, and in the
ECO on the extracted wires. Each balance takes out the pads of the one
before, pads every pin that lies more than half a pad step early to a goal
with BUFx2 cells, and sizes the pad next to the pin to the drive that comes
closest, or takes it out if it overshoots by more than the pin was early.
At the clock stage the goal is the latest pin. In the ECO it lies 12 ps
past the latest pin, so that every pin takes a pad: a pad adds at least
about 15 ps, and a pin less early than that would otherwise stay where it
is, as five of eight did in run 28 (233.6 to 250.1 ps). Each touch-up
round of the ECO then sizes the pads again on the extracted wires, among
BUFx2, BUFx3, BUFx4 and BUFx6f in SLVT, LVT and RVT, to the earliest window
in which the pins lie within 3 ps, and sizes each leaf buffer of ``clk``
whose earliest register comes more than 15 ps before the median of the
top's registers towards that floor. In run 31 the pins came within 258.0
to 262.7 ps and the top's registers within 439.1 to 470.7 ps on the
sign-off's parasitics, which with the slice's own 182 to 224 ps gives
439 to 486 ps and a skew of 47.4 ps. The trunk's delay per 100 um at the
three stages is in the run record of run 27.

The check counts each slice's fastest and slowest register, so the top's
skew is at least the slice's own plus the spread of the slice pins, and the
top's registers must lie within 50 ps of both ends. The tree builder
balances the top's registers against a slice pin plus less than the slice's
mean insertion, so the clock stage asks the builder for the top's registers
40 ps later than that balance.

``reg_clk`` stays with the register port on the south edge. A chain of
buffers at its root brings its 82 registers towards the mean arrival of
``clk``, so that the two are nearly in phase in shift, but adds no buffer
that would bring the latest of them past 470 ps on the placement
estimates: in run 28 the chain reached the mean, and the extracted wires
put the registers at 510 to 515 ps, over the 500 ps limit. What is left
between the two clocks is timed in shift and repaired for hold. ``rst_n`` stays on the west edge: it
reaches only the asynchronous inputs of the core reset synchronizer in the
middle of the spine and of the register port's copy (``u_regs.u_core_sync``),
whose outputs are timed as data, and its path is bounded
without clock latency (Integration notes, section Resets), so its tree
gains nothing from the new clock pin.

Scan
----

Flops are swapped for their SDFH or SDFL twins after the floorplan, with SE
on ``scan_en``. The TAP's registers (those clocked by ``tck``) and the
registers with an asynchronous reset stay unscanned. SDFH has only a QN
output, so every flop inverts the shift data. Each chain's inversion count
is recorded with its flops in shift order in ``scan_chains.json`` beside the
design. The clock stage writes it again after the chains are stitched in
leaf order (below), and the placed design's record is replaced by it.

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

Once the clock tree stands, each level stitches its chains again in the
order of the tree's leaves, before any timing repair. Every chain keeps its
flops, its ports, its lockup latches and, at the top, its slice chain, so
the lengths stay within 2%. Between two fixed elements (a port, a lockup
latch, a slice or the ``scan_out`` gate) the flops are grouped by the
buffer or clock gate that drives their clock pin. The groups follow each
other in the order of their paths from the root, siblings from west to
east, and within a group each flop follows the nearest one before it. Most
shift paths then launch and capture on one leaf, where the clock path is
shared and its 5% early and late derates cancel, and the next most between
two leaves of one parent. No chain ends on the first stage of a
synchronizer after this step either.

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
