# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices (run 21)](runs/21_top_route.png)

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
whole sign-off: on run 21 the checks run alone pass (timing 72 of 72
with setup +55.0 ps at SS and hold +6.1 ps at FF, every electrical limit,
drop 1.08% and 1.26% against 1.6%, routing), and the own checks on its
final netlists pass but for the clock tree and the flat timing's hold at
the AXI4 read-data ports. The top's last recorded whole sign-off is still
run 09, which failed on its electrical limits and static drop, both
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
  specification (section Size, `make size`, tables from the synthesis of
  the RTL of `e32b8fc`): the block is 387,196 synthesized cells and
  537,907 in its final netlists (run 21), against the requirement's
  estimate of about 214,000 as placed; the 64 line slots and the 32-entry
  ingress queue of each slice and the top's AXI4 buffers hold most of the
  difference. The current RTL's slice synthesizes to 47,568 cells.
- the throughput goals in the sign-off bench: 997 and 1,000 against 980
  on the current RTL
- the testbench and the design review's cases (`make review-cases`): the
  cases of T2, T3, T4 and T5 and the uniform-traffic case of T1 pass on
  the current RTL, each with a mutant that it catches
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
  levels, placement checks); 8 of 8 passed in 1,035 s on a clean clone of
  `0bf9614` with the machine otherwise idle, each step timed (run 22)

Open (each with its figures in the run records; `signoff/pending` is empty, since no sign-off check fails on the latest layouts when run):

- the layout of the current RTL at both levels, and the top's whole
  sign-off, which needs the slice's recorded run in the same build
- flat timing on runs 18 and 21: setup +31.9 ps, but hold -7.3 ps (TNS
  -180.5 ps) on the `axi_rdata` ports, whose budget reference the flat
  view takes among all the block's registers (a slice register at 311.7
  ps) where the top's own timing takes it among the top's (Own checks
  chapter, results)
- the own clock tree check of the top: insertion 545 to 598 ps against
  500 ps, and skew 52.8 ps against 50 ps (run 21). With the clock pin on
  the west edge, as the plan has it, a repeated clock wire of 41 ps per
  100 um reaches the far slice pin at about 336 ps at best, and the
  slice's tree adds 255 ps (Floorplan chapter, the top's clock
  structure). Three attempts have not closed it: the single tree builder
  call (run 15), a trunk laid out from the floorplan (run 17) and the
  top's registers balanced into the slice's spread (run 20, 45.2 ps of
  skew at the clock stage, 52.8 ps once routed)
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
bench on the current RTL (commit `f021bd1`); layout figures from runs 18
(slice) and 21 (top), laid out from the RTL of `e32b8fc` with the flow at
commit `46c236b`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +33.5 ps (sign-off); top +55.0 ps (sign-off timing alone, run 21); flat +31.9 ps | runs 18, 21 |
| hold, FF | slack at least 0 | slice +0.1 ps (sign-off, `shift`), +6.3 ps (`func`); top +6.1 ps (sign-off timing alone, run 21); flat -7.3 ps | runs 18, 21 |
| stream beats per 1,000 cycles | at least 980 | 997 | bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 1,000 | bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7 for a lone element, element j of a burst 7 + j | `tests/latency`, review case `latency` |
| slice utilization | 53% | 53.08% routed | run 18 |
| SLVT share | at most 28% | slice 5.7%, top 18.0%, block 7.1% (final) | run 21 |
| chain lengths | within 2% | slice 0.06%, top 0.11% (final) | run 21 |
| channels between slices | at most 12 um | 9.936 um | run 21 |
| router violations | none | slice 0, top 0 | runs 18, 21 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38% and 0.38% (run 18); top 1.08% and 1.26% against 1.6% (run 21, ir alone) | runs 18, 21 |
| clock skew, insertion (own limits) | 50 ps, 500 ps | slice 26.5 ps, 229 to 255 ps; top 52.8 ps, 545 to 598 ps | runs 18, 21 |
| cells | slice 25,000, top 14,000, about 214,000 placed (estimates) | slice 47,568 synthesized (current RTL); 537,907 in the final netlists of the block, eight slices and the top (run 21) | specification, section Size |
| coverage, lines and branches | at least 90% | slice 99.8% and 99.6%; top 99.0% and 96.7% | bench |
| scan shift, BIST through the TAP | pass on the final netlist | pass (64 chains, 40 macros) | run 21 |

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
| `make size` | the cell and flop tables of both levels by unit, from the synthesized netlists in `build/` and any sign-off reports there, written into the specification (section Size) |
| `make review-cases` | the design review's cases and their mutants; a listed miss is reported and does not fail the step |
| `make signoff` | a full rebuild of both levels, the whole sign-off and the hand-off views, outside CI |
