Top with the balanced clock and the south pins west of the notch
================================================================

The top around run 18's slice, with the south pins in the two channels west
of the notch, the cells of one- and two-cell port nets started at their
channel's mouth, the top's registers 40 ps later in the tree with pads that
bring the slice pins together (run 20), and the ECO judging slew with the
gap of run 16 (flow at commit ``46c236b``, the RTL of ``e32b8fc``). Die
851.904 x 417.420 um as in run 15.

Layout
------

The floorplan put 24 scan chains' pairs in the first channel, with the
register port and the TAP, and 40 in the second; placement moved 210
cells to the channels' mouths. The clock stage moved 51 lockup latches
ahead of their gates, delayed the ``reg_clk`` root by 12 buffers and
inserted 6,006 hold buffers; global route inserted 4,821 more and left 3
gcell edges over by a track. The detailed route ended with no violation.

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Design area (um2)
   * - placement, ideal clocks
     - +27.4
     - -5.3
     - 216,282
   * - clock tree, repaired
     - 0.0 (a lockup latch that borrows)
     - +6.5
     - 217,219
   * - global route, repaired
     - 0.0 (the same latch)
     - +6.1
     - 217,976
   * - routed, extracted (ECO's measure)
     - +84.2
     - -34.0
     - 
   * - final, extracted
     - +29.9
     - +6.1
     - 218,182

The ECO buffered the ports (329 input and 807 output buffers), mended 201
slew misses with 191 buffers, held setup with three cells and hold with
1,780 buffers, and routed 505 nets again with no violation left. Its
touch-ups found eight pins over the limit with the gap, two of them only
by the gap (``load_slew33794/A`` at 311.1 ps and ``rebuffer6324/A`` at
297.7 ps, whose longest pieces may add 26 ps), sized seven drivers, then
one, and then found nothing: no pin within the gap of the limit is left.
Run 19, with pins in the channels beside ``u_slice_3`` and ``u_slice_4``,
had stopped with 1,129 violations in its ECO route.

.. image:: 21_top_route.png

.. image:: 21_top_signals.png

.. image:: 21_top_clock.png

The second picture hides the supply and draws the slices as blocks: the
south pins' wires run up the first two channels, and the spine's buses run
east-west. The third shows the clock nets alone: the trunk along the
spine, the leaf clusters at the west end (parser and completions) and under
the notch (``axi_port``).

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 64 chains of 1,789 to 1,791 flops, 115,704 bits; the slice's 8
       chains, 13,102 bits
   * - BIST through the TAP
     - pass: 40 macros clean, 40 planted stuck bits found at their address
   * - reset X check
     - pass: 9 of 9 control outputs known after reset
   * - SLVT share
     - pass: slice 5.7%, top 18.0%, block 7.1% of 537,907 cells
   * - chain balance
     - pass: 0.06% (slice), 0.11% (top)
   * - utilization, channels
     - pass: 53.08%; six channels of 9.936 um
   * - clock tree
     - fail: ``clk`` 545 to 598 ps with 52.8 ps of skew, ``reg_clk`` 588 to
       598 ps (limits 500 ps and 50 ps); slice 229 to 255 ps, 26.5 ps
   * - flat timing
     - fail: setup +31.9 ps at SS (``u_slice_6`` internal), hold -7.3 ps
       at FF (TNS -180.5 ps) on ``axi_rdata`` into ``u_axi.g_entry``;
       crossings +58.7 ps and +31.4 ps

The flat hold misses come from the port budgets' reference: timed flat,
the register nearest the mean arrival of ``clk`` is a slice register
(311.7 ps at FF), where the top's own timing takes one of the top's
registers, which now sit 40 ps later in the tree; the sign-off's timing of
the same paths passes (below). The Own checks chapter gives the figures.

Sign-off in part
----------------

The top's whole sign-off was not run. Timing, electrical limits, routing
and drop ran alone (``--only slack,electrical,routing,ir``, six jobs,
beside other runs, 1 hour 21 minutes, 15.0 GB in the largest process),
with the slices at run 18's recorded power:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4024 s
   PASS  slack        72 of 72 items passed, 4025 s
           note: timed by the project's Liberty views as given, not flat: amo_slice
   PASS  ir           2 of 2 items passed, 4385 s
   PASS  routing      6 of 6 items passed, 4872 s
   figures: wire_length_um=2.5268e+06 period_ns=1.25 setup_slack_ns=0.05504 hold_slack_ns=0.006132
   SIGNOFF PARTIAL amo_top (not signed off): 4 passed; not run: lock, design, bench, ... (the rest)

Setup is +55.0 ps at SS (``msg_data[336]`` into ``u_parser``), hold +6.1
ps at FF, and the drop 1.08% on VDD and 1.26% on VSS against 1.6%. No pin
is over the slew limit: the class of run 16 is closed on this layout.

.. list-table:: Ten worst setup ends at SS, ``func`` (slack in ps, as far as the reports list them)
   :header-rows: 1

   * - run 15
     - run 21
   * - +12.4 ``axi_arready`` to ``u_axi.u_read_queue.stored[1]``
     - +55.0 ``msg_data[336]`` to ``u_parser.g_addr_bank[2]``
   * - +20.4 ``axi_awready`` to ``u_axi.u_write_queue.stored[0]``
     - +55.1 ``msg_data[336]`` to ``u_parser.g_addr_bank[3]``
   * - +27.3 ``msg_data[144]`` to ``u_parser.g_addr_bank[3]``
     - +58.8 ``msg_data[234]`` to ``u_parser.g_addr_bank[2]``
   * - +27.4 ``msg_data[144]`` to ``u_parser.g_addr_bank[2]``
     - +59.7 ``u_regs.key_limit_lo[4]`` to ``u_slice_4``
   * - +32.8 ``msg_data[44]`` to ``u_parser.g_addr_bank[0]``
     - +59.8 ``u_dist.el_operand[176]`` to ``u_slice_4``
   * - +115.4 ``u_regs.hold_addr[0]`` to ``u_regs.rdata_hold[14]``
     - +203.5 ``u_regs.hold_addr[3]`` to ``u_regs.key_limit_lo[22]``

In run 15 the path from ``axi_arready`` carried four hold buffers, 232 ps
of its delay. In run 21 the AXI4 paths are not among the worst listed; the
path was not traced again, so which change moved it is not known.
