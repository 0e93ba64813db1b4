Run 29: one sign-off of both levels after the repairs
=====================================================

Both levels were built from an empty ``build/`` in a clean clone and signed
off. ``make signoff`` ran at commit ``d26ddd5``: the slice's flow, views
and sign-off, and the top's synthesis. The top's first global route then
overflowed (below), its flow stopped, and the script was stopped once the
slice's sign-off had ended. After commit ``a7e5f02``, which changes only
the top's global-route capacity cut, the remaining steps of
``scripts/signoff_build.sh`` ran by hand in the same build and clone, in
the script's order: the top's flow to GDS with its pictures and bumps, the
own layout checks, the top's sign-off with twelve jobs, the clock tree,
flat timing and hold buffer checks and the hand-off views. The slice's
inputs are the same at both commits.

Since run 28 the flow changed in three places, and the RTL in one:

- the ``reg_clk`` balance chain at the top's clock stage adds no buffer
  that would bring its latest register past 470 ps on the estimates
  (``b4dc971``);
- the ECO balances the slice clock pins to 12 ps past the latest one, so
  that every pin takes a pad (``f8f8508``);
- the TAP's synchronizer of BIST done is cleared by ``trst_n``
  (``d26ddd5``);
- the top's global route takes 30% of the pin band's capacity off, in place
  of 40% (``a7e5f02``).

Starts before this run
----------------------

Two starts were stopped before the top's sign-off.

- At ``b4dc971`` (``reg_clk`` chain only), stopped by hand after 15
  minutes, when the slice pin trial below was ready, so that one run would
  carry both.
- At ``f8f8508``, the slice's sign-off failed its gate-level runs of
  ``test=bist`` from all four starts:

  .. code-block:: text

     FAIL  gatesim      22 of 24 items passed, 1033 s
       fail synth/test=bist,key_ram_coupling=17: fails from seed1, seed2, seed3, ones:
         BENCH FAIL: 1 errors, after: ERROR 7825.000 ns: MBIST_STATUS shows a result
         before any run since trst_n
       fail final/test=bist,key_ram_coupling=17: (the same)
     SIGNOFF FAIL amo_slice (not signed off): 27 passed; failed: gatesim

  The bench check is the one added for the BIST status fault. The gate-level
  runs start every register from random values or all ones; the TAP's
  synchronizer of done had no reset, TCK stands still until the first scan,
  and a 1 left in it set ``result_seen`` at the first TCK edge. The RTL runs
  start from zero and could not see it. ``d26ddd5`` clears the synchronizer
  with ``trst_n``; the same gate-level runs, rebuilt from the sign-off's own
  command with the new RTL, passed from seeds 1 and 2 and from all ones
  before the run was started again. The top's sign-off of that start was
  stopped, since its layout was about to change.
- At ``d26ddd5`` the top's first global route overflowed 2,145 gcells in
  the band above ``u_slice_3`` (x 480 to 700 um, y 160 to 190 um), where
  40% of the capacity on M2 to M6 is taken off. On the same clock-stage
  database, 100 rounds in place of 50 left the same overflow, and a cut of
  30% routed with one gcell edge over and a detailed route with 0
  violations; ``a7e5f02`` takes the 30%.

Results
-------

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  gatesim      24 of 24 items passed, 355 s          (top)
   PASS  slack        72 of 72 items passed, 3537 s         (top)
   PASS  ir           2 of 2 items passed, 7402 s           (top: VDD 1.30 %, VSS 1.42 %)
   PASS  routing      6 of 6 items passed, 8168 s           (top)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice: synthesis, floorplan to GDS, views, pictures (``d26ddd5``)
     - 187 s
     - pass
   * - slice sign-off, ten jobs (``d26ddd5``)
     - 1,951 s
     - SIGNOFF PASS
   * - top: floorplan to GDS, pictures, bumps (``a7e5f02``)
     - 715 s
     - pass
   * - own checks on the final netlists and layouts
     - 39 s
     - 7 passed
   * - top sign-off, twelve jobs
     - 8,180 s, 21.7 GB largest process
     - SIGNOFF PASS
   * - clock tree check
     - 6 s
     - FAIL on the top's skew
   * - flat timing
     - 156 s
     - pass
   * - hold buffers, hand-off views
     - 55 s
     - hand-off failed on the top's pin table, passed after it was regenerated

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - slice setup, hold
     - +41.5 ps, +7.3 ps
     - +41.5 ps, +7.3 ps (the same slice layout)
   * - top setup, hold
     - +23.7 ps, +5.6 ps
     - +13.9 ps, +5.3 ps
   * - top DRC, LVS, slew, crossings
     - pass, crossings failed in the run
     - pass
   * - top drop, VDD and VSS (share 1.6%)
     - 1.30%, 1.42%
     - 1.30%, 1.42%
   * - power, slice and block
     - 28.7 mW, 254.3 mW
     - 28.7 mW, 254.0 mW
   * - flat timing, setup and hold
     - pass, hold 5.578 ps
     - pass, setup 12.401 ps (SS), hold 5.299 ps (FF)
   * - own clock tree check (SS), ``clk``
     - 420 to 478 ps, skew 58.2 ps
     - 428 to 481 ps, skew 53.3 ps (fails on skew)
   * - own clock tree check, ``reg_clk``
     - 510 to 515 ps (over 500 ps)
     - 494 to 499 ps
   * - top's own cells, SLVT share
     - 20.7%
     - 22.7% (block 8.5%)

The skew's ends are ``u_slice_1``'s pin at 245.9 ps, behind which the
slice's earliest register lies 182 ps later, and
``u_axi.rd_data[489]`` at 470.9 ps. The ECO brought the slice pins from
233.8 to 256.9 ps to 247.8 to 255.9 ps on its extraction. With the slice's
own 42.0 ps (182 to 224 ps) the pins would have to lie within about 8 ps
of each other and the top's registers within the slices' window; the
check stays open in ``signoff/pending``.

``make checks-layout`` passed its seven checks (scan shift through 64
chains, BIST through the TAP, reset check, SLVT 7.0%, 22.7% and 8.5%,
chain balance 0.06% and 0.11%, utilization 54.57%, channels 9.936 um). The
hand-off step first failed on the top's pin table: the west-edge pins of
the transport stream were placed anew with the new placement. The table
was copied from the build, and ``make handoff`` then passed, with the
Test chapter's chain table checked against the final netlists (64 chains
of 1,856 to 1,858 flops, 67 lockup latches).

The slice's layout is bit for bit that of run 28 (the same picture,
``28_slice_route.png``).

.. image:: 29_top_route.png

.. image:: 29_top_clock.png

Clock tree trials before the run
--------------------------------

Run 28's own clock tree check failed on two counts: ``clk``'s skew of
58.2 ps against 50 ps, and ``reg_clk``'s insertion of 510 to 515 ps
against 500 ps. Four changes were tried on copies of run 28's build,
each from the stage that it changes, and judged on the flow's own
extraction of the routed database. That extraction read run 28's top
registers and slice pins within 3 ps of the sign-off's parasitics and ``reg_clk`` about
15 ps early (494 to 500 ps against 510 to 515 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - ``reg_clk``'s balance chain adds no buffer that would bring its
       latest register past 470 ps on placement estimates (``b4dc971``)
     - 9 buffers in place of 10, ``reg_clk`` 22.4 ps ahead of ``clk``'s
       mean at the clock stage; 463 to 468 ps on the flow's extraction
       (494 to 500 ps in run 28); final setup +3.6 ps, hold +5.7 ps
     - yes
   * - the slice's tree builder with a skew bound of 15 ps in place of
       40 ps
     - slice tree 17.2 ps at the builder, 207 to 228 ps (21.8 ps) on the
       routed slice; but the slice's timing model then gave a later clock
       path (min 163 ps in place of 143 ps), the top's tree came later
       (its registers 480 to 517 ps at the clock stage, against 463 to
       489 ps), and on the routed top ``u_axi`` spread over 472 to 533 ps
       and the slice pins over 279 to 301 ps
     - no
   * - the ECO balances the slice pins to 12 ps past the latest one, so
       that every pin takes a pad (``f8f8508``)
     - pins 249.7 to 258.8 ps in place of 233.6 to 250.1 ps; the check's
       skew on the flow's extraction 50.0 ps in place of 58.5 ps, largest
       insertion 484 ps; final setup +38.4 ps in place of +3.6 ps, as the
       paths into the slices gain what the pins lose
     - yes
   * - the ECO picks, among no pad, one pad and two pads of six sizes,
       the arrival that leaves the pins the least spread
     - pins 270.4 to 274.1 ps (3.7 ps apart), but so late that the slices'
       slowest registers reach about 498 ps and the skew against the top's
       earliest registers is about 54 ps
     - no

With this slice's own skew of 42 ps the pins must lie within 8 ps of each
other and between about 242 and 270 ps for the check to pass; a pad adds
15 to 20 ps, so the two earliest pins (230.7 and 231.1 ps) cannot be
brought into such a window with one pad, and two pads overshoot it.

Not done
--------

``make release`` was not run. The top's clock tree check still fails on
skew. ``make size`` was not run again, so the Specification's size tables
are still those of run 23.
