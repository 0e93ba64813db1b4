Clock trunk of the top, a trial
===============================

The top's ``clk`` reaches its registers up to 649 ps after the edge with
102.3 ps of skew in the clock tree check (run 15), against 500 ps and 50 ps.
This trial replaced the single call of the tree builder by a trunk laid out
from the floorplan and took it through the clock stage and global route of
run 15's placement (flow at commit ``6950d95``). Neither limit was met, and
the trunk is not in the flow. It is kept beside this record as
``17_top_clock_trunk.patch``, which applies to ``flow/amo_top/clock.tcl``
and ``flow/amo_top/setup.tcl`` of that commit.

Trunk
-----

A root buffer at the ``clk`` port and two repeaters 141 um apart carry the
clock along the middle of the rows (y = 208.71 um) to the centre of the die.
There one buffer feeds the registers, and behind it two branches of 213 um
reach four taps, one over each quarter of the spine, under which the tree
builder grows the leaves. Each slice column has a chain of its own: a head
buffer where the trunk passes it (west of the centre) or at the centre (east
of it), repeaters at most 141 um apart, and a driver over the column. The
builder leaves these nets alone, because with the slice pins among its
sinks it placed them 62 ps apart.

After the tree is built, BUFx2_ASAP7_75t_SL pads behind each column's head
bring the columns to the latest of them, and the last pad is sized to the
closest drive. Pads ahead of the registers' buffer then set the registers'
mean arrival to the slice pins' arrival plus a share of the slice's own
spread of 230.9 to 295.2 ps.

Figures
-------

Insertion delay and skew are the clock tree check's, on the clock stage's
database with the slice's figures of run 14. Hold buffers count every
insertion of the stage.

.. list-table:: Figures at SS
   :header-rows: 1

   * - Figure
     - Single call (run 15's flow)
     - Trunk, registers at the slice's fastest
     - Trunk, registers in the middle
   * - ``clk`` insertion (ps)
     - 546 to 649
     - 552 to 654
     - 591 to 660
   * - ``clk`` skew (ps)
     - 102.3
     - 102.2
     - 69.5
   * - slice pins (ps)
     - 335.0 to 353.6
     - 351.4 to 358.8
     - 359.7 to 364.9
   * - ``reg_clk`` insertion (ps)
     - 577 to 586
     - 579 to 585
     - 646 to 653
   * - clock stage: setup, hold (ps)
     - +11.4, +6.1
     - +10.7, +6.7
     - +13.2, +6.9
   * - clock stage: hold buffers
     - 3,158
     - 3,810
     - 4,363
   * - global route: setup, hold (ps)
     - +26.6, +5.3
     - +14.4, +5.2
     - -51.0, +5.3
   * - global route: hold buffers
     - 5,408
     - 5,345
     - 6,986
   * - global route: gcell edges over
     - 3
     - 2
     - 2

The patch holds the second column. The third differs in one line (the
target adds the middle of the slice's spread instead of its fastest
arrival), and its registers were padded in front of each tap.

Causes
------

The insertion delay is set by the distance from the west-edge port to
``u_slice_4``, 796 um. The trunk ran at 33.5 and 36.5 ps per 100 um on its
first two stages and the column repeaters at 34 to 39 ps per 100 um, close
to the 41 ps that the Floorplan chapter derives (section Clock structure),
and ``u_slice_4`` was reached at 351.4 ps, where the single call reached it
at 351.5 ps. With the slice's slowest register 295.2 ps behind its pin, no
tree from this port comes under about 630 ps.

The skew is set by where the top's registers sit in the slice's own spread
of 64.3 ps. Their own spread is about 50 ps, so the check's skew falls to
the slice's 64.3 ps plus the spread of the slice pins only with the
registers in the middle of it (69.5 ps). That makes them about 55 ps later
than the single call did, and the paths from the top's registers into the
slices pay for it. The worst one at global route runs from
``u_axi.u_write_queue.hold`` through ten buffers to
``u_slice_0/wr_hold``:

.. code-block:: text

                          627.294  627.294   clock network delay (propagated)
                                  1269.519   data arrival time
                          320.215 1570.215   clock network delay (propagated)
                         -331.273 1218.537   library setup time
                                   -50.983   slack (VIOLATED)

With the registers at the slice's fastest arrival the setup margin holds,
and the skew is that of the single call.

The hold buffers did not fall with the skew. At the clock stage the buffers
were traced back to the first cell that is not a hold or input buffer:

.. list-table:: Hold buffers at the clock stage by what launches the path
   :header-rows: 1

   * - Launched by
     - Single call
     - Trunk, registers at the slice's fastest
   * - ``msg_*`` and ``axi_*`` ports
     - 1,927
     - 1,959
   * - registers
     - 1,031
     - 1,355
   * - logic
     - 220
     - 516

The port paths stay as they were. The paths between registers take more, because two registers under different
taps part at the centre, and the derates then act on the 250 ps behind it.
Pads behind the split added to that: with a pad chain in front of each tap
the clock stage took 3,962 hold buffers, and with the chain ahead of the
split 3,810.

A trunk of wide wires (0.16 um on M6 and M7) was tried first and dropped.
The clock stage priced it at 23 to 25 ps per 100 um, but the same database
read again priced it as wires of the default width, and the global routes
at about 10 ps per 100 um. The balance made at the clock stage therefore
fell apart at global route: the slice pins came 47 ps apart, and the route
stage took 7,985 hold buffers.

The limits of the clock tree check (Checks chapter, section Clock tree)
assume that a path's launch and capture clocks part at the root. The timer
removes the common part of the two clock paths from the derates, as a hold
path at FF of the trial shows, whose clocks part behind the east branch
buffer (launch, then capture):

.. code-block:: text

    42.2  130.6 ^ clk_trunk_east/Y (BUFx16f_ASAP7_75t_SL)
    48.7  148.8 ^ clk_trunk_east/Y (BUFx16f_ASAP7_75t_SL)
   -18.3  440.4   clock reconvergence pessimism

So the derivation of the limits holds as a bound, and a path whose clocks
part later costs less than 10% of the insertion delay.

Not checked
-----------

- Detailed routing, the ECO and sign-off did not run on any variant.
- The check's insertion delays come from placement estimates, as in the
  make target. The route stage's estimates price long clock wires lower, so
  the figures after global route differ from the table.
- The slice's own figures are those of run 14; a faster slice tree moves
  every figure above.
