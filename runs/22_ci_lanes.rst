CI in three lanes
=================

``make ci`` ran its steps one after another and took about 55 minutes at
``1ab1e9c`` and 31 minutes at ``51161b8``, both on a loaded machine. It
now runs three lanes side by side: the top's sign-off bench; the slice's
bench and the review cases; and the flow's steps, which share their stages
through make. No step was dropped and none runs a stage twice. Each step
writes its own log, printed in order at the end with its time.

A clean clone of ``f021bd1`` ran ``.ci/run`` with an empty home, at low
priority beside two layout runs and a sign-off run (load about 18 on 15
cores), so these are not idle-machine times. It passed 8 of 8 in 1,195 s.

.. list-table:: Step times (s), clean clone of ``f021bd1``
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - 1
     - ``bench-top`` (bench, coverage and mutants of the top)
     - 1,195
   * - 2
     - ``bench-slice``
     - 545
   * - 2
     - ``review-cases``
     - 64
   * - 3
     - ``place-slice``
     - 92
   * - 3
     - ``equivalence``
     - 18
   * - 3
     - ``early-slice``
     - 521
   * - 3
     - ``early-top``
     - 173
   * - 3
     - ``check-placement``
     - 222

The top's bench lane sets the total; the mutant runs are most of it. An
earlier clean clone of ``b611f11`` under the same kind of load took 1,683
s, with ``bench-top`` at 1,683 s and the flow's lane at 1,659 s.

A clean clone of ``0bf9614`` (the same code) then ran with nothing else on
the machine, so that CI's own lanes were the only load: 8 of 8 in 1,035 s.

.. list-table:: Step times (s), clean clone of ``0bf9614``, machine otherwise idle
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - 1
     - ``bench-top``
     - 1,035
   * - 2
     - ``bench-slice``, ``review-cases``
     - 396, 39
   * - 3
     - ``place-slice``, ``equivalence``, ``early-slice``, ``early-top``,
       ``check-placement``
     - 52, 13, 321, 109, 132

The total is the top's bench at 17 minutes, within the aim of 20; the other
lanes end after 7 and 10 minutes.
