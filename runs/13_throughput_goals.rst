Throughput goals on the RTL
===========================

This run adopts the change set of run 10 into the RTL and adds two changes
to the slice that bring both throughput goals over 980. The figures are from
the sign-off bench (``signoff run signoff/amo_top.toml --only bench``, seed
1) and from the same bench at seeds 1 to 8. The RTL is no longer the one
laid out in runs 08 to 12. Runs 14 and 15 lay out the RTL of this run.

Cause
-----

Counters bound to a local copy of the bench were read inside the port-rate
window, at seed 1. With run 10's set the stream was held by the limit of 64
open messages in 1,285 of 1,745 cycles, and in every cycle that sent no read
some slice had a read ready but its position could not take the wave. The
slice that held the completion order back had the line of the oldest message
closed and waiting for its read in 756 of its 1,250 cycles, because reads
went to the lowest slot and new lines take the lowest free slot. With reads
in message order the same slice had that line parked in 1,520 of 1,562
cycles, since parked slots were also read out lowest slot first, and a slice
wrote at most one line in three cycles, because the read-out of the next
parked slot waited for the write register to empty.

.. code-block:: text

   run 10's set, seed 1                  final RTL, seed 1
   window 1745 cycles, 1600 writes       window 1605 cycles, 1600 writes
   64 messages open       1285           64 messages open          0
   empty read waves        147           empty read waves          1
   empty write waves       144           empty write waves         5
   oldest message's line closed  756     closed 0, parked 0

Changes
-------

C4 reads and the read-out of parked slots take the slot of the oldest
message first. Each slot's age is its oldest tag minus the tag of the last
retire token, and two 64-way comparison trees pick from the registered slot
states into registers. A parked slot becomes writing when it is read out.

C5 reads out a parked slot in the cycle in which the write register enters
the write chain, so the register is full again two cycles after a write
instead of three.

C6 compares the slot of the last pick after each tree instead of masking it
off before it. The grants that tell whether that slot is taken arrive late
in the cycle, and before this change they ran through the whole tree. The
picks are the same.

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload, seed 1 and mean of 8
     - Port rate, seed 1 and mean of 8
   * - frozen (run 10)
     - 863, 868.5
     - 825, 822.0
   * - run 10's set
     - 991, 988.9
     - 916, 899.0
   * - C4
     - 993, 989.2
     - 971, 972.0
   * - C4, C5 and C6
     - 993, 989.2
     - 996, 989.2

Over seeds 1 to 24 the port rate rises from 891.8 to 987.7 and the workload
from 991.6 to 992.9. The slice peak run rises from 765 to 800 elements per
1,000 cycles, which raises the slice's power figure.

The lowest port-rate seed of eight (seed 4, 966) loses 55 write waves in
1,655 cycles. In 50 of them a slice ahead of the wave's owner had a result
waiting and could not take the wave, while one slice further down held about
33 parked lines. The chains' fixed frame is what stands in the way of the
rest.

Tried and not kept
------------------

Each was measured on a copy of the RTL over seeds 1 to 24 (8 where marked).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Port rate, mean
   * - run 10's set
     - 891.8
   * - every slice takes any empty read wave (8)
     - 751.2
   * - a slice without a read for 8 or 5 cycles takes any read wave (8)
     - 823.1, 758.4
   * - reads in message order, parked read-out lowest slot first
     - 921.3
   * - the same, with a slice whose pick is among the 16 oldest messages
       taking any read wave
     - 920.7
   * - the same, with more read waves owned by the first positions
     - 899.8
   * - the same, with the slice that holds an old retire token taking any
       read wave (8)
     - 863.5
   * - the same, with a demand vector of every slice broadcast by the top
       (new slice ports)
     - 915.7
   * - reads first for the message of the retire token only, with C5
     - 925.6
   * - C4 and C5 with a demand vector for the write chain (new slice ports)
     - 992.9
   * - C4 and C5 with every slice taking any empty write wave
     - 975.6

The write demand vector gave seed 1 a higher figure but no gain over 24
seeds, so the slice keeps its ports.

Checks
------

All twelve bench runs pass at both levels, and coverage passes at both
levels. The slice's mutants pass, with 27 of 30 and 18 of 20 caught. The
top's failed at first: 25 of 30 caught against the bar of 26, and 19 of 20.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1747 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/slice/age_pick.sv:32: u_slice_5.u_hazard.u_park_pick.g_node[32].take_low stuck at 1 ...
           note: survivor 5 (all): rtl/slice/rmw_engine.sv:423: bit 1 of a constant inverted in 'WAVE_OWNER[ar_wave] <= position' ...
           note: survivor 6 (all): rtl/slice/slice_mbist.sv:81: u_slice_1.u_mbist.running inverted as the condition of 'if (tail) begin' ...
           note: survivor 8 (all): rtl/slice/staging_merge.sv:135: ... rst_n stuck at 1 in 'merge_stage_valid <= 1'b0;' ...
           note: survivor 22 (all): rtl/top/amo_top.sv:432: bist_hop stuck at 1 in 'else if (bist_shift) bist_hop <= bist_sout[4];' ...

Survivor 3 is in the new park picker. It gives one node of the tree a wrong
age, which changes only the order of read-outs. Survivor 5 narrows the waves
that one slice may take. Survivor 6 keeps one slice's BIST running until
the core reset that follows every BIST run. Survivor 8 leaves a merge stage
that drains during the reset. Survivor 22 loads the hop register outside
the shift, whose bit ``mbist_top`` drops. The bench had no check of
read-out order or wave shares.

Two checks were then added to the hazards run. In a round for each slice,
the line of an older message parks after ten lines of a younger one, in
slot 1 beside a free slot whose tag is older than the retire token, and the
slice's writes after the first must come oldest message first and then
lowest slot. While every slice has reads waiting and read data is held, each
slice must enter at least 6 reads in 48 cycles, which are its own waves. On
a copy of the RTL with survivor 3's change in every park picker, every
slice wrote the older line last. With survivor 5's change in ``u_slice_3``
that slice entered 3 reads at seeds 1 to 4. The unchanged RTL passes the
hazards run at seeds 1 to 8, with exactly 6 reads for every slice. The
twelve runs take 32.4 s together, against 40 s. The sign-off then catches
both survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1739 s
           note: survivor 6 (all): rtl/slice/slice_mbist.sv:81: u_slice_1.u_mbist.running inverted ...
           note: survivor 8 (all): rtl/slice/staging_merge.sv:135: ... rst_n stuck at 1 in 'merge_stage_valid <= 1'b0;' ...
           note: survivor 22 (all): rtl/top/amo_top.sv:432: bist_hop stuck at 1 in 'else if (bist_shift) bist_hop <= bist_sout[4];' ...
           note: survivor 106 (control): rtl/slice/hazard_lookup.sv:225: bit 0 of a constant inverted in 'slot_state[slot] <= READING;' ...

.. list-table:: Mutants caught, all and control
   :header-rows: 1

   * - Bench
     - Top
     - Slice
   * - before the two checks
     - 25 of 30, 19 of 20 (fails)
     - 27 of 30, 18 of 20
   * - with them
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

The figures stay at 993 and 996. The slice's survivors are the same five.

The bench now also checks that a lone line of each slice is written the
same number of cycles after its read in both CLOSE_AGE rounds, which caught
a survivor of the slice's write quiet count. The latency test, the model
cases (216 points) and the BIST fault test pass. The pipeline model
describes the dropped staging write, the ordered picks and the read-out in
the write cycle, and passes.

.. list-table:: Synthesis at SS, estimate of the layout
   :header-rows: 1

   * - RTL
     - Slice cells
     - Slice registers
     - Slice area (um2)
     - Slice slack
     - Top cells
     - Top slack
   * - frozen
     - 37,930
     - 10,819
     - 9,547.7
     - +3 ps
     - 22,704
     - +1 ps
   * - run 10's set
     - 40,653
     - 12,948
     - 10,303.1
     - +6 ps
     - 22,452
     - +21 ps
   * - final
     - 45,432
     - 12,962
     - 10,831.3
     - +2 ps
     - 22,452
     - +21 ps

Not done
--------

- Gate-level simulation, equivalence and the layout of either level were
  not run in this run; runs 14 and 15 take them up.
- The five surviving mutants of the slice are in unchanged code. Two are
  equivalent (the reset value of the open order's time base, and the
  ``phase`` term of ``rmw_want``, which ``engine_req`` repeats). One turns
  off the BIST compare of a key macro, which the bench cannot show with
  fault-free macro models. Two change only the timing of the write chain's
  quiet rule and of the retire ring.
- A check of the longest gap between one slice's reads under load was
  tried and dropped, because the RTL itself reaches 56 cycles at some seeds
  against 71 for the wave-rule mutant. The wave check holds read data
  instead, so that no engine grant costs a slice a wave.
- The top's survivors 6, 8, 22 and 106 have no new check.
