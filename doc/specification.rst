Specification
=============

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
splits them into 64-bit elements, combines updates to the same 64-byte line,
and performs one read-modify-write of a line per cycle on an AXI4 port to the
NIC's line cache. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C.

The block has two levels. The top, ``amo_top``, holds the stream parser, the
element distribution, the completion unit, the AXI4 port, the register port,
the TAP and the BIST collection. It places eight copies of the hardened slice
``amo_slice`` (``u_slice_0`` to ``u_slice_7``). What is seen at the top's
ports is defined in the Interface chapter; this chapter defines how the block
meets it.

Data flow
---------

The parser frames messages and issues up to four elements a cycle. An
element is accepted when it is issued. Each element goes to the slice chosen
by a hash of its line address. The slice checks the element's key and
bounds, finds or allocates a combining entry for its line, and merges the
operand into the entry's staging line. A closed entry reads its line over
AXI4, applies the staged operands in the RMW ALU, and writes the line back.
When every element of a message has been written or rejected in every slice,
the completion unit sends its completion.

Elements and hashing
--------------------

The element's line address is address bits 47:6 (42 bits) and its word is
bits 5:3. The slice is the XOR of the fourteen 3-bit groups of the line
address: ``line[2:0] ^ line[5:3] ^ ... ^ line[41:39]``. Addresses with bits
63:48 or 2:0 set are marked bad and go to the slice that the hash gives, which
rejects them.

The parser issues the elements of a message in groups of four, elements
``4g`` to ``4g+3``. A group never holds elements of two messages. Every group
carries the message's tag (its completion slot, 0 to 63), opcode and key, and
a last flag on the message's final group. A message with an invalid opcode is
issued as one group with no elements and the last flag set.

Parser
------

The parser keeps two address buffers of 16 entries, used alternately by
successive messages, and one operand buffer of eight entries. Hash, word and
bad flag are computed as an address beat is taken. Issue of a message starts
in the cycle after its first operand beat is taken, from that beat and the
operand buffer, and overlaps the header and address beats of the next
message. With 16-element messages the stream moves one beat a cycle and the
parser issues four elements in four of every five cycles.

The parser stalls the stream, not the issue, when the next message would
need an address buffer that is still issuing, or when 64 messages are open.
Issue stalls when a slice named by the group lacks credit.

Element distribution
--------------------

``element_dist`` loads the group into the broadcast register, with a 4-bit
lane mask for each slice, and drives it to all eight slices through repeated
wires with no further register. It keeps a credit count for each slice, 32 at
reset, which is the depth of the slice's ingress queue. A group is issued
only when every slice that it names has credit for its lanes; a slice returns
one credit for each element its queue releases.

Slice interface
---------------

All slice ports are in ``clk``. The slice takes ``rst_n`` already
synchronized and uses it synchronously.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Rule
   * - elements in
     - ``el_group``, ``el_last``, ``el_tag``, ``el_op``, ``el_key``,
       ``el_valid[3:0]``, ``el_line``, ``el_word``, ``el_bad``, ``el_operand``
     - ``el_group`` marks a group in this cycle, shown to every slice.
       ``el_valid`` is this slice's lane mask. Lane ``i`` uses
       ``el_line[42i+41:42i]``, ``el_word[3i+2:3i]``, ``el_bad[i]`` and
       ``el_operand[64i+63:64i]``. ``el_key`` is the header's bits 20:8,
       ``{key_tag, key_index}``.
   * - credit out
     - ``el_credit``
     - high for one cycle for each element that leaves the ingress queue
   * - key write
     - ``key_valid``, ``key_index``, ``key_data[92:0]``
     - ``key_data`` is ``{valid, tag[7:0], limit[41:0], base[41:0]}``, taken
       in any cycle
   * - control
     - ``close_age[7:0]``, ``slice_id[2:0]``
     - static during traffic; ``slice_id`` is tied at the top
   * - read requests
     - ``ar_in_*``, ``ar_out_*``, ``ar_hold``
     - a stage of the read request chain, described below
   * - write requests
     - ``wr_in_*``, ``wr_out_*``, ``wr_hold``
     - a stage of the write chain
   * - read data
     - ``rd_valid``, ``rd_slot``, ``rd_data``, ``rd_credit``
     - ``rd_valid`` is for this slice only. The slice buffers two beats and
       pulses ``rd_credit`` as each leaves its buffer.
   * - write response
     - ``bresp_valid``, ``bresp_slot``
     - for this slice only, taken in any cycle
   * - retire ring
     - ``ret_in_*``, ``ret_out_*``
     - a stage of the retire ring
   * - BIST
     - ``bist_start``, ``bist_done``, ``bist_shift``, ``bist_sin``,
       ``bist_sout``
     - described under Memory BIST
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains, stitched by the flow

Request chains
~~~~~~~~~~~~~~

Read requests and writes travel to ``axi_port`` along chains through the
slices, in the order ``u_slice_5``, ``u_slice_0``, ``u_slice_6``,
``u_slice_1``, ``u_slice_7``, ``u_slice_2``, ``u_slice_3``, ``u_slice_4``.
Each slice holds one register stage of each chain. In every cycle in which
``hold`` is low, a stage loads the upstream request if there is one, and
otherwise its own, if it has one ready and the passing wave is open to it.
While ``hold`` is high every stage keeps its contents and the slice inserts
nothing. The chain's first stage has its inputs tied off.

Each slice counts the cycles in which the chain's ``hold`` is low, modulo 16,
and all counts are equal because reset and ``hold`` reach every slice in the
same cycle. The count is 0 in the first cycle after reset. A request that
enters at chain position ``p`` (0 for
``u_slice_5`` to 7 for ``u_slice_4``) when the count is ``t`` travels in wave
``(t - p) mod 16``. Every wave has an owner position:

.. list-table::
   :header-rows: 1

   * - Waves
     - Owner position
   * - 0 to 7
     - 7 minus the wave number
   * - 8 to 15
     - 15 minus the wave number

A slice inserts its own request only into an empty wave whose owner is its
own position or a position ahead of it, because such a wave has already
passed its owner. Every position therefore owns two waves of 16, and every
position also takes the waves that the positions ahead of it leave empty.
Because the owners fall along the frame, a position meets its own wave just
before the waves left over by the positions ahead of it, and a leftover that
it has just taken does not keep it from its own wave.

One of the two waves of every owner is reserved, namely the wave whose bits
0 and 3 differ (waves 1, 3, 5, 7, 8, 10, 12 and 14). A slice whose last own
request entered the chain 16 or more clock cycles before, whether or not
``hold`` was low, may also take an empty wave of a position behind it, as
long as that wave is not reserved. Reserved
waves never follow each other at a position that may not take them, so
while ``hold`` is low a lone request waits at most one cycle for a wave,
and the read of a lone line enters the chain in the cycle in which its slot
is picked or in the next. The read of a lone line therefore follows
``CLOSE_AGE``, from 4 up, to within one cycle.

No slice ahead of a position can take its reserved wave, and a slice with
requests waiting takes nothing but its own waves and leftovers. A full
write register therefore enters the write chain within 16 cycles in which
``wr_hold`` is low. A slice with a read ready and fewer than 16 reads
outstanding enters a read within 17 cycles in which ``ar_hold`` is low,
because after a read its allowance is back to one read within two cycles.
When every slice has requests waiting, each position takes both of its own
waves in every 16 cycles. Both chains follow the same rules with their own
counts.

A slice reads the line of its read pick through a slot read port of its
own, so the RMW engine never keeps a read from its wave.

When it alone has work, a slice gets the rate that its own waves and the
leftovers of the positions ahead of it allow. Review case ``busy_slice``
puts every element on a line of its own and sends 640 lines to one slice at
a time, in 16-element messages with read and write latencies of 6 cycles.
The sweep column gives the range of the same measurement over read and write
latencies from 2 to 30 cycles, equal and unequal, messages of 1 to 16
elements, and runs of 640 and 1,280 lines.

.. list-table:: Lines per 1,000 cycles of a slice that alone has work
   :header-rows: 1

   * - Position
     - Slice
     - Review case
     - Sweep
   * - 0
     - ``u_slice_5``
     - 125
     - 125
   * - 1
     - ``u_slice_0``
     - 125
     - 125
   * - 2
     - ``u_slice_6``
     - 166
     - 149 to 187
   * - 3
     - ``u_slice_1``
     - 170
     - 160 to 250
   * - 4
     - ``u_slice_7``
     - 217
     - 187 to 250
   * - 5
     - ``u_slice_2``
     - 222
     - 200 to 250
   * - 6
     - ``u_slice_3``
     - 225
     - 199 to 250
   * - 7
     - ``u_slice_4``
     - 230
     - 199 to 250

From position 2 on, the rate depends strongly on the latencies and the
message size, by as much as 90 lines per 1,000 cycles at position 3 (160 to
250).

Position 1 gets no more than position 0 on the write chain, because its
leftover waves follow its own waves directly and the write register takes
two cycles to load again. Under uniform traffic each slice needs two waves
in 16, which every position owns. With lines at random, the block keeps at
least 980 line writes per 1,000 cycles, as a rate over 100,000 cycles or
more, at every read latency from 2 to 32 cycles (review case ``uniform``).
Over 16,000 cycles it can fall to about 950, because a slice at positions 0
and 1 takes no more than its own two waves in 16 and a group waits until
every slice it names has credit.

``axi_port`` raises ``ar_hold`` and ``wr_hold`` from registers, when its
queue for that channel has room for no more than the one request that may
already be on its way.

Retire ring
~~~~~~~~~~~

The completion unit sends a token for each message, in tag order, into a
ring through all eight slices and back: ``u_slice_0`` to ``u_slice_4``, then
``u_slice_7``, ``u_slice_6``, ``u_slice_5``. A token holds the tag, a count
and an error count. Each slice holds a token until every element of that
message in the slice has retired, adds its own counts and passes it on. A
stage takes a token only while its input register is empty, so the ring's
ready signals are registered at every slice boundary.

Slice
-----

Ingress and key check
~~~~~~~~~~~~~~~~~~~~~

``slice_ingress`` writes the valid lanes of a group into a 32-entry queue in
lane order and releases one element a cycle to the key stage. The queue holds
four lines of eight elements, so that a run of lines hashed to one slice does
not stop the issue to every slice while that slice merges them. An element that
meets an empty queue passes through its bypass in the same cycle. The slice
also records, for each tag, how many of its elements entered the slice, in
the pending table.

``key_check`` reads the key entry in the key stage, from two 32x46 SRAMs that
hold ``{tag[3:0], base}`` and ``{tag[7:4], limit}``; valid bits are
registers. A key write takes the SRAMs for one cycle and stalls the key stage
if an element needed them. The check of the Interface chapter is made in the
next stage.

Line slots
~~~~~~~~~~

A slice has 64 line slots. Slot ``s`` is row ``s`` of both line banks: bank 0
holds words 0 to 3, bank 1 words 4 to 7. Each slot has a tag (line address),
an opcode, a word mask, the tag of its oldest element, a predecessor pointer
and a tail bit, and is in one of these states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - free
     - unused
     - allocated by an element
   * - open
     - combining; takes merges of its line and opcode
     - closed by the close policy
   * - closed
     - waits for its predecessor to be freed and for the read chain
     - its read request enters the chain
   * - reading
     - read outstanding
     - read data is taken and the result is computed
   * - parked
     - result in the banks, waits for the write register
     - it is read out into the write register
   * - writing
     - result in the write register, or write outstanding
     - write response: freed

At most 16 slots are open and at most 16 are reading. The others hold lines
that wait for their read, their write or its response.

Hazard lookup and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hazard_lookup`` takes one element a cycle. It compares the element's line
against the tags of every slot that is not free and is the tail of its line,
which is at most one slot. A slot is the tail of its line while no later slot
has been allocated for the same line.

- The element merges when the tail slot is open and has the element's
  opcode. The word's mask bit is set.
- Otherwise it allocates a free slot: open, with the element's line, opcode
  and word, the element's tag as oldest, and the matched slot, if any, as
  predecessor. The new slot becomes the tail.
- A rejected element neither merges nor allocates.

The tags are registers, so an element allocated in one cycle is matched by
the next element in the following cycle. A slot whose write response arrives
in the lookup cycle is freed in that cycle, so the new slot gets no
predecessor. The lookup passes a first-update flag for the word to the
staging loop, because the mask bit is already set when the element merges. Allocation needs a free slot and
fewer than 16 open slots; otherwise the element waits in the stage and the
oldest open slot is closed at once.

This compares against all 64 slots rather than only open and reading ones.
It orders every entry of a line behind every older entry of that line, so a
read never passes an earlier read or write of its line, and no second compare
is needed when an entry closes.

Close policy
~~~~~~~~~~~~

Open slots are kept in allocation order. The oldest closes when it has been
open for ``CLOSE_AGE`` cycles, or at once when an element is waiting for a
slot. Once the oldest slot is due to close it takes no more merges, and later
elements of its line allocate a slot behind it, so that a stream of merges
cannot hold it open. A slot does not close while one of its elements, the
allocating one included, is between its lookup and its staging write.

Staging loop
~~~~~~~~~~~~

``staging_merge`` reads the element's half-line from its bank in the read
stage, merges the operand into the word in the merge stage, and stores the
half-line in the write stage. If the word's mask bit was clear before
this element, the merged word is the operand. Otherwise it is the operation
applied to the staged word and the operand, where swap keeps the operand.

Each bank has a held copy, a register with the last half-line stored for
that bank, its slot, a valid bit and a dirty bit. The write stage loads its
half-line into the held copy of its bank. It also writes the half-line into
the bank when no staging read or engine access needs that bank in the cycle,
and the copy is then clean. Otherwise the copy stays dirty and is written
into the bank in a later cycle in which neither needs the bank, unless the
write stage replaces it first. When the write stage stores a half-line for
another slot of a bank whose copy is dirty, the old copy is written into the
bank in that cycle and the new one stays dirty.

An element makes no bank read when the element in the merge stage, the
element in the write stage or the held copy of its bank is for its slot and
bank, and it then takes the newest of these in the merge stage. A held copy
does not count in a cycle in which the write stage stores into its bank. A
stream of elements on one half-line of each bank is therefore merged at one
element a cycle, in any order. When the element in the merge stage takes the
half-line from the write stage, the write stage stores nothing, because that
element stores the same half-line with both updates in the next cycle. Every
other element reads its bank in a cycle in which neither the engine nor the
write-back of a replaced held copy needs it.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank is single-port. In each cycle it goes, in order of priority, to:

#. the write-back of a dirty held copy that the write stage replaces with a
   half-line of another slot,
#. an access of the RMW engine, which uses both banks at once,
#. the staging read,
#. the write of the write stage or of a dirty held copy.

The RMW engine is granted a cycle only when the write stage replaces no
dirty held copy in it, and when no held copy is dirty for either slot that
the engine may take next, the parked slot that it would read out or the slot
at the head of its read buffer. Both slots are compared because the choice
between them is made late in the cycle. A result that goes straight to the
write register, and the read-out of a parked slot, use the banks in the grant
cycle alone. A result that will be parked writes them in its passes, so its
grant also needs the merge and write stages empty.
While the engine is waiting no element leaves the read stage, not even one
that makes no bank read, so it waits at most three cycles. Two of them come
from staging writes already past the read stage that replace dirty held
copies. The third comes when a dirty held copy names the slot that the idle
park pick or the head of an empty read buffer shows, because the grant
compares those slots without their valid bits.

While the engine is busy, an element that makes no bank read may leave the
read stage in any pass. An element that reads its bank may leave if the bank
is neither accessed by the engine in that cycle nor read by a later pass.
With two passes this allows bank 0 in the first pass of a result that goes
straight to the write register, either bank in its last pass, and bank 0 in
the last pass of a parked result. The read data appears only after the edge,
so the pass in progress still sees the staged line, and the element's
staging write falls after the engine's last pass. In a pass, no element
that reads its bank leaves the read stage while a second beat waits in the
engine's buffer, because its staging write could hold off the grant for
that beat.

RMW engine
~~~~~~~~~~

``rmw_engine`` issues the read of a closed slot that no longer waits for a
predecessor, oldest message first (see Slot order), while fewer than 16 slots
are reading, with ID ``{slice_id, slot}``. A slice inserts its own reads into the chain at no more
than one in ``READ_GAP`` cycles on average, which is the engine's time for a
line, one cycle more than its passes (3 with four lanes). This keeps read
data for one slice close to the rate at which its engine takes it, because a
burst of beats for one slice would fill the read buffer of ``axi_port`` and
stop read data for all. The slice keeps an allowance of two reads, which
refills by one read every ``READ_GAP`` clock cycles, whether or not
``ar_hold`` is high, so two reads may enter back to back. Their beats fit
the slice's own read buffer. A slice therefore retires at most one line in
three cycles at four lanes, not the one in two of requirement 2, and alone
no more than its chain position allows (Request chains). The eight slices
together still exceed the port's one line a cycle. A slot's wait is cleared
when its predecessor's write
response arrives, and the pointer is not looked at again, because the
predecessor's slot can be reused at once. When read data is
taken from the buffer it reads the slot's staged line from both banks, and
the ALU computes each word as the operation of the slot applied to the read
word and the staged word, where the mask bit is set; other words keep the
read data. ``ALU_LANES`` lanes each handle one word, so a line takes
``8/ALU_LANES`` cycles. When the slice's write register is free in the cycle
in which the staged line is read, the result is loaded straight into it and
the slot becomes writing. Otherwise the result is written into the slot
(parked). A parked slot, oldest message first, is read out into the write
register when that is free or in the cycle in which it enters the write
chain, before any further result is taken, and the slot becomes writing.
The write register enters the write chain with strobes from the mask. The write response frees the slot,
and any slot whose predecessor it was may then issue its read.

Slot order
~~~~~~~~~~

Reads and the read-out of parked slots both take the slot whose oldest
element belongs to the oldest message. Completions are sent in tag order
and a message completes only when its last line is written, so a slice that
serves younger lines first holds the 64 open messages up while the other
slices run out of work.

The age of a slot is its oldest tag minus ``age_base`` modulo 64.
``age_base`` is the tag of the retire token held by the slice, or the tag
after that of the last token to leave it (0 after reset). No element of a
tag is left in the slice once its token has passed, and a later message
that reuses the tag is the youngest, so every held element belongs to the
message of ``age_base`` or a later one, and a smaller age is an older
message. Equal ages go to the lower slot.
Both picks are made from the slot states and held in registers for one
cycle, so a slot can be taken one cycle after it has closed or parked, and
the slot taken in a cycle is left out of the pick made in that cycle.

Retire and the pending table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pending_table`` counts the elements of each tag that enter the slice at the
input register and writes the count into row ``tag`` of the 64x64 SRAM when
the message's last group passes, also for a count of zero. Rejected elements
set a count of errors, kept in registers. An element retires when it is
rejected, or when the write response of its slot arrives.

A message is retired in the slice when its last group has passed the input
register and no element of its tag is held in the input register, the
queue, the key and hazard stages, or as the oldest element of a slot. Only a
slot's oldest element needs a compare, because a slot never holds elements of
a tag older than its oldest. When the token of a retired message is at the
slice, the slice reads the row, adds the count and the errors to the token
and passes it on.

Completion unit
~~~~~~~~~~~~~~~

The completion unit holds the 64 open messages in a circular buffer, indexed
by tag, with the message identifier, the count and any opcode error. When a
token returns from the ring, its counts must equal the message's count. The
completion is then sent in tag order.

AXI4 port
~~~~~~~~~

``axi_port`` queues the read requests and writes from the chains, three deep,
and offers them on AR, and on AW and W together. Read data and write
responses are registered, decoded by the ID's slice field, and broadcast
along the spine with a valid for the named slice. ``axi_port`` keeps two read
credits for each slice. It holds up to six read beats and each cycle forwards
the oldest one whose slice has a credit, so that a beat for a busy slice does
not stop beats for the others. Beats for one slice keep their order.
``axi_rready`` falls when no more than one entry is free.

Pipeline and latency
--------------------

.. list-table:: One register load a row, for a lone element
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
   * - 0
     - broadcast register, as the parser issues the element
   * - 1
     - slice input register
   * - 2
     - ingress queue head, or its bypass
   * - 3
     - key SRAM read; element register of the key stage
   * - 4
     - key and bounds result, hazard lookup and allocation
   * - 5
     - staging SRAM read
   * - 6
     - merged word
   * - 7
     - staging write, into the held copy and the bank

An element is accepted in the cycle in which the parser issues it (cycle 0
above). A lone element that meets an empty queue and a free bank is merged
into its staging line at the end of cycle 7 after its acceptance.

The ingress queue releases one element a cycle, in issue order and in lane
order within a group. A burst is a run of elements into one slice that
keeps its queue from emptying. Element ``j`` of a burst, counted from 0 at
the burst's first element, is merged at the end of cycle ``7 + j`` after
the acceptance of that first element, and one cycle later for each bank
conflict or key write that the burst meets. Every element is merged 4
cycles after its release by the queue when it meets neither. The queue
holds 32 elements, so ``j`` is at most 31 within the credits of one slice.

Requirement 8's bound of nine cycles from accept to merge therefore holds
for a lone element and for the first three elements of a burst. A later
element of a burst waits in the ingress queue for the elements ahead of it,
and its bound is the ``7 + j`` above, which the own latency test and review
case ``latency`` check.

Register port
-------------

``reg_block`` crosses each access into ``clk`` with a four-phase handshake.
The ``reg_clk`` side holds address, direction and data stable and raises a
request level; ``clk`` synchronizes it, performs the access, holds the read
data in a register and raises an acknowledge level, which ``reg_clk``
synchronizes. Both sides then lower their levels. A core reset clears the
acknowledge level. A copy of ``rst_n`` in ``reg_clk`` (``u_core_sync``), set
at once and released two ``reg_clk`` edges after ``rst_n``, keeps the
``reg_clk`` side from taking an acknowledge or starting a request until
then. An access that the reset interrupts before its ``reg_ack`` is
therefore carried out again after the release and acknowledged once, which
is harmless because every access is idempotent. A key write is
broadcast to the slices as one ``key_valid`` cycle.

TAP and memory BIST
-------------------

``tap_ctrl`` holds the TAP state machine, the instruction register and
``tdo_en``, reset asynchronously by ``trst_n``, and the data registers. A
1 written by Update-DR of ``MBIST_START`` raises a request for one TCK
cycle, which ``mbist_top`` synchronizes into ``clk``. A rising edge of the
request starts a run. The request resets to 0 with ``trst_n``, so a TAP
reset never starts one.

``mbist_top`` pulses ``bist_start`` to all slices. Each ``slice_mbist`` runs
March C- on its five macros at once over 64 addresses; the 32-deep key macros
skip addresses 32 and above. Each collar compares a whole read word against
the background and reports a mismatch, and the controller records fail and
first failing address for each macro. When every slice shows done,
``mbist_top`` shifts the slices' 35-bit result registers out of the
``bist_sin``/``bist_sout`` chain, in the order ``u_slice_0`` to
``u_slice_7``, into a 280-bit result register and sets done. The hop from
``u_slice_4`` at the east end of the long arm to ``u_slice_5`` above its
west end is about 600 um, too long for one cycle behind the slice's clock to
``bist_sout``, so a register of the top shifts with the slices between them.
The chain is therefore 281 bits long, and ``mbist_top`` drops the bit that
this register holds when shifting starts. The TAP
captures done through a two-stage synchronizer in ``tck``, which ``trst_n``
clears, and the result register directly. The register has no reset and changes only while a run shifts, so
a capture that reads done as 1 reads that run's result, also in the two
``tck`` edges after a core reset has cleared done. Until done has been 1
since ``trst_n``, the TAP captures zeros in place of the result; since TCK
may stand still from power-up until the first scan, the synchronizer is
cleared by ``trst_n`` so that no value it came up with can count as a
finished run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - core
     - ``clk``
     - 1.25 ns
     - ``func``, ``mbist``
   * - core, scan shift
     - ``clk``
     - 10 ns
     - ``shift``
   * - register port
     - ``reg_clk``
     - 10 ns
     - all
   * - TAP
     - ``tck``
     - 20 ns
     - all

The clocks are asynchronous to each other in ``func`` and ``mbist``. In
``shift`` the tester drives ``clk`` and ``reg_clk`` in phase, the SDC times
them together, and lockup latches carry the chains between them.

``rst_n`` and ``reg_rst_n`` are released through a two-stage synchronizer in
their own clock, and ``rst_n`` also through one in ``reg_clk`` for the
register port, each bypassed by ``test_mode``. Every scanned register has a
synchronous reset or none. The TAP's state, instruction register and
``tdo_en`` are reset asynchronously by ``trst_n`` and are not scanned.

Clock gates are ``ICGx1`` cells inside ``clock_gate``, with the test enable
on ``scan_en``. Synchronizers are ``sync_2ff``.

Peak power
----------

The requirement defines peak power as every slice combining at full input
rate with every ALU lane busy on random operands. The stream carries at most
16 elements in five beats, 3.2 elements a cycle, and the AXI4 port performs
at most one line RMW a cycle, so no traffic keeps more merges or more lanes
busy across the block than the workload run (``test=workload``), which uses
16-element messages whose lines have every word updated. That run gives the
top's power.

One slice can be busier than the average. Its ingress releases one element
a cycle, and when the other slices are idle its RMW rate is set by its
chain position, from 125 lines per 1,000 cycles at positions 0 and 1 to as
many as 250 at positions 3 to 7 (Request chains). The engine's own bound is
one line in ``READ_GAP`` cycles, 333 per 1,000 with four lanes. The slice's
power comes from the run ``test=slicepeak``, which merges elements into
``u_slice_0`` (position 1) at the highest rate it accepts, one element a
cycle with every word of every line updated and random operands, so its
lines run at 125 per 1,000 cycles. A slice at positions 2 to 7 can retire
lines faster when each carries fewer elements. Which of the two loads draws
more power has not been measured. The top counts every slice copy at the
slice's power, so the drop at the top above any slice is bounded as far as
that run holds the peak.

The static drop limit of 3% per rail holds at 1.25 times peak power, which
is 2.4% at the simulated peak. It is shared out as 0.8% inside a slice and
1.6% at the top, because the two drops add.

Size
----

The requirement estimates a slice at about 25,000 cells and the top at about
14,000 of its own, about 214,000 cells as placed in all. The limits plan
50,000 cells for the slice and 28,000 for the top, and the size check of
sign-off allows 1.5 times these. The tables below count the synthesized
netlists of the current RTL with ``ALU_LANES`` at 4, and ``make size``
writes them again from ``build/``.

A cell is a standard cell of the netlist. Memories are counted apart, and
each slice instance of the top is counted in the slice's table. Synthesis
flattens the hierarchy and keeps the RTL names of registers and clock gates
only, so their counts by unit are exact. A logic cell is counted with the
unit whose registers, clock gates or memories it loads. Where it loads those
of several units, it goes to one of them that also feeds it, and among
several to the one with the most registers. The split of logic is therefore
close but not exact. The row "no unit" holds the tie cells and the buffers
of the scan outputs, which the flow replaces when it stitches the chains.

.. unit_size: amo_slice

Generated by ``scripts/unit_size.py`` from ``build/amo_slice/synth.v``.

.. list-table:: Cells of ``amo_slice`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Logic
     - Flops
     - Clock gates
     - Memories
   * - ``u_hazard``
     - 19,885
     - 14,929
     - 4,828
     - 128
     - 0
   * - ``u_rmw``
     - 12,544
     - 10,246
     - 2,292
     - 6
     - 0
   * - ``u_ingress``
     - 6,165
     - 1,387
     - 4,741
     - 37
     - 0
   * - ``u_staging``
     - 4,224
     - 3,267
     - 952
     - 5
     - 0
   * - ``u_pending``
     - 3,060
     - 2,614
     - 446
     - 0
     - 0
   * - ``u_key``
     - 2,589
     - 2,421
     - 167
     - 1
     - 0
   * - ``u_bank0``
     - 996
     - 995
     - 1
     - 0
     - 1
   * - ``u_bank1``
     - 839
     - 838
     - 1
     - 0
     - 1
   * - ``u_mbist``
     - 275
     - 214
     - 61
     - 0
     - 0
   * - ``u_key_low``
     - 111
     - 109
     - 2
     - 0
     - 1
   * - ``u_key_high``
     - 88
     - 86
     - 2
     - 0
     - 1
   * - ``u_pending_ram``
     - 75
     - 74
     - 1
     - 0
     - 1
   * - own registers
     - 8
     - 0
     - 8
     - 0
     - 0
   * - no unit
     - 9
     - 9
     - 0
     - 0
     - 0
   * - total
     - 50,868
     - 37,189
     - 13,502
     - 177
     - 5

.. unit_size: end

.. list-table:: What the registers of the slice hold
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_hazard``
     - the 64 line slots (line 42 bits, word mask 8, oldest tag 6, opcode 3,
       predecessor 6, state 3, tail and predecessor valid), the open order of
       16 slots with their allocation times, the registered free, read and
       park picks
   * - ``u_rmw``
     - the read buffer of two 512-bit beats, the write register with its
       line, mask and slot, one stage of the write chain (512-bit data) and of
       the read request chain, the pass sequencer, wave counts and read
       allowance
   * - ``u_ingress``
     - the 32-entry queue of 132-bit elements (line, word, bad flag, operand,
       tag, opcode and key), the input register of four lanes and the
       pointers
   * - ``u_pending``
     - the error counts of the 64 tags, a last-group flag per tag, the
       running count and the retire token's input and read stages
   * - ``u_staging``
     - the read, merge and write stages of the staging loop, with the operand
       and the merged half-line (256 bits), and a held copy of 256 bits per
       bank with its slot, valid and dirty bits
   * - ``u_key``
     - the key stage's element register and the 32 key valid bits
   * - ``u_mbist``
     - the March C- sequencer and the 35-bit result register
   * - ``u_bank0`` to ``u_key_high``
     - the fail flag of each collar, and the skipped read of the 32-deep key
       macros
   * - own registers
     - the ``close_age`` register

.. unit_size: amo_top

Generated by ``scripts/unit_size.py`` from ``build/amo_top/synth.v``.

.. list-table:: Cells of ``amo_top`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Logic
     - Flops
     - Clock gates
     - Memories
   * - ``u_axi``
     - 10,612
     - 5,006
     - 5,593
     - 13
     - 0
   * - ``u_parser``
     - 3,340
     - 674
     - 2,660
     - 6
     - 0
   * - ``u_dist``
     - 3,097
     - 2,552
     - 544
     - 1
     - 0
   * - ``u_completion``
     - 2,520
     - 1,031
     - 1,425
     - 64
     - 0
   * - ``u_regs``
     - 1,336
     - 980
     - 356
     - 0
     - 0
   * - ``u_tap``
     - 1,211
     - 912
     - 299
     - 0
     - 0
   * - ``u_mbist``
     - 665
     - 367
     - 298
     - 0
     - 0
   * - ``u_core_reset``
     - 5
     - 3
     - 2
     - 0
     - 0
   * - ``u_port_reset``
     - 5
     - 3
     - 2
     - 0
     - 0
   * - own registers
     - 3
     - 2
     - 1
     - 0
     - 0
   * - no unit
     - 65
     - 65
     - 0
     - 0
     - 0
   * - total
     - 22,859
     - 11,595
     - 11,180
     - 84
     - 0

.. unit_size: end

.. list-table:: What the registers of the top hold
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_axi``
     - the read beat buffer of six 512-bit beats with ID and age order, the
       read data register on the spine (512 bits), the write queue of three
       lines and the read request queue, the read credits of the slices
   * - ``u_parser``
     - two address buffers of 16 entries of 49 bits, two operand beats of
       512 bits, and the header records of two messages
   * - ``u_completion``
     - the 64 open messages (identifier, count and opcode error), the ring
       stages and the completion register
   * - ``u_dist``
     - the broadcast register of four lanes and the credit counts of the
       eight slices
   * - ``u_regs``
     - the four 32-bit counters, the key and ``CTRL`` registers, the held
       access and read data of each clock
   * - ``u_tap``
     - the 281-bit data register, the instruction register and the state
   * - ``u_mbist``
     - the 281-bit result chain, the shift count and the start request
   * - own registers
     - the BIST chain's register between ``u_slice_4`` and ``u_slice_5``

.. unit_size: total

Generated by ``scripts/unit_size.py`` from ``build/amo_slice/synth.v``,
``build/amo_top/synth.v`` and the sign-off reports
``build/signoff/amo_slice/report.json``,
``build/signoff/amo_top/report.json``.

.. list-table:: Cells of the block
   :header-rows: 1

   * - Level
     - Copies
     - Synthesized cells
     - Flops
     - Placed cells
     - Cells over all levels
   * - ``amo_slice``
     - 8
     - 50,868
     - 13,502
     - 61,474
     - 50,574
   * - ``amo_top``
     - 1
     - 22,859
     - 11,180
     - 52,186
     - 427,329
   * - block
     - 
     - 429,803
     - 119,196
     - 543,978
     - 427,329

.. unit_size: end

The synthesized block, 429,803 cells, is about 2.0 times the estimate of
214,000 cells as placed, before layout adds any cell. Flops are 27% of the
slice and half of the top, and most of them hold state that the function
defines in full width. Of the slice's 13,502 flops, 4,828 hold the 64 line
slots, their open order and the picks, and 4,741 hold the ingress queue of
four lines of eight elements, which keeps a run of lines to one slice from
stopping the issue to the others. The logic of ``u_hazard`` is the largest in
the slice because every element is compared against the lines of all 64
slots, both age picks search all 64 slots, and the slot read port selects a
line from any of them. ``u_rmw`` holds two full read beats, the write
register and a 512-bit stage of the write chain. ``ALU_LANES``, which the
requirement names as the main lever on size, moved the slice by 1,732 cells
between four and eight lanes in the first synthesis, so the lanes are a small
part of ``u_rmw``. At the top, ``u_axi`` holds six read beats and three write
lines, and ``u_parser`` and ``u_completion`` hold the buffers and the 64
open messages that the Parser and Completion unit sections give.

Layout adds cells to every level. The routed slice of run 31 has 61,474
standard cells against 50,868 synthesized. Most of the difference is hold
buffers (3,101 cells) and the buffers and inverters of repair and the clock
tree. Eight slices as placed therefore hold 491,792 cells, 2.3 times the
estimate for the whole block before the top's own cells. The final
netlists of run 31 hold 543,978 cells without fill, tap and decap cells:
61,474 in each slice and 52,186 in the top (4,697 of them hold buffers),
against the estimate of about 214,000 (counted by the SLVT share check, Own
checks chapter). The sign-off's count over all levels, 427,329, leaves
buffers and ties aside as its size check does.
