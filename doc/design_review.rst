Design review
=============

The plan was reviewed against the requirements before design work began,
and again later from the requirements and the plan alone. A third review
(rows T1 to T5) worked from the requirements and the specification, and its
cases were run on the RTL as it stands by ``make review-cases``. A fourth
(rows C1 to C5) read the requirements, the Floorplan and Test chapters and
the constraints after the clock pin moved to the notch and the chains were
stitched in clock-leaf order. Each
finding below was shown with a concrete failing case. The table gives the fix, or the
reason for none, and the test or run that covers it. A row whose cover is
not yet run says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Line X is read, its result waits for the write channel and its tag
       is freed. An add to X misses, a new entry reads X at once and gets the
       old data, and one of the two writes overwrites the other, because
       AXI4 does not order a read behind a write on the other channel until
       the write response returns.
     - high
     - The hazard lookup compares every element against all 64 line slots,
       not only open and reading ones, and a new entry records the line's
       previous entry as its predecessor. Its read waits until the
       predecessor's write response has arrived (Specification, Hazard
       lookup and allocation).
     - Pipeline model (Protocol models); bench run ``test=hazards``: update
       to a line parked behind a stalled write channel, and to a line
       waiting for its write response.
   * - R2
     - An operand beat holds eight operands and the parser issues four a
       cycle, so each operand beat held the stream for two cycles and
       16-element messages ran at 714 to 833 beats per 1,000 cycles.
     - high
     - An operand buffer of eight entries beside the two address buffers,
       so issue overlaps the next message's header and addresses. An
       element is accepted when it is issued (Specification, Parser).
     - Bench run ``test=workload``, ``FIGURE beats_per_kcycle``, goal 980:
       993 in the sign-off bench with the throughput changes (run 13), 863
       before them.
   * - R3
     - Cycle 3 of the plan's pipeline held two register loads, so the
       write-back fell in cycle 10, and in cycle 11 for the second half of
       an operand beat.
     - high
     - Pipeline recounted at one register load a row from the parser's
       issue. The broadcast is not registered again on the spine, the hash
       is computed as the address beat arrives, and the ingress queue has a
       bypass. Write-back is in cycle 7 (Specification, Pipeline and
       latency).
     - Own latency test in tests/latency: a lone element and a burst into
       one slice.
   * - R4
     - With TRST* low and TCK stopped, a synchronous TAP reset keeps the
       power-up state, and the instruction register can power up holding
       the BIST start, which would take all 40 macros during traffic.
     - high
     - TAP state, instruction register and ``tdo_en`` reset asynchronously
       by ``trst_n`` and are not on the scan chains. BIST starts only from
       Update-DR, which Test-Logic-Reset cannot reach.
     - Bench run ``test=tap_reset``: ``trst_n`` asserted with TCK stopped,
       then the first TCK edges after release; traffic runs on.
   * - R5
     - A read is outstanding when ``rst_n`` is asserted. After release the
       slot is reused with the same ID and the old read data is taken as the
       new line's.
     - medium
     - ``rst_n`` also resets the line cache's AXI4 slave (Interface, Clocks
       and resets).
     - Bench run ``test=core_reset``: ``rst_n`` alone in mid-traffic with
       the responder reset by it, then an access in the first cycle after.
   * - R6
     - With the scan port budget in every mode, ``scan_in`` had a 4 ns input
       delay against a 1.25 ns clock in ``func`` and ``mbist``, about
       -2.8 ns of slack at the scan flops' SI pins.
     - medium
     - The scan budget binds in ``shift`` only. In ``func`` and ``mbist``
       the scan outputs are gated by ``test_mode`` and the scan inputs have
       a false path with its reason.
     - ``signoff run --early`` at both levels in every mode, in CI.
   * - R7
     - If every ALU lane of every slice were busy at once, peak power would
       exceed the workload's, and the IR limits would pass a design that is
       over 3% at 1.25 times peak.
     - high (claimed)
     - No change for the block as a whole: the stream bounds the merges and
       the port bounds line RMWs to one a cycle, so no traffic keeps more
       lanes busy in total. A single slice can be busier than the average,
       which row S3 covers.
     - Sign-off ``power`` and ``ir`` at the slice (run 08, drop 0.38%
       against its 0.8% share) and at the top (run 09, 2.84% and 3.63%
       against 1.6%; run 12 with the dense M8 and M9 mesh, 1.26% and 1.38%
       with the slices at run 08's power; run 15, the changed RTL, 1.10%
       and 1.28% with the slices at run 14's 29.1 mW); the derivation in
       the Specification, Peak power.
   * - R8
     - The locked cell counts are twice the plan, so an oversized slice
       would pass and not force ``ALU_LANES`` down.
     - high (claimed)
     - No change to the limits, which are ceilings of twice the estimate.
       ``ALU_LANES`` is set from the first synthesis to come nearest 25,000
       cells a slice, and the count is recorded against the estimate.
     - Run record of the first synthesis in runs/.
   * - R9
     - A throughput goal of 950 passes a design that loses a cycle in
       twenty, and short messages make the beat figure say little.
     - medium
     - Both goals at 980 over a steady window of whole messages; the
       workload uses messages of the largest size.
     - Bench runs ``test=workload`` and ``test=portrate``: 993 and 996 in
       the sign-off bench with the throughput changes, means of 989.2 and
       989.2 over seeds 1 to 8 (run 13).
   * - R10
     - A 60 um spine gives 2,187 tracks on M4 and M6, and about 1,900
       east-west nets take 86% of them.
     - medium
     - Spine sized for at most 60% of the M4 and M6 tracks, about 90 um at
       first estimate (Floorplan).
     - Top global route, run 09: one gcell edge in the spine one track
       short (30 wires for 29 tracks), which the detailed route resolved
       with no violation left; run 07 had none in the spine; runs 12 and
       15 left one and three such edges, with the same outcome. The spine's
       derivation from its track count is in the Floorplan chapter, section
       Spine height.
   * - R11
     - The 776 SRAM inputs of a slice may need several thousand hold
       buffers, which the cell estimate leaves out.
     - low
     - Room for about five buffers an input is left at the macros' pin
       edges, and the count is measured.
     - Placement run record of the slice.
   * - S1
     - Word 0 of line A holds 10. Entry E1 (add 5) has its read
       outstanding. An add of 3 allocates E2, which closes and reads before
       E1 is written. Both read 10, the writes are 15 and 13, and memory
       never reaches 18. Two entries of one line with different operations
       are not ordered by a single compare against parked lines either.
     - high
     - Held for the plan, already handled by the specification: every
       entry of a line waits for its predecessor's write response, and the
       predecessor is found at allocation among all 64 slots, so the check
       does not depend on the state of the older entry when the new one
       closes.
     - Pipeline model (Protocol models); bench run ``test=hazards`` with a
       slow memory: add, add on one word, then add, min, add on one line.
   * - S2
     - A core reset after beat 3 of a 16-element message: a source that was
       not reset sends beat 4, which the idle parser reads as a header, and
       framing stays wrong.
     - high
     - The transport source is reset with ``rst_n`` and restarts with a
       header, and each header carries ``msg_first``. The idle parser
       discards beats without it and counts them in ``DROP_COUNT``.
     - Bench runs ``test=core_reset`` (reset in mid-message) and
       ``test=framing``.
   * - S3
     - The workload spreads four elements a cycle over eight slices, about
       half an element a slice. Addresses that hash to one slice give it
       one a cycle, so a slice that meets its IR share at workload activity
       exceeds it under real traffic, and the top's drop above it rises too.
     - high
     - Each slice's power for IR analysis comes from a run that merges one
       element a cycle into one slice with every ALU lane busy, and the top
       counts every slice copy at that power (Specification, Peak power).
     - Bench run ``test=slicepeak`` is the slice's power workload
       (``signoff/amo_slice.toml``); the slice's whole sign-off passes
       ``power`` and ``ir`` on it: 29.1 mW and 0.38% of drop on each rail
       (run 14), 28.8 mW and 0.38% (run 18). The top counts each slice copy at the
       slice's recorded power; its drop with the slices at run 14's power is
       1.10% and 1.28% against 1.6% (run 15, ``ir`` alone); the top's whole
       sign-off has not run on it.
   * - S4
     - A synchronizer on the release of ``trst_n`` holds the TAP in reset
       for two TCK edges, so a tester that raises ``trst_n`` with TMS at 1
       and then sends 0,1,1,0,0 ends in Run-Test/Idle instead of Shift-IR.
     - high
     - ``trst_n`` drives the TAP's asynchronous reset directly. TMS is held
       at 1 while ``trst_n`` rises (Interface, Clocks and resets).
     - Bench run ``test=tap_reset``: an instruction scan that starts on the
       first TCK edge after release.
   * - T1
     - Position 0 of a request chain may insert only in its own two waves
       of 16 once it is busy, so a slice there is held to one line in eight
       cycles, and under uniform traffic it has no margin, since a wave
       that passes in a grant cycle is lost to it.
     - high
     - Holds, and is fixed for uniform traffic only. Under uniform traffic
       the block dropped to 803 line writes per 1,000 cycles at a read
       latency of 25, because ``u_slice_5`` lost own waves to engine
       grants. The read chain now reads the line of its pick through a
       slot read port of its own, so no wave is lost, and the block holds
       990 or more at every latency from 2 to 32 (Specification, Request
       chains). A slice that alone has work still gets only its own waves
       and the leftovers ahead of it: 125 lines per 1,000 cycles at
       positions 0 and 1 against 208 at position 5. A slice cannot see
       whether the positions behind it need their waves, and every rule
       tried that lets a busy slice take them lowered uniform traffic to
       between 873 and 966. The Specification gives each position's rate,
       and Peak power no longer claims the port's whole rate for one slice.
     - Review case ``uniform``; ``busy_slice`` stays a listed miss.
   * - T2
     - Lone lines every 16 cycles in positions 0 and 1, timed to take
       waves 0 and 8, take both waves of position 7 while the positions
       between hold a backlog.
     - high
     - Holds in part, and is fixed. In a chain of eight slices with exact
       timing, the lone reads took waves 0 and 8 every time and
       ``u_slice_4`` waited up to 156 cycles. One wave of each owner is now
       reserved and a lone request never takes it, so every position
       enters a read within 17 chain cycles and a write within 16
       (Specification, Request chains). ``u_slice_4`` now waits at most 17
       cycles. The read of a lone line follows ``CLOSE_AGE`` to within one
       cycle, no longer exactly.
     - Review cases ``chain_slices`` and ``starve``; mutants
       ``quiet_reserved`` and ``any_wave`` fail ``chain_slices``. Bench
       run ``test=regs`` checks the read of a lone line to within one
       cycle of its close and the close age exactly, and that the writes
       of ``u_slice_5``, ``u_slice_0`` and ``u_slice_6`` that follow their
       last within 16 cycles take only the waves of their own position
       and those ahead. Bench run ``test=portrate`` checks that every
       read and write that the AXI4 port issues, from lone and close
       requests of all eight slices, travels in a wave open to its
       slice's position, with one port offset for each chain; review case
       ``chain_position`` runs it with ``u_slice_7`` given the position of
       ``u_slice_1``, and the run fails.
   * - T3
     - Requirement 8 bounds the latency from element accept to staging
       merge at nine cycles, and the Specification defines accept as issue,
       so any burst of four or more elements into one slice misses it.
     - high
     - Holds as a documentation fault, and the Specification is fixed. An
       element is accepted when the parser issues it, and element ``j`` of
       a burst into one slice merges by cycle ``7 + j`` after the burst's
       first element is accepted, 4 cycles after its release by the
       ingress queue (Pipeline and latency). Requirement 8's nine cycles
       therefore hold for a lone element and the first three elements of a
       burst only, which departs from the requirement's wording.
     - Review case ``latency``, which checks 7 cycles for a lone element
       and ``7 + j`` for each element of three bursts; own latency test.
   * - T4
     - The Specification reads a parked slot out before any further result,
       while the Ordering models give a new line's staged read priority.
       Under the latter a parked slot starves while read data keeps coming,
       and a read-out during a direct result's passes would be overwritten.
     - high
     - Does not hold in the RTL, which reads a parked slot out first and
       grants the engine nothing during a result's passes. The pipeline
       model gave the staged read priority, and now reads the parked slot
       out first, as the RTL does (Ordering models, Decisions).
     - Review cases ``park_starve`` and ``park_overwrite``, each failed by
       a mutant of the engine.
   * - T5
     - Once token 0 has passed and tag 0 is reused by message 64 while
       token 1 is still upstream, the slot ages make message 64 the oldest.
     - medium
     - Holds, and is fixed. In ``u_slice_5`` the eight lines of message 64
       were read ahead of the 20 lines of messages 1 to 20. Ages now count
       from ``age_base``, the tag after the last token that has left the
       slice (Specification, Slot order), and message 64 is read last.
     - Review case ``tag_wrap``; mutant ``age_query`` fails it.
   * - C1
     - The Test chapter puts the registers' mean clock arrival, from which
       every shift budget counts, about 0.57 ns after the ``clk`` pin, the
       figure of the west-edge pin. A tester that adds the 4 ns budget to
       it drives the inputs about 100 ps later than the block is timed for.
     - high
     - Holds. The Test chapter and the Integration notes now give the mean
       arrival of the clean build (run 27).
     - Clock tree check of run 27, which reports the mean arrival of
       ``clk`` at the top's registers.
   * - C2
     - The Test chapter said a shift input must be stable from the mean
       arrival until 4 ns before the next one. The constraints allow it to
       change up to 4 ns after the mean arrival and need it stable from
       then until the next edge, so a tester that follows the text changes
       the input while it is sampled.
     - high
     - Holds for the text; the constraints were right. The sentence now
       says that an input may change only within 4 ns after the mean
       arrival and must then stay stable until the next one.
     - Shift-mode setup and hold of the sign-off (run 27), which times the
       inputs with a maximum of 4 ns and a minimum of 0.
   * - C3
     - Every clock wire was estimated on M6 and M7 while only the trunk was
       kept to those layers, so the top's registers, lagged 40 ps at the
       clock stage, would move against the slices' registers once the
       lower-layer leaf nets were routed.
     - medium
     - Holds for the flow as reviewed. The estimate and the trunk's layer
       rule were withdrawn (run 26), so the flow keeps the platform's
       clock wire values, and the clock tree check now reads the
       sign-off's extracted wires of both levels.
     - Clock tree check on the sign-off's parasitics: failed in runs 27
       to 29, passes in run 31 (skew 47.4 ps).
   * - C4
     - Chains stitched in clock-leaf order no longer follow placement as
       requirement 7 asks, and the spine's track rule, checked only at
       placement, does not see the longer scan wires.
     - medium
     - Holds in part. The leaves are clusters of placement and each leaf
       is stitched nearest-first, so the chains follow placement within a
       leaf, and leaf order takes the shift paths off the clock derates
       (6,880 scan-shift hold buffers at the top in run 25, 317 in run
       26). The scan wires grew (top: 49.6 mm of shift-net
       half perimeter at run 25's clock stage, 77.7 mm at run 26's). On
       run 26's final DEF the spine rule passes with 1,878 nets across the
       busiest slice column, 57.1% of the tracks against 60%.
     - Spine figure of ``scripts/check_placement.py`` on the final DEF
       (run 26); chain lengths and lockups by the chain balance and scan
       shift checks of run 27.
   * - C5
     - The flow repairs hold in ``func`` only, so shift-only paths between
       ``clk`` and ``reg_clk`` and from ``scan_in`` meet hold first at
       sign-off.
     - low
     - Does not hold. The clock stage, global route and the ECO time
       ``shift`` at SS and FF beside ``func`` (scenes ``shift_ss`` and
       ``shift_ff``) and repair hold in both.
     - Shift-mode hold of the sign-off at FF (run 27).
