Run 31: one sign-off of both levels with the slice clock pins trimmed
=====================================================================

Both levels were built from an empty ``build/`` in a clean clone with one
``make signoff`` at commit ``c8b2bb1``, and every step of
``scripts/signoff_build.sh`` ran in the script, with no step by hand.

Since run 29 the flow changed in one place (``c8b2bb1``). The ECO's
touch-up rounds, which measure the routed database on the flow's own
extraction, now also

- size the pad in front of each slice clock pin, among BUFx2, BUFx3, BUFx4
  and BUFx6f in each of SLVT, LVT and RVT, to bring the eight pins within
  3 ps of each other, taking the earliest such window; before, the pads
  were sized in the repair session, where their nets had no wires yet;
- size each leaf buffer of ``clk`` whose earliest register comes more than
  15 ps before the median of the top's own registers, towards that floor.

Run 30
------

Run 30 was ``make signoff`` at ``59f9c1a``, the code of run 29, from an
empty build. Its slice flow, slice sign-off (SIGNOFF PASS, 28 passed,
2,676 s) and top flow ran in the script, and the top's global route did not
overflow (one gcell edge over, as in run 29). The top's sign-off was killed
by the kernel for want of memory after 637 s, at 19.3 GB, when run 31's
slice sign-off and top flow had started beside it; its extraction had
finished. The script's later steps ran on that extraction: the clock tree
check failed as in run 29 (``clk`` 428 to 481 ps, skew 53.3 ps), flat
timing passed (setup 12.401 ps, hold 5.299 ps) and the hand-off passed.
Each of these figures equals run 29's. One top sign-off at a time fits in
the machine's 47 GB.

Trials on run 30's routed top
-----------------------------

Each trial ran the ECO stage (measure, repair and up to four touch-up
rounds) from run 30's routed database, and was judged by the own clock tree
check on the flow's extraction of the result, with the slice's own figures
from its sign-off parasitics (182 to 224 ps). On run 30's own ECO result the
flow's extraction reads 50.9 ps where the sign-off's reads 53.3 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - pads sized towards the least spread in every round
     - pins 258.5 to 260.3 ps (254.9 to 257.1 ps after the first round,
       4 to 5 ps later each round); the top's registers 433 to 470 ps; skew
       51.5 ps
     - no
   * - pads sized towards the repair's goal (250.9 ps)
     - nothing changed: the latest pin's lightest pad already brings it to
       255.8 ps
     - no
   * - the earliest window within 3 ps, and the top's early clock leaves
       sized towards 15 ps before the registers' median
     - pins 258.6 to 260.4 ps, eight leaf buffers sized, the top's earliest
       register 440.5 ps in place of 432.8 ps; skew 43.9 ps; setup +15.2 ps, hold
       +5.4 ps, no router violation
     - yes (``c8b2bb1``)

Results
-------

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        72 of 72 items passed, 3215 s         (top)
   PASS  ir           2 of 2 items passed, 6457 s           (top: VDD 1.30 %, VSS 1.42 %)
   PASS  routing      6 of 6 items passed, 7220 s           (top)
   PASS clock_tree amo_slice at SS: clk insertion 182 to 224 ps, skew 42.0 ps over 13507 sinks
   PASS clock_tree amo_top at SS: clk insertion 439 to 486 ps, skew 47.4 ps over 10882 sinks;
        reg_clk insertion 494 to 499 ps, skew 5.0 ps over 82 sinks; tck insertion 193 to 203 ps
   PASS flat_timing: setup WNS 12.990 ps, TNS 0.000 ps (SS func), crossing WNS 33.648 ps;
        hold WNS 5.298 ps, TNS 0.000 ps (FF func), crossing WNS 31.417 ps
   0 steps failed in 9935 s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice: synthesis, floorplan to GDS, views, pictures
     - 244 s
     - pass
   * - slice sign-off, ten jobs
     - 2,189 s, 8.5 GB largest process
     - SIGNOFF PASS
   * - top: floorplan to GDS, pictures, bumps
     - 997 s
     - pass; global route one gcell edge over, detailed route, the ECO's
       repair and each touch-up 0 violations
   * - own checks on the final netlists and layouts
     - 46 s
     - 7 passed
   * - top sign-off, twelve jobs
     - 7,232 s, 21.3 GB largest process
     - SIGNOFF PASS
   * - clock tree check
     - 5 s
     - pass
   * - flat timing
     - 174 s
     - pass
   * - hold buffers, hand-off views
     - 91 s
     - pass; the pin tables equal ``doc/pins/``

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 31
   * - slice setup, hold
     - +41.5 ps, +7.3 ps
     - +41.5 ps, +7.3 ps (the same slice layout)
   * - top setup, hold
     - +13.9 ps, +5.3 ps
     - +14.5 ps, +5.3 ps
   * - top drop, VDD and VSS (share 1.6%)
     - 1.30%, 1.42%
     - 1.30%, 1.42%
   * - power, slice and block
     - 28.7 mW, 254.0 mW
     - 28.7 mW, 254.0 mW
   * - flat timing, setup and hold
     - 12.401 ps, 5.299 ps
     - 12.990 ps, 5.298 ps
   * - own clock tree check (SS), ``clk``
     - 428 to 481 ps, skew 53.3 ps (fails)
     - 439 to 486 ps, skew 47.4 ps
   * - slice clock pins, top's own registers (SS)
     - 245.9 ps and up; up to 470.9 ps
     - 258.0 to 262.7 ps; 439.1 to 470.7 ps
   * - own clock tree check, ``reg_clk``
     - 494 to 499 ps
     - 494 to 499 ps
   * - hold buffers, slice and top
     - not counted in the run
     - 3,101 and 4,697 (71 and 89 on scan shift)

The sign-off's parasitics read the top's skew 3.5 ps above the flow's
extraction (47.4 ps against 43.9 ps), as on run 30's layout (53.3 ps
against 50.9 ps). With the slice's own 42.0 ps the check now has 2.6 ps
in hand. ``make size`` ran on this build and rewrote the Specification's
size tables (section Size).

The slice's final DEF and timing views are bit for bit those of run 30, and
its sign-off figures those of runs 28 to 30
(``28_slice_route.png``).

.. image:: 31_top_route.png

.. image:: 31_top_clock.png

Not done
--------

``make release`` was not run.
