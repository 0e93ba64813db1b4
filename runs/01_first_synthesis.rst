First synthesis
===============

Both levels were synthesized from the RTL at commit ``600034e`` with the
project's synthesis script, at the SS corner with LVT, RVT and SLVT cells,
registers kept as written and the ``func`` constraints. The slice was built
alone and the top with ``amo_slice`` as a black box. This run set
``ALU_LANES``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - ``ALU_LANES``
     - Cells
     - Registers
     - Area (um2)
     - SLVT
     - Estimated slack (ps)
   * - ``amo_slice``
     - 8
     - 38,525
     - 10,798
     - 9,668
     - 3.9%
     - 4
   * - ``amo_slice``
     - 4
     - 36,793
     - 10,799
     - 9,421
     - 4.3%
     - 4
   * - ``amo_top``, own cells
     - 
     - 18,026
     - 8,023
     - 3,287
     - 0.6%
     - 4

The slack is the synthesis estimate of the layout at 1250 ps. At four lanes
the slice met 1250 ps with 4 ps to spare by that estimate, and its latest
path ran from the RMW engine's pass counter to the write data of line bank 0.
The log lines are kept with the tool notes in tools/.

Lane count
----------

The rule is to set ``ALU_LANES`` within 4 to 8 to come nearest 25,000 cells
a slice and 214,000 in all. The RMW engine builds 8 lanes for 8 and 4 lanes
for any smaller value, so 5 to 7 give the same netlist as 4. Four lanes come
nearest on both counts, and the RTL default was set to 4.

.. list-table::
   :header-rows: 1

   * - ``ALU_LANES``
     - Slice
     - Eight slices and the top
     - Over 214,000
   * - 8
     - 38,525
     - 326,226
     - 52%
   * - 4
     - 36,793
     - 312,370
     - 46%

The lanes are not what makes the slice large. Registers are 29% of its
cells: 4,160 bits hold the 64 line slots in the hazard lookup, 2,112 the
ingress queue, and about 2,000 the read buffer and the write registers of
the RMW engine. Both levels stay under their
ceilings of 1.5 times the planned cells (75,000 for the slice and 42,000
for the top), but the whole block is about 46% over the estimate.

Unchecked
---------

No layout was run from these netlists for this record, so the counts leave
out the scan swap, clock trees, hold buffers and repair. The plain timing
report of the slice, which takes wires by fan-out and leaves the 79 nets of
high fan-out unbuffered, shows a worst slack of -650 ps. Placement will
show whether those nets close. The SRAM timing rests on typical-only
abstract views and is an estimate.
