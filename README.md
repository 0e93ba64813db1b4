# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices](runs/15_top_route.png)

## Status

The design is **not signed off**. The RTL changed at commit `e32b8fc` to
meet the throughput goals, which the sign-off bench now gives as 993 stream
beats and 996 line writes per 1,000 cycles against 980 (run 13). Both
levels of the changed RTL are routed to GDS: the slice at its new outline
(run 14) and the top around it (run 15), with flow at commit `584ada4`.
The slice's whole sign-off on this layout ends in SIGNOFF PASS, and its
figures are recorded in `runs/signoff.csv`. The top's whole sign-off has
not run on it; its electrical limits, timing, routing and drop were checked
(run 15). Timing passes at every corner and mode, every port has a
buffer of its own, the drop is 1.10% and 1.28% against 1.6%, and one pin
is 1.3 ps over the slew limit at SS.

The top's last recorded whole sign-off (run 09, frozen RTL) failed on its
electrical limits and its static drop. The flow at later commits mends
both: run 12 (frozen RTL, flow at `37e5a8f`) passes the electrical check
with every port buffered and no pin over the slew limit, passes timing,
LVS and equivalence, and gives 1.26% and 1.38% of drop against the top's
1.6% with a dense M8 and M9 mesh. `runs/signoff.csv` holds the recorded
figures of the slice's run 14 and of the top's run 09.

**RTL freeze.** The RTL was frozen at commit `a229fce`, and changed after
it at `e32b8fc` for the failing goals check, with the reason in the commit.
The freeze holds again from there: an RTL change needs a reason from a
sign-off report, a review or a failing test, named in its commit. The
slice's outline follows from the changed RTL: a core of 157.248 x 157.140
um, which the routed slice fills to 53.03%, derived in the Floorplan
chapter (section Outline).

Closed:

- specification, interface, floorplan, constraints and design review in
  `doc/`, with the protocol models (`make model`) and their counterexamples
  as an own test (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4 from the first
  synthesis count (`runs/01_first_synthesis.rst`)
- the throughput goals in the sign-off bench: 993 and 996 against 980,
  with means of 989.2 and 989.2 over seeds 1 to 8 (run 13)
- the top's testbench: twelve runs pass in the sign-off bench at both
  levels on the RTL with the design review's fixes, with coverage and
  mutants at both (top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of
  20), and the reference model in `model/`
- the slice of the changed RTL routed to GDS and views at its new outline
  with no router violation: its whole sign-off ends in SIGNOFF PASS (run
  14, setup +7.7 ps, hold +5.8 ps, drop 0.38% and 0.38%, 29.1 mW)
- the top of the changed RTL routed to GDS with no router violation (run
  15)
- the top's electrical limits and static drop, mended in the flow: port
  buffers, the `test_mode` tree and an ECO touch-up for the last slew and
  hold misses, and a dense M8 and M9 mesh (run 12, partial sign-off)
- own checks on the final netlists of runs 14 and 15: scan shift through
  all 64 chains, BIST through the TAP with every macro passing and planted
  faults found, no unknown control output after reset, SLVT share, chain
  balance, utilization and channel widths pass; flat timing across both
  levels passes in every mode (setup +1.4 ps, hold +5.8 ps)
- CI: `make ci` (bench, coverage and mutants at both levels, the review
  cases, the slice through global placement, equivalence of the placed
  slice with the RTL, early sign-off at both levels, placement checks)

Open (each with its figure in `signoff/pending` or the run records):

- the top's whole sign-off on the layout of the changed RTL (run 15),
  which needs the slice's recorded run in the same build first; its DRC
  (the dense mesh has not been through the deck), LVS, power check and the
  remaining checks have not run on this layout
- the top's setup margin: +12.4 ps in its sign-off timing and +1.4 ps in
  the flat timing, on the path from `axi_arready` into the read queue (run
  15)
- one pin of the top 1.3 ps over the slew limit at SS (run 15), as
  `signoff/pending` gives: the flow's own extraction reads it more than 5%
  under the limit, so the ECO touch-up does not see it
- the own clock tree check at both levels: `clk` reaches the top's
  registers up to 649 ps after the edge with 102.3 ps of skew, and the
  slice's own tree has 64.3 ps of skew, against 500 ps and 50 ps (runs 14
  and 15)
- the cell counts are about 1.8 times the plan's estimates (slice 45,599,
  top 22,452 of its own)
- review case `busy_slice`, listed as a miss in `tests/review/cases.txt`
  (design review, row T1): a slice that alone has work retires 125 lines
  per 1,000 cycles at chain positions 0 and 1 against 208 at position 5,
  and whether `test=slicepeak` on `u_slice_0` holds the peak power of a
  slice is not measured
- requirement 8's nine cycles from accept to merge hold for a lone element
  and the first three elements of a burst into one slice, and element `j`
  of a burst merges by cycle `7 + j` (design review, row T3)
- the RTL changed for the design review (rows T1, T2 and T5): the slice
  synthesizes to 47,568 cells, and runs 14 and 15 are layouts of the RTL
  before it

## Targets and results

Figures name the run that made them. Bench figures are from the sign-off
bench at commit `e32b8fc`, layout figures from runs 14 (slice) and 15 (top)
at commit `584ada4`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +7.7 ps (sign-off); top +12.4 ps (sign-off timing, run 15 in part); flat +1.4 ps | runs 14, 15, `make checks` |
| hold, FF | slack at least 0 | slice +5.8 ps (sign-off); top +6.0 ps (sign-off timing, run 15 in part); flat +5.8 ps | runs 14, 15, `make checks` |
| stream beats per 1,000 cycles | at least 980 | 993 | bench `test=workload`, run 13 |
| line writes per 1,000 cycles | at least 980 | 996 | bench `test=portrate`, run 13 |
| accept-to-merge latency | at most 9 cycles | 7, element j of a burst 7 + j | `tests/latency` |
| slice utilization | 53% | 53.03% routed | run 14 |
| SLVT share | at most 28% | slice 12.8%, top 21.7%, block 13.9% (final) | `make checks` |
| chain lengths | within 2% | slice 0.06%, top 0.11% (final) | `make checks` |
| channels between slices | at most 12 um | 9.936 um | `make checks` |
| router violations | none | slice 0, top 0 | runs 14, 15 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38% and 0.38% (run 14); top 1.10% and 1.28% against 1.6% (run 15, in part) | runs 14, 15 |
| clock skew, insertion | 50 ps, 500 ps (own limits) | slice 64.3 ps, 295 ps; top 102.3 ps, 649 ps | `make checks` |
| cells | slice 25,000, top 14,000 (estimates) | slice 45,599, top 22,452 | synthesis at `584ada4` |
| coverage, lines and branches | at least 90% | slice 99.8% and 99.6% (run 14); top passes in CI | run 14, CI |
| scan shift, BIST through the TAP | pass on the final netlist | pass | `make checks` |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, protocol models, own checks, design review, integration notes and the pin tables |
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
the tools that `tools/README.rst` lists, with the ASAP7 platform under
`$FLOW_HOME`. Keep `build/` as a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off bench, coverage and mutants at both levels, the review cases, the slice through global placement, equivalence of the placed slice with the RTL, early sign-off at both levels and the placement checks |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, grid, scan and placement of each level |
| `make route-slice` | the slice's clock tree, routing, GDS and the views that the top reads |
| `make route-top` | the top's clock tree, routing, ECO, GDS and picture |
| `make handoff` | the views, netlists, parasitics and constraints of both levels for chip integration in `build/handoff/`, with the pin tables checked against `doc/pins/` (`doc/integration.rst`) |
| `make bumps` | the supply bumps for the drop analysis, from the top's final DEF |
| `make checks` | the project's own checks on the final products (`doc/checks.rst`) |
| `make model` | the protocol models, outside CI |
| `make review-cases` | the design review's cases and their mutants; a listed miss is reported and does not fail the step |
| `make signoff` | a full rebuild of both levels, the whole sign-off and the hand-off views, outside CI |
