Top ECO: port buffers and the test_mode tree
============================================

Run 09's sign-off failed the electrical limits on two counts: 478 ports
wired straight to logic, and 116 pins over the 0.32 ns slew limit, nearly
all on the net that carries ``test_mode`` from one BUFx5 to the 64
``scan_out`` gates and the reset bypasses across the die (2.73 ns). The
repair of every stage passes by nets that case analysis holds constant, and
``test_mode`` is held in every mode. The slice's flow buffers its ports in
its clock stage; the top's did not.

This run mends both as an ECO on run 09's routed database, in the ECO stage
of commit ``df644db``: every port gets a buffer of its own, and the
``test_mode`` nets are repaired with the case analysis lifted in both modes
and a 5% slew margin, before the timing repair. The stage's repair and
route ran on four threads, as the flow now pins them. Fill, the final
database and the GDS merge followed, in a build folder of their own.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - ECO
     - Result on the flow's final extraction
   * - port buffers, repair with ``-case_ports``
     - 1,289 port buffers; the ``test_mode`` net unchanged at 2.25 ns, since
       the option covers only the port's own net, which drives one buffer
   * - port buffers, case analysis lifted for the repair
     - the ``test_mode`` tree built; six pins 0.1 to 6.3 ps over the limit
   * - as above with a 5% slew margin (this run)
     - two pins over: ``u_slice_4/ar_in_line[3]`` at 343.9 ps and one
       buffer input at 325.8 ps

The stage measured +56.0 ps of setup and -0.6 ps of hold on the extracted
wires. It then inserted 482 input and 807 output buffers (BUFx3), found 154
nets over the slew limit and buffered them with 165 cells, which left +40.3
ps of setup, and inserted 1,033 hold buffers. 446 nets were routed again.

The router went from 5,809 violations to none. The flow's final figures are
+44.7 ps of setup at SS and +8.9 ps of hold at FF, for a design area of
191,851 um2. The supply bumps written from this DEF equal those of run 09.

.. image:: 11_top_route.png

Sign-off, in part
-----------------

Only ``electrical``, ``slack`` and ``routing`` were run on this layout:

Only ``electrical``, ``slack`` and ``routing`` were started on this
layout. Its timing runs at the slow and typical corners had ended, and the
fast corner and the checks' verdicts had not, when this record was written,
so the electrical check has no verdict here. The sign-off's own slew reports
of those runs give one pin over the limit where run 09 had 116:

.. code-block:: text

   run 09, mbist SS: 116 pins over, worst remap36143/A 2.728 ns
   run 11, mbist SS: u_slice_4/ar_in_line[3]   0.319854    0.323017   -0.003163 (VIOLATED)
   run 11, func TT and mbist TT: none

Its setup slack at SS is +47.2 ps in ``mbist`` (+60.0 ps in run 09), since
the input and output buffers sit on the port paths. The port buffers were
not judged by the sign-off on this layout.

Not checked
-----------

- The whole sign-off has not run on this layout, so its DRC, LVS, drop,
  constraint audits and records are those of run 09's layout.
- The pin over the slew limit at ``u_slice_4`` remains for the next layout,
  whose clock stage should buffer the ports and the ``test_mode`` tree
  before routing, as the slice's does.
