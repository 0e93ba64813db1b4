Top with the south pins in their channels (failed)
==================================================

The first top around run 18's slice, with the floorplan's pitch fixed so
that the register port, TAP and scan pins stand in the channels that the
Floorplan chapter then gave them (scan pairs beside their slice's column,
register port between ``u_slice_1`` and ``u_slice_2``, TAP between
``u_slice_2`` and ``u_slice_3``), the cells of one- and two-cell port nets
started at their channel's mouth, the stock clock tree and the ECO's slew
gap of run 16 (flow at commit ``8047ac6``). It was stopped in its ECO
touch-up.

First tries
-----------

With every scan pair in its column's east channel, global route stopped
with 251 gcell edges over, all on one net: ``scan_out[8]``, whose gate sat
by ``u_slice_1``'s first scan pin, 144 um west of its port, ran over the
slice on M7 and east along the south edge, where no track runs east-west.
With each pair in the nearer of its column's two channels, ``scan_out[59]``
did the same from the spine's south side over ``u_slice_2`` (110 edges).
Both ends moved: the cells on such port nets now start at the channel's
mouth, and global route then left 3 gcell edges over.

Layout
------

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - clock tree, repaired
     - +33.9
     - +5.4
   * - global route, repaired
     - +16.8
     - +6.6
   * - routed, extracted (ECO's measure)
     - -26.7
     - -8.1
   * - ECO repair
     - +5.4
     - +6.4

The detailed route ended with no violation. The ECO buffered the ports (344
input and 807 output buffers), mended 274 slew misses with 263 buffers,
took setup from -28.1 ps (``u_axi.w_valid_q``) to +5.4 ps with 235 buffers
and hold to +6.4 ps with 559, and routed 1,201 nets again: 22,840
violations at its first pass, 1,129 when the router stopped after its tenth
(M4 253 spacing and 191 shorts, M2, M6 and the cuts V3 and V4 the rest),
nearly all at x 500 to 725 um, y 150 to 175 um: the spine's south band
under the notch, where ``u_slice_3``'s and ``u_slice_4``'s pin edges, the
mouths of the third and fourth channels and ``axi_port`` meet. Run 15's
ECO, with all south pins in the first channel, routed 685 nets with no
violation. The touch-ups then sized 35, 11 and 12 drivers, but their
routes stayed at 8,000 to 10,000 violations, and 14 pins stayed over the
slew limit on the flow's own extraction, behind slice outputs
(``load_slew29740``, ``rebuffer7216``, ``rebuffer6145``) and one port net
(``rebuffer919/A``, a longest piece of 81.6 kohm fF).

Diagnosis and fix
-----------------

The pins beside ``u_slice_3`` and ``u_slice_4`` bring their wires into the
most crowded part of the spine. The south pins now use only the two
channels west of the notch (register port and TAP in the first, each scan
pair in the nearer of its column's channels among those two), and the
Floorplan chapter says so (commit after ``040cc23``).
