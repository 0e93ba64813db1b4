# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices (run 31)](runs/31_top_route.png)

## Status

Release 1.0 (commit `70a72bf`, run 25) stays the latest release. Main now
holds the flow towards release 1.1. Since run 27 the register port takes
no acknowledge or request during a core reset and carries an interrupted
access out once after it, the BIST result register keeps the last run's
result through a core reset that does not fall in a run's result shift and
the TAP shows zeros in its place until done has been 1 since `trst_n`, and
the staging loop keeps a held copy of each bank's last half-line so that
reads go first, which holds the stream at 996 beats per 1,000 cycles with
each message's elements in random order. The top's drop analysis takes its
bumps from one 50 um array shared by both rails.

The design is signed off at commit `c8b2bb1`: one `make signoff` from an
empty `build/` in a clean clone (run 31, `runs/31_signoff_run.rst`) ran
every step of its script and ended with SIGNOFF PASS at both levels and
every own check passing. The figures below come from that run. The slice:
setup +41.5 ps, hold +7.3 ps, drop 0.38%, 28.7 mW. The top: setup
+14.5 ps, hold +5.3 ps, drop 1.30% (VDD) and 1.42% (VSS) against its 1.6%
share, and the block draws 254.0 mW. Flat timing passes (setup 12.990 ps
at SS, hold 5.298 ps at FF), the own clock tree check passes (`clk` 439
to 486 ps, skew 47.4 ps; `reg_clk` 494 to 499 ps) and the hand-off views
were written. `make release` has not been run, so no release 1.1 exists.
The commits after `c8b2bb1` hold run 31's record, its generated tables and
the documents, and add to the sign-off bench a check of the request
chains' wave rule at the AXI4 port (run `test=portrate`) with a review
case that runs it on a mutant; they change no RTL, constraint or flow
script. At `2a1b6de` the bench, coverage and mutants passed at both
levels with the new check; the bench's runs on the netlists, which only
`make signoff` makes, were not run again.

What changed since release 1.0 (`70a72bf`, runs 25 and 27; runs 28 to 31 in their records):

| Figure | Release 1.0 | Run 27 | Run 31 |
|---|---|---|---|
| `clk` pin | west edge, y 192.4 um | notch's south edge, x 517.6 um | the same |
| `clk` insertion, skew (SS) | 557 to 613 ps, 55.7 ps (placement estimates) | 414 to 474 ps, 60.0 ps (sign-off parasitics) | 439 to 486 ps, 47.4 ps (sign-off parasitics) |
| slice insertion, skew (SS) | 239 to 265 ps, 25.9 ps | 187 to 222 ps, 35.2 ps | 182 to 224 ps, 42.0 ps |
| hold buffers, slice | 6,338 (4,378 on scan shift) | 3,249 (32 on scan shift) | 3,101 (71 on scan shift) |
| hold buffers, top | 12,693 (6,880 on scan shift) | 5,945 (144 on scan shift) | 4,697 (89 on scan shift) |
| cells, slice and top | 61,694 and 66,582 | 59,137 and 53,600 | 61,474 and 52,186 |
| cells, block | 560,134 | 526,696 | 543,978 |
| power, slice and block | 28.7 mW and 248.9 mW | 28.7 mW and 246.6 mW (top's own cells 17.0 mW, summed from the sign-off's power item) | 28.7 mW and 254.0 mW |

Closed:

- specification, interface, floorplan, constraints, design review, test
  chapter and integration notes in `doc/`, with the protocol models
  (`make model`) and their counterexamples as an own test
  (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4; the size of each
  unit from synthesis, with the function of its registers, in the
  specification (section Size, `make size`, from run 31); since release 1.0 the RTL changed in the register
  port, the BIST result register, the TAP and the staging loop, each with
  a bench check that fails on the RTL before the change
- the design signed off at `c8b2bb1` in run 31, one `make signoff` with
  no step by hand: both levels passed their sign-off (slice setup +41.5 ps,
  hold +7.3 ps, drop 0.38%, 28.7 mW; top setup +14.5 ps, hold +5.3 ps,
  drop 1.30% and 1.42%, 254.0 mW), and flat timing, the own clock tree
  check, the own layout checks and the hand-off views passed
- the top's `clk` skew: 47.4 ps against 50 ps (439 to 486 ps), since the
  ECO's touch-up sizes the slice clock pads on the extracted wires
  (pins within 258.0 to 262.7 ps) and the top's early clock leaves towards
  15 ps before the registers' median (run 31; 53.3 ps in run 29);
  `reg_clk` within its 500 ps (494 to 499 ps)
- the clock entry at the notch's inner corner, the point of the notch's
  edges nearest the farthest slice pin (524.7 um against 796 um from the
  west edge), with the slice pins balanced at the clock stage and again on
  the extracted wires in the ECO (Floorplan chapter, section Clock
  structure)
- hold buffers counted by the path they protect at both levels (`make
  hold-buffers`), on release 1.0's layouts (run 26) and on run 27's, which
  equal bit for bit those of the first start at `9a515e9`, where it ran
- the first detailed route of the top, which stalled in every new
  placement beside the pin edges of `u_slice_2` to `u_slice_4` until
  global route took 40% of the capacity there (runs 26 and 27: 19,180,
  54, then 0 violations)
- the halo that chip integration must keep (2.16 um round the L) and the
  pin tables of the new layout (Integration notes)
- the fourth design review (rows C1 to C5): C1 and C2 fixed in the Test
  chapter, C3 answered by withdrawing the estimate and judging the clock
  tree on the sign-off's parasitics, C4 measured, C5 does not hold (its
  cover, the top's shift-mode hold at FF, passes in run 27 at +5.5 ps)
- the throughput goals in the sign-off bench: 997 and 1,000 against 980
  (run 27)
- the testbench and the design review's cases (`make review-cases`): the
  cases of T2, T3, T4 and T5 and the uniform-traffic case of T1 pass, each
  with a mutant that it catches
- the wave rule of both request chains, checked at the AXI4 port on every
  read and write of 240 messages to random slices (bench run
  `test=portrate`); review case `chain_position` gives `u_slice_7` the
  chain position of `u_slice_1` in the RMW engine, a fault that every
  earlier test passed, and the run fails
- the own checks on run 31's final products: scan shift through all 64
  chains, BIST through the TAP, the reset check, SLVT share, chain
  balance, utilization and channels (7 passed), and the clock trees of
  both levels and flat timing on the sign-off's parasitics
- CI: `make ci`, in three lanes side by side; 8 of 8 passed in 1,151 s on
  a clean clone of `ed570f2` with an empty home folder

Open (`signoff/pending` is empty: no check of the sign-off or own check
fails):

- the RMW engine can wait three cycles for a grant, not two, because the
  grant compares the idle park pick and an empty read buffer's head with
  the dirty held copies without their valid bits (protocol models,
  finding 4); the Specification states the bound of three, and the RTL
  was not changed
- the top's mutants 7, 22 and 108 survive, as in run 13 (slice BIST
  `running`, `bist_hop`, a constant in `hazard_lookup`), and the slice's
  13, 100 and 106
- `make release` on run 31's build at `c8b2bb1`
- the notch's pins (`clk` and the AXI4 port) stand 0.1 um inside the
  outline: drawn on it they short with the notch's routing blockage in
  detailed route (run 26), and a blockage that stops short of them is not
  yet written (Integration notes, section Pins)
- review case `busy_slice`, listed as a miss in `tests/review/cases.txt`
  (design review, row T1): a slice that alone has work retires 125 lines
  per 1,000 cycles at chain positions 0 and 1 against 222 at position 5;
  a fix needs a signal from the port to the slices, and whether
  `test=slicepeak` on `u_slice_0` holds a slice's peak power is not
  measured
- requirement 8's nine cycles from accept to merge hold for a lone element
  and the first three elements of a burst into one slice; element `j` of a
  burst merges by cycle `7 + j` (design review, row T3)
- the review bench's `busy_slice` stops on its watchdog when the
  simulator starts every register from random values; it runs, as the RTL
  bench does, from zero, and the cause has not been looked into
- the wave check of `test=portrate` finds a request in a wave closed to
  its slice, not a slice that leaves open waves unused: that is checked
  only through a lone read's delay (within one cycle, `test=regs`) and the
  rates of the review cases
- slice mutant 99 changes the retire ring's rate, which the specification
  does not fix, so no bench check holds it (run 24)
- the Integration notes' clock figures are run 31's and their pin and drop
  figures run 29's (run 31 gave the same drops); their other figures are
  run 23's and have not been measured again

## Targets and results

Figures name the run that made them: run 31 is one `make signoff` of both
levels at `c8b2bb1`, and bench figures are from its sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +41.5 ps, top +14.5 ps (sign-off); flat +12.990 ps | run 31 |
| hold, FF | slack at least 0 | slice +7.3 ps, top +5.3 ps (sign-off); flat 5.298 ps | run 31 |
| stream beats per 1,000 cycles | at least 980 | 996, each message's elements in random order | run 31, bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 999 | run 31, bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7 for a lone element, element j of a burst 7 + j | `tests/latency`, review case `latency` |
| slice utilization | 53% | 54.57% routed, in the freeze outline | run 31 |
| SLVT share | at most 28% | slice 7.0%, top 22.7%, block 8.5% (final) | run 31 |
| chain lengths | within 2% | slice 0.06%, top 0.11% (final) | run 31 |
| channels between slices | at most 12 um | 9.936 um | run 31 |
| router violations | none | slice 0; top 0 after the ECO's repair and each touch-up | run 31 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38%; top 1.30% and 1.42% (share 1.6%), block 2.10% and 2.25% at 1.25 times peak | run 31 |
| power | | slice 28.7 mW (`test=slicepeak`), block 254.0 mW (`test=workload`) | run 31 |
| clock skew, insertion (own limits) | 50 ps, 500 ps | top `clk` 47.4 ps, 439 to 486 ps; slice 42.0 ps, 182 to 224 ps; `reg_clk` 494 to 499 ps | run 31, sign-off parasitics |
| cells | slice 25,000, top 14,000, about 214,000 placed (estimates) | slice 50,868 synthesized; 543,978 in the final netlists of the block, eight slices and the top | run 31 |
| coverage, lines and branches | at least 90% | slice 100% and 100%; top 99.2% and 96.9% | bench at `2a1b6de` |
| scan shift, BIST through the TAP | pass on the final netlist | pass (64 chains, 40 macros) | run 31 |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, protocol models, own checks, design review, test chapter, integration notes and the pin tables |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | self-checking testbench of the top and the SRAM and cell models for simulation |
| `model/` | reference model of the block at its ports, with its tests |
| `murphi/` | ordering models of the slice, run by `make model` |
| `constraints/` | SDC of each level for the modes `func`, `mbist` and `shift` |
| `flow/` | Tcl flow of each level: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish, views |
| `scripts/` | the project's own checks, the supply bumps, the pin tables and the layout pictures |
| `signoff/` | sign-off configuration of each level, the locked limits, the bumps and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | own tests (latency, BIST, protocol cases, gate-level benches) and their case files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the tools that the README in `tools/` lists, with the ASAP7 platform under
`$FLOW_HOME`. Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off bench, coverage and mutants at both levels, the review cases, the slice through global placement, equivalence of the placed slice with the RTL, early sign-off at both levels and the placement checks |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, grid, scan and placement of each level |
| `make route-slice` | the slice's clock tree, routing, GDS and the views that the top reads |
| `make route-top` | the top's clock tree, routing, ECO, GDS and picture |
| `make handoff` | the views, netlists, parasitics and constraints of both levels for chip integration in `build/handoff/`, with the pin tables checked against `doc/pins/` (Integration notes chapter) |
| `make bumps` | the supply bumps for the drop analysis, from the top's final DEF |
| `make checks` | the project's own checks on the final products (Own checks chapter) |
| `make model` | the protocol models, outside CI |
| `make size` | the cell and flop tables of both levels by unit, from the synthesized netlists in `build/` and any sign-off reports there, written into the specification (section Size) |
| `make review-cases` | the design review's cases and their mutants; a listed miss is reported and does not fail the step |
| `make signoff` | a full rebuild of both levels from an empty `build/`, the whole sign-off of each with `--record`, the own checks and the hand-off views, outside CI (`scripts/signoff_build.sh`, 2 h 46 min in run 31) |
| `make release` | the sign-off's release bars at both levels side by side, each in its own folder under `build/release/`, on the build of `make signoff` at the same commit (1 h 49 min in run 25) |
