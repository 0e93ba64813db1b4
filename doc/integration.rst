Integration notes
=================

``amo_top`` is an L-shaped hard block. The NIC's line cache sits in its
north-east notch and takes the AXI4 port on the notch's south edge. The
ports and registers are defined in the Interface chapter and the test pins,
scan chains and TAP in the Test chapter. The outline and the halo come
from run 27, the clean build at commit ``ddd5c4c``, in which ``clk`` moved
to the notch, the pin and drop figures from run 29 (the slice at
``d26ddd5``, the top at ``a7e5f02``) and the clock figures from run 31
(commit ``c8b2bb1``). Every other figure comes from run 23, the clean build of
release 1.0's layouts at commit ``f8330b4`` (run 25 reproduced them bit for
bit), unless another run is named, and has not been measured again since.

Outline
-------

The die is 851.904 x 417.420 um with its origin at the south-west corner.
The block occupies the L and leaves the notch to the chip.

.. list-table::
   :header-rows: 1

   * - Feature
     - Coordinates (um)
   * - L outline, counter-clockwise
     - (0, 0), (851.904, 0), (851.904, 253.800), (516.672, 253.800),
       (516.672, 417.420), (0, 417.420)
   * - Notch
     - x 516.672 to 851.904, y 253.800 to 417.420 (335.232 x 163.620)
   * - Long arm, ``u_slice_0`` to ``u_slice_4``
     - y 2.160 to 163.620, slices at x 2.160, 173.664, 345.168, 516.672
       and 688.176, R0
   * - Spine
     - y 163.620 to 253.800, the whole width
   * - Short arm, ``u_slice_5`` to ``u_slice_7``
     - y 253.800 to 415.260, slices at x 2.160, 173.664 and 345.168, MX

Each slice is 161.568 x 161.460 um, and neighbouring slices are 9.936 um
apart. The L covers 300,751 um2.

Keep-outs and halo
------------------

The block puts nothing in the notch: it holds a placement blockage and an
obstruction on every routing layer from M1 to M9 and on the pad layer. Over
the L the block uses every layer from M1 to M9, with signals on M1 to M7 and
its supply mesh on M8 and M9, so no chip wire can cross it.

Inside the outline a band of 2.16 um along every edge holds no standard
cell, and beside each slice it is also kept free of wires on M1 to M7. The
only shapes of the block that reach the outline are its signal pins. The
supply straps stop 1.25 um (M9) to 2.9 um (M7) inside it.

The chip must keep a halo of 2.16 um outside the whole outline, the notch's
two edges included: no standard cell, macro, tap, fill or supply strap of
the chip in it, and no chip wire on M1 to M9 other than those that join the
block's pins. Those enter the halo straight, on the pin's own layer and
track. The halo is needed for three reasons. The pins lie on the outline,
so a chip wire running along the edge on a pin's layer would short it or
break its spacing, and the chip's router needs room in front of each pin to
reach it. The drop analysis of the block assumes no chip metal beside its
straps. With the block's own band the halo keeps the two sides' cells 4.32
um apart, so wells, implants and tap reach need no check across the edge.
The halo is bounded by these points, counter-clockwise, with the outline of
the table above inside it: (-2.16, -2.16), (854.064, -2.16), (854.064,
255.96), (518.832, 255.96), (518.832, 419.58), (-2.16, 419.58).

Pins
----

The coordinates and layers of every pin are tabled in ``doc/pins/``. The
Floorplan chapter (section Pins) gives the edge of each interface:

- the transport stream, completions and ``rst_n`` on the west edge across
  the spine's height, on M4 and M6;
- ``clk`` on the notch's south edge 0.98 um east of its inner corner, on
  M7 at x 517.648 um;
- the AXI4 port along the notch's south edge, on M5 and M7, in the order
  AR, R, AW, W, B from x 519.7 to 847.8 um;
- the register port, the TAP and the scan pins on the south edge, in the
  two channels west of the notch: the register port, the TAP and 24 scan
  chains' pairs between ``u_slice_0`` and ``u_slice_1``, 40 pairs between
  ``u_slice_1`` and ``u_slice_2``.

The pins on the west and south edges touch the outline. Those on the
notch's south edge (``clk`` and the AXI4 port) are 0.4 um long and stand
0.1 um inside it, at y 253.3 to 253.7 um, so the chip's wires enter the
block's outline by 0.1 um to reach them. No placer moved them there: the
floorplan draws them so, because the notch's routing blockage, which keeps
every layer of the block out of the notch, would otherwise touch each of
them. Drawn on the edge, the pin placer warned of each such pin, and the
detailed route ended with 2,446 shorts and end-of-line spacing faults
between the AXI4 pins and the blockage on M5 and M7 (run 26). Putting them
on the outline needs a blockage that stops a spacing short of the pins
while the notch stays closed, which is open.

Supply
------

M8 and M9 form a mesh of 1.8 um straps, 5.6 um apart for each net, over the
whole L. The M9 straps are the block's supply pins. The drop analysis feeds
the block from flip-chip bumps on one array of sites with a 50 um pitch,
the first at (25, 25) um, which the two rails share in a checkerboard: the
site in column ``i`` and row ``j`` (both from 0) carries VDD where ``i + j``
is even and VSS where it is odd. Each rail therefore has one bump per
5,000 um2, and the nearest bump of the other rail is 50 um away. Each bump
is a 16 um pad that lands on two or three M9 straps of its rail. A site
whose pad would not lie wholly on straps of its rail, in the notch or over
its edge, carries no bump, which leaves 58 VDD and 57 VSS bumps.
``scripts/bumps.py`` writes them from the final DEF into
``signoff/amo_top.bumps.toml``, and the map of the sites into
``doc/pins/amo_top_bumps.csv`` (x and y of each pad's centre in um, and its
rail).

The limit of 3% static drop for each rail holds at 1.25 times peak power.
The two levels' drops add, so the block's share of that 3% is their sum,
scaled linearly to 1.25 times the power of the analysis:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD
     - VSS
     - Own limit
     - Source
   * - top, bumps to slice pins
     - 1.30%
     - 1.42%
     - 1.6%
     - top sign-off of run 29, each slice at its own 28.7 mW
   * - slice, its pins to its cells
     - 0.38%
     - 0.38%
     - 0.8%
     - slice sign-off of run 29
   * - block at peak power
     - 1.68%
     - 1.80%
     - 2.4%
     -
   * - block at 1.25 times peak
     - 2.10%
     - 2.25%
     - 3%
     -

The analysis holds each bump at the ideal supply, so the bumps themselves,
the package and anything above M9 are outside these figures.

Clock pins
----------

``clk`` enters on M7 at x 517.648 um on the notch's south edge, 0.98 um
east of the notch's inner corner, and its pin shape reaches from y 253.3
to 253.7 um. The chip's clock must therefore come from the notch side,
where the line cache sits, and reach that point on M7 or through it. Its
driver should stand in the notch near the corner, so that the chip's own
wire to the pin stays short.

The chip's clock tree must balance each clock pin against the block's own
insertion delay. These figures come from the own clock tree check on the
final database at SS, with propagated clocks, the sign-off's extracted
wires of each level and each slice's registers counted at the arrival at
its clock pin plus the slice's own 182 to 224 ps (run 31).

.. list-table::
   :header-rows: 1

   * - Pin
     - Insertion delay, least (ps)
     - Greatest (ps)
     - Skew (ps)
   * - ``clk``
     - 439
     - 486
     - 47.4
   * - ``reg_clk``
     - 494
     - 499
     - 5.0
   * - ``tck``
     - 193
     - 203
     - 10.1

The slices' clock pins are reached within 258.0 to 262.7 ps, to which each
slice adds its own insertion delay, and the top's own registers on ``clk``
within 439.1 to 470.7 ps. The register of ``tdo_en``, on the inverted
``tck``, is reached 203 ps after the falling edge. ``clk`` meets the
project's own limits of 500 ps of insertion delay and 50 ps of skew (Own
checks chapter).
``reg_clk`` is delayed in the block towards the mean arrival of ``clk``,
short of the 500 ps limit, so that the two are nearly in phase at the
registers in scan shift, where the rest is timed; the chip must therefore
bring ``clk`` and ``reg_clk`` to their pins in phase when it shifts.

Resets
------

The block has three resets, each active low and asserted asynchronously.
``rst_n`` is released through two-stage synchronizers in ``clk`` and, for
the register port, in ``reg_clk``, and ``reg_rst_n`` through one in
``reg_clk``, so both clocks must run for a release of ``rst_n`` to take
effect at the register port. ``trst_n`` acts on the TAP directly. The Interface chapter gives
what each does alone (section Reset of one domain alone).

No order between the three is required, since each may be asserted alone.
The own reset check holds all three for 100 ns from an unknown start and
releases them together (Own checks chapter). TMS must be held at 1 while
``trst_n`` rises. ``rst_n`` must also reset the transport source, which
then restarts with a header, and the line cache (section Line cache).

In functional timing both ``rst_n`` and ``reg_rst_n`` are bounded to 1.25 ns
from their pins, with clock latency ignored and no hold check. In scan
shift they are timed as tester pins (Test chapter).

Line cache
----------

The line cache is an AXI4 slave on its own side of the notch. It must:

- be reset with ``rst_n``, so that no response from before a core reset
  reaches the block after it, because line slots and IDs are reused at
  once;
- accept single-beat bursts of one 64-byte line. ``ARLEN`` and ``AWLEN`` are
  tied to 0, ``ARSIZE`` and ``AWSIZE`` to 6, ``ARBURST`` and ``AWBURST`` to
  INCR, ``WLAST`` to 1, and address bits 5:0 to 0. ``RLAST`` is not used;
- accept the write address and write data of a line offered in the same
  cycle, with each handshake completing on its own;
- meet the AXI4 port's budget of 560 ps outside the block (section Port
  budgets).

The block never reads a line while a read or write of that line is
outstanding from it, so the cache's ordering between channels is not
relied on. Read and write IDs are unique among the outstanding transfers
of their channel, and the sign-off bench's AXI4 responder
(``tb/axi_responder.sv``) returns read data and write responses out of order
in its busy runs. A non-zero ``RRESP`` or ``BRESP`` is only counted, and read
data is used as returned.

Port budgets
------------

A budget is the delay outside the block, from and to the mean arrival of
the port's clock at the block's registers (section Clock pins). Every
minimum delay is 0, so the block meets hold with an input that changes at
that mean arrival. Every input is timed as driven by a
``BUFx4_ASAP7_75t_L``, and every output as driving 5 fF. These are the
budgets of the functional and BIST modes, from ``constraints/amo_top.sdc``
and the Constraints chapter (section Port budgets); the scan shift mode's
are in the Test chapter.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Outside, max (ps)
     - Outside, min (ps)
   * - ``msg_*``, ``cpl_*``
     - ``clk``
     - 1.25
     - 500
     - 0
   * - ``axi_*``
     - ``clk``
     - 1.25
     - 560
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 10
     - 5,000
     - 0
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - ``tck``
     - 20
     - 9,000
     - 0

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``. The
three clocks are asynchronous in these modes, and every crossing inside the
block goes through a synchronizer or a held, qualified word. ``test_mode``
and ``scan_en`` must be held at 0, and ``scan_in`` reaches only scan inputs,
so it is not timed.

SRAM models
-----------

Each slice holds five SRAMs of three kinds: two ``fakeram7_64x256``, one
``fakeregfile_64x64`` and two ``fakeram_32x46``. They are the platform's
abstract macros. Their LEF gives size, pins and obstructions, their
Liberty view is typical only and serves every corner with a 10% derate,
and they have no layout, so they are empty cells in the block's GDS and
must be replaced by real memories in the chip's GDS. Their simulation
models are the project's own (``tb/models``).

These figures rest on the SRAM models and are estimates:

- every timing figure of a path that starts or ends at an SRAM, among them
  the slice's setup and hold slack and the flat timing across both levels;
- the slice's 28.7 mW, the 254.0 mW of the top's power figure (run 29) and the
  drops above, which
  count 3.0 mW for each 64x256, 1.5 mW for the 64x64 and 0.8 mW for each
  32x46;
- the BIST results in the Test chapter and the Own checks chapter;
- the slice's utilization, which counts the macros' LEF area.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/amo_slice/`` and ``build/handoff/amo_top/``. The slice's
files are those that the top's own build reads. Each file name begins with
the level's name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``.gds``
     - the layout, at the top with the cells and the routed slices merged in
   * - ``.lef``
     - abstract with every signal pin, the supply pins VDD and VSS (M6 straps
       on the slice, M9 straps on the top) and a blockage over the whole
       outline on every layer the level uses
   * - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner
   * - ``.v``
     - netlist without fill, decap and tap cells
   * - ``_physical.v``
     - netlist with every cell and the supply connections
   * - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed wires
   * - ``_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the constraints of each mode in plain SDC
   * - ``_pins.csv``
     - the pin table

The top's abstract is blocked over the L only, so the notch is free for the
line cache on every layer, the Pad layer included.

Each timing model is written in a session of its own, with only its corner
loaded, because with several corners the fast model took the slow delays and
hid hold misses. The models carry the arcs of every mode. Neither the mode
straps (``test_mode``, ``scan_en``) nor the input driver of the SDC is
applied, so chip timing sets its own straps and drivers and no driver delay
is counted twice. The top's model times the slices by their own
models, so it leaves out paths inside the slices.

The kit's extraction rules hold a single model, so the SPEF of the three
corners are the same extraction. Nets whose only pin is an unused adder
output (``CON``) have no wire and no entry.

The SDC of each mode is resolved as the sign-off reads it, on the extracted
layout with the clocks propagated. Port delays are given against a reference
register (``-reference_pin``), the one nearest the mean clock arrival at SS
and FF. The driving cells name no library, so each corner uses its own.

Pin tables
~~~~~~~~~~

The committed tables ``doc/pins/amo_slice.csv`` and ``doc/pins/amo_top.csv``
are generated by ``scripts/pin_table.py`` from the final DEF. ``make
handoff`` writes them again and fails where the committed copy differs, so a
moved, added or renamed pin is seen before the views leave the team. Where
the change is meant, the build's table is copied over the committed one.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - port name
   * - ``direction``
     - input, output or inout
   * - ``edge``
     - ``north``, ``south``, ``east`` or ``west`` of the die, ``notch south``
       or ``notch west`` for the inner edges of the top's notch, ``area``
       for the supply straps
   * - ``layer``
     - metal of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the block's origin
   * - ``order``
     - place along the edge, from 1 at its west or south end

Timing and power figures that involve the SRAMs rest on their abstract,
typical-only models and are estimates.

Not checked
-----------

- The block has not been timed against a real line cache or a chip clock
  tree.
- The halo above is the block's statement; it has not been checked against
  a chip floorplan.
- The SRAMs have no layout, so the chip's DRC and LVS around them are
  untried.
- The drop figures leave out the bumps, the package and the chip's supply
  above M9.
