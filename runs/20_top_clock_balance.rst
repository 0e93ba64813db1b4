Clock balance of the top against the reworked slice
===================================================

The slice's reworked tree places its registers 229 to 255 ps behind its
``clk`` pin (skew 26.5 ps in its own clock tree check), where run 14's took
231 to 295 ps. With that slice the single call of the tree builder left the
top at 82.1 ps of skew in the clock tree check (Checks chapter, section
Clock tree), because it balanced the top's registers against each slice pin
plus about 197 ps. This run lags the top's registers behind that balance
point and pads the slice pins to one arrival. The check's skew of ``clk``
falls to 45.2 ps at SS, and setup and hold are met at the clock stage and at
global route (flow at commit ``b30c16b``, on the placement of commits
``fec8c22``, ``e6cd322`` and ``7666eff``). The insertion delay stays over
500 ps, as the Floorplan chapter derives (section Clock structure).

Changes
-------

- The clock stage asks the tree builder to place every register clock pin
  of the top 40 ps later than its balance point. The slices take no lag.
  The lag is given through the tree builder's hook (``tools/``).
- After the tree is built, each slice pin that lies more than half a pad
  step early gets BUFx2_ASAP7_75t_SL pads up to the latest pin, and the
  last pad is sized to the drive that comes closest. Three pads went in, on
  ``u_slice_1``, ``u_slice_6`` and ``u_slice_7``.

A lag of 40 ps puts the top's registers 7 ps ahead of the slice's mean
arrival. The builder moves the slice pins as well, so the lag is no exact
shift. Without pads the pins came out 319.9 to 343.2 ps and the skew was
49.8 ps, and a lag of 30 ps made every pin later (349.7 to 359.2 ps) and the
insertion delay 614 ps.

Figures
-------

Insertion delay and skew are the clock tree check's, with placement
estimates as in the make target. Hold buffers are those the stage inserted,
from its log.

.. list-table:: Figures at SS
   :header-rows: 1

   * - Figure
     - Single call (main)
     - Lagged registers and padded slice pins
   * - ``clk`` insertion (ps)
     - 505 to 587
     - 555 to 600
   * - ``clk`` skew (ps)
     - 82.1
     - 45.2
   * - slice pins (ps)
     - 324.3 to 332.1
     - 336.6 to 344.8
   * - top's registers (ps)
     - 505.1 to 537.5
     - 554.7 to 589.8
   * - ``reg_clk`` insertion (ps), skew (ps)
     - 543 to 551, 7.9
     - 586 to 590, 4.8
   * - clock stage: setup WNS, worst flop slack, hold (ps)
     - 0, +33.9, +5.4
     - 0, +22.1, +5.1
   * - clock stage: hold buffers
     - 5,689
     - 6,242
   * - global route: setup WNS, worst flop slack, hold (ps)
     - 0, +16.8, +6.6
     - 0, +6.4, +5.2
   * - global route: hold buffers
     - 12,601
     - 6,978
   * - global route: gcell edges over
     - 3
     - 3
   * - worst path into a slice at global route (ps)
     - +59.2
     - +68.9
   * - ``clk`` skew under the global route's estimates (ps)
     - 156.8
     - 86.9

With the lag the worst setup path of the ``clk`` group ends at a lockup
latch (``scan_chain_47_lockup_0``). The report shows it at 0.000 at the clock
stage, where the latch borrows, and at +0.414 ps at global route, where it
borrows nothing of the 563 ps it may. The flop slacks in the table leave
these latches out. The worst flop paths run from the ``msg_data`` and
``msg_first`` ports into the parser and completion registers. Their slack
at global route varied by up to 45 ps between variants whose clocks differ
little, and the same lag without pads ended at +51.5 ps.

Setup into the slices
---------------------

Run 17 lost 51 ps at global route on paths from the top's registers into
the slices when it moved the registers to the middle of the old slice's
spread. Here the registers moved about 50 ps later and the slice pins about
12 ps, and the worst path into a slice (``u_slice_2/scan_in[3]``, behind a
lockup latch) keeps +68.9 ps at global route, so no register needed an early
branch of its own. Of the 10,866 register clock pins of the top, 1,221
launch into a slice, and in the single call they lie 505 to 543 ps, as the
rest do. An earlier branch for them could take back at most the 4.8 ps by
which the skew stays under its limit, because the check's earliest sink is
already a register of the top (554.7 ps).

The long paths at global route are those into ``u_slice_4``, the farthest
slice. Before repair at global route the worst of them missed by 244.9 ps
(single call) and 354.5 ps (lagged). One traced on the lagged tree without
pads ran from ``u_dist.el_line[155]`` through eleven buffers with 20 to 30
fF loads and missed by 192.6 ps, where the placement estimates gave every
path into these pins at least +129.8 ps. Setup repair at global route
recovered all of it in both columns.

Hold buffers
------------

Hold buffers were traced back from each to the first cell that is not a
hold or input buffer, and forward to the cell it protects. The counts are
those in the database after each stage, so the global route's include the
clock stage's.

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - Path
     - Clock stage, main
     - Clock stage, lagged
     - Global route, main
     - Global route, lagged
   * - register Q to the next register's SI
     - 2,974
     - 3,607
     - 8,515
     - 7,738
   * - ``axi_rdata`` ports to registers
     - 1,474
     - 1,707
     - 4,034
     - 3,195
   * - ``msg_data`` ports
     - 565
     - 501
     - 1,646
     - 850
   * - other ports, logic and registers
     - 683
     - 316
     - 4,102
     - 1,326
   * - total
     - 5,696
     - 6,131
     - 18,297
     - 13,109

Most of them protect scan shift. A chain's neighbours are stitched by place
near their slice and not by leaf of the clock tree, and the Q to SI wire
holds almost no delay. Where the two clock paths part high in the tree, the
skew between the leaves and the 5% early and late derates on the part
behind the split exceed the clock to Q delay. A pair that shares most of
its tree passes narrowly without a buffer (FF, global route, lagged):

.. code-block:: text

    375.963  375.963   clock network delay (propagated)
     23.907  399.870 v u_regs.key_base_lo[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
      0.318  400.188 v u_regs.key_base_hi[3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_SL)
    426.306  426.306   clock network delay (propagated)
    -46.762  387.543   clock reconvergence pessimism
                5.221   slack (MET)

The ``axi_rdata`` and ``msg_data`` paths come from the minimum input delay
of 0 against the registers' mean arrival. A register straight behind such a
port needs the late derate on its own clock path plus its distance from the
mean, about 40 ps at FF.

Global route adds most, because its estimates price the tree anew. The
global routes laid the trunk's horizontal nets on M4, the lowest clock
layer, and priced them slower than the clock stage had. The wire behind
``clkbuf_6_4__f_clk`` took 16.5 ps at the clock stage and 39.3 ps at global
route. The same database then reads as below, so the hold repair at global
route meets a different tree from the one it was built against. With the
lag that repair started 14.2 ps short instead of 62.5 ps, and it added 6,978
buffers instead of 12,601.

.. list-table:: The clock stage's tree under both estimates
   :header-rows: 1

   * - Figure
     - Main, placement
     - Main, global route
     - Lagged, placement
     - Lagged, global route
   * - slice pins (ps)
     - 324.3 to 332.1
     - 350.2 to 455.2
     - 336.6 to 344.8
     - 358.5 to 418.9
   * - top's registers (ps)
     - 505.1 to 537.5
     - 553.5 to 649.2
     - 554.7 to 589.8
     - 592.9 to 636.6
   * - ``clk`` skew with the slice's spread (ps)
     - 82.1
     - 156.8
     - 45.2
     - 86.9

Clock on M5 to M7
-----------------

With the clock nets on M5 to M7 at the clock stage and global route, the
long clock nets ran on M6 (3,432 um of their 4,563 um of guides, 37 um on
M4). On the placement above a lag of 40 ps gave 49.8 ps of skew, and a lag
of 50 ps gave the figures below. The place stage sets the same layers,
and with them it placed the top differently. On that placement the lag of
50 ps left the top's registers 17 ps behind the slice's mean, spread over
55 ps, and global route missed setup on ``u_dist.el_operand[6]`` into
``u_slice_4``. The change was taken back.

.. list-table:: Lag of 50 ps on M5 to M7
   :header-rows: 1

   * - Figure
     - Placement above
     - Its own placement
   * - ``clk`` insertion (ps), skew (ps)
     - 548 to 588, 39.8
     - 540 to 602, 62.2
   * - top's registers (ps)
     - 548.0 to 570.9
     - 546.4 to 601.7
   * - hold buffers, clock stage and global route
     - 3,181 and 2,722
     - 7,738 and 9,195
   * - of these on scan shift paths (database)
     - 695 and 2,324
     - 
   * - global route: setup WNS, hold (ps)
     - 0 (worst flop +17.6), +6.2
     - -22.3, +5.7
   * - ``clk`` skew under the global route's estimates (ps)
     - 69.0
     - 

The builder's answer to the same lag thus moved by 23 ps with the
placement, which bounds how far the figures of the kept flow can be trusted
after a change upstream.

Not checked
-----------

- Detailed routing, the ECO and sign-off did not run.
- The check reads placement estimates. Under the global route's estimates
  the skew of the same tree is 86.9 ps, and which of the two the routed tree
  follows is open.
- The insertion delay limit is missed by 100 ps, as expected with the port
  on the west edge.
- Stitching the top's scan segments in the order of the clock tree's leaves
  could cut the shift paths' hold buffers. It was not tried.
