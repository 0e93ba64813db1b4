Own checks
==========

The sign-off command judges function, timing, layout and the match with the
RTL, but it does not trace scan chains, run the BIST on a netlist, or hold
the layout to the project's own sizes. Nine checks of the project cover
these. Each is a short script that takes its inputs as arguments, prints
one line that starts with PASS or FAIL and gives its figure, and exits
non-zero on failure. A missing input, a line it cannot read or a tool that
stops is a failure.

Running
-------

``make checks`` runs all nine on the final products of both levels and
ends with a count. A failing check that has a row ``own:`` and its target
name in ``signoff/pending`` counts as open, with the row's reason printed,
and a passing check that still has such a row fails, as the sign-off
treats its own pending rows. ``CHECK_STAGE=placed`` runs them on the placed netlists
and DEFs instead, and ``SLICE_NETLIST``, ``TOP_DEF``, ``SLICE_DB`` and the
other variables in ``checks.mk`` point a check at any other file.
``make check-cases`` runs each check on its bad input in ``tests/cases`` and
passes only if every one of them fails. The flat timing has two: a missing
slice SPEF, and hand-off constraints whose reference register is renamed
to one the netlist lacks.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
   * - ``check-scan-shift``
     - ``scripts/scan_shift.py``
     - netlist and ``scan_chains.json`` of each level, the slice's netlist
       under the top
   * - ``check-bist-netlist``
     - ``scripts/bist_netlist.py``
     - top and slice netlists
   * - ``check-xcheck``
     - ``scripts/xcheck.py``
     - top and slice netlists
   * - ``check-vt-share``
     - ``scripts/vt_share.py``
     - slice and top netlists
   * - ``check-chain-balance``
     - ``scripts/chain_balance.py``
     - ``scan_chains.json`` of each level
   * - ``check-utilization``
     - ``scripts/utilization.py``
     - slice DEF
   * - ``check-channels``
     - ``scripts/channels.py``
     - top DEF and the slice's LEF abstract
   * - ``check-clock-tree``
     - ``scripts/clock_tree.py``
     - database of each level, with the sign-off's SS parasitics of each
       level on the final products
   * - ``check-flat-timing``
     - ``scripts/flat_timing.py``
     - final netlist of each level, each level's own parasitics from
       sign-off at SS and FF, and the top's hand-off constraints

Gate-level simulation
---------------------

The scan, BIST and reset checks simulate the netlists with the kit's cell
models, read where the kit installs them, the SRAM models in ``tb/models``
and no timing checks. The top's netlist is simulated with the slice's
netlist under each of its eight instances. The simulator command comes from
``tools/``.

The kit has models of the RVT cells only. Each LVT and SLVT cell is
simulated as a module around its RVT twin, which has the same function.
Flop and latch outputs change 1 ps after the clock edge. Without that
delay, a register or SRAM that the clock tree reaches through more buffers
than its neighbour would take the neighbour's new value on the same edge.
Clock gates keep zero delay, because they are part of the tree. The renamed
register models are written into the check's build folder at run time.

The scan and reset checks start every register and latch unknown. The BIST
check starts them at random values, with seeds 1 and 2, because the TAP's
request toggle has no reset by design and stays unknown in four states, so
that no run could start.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - scan shift
     - With ``test_mode`` and ``scan_en`` at 1 and a 100 MHz clock, a random
       stream of 2L + 16 bits is shifted into each chain, L being the
       longest chain of the level. From cycle ``length`` on, each
       ``scan_out`` must equal the bit shifted in ``length`` cycles before,
       inverted where the chain inverts, with length and inversion as the
       flow recorded them. Every bit of every chain is compared, 8 chains
       in the slice and 64 at the top. At the top ``reg_clk`` runs in phase
       with ``clk`` and the TAP is held in reset.
   * - BIST
     - March C- is started through the TAP three times. In the first and
       third run every one of the 40 fail bits must be 0. Before the second
       run one stuck bit is planted in every macro, each at its own address,
       and every fail bit must be 1 with that address. Each run must read
       done as 0 at its first status read and as 1 within eight more.
   * - reset
     - From an unknown start the three resets are held for 100 ns with every
       input at an idle value and released together. In each of the next
       200 ``clk`` cycles the control outputs must be known: ``msg_ready``,
       ``cpl_valid``, ``axi_arvalid``, ``axi_rready``, ``axi_awvalid``,
       ``axi_wvalid``, ``axi_bready``, ``reg_ack`` and ``tdo_en``. Some
       control must be unknown before the first clock edge, or the run
       did not start in four states.
   * - SLVT share
     - SLVT cells are at most 28% of the standard cells of the slice, of the
       top, and of the block with every slice copy counted. Taps, fillers
       and decaps are not counted.
   * - chain balance
     - The longest chain of a level is at most 2% longer than its shortest.
       Each of the top's chains must hold exactly one whole slice chain.
   * - utilization
     - Standard cells, taps and macros cover 52% to 56% of the slice's core.
       The core is the box of the rows and the macros.
   * - channels
     - Each channel between two slices side by side is wider than 0 and at
       most 12 um.
   * - clock tree
     - At the SS corner, with propagated clocks and the SDC's derates, the
       skew over every register clock pin of a clock, SRAMs included, is at
       most 50 ps, and the insertion delay at most 500 ps. The top counts
       each slice's registers at its clock pin's arrival plus the slice's
       own fastest and slowest insertion. A register behind an inverted
       clock pin is measured from the clock's falling edge and against the
       others of that edge. A clock whose registers are driven from its
       port, or from a net of more than 100 sinks, has no tree and fails.

The reset check leaves out the data outputs, whose value means nothing
until their control says so: ``cpl_msg_id``, ``cpl_status``,
``cpl_errors``, ``axi_araddr``, ``axi_arid``, ``axi_awaddr``, ``axi_awid``,
``axi_wdata``, ``axi_wstrb``, ``reg_rdata``, ``tdo`` and ``scan_out``.

Utilization
~~~~~~~~~~~

The slice core is sized for 53%, with the placement allowance included,
as the Floorplan chapter derives in its section on the slice outline. The
lower bar, 52%, is one point under that. The upper bar adds three points
for the clock tree and the hold buffers at the SRAM inputs, for which the
floorplan leaves room beside the macros. The slice's first clock tree and
hold repair took it from 53.50% to 55.34%.

Clock tree
~~~~~~~~~~

The skew limit is 4% of the 1.25 ns period. The 5% early and late derates
cost a path whose launch and capture clocks part at the root up to 10% of
its insertion delay, so an insertion delay of 500 ps costs at most 50 ps,
which is the skew limit again. The slice's own figures are written to
``build/checks/clock_tree/amo_slice.json`` and read by the top's run. On the
final products the check reads each level's routed wires as the sign-off
extracted them at SS, so it runs after both sign-off runs, beside the flat
timing. On placed databases it estimates the wires from placement.

Hold buffers
~~~~~~~~~~~~

``make hold-buffers`` is a measurement and not a check. For each level,
``scripts/hold_buffers.tcl`` finds every cell that hold repair put in (they
are named ``hold`` and a number), traces it back through hold, port and
repair buffers to the cell or port that launches the path and forward to
the pins it protects, and counts it in one class: scan shift (a register or
lockup latch to a scan input), an input port group, the SRAM inputs (slice)
or the slice inputs (top), and other paths. It also counts the level's
standard cells without fill and taps. It fails where a database is missing,
holds no hold buffer, or has one that it cannot trace. ``make check-cases``
runs it on the slice's database before placement, which must fail.

Flat timing
~~~~~~~~~~~

The top's final netlist is timed with the slice's final netlist under each
of ``u_slice_0`` to ``u_slice_7``. Each level's wires carry its own
extracted parasitics, read under its own instance for the slices. The
constraints are the top's hand-off constraints of each mode
(``build/handoff/amo_top/amo_top_MODE.sdc``), with every clock
propagated. They are the ones chip integration times the block with, and
their port budgets name the reference register that the top's own timing
took, since the flat netlist's mean clock arrival over all registers,
most of them inside the slices, is not the top's. A constraint line that
names an object the netlist lacks stops the check. In ``mbist`` the slice's strap on its BIST sequencer's
``running`` register is applied in every slice too, because the top's
constraints cannot reach it. The layout tool runs
``scripts/flat_timing.tcl`` once for each corner and mode, so a generated
clock's latency never mixes corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Modes
     - Check
   * - SS
     - ``func``, ``mbist``, ``shift``
     - setup
   * - FF
     - ``func``, ``mbist``, ``shift``
     - hold
   * - SS
     - ``shift``
     - hold

Every worst slack in this table must be at least 0, and so must the worst
slack of the paths that cross a slice boundary. Such a path starts inside a
slice and ends outside it or in another slice, or starts outside the slices
and ends inside one. Recovery and removal checks count as setup and hold.
The crossing paths are taken from the 200 worst of each path group that
pass a pin of a slice, one for each endpoint. The total negative slack and
the worst path of each check are reported with the worst slack, and written
to ``summary.md`` in the check's folder.

The check also fails when an instance of the slice is not linked to the
slice's netlist, a cell has no timing view (fillers and taps excepted), a
parasitics file annotates no driver or names a net or pin that the netlist
lacks, or a report line cannot be read. ``make check-cases`` runs it with
the slice's SS parasitics missing, which gives ``no slice SPEF at SS``.
A slice netlist without ``amo_slice`` stopped the run with ``u_slice_0 LEF
master amo_slice not found``, and a slice SPEF of one unknown net gave
``the parasitics of u_slice_0 annotated no net``.

Each run takes 40 to 50 seconds on four threads, about two and a quarter
minutes for the three modes of a corner. On the final netlists of runs 08
and 09 with their sign-off parasitics the check passes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Check
     - Worst slack (ps)
     - Total (ps)
     - Crossing worst (ps)
   * - SS ``func``
     - setup
     - 43.1
     - 0
     - 83.2
   * - SS ``mbist``
     - setup
     - 43.1
     - 0
     - 96.6
   * - SS ``shift``
     - setup
     - 551.0
     - 0
     - 3,053.7
   * - SS ``shift``
     - hold
     - 12.9
     - 0
     - 93.8
   * - FF ``func``
     - hold
     - 8.5
     - 0
     - 40.4
   * - FF ``mbist``
     - hold
     - 8.5
     - 0
     - 40.4
   * - FF ``shift``
     - hold
     - 8.5
     - 0
     - 40.4

The worst setup path lies inside ``u_slice_6``, in its staging loop. The
worst hold path lies inside ``u_slice_3``, into a scan input of its RMW
engine. The worst crossing for setup runs from the register port's key tag
into the high key SRAM of ``u_slice_4``, and for hold from ``u_slice_5``'s
pending table to the completion unit. 302 drivers have no parasitics in
every run, the same in each mode. The check times coupling
capacitance as grounded, and the SRAMs have one timing view for both
corners.

An earlier run on products that did not belong together (the top's own
flow extraction with a slice SPEF older than its netlist) failed, as it
must: the slice's parasitics named some 3,000 nets that its netlist lacked.

Results on the final netlists
-----------------------------

The final netlists, DEFs and databases of run 31 (one ``make signoff`` at
commit ``c8b2bb1``) gave these figures, with the clock trees and flat
timing on the parasitics of both levels' sign-off in the same run. Every
check passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - scan shift, slice
     - 8 chains of 1,687 to 1,688 flops, 13,634 bits compared
     - pass
   * - scan shift, top
     - 64 chains of 1,856 to 1,858 flops, 119,960 bits compared
     - pass
   * - BIST
     - 40 macros clean in two runs, 40 of 40 planted faults reported at
       their address, from both seeds
     - pass
   * - reset
     - 9 of 9 controls known in 200 cycles
     - pass
   * - SLVT share
     - slice 7.0% of 61,474 cells, top 22.7% of 52,186, block 8.5% of
       543,978
     - pass
   * - chain balance
     - slice 0.06%, top 0.11%
     - pass
   * - utilization
     - 54.57%
     - pass
   * - channels
     - 9.936 um
     - pass
   * - clock tree, slice
     - ``clk`` insertion 182 to 224 ps, skew 42.0 ps
     - pass
   * - clock tree, top
     - ``clk`` insertion 439 to 486 ps, skew 47.4 ps; ``reg_clk``
       insertion 494 to 499 ps, skew 5.0 ps; ``tck`` 193 to 203 ps
     - pass
   * - flat timing
     - setup +12.990 ps at SS; hold +5.298 ps at FF; crossings +33.648 ps
       and +31.417 ps
     - pass

Flat timing first ran in the build with the source constraints and failed
on one port path, ``axi_rdata[508]`` into ``u_axi.g_entry[3]`` at -1.5 ps
at FF. The source constraints take each port's budget from the register
nearest the mean clock arrival (``at_mean_arrival``). Timed flat, that mean
is over the slices' 104,000 registers as well as the top's, so the
reference falls on a slice register, where the top's own sign-off, with
the slices as blocks, takes it among the top's registers. The hand-off
constraints name the top's reference register (a clock pin in
``u_axi.u_read_queue``), and they are what chip integration times the
block with, so the check now reads them. On runs 18 and 21 the same
question gave -7.3 ps, since the top's registers sit 40 ps later in the
tree than the slices' clock pins (run 20).

On the final netlists of runs 14 and 15 the same checks passed but for the
clock trees (slice skew 64.3 ps, top ``clk`` insertion 546 to 649 ps with
102.3 ps of skew), with flat setup +1.4 ps and hold +5.8 ps.
On the final netlists of runs 08 and 09 (the frozen RTL) the same checks
passed but for the clock trees (slice skew 59.1 ps, top ``clk`` insertion
514 to 609 ps with 95.2 ps of skew), with flat setup +43.1 ps and hold
+8.5 ps. On run 12's netlists, scan shift, BIST, reset, SLVT share, chain
balance, utilization and channels passed again.

Results on the placed netlists
------------------------------

The placed netlists and DEFs of both levels, with the chains recorded at
placement, gave these figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - scan shift, slice
     - 8 chains of 1,349 to 1,350 flops, 10,929 bits compared
     - pass
   * - scan shift, top
     - 64 chains of 1,518 to 1,520 flops, 98,327 bits compared
     - pass
   * - BIST
     - 40 macros clean in two runs, 40 of 40 planted faults reported at
       their address, from both seeds
     - pass
   * - reset
     - 9 of 9 controls known in 200 cycles
     - pass
   * - SLVT share
     - slice 6.8% of 40,145 cells, top 9.3% of 47,285, block 7.1% of
       368,445
     - pass
   * - chain balance
     - slice 0.07%, top 0.13%
     - pass
   * - utilization
     - 53.50% of a 141.264 x 140.940 um core
     - pass
   * - channels
     - 6 channels of 9.936 um
     - pass
   * - clock tree
     - no tree: ``clk`` drives 1,503 clock pins of the slice from its port,
       and at the top ``clk``, ``reg_clk`` and ``tck`` drive 989, 79 and 298
     - fail

The slice's clock tree stage was also read before routing. The clock tree
check gave an insertion delay of 217 to 311 ps and a skew of 93.2 ps
(72.7 ps over the flops alone), which fails. The latest arrivals are at the
pending table and the key SRAMs and at the flops on their leaf nets. A
netlist written from that database passed the scan shift, but the BIST
check failed: the fail bits of both line banks and the high key half were
unknown in every slice. Their clock pins had been joined to leaf nets of
gated clocks (``u_bank0.u_macro`` to a leaf of
``u_hazard.g_slot[49].u_static_gate``), so those SRAMs were clocked only
when that gate was open. With the three pins moved to a leaf of the ungated
tree in a copy of the netlist, the BIST check passed.

Seen to fail
------------

``make check-cases`` gave these lines. The first line of each bad input
says what it is.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - a stand-in slice of eight chains of three flops, whose chain 6 skips
       its middle flop
     - ``chain 6: 12 of 19 bits wrong at scan_out[6]``
   * - BIST
     - a stuck bit in slice 3's pending table, planted in the clean runs
     - ``clean run: done 1, failing macros 1: 17@17``
   * - reset
     - a stand-in top whose ``cpl_valid`` comes from a flop with no reset
     - ``cpl_valid is unknown in 200 of 200 cycles``
   * - SLVT share
     - a stand-in slice of ten cells, four of them SLVT
     - ``amo_slice 40.0% of 10``
   * - chain balance
     - eight chains of 200 flops but one of 195
     - ``2.56% apart (limit 2%)``
   * - utilization
     - a stand-in slice core with one flop and one tap a row
     - ``22.00%``
   * - channels
     - the top's slices with ``u_slice_3`` moved 5 um east
     - ``the channel between u_slice_2 and u_slice_3 is 14.936 um``
   * - clock tree
     - the slice's placed database, which has no tree
     - ``clk has no clock tree yet: net clk drives 1503 clock pins from the
       port``

The scan check also failed on the placed slice with a chain file in which
one chain's inversion was flipped (all 1,366 bits of that chain wrong) and
with one in which a chain was a flop longer (685 of 1,367 wrong). The reset
check reported the unknown start missing when it was run from random
register values.

Not checked
-----------

No check has run on a routed netlist or DEF yet. The clock tree check has
read only the slice's clock stage, which it fails. Skew is read on the
rising edge alone, at the SS corner, from placement estimates unless a
SPEF is given. The BIST check plants stuck bits only, one a macro, and
never one across a whole column.
