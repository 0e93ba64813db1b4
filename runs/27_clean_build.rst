Run 27: clean build of the notch clock entry
============================================

``make signoff`` from an empty ``build/`` at commit ``ddd5c4c``, the flow of
run 26 with the notch pins kept 0.1 um inside the outline. An earlier start
at ``9a515e9`` stopped after its layout checks: the slice's clock stage
wrote its chain record without the ``scan_out`` ports, so the scan shift
check could not read it (fixed in ``ad1c039``), and the chain table's
tracer stopped on a 13-buffer scan wire (``a84938b``). Run 27 reproduced
that start's layouts bit for bit (the final DEF of each level has the same
checksum), since neither fix touches the layout.

The slice signs off. The top's sign-off failed DRC, LVS and the slew limit
in the band beside the pin edges of ``u_slice_2`` to ``u_slice_4``, and it
was stopped after 3,472 s, with those items, the timing, the power and
the first layout checks reported, so the clock tree, flat timing, hold buffer and
hand-off steps of ``make signoff`` did not run, and ``make release`` was
not run. The CI run on a clean clone of ``ddd5c4c`` passed 8 of 8 in
1,371 s, with the build running beside it.

Clean build
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Result
   * - synthesis of the top, beside the slice's flow
     - 19:01:50
     - 7 s
     - pass
   * - slice: synthesis, floorplan to GDS, views, pictures
     - 19:01:50
     - 307 s
     - pass
   * - slice sign-off, ten jobs
     - 19:06:57
     - 2,501 s
     - SIGNOFF PASS
   * - top: floorplan to GDS, pictures, bumps
     - 19:06:57
     - 2,351 s
     - pass
   * - own checks on the final netlists and layouts
     - 19:46:08
     - 36 s
     - 7 passed
   * - top sign-off, twelve jobs
     - 19:48:38
     - stopped after 3,472 s
     - FAIL: drc, lvs, electrical

The slice's and the top's flows ran beside the CI run, which lengthened
them (the slice's flow took 194 s in the first start).

Slice
~~~~~

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  power        3 of 3 items passed, 1945 s
   PASS  ir           2 of 2 items passed, 2075 s
   PASS  sdc          29 of 29 items passed, 2490 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 41:41.12
   Maximum resident set size (kbytes): 8450824

Setup +33.0 ps at SS (``func``), hold +10.2 ps at FF, 28.7 mW at
``test=slicepeak``, drop 0.48% (3.0 mV), die 26,086.8 um2, 59,137 placed
cells, 53.28% of the core, 689,818 um of wire. Release 1.0 (run 25) had
setup +67.9 ps and hold +7.9 ps.

.. image:: 27_slice_route.png

The slice's clock tree alone:

.. image:: 27_slice_clock.png

Top
~~~

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 2659 s
           fail shorts: 357 shorts: _16844_ to net7894, _16965_ to net12363, ...
   FAIL  drc          3 of 12 items passed, 2858 s
           fail rule/M4.S.2: 1847 of 'Min. horizontal spacing between M4 : 40nm' at (632.77, 178.57) ...
           fail rule/M6.S.2: 310 of 'Min. horizontal spacing between M6 : 40nm' at (625.24, 178.13) ...
           (and M2.S.6, M3.S.6, M5.S.2, M7.S.2, V4, V5 and V6 spacing, all at x 590 to 650 um, y 165 to 180 um)
   PASS  parasitics   3 of 3 items passed, 3114 s
   FAIL  electrical   10 of 19 items passed, 3115 s
           fail slew/func/SS: 25 pins over; worst rebuffer27264/A 0.4918 ns (at most 0.32), load_slew34582/A 0.4383 ns
   PASS  slack        72 of 72 items passed, 3117 s
   PASS  corners      14 of 14 items passed, 3117 s
   PASS  power        4 of 4 items passed, 3461 s
           note: each amo_slice counts with the 28.69 mW of its own run

Setup and hold are met in every mode and corner: worst setup +25.1 ps at
SS (``func`` and ``mbist``), worst hold +5.5 ps at FF, and in ``shift``
+531.4 ps and +5.5 ps. The top's own cells draw 17.0 mW at
``test=workload`` in the power item's instance table, so the block draws
17.0 + 8 x 28.69 = 246.6 mW against run 25's 248.9 mW; the sign-off's
report, which would state it, was not written before the stop. The first detailed route closed (19,180, 54, then 0
violations), and the ECO's repair closed too (3,489, 688, then 0). The
four touch-up rounds that follow it, which size drivers for slew and add
hold buffers on the extracted wires, route their nets again with
``global_route -start_incremental`` and without the capacity cut that
global route takes in the band, and they ended with 5,443, 7,435, 8,830
and 9,322 violations, 9,309 of the last in x 550 to 700 um, y 160 to 180
um. Those are the DRC, LVS and slew faults above. The ECO's incremental
routes need the same cut, or the touch-ups fewer nets, which is the next
run.

.. image:: 27_top_route.png

The top's signal wires with the supply mesh hidden, and its clock tree
alone, with ``clk`` entering at the notch's inner corner:

.. image:: 27_top_signals.png

.. image:: 27_top_clock.png

Clock trees
-----------

The own clock tree check on the final databases with the sign-off's SS
parasitics of each level:

.. code-block:: text

   PASS clock_tree amo_slice at SS: clk insertion 187 to 222 ps, skew 35.2 ps over 12975 sinks
   FAIL clock_tree amo_top at SS: clk insertion 414 to 474 ps, skew 60.0 ps over 10882 sinks;
        reg_clk insertion 475 to 478 ps, skew 2.8 ps over 80 sinks; tck insertion 214 to 223 ps
     clk: skew 60.0 ps, from u_slice_7/clk at 236.4 ps to u_parser.g_addr_bank[0].entries[371]$_DFF_P_/CLK at 447.7 ps

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS)
     - Release 1.0 (run 25)
     - Run 27
   * - slice insertion, own registers
     - 239 to 265
     - 187 to 222
   * - slice skew
     - 25.9
     - 35.2
   * - slice clock pins at the top
     - 335 to 349
     - 236 to 252
   * - top's own registers
     - 557 to 599
     - 414 to 448
   * - ``clk`` insertion, both levels
     - 557 to 613
     - 414 to 474
   * - ``clk`` skew, both levels
     - 55.7
     - 60.0
   * - ``reg_clk`` insertion
     - 592 to 602
     - 475 to 478

The insertion delay now passes its limit of 500 ps with 26 ps to spare; the
slice figures of run 25 came from placement estimates, those of run 27 from
the sign-off's parasitics. The skew fails by 10 ps. Its ends are the
slice-entry lockup latches (64 of them, 414 to 435 ps, the earliest sinks)
and the slices' slowest registers (474 ps). Without the latches the top's
registers begin at 422.5 ps, which still leaves 51.5 ps: the slice pins
spread over 15 ps on the sign-off's wires (236 to 252 ps), where the ECO's
own extraction had balanced them to 242 to 252 ps, and the slice's own
skew grew to 35.2 ps. The clock stage found the latches within 5 ps of the
registers' mean and left them unpadded; extracted, they came 9 to 22 ps
early. This is the first attempt from the new entry, and the pending row
gives these figures.

Hold buffers
------------

``make hold-buffers`` on run 27's final databases. The counts of run 26,
committed with the flow before this build, stood as the expectation; the
slice repeats them exactly and the top's differ by its new placement.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, run 25
     - Slice, run 27
     - Top, run 25
     - Top, run 27
   * - scan shift
     - 4,378
     - 32
     - 6,880
     - 144
   * - input ports
     - 1,211
     - 2,087
     - 5,253
     - 5,149
   * - SRAM or slice inputs
     - 22
     - 34
     - 6
     - 0
   * - other paths
     - 727
     - 1,096
     - 554
     - 652
   * - total
     - 6,338
     - 3,249
     - 12,693
     - 5,945
   * - cells without fill and taps
     - 61,694
     - 59,137
     - 66,582
     - 53,600

The block now holds 8 x 59,137 + 53,600 = 526,696 cells against run 25's
560,134 (6.0% fewer). Leaf order removed nearly all scan-shift buffers at
both levels. The port classes stay large: every input has a minimum delay
of 0 from the mean clock arrival, so a register behind a port needs the
late derate on its own clock path plus its distance from the mean (top:
``axi_rdata`` 3,028, ``msg_data`` 2,063; slice: ``rd_data`` 1,303). In the
slice they doubled, since the SLVT tree is faster and its registers spread
more widely about the mean relative to the path.

Own checks
----------

``checks-layout`` within ``make signoff``, on the final products:

.. code-block:: text

   PASS scan_shift amo_slice: 8 chains of 1621 to 1622 flops, 13110 bits compared
   PASS scan_shift amo_top: 64 chains of 1790 to 1792 flops, 115768 bits compared
   PASS bist_netlist amo_top: 40 macros clean in two runs and all 40 planted stuck bits reported at their address, from random starts 1 2
   PASS xcheck amo_top: 9 of 9 control outputs known in every cycle after reset (200 cycles)
   PASS vt_share: SLVT amo_slice 7.0% of 59137, amo_top 20.9% of 53600, block (8 slices) 8.4% of 526696 cells (limit 28%)
   PASS chain_balance build/amo_slice/scan_chains.json: 8 chains of 1621 to 1622 flops, 0.06% apart (limit 2%)
   PASS chain_balance build/amo_top/scan_chains.json: 64 chains of 1790 to 1792 flops, 0.11% apart (limit 2%)
   PASS utilization amo_slice: 53.28% (cells 9599, taps 85, macros 3482 um2 over a 157.248 x 157.140 um core; 52% to 56%)
   PASS channels amo_top: 6 channels of 9.936 to 9.936 um (limit 12 um)

The clock tree figures above came from ``make check-clock-tree`` run by
hand on the finished sign-off parasitics of both levels, at the same
commit. The hold buffer counts came from ``make hold-buffers`` on the first
start's databases, which equal run 27's. Flat timing and the hand-off
views were not run on these layouts.
