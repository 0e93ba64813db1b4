Mutant survivors
================

The sign-off's mutants check left nine survivors on the current RTL (draw at
commit ``0bf9614``): top 6, 8, 22 and 106, slice 13, 14, 24, 99 and 105.
Each was traced to the outputs it can change. Two now fail a bench run, and
the other seven change no output in the block's specified use, or change
only a rate that the specification does not fix.

The bench already has twelve runs, so both new checks sit in existing runs,
which take 23.9 s together against 23.2 s before (limit 40 s).

- The ``bist`` run plants a coupling fault in every key macro
  (``+key_ram_coupling=17``): clearing bit 0 at address 16 sets bit 0 at
  address 17, which only the final r0 element of March C- reads. The run
  checks every macro's fail bit and first failing address, the 16 key
  macros at 17 and the other 24 passing.
- The ``regs`` run sends 40 lone lines each to ``u_slice_5``, ``u_slice_0``
  and ``u_slice_6`` with a read latency of 4 to 24 cycles, and checks that
  each write within 16 cycles of its slice's last one falls in the p + 1
  cycles (modulo 8) that the waves of its chain position p and those ahead
  allow (Specification, Request chains).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - slice 14
     - ``u_key_high.skip_read`` inverted
     - caught by ``bist``: the key macros' r0 compares below address 32 are
       dropped, so the planted fault goes unreported
   * - slice 24
     - ``wr_quiet`` loaded with 7 instead of 15
     - caught by ``regs`` in all three slices
   * - slice 13
     - ``u_open_order.now`` resets to 2
     - no output change: ``now`` is only read as ``now - entry_time``, and
       ``entry_time`` is only loaded from ``now``, so the offset cancels
       modulo 512
   * - slice 105
     - ``phase == IDLE`` dropped from ``rmw_want``
     - no output change: ``rmw_want`` feeds ``engine_req``, which has its
       own ``phase == IDLE`` term, and ``engine_stores``, which is read only
       inside ``engine_grant``, which needs ``engine_req``
   * - slice 99
     - ``read_move`` waits for ``ret_out_ready``
     - same completions in the same order, but a backed-up ring passes a
       token every 3 cycles instead of 2 (workload run: completions at
       cycles 776, 779 and 782 against 775, 777 and 779); the Retire ring
       section fixes no rate, so a check would hold the RTL's own timing
   * - top 6
     - ``u_slice_1`` BIST ``running`` never clears once started
     - no output change in specified use: ``done`` and the result are
       unchanged, and the Test chapter asks for a core reset after every
       run, which clears ``running``
   * - top 8
     - ``u_slice_3`` ``merge_stage_valid`` loses its reset
     - no output change while ``test_mode`` is 0: the reset synchronizer
       holds a slice in reset for two edges, and from the second one
       ``read_go`` is 0, so the register is cleared before anything reads it
   * - top 22
     - ``bist_hop`` holds 1 when not shifting
     - no output change: its value when shifting starts is the chain bit
       that the BIST controller drops, and ``u_slice_5`` reads it only while
       shifting
   * - top 106
     - READING code of slot 31 in ``u_slice_1`` becomes 7
     - no output change: 7 is unused, every decode treats 3 and 7 alike, and
       every transition out of the state writes a whole constant

The mutants check on commit ``6911d9c`` (``--only bench,coverage,mutants``
at each level, three jobs, beside the top's sign-off of run 23):

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Survivors
   * - ``amo_slice``
     - 29 of 30 (was 27)
     - 18 of 20
     - 13, 99, 105
   * - ``amo_top``
     - 27 of 30
     - 19 of 20
     - 6, 8, 22, 106

Slice 99 is the one survivor that shows at the outputs. A completion rate
written into the Retire ring section would let the workload run catch it.
Top 6 and top 8 rest on how the block is used (a core reset after BIST,
``test_mode`` held low), which the bench follows.
