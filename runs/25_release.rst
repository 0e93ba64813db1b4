Release 1.0: clean build and release bars
=========================================

``make signoff`` from an empty ``build/`` at commit ``70a72bf``, then
``make release`` on that build at the same commit. This is release 1.0.
The commits after ``70a72bf`` add this record, the README and the
integration notes' status lines, and change no RTL, bench, constraint,
flow or script.

Clean build
-----------

``scripts/signoff_build.sh`` ran every step from an empty folder; each
step's log, exit status and time are in ``build/signoff_build/``. The
script ended with exit 0: 0 steps failed in 8,447 s (2 h 21 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Result
   * - synthesis of the top, beside the slice's flow
     - 03:16:12
     - 4 s
     - pass
   * - slice: synthesis, floorplan to GDS, views, picture
     - 03:16:12
     - 175 s
     - pass
   * - slice sign-off, ten jobs
     - 03:19:07
     - 1,989 s
     - SIGNOFF PASS
   * - top: floorplan to GDS, picture, bumps
     - 03:19:07
     - 874 s
     - pass
   * - own checks on the final netlists and layouts
     - 03:33:41
     - 43 s
     - 7 passed, the top's clock tree open (its row in ``signoff/pending``)
   * - top sign-off, twelve jobs, alone
     - 03:52:16
     - 6,115 s
     - SIGNOFF PASS
   * - flat timing with the top's hand-off constraints
     - 05:34:11
     - 109 s
     - pass
   * - hand-off views, pin tables and chain table
     - 05:36:00
     - 59 s
     - pass: every view built, both pin tables and the Test chapter's
       chain table equal the committed ones

The layouts are those of run 23 bit for bit: the final DEF and netlist of
each level, the slice's abstract and SS Liberty and the top's synthesized
netlist have the same checksums as run 23's, and the routed pictures are
pixel for pixel the same. The flow runs at fixed thread counts, and no
RTL, constraint or flow script changed between ``f8330b4`` and
``70a72bf``; what changed is the bench (two checks of run 24), the flat
timing check, ``make checks``, ``make release`` and the pending list. Every sign-off figure below equals run 23's, and
``--record`` left ``runs/signoff.csv`` unchanged.

Slice
~~~~~

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1016 s
   PASS  power        3 of 3 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 1977 s
   PASS  sdc          29 of 29 items passed, 1980 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 33:09.37
   Maximum resident set size (kbytes): 8335684

Setup +67.9 ps at SS (``func``), hold +7.9 ps at FF, 28.7 mW at
``test=slicepeak``, drop 0.38% (2.42 mV), die 26,086.8 um2 against the goal
of 26,100, 47,563 cells from synthesis and 61,694 placed, 54.06% of the
core, 629,223 um of wire.

.. image:: 25_slice_route.png

Top
~~~

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1689 s
   PASS  drc          3 of 3 items passed, 2459 s
           note: the deck ran on 723 of the die's 3612 windows; --seed draws others
   PASS  electrical   19 of 19 items passed, 2738 s
   PASS  slack        72 of 72 items passed, 2740 s
   PASS  sdc          34 of 34 items passed, 4919 s
   PASS  power        4 of 4 items passed, 5070 s
           note: each amo_slice counts with the 28.7 mW of its own run
   PASS  ir           2 of 2 items passed, 5725 s
   PASS  routing      6 of 6 items passed, 6104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:41:54
   Maximum resident set size (kbytes): 20667528

Setup +91.1 ps at SS, hold +6.0 ps at FF, 248.9 mW at ``test=workload``
with each slice at its own run's 28.7 mW, drop 1.26% (7.93 mV; limit
1.6%), 66,582 placed cells of the top's own, 2,502,287 um of wire. The
top's sign-off ran alone on the machine this time, in 1 h 42 min against
run 23's 1 h 48 min with the mutants check beside it.

.. image:: 25_top_route.png

Run 23's record has the pictures of the signal layers and clock trees of
these same layouts.

Own checks
~~~~~~~~~~

``make checks`` on the finished build, at the same commit, before the
release bars started (169 s):

.. code-block:: text

   PASS scan_shift amo_slice: 8 chains of 1621 to 1622 flops, 13110 bits compared
   PASS scan_shift amo_top: 64 chains of 1790 to 1792 flops, 115768 bits compared
   PASS bist_netlist amo_top: 40 macros clean in two runs and all 40 planted stuck bits reported at their address, from random starts 1 2
   PASS xcheck amo_top: 9 of 9 control outputs known in every cycle after reset (200 cycles)
   PASS vt_share: SLVT amo_slice 8.6% of 61694, amo_top 22.1% of 66582, block (8 slices) 10.2% of 560134 cells (limit 28%)
   PASS chain_balance build/amo_slice/scan_chains.json: 8 chains of 1621 to 1622 flops, 0.06% apart (limit 2%)
   PASS chain_balance build/amo_top/scan_chains.json: 64 chains of 1790 to 1792 flops, 0.11% apart (limit 2%)
   PASS utilization amo_slice: 54.06% (cells 9790, taps 85, macros 3482 um2 over a 157.248 x 157.140 um core; 52% to 56%)
   PASS channels amo_top: 6 channels of 9.936 to 9.936 um (limit 12 um)
   PASS clock_tree amo_slice at SS: clk insertion 239 to 265 ps, skew 25.9 ps over 12975 sinks (limits: skew 50 ps, insertion 500 ps)
   FAIL clock_tree amo_top at SS: clk insertion 557 to 613 ps, skew 55.7 ps over 10882 sinks; reg_clk insertion 592 to 602 ps, skew 10.3 ps over 80 sinks; [...]
   == check-clock-tree OPEN: own:check-clock-tree  [the pending row]
   PASS flat_timing: setup WNS 68.716 ps, TNS 0.000 ps (SS func), crossing WNS 118.460 ps; hold WNS 6.024 ps, TNS 0.000 ps (FF func), crossing WNS 32.506 ps (limit: slack at least 0)
   8 checks passed, 1 open, 0 failed

The top's clock tree is the one own check that fails. It stands in
``signoff/pending`` after three attempts (runs 15, 17 and 20), so the
design is not signed off, though both levels pass the whole sign-off.

Release bars
------------

``make release`` ran on the build above at the same commit, from 05:43,
both levels side by side (the slice on four jobs, the top on eleven), each
in its own folder under ``build/release/``. Both end in SIGNOFF PASS with
the release bars, the record check among them: every main figure lies
within 2% of ``runs/signoff.csv``. The whole step took 1 h 49 min.

.. code-block:: text

   == amo_slice exit 0
   PASS  mutants      2 of 2 items passed, 2834 s
   PASS  sdc          29 of 29 items passed, 4176 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:09:45
   Maximum resident set size (kbytes): 7212000
   == amo_top exit 0
   PASS  sdc          34 of 34 items passed, 6045 s
   PASS  routing      6 of 6 items passed, 6520 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:48:51
   Maximum resident set size (kbytes): 22269868

Release 1.0 is therefore commit ``70a72bf``: a clean build, both levels
signed off whole and through the release bars, every view handed off, and
the own checks with one open item. Because the top's clock tree check
stays open, release 1.0 is not signed off.

Times
-----

From an empty ``build/`` to the end of the release bars: 2 h 21 min for
``make signoff``, 3 min for ``make checks`` and 1 h 49 min for ``make
release``, about 4 h 15 min on the machine's 15 cores.
