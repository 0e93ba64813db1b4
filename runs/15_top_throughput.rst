Top around the slices of run 14
===============================

The top was floorplanned around the eight slices of run 14 and taken to GDS
with run 12's grid and ECO stage (flow at commit ``584ada4``, the RTL of
``e32b8fc``). The floorplan follows the slice's outline: slices of 161.568
x 161.460 um, channels of 9.936 um, a spine of 90.180 um and a die of
851.904 x 417.420 um, against 800.064 x 396.900 um in run 12.

Layout
------

The clock stage moved 51 lockup latches ahead of their gates, delayed the
``reg_clk`` root by 13 buffers to the mean arrival of ``clk`` and inserted
3,008 hold buffers. The global route left three gcell edges over by a track.
The detailed route went from 27,599 violations to none. The ECO measured
+10.9 ps of setup and -14.2 ps of hold on the extracted wires, buffered the
ports (334 input and 807 output buffers), mended 325 slew misses with the
case analysis of ``test_mode`` lifted, inserted 1,225 hold buffers and
routed 685 nets again without a violation. Its touch-up found two buffers
to size up for slew and hold at +6.0 ps, routed four nets again, and then
found nothing more.

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Design area (um2)
   * - placement, ideal clocks
     - +132.2
     - -5.2
     - 216,905
   * - clock tree, repaired
     - +11.4
     - +6.1
     - 217,188
   * - global route, repaired
     - +26.6
     - +5.3
     - 218,515
   * - ECO, extracted before the repair
     - +10.9
     - -14.2
     -
   * - final, extracted
     - +13.6
     - +6.0
     - 218,696

Setup at the top is 33 ps thinner than in run 12 (+46.4 ps). The spine is
52 um longer and the slices' timing views are those of the changed RTL; the
paths of the two runs were not compared.

.. image:: 15_top_route.png
