Run 28: register port and BIST status under a core reset, staging loop rate, bumps at the required pitch
==========================================================================================================

Both levels were rebuilt from an empty ``build/`` with ``make signoff`` at
commit ``c9a1a50``, in a clean clone. The RTL changed in three places: the
register port keeps a copy of the core reset in ``reg_clk`` and takes no
acknowledge or request until two ``reg_clk`` edges after its release; the
BIST result register has no reset and the TAP shows zeros in its place
until a run has finished since ``trst_n``; the staging loop keeps a held
copy of the last half-line of each bank and writes the bank only in a
cycle that no read or engine access needs. The top's drop analysis now
takes its bumps from one 50 um array, VDD and VSS in a checkerboard.

The flow changed in two places. Every global route of the top, the ECO's
incremental ones included, takes the 40% capacity cut beside the slice
pin edges, and the ECO's touch-up mends the slew pins that it cannot size
(a buffer after a slice output, a wider wire for a port net, a buffer
halfway along a wire that the largest buffer drives). The slice's global
route repairs slew once more after its last hold repair.

A first start at ``7bdd408`` was stopped when the slice's electrical check
failed: two hold cells left far from the key macro's write data pins
reached 516 ps against 320 ps. Commit ``c9a1a50`` adds the slew repair and
was run from the start.

Results
-------

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL amo_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
     fail unlisted/shift: 75 crossings with no [[crossing]] entry: rst_n (clk) to u_regs.u_core_sync.stage[1] (reg_clk)
   (after the shift-mode entry of commit a82721b, --only crossings on the same build)
   PASS  crossings    13 of 13 items passed, 157 s

The top's one failure was in its configuration: in ``shift``, ``test_mode``
bypasses the register port's new reset copy, and the crossing of ``rst_n``
into ``reg_clk`` had no entry for that mode. With the entry, the crossing
check passes alone on the same build. The top therefore passed every check,
but not in one run, so it is not signed off by a single SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - slice setup, hold (SS, FF)
     - +33.0 ps, +10.2 ps
     - +41.5 ps, +7.3 ps
   * - top setup, hold
     - +25.1 ps, +5.5 ps
     - +23.7 ps, +5.6 ps
   * - top DRC, LVS, slew
     - fail (9,322 router violations after the touch-ups)
     - pass (0 router violations in every ECO round)
   * - top drop, VDD and VSS
     - not reached (1.08% and 1.26% in run 21, bumps 35.4 um apart)
     - 1.30% and 1.42% (share 1.6%), bumps on one 50 um array
   * - slice drop
     - 0.48%
     - 0.38%
   * - power, slice and block
     - 28.7 mW, 246.6 mW
     - 28.7 mW, 254.3 mW
   * - stream beats per 1,000 cycles (``test=workload``, elements in random order)
     - 997 (line order)
     - 996
   * - slice utilization
     - 53.28%
     - 54.57%
   * - flat timing
     - not run
     - pass, worst FF hold 5.578 ps
   * - own clock tree check (SS)
     - skew 60.0 ps, insertion 414 to 474 ps
     - skew 58.2 ps, insertion 420 to 478 ps (fails on skew)

``make checks-layout`` passed its seven checks (scan shift, BIST through
the TAP, reset check, SLVT 7.0%, 20.7% and 8.5%, chain balance 0.06% and
0.11%, utilization 54.57%, channels 9.936 um).

.. image:: 28_top_route.png

.. image:: 28_slice_route.png

.. image:: 28_top_clock.png

Not done
--------

The hand-off step failed first on the pin tables, which the new slice
layout changed; the tables were regenerated from this run and the step was
run again. ``make release`` was not run. The clock tree check still fails
on skew (pending row).
