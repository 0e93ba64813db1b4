Slew gap between the flow's extraction and sign-off's
=====================================================

Run 15's top passed its ECO touch-up with no pin over the slew limit on the
flow's extraction, and sign-off then found ``load_slew29141/A`` at 0.3213 ns
against 0.32 (SS, ``func``). This record compares the two extractions of run
15's final layout net by net and pin by pin, and derives the margin that the
ECO now applies (flow at commit ``229eb75``).

Nets
----

``scripts/parasitics_compare.py`` read the flow's extraction (the ECO's
``eco_measure_eco.spef``) and sign-off's ``SS.spef`` of the same layout,
37,163 nets of 1 fF or more:

.. list-table:: Sign-off over flow, per net
   :header-rows: 1

   * - Figure
     - 1st pct
     - median
     - 99th pct
     - largest
   * - total capacitance
     - 0.815
     - 0.938
     - 1.026
     - 
   * - summed resistance
     - 1.001
     - 1.007
     - 1.023
     - 

Resistance and via resistance agree, and sign-off reads about 6% less
capacitance. Yet for ``reg_wdata[6]`` (the port net into
``load_slew29141``) the two files hold the same 3.48 kohm and 41 to 42 fF,
and the timer gives 235.9 ps from the flow's file and 321.4 ps from
sign-off's, with the same constraints and libraries. The difference is the
network: sign-off's file has 13 resistors, one of them 2,720 ohm for the
143 um straight M5 run up the channel, with that run's capacitance at its
far node; the flow's has 76, none over 50 ohm, with the capacitance spread
along the wire. Asking the flow's extractor for larger resistors
(``-max_res`` of 200 and 10^6 ohm) left the pin at 229 to 236 ps: it keeps
the capacitance spread.

Pins
----

The same session timed every pin over 100 ps with each file. Of the 1,396
cell input pins that sign-off timed over 200 ps, the gap (sign-off minus
flow) follows the product of resistance and capacitance of the net's
longest straight piece, both taken from the layer's figures in the
platform's RC file:

.. list-table:: Gap by the longest piece's RC (kohm x fF)
   :header-rows: 1

   * - RC
     - pins
     - largest gap (ps)
     - median gap (ps)
   * - under 2
     - 1,088
     - -1.3
     - -17.7
   * - 2 to 5
     - 183
     - +25.0
     - -18.2
   * - 5 to 10
     - 38
     - +32.4
     - -18.4
   * - 10 to 20
     - 28
     - +50.1
     - +33.9
   * - 20 to 40
     - 28
     - +76.1
     - +46.6
   * - 40 to 60
     - 20
     - +96.7
     - +75.3
   * - 60 and over
     - 11
     - +96.1
     - +84.1

The ECO's touch-up now adds the largest gap of its class (rounded up: 0,
26, 35, 52, 80, 100 and 100 ps) to each pin's slew on the flow's
extraction before it compares with the 320 ps limit. On run 15 that flags
six pins, ``load_slew29141/A`` among them, and no pin that sign-off timed
over the limit is left out. Three of the six are driven by buffers, which
the touch-up sizes up; two are driven by slice outputs and one by a port,
which it can only report.

The pins with the largest gaps are all on the south-edge port nets: the
register port, TAP and scan pins reach the spine by 140 to 166 um of
straight M5 or M7 up a channel, and sign-off reads their first cells at 277
to 321 ps where the flow reads 192 to 236. Run 15 had all 213 of these pins
in the channel beside ``u_slice_0``, because the AXI4 pin loop of the
floorplan script overwrote the slice pitch (fixed at ``fec8c22``), so the
wires ran at about twice the density that the Floorplan chapter plans,
with more coupling.

Widening those nets was tried: a non-default rule of twice the width on M4
to M7 was dropped by the router, which keeps the least width where the
cuts or the layer's width table do not allow another, and a rule of 0.16 um
(a width that M6 and M7 allow) moved the five nets that had it to M5 at the
least width. Neither is kept.
