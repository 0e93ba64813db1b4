Slice of the changed RTL at its new outline
===========================================

The throughput changes of run 13 grow the slice from 37,930 to 45,599 cells
(12,962 flops), so its outline was derived again from the synthesized area
(Floorplan chapter, section Outline): a core of 157.248 x 157.140 um in a
161.568 x 161.460 um die, against 146.880 um square before. The slice was
taken through the whole flow to GDS and views (flow at commit ``584ada4``,
the RTL of ``e32b8fc``).

First attempts
--------------

- Placement stopped when the chain report was written: synthesis now drives
  the outputs of ``u_key.check_line[17]`` through a CKINVDCx20 cell, repair
  had put the next flop's SI behind it, and the chain tracer followed only
  BUF, INV and HB cells. The tracer now follows CKINV cells and counts their
  inversion.
- The routed slice missed setup by 14.0 ps at SS (TNS -208.6 ps), every
  failing path starting at ``slice_id``, whose decode feeds the wave and
  read allowance logic in front of ``ar_out_line``. The top ties
  ``slice_id`` with tie cells beside each slice, and it had the spine's
  budget of 650 ps. Its budget is now 100 ps (Constraints chapter, section
  Slice port budgets).

.. code-block:: text

   Startpoint: slice_id[2] (input port clocked by clk)
   Endpoint: u_rmw.ar_out_line[28]$_DFFE_PP_
      650.000  885.947 v input external delay
                       1433.062   data arrival time
                       1419.087   data required time
                        -13.975   slack (VIOLATED)

Flow figures
------------

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Design area (um2)
   * - placement, ideal clocks
     - +63.1
     - -8.5
     - 12,379
   * - clock tree, repaired
     - +10.8
     - +5.5
     - 12,952
   * - global route, repaired
     - -56.7
     - +8.7
     - 13,103
   * - final, extracted
     - +7.8
     - +6.7
     - 13,103

The detailed route ended with no violation, and the routed slice fills
53.03% of its core (own utilization check).

Sign-off
--------

The whole sign-off ran with ``--record`` on six jobs beside other runs for
1 hour 29 minutes and ends in SIGNOFF PASS. Its 15 figures replace run 08's
in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1304 s
   PASS  electrical   19 of 19 items passed, 1300 s
   PASS  coverage     3 of 3 items passed, 1501 s
           lines 99.802 % (at least 90), branches 99.642 % (at least 90)
   PASS  gatesim      24 of 24 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 2747 s
   PASS  ir           2 of 2 items passed, 2922 s
           drop/VDD: 0.38444 % (at most 0.8), 2.42 mV at u_pending_ram.u_macro
           drop/VSS: 0.3819 % (at most 0.8), 2.41 mV at u_key_high.u_macro
   PASS  mutants      2 of 2 items passed, 3120 s
           all 27 of 30 caught, control 18 of 20 caught
   SIGNOFF PASS amo_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (frozen RTL)
     - Run 14
   * - setup slack, SS
     - +29.7 ps
     - +7.7 ps
   * - hold slack, FF
     - +6.8 ps
     - +5.8 ps
   * - power on the workload
     - 27.87 mW
     - 29.11 mW
   * - cell area
     - 7,899 um2
     - 9,535 um2
   * - die area
     - 22,861 um2
     - 26,087 um2

The own checks on its final netlist are in the Own checks chapter. The
slice's clock tree has 64.3 ps of skew against the own limit of 50 ps,
which fails as in run 08 (59.1 ps).

.. image:: 14_slice_route.png
