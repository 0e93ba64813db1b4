Constraints
===========

Each level has one SDC file, ``constraints/amo_top.sdc`` and
``constraints/amo_slice.sdc``, read in every mode. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries. The mode is taken from
the variable ``SIGNOFF_MODE`` (``func``, ``mbist`` or ``shift``). Synthesis
and layout leave it unset and get ``func``, whose setup and hold checks also
cover the shift paths, because the SI check of a scan flop does not depend
on its scan enable.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - Case analysis
   * - ``func``
     - 1250
     - 10000
     - 20000
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - 1250
     - 10000
     - 20000
     - ``test_mode`` 0, ``scan_en`` 0, BIST collars selected (slice)
   * - ``shift``
     - 10000
     - 10000
     - 20000
     - ``test_mode`` 1, ``scan_en`` free

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical view only
and are derated by 10% instead.

In ``func`` and ``mbist`` the three clocks are asynchronous. In ``shift``
the tester drives ``clk`` and ``reg_clk`` in phase from one source, so the
two clocks are timed together as one domain and only ``tck`` stays
asynchronous.

In ``mbist`` the slice holds the output of the BIST sequencer's ``running``
register (``u_mbist.running``, the ``bist_en`` of all five collars) at 1, so
that the SRAM inputs are timed from the March C- controller. At the top the
collars lie inside the slices' timing views, and ``mbist`` is timed as
``func``.

The slice's timing views for the top are written with ``SDC_FOR_VIEWS`` set.
The slice SDC then leaves out the mode straps, the ``scan_in`` false path and
the driving cell, so that a view keeps the arcs of every mode (``scan_in``
and ``scan_en`` setup and hold, ``clk`` to ``scan_out``) and the top's own
straps choose among them. The driving cell would otherwise be counted into
every arc of the view.

Port budgets
------------

A budget is the delay outside the block, from and to the mean clock arrival
at the block's registers. Every minimum delay is 0. Every input is driven by
a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``msg_*``, ``cpl_*``
     - ``clk``
     - 500
     - 4000
   * - ``axi_*``
     - ``clk``
     - 560
     - 4000
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 5000
     - 5000
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - ``tck``
     - 9000
     - 9000
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - ``clk``
     - none
     - 4000
   * - ``reg_rst_n``
     - ``reg_clk``
     - none
     - 5000

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck`` and
captured outside on the rising edge, so they have half a period less the
9 ns budget. ``trst_n`` keeps its budget in every mode, since it is released
while TMS is held at 1 and the TAP registers' recovery and removal checks
are timed against ``tck``.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 1250 -ignore_clock_latency`` and
       ``set_false_path -hold`` between each pair of clocks
     - ``func``, ``mbist``
     - The clocks are asynchronous. Every crossing goes through a
       synchronizer or a held, qualified word, and is bounded to one core
       period.
   * - The same between ``tck`` and ``clk`` or ``reg_clk``
     - ``shift``
     - ``tck`` has no phase relation to the tester's clock.
   * - ``set_max_delay 1250 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``
     - ``func``, ``mbist``
     - Both resets are asserted asynchronously and released through
       ``reset_sync``. In ``shift`` ``test_mode`` bypasses the synchronizers,
       and both are timed as tester pins.
   * - ``set_false_path -from scan_in``
     - ``func``, ``mbist``
     - ``scan_in`` reaches only SI pins, which load nothing while ``scan_en``
       is 0. It is left out while the chains are unstitched and
       ``scan_in`` drives nothing.

The scan outputs need no exception. They are gated by ``test_mode``, so
case analysis holds them at 0 in ``func`` and ``mbist``.

Slice port budgets
------------------

All slice ports are in ``clk``. A path that crosses the slice boundary is
shared between the slice and the top, and the slice budgets follow from the
top's floorplan and pipeline. With T = 1250 ps, every input of the slice has
a budget of 650 ps and every output a budget of 800 ps in ``func`` and
``mbist``.

Three kinds of path cross the boundary:

- From a top register along the spine to a slice input register. The
  element broadcast leaves the broadcast register in ``element_dist`` and
  reaches all eight slices through repeated wires with no further register.
  Read data and write responses come from the ``axi_port`` registers, key
  writes and ``close_age`` from ``reg_block``, ``ar_hold`` and ``wr_hold``
  from ``axi_port``, BIST start and shift from ``mbist_top``, and ``rst_n``
  from the core reset synchronizer, all by the same kind of wire. The top
  keeps 650 ps for clock-to-output and the repeated wire to the farthest
  slice, which is the longest run on the spine. The slice gets the other
  600 ps for its input path and setup.
- Register to register between neighbouring slices: the read and write
  request chains, the retire ring with its registered ready, and the BIST
  result chain. The upstream slice has 450 ps from its clock to its pin
  (T less the 800 ps output budget), the top has 200 ps for the wire across
  the spine or channel, and the downstream slice has 600 ps (T less the
  650 ps input budget). The parts add up to T.
- From a slice output register to a top register: ``el_credit`` into the
  credit counts, ``rd_credit`` into ``axi_port``, ``bist_done`` into
  ``mbist_top``, the head of the request chains (``u_slice_4``) into
  ``axi_port`` and the end of the ring (``u_slice_5``) into the completion
  unit. The slice output arrives within 450 ps, and the top has 800 ps for
  its wire and logic.

The BIST result chain runs in slice order, so its hop from ``u_slice_4`` to
``u_slice_5`` crosses the long arm. It must meet the 200 ps of a neighbour
hop or be registered at the top.

The slice budgets give no credit for the minimum delay outside. A hop
between slices holds as long as the top balances the clock at the slices'
clock pins, because each slice meets hold against an input that changes at
its own mean clock arrival.

In ``shift`` the period is 10 ns. Scan ports at the top have 4 ns outside,
and the top's wires and ``scan_out`` gates between a top port and a slice
pin take at most 1 ns. Every slice input therefore has 5000 ps and every
output 6000 ps: the upstream side has 4 ns to its pin, the top 1 ns, and the
downstream side 5 ns. The functional ports take the same budgets in
``shift``.

.. list-table:: Slice
   :header-rows: 1

   * - Ports
     - ``func``, ``mbist`` input
     - ``func``, ``mbist`` output
     - ``shift`` input
     - ``shift`` output
   * - ``rst_n``, ``el_*``, ``key_*``, ``close_age``, ``ar_*``, ``rd_*``,
       ``wr_*``, ``bresp_*``, ``ret_*``, ``bist_*``
     - 650
     - 800
     - 5000
     - 6000
   * - ``slice_id``
     - 100
     - none
     - 5000
     - none
   * - ``scan_*``, ``test_mode``
     - none
     - none
     - 5000
     - 6000

``slice_id`` is tied at the top by tie cells beside the slice's pins, so it
never switches in use. Its budget of 100 ps covers such a cell and its wire,
and keeps the input timed. The slice's wave and read allowance logic decodes
it, and with the spine's 650 ps it missed by up to 14 ps after the
throughput changes (run 14). The 200 ps hop and the 650 ps spine
allowance are budgets for the top, which its flat timing across the
hierarchy must confirm.
