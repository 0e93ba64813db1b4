Test
====

``amo_top`` has full scan and a memory BIST. Its 64 scan chains hold every
register of the eight slices and of the top, except the TAP's and a few
synchronizer stages. An IEEE 1149.1 TAP starts March C- on all 40 SRAMs at
once and reads back, for each macro, pass or fail and the first failing
address. The TAP works in every mode and is not on the chains.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan. It bypasses the reset synchronizers and enables the scan
       outputs. Held at 0 in functional use and in BIST.
   * - ``scan_en``
     - in
     - 1 shifts the chains, 0 captures. Also the test enable of every clock
       gate.
   * - ``scan_in[63:0]``
     - in
     - chain inputs
   * - ``scan_out[63:0]``
     - out
     - chain outputs, forced to 0 while ``test_mode`` is 0
   * - ``tms``
     - in
     - TAP mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - TAP data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - TAP data out, changes on the falling edge of ``tck``
   * - ``tdo_en``
     - out
     - high in Shift-DR and Shift-IR, for a chip that joins ``tdo`` to other
       TAPs

``tck`` and ``trst_n`` are given with the clocks and resets in the Interface
chapter.

Scan shift
----------

In scan the tester drives ``clk`` and ``reg_clk`` in phase from one source
at 100 MHz, and every other functional pin becomes a tester pin on that
clock. The top's scan test holds the remaining pins as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - Value in shift
   * - ``test_mode``
     - 1 throughout
   * - ``scan_en``
     - 1
   * - ``clk``, ``reg_clk``
     - 100 MHz, in phase
   * - ``rst_n``, ``reg_rst_n``
     - 1
   * - ``trst_n``, ``tck``
     - 0, so that the TAP stays in Test-Logic-Reset
   * - ``tms``, ``tdi``
     - 1, 0

With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight to the logic, so both must be held at 1 through
shift and capture unless a pattern means to reset.

A chain shifts one bit a ``clk`` cycle. A bit driven on ``scan_in[i]``
appears on ``scan_out[i]`` after as many cycles as the chain is long, and
inverted where the table below says so, because the scan flops have only a
QN output.

Pin timing in shift
~~~~~~~~~~~~~~~~~~~

The constraints of the ``shift`` mode (``constraints/amo_top.sdc``) give
each pin a delay outside the block, from and to the mean arrival of its
clock at the block's registers. That arrival is about 0.44 ns after the
edge at the ``clk`` pin, 435.5 ps at SS on the sign-off's parasitics of run
27 (section Clock pins of the Integration notes).
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Period (ns)
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``msg_*``,
       ``cpl_*`` and ``axi_*`` inputs
     - ``clk``
     - 10
     - 4
     -
   * - ``scan_out``, ``msg_ready``, ``cpl_*`` and ``axi_*`` outputs
     - ``clk``
     - 10
     -
     - 4
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 10
     - 5
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 10
     -
     - 5
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - 20
     - 9
     -
   * - ``tdo``, ``tdo_en``
     - ``tck``
     - 20
     -
     - 9

An input may therefore change only within 4 ns after the clock's mean
arrival and must then stay stable until the next one, and ``scan_out`` is
valid from 6 ns after the mean arrival until the next one. The block meets hold with an input that
changes at the mean arrival itself. Paths between ``tck`` and the tester's
clock are bounded to 1.25 ns and not timed for hold. Setup and hold in
``shift`` pass at SS and FF in the top's sign-off of run 23 and in the flat
timing across both levels (Own checks chapter).

Scan chains
-----------

Chain ``8s + k`` runs from ``scan_in[8s+k]`` through a segment of top
registers placed near ``u_slice_s``, a lockup latch, and chain ``k`` of that
slice, to ``scan_out[8s+k]``. The Floorplan chapter (section Scan) gives how
the chains are ordered and stitched. Since the clock stage stitches them
again in the order of the clock tree's leaves, a chain's flops follow the
tree and not their place, and the shift order of a chain changes with every
new tree. The 64 chains hold 118,888 flops: the
10,872 of the top and the 13,502 of each slice. The top leaves off the
chains the 299 registers on ``tck``, the first stage of each of its three
synchronizers in ``clk`` and ``reg_clk`` (``u_mbist.u_request_sync``,
``u_regs.u_req_sync``, ``u_regs.u_ack_sync``) and the six stages of the
reset synchronizers, which reset asynchronously.

The table is traced through the final netlists of run 28 and compared
with the chain records that the flow wrote at the clock stage. Clocks are listed in shift order, and so are the places of the
lockup latches. After a new route, ``python3 scripts/chain_table.py
--update doc/test.rst`` writes it again, and ``--check doc/test.rst`` fails
if it no longer matches the netlists.

.. list-table:: Scan chains, generated by scripts/chain_table.py from the final netlists
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Top flops
     - Slice chain
     - Clocks
     - Lockup latches
     - Inverts
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,856
     - 169
     - ``u_slice_0`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,858
     - 170
     - ``u_slice_0`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,858
     - 170
     - ``u_slice_0`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,858
     - 170
     - ``u_slice_0`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,857
     - 170
     - ``u_slice_0`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,858
     - 170
     - ``u_slice_0`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,858
     - 170
     - ``u_slice_0`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,858
     - 170
     - ``u_slice_0`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,856
     - 169
     - ``u_slice_1`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,858
     - 170
     - ``u_slice_1`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,858
     - 170
     - ``u_slice_1`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,858
     - 170
     - ``u_slice_1`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,857
     - 170
     - ``u_slice_1`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,858
     - 170
     - ``u_slice_1`` 5 (1,688)
     - ``clk``, ``reg_clk``, ``clk``
     - 2: clk to reg_clk, slice entry
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,858
     - 170
     - ``u_slice_1`` 6 (1,688)
     - ``clk``, ``reg_clk``, ``clk``
     - 2: clk to reg_clk, slice entry
     - no
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1,858
     - 170
     - ``u_slice_1`` 7 (1,688)
     - ``clk``, ``reg_clk``, ``clk``
     - 2: clk to reg_clk, slice entry
     - no
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 1,856
     - 169
     - ``u_slice_2`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 1,858
     - 170
     - ``u_slice_2`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 1,858
     - 170
     - ``u_slice_2`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 1,858
     - 170
     - ``u_slice_2`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 1,857
     - 170
     - ``u_slice_2`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 1,858
     - 170
     - ``u_slice_2`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 1,858
     - 170
     - ``u_slice_2`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 1,858
     - 170
     - ``u_slice_2`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 24
     - ``scan_in[24]``
     - ``scan_out[24]``
     - 1,856
     - 169
     - ``u_slice_3`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 25
     - ``scan_in[25]``
     - ``scan_out[25]``
     - 1,858
     - 170
     - ``u_slice_3`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 26
     - ``scan_in[26]``
     - ``scan_out[26]``
     - 1,858
     - 170
     - ``u_slice_3`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 27
     - ``scan_in[27]``
     - ``scan_out[27]``
     - 1,858
     - 170
     - ``u_slice_3`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 28
     - ``scan_in[28]``
     - ``scan_out[28]``
     - 1,857
     - 170
     - ``u_slice_3`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 29
     - ``scan_in[29]``
     - ``scan_out[29]``
     - 1,858
     - 170
     - ``u_slice_3`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 30
     - ``scan_in[30]``
     - ``scan_out[30]``
     - 1,858
     - 170
     - ``u_slice_3`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 31
     - ``scan_in[31]``
     - ``scan_out[31]``
     - 1,858
     - 170
     - ``u_slice_3`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 32
     - ``scan_in[32]``
     - ``scan_out[32]``
     - 1,856
     - 169
     - ``u_slice_4`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 33
     - ``scan_in[33]``
     - ``scan_out[33]``
     - 1,858
     - 170
     - ``u_slice_4`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 34
     - ``scan_in[34]``
     - ``scan_out[34]``
     - 1,858
     - 170
     - ``u_slice_4`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 35
     - ``scan_in[35]``
     - ``scan_out[35]``
     - 1,858
     - 170
     - ``u_slice_4`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 36
     - ``scan_in[36]``
     - ``scan_out[36]``
     - 1,857
     - 170
     - ``u_slice_4`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 37
     - ``scan_in[37]``
     - ``scan_out[37]``
     - 1,858
     - 170
     - ``u_slice_4`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 38
     - ``scan_in[38]``
     - ``scan_out[38]``
     - 1,858
     - 170
     - ``u_slice_4`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 39
     - ``scan_in[39]``
     - ``scan_out[39]``
     - 1,858
     - 170
     - ``u_slice_4`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 40
     - ``scan_in[40]``
     - ``scan_out[40]``
     - 1,856
     - 169
     - ``u_slice_5`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 41
     - ``scan_in[41]``
     - ``scan_out[41]``
     - 1,858
     - 170
     - ``u_slice_5`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 42
     - ``scan_in[42]``
     - ``scan_out[42]``
     - 1,858
     - 170
     - ``u_slice_5`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 43
     - ``scan_in[43]``
     - ``scan_out[43]``
     - 1,858
     - 170
     - ``u_slice_5`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 44
     - ``scan_in[44]``
     - ``scan_out[44]``
     - 1,857
     - 170
     - ``u_slice_5`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 45
     - ``scan_in[45]``
     - ``scan_out[45]``
     - 1,858
     - 170
     - ``u_slice_5`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 46
     - ``scan_in[46]``
     - ``scan_out[46]``
     - 1,858
     - 170
     - ``u_slice_5`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 47
     - ``scan_in[47]``
     - ``scan_out[47]``
     - 1,858
     - 170
     - ``u_slice_5`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 48
     - ``scan_in[48]``
     - ``scan_out[48]``
     - 1,856
     - 169
     - ``u_slice_6`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 49
     - ``scan_in[49]``
     - ``scan_out[49]``
     - 1,858
     - 170
     - ``u_slice_6`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 50
     - ``scan_in[50]``
     - ``scan_out[50]``
     - 1,858
     - 170
     - ``u_slice_6`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 51
     - ``scan_in[51]``
     - ``scan_out[51]``
     - 1,858
     - 170
     - ``u_slice_6`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 52
     - ``scan_in[52]``
     - ``scan_out[52]``
     - 1,857
     - 170
     - ``u_slice_6`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 53
     - ``scan_in[53]``
     - ``scan_out[53]``
     - 1,858
     - 170
     - ``u_slice_6`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 54
     - ``scan_in[54]``
     - ``scan_out[54]``
     - 1,858
     - 170
     - ``u_slice_6`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 55
     - ``scan_in[55]``
     - ``scan_out[55]``
     - 1,858
     - 170
     - ``u_slice_6`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 56
     - ``scan_in[56]``
     - ``scan_out[56]``
     - 1,856
     - 169
     - ``u_slice_7`` 0 (1,687)
     - ``clk``
     - 1: slice entry
     - no
   * - 57
     - ``scan_in[57]``
     - ``scan_out[57]``
     - 1,858
     - 170
     - ``u_slice_7`` 1 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 58
     - ``scan_in[58]``
     - ``scan_out[58]``
     - 1,858
     - 170
     - ``u_slice_7`` 2 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 59
     - ``scan_in[59]``
     - ``scan_out[59]``
     - 1,858
     - 170
     - ``u_slice_7`` 3 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 60
     - ``scan_in[60]``
     - ``scan_out[60]``
     - 1,857
     - 170
     - ``u_slice_7`` 4 (1,687)
     - ``clk``
     - 1: slice entry
     - yes
   * - 61
     - ``scan_in[61]``
     - ``scan_out[61]``
     - 1,858
     - 170
     - ``u_slice_7`` 5 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 62
     - ``scan_in[62]``
     - ``scan_out[62]``
     - 1,858
     - 170
     - ``u_slice_7`` 6 (1,688)
     - ``clk``
     - 1: slice entry
     - no
   * - 63
     - ``scan_in[63]``
     - ``scan_out[63]``
     - 1,858
     - 170
     - ``u_slice_7`` 7 (1,688)
     - ``clk``
     - 1: slice entry
     - no

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101. It has no boundary register, so EXTEST and SAMPLE/PRELOAD are
not provided, and codes without an entry select BYPASS. Shift registers
take ``tdi`` into their most significant bit and shift out bit 0 first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Captures
   * - 0001
     - ``IDCODE``
     - 32 bits
     - 0x1A40_E001: version 1, part number 0xA40E, manufacturer 0, bit 0
       set
   * - 1000
     - ``MBIST_START``
     - 1 bit. Update-DR with a 1 starts a BIST run.
     - 0
   * - 1001
     - ``MBIST_STATUS``
     - 281 bits
     - the BIST result, laid out below
   * - 1111 and every code without an entry
     - ``BYPASS``
     - 1 bit
     - 0

Test-Logic-Reset, reached through TMS or by ``trst_n``, selects ``IDCODE``
and never starts a BIST run. What each reset does to a run in progress is
given in the Interface chapter (section Reset of one domain alone).

Memory BIST
-----------

A run applies March C- with solid backgrounds to every address of every
macro at the ``clk`` rate: up with w0, up with r0 w1, up with r1 w0, down
with r0 w1, down with r1 w0, then r0. The five macros of a slice run
together. The first failing address of a macro is the address of its first
read whose data differs from the expected value. A run needs an idle block
and a core reset after it (Interface chapter, section Ordering and meeting
requests).

Starting a run and reading the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TMS and TDI are given in the order of the ``tck`` rising edges, and a code
is shifted least significant bit first. Each step starts and ends in
Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI
     - TCK cycles
   * - Reset: ``trst_n`` low, then high with TMS at 1; to Run-Test/Idle
     - 0
     - 
     - 1
   * - Load ``MBIST_START``
     - 1 1 0 0, then 0 0 0 1, 1 0
     - 0 0 0 1 in Shift-IR
     - 10
   * - Write 1 to its register; the run starts at Update-DR
     - 1 0 0, then 1, 1 0
     - 1 in Shift-DR
     - 6
   * - Wait in Run-Test/Idle
     - 0
     - 
     - 60 or more
   * - Load ``MBIST_STATUS``
     - 1 1 0 0, then 0 0 0 1, 1 0
     - 1 0 0 1 in Shift-IR
     - 10
   * - Shift out the result
     - 1 0 0, then 280 times 0 and a 1, 1 0
     - 0
     - 286

The sequence takes 373 cycles of ``tck``, 7.5 us at 50 MHz.

The run's length follows from the slice's sequencer. Each address takes
one cycle in the first and last elements and two in the other four, and
each element that reads ends with one cycle for its last check: 64 + 4 x
129 + 65 = 645 cycles. With the start and done registers the slices report
done 647 ``clk`` cycles after ``mbist_top`` starts them. The 281-bit result
chain then shifts for 281 cycles, so done is set 928 cycles after the
start, 1.16 us at 800 MHz. The request's synchronizer into ``clk`` adds 2.5
cycles ahead of the start, and the done bit's synchronizer into ``tck`` two
``tck`` edges after it. In the top's BIST test at commit ``6950d95``, run
on the RTL in Verilator with the done bit watched, done reached the TAP
1.20 us after the request, 60 ``tck`` cycles at 50 MHz, in each of its nine
runs. A Capture-DR of ``MBIST_STATUS`` before then reads
done as 0, and the test polls until it reads 1. The other bits are a result
only once done reads 1.

Result register
~~~~~~~~~~~~~~~

``MBIST_STATUS`` is listed in shift order: bit 0 leaves ``tdo`` first.
Until done has been 1 since ``trst_n``, bits 280:1 read 0. After a core
reset done reads 0, and bits 280:1 keep the last run's result unless the
reset came while a run shifted its result in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - done
   * - ``7k + 1``
     - fail of macro ``k`` (0 to 39)
   * - ``7k + 2`` to ``7k + 7``
     - first failing address of macro ``k``, least significant bit first;
       0 when the macro passes

Macro ``k`` is in ``u_slice_s`` with ``s = k / 5``, as ``k % 5``:

.. list-table::
   :header-rows: 1

   * - ``k % 5``
     - Macro
     - Instance in the slice
     - Words x bits
   * - 0
     - line bank 0
     - ``u_bank0.u_macro``
     - 64 x 256
   * - 1
     - line bank 1
     - ``u_bank1.u_macro``
     - 64 x 256
   * - 2
     - pending table
     - ``u_pending_ram.u_macro``
     - 64 x 64
   * - 3
     - key cache, low half
     - ``u_key_low.u_macro``
     - 32 x 46
   * - 4
     - key cache, high half
     - ``u_key_high.u_macro``
     - 32 x 46

The key macros are 32 words deep and skip addresses 32 and above.

Values read
~~~~~~~~~~~

The top's BIST test (``tests/bist``, testbench ``tb_bist_top``, run by
``make -C tests/bist top``) starts nine runs through the TAP on the RTL,
with the SRAM models of ``tb/models``, and plants one stuck bit before each
of runs 2 to 8. At commit ``6950d95`` both simulators printed the same
values and the test passed:

.. code-block:: text

   no fault: done 1
   slice 0 macro 0 address 0 bit 0 stuck at 1: done 1, macro 0 fail at 0
   slice 3 macro 2 address 63 bit 63 stuck at 0: done 1, macro 17 fail at 63
   slice 7 macro 4 address 31 bit 45 stuck at 1: done 1, macro 39 fail at 31
   slice 5 macro 1 address 37 bit 200 stuck at 0: done 1, macro 26 fail at 37
   slice 2 macro 3 address 17 bit 9 stuck at 0: done 1, macro 13 fail at 17
   slice 1 macro 2 address 0 bit 5 stuck at 1 in every row: done 1, macro 7 fail at 0
   slice 6 macro 3 address 0 bit 40 stuck at 0 in every row: done 1, macro 33 fail at 0
   no fault again: done 1
   PASS

On a pass the tester therefore reads a 1 and then 280 zeros. With the
pending table of ``u_slice_3`` (macro 17) stuck at address 63, it reads
bits 0 and 120 to 126 as 1 and the rest as 0, which is
0x7F00_0000_0000_0000_0000_0000_0000_0001 with bit 0 as the least
significant. The same test checks ``IDCODE`` after ``trst_n`` and after
Test-Logic-Reset, and ``BYPASS`` with code 1111 and with the unassigned
code 0110. Run with ``+wrong_expect``, which plants the faults but expects
none, it reports 7 errors and fails. The BIST on the final netlists is one
of the own checks (Own checks chapter).

The sign-off bench's BIST run (``test=bist,key_ram_coupling=17``) gives
every key macro a coupling fault in its model: a write that clears bit 0 of
address 16 sets bit 0 of address 17. Only the final r0 element reads the
changed victim, so each of its runs must report the 16 key macros failing
at address 17 and the other 24 macros passing with address 0. A collar
that drops the compares of that element shows no fail.

Not checked
-----------

- Scan capture has not been simulated, and no ATPG patterns or fault
  coverage figures exist.
- Scan shift has been simulated at zero delay only. Its timing rests on
  static timing in the ``shift`` mode.
- The BIST has been tried with stuck bits, one at a time, at one address
  or along one column, and with one coupling fault in every key macro.
  Transition faults, and coupling faults in the line banks and pending
  tables, have not been planted.
- Every figure that involves the SRAMs rests on the project's own
  simulation models and the macros' abstract, typical-only timing views.
- The block's TAP has not been joined to a chip's TAP, and the
  manufacturer field of ``IDCODE`` is 0.
