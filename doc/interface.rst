Interface
=========

This chapter defines what is seen at the ports and registers of ``amo_top``.
It is complete enough to build a checker from. Where two requests can meet on
one address or resource, the outcome is given, or the order is stated to be
free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer in ``clk``, and for the register port through one in
       ``reg_clk``. It must be held low for at least one ``clk`` cycle. The
       transport source and the line cache's
       AXI4 slave must be reset with it.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, released through a synchronizer in
       ``reg_clk``.
   * - ``tck``
     - in
     - TAP clock, 50 MHz at most, asynchronous to the other clocks.
   * - ``trst_n``
     - in
     - TAP reset, active low. It resets the TAP directly, without a release
       synchronizer. TMS must be held at 1 while ``trst_n`` rises.

Transport stream
----------------

All signals are sampled on the rising edge of ``clk``. A beat is transferred
in a cycle in which ``msg_valid`` and ``msg_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``msg_valid``
     - in
     - 1
     - A beat is offered.
   * - ``msg_ready``
     - out
     - 1
     - The beat is taken. Low while ``rst_n`` is asserted and in the cycle
       in which the synchronized reset ends.
   * - ``msg_first``
     - in
     - 1
     - The beat is a header.
   * - ``msg_data``
     - in
     - 512
     - Beat contents.

A message is one header beat, then ``ceil(N/8)`` address beats, then
``ceil(N/8)`` operand beats, where N is the element count (1 to 16). Element
``i`` takes its address from bits ``64*(i%8)+63 : 64*(i%8)`` of address beat
``i/8`` and its operand from the same lanes of operand beat ``i/8``. Lanes past
the last element in the final beats are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - 0 add, 1 min, 2 max, 3 and, 4 or, 5 xor, 6 swap; 7 to 15 are invalid
   * - 7:4
     - ``count``
     - element count minus one
   * - 12:8
     - ``key_index``
     - key cache entry
   * - 20:13
     - ``key_tag``
     - must equal the entry's tag
   * - 47:32
     - ``msg_id``
     - the transport's message identifier, returned in the completion
   * - others
     - reserved
     - ignored

While the parser waits for a header, a beat with ``msg_first`` low is taken
and discarded, and ``DROP_COUNT`` counts it. Within a message ``msg_first`` is
not examined: framing follows the count. The parser takes a header only when
fewer than 64 messages are open. A message is open from the handshake of its
header to the handshake of its completion. While 64 are open the parser takes
no beat, also none with ``msg_first`` low.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - A completion is offered. Held with its fields until taken.
   * - ``cpl_ready``
     - in
     - 1
     - The completion is taken.
   * - ``cpl_msg_id``
     - out
     - 16
     - ``msg_id`` of the completed message
   * - ``cpl_status``
     - out
     - 2
     - 0 every element applied; 1 at least one element rejected; 2 invalid
       opcode, no element applied
   * - ``cpl_errors``
     - out
     - 5
     - number of rejected elements (the element count N for status 2)

Each message gets exactly one completion, in the order in which the headers
were taken. A completion is sent only after the write response of every line
that holds one of its applied elements has been received.

AXI4 port to the line cache
---------------------------

The block is an AXI4 master with single-beat, 64-byte, incrementing bursts.
``ARLEN``, ``AWLEN`` are 0, ``ARSIZE``, ``AWSIZE`` are 6, ``ARBURST``, ``AWBURST``
are INCR and ``WLAST`` is 1; these are not ports and are tied at
integration. Addresses are line addresses: bits 5:0 are zero and are not
ports. IDs are ``{slice[2:0], slot[5:0]}``. Every read's ID is unique among
the outstanding reads, and every write's among the outstanding writes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 47:6
     - line address
   * - ``axi_arid``
     - out
     - 9
     - read ID
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``axi_rdata``
     - in
     - 512
     - line data, word ``w`` at bits ``64w+63 : 64w``
   * - ``axi_rid``
     - in
     - 9
     - read ID
   * - ``axi_rresp``
     - in
     - 2
     - a non-zero response is counted in ``AXI_ERROR_COUNT``; the data is
       used as returned
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 47:6
     - line address
   * - ``axi_awid``
     - out
     - 9
     - write ID, equal to the ID of the line's read
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 512
     - line data
   * - ``axi_wstrb``
     - out
     - 64
     - byte strobes; exactly the words that received an update are written
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 9
     - write ID
   * - ``axi_bresp``
     - in
     - 2
     - a non-zero response is counted in ``AXI_ERROR_COUNT``

The write for a line is offered on AW and W in the same cycle; each channel
completes its handshake on its own. ``axi_rready`` and ``axi_bready`` are low
while ``rst_n`` is asserted. A read for a line is never issued while a read or
write of the same line from this block is outstanding, so the line cache's
ordering between channels is never relied on.

Register port
-------------

The register port runs on ``reg_clk``. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until the cycle in
which ``reg_ack`` is high. ``reg_ack`` is high for one cycle; in that cycle
``reg_rdata`` holds the read data (zero for a write). The host lowers
``reg_req`` in the next cycle. The host may raise ``reg_req`` again in the
cycle after the one in which it lowered it; the port takes the new request no
earlier than two cycles after the previous ``reg_ack``. Every access crosses
into ``clk``. With ``clk`` at 800 MHz, ``reg_ack`` comes 4 or 5 ``reg_clk``
cycles after ``reg_req`` rises.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x414D_0001
     - block identifier and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0010
     - bits 7:0 ``CLOSE_AGE``, cycles a combining entry stays open; values
       below 4 act as 4. Other bits read 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 idle (no message open), bits 7:1 number of open messages
   * - 0x0C
     - ``CPL_COUNT``
     - RO
     - 0
     - completions sent, wraps
   * - 0x10
     - ``DROP_COUNT``
     - RO
     - 0
     - beats discarded while waiting for a header, wraps
   * - 0x14
     - ``REJECT_COUNT``
     - RO
     - 0
     - elements rejected by the key and bounds checks, wraps
   * - 0x18
     - ``AXI_ERROR_COUNT``
     - RO
     - 0
     - non-zero RRESP and BRESP received, wraps
   * - 0x20
     - ``KEY_BASE_LO``
     - RW
     - 0
     - base line address bits 31:0 of the key being written
   * - 0x24
     - ``KEY_BASE_HI``
     - RW
     - 0
     - bits 9:0, base line address bits 41:32. Other bits read 0.
   * - 0x28
     - ``KEY_LIMIT_LO``
     - RW
     - 0
     - limit line address bits 31:0
   * - 0x2C
     - ``KEY_LIMIT_HI``
     - RW
     - 0
     - bits 9:0, limit line address bits 41:32. Other bits read 0.
   * - 0x30
     - ``KEY_TAG``
     - RW
     - 0
     - bits 7:0 tag, bit 8 valid. Other bits read 0.
   * - 0x34
     - ``KEY_WRITE``
     - WO
     - 
     - bits 4:0 entry index. Writing it copies the five key registers into
       that entry of every slice's key cache. Reads 0.

Unmapped addresses read 0 and ignore writes. All registers but ``ID`` are
held in ``clk`` and are reset by ``rst_n``.

Key entries and checks
----------------------

Each of the 32 key entries holds a valid bit, an 8-bit tag and an inclusive
range of line addresses from base to limit. An element is rejected when any
of these holds:

- address bits 63:48 are not zero, or bits 2:0 are not zero;
- the entry named by ``key_index`` is not valid;
- the entry's tag differs from ``key_tag``;
- the element's line address (address bits 47:6) is below base or above limit.

A rejected element changes no memory and counts in ``cpl_errors`` and
``REJECT_COUNT``. The other elements of its message are applied. Valid bits
are cleared by ``rst_n``; the rest of an entry survives it.

Operations
----------

Every element updates the 64-bit word at its address, as an unsigned or
two's-complement quantity:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - New word
   * - 0
     - add
     - old + operand, modulo 2^64
   * - 1
     - min
     - the smaller of old and operand, both signed
   * - 2
     - max
     - the larger of old and operand, both signed
   * - 3
     - and
     - old AND operand
   * - 4
     - or
     - old OR operand
   * - 5
     - xor
     - old XOR operand
   * - 6
     - swap
     - operand (the old value is not returned)

Ordering and meeting requests
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two elements on one word, in one message or in different messages
     - Applied in stream order: element order within a message, message
       order between messages. The final value equals applying every
       applied element one at a time in that order.
   * - Elements on different words of one line
     - Combined into one line write where they meet an open combining entry
       of the same operation; otherwise written in stream order. The final
       memory contents are as above.
   * - A line whose read or write is outstanding
     - Later elements open a new combining entry, whose read waits for the
       earlier write's response.
   * - Same line, different operation
     - Separate entries, written in stream order.
   * - Key write while elements of open messages use that entry
     - Each such element is checked against either the old or the new entry;
       which one is free. Elements of messages whose header is taken after
       the ``KEY_WRITE`` access is acknowledged and after every message open
       at that time has completed see the new entry.
   * - Completions of messages that share lines
     - In header order, each after its own lines are written.
   * - Register access while ``rst_n`` is asserted
     - The access is not acknowledged until ``rst_n`` has been released and
       the access has been carried out.
   * - Register access when ``reg_rst_n`` is asserted during it, before
       its ``reg_ack`` rises
     - The access is abandoned without ``reg_ack``. A write may or may not
       have taken effect. Each register then holds either its old or its new
       value.
   * - ``KEY_WRITE`` while elements are in flight
     - as for the key write above
   * - BIST started while messages are open
     - Not allowed. BIST overwrites every line slot and key entry; the core
       must be reset with ``rst_n`` and its keys written again afterwards.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every open message, combining entry and outstanding AXI4 transfer is
       abandoned without a completion. Counters, ``CTRL`` and key valid bits
       return to their reset values. ``msg_ready``, ``cpl_valid``, the AXI4
       valid and ready outputs stay low until the synchronized reset has
       ended. The first beat offered in the first cycle after that is taken
       when ``msg_ready`` is high, and is parsed as a header if
       ``msg_first`` is high. The TAP goes on, and a BIST run in progress is
       abandoned and reports not done. ``MBIST_STATUS`` then reads done as
       0, also after a completed run, so the result is read before the
       reset. The register port raises no ``reg_ack`` and takes no new
       request from the assertion of ``rst_n`` until two ``reg_clk`` cycles
       after its release. An access whose ``reg_ack`` rose before ``rst_n``
       was asserted was carried out before the reset, which may undo it.
       Any other access in progress is carried out again after the release
       and acknowledged once.
   * - ``reg_rst_n``
     - The register port's handshake returns to idle. ``reg_ack`` is low
       from the first ``reg_clk`` edge after the assertion until the reset
       ends; an acknowledge that rose before the assertion can still be seen
       at that edge. Traffic and the TAP go on. The register state in
       ``clk`` is kept.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset at once, with ``IDCODE`` in the
       instruction register, even with ``tck`` stopped. Traffic goes on, and
       so does a BIST run in progress.

Test
----

The test pins, the scan chains, the TAP and the memory BIST are defined in
the Test chapter.
