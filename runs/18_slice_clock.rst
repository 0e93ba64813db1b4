Slice with a balanced clock tree
================================

The slice's own clock tree check failed in run 14 with 64.3 ps of skew
against 50 ps. This run finds the early and late sinks, balances the tree
for them and takes the slice to GDS, views and its whole sign-off (flow at
commit ``38be032`` and later, the RTL of ``e32b8fc``).

Early and late sinks
--------------------

On run 14's clock stage the five SRAM clock pins came 36 to 53 ps after
the registers' mean arrival of 242 ps: each hung on a BUFx4 fed from the
input net of the nearest leaf buffer, with up to 32 um of extra wire and a
64 ps edge. The registers alone spread over 30 ps (231 to 261 ps), the
latest on the leaf nets that also fed those SRAM branches; by position,
clock gate and distance from the clock port the groups stayed within 6 ps
of each other.

Changes
-------

- Each SRAM clock pin gets a branch buffer of its own, fed from the net one
  level above its nearest ungated leaf, and a pin buffer sized (BUFx4 to
  BUFx16f) to land nearest the mean register arrival: the six SRAM pins end
  -4.5 to +5.5 ps from it.
- The tree is routed on M5 and M6 and its wires are estimated on the same
  two layers in every stage and check (it was routed on M4 to M6 and
  estimated on M5).
- The tree builder aims at a 60 ps edge at the registers (was 45 ps), which
  takes the tree from six levels to five.

.. list-table:: Before and after (SS; clock check on placement estimates)
   :header-rows: 1

   * - Figure
     - run 14
     - this run
   * - ``clk`` insertion
     - 231 to 295 ps
     - 229 to 255 ps
   * - skew, own check
     - 64.3 ps (fail)
     - 26.5 ps (pass)
   * - skew on global-route wires
     - 74.6 ps
     - 35.0 ps
   * - hold buffers, clock stage
     - 3,466
     - 2,918
   * - hold buffers, global route
     - 2,696
     - 2,611
   * - setup / hold, clock stage
     - +10.8 / +5.5 ps
     - +41.8 / +6.8 ps
   * - setup / hold, global route
     - -56.7 / +8.7 ps
     - +17.7 / +10.3 ps
   * - setup / hold, final (flow extraction)
     - +7.8 / +6.7 ps
     - +22.1 / +8.6 ps
   * - router violations
     - 0
     - 0
   * - utilization (own check)
     - 53.03%
     - 53.08%

Hold buffers fell where the skew was: into the SRAMs from 216 to 45. The
1,000 or so at input ports did not change: an input's minimum delay of 0
counts from a reference register's early arrival and the capture uses the
late one, so those registers need about 34 ps at FF whatever the skew (the
early and late derates on the whole tree, about 13 ps, the real spread,
about 7 ps, 8 ps of uncertainty and the hold time). The scan hops between
flops (1,407 at the clock stage) rise by about 2,300 at global route in
both runs; that rise is not explained.

The ten worst setup paths of run 14 at global route (-58.1 to -24.6 ps) ran
from one bank's read data into the other bank's write data, each with a
110 to 120 ps hold cell put there because the SRAMs were clocked late. On
this run the worst ten at global route (+15.3 to +26.6 ps) start at
``wr_hold`` (the spine's 650 ps budget, then about 490 ps and 18 cells of
logic) or at ``u_hazard.g_slot[31].oldest`` into ``u_hazard.park_slot``;
``slice_id`` has +120.5 ps.

.. image:: 18_slice_route.png

.. image:: 18_slice_clock.png

The second picture shows the clock nets alone, with the macros drawn as
blocks: the SRAMs along the south edge, each pin's own branch among them.

Sign-off
--------

The whole sign-off ran with ``--record`` on six jobs, beside other runs,
for 1 hour 31 minutes (the largest process held 7.0 GB), and ends in
SIGNOFF PASS. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 825 s
   PASS  slack        54 of 54 items passed, 1071 s
   PASS  coverage     3 of 3 items passed, 1116 s
   PASS  rtl          6 of 6 items passed, 1197 s
   PASS  power        3 of 3 items passed, 2330 s
   PASS  ir           2 of 2 items passed, 2601 s
   PASS  drc          3 of 3 items passed, 2686 s
   PASS  mutants      2 of 2 items passed, 3034 s
   PASS  sdc          29 of 29 items passed, 5434 s
   figures: ... synth_cells=45594 die_area_um2=26087 core_area_um2=24710
     cell_area_um2=9547.7 power_mw=28.778 setup_slack_ns=0.03352
     hold_slack_ns=0.000123 ...
   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +33.5 ps (run 14: +7.7). Hold is +6.3 ps in ``func`` and
``mbist`` at FF and +0.1 ps in ``shift`` at FF, on the path from the port
``scan_en`` to a scan flop's SE pin: the port's minimum delay of 0 counts
from the earliest register clock (115.6 ps) and the capture flop sits
behind a clock gate at 132.7 ps. At the top, ``scan_en`` reaches the slice
through the top's own buffer tree, so the flat timing sees this path with
the top's insertion delay ahead of it.
