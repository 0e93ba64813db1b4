Slice power grid over the narrow SRAMs
======================================

Run 06 left the slice's static drop over its share at the key SRAMs. This
run changes only the slice's power grid and takes the slice again from the
grid through placement, the clock tree, routing, fill, GDS and its three
timing views, from the netlist and outline of run 06 (flow at commit
``744e3c3``, RTL of ``a229fce``). The whole sign-off, recorded, ends in
SIGNOFF PASS.

Cause and fix
-------------

The drop was 9.4 mV (1.49%) at ``u_key_high`` and 8.5 mV at ``u_key_low``,
where the cells saw 1.2 mV. A key SRAM is 6.08 um wide and the pending
table 8.36 um, so the core's M5 straps, 5.4 um apart, cross each of them
with one strap of each rail, and the whole macro current runs down that
one 0.12 um strap to the M6 straps. The two banks, 33.25 um wide, meet six
straps a rail and saw 1.4 mV.

The narrow macros now get a macro grid of their own: M5 straps 1.08 um
apart over the macro and its halo, joined to the SRAM's M4 supply bars and
to the M6 straps above. The grid generator cuts the core straps there and
puts six straps a rail over a key SRAM and eight over the pending table.
It reports twelve places where a strap end meets an M6 strap over only
0.03 um and gets no via, all on the halo's edge.

.. code-block:: text

   before  fail drop/VDD: 1.4903 % (at most 0.8), 9.39 mV at u_key_high.u_macro (87.712, 7.584)
   after   pass drop/VDD: 0.38444 % (at most 0.8), 2.42 mV at u_pending_ram.u_macro (76.324, 16.08)
   after   pass drop/VSS: 0.3819 % (at most 0.8), 2.41 mV at u_key_high.u_macro (87.712, 7.584)

Layout
------

The straps take some M5 tracks over the narrow macros, and placement and
routing moved slightly. The router again left no violation, and the routed
slice fills 53.09% of its core.

.. list-table:: Flow stages (setup at SS, hold at FF, in ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Design area (um2)
   * - placement, ideal clocks
     - +71.6
     - -7.2
     - 10,794
   * - clock tree, repaired
     - +4.0
     - +7.4
     - 11,309
   * - global route, repaired
     - +3.4
     - +9.2
     - 11,454
   * - detailed route, extracted
     - +19.7
     - +8.6
     - 11,454

.. image:: 08_slice_route.png

Sign-off
--------

The whole sign-off ran for 2 hours 4 minutes on six jobs, with
``--record``, and every check passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3287 s
   PASS  drc          3 of 3 items passed, 3495 s
   PASS  mutants      2 of 2 items passed, 3909 s
   PASS  constrained  26 of 26 items passed, 7456 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - setup, ``func`` SS
     - +0.039 ns
     - +0.030 ns (TT +0.186, FF +0.264)
   * - hold, ``func`` FF
     - +0.007 ns
     - +0.008 ns (``shift`` FF +0.007)
   * - setup, ``shift`` SS
     - +3.392 ns
     - +3.656 ns
   * - static drop, VDD and VSS
     - 1.49% and 1.35%
     - 0.38% and 0.38%
   * - power, ``slicepeak``
     - 27.8 mW
     - 27.9 mW
   * - wire length
     - 481,760 um
     - 481,472 um
   * - coverage
     - lines 99.8%, branches 99.6%
     - lines 99.8%, branches 99.6%
   * - mutants
     - 27 of 30, control 17 of 20
     - 27 of 30, control 17 of 20

The sign-off's critical path is ``slice_id[2]`` to ``u_rmw.ar_out_id[6]``,
an input at its port budget. The figures written to ``runs/signoff.csv``
are those of this run.

Own checks
----------

On this slice's final netlist, with the top of run 09: scan shift through
the eight chains (1,352 to 1,353 flops), SLVT share 2.8%, chain balance
0.07% and utilization 53.09% pass. The own clock tree check fails where
run 06 passed:

.. code-block:: text

   FAIL clock_tree amo_slice at SS: clk insertion 229 to 288 ps, skew 59.1 ps over 10824 sinks (limits: skew 50 ps, insertion 500 ps)
     clk: skew 59.1 ps, from u_rmw.g_buffer[0].data[349]$_DFF_P_/CLK at 228.7 ps to u_key_high.u_macro/clk at 287.8 ps

The key SRAM's clock pin, on its own buffer, now arrives 59 ps after the
earliest register, against 43 ps of skew in run 06. Sign-off timing passes
with it, but the skew limit of the own checks (Own checks, section Clock tree) is not met.

Not checked
-----------

- The twelve strap ends without a via are not counted in the drop; the
  drop analysis passes with them as drawn.
- The SRAMs' power is only what their timing views state, so the drop at
  the macros is an estimate.
