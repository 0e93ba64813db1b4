Top with a dense M8 and M9 mesh and an ECO touch-up
==================================================

Run 09's whole sign-off failed the top on its static drop (2.84% on VDD
and 3.63% on VSS against the top's 1.6%) and on its electrical limits. Run
11 mended most of the electrical misses in the ECO stage and left two pins
over the slew limit. This run changes the grid and the ECO stage and takes
the top again from the power grid to GDS (flow at commit ``37e5a8f``, RTL
of ``a229fce``, the slices of run 08).

Drop
----

The voltage and current files of run 09's drop analysis show where the drop
builds up. Each bump fed one 1.6 um M9 strap, and the bump's 4.5 mA ran
along that strap to the M8 straps, 21.6 um apart, at about 1 mV/um. The
M8 and M9 layers carry nothing but the mesh, and the deck allows straps up
to 2 um wide with 1 um between long wide wires. M8 and M9 now hold 1.8 um
straps 5.6 um apart for each net, which stay under the 1.805 um width at
which a via needs two cuts. The bump file models each bump as its 16 um
pad, fed at five points along every M9 strap of its rail under it (two or
three straps where there was one).

Electrical
----------

The ECO's repair works on estimates for the nets that it touches, and run
11's final extraction still showed two pins over the slew limit (344 and
335 ps against 320 ps). A touch-up now follows the repair: it extracts the
repaired database in a session of its own, sizes up by two steps the
buffers that drive pins over the slew limit, repairs hold, and routes the
touched nets again. It repeats up to four times while it finds work. On
this layout the first round found no slew miss but hold at -8.4 ps (a
removal check of ``reg_rst_n`` in ``shift`` at SS), inserted 101 hold
buffers and routed 4 nets again, and the second round found nothing.

Flow figures
------------

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Design area (um2)
   * - placement, ideal clocks
     - +144.0
     - -5.3
     - 190,327
   * - clock tree, repaired
     - +78.1
     - +6.2
     - 190,859
   * - global route, repaired
     - +68.1
     - +6.6
     - 191,673
   * - ECO, extracted before the repair
     - +66.4
     - -7.5
     -
   * - ECO touch-up, extracted
     - +46.4
     - -8.4, then +6.7
     -
   * - final, extracted
     - +46.4
     - +6.7
     - 191,846

The global route left one gcell edge over by a track, as in run 09. The
detailed route went from 24,719 violations to none in three passes. The
ECO inserted 481 input and 807 output buffers, mended 14 slew misses and
inserted 917 hold buffers. The flow's final report has no pin over the slew
limit. Built again by ``make route-top`` at the commit above from the
routed database, the ECO and finish gave the same final DEF and netlist,
byte for byte.

.. image:: 12_top_route.png

The picture shows M6 to M9, so the new mesh covers most of it.

Sign-off, in part
-----------------

The drop was analysed on this run's layout before the touch-up round (the
same grid and placement; the touch-up changed 101 hold cells and four
nets), with the slices at run 08's recorded 27.87 mW each:

.. code-block:: text

   VDD  Worstcase IR drop: 7.96e-03 V   Percentage drop: 1.26 %   (run 09: 2.84 %)
   VSS  Worstcase IR drop: 8.68e-03 V   Percentage drop: 1.38 %   (run 09: 3.63 %)

``electrical``, ``slack``, ``lvs``, ``equiv``, ``routing``, ``drc``,
``grid`` and ``clocks`` were then started on the final layout, on eight
jobs beside other runs:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 3137 s
   FAIL  electrical   19 of 21 items passed, 4129 s
           fail pending/slew/*: nothing fails under the pending row amo_top:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row amo_top:electrical:port_buffers: remove the row
   PASS  slack        72 of 72 items passed, 4134 s

The electrical check failed only on the two pending rows of run 09's
misses, which no longer fail: no pin is over the slew limit and every port
has a buffer. The machine ran out of memory while the DRC windows ran, and
the run was killed before ``drc``, ``ir``, ``routing``, ``grid`` and
``clocks`` gave a verdict. The dense mesh has therefore not been through
the DRC deck.
