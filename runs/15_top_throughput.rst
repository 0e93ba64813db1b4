Top around the slices of run 14
===============================

The top was floorplanned around the eight slices of run 14 and taken to GDS
with run 12's grid and ECO stage (flow at commit ``584ada4``, the RTL of
``e32b8fc``). The floorplan follows the slice's outline: slices of 161.568
x 161.460 um, channels of 9.936 um, a spine of 90.180 um and a die of
851.904 x 417.420 um, against 800.064 x 396.900 um in run 12.

Layout
------

The clock stage moved 51 lockup latches ahead of their gates, delayed the
``reg_clk`` root by 13 buffers to the mean arrival of ``clk`` and inserted
3,008 hold buffers. The global route left three gcell edges over by a track.
The detailed route went from 27,599 violations to none. The ECO measured
+10.9 ps of setup and -14.2 ps of hold on the extracted wires, buffered the
ports (334 input and 807 output buffers), mended 325 slew misses with the
case analysis of ``test_mode`` lifted, inserted 1,225 hold buffers and
routed 685 nets again without a violation. Its touch-up found two buffers
to size up for slew and hold at +6.0 ps, routed four nets again, and then
found nothing more.

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Design area (um2)
   * - placement, ideal clocks
     - +132.2
     - -5.2
     - 216,905
   * - clock tree, repaired
     - +11.4
     - +6.1
     - 217,188
   * - global route, repaired
     - +26.6
     - +5.3
     - 218,515
   * - ECO, extracted before the repair
     - +10.9
     - -14.2
     -
   * - final, extracted
     - +13.6
     - +6.0
     - 218,696

Setup at the top is 33 ps thinner than in run 12 (+46.4 ps). The spine is
52 um longer and the slices' timing views are those of the changed RTL; the
paths of the two runs were not compared.

.. image:: 15_top_route.png

Sign-off, in part
-----------------

``electrical``, ``slack`` and ``routing`` ran on this layout, on four jobs
beside other runs, with the pending list of run 09's misses still in place:

.. code-block:: text

   FAIL  electrical   16 of 20 items passed, 3623 s
           fail pending/port_buffers: nothing fails under the pending row amo_top:electrical:port_buffers: remove the row
           fail slew/func/SS: 1 pins over; worst load_slew29141/A 0.3213 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst load_slew29141/A 0.3213 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew29141/A 0.3213 ns (at most 0.32)
   PASS  slack        72 of 72 items passed, 3626 s
   PASS  routing      6 of 6 items passed, 4203 s
   figures: wire_length_um=2.4945e+06 period_ns=1.25 setup_slack_ns=0.012375 hold_slack_ns=0.005972

Every port has its buffer. Timing passes in every mode at every corner,
with +12.4 ps of setup at SS (into ``u_axi.u_read_queue.stored[1]``) and
+6.0 ps of hold at FF (into the SI pin of ``u_dist.el_line[105]``). One pin
is 1.3 ps over the slew limit, where the flow's final report had none.

A touch-up that counted every pin within 5% of the limit was tried on a
copy of this layout: it found only the ``reg_rdata[19]`` port, which has no
single driver, and nothing to size up, so the flow's extraction reads
``load_slew29141/A`` under 304 ps. The trial was not kept. The pin stays in
``signoff/pending``.

The drop was then analysed alone, with each slice at run 14's recorded
29.1 mW (251 mW in all):

.. code-block:: text

   VDD  Worstcase IR drop: 6.90e-03 V   Percentage drop: 1.10 %
   VSS  Worstcase IR drop: 8.04e-03 V   Percentage drop: 1.28 %
   PASS  ir           2 of 2 items passed, 2062 s

Not checked
-----------

- The whole sign-off has not run on this layout. DRC, LVS, equivalence,
  the comparison with the RTL, the power check, the constraint audits and
  the levels check have not run on it, and the dense mesh has not been through the DRC
  deck at all (run 12's DRC was stopped by the machine's memory).

DRC of the dense mesh
---------------------

The sign-off's DRC ran alone on this layout afterwards (``--only drc``,
four jobs, at low priority beside other runs for most of its time): 2 hours
18 minutes, 10.2 GB at most in one process. It passes: the deck ran its 258
rules on 723 of the die's 3,612 windows, with no marker in a judged rule.
The M8 and M9 mesh of 1.8 um straps at 5.6 um is clean; its V7 arrays raise
the markers of the rule V7.M8.AUX.2, which stock blocks break too and which
is not judged, to 356,786 of the 698,204 such markers (run 09's sparser
grid had 385,885 in all).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8267 s
           note: the deck ran on 723 of the die's 3612 windows; --seed draws others
           note: 698204 markers lie in 17 rules that stock blocks break too, and are not judged
