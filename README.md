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

The design is **not signed off**, and the RTL is ahead of the layouts.

The RTL changed after the design review of the throughput changes (commit
`c950be3` and the commits around it, merged at `f021bd1`): the read chain
has a slot read port of its own and one reserved wave per chain position,
slot ages count from the last retire token that left the slice, and the
specification defines accept and the merge bound of a burst. The sign-off
bench passes on it at both levels (workload 997, portrate 1,000, mutants
top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of 20), and so do the
review cases but `busy_slice`, the protocol models, the latency, model
and BIST tests. The slice synthesizes to 47,568 cells. Neither level has
been laid out with this RTL.

The layouts are of the RTL before it (commit `e32b8fc`). The slice, with
its reworked clock tree, ends its whole sign-off in SIGNOFF PASS (run 18:
setup +33.5 ps, hold +0.1 ps in `shift`, 28.8 mW, drop 0.38% on each
rail), recorded in `runs/signoff.csv`. The top around it has not passed a
whole sign-off: RUN21_STATUS The top's last recorded whole sign-off is
still run 09, which failed on its electrical limits and static drop, both
mended in the flow since (runs 12 and 15). The sign-off's DRC passes on
run 15's layout with the dense M8 and M9 mesh (723 windows, no marker in a
judged rule).

**RTL freeze.** The RTL was frozen at commit `a229fce`. It changed after
it at `e32b8fc` for the failing goals check and at `c950be3` and `6264fcf`
for the failing review cases, each with its reason in the commit. An RTL
change needs a reason from a sign-off report, a review or a failing test,
named in its commit. The slice's outline (a core of 157.248 x 157.140 um)
follows from the RTL of `e32b8fc` (Floorplan chapter, section Outline).

Closed:

- specification, interface, floorplan, constraints, design review, test
  chapter and integration notes in `doc/`, with the protocol models
  (`make model`) and their counterexamples as an own test
  (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4; the size of each
  unit from synthesis, with the function of its registers, in the
  specification (section Size, `make size`): the block is 387,196
  synthesized cells against the requirement's estimate of about 214,000,
  most of the difference being the 64 line slots and the 32-entry ingress
  queue of each slice and the top's AXI4 buffers
- the throughput goals in the sign-off bench: 997 and 1,000 against 980
  on the current RTL
- the testbench and the design review's cases (`make review-cases`): T2,
  T3, T4 and T5 and the uniform-traffic part of T1 hold on the current RTL
- the slice routed to GDS with a balanced clock tree and signed off whole
  (run 18, SIGNOFF PASS; own clock check 26.5 ps of skew, 229 to 255 ps)
- the slew gap between the flow's extraction and sign-off's, measured net
  by net, and the ECO judging each pin with it (run 16)
- the top's DRC with the dense mesh (run 15)
- hand-off views of both levels by `make handoff` (GDS, abstracts, Liberty
  at three corners, netlists, SPEF, SDC of each mode) and the pin tables in
  `doc/pins/`, checked against the layouts
- CI: `make ci`, in three lanes side by side (bench, coverage and mutants
  at both levels, the review cases, the slice through placement,
  equivalence of the placed slice with the RTL, early sign-off at both
  levels, placement checks); 8 of 8 passed in 1,683 s on a clean clone at
  `b611f11` on a loaded machine, with each step's time in `build/ci/`

Open (each with its figure in `signoff/pending` or the run records):

- the layout of the current RTL at both levels, and the top's whole
  sign-off, which needs the slice's recorded run in the same build
- RUN21_OPEN
- the own clock tree check of the top: insertion RUN21_CLOCK against 500
  ps. With the clock port on the west edge, as the plan has it, a repeated
  clock wire of 41 ps per 100 um reaches the far slice pin at about 336 ps
  at best, and the slice's tree adds 255 ps (Floorplan chapter, the top's
  clock structure). Three attempts did not close it: the single tree
  builder call (run 15), a trunk laid out from the floorplan (run 17) and
  the top's registers balanced into the slice's spread (run 20), which
  brought the skew under 50 ps
- review case `busy_slice`, listed as a miss in `tests/review/cases.txt`
  (design review, row T1): a slice that alone has work retires 125 lines
  per 1,000 cycles at chain positions 0 and 1 against 208 at position 5;
  a fix needs a signal from the port to the slices, and whether
  `test=slicepeak` on `u_slice_0` holds a slice's peak power is not
  measured
- requirement 8's nine cycles from accept to merge hold for a lone element
  and the first three elements of a burst into one slice; element `j` of a
  burst merges by cycle `7 + j` (design review, row T3)
- the slice's hold at the `scan_en` port in `shift` is +0.1 ps at its own
  sign-off (run 18): the port's budget counts from the earliest register
  clock; flat timing has not run on run 18's slice
- mutant survivors without a new test: top 6, 8, 22, 106; slice 13, 14,
  24, 99, 105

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
