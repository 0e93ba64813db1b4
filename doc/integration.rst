Integration notes
=================

These notes are for the chip team that places ``amo_top`` beside the NIC's
line cache. The ports and registers are defined in the Interface chapter.

Placement and pins
------------------

``amo_top`` is an L-shaped block around the line cache, which sits in its
north-east notch. The notch is a placement and routing blockage on every
layer of the block. The pins are placed by interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``msg_``, ``cpl_``, ``clk``, ``rst_n``
     - west end of the spine, long arm
   * - ``axi_``
     - the notch's south inner edge, on the spine's north side over
       ``u_slice_3`` and ``u_slice_4``
   * - ``reg_``, TAP, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south edge

Signals use M1 to M7. M8 and M9 carry the power mesh, which is fed from VDD
and VSS bumps on a 50 um pitch over the whole L. The outline and pin
coordinates are those of the block's LEF, which follows the Floorplan
chapter.

Resets
------

``rst_n`` must also reset the transport source and the line cache's AXI4
slave. An AXI4 response from before a core reset must never reach the block
after it, because line slots and IDs are reused at once. The source restarts
with a header, since open messages are abandoned without completions.

``reg_rst_n`` and ``trst_n`` may be asserted alone. The tester holds TMS at 1
while ``trst_n`` rises.

AXI4 tie-offs
-------------

The block issues single-beat 64-byte bursts. At integration ``ARLEN`` and
``AWLEN`` are tied to 0, ``ARSIZE`` and ``AWSIZE`` to 6, ``ARBURST`` and
``AWBURST`` to INCR, ``WLAST`` to 1, and address bits 5:0 to 0. ``RLAST`` is
not used.

Test
----

``test_mode`` is 0 in functional use. In scan, ``test_mode`` is 1, the tester
drives ``clk`` and ``reg_clk`` in phase at 100 MHz, and ``scan_en`` selects
shift. There are 64 chains from ``scan_in[i]`` to ``scan_out[i]``. Each is a
segment of top registers followed by one of a slice's eight chains, with a
lockup latch where the chain changes clock or crosses a slice boundary. The
chain lengths and the inversion of each chain are recorded by the flow in
the build folder of each level. The TAP's registers are not on the chains.

Memory BIST runs from the TAP on an idle block at 800 MHz. Load
``MBIST_START`` with 1, wait about 1,000 core cycles, and read
``MBIST_STATUS``. BIST overwrites every line slot and key entry, so the core
is reset with ``rst_n`` and the keys are written again before traffic.

Hand-off views
--------------

The build folder of each level holds the routed database, DEF, GDS, Verilog
netlist and SPEF, and the slice's LEF and Liberty views for SS, TT and FF.
The SDC of each level and mode is in ``constraints/``. Timing and power
figures that involve the SRAMs rest on their abstract, typical-only models
and are estimates.
