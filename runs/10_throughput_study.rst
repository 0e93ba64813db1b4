Throughput study on a copy of the frozen RTL
============================================

The two throughput goals, 980 stream beats and 980 line writes per 1,000
cycles, stand at 863 and 825 on the frozen RTL. This study changed a copy of
the frozen RTL (commit ``a229fce``) and measured each change with the sign-off
bench (``signoff run signoff/amo_top.toml --only bench``, seed 1) and with
the same bench at seeds 1 to 8, since one seed moves the port-rate figure by
up to 40. Nothing of it is in the RTL on this branch: the frozen design is
the one laid out in runs 08 and 09. The recommended set is kept beside this
record as ``10_throughput_study.patch``, written by ``git diff`` on the
changed copy; it applies to the RTL of ``a229fce`` and changes no port and
no register.

Causes
------

Counters bound to a local copy of the bench, read only inside each figure's
window, gave these causes:

- In the workload run every message sends two lines of eight elements, each
  line as two groups to one slice, so a slice takes eight elements in two
  issue cycles and its 16-entry ingress queue holds only two lines. The
  parser then stops on credit (141 of 834 cycles), although the busiest
  slice is busy in about half of them. The RMW engine's hold on the banks
  costs about a fifth of a busy slice's cycles.
- In the port-rate run 330 waves leave the end of the read chain empty, 233
  of them while that slice had a read ready but was held by its three-cycle
  read gap or lost the slot read port to the engine. With the owners rising
  along the frame, a slice that takes the leftover just ahead of its own
  wave is then held off its own. The tail position owns one wave of 16.
- Results park behind the write chain as a symptom of those shares.
- The limit of 64 open messages holds the stream in 1,172 of 1,939 cycles of
  the port-rate window, and after the changes below in 1,149 of 1,745. It is
  now the main limit.

Changes and figures
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Workload, seed 1 and mean
     - Port rate, seed 1 and mean
   * - frozen RTL
     - 863, 868.5
     - 825, 822.0
   * - C1, ingress queue and credits 16 to 32
     - 986, 976.4
     - 828, 815.6
   * - C2, a staging write that the next element supersedes is dropped, and
       the engine is granted in any cycle without a staging write
     - 895, 896.4
     - 823, 813.8
   * - C3, two waves for every position with the owners falling along the
       frame, an allowance of two reads in place of the fixed gap, and the
       slot read port lost to the engine only in its grant cycle
     - 845, 870.1
     - 845, 894.1
   * - C1, C2 and C3 together
     - 991, 988.9
     - 916, 899.0

All twelve bench runs passed with every candidate, and all 17 bench items of
the sign-off bench passed with the set of three. The latency test's check
that the write stage always writes its bank fails with C2 by design; the
patch refines it to allow a skipped write only when the merge stage writes
the same half-line one cycle later, and it still fails on a copy that drops
writes unconditionally. The slice model cases pass (216 points).

The slice synthesized alone at SS grows from 37,930 to 40,653 cells (10,819
to 12,948 registers, 7.9% more area), almost all from C1's queue entries,
with an estimated slack of +6 ps against +3 ps. The path from ``slice_id``
into the read allowance tightens from +55 to +6 ps.

Eight ALU lanes, idle flags between slices (new slice ports) and letting a
slice take waves of positions behind it were also measured and gave no
gain beyond the seed spread, or starved the tail.

Not done
--------

- The port-rate figure stays 64 short of its goal with the set of three.
  A 128-message window (7-bit tags, a 128-row pending table, new wording in
  the Interface chapter) or a second write register a slice were not built.
- Coverage, mutants, gate-level simulation and equivalence were not run on
  the changed RTL, and the Murphi pipeline model does not model the dropped
  write.
- Adopting the set unfreezes the RTL: the slice's outline grows with its
  area, and both levels need a new layout, power and drop analysis and a
  whole sign-off.
