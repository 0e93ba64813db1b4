Top route around the slices of run 08, whole sign-off
=====================================================

The top was floorplanned around the eight slices of run 08 and taken
through placement, the clock tree, global and detailed routing, the ECO
stage, fill and the GDS merge (flow at commit ``478fe83``, RTL of
``a229fce``). The whole sign-off ran on the result with ``--record``.

Changes from run 07
-------------------

- The ECO stage extracts the routed database in a session of its own and
  writes the SPEF and the slack; the repair session reads that SPEF. Run 07
  had extracted in the repair session, which leaves the router's patches
  out of the database it then saved, and the sign-off's routing check found
  end-of-line, spacing and width faults on nets that no repair touched.
  The nets of every new, resized or moved cell now lose their wires before
  they are routed again.
- The sign-off holds the slices' ``scan_in`` pins at 0 beside ``scan_en``
  in the functional comparison, since the layout feeds them from the top's
  chain segments and a slice reads them only while ``scan_en`` is 1. With
  run 07's netlist, equivalence and the comparison with the RTL then passed,
  ``u_dist.el_group`` included.
- The slices are those of run 08, with their new grid over the narrow
  SRAMs.

Layout
------

The global route left one gcell edge in the spine over by one track (30
wires for 29 tracks at x = 634 um, y = 174 um). The detailed route started
from 94,926 violations, fewer than run 07's 172,748, and converged to none
(the router's counts are kept with the log excerpts in
``tools/logs/top_route.txt``).

Run 07's spacing fault of ``scan_out[18]`` at the edge of ``u_slice_1`` did
not come back. The ECO stage measured +56.0 ps of setup and -0.6 ps of hold
on extracted wires, resized 25 cells and inserted 1,345 hold cells, routed
the touched nets again without a violation and ended at the figures below.
The final netlist holds 12,511 HB delay cells, most of them at inputs whose
minimum delay is 0.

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
     - +78.2
     - +6.2
     - 190,853
   * - global route, repaired
     - -6.2
     - +7.0
     - 191,670
   * - ECO, extracted
     - +56.0
     - +8.9
     - 191,749
   * - final, extracted
     - +53.7
     - +8.9
     - 191,749

.. image:: 09_top_route.png

Sign-off
--------

The whole sign-off ran with ``--record`` on ten jobs for 4 hours 2 minutes
and ends in SIGNOFF FAIL on the electrical limits and the static drop, with
the throughput goals open. Its 16 figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 1217 s
   PASS  lvs          7 of 7 items passed, 4926 s
   FAIL  electrical   9 of 19 items passed, 6085 s
           fail slew/func/SS: 116 pins over; worst remap36143/A 2.728 ns (at most 0.32), remap36126/A 2.715 ns (at most 0.32)
           fail port_buffers: 478 ports meet logic with no buffer or pad between: axi_arvalid, axi_awvalid, axi_bid[8], axi_bresp[0], axi_bresp[1] and 473 more
   PASS  slack        72 of 72 items passed, 6104 s
   PASS  power        4 of 4 items passed, 6652 s
   PASS  drc          3 of 3 items passed, 7898 s
           note: 385885 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 10915 s
   PASS  clocks       33 of 33 items passed, 13165 s
   PASS  sdc          34 of 34 items passed, 13174 s
   FAIL  ir           0 of 2 items passed, 13696 s
           fail drop/VDD: 2.8403 % (at most 1.6), 17.9 mV at u_slice_7 (400.032, 318.783)
           fail drop/VSS: 3.6262 % (at most 1.6), 22.8 mV at u_slice_4 (722.304, 77.733)
   PASS  routing      6 of 6 items passed, 14529 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL amo_top (not signed off): 26 passed; failed: ir, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, rtl, gatesim,
       crossings, mutants, lvs, parasitics, slack, corners, placement, power,
       drc, grid, exceptions, clocks, constrained, sdc, macros, routing,
       levels
     - pass
   * - electrical
     - fail: 116 pins over the slew limit at SS, nearly all on the
       ``test_mode`` net, which one buffer drives across the die, and 478
       ports wired straight to logic
   * - ir
     - fail: 2.84% on VDD and 3.63% on VSS against the top's 1.6%, at the
       slices
   * - goals
     - open: 863 and 825 against 980, as pending
   * - record
     - 16 figures written, power 235.8 mW on the workload

The sign-off's timing reports give a worst setup slack of +60.0 ps at SS
(+252 ps at TT, +336 ps at FF) in ``func`` and ``mbist``, +608 ps in
``shift``, and a worst hold slack of +8.8 ps at FF (+14.1 ps at SS) in
every mode.

The DRC passes over all 648 windows, where run 07 had read only part of
them, and the comparison with the RTL and equivalence now pass in full.

The slew misses come from the nets that case analysis holds constant in
every mode: placement repair passes them by, so ``test_mode`` reaches the 64
``scan_out`` gates and the reset bypasses through one BUFx5 at a 2.7 ns
edge. The port check wants a buffer of its own on every port, which the
slice's flow places and the top's did not. Run 11 mends both in the ECO
stage.

The drop is over at the slices, which draw 27.9 mW each through their M6
pins from the top's M7 to M9 grid; the grid between the bumps and those pins
is not changed in this run.

Flat timing and own checks
--------------------------

Flat timing across both levels, with the sign-off parasitics of runs 08 and
09, passes in every mode: setup +43.1 ps at SS (inside ``u_slice_6``), hold
+8.5 ps at FF, and +83.2 and +40.4 ps on the paths across the slice
boundaries. Scan shift through the 64 chains, BIST through the TAP, the
reset check, SLVT share (top 16.8%, block 4.8%), chain balance (0.13%) and
channel widths pass on the final netlists. The own clock tree check fails
at both levels (top ``clk`` 514 to 609 ps, skew 95.2 ps; slice skew 59.1
ps).

Not checked
-----------

- The routing check's tile reports listed spacing and end-of-line markers
  on M2 to M6 (8 to 44 in each of its first tiles), and the check passed
  with them; they were not read further.
- The layout of this run is not the one that the flow at later commits
  builds: run 11 changes its ECO stage.
