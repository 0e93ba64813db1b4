Slice route
===========

The slice was taken from its placement through the clock tree, global and
detailed routing and fill to GDS, and its LEF abstract and timing views for
the top were written again from the routed database. Each stage saves a
database (``clock``, ``global_route``, ``route``, ``final``) and the next
starts from it. The flow repairs setup at SS and hold at FF, with both
corners loaded in one session, and routes on M2 to M6 with the clock on M4
to M6.

The first three layouts were made from the placement of run 02. While the
whole sign-off ran on the third, the staging loop and the RMW engine changed
in the RTL, and the comparison with the RTL failed on 5,108 registers. The
slice was synthesized again (37,750 cells, 10,803 registers), placed with
the same flow in a core of 141.696 x 142.020 um at 53.4%, and taken through
the same stages to a fourth layout, which is the one recorded below unless
a figure says otherwise.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder does not give the five SRAMs a tree of their own
clocked well ahead of the flops. Clock wires are estimated with the
resistance of M5. The tree is built from LVT buffers (BUFx4 to BUFx12)
with a slew aim of 45 ps at the registers and a skew limit of 40 ps. It
has 690 buffers for 10,803 flops and 157 clock gates, with a latency of
219 to 241 ps by the tree builder's own estimate. Each SRAM clock pin is
then joined to the nearest leaf net that reaches ``clk`` through buffers
alone, 8 to 29 um away.

Input ports need hold delay
---------------------------

Every input has a minimum delay of 0 from the mean clock arrival, and the
registers behind the inputs are clocked up to 18 ps after that mean at the
fast corner. With 8 ps of uncertainty, 7.7 ps of hold time and the 5%
derates on the clock paths, each of about 2,000 input registers needs 20
to 50 ps of delay in front of it:

.. code-block:: text

   114.3  114.3   clock network delay (propagated)
     0.0  114.3 v input external delay
     0.7  115.0 v rd_data[153] (in)
   132.5  132.5   clock network delay (propagated)
     8.0  140.5   clock uncertainty
     7.7  148.1   library hold time

The first clock stage repaired hold with a margin of 15 ps and plain
buffers, and added 8,442 of them, three to an input, for 58% utilization.
The HB delay cells are barred with the other weak cells, and they are now
freed for hold repair alone, so that one cell gives the delay. The margin
is 5 ps. The first layout's worst hold at sign-off was 5.3 ps against
6.6 ps in the flow, so the flow reads hold about 1.3 ps optimistically and
the margin covers that with room left for the top's flat timing.

Shift mode and port buffers
---------------------------

The first routed layout met every functional check at sign-off and failed
in shift and on its ports:

.. code-block:: text

   fail slew/shift/SS: 17 pins over; worst u_hazard.slot_state[9][0]$_SDFFE_PP0P_/SE 0.3298 ns (at most 0.32)
   fail port_buffers: 623 ports meet logic with no buffer or pad between
   fail hold/shift/SS: -0.058158 ns (at least 0), scan_in[7] to u_rmw.wr_out_data[493]$_DFF_P_/SI

The flow times the ``func`` mode only. There ``scan_en`` is held at 0, so
repair left the slew of its buffer tree alone, and ``scan_in`` is a false
path, so the eight chain heads were never repaired for hold. The global
route stage now reads the SDC in ``shift`` first and repairs slew and hold
there, then reads it in ``func``, which replaces every constraint that the
two modes share, and repairs again.

Sign-off wants a buffer between each switching port and its logic. The
clock stage now buffers every port before the tree is built. ``scan_out``
is held low by ``test_mode`` in ``func``, so it is passed over there and
gets its own buffer behind the ``scan_out`` gate. The second layout left
only those eight ports, and the third passes.

SRAM clocks behind clock gates
------------------------------

The first two layouts hung the clock pins of two or three SRAMs (in the
second, ``u_bank0``, ``u_bank1`` and ``u_key_high``) on leaves behind clock
gates of the hazard table, because the leaf was chosen by distance alone. Timing passed, and only the clock
stage's own list of connections showed it. Each SRAM would have lost its
clock whenever that gate was off. The stage now takes only leaves that reach
``clk`` through buffers, and stops if an SRAM finds none. Sign-off proves
the final netlist equal to the synthesized one, with each register's clock.

Results
-------

.. list-table:: Sign-off on each layout
   :header-rows: 1

   * - Layout
     - Setup ``func`` SS (ns)
     - Hold ``func`` FF (ns)
     - Hold ``shift`` SS (ns)
     - Electrical
     - Router violations
     - Utilization
   * - first
     - +0.035
     - +0.005
     - -0.058
     - 17 SE pins over slew, 623 ports unbuffered
     - 0
     - 55.8%
   * - ports buffered, shift repaired
     - +0.051
     - +0.007
     - +0.010
     - 8 ``scan_out`` ports unbuffered
     - 0
     - 57.2%
   * - ``scan_out`` buffered, ungated SRAM clocks
     - +0.054
     - +0.007
     - +0.010
     - pass
     - 0
     - 57.0%
   * - new netlist
     - +0.041
     - +0.007
     - +0.020
     - pass
     - 0
     - 56.9%

The flow's own figures for the last layout, at SS for setup and FF for
hold, are below. The clock and global route stages time estimated wires,
the final stage extracted ones.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Design area (um2)
   * - placement, ideal clocks
     - +0.068
     - 0
     - -0.006
     - 10,739
   * - clock tree, repaired
     - -0.000 (12 fs)
     - -0.000
     - +0.006
     - 11,301
   * - global route, before repair
     - -0.028
     - -0.478
     - +0.009
     - 11,370
   * - global route, repaired
     - +0.000
     - 0
     - +0.010
     - 11,452
   * - detailed route, extracted
     - +0.032
     - 0
     - +0.007
     - 11,452

The first global route had 7,103 tracks of overflow on 1,387 gcell edges
and none after four more rounds. Its tightest spot, at 119% of what detailed
routing can fill, lies over the pending table 3 um from its pin edge, and
1.8% of the die is above 100%. Detailed routing ended with no
violation, with 462,576 um of wire, most of it on M3 and M5.

.. list-table:: Sign-off timing of the last layout
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +0.041
     - +0.192
     - +0.260
     - +0.020
     - +0.016
     - +0.007
   * - ``mbist``
     - +0.045
     - +0.192
     - +0.260
     - +0.020
     - +0.016
     - +0.007
   * - ``shift``
     - +3.555
     - +3.742
     - +3.810
     - +0.020
     - +0.016
     - +0.007

The worst setup path runs from the input ``key_data[81]``, with its 650 ps
budget, to the key SRAM ``u_key_high``.

Utilization
-----------

The core was sized for 53% at placement, and the routed slice fills 56.9%
of it. The added cells are listed below against the placed design.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Points of utilization
   * - hold delay cells and buffers
     - 4,986
     - 333
     - 1.7
   * - port buffers
     - 2,380
     - 171
     - 0.9
   * - clock tree
     - 690
     - 109
     - 0.5
   * - buffers and rebuilt logic of setup repair
     - 1,024
     - 98
     - 0.5

The hold reserves beside the SRAM pin edges were meant for the SRAM inputs,
which needed few cells, while the port inputs along the north edge needed
most of them. The floorplan's allowance of 3% covers neither the port
buffers nor the input hold cells, and the placement check's rule of 53%
within one point now fails on the routed DEF.

.. image:: 04_slice_route.png

The picture shows the cells, the fill and the M6 wiring. The wiring is
densest over the RMW ALU between the two banks and in the channels around
the pending table.

Sign-off
--------

The whole sign-off of the fourth layout had not ended when this record was
written. The checks that had ended are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, placement
     - pass
   * - lvs
     - pass, 7 of 7 items
   * - equiv
     - pass, 6 of 6 items
   * - macros, parasitics, corners
     - pass
   * - slack
     - pass, 54 of 54 items
   * - electrical
     - pass, 19 of 19 items
   * - bench, power
     - pass
   * - routing
     - pass, 6 of 6 items
   * - rtl
     - fail, 4 of 6 items
   * - crossings
     - fail, 6 of 7 items

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 578 s
           fail other/scan_in: scan_in: matches no crossing that an earlier entry has not taken
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched

The configuration lists ``scan_in`` as a crossing in ``func`` and ``mbist``,
and sign-off holds it at 0 there, so the entry matches nothing. The row
stands in the pending list.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3105 s
           fail registers: 5168 of 10801 registers' next states differ from the RTL: u_hazard.g_slot[0].line[0], ...
           fail macros: 2 of 782 macro inputs differ from the RTL: u_bank1.u_macro/ce_in, u_bank0.u_macro/ce_in

The same registers and pins failed on the third layout, whose RTL had
changed under the run. On the fourth the staging loop changed again after
synthesis (49bb008), while sign-off proves the routed netlist equal to the
synthesized one, each register's clock included. Whether the difference
comes from the RTL change, from synthesis or from the comparison with the
clock-gated slot lines is not settled, and both items stand in the pending
list. The DRC deck had marked the rules M4.W.5,
M5.W.5 and GCUT.AUX.1, which stock blocks do not break, in its first ten
windows. The M4 and M5 width markers are short jogs of 24 nm, as the
router's patches on wide clock wires leave them, and the gate cut markers
lie at cell edges.

Not checked
-----------

The checks that had not ended are not judged here. The RTL of the staging
loop changed again after the fourth synthesis, so the comparison with the
RTL can fail on this layout for that reason alone. No scan shift has been simulated on the routed netlist. The placement
check's chain rule stops at the ``scan_out`` gate and reports every chain
open on the routed DEF, while the final stage traces each chain through its
port buffer to ``scan_out`` and finds all eight whole. The top has not been
placed again with the new views.
