Ordering models
===============

The ordering protocol of ``amo_slice`` is described by two Murphi models and
checked exhaustively with rumur. The message model follows the line slots
through their states and the messages they exchange with the line cache. The
pipeline model follows the slice cycle by cycle, from hazard lookup through
the staging loop and the RMW engine to the write response. Both are built
from the Specification (Line slots, Hazard lookup and allocation, Close
policy, Staging loop, Bank arbitration, RMW engine, AXI4 port, Request
chains) and from the Interface chapter (Ordering and meeting requests).

``make -C murphi model``, which the top-level build calls, generates each
checker, compiles it with ``-O2 -mcx16`` and runs it on four threads. Output
is placed in ``build/murphi``. The target fails when a checker reports a
failed invariant or assertion, an error statement, a deadlock, a read of an
undefined value or a cover property that was never reached.

Message model
-------------

The message model has three line slots, two lines of two words, an open limit
of two and a reading limit of one. Each rule is one event, and the checker
tries every order of events.

.. list-table::
   :header-rows: 1

   * - Rule
     - Event
   * - element
     - Hazard lookup of the next element. It merges into the open tail slot
       of its line if the operation matches, and otherwise allocates the
       lowest free slot, with the tail as predecessor.
   * - close oldest open
     - The close policy, at any time. This covers every ``CLOSE_AGE`` and
       the close forced by a waiting element.
   * - issue read
     - The lowest closed slot whose predecessor has been released sends AR,
       while fewer slots than the limit are reading.
   * - cache returns read data
     - The line cache answers any outstanding read with the line's current
       value, in any order across IDs, when the read buffer has room.
   * - rmw parks result
     - The RMW engine combines the beat at the head of the read buffer with
       the staged words and parks the slot.
   * - write register loads, write enters chain
     - Any parked slot is read out and sent on AW and W.
   * - cache serves write
     - The line cache writes the strobed words, in any order across IDs,
       and returns B.
   * - write response taken
     - B frees the slot and releases the slot that waits for it.
   * - restart
     - A drained run starts again from reset.

Outstanding messages are kept in arrays indexed by ID, so a request whose ID
is still outstanding is reported instead of overwritten. The following are
error statements in the model.

.. list-table::
   :header-rows: 1

   * - Error
     - Raised when
   * - read ID reused while outstanding
     - a slot sends AR while its previous read is outstanding
   * - write ID reused while outstanding
     - a slot sends a write while its previous write or B is outstanding
   * - read meets an outstanding access of its line
     - the line cache serves a read while another read or write of the
       line is outstanding
   * - write meets an outstanding access of its line
     - the line cache serves a write while another read or write of the
       line is outstanding
   * - unexpected read data
     - read data arrives for a slot that is not reading
   * - unexpected write response
     - B arrives for a slot that is not writing

A free run takes four elements, each on either line and word, as add 1,
min 2 or swap 5, on a memory that holds 3 in every word. Each of the two
review cases (see Review cases) is a run of its own.

The message model leaves out all timing, so it also explores orders of
events that the pipeline cannot produce. It does not describe the staging
loop, bank arbitration, the request chains, the key check, retire, RRESP and
BRESP errors, or reset during traffic. AW and W are taken as one message.
A single slice is modelled, because a line belongs to exactly one slice and
slices never share an ordering decision.

Pipeline model
--------------

The pipeline model has one rule, a clock cycle, which updates every register
from the values at the start of the cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - key
     - element register of the key stage, looked up in the next cycle
   * - lookup
     - element that has merged or allocated and waits to enter the read
       stage
   * - merge
     - element and the half-line read from its bank, or no half-line when
       the element takes it from the write stage or the held copy in this
       cycle
   * - write
     - element and merged half-line, stored in this cycle unless the element
       in the merge stage has taken it
   * - held copy
     - the last half-line stored, with its slot and a valid and a dirty bit
   * - last beats
     - slots of the last two beats to enter the read buffer
   * - read buffer
     - two beats of read data
   * - RMW result
     - line computed by the ALU, waiting to go to the write register if that
       was free at the staged read, or to be written into its slot
   * - write register
     - result or parked slot read out for the write chain, with its data
   * - read-out capture
     - set in the cycle after the read-out of a parked slot, in which the
       line is captured into the write register and the RMW engine makes no
       request
   * - read pick, park pick
     - oldest closed slot that waits for no predecessor, and oldest parked
       slot, chosen from the state at the start of the previous cycle

The parameters of the cycle rule are the inputs that the rest of the chip
chooses in that cycle: whether an element arrives and which one, whether the
oldest open slot reaches its close age, which reading slot gets its read
data, which writing slot gets its write response, and whether each request
chain takes the slice's request. Every combination is explored.

The model has four line slots, two lines, and words 0 and 1, which are both
in bank 0. The open limit is three and the reading limit two. In earlier
runs with an open limit of two, at three and at four slots, the RMW engine
was never held off by an eviction, and the wait of finding 4 needs three
open entries of one line behind a reading one. ``ALU_LANES`` is 8,
so the ALU takes one cycle. A free run takes five elements from add 1 to
word 0 or word 1 of line 0, min 2 to word 0 of line 0 and add 1 to word 0 of
line 1. The review cases are runs of their own.

Read data cannot return sooner than the chain, the port and the line cache
allow. For ``u_slice_4``, which is next to the port, a request loaded into
the slice's chain stage at the end of cycle ``c`` is in the port queue at
the end of ``c+1`` and completes its AR handshake in ``c+2``. The line cache
can answer in ``c+3``, the port registers the beat, and ``rd_valid`` is seen
in ``c+4``, so the beat is in the read buffer at the end of ``c+4`` and the
RMW engine can use it in ``c+5``. The model allows read data in ``c+4`` or
any later cycle. A write response is allowed from the cycle after the write
entered the chain, which is earlier than the port can deliver it and only
adds behaviour. A write carries the line held in the write register when it
entered the chain, and the line cache stores it at the write response.

The picks follow the allocation order, which the ghost relation records,
because elements reach a slice in message order and a slot's oldest element
is the one that allocated it. The RTL compares tags against the tag of the
last retire token instead. Both give the same order within one slice, and
the retire ring is not modelled. The write stage stores its half-line into
the held copy, and also into the bank in a cycle in which no staging read or
engine access needs the bank. A dirty copy is written into the bank in the
next such cycle, or at once when a half-line of another slot replaces it. An
element on the slot of the merge stage, the write stage or the held copy
makes no bank read and takes the newest of these. The RMW engine waits while
the held copy is dirty for its parked slot or the head of the read buffer.
As in the RTL, these slot numbers are compared even when they name no entry,
and they are then the highest slot and the slot of the beat before last
(finding 4). The staged read of a result that will be parked also waits for
the merge and write stages to empty. A parked slot becomes writing when it
is read out, also in the cycle in which the write register enters the
chain.

The pipeline model leaves out the ingress queue, the key check and key
writes, so an element reaches the key register at most once a cycle with no
further stall. Bank 1 and its held copy are not modelled, so neither is a
write-back in one bank next to a staging read in the other. ``ALU_LANES``
below 8, retire, the pending table, RRESP and BRESP errors and reset during
traffic are left out. The request chains are free to hold the slice's
request for any number of cycles, so fairness between slices is not checked.
With two lines no more than two slots can read at once, so the reading limit
never stalls here and is covered by the message model instead.

With one pass, the RMW engine holds the bank in the pass of a parked result,
and in the pass of any result while another beat waits, as in the RTL. An
element that makes no bank read leaves the read stage in any pass. In the
cycle after the read-out of a parked slot, in which the line is captured,
the engine makes no request. The RTL also limits a slice's own read requests
to an allowance of two that refills by one every three cycles, and inserts
them and its writes only in the waves of the chains' frame that its position
may take. Neither is in the pipeline model. The allowance and the frame only
delay issue, which the model's free choice of admission to the chains
already covers. The staging reads in the two passes of four ALU lanes are
covered by the testbench and the slice tests of the findings, not by this
model.

Decisions
---------

The Specification leaves the following open. The models take the reading
given here.

.. list-table::
   :header-rows: 1

   * - Subject
     - Reading in the models
   * - Reading limit
     - The Specification (Line slots) allows at most 16 reading slots but
       gives no mechanism. A closed slot does not issue its read while the
       limit is reached.
   * - Release of a successor
     - The write response clears the waiting flag of every slot whose
       predecessor pointer names the freed slot. The pointer is not looked
       at again. See finding 1.
   * - Predecessor freed during lookup
     - An element that allocates in the cycle in which its matched tail
       slot takes its write response allocates with no predecessor. See
       finding 2.
   * - Extent of the staging loop
     - For the close policy an element is in the staging loop from the
       cycle of its hazard lookup until its staging write. See finding 3.
   * - First update of a word
     - The merge stage must know whether the word's mask bit was clear
       before this element. The lookup sets the bit two cycles before the
       merge, so the lookup passes a first-update flag along with the
       element.
   * - Free slot chosen
     - Lowest free slot. A slot freed in a cycle can be allocated from the
       next cycle.
   * - Accesses of the RMW engine
     - In order of priority: the result write, the read-out of a parked
       slot into the write register, the read of a new line's staged words,
       as in the RTL. The pipeline model reads out the oldest parked slot,
       the message model any parked slot. The write register is loaded when
       it is empty at the start of the cycle or enters the write chain in
       it.
   * - Slot order
     - The pipeline model issues reads and read-outs oldest entry first,
       from picks registered a cycle earlier. The message model issues the
       lowest closed slot, since it explores every order of the other
       events anyway.
   * - Read credits
     - A beat may enter the read buffer in the cycle in which the RMW engine
       takes one out.
   * - Line cache
     - Read data holds the line's value in the cycle the beat is taken. A
       write takes effect in the cycle its response is returned.
   * - Values
     - Words hold 0 to 31 and add wraps at 32. Min is unsigned, because the
       signedness of min does not affect ordering.

Invariants
----------

Every invariant is checked in every reachable state. A slot's own fields are
undefined while it is free, and stage fields are undefined while the stage
is empty, which keeps the state count down and turns a use of stale data
into a read of an undefined value. A ghost relation records, for each pair
of live slots, which was allocated first.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Kind
     - Models
     - Statement
   * - one tail per live line
     - ownership
     - both
     - a live slot is the tail of its line exactly when no live slot of the
       line was allocated after it
   * - predecessor is the next older entry of the line
     - ownership
     - both
     - a waiting slot's predecessor is live, older and of the same line
   * - free slots hold no references
     - ownership
     - message
     - no message or write register names a free slot
   * - messages match the slot state
     - ownership
     - message
     - AR names a reading slot, a write or B a writing slot, the write
       register a parked slot
   * - staging elements belong to open slots of their operation
     - ownership
     - pipeline
     - the lookup, merge and write stages hold only elements of open slots
       with the element's operation
   * - buffer, rmw and write register hold their own slots
     - ownership
     - pipeline
     - read buffer entries and the RMW result belong to reading slots, the
       write register to a writing slot
   * - picks hold entries in their state
     - ownership
     - pipeline
     - the read pick names a closed slot that waits for no predecessor, the
       park pick a parked slot
   * - open and reading limits
     - limits
     - both
     - no more open or reading slots than the limits
   * - dirty held copy belongs to a slot not yet read by the rmw engine
     - ownership
     - pipeline
     - a dirty held copy is valid, belongs to an open, closed or reading
       slot, and is not of the slot whose result the RMW engine is writing
   * - rmw engine waits at most three cycles
     - arbitration
     - pipeline
     - A request of the RMW engine is refused in at most three cycles in a
       row. The bound is that of the RTL (finding 4), and the counter that
       the model keeps can reach four.
   * - two accesses of the bank in one cycle
     - arbitration
     - pipeline
     - An assertion checks in every cycle that at most one of a write of the
       held copy or the write stage, an access of the RMW engine and a
       staging read uses the bank.
   * - no entry passes an older entry of its line
     - order
     - both
     - A reading, parked or writing slot has no older live slot of its
       line. An assertion makes the same check as each read is issued.
   * - line read for the rmw engine while it is staging
     - order
     - pipeline
     - An assertion checks that the RMW engine never reads the staged
       words of a slot that has an element between lookup and staging
       write.
   * - line read for the rmw engine while its held copy is dirty, parked
       line read out while its held copy is dirty
     - order
     - pipeline
     - Assertions check that the bank holds the newest half-line when the
       RMW engine reads the staged words of a slot or reads out a parked
       slot.
   * - rmw result parked under a dirty held copy
     - order
     - pipeline
     - An assertion checks that a later write-back of the held copy cannot
       overwrite a parked result.
   * - held copy compared with a read buffer entry never written
     - arbitration
     - pipeline
     - An assertion checks that a request of the RMW engine with an empty
       read buffer and a dirty held copy never meets a buffer entry that no
       beat has written since reset. The RTL does not reset the slot field
       of the buffer, so such a compare would be unknown in simulation.
   * - memory equals stream order once a line is idle
     - data
     - both
     - once no slot holds the line, every word equals a reference memory
       to which each element was applied at its hazard lookup, which is
       stream order within a slice
   * - review case reaches 18, add then min reaches 7
     - data
     - both
     - the final memory of the review cases
   * - deadlock
     - deadlock freedom
     - both
     - no reachable state in which every enabled rule leads back to the
       same state

A drained run restarts from reset, so a run that cannot finish is the only
state that stutters. The stream is bounded, so a run whose slots wait on each
other ends in such a state once its elements are used up. Livelock, a cycle
of distinct states that never drains, is not checked.

Cover properties check that the interesting states are reached. In the
message model they are the two review situations, two lines live at once
and a read held by the reading limit. The pipeline model's covers are
listed below with the number of states that reached each in the run of Run
figures.

.. list-table::
   :header-rows: 1

   * - Cover
     - States
   * - second add allocates behind a reading entry
     - 30
   * - second add closed while the first is outstanding
     - 6
   * - add and min entries open together
     - 8
   * - min entry closed behind a writing add entry
     - 2
   * - merge forwarded from the write stage
     - 234,950
   * - merge forwarded from the held copy
     - 368,709
   * - element forwarded without a bank read
     - 211,889
   * - element takes the half-line stored in the same cycle
     - 220,117
   * - element forwarded from the held copy during a pass
     - 9,968
   * - staging read held off by the rmw engine
     - 835,599
   * - rmw engine held off by an eviction
     - 12,898
   * - rmw engine held off by a held copy of a slot that it does not take
     - 43,996
   * - rmw engine waits two cycles
     - 91,133
   * - rmw engine waits three cycles
     - 10,617
   * - half-line carried by the next element
     - 234,950
   * - held copy left dirty
     - 219,788
   * - dirty held copy written in a quiet cycle
     - 82,394
   * - held copy written over by the rmw engine
     - 949,274
   * - slot allocated again while the held copy names it
     - 302,651
   * - element takes a held copy of an earlier allocation
     - 89,914
   * - element takes a held copy written over by the rmw engine
     - 15,550
   * - parked line read out as the write register leaves
     - 238,930
   * - older closed entry picked ahead of a lower slot
     - 40,663
   * - rmw result sent straight to the write register
     - 1,730,798
   * - rmw result parked behind a full write register
     - 360,164
   * - element waits for a slot
     - 278,821
   * - read buffer full
     - 96

At this size the read buffer fills only because the flush on a stale slot
number (finding 4) holds off the engine. With the flush qualified by the
valid bits it never fills.

The flush for a dirty held copy of the slot that the engine is about to
read is not covered, and the model has no cover for it. The slot's first
request comes at least eight cycles after its last staging write, because
the slot closes, is picked, issues its read and waits for the read latency.
The copy stays dirty only if each cycle in between is taken by an engine
access or a staging read of another slot, and each such read evicts the
copy two cycles later. Engine accesses alone would need beats of other
lines and parked results on further lines, which two reading slots and two
lines cannot supply, so the case is out of reach at this size. It is not
unreachable in the RTL, whose 16 reading slots can keep the engine busy
that long. The three assertions on a dirty held copy of the line that the
engine reads therefore never see that case (Seeded faults). Whether the
testbench reaches it has not been checked.

Findings
--------

Findings 1 to 3 are counterexamples to a literal reading of the
Specification. The committed models take the reading in Decisions, under
which every check passes. The testbench cases that reproduce them are in
Model counterexamples. Finding 4 is a bound of the RTL that is looser than
the Specification states, and the model checks the RTL's bound.

1. Predecessor slot reused
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Specification (RMW engine) issues the read of a closed slot "whose
predecessor has been freed". If that is read as a test of the predecessor
slot's state, the pointer goes stale when the predecessor is freed and its
slot is allocated again before the successor issues its read. The checkers
found a deadlock in both models. In the pipeline model an add entry and a
min entry of one line are open together. The add entry is written and
freed while the min entry is still open. A later add to the line finds the
min entry as tail, allocates the freed slot, which is the lowest free one,
and names the min entry as its predecessor. The min entry then waits for
its own successor, and neither reads again.

The models release a successor when the predecessor's write response
arrives, and ignore the pointer afterwards. The Specification should say
that the write response clears the successor's wait, and that the pointer
is not compared with slot states.

2. Allocation in the cycle of the predecessor's write response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the release of finding 1, an element whose hazard lookup falls in the
cycle in which its tail slot takes its write response still sees the tail
in the slot registers. It allocates with that slot as predecessor, the
release has already passed, and the new slot waits forever. The checker
found this deadlock in the first review case, when the add of 3 reaches
lookup in the cycle of the write response of the add of 5. Memory stays at
15.

The models allocate with no predecessor when the matched tail takes its
write response in the same cycle. The Specification (Hazard lookup and
allocation) should state this bypass, or state that the lookup ignores a
tail slot whose write response is being taken.

3. Close while an element is on its way to the staging write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Specification (Close policy) keeps a slot open while an element that
merged into it is still in the staging loop, and (Staging loop) names the
read, merge and write stages. Two cases escape that rule. An element can
merge in the very cycle in which the slot closes, and an element that has
merged waits in the lookup register, outside the read stage, while its bank
is written or the RMW engine waits. In both cases the slot closes, its read
returns at the minimum latency, and the RMW engine reads the staged words
before the element's staging write. The RMW engine is held off by staging
writes but not by an element that has yet to enter the read stage. The
checker found the RMW engine reading a slot with an element between lookup
and write, and a lost update in memory, with ``CLOSE_AGE`` at its reset
value of 16 and the chains never holding. The element is held off by one
staging write of another line's entry and by the RMW engine's three
accesses for a line whose data returned just before.

The models count an element as in the staging loop from the cycle of its
hazard lookup until its staging write. The Specification should say so.

4. RMW engine waits three cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Specification (Bank arbitration) bounds the engine's wait for a grant at
two cycles, one for each staging write that can evict a dirty held copy
after the engine has started to ask. In the RTL the flush compares the
dirty held copies with ``park_slot`` and ``head_slot`` without their valid
bits, ``park_ready`` and the read buffer's valid bit. With nothing parked,
``park_slot`` is the highest slot (63 in the RTL), and the head of an empty
read buffer is the entry that the next beat overwrites, which holds the
beat before last. A dirty held copy of an open slot with such a number
holds off the grant for one more cycle after the two evictions.

The checker found a wait of three cycles at 190,148 states, with the chains
never holding, on one line and four slots:

#. Slot 0 takes add 1 on words 0 and 1, closes and issues its read.
#. Add 1, min 2 and add 1 on word 0 allocate slots 1, 2 and 3, each
   behind the one before. Slot 1's staging write falls in the cycle of slot
   2's bank read, so its held copy stays dirty.
#. Slot 0's beat enters the read buffer. In the next cycle the engine asks
   for its staged read and waits while the write stage stores slot 2, which
   evicts slot 1's copy, then slot 3, which evicts slot 2's.
#. In the third cycle the stages are empty, nothing is parked, and the
   dirty copy of slot 3 matches the park pick, which reads as slot 3. The
   copy is drained and the engine is granted a cycle later.

No data check fails, and the cost is one cycle of the engine. The RTL is
kept as it is. The model compares the same slot numbers, and its invariant
states three cycles. The full run of Run figures reaches three (cover
"rmw engine waits three cycles") and never four. Runs with the flush
qualified by the valid bits, and with only the idle park value left out,
each found no wait of three cycles in 16,815,993 states, so the idle park
value is the cause. Three cycles is the bound to state in the
Specification. A testbench case for the RTL, in which slots 61 to 63 are
allocated behind a reading slot so that slot 63 matches the idle park
value, has not been run.

Reading limit
~~~~~~~~~~~~~

The Specification (Line slots) limits reading slots to 16 without saying
how. This is a gap, not a counterexample, and is listed under Decisions.

Review cases
------------

Two cases from review run as scenarios of both models, each with word 0 of
line 0 holding 10.

.. list-table::
   :header-rows: 1

   * - Case
     - Elements
     - Required result
     - Result
   * - second add behind an outstanding read
     - add 5, then add 3, to word 0 of line 0
     - The add of 3 allocates a new entry behind the first, which closes
       but does not read before the first is written. Memory reaches 18.
     - Passes in both models, and both situations are covered.
   * - two combining entries for one line
     - add 5, then min 7, to word 0 of line 0
     - Separate entries are written in stream order. Memory reaches 7.
     - Passes in both models. Both entries open together, and the min entry
       closed behind the writing add entry, are covered.

With the literal reading of finding 2 the first case deadlocks, as noted
above.

Slice tests of the findings
---------------------------

The cases of Model counterexamples run against the RTL of ``amo_slice`` in a
slice-level testbench, ``tests/model_cases/run.sh``, which builds it with
Verilator. The testbench plays the part of ``axi_port`` and the line cache.
Read data is driven three cycles after the request is seen on
``ar_out_valid``, and the write response one to three cycles after the write
is seen on ``wr_out_valid``. Every case point starts from reset, ends when
every slot is free and all retire tokens are back with a count of one, and
fails on a watchdog of 3,000 cycles.

The cycle of the write response is measured in a first run of each case
without the late elements, and the late elements are placed relative to it.
Each case is swept over 13 cycles or more, and for every write response
latency. Internal counters prove that the critical coincidence was hit.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Coincidence counted
     - Points
     - Hits
     - Result
   * - 1
     - predecessor slot reused
     - the last add allocates the freed slot 0 behind the open min slot,
       whose predecessor pointer still names slot 0
     - 117
     - 24
     - passes, line A ends at 3 and 5
   * - 2
     - lookup in the cycle of the predecessor's write response
     - lookup of the add of 3 with ``bresp_valid`` for its tail, and with the
       release of the tail one cycle later
     - 21
     - 3 and 3
     - passes, word 0 ends at 18
   * - 3
     - merge in the closing cycle
     - lookup of the last element while its tail slot is due to close
     - 39
     - 3
     - passes, line A ends at 5 and 4, line B at 5
   * - 3
     - merged element waiting outside the read stage
     - the close of line B's slot deferred while a merged element is in the
       staging loop
     - 39
     - 15
     - passes, words end at 2 and 5

Case 1 differs from the model trace in two ways. The lookup holds its pick
of a free slot until an allocation uses it, rather than taking the lowest
free slot in every cycle, so slot 0 is reused only after one more element
(on line B) has taken the held pick. The min element is also placed 12 to 16
cycles before the write response instead of 18, so that it is still open
when slot 0 can be reused.

The testbench also checks, in every cycle of every point, that no element
merges into a slot in the cycle in which it closes, that the RMW engine
never reads the staged words of a slot with an element between lookup and
staging write, and that a closed slot without a predecessor issues its read
within 64 cycles. The line cache model flags a read or write that meets an
outstanding access of its line. With one expected value changed (18 for 19
in case 2) the run reports 21 failures and exits non-zero.

Seeded faults
-------------

Each model was run once with a rule broken on purpose, and with the checks
that would have fired first taken out where a later check was to be shown.
These edits are not committed. States is the count at which the checker
stopped, which varies a little from run to run on four threads. The message
model has not changed since its rows were measured. The pipeline model's
rows were measured on the committed model, with four slots and an open
limit of three.

Every check was seen to fail except the assertions on a dirty held copy of
the line that the RMW engine reads (line read for the rmw engine while its
held copy is dirty, parked line read out while its held copy is dirty, rmw
result parked under a dirty held copy). They guard the case that is out of
reach at this size (Invariants), so none of them was seen to fire, and with
the flush taken out no invariant or assertion fails over the full state
space.

.. list-table:: Message model
   :header-rows: 1

   * - Change
     - First check to fail
     - States
   * - predecessor tested by slot state (finding 1)
     - predecessor is the next older entry of the line
     - 118
   * - as above, that invariant taken out
     - deadlock
     - 1,000
   * - slot freed as its write enters the chain
     - free slots hold no references
     - 103
   * - as above, ownership and data invariants taken out
     - unexpected write response
     - 107
   * - slot left parked when its write enters the chain
     - messages match the slot state
     - 102
   * - slot left closed when its read is issued
     - read ID reused while outstanding
     - 64
   * - as above, the ID check taken out
     - unexpected read data
     - 57
   * - write register sent twice
     - write ID reused while outstanding
     - 102
   * - reading limit ignored
     - open and reading limits
     - 384
   * - predecessor wait dropped
     - assertion at read issue
     - 97
   * - as above, assertion taken out
     - no entry passes an older entry of its line
     - 99
   * - as above, order invariant taken out
     - read meets an outstanding access of its line
     - 171
   * - as above, line cache checks taken out
     - one tail per live line
     - 198
   * - as above, tail invariant taken out
     - memory equals stream order once a line is idle
     - 116
   * - as above, data invariant taken out
     - add then min reaches 7
     - 239
   * - as above, that check taken out
     - review case reaches 18
     - 116
   * - merge leaves the mask bit clear
     - memory equals stream order once a line is idle
     - 3,099
   * - release on write response dropped, predecessor invariant taken out
     - deadlock
     - 106

.. list-table:: Pipeline model
   :header-rows: 1

   * - Change
     - First check to fail
     - States
   * - held copy forwarded in the cycle in which the write stage stores
     - read of an undefined value in the merge stage
     - 1,712
   * - held copy or write stage taken ahead of the merge stage
     - read of an undefined value in the merge stage
     - 34,310
   * - no forwarding from the write stage
     - read of an undefined value in the merge stage
     - 42
   * - staging write stored in the bank in a cycle that is not quiet
     - two accesses of the bank in one cycle
     - 141
   * - staging read not held off by an eviction
     - two accesses of the bank in one cycle
     - 824
   * - grant not held off by an eviction
     - two accesses of the bank in one cycle
     - 49,894
   * - staging read given priority over a waiting RMW engine
     - two accesses of the bank in one cycle
     - 427
   * - flush also on a clean held copy
     - rmw engine waits at most three cycles
     - 666
   * - slot of the beat before last not recorded
     - held copy compared with a read buffer entry never written
     - 966,464
   * - close ignores the staging loop
     - staging elements belong to open slots of their operation
     - 37
   * - close allowed in the cycle of a merge (finding 3)
     - staging elements belong to open slots of their operation
     - 49
   * - as above, that invariant taken out
     - line read for the rmw engine while it is staging
     - 2,038,018
   * - as above, that assertion taken out
     - dirty held copy belongs to a slot not yet read by the rmw engine
     - 1,577,026
   * - no bypass for a predecessor freed during lookup (finding 2)
     - predecessor is the next older entry of the line
     - 631
   * - old tail keeps its flag when a slot is allocated behind it
     - one tail per live line
     - 37
   * - park pick may name the slot just read out
     - picks hold entries in their state
     - 3,725
   * - open limit ignored
     - open and reading limits
     - 715
   * - duplicate read data accepted
     - buffer, rmw and write register hold their own slots
     - 568
   * - predecessor wait dropped
     - assertion at read issue
     - 225
   * - as above, assertion taken out
     - no entry passes an older entry of its line
     - 486
   * - as above, tail and order invariants taken out
     - memory equals stream order once a line is idle
     - 1,885
   * - as above, data invariant taken out
     - add then min reaches 7
     - 1,374
   * - as above, that check taken out
     - review case reaches 18
     - 1,475
   * - merge leaves the mask bit clear
     - memory equals stream order once a line is idle
     - 856
   * - result sent to the write register while it is full
     - read of an undefined value at the write response
     - 2,582
   * - release on write response dropped, predecessor invariant taken
       out
     - deadlock
     - 790
   * - flush taken out
     - none, only the covers of the stale flush, the wait of three cycles
       and the full read buffer are missed
     - 16,815,993, all

To turn the findings into testbench timing, the pipeline model with three
slots and an open limit of two, before the held copies, was also run with ``CLOSE_AGE`` fixed at 16, with the chains never holding, and with
no close forced by a waiting element, which the open limit of two would
cause far more often than the real limit of 16. Finding 1 was found again
at 153,632 states, finding 2 at 1,225, the merge in the closing cycle at
271,403 and the element waiting outside the read stage at 6,221,066. A
cover property that can never be reached (more beats in the read buffer than
it holds) made the message model fail after its full 6,328,971 states.

Run figures
-----------

Each checker ran on four threads of the shared build machine, which other
jobs were also using. The figures are from ``make -C murphi model`` in a
clean build folder. The message model's peak memory is from an earlier run
of the same checker.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - message
     - 6,328,971
     - 15,209,946
     - 50 s
     - 0.6 GB
   * - pipeline
     - 16,769,990
     - 53,191,530
     - 859 s
     - 1.7 GB

Both checkers report no error, and every cover property is reached. The
whole target, with generation and compilation of both checkers, took 15 min
42 s. A separate run of the same pipeline checker, for finding 4, gave the
same counts in 877 s.
