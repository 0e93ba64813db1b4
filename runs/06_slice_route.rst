Slice route at the frozen outline
=================================

The slice was synthesized from the RTL that is frozen (the request chains'
wave frame, commit ``a229fce``), floorplanned at the outline that the
Floorplan chapter derives, and taken through the clock tree, routing, fill,
GDS and its three timing views. The whole flow, synthesis to views, takes
about six minutes on eight threads. The whole sign-off was run on the
result.

Outline
-------

Run 04 had sized the core for 53% with an allowance of 3% for what
placement adds, and its routed slice filled 56.9%. The allowance now counts
what the clock tree, hold repair and timing repair added in that run, 14%
of the scan netlist's cell area. The core is 146.880 um square and the
routed slice fills 53.04% of it.

.. code-block:: text

   outline: cells 7921.5 um2, macros 3482.5 um2, core 146.880 x 146.880 um, die 151.200 x 151.200 um
   PASS utilization amo_slice: 53.04% (cells 7888, taps 73, macros 3482 um2 over a 146.880 x 146.880 um core; 52% to 56%)

SRAM clocks
-----------

The clock stage hung each SRAM clock pin on the nearest ungated leaf net of
the tree. In the larger outline four of the six pins (both key SRAMs and
both clocks of the pending table) fell to one leaf, whose edge slowed to
408 ps and reached the SRAMs 126 ps after the registers. That broke the
320 ps slew limit on 17 clock pins and made every input into those SRAMs
need about 180 ps of hold delay:

.. code-block:: text

   u_key_low.skip_read$_DFFE_PP_/CLK     320.00  415.97  -95.97 (VIOLATED)
   clkbuf_leaf_116_clk/Y                 320.00  408.10  -88.10 (VIOLATED)

Each SRAM clock pin now gets a BUFx4 of its own beside the macro, driven
from the net that feeds the nearest ungated leaf buffer. The SRAMs are then
clocked one buffer stage from the tree like the registers, and no pin is
over the slew limit.

An attempt to build the tree without the non-default rule on its root nets,
aimed at the M4.W.5 and M5.W.5 marks of run 04, gave the same slew misses
and was dropped. Neither mark appears in this run's DRC.

Results
-------

.. list-table:: Flow stages (setup at SS, hold at FF, in ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Design area (um2)
   * - placement, ideal clocks
     - +0.063
     - -0.006
     - 10,787
   * - clock tree, repaired
     - +0.001
     - +0.005
     - 11,306
   * - global route, repaired
     - +0.000
     - +0.010
     - 11,444
   * - detailed route, extracted
     - +0.037
     - +0.007
     - 11,444

The router left no violation. Hold repair after the tree added 5,268 cells, most
of them at the inputs, whose minimum delay is 0 from the mean clock arrival.

.. image:: 06_slice_route.png

Sign-off
--------

The whole sign-off ran for 2 hours 11 minutes on four jobs. Every check
of the layout, timing and function passed, and the run ends FAIL on three
items:

.. code-block:: text

   FAIL  rtl          6 of 8 items passed, 3904 s
           fail pending/registers: nothing fails under the pending row amo_slice:rtl:registers: remove the row
   FAIL  ir           0 of 2 items passed, 4048 s
           fail drop/VDD: 1.4903 % (at most 0.8), 9.39 mV at u_key_high.u_macro (87.712, 7.584)
           fail drop/VSS: 1.3511 % (at most 0.8), 8.51 mV at u_key_low.u_macro (63.088, 7.584)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for amo_slice: run once with --record, and commit it
   SIGNOFF FAIL amo_slice (not signed off): 25 passed; failed: rtl, ir, record

The comparison with the RTL now passes in full, so its two pending rows,
written for run 04, were left with nothing under them, and they are gone.
The drop at the key SRAMs stands in the pending list. No figures had been
recorded, which the record check needs; a second whole run with
``--record`` was started for that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func`` SS
     - +0.039 ns (TT +0.189, FF +0.270)
   * - hold, ``func`` FF
     - +0.007 ns (SS +0.030, TT +0.017)
   * - setup, ``shift`` SS
     - +3.392 ns
   * - power, ``slicepeak``
     - 27.8 mW
   * - wire length
     - 481,760 um
   * - coverage
     - lines 99.8%, branches 99.6%
   * - mutants
     - 27 of 30, control 17 of 20
   * - DRC, LVS, routing, grid, crossings, equivalence
     - pass

Not checked
-----------

- The slice's drop is over its share, and the grid over the key SRAMs is
  not changed in this run.
- The input hold cells still come from the minimum input delay of 0; the
  top's real arrivals at the slice pins are only seen in flat timing.
