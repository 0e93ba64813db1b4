# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices (run 25, release 1.0)](runs/25_top_route.png)

## Status

Release 1.0 is commit `70a72bf`. From an empty `build/` at that commit,
`make signoff` rebuilt both levels, signed each off whole with `--record`,
ran the own checks and wrote the hand-off views (run 25, 2 h 21 min, no
step failed), and `make release` then passed the sign-off's release bars
at both levels on that build (both SIGNOFF PASS with the record check, 1 h 49 min side by side). The commits after
`70a72bf` add the run record and the status lines of this README and of
the Integration notes, and change no RTL, bench, constraint, flow or
script.

Release 1.0 is **not signed off**, because one own check stays open: the
top's clock tree (insertion 557 to 613 ps and skew 55.7 ps against the own
limits of 500 ps and 50 ps), which stands in `signoff/pending` after three
attempts. Both levels end their whole sign-off in SIGNOFF PASS, and `make
checks` gives 8 passed, 1 open, 0 failed.

Run 25's layouts are run 23's bit for bit (the final DEF and netlist of
each level have the same checksums), since no RTL, constraint or flow
script changed between them and the flow runs at fixed thread counts; its
sign-off figures equal run 23's, and `runs/signoff.csv` is unchanged. The
top's sign-off ran alone on twelve jobs in 1 h 42 min, 20.7 GB in its
largest process.

**RTL freeze.** The RTL was frozen at commit `a229fce`. It changed after
it at `e32b8fc` for the failing goals check and at `c950be3` and `6264fcf`
for the failing review cases, each with its reason in the commit. An RTL
change needs a reason from a sign-off report, a review or a failing test,
named in its commit. The slice's outline (a core of 157.248 x 157.140 um)
was derived from the RTL of `e32b8fc` and is kept (Floorplan chapter,
section Outline).

Closed:

- specification, interface, floorplan, constraints, design review, test
  chapter and integration notes in `doc/`, with the protocol models
  (`make model`) and their counterexamples as an own test
  (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4; the size of each
  unit from synthesis, with the function of its registers, in the
  specification (section Size, `make size`, from run 23, whose netlists run 25 repeats): the block is
  402,948 synthesized cells and 560,134 in its final netlists, against the
  requirement's estimate of about 214,000 as placed; the 64 line slots and
  the 32-entry ingress queue of each slice and the top's AXI4 buffers hold
  most of the difference
- both levels signed off whole from one clean build at the release commit (run 25): slice setup
  +67.9 ps and hold +7.9 ps, top setup +91.1 ps and hold +6.0 ps, drop
  0.38% in the slice and 1.08% and 1.26% in the top, DRC, LVS, routing,
  electrical limits, power, crossings and constraints
- the throughput goals in the sign-off bench: 997 and 1,000 against 980
- the testbench and the design review's cases (`make review-cases`): the
  cases of T2, T3, T4 and T5 and the uniform-traffic case of T1 pass, each
  with a mutant that it catches
- the own checks on run 25's final products: scan shift through all 64
  chains, BIST through the TAP, the reset check, SLVT share, chain
  balance, utilization, channels, the slice's clock tree and flat timing
- the slew gap between the flow's extraction and sign-off's, measured net
  by net, and the ECO judging each pin with it (run 16)
- hand-off views of both levels by `make handoff` (GDS, abstracts, Liberty
  at three corners, netlists, SPEF, SDC of each mode) and the pin tables in
  `doc/pins/`, checked against the layouts
- the mutant survivors, each traced to its outputs (run 24): slice 14 and
  24 now fail a bench run, and the other seven change no output in the
  block's specified use or only a rate that the specification does not fix
- CI: `make ci`, in three lanes side by side (bench, coverage and mutants
  at both levels, the review cases, the slice through placement,
  equivalence of the placed slice with the RTL, early sign-off at both
  levels, placement checks); 8 of 8 passed in 1,035 s on a clean clone of
  `0bf9614` with the machine otherwise idle, each step timed (run 22), and
  in 993 s on a clean clone of `5db8b99`, with the bench's new checks,
  and again 8 of 8 in 993 s on a clean clone of `2425b5f`, the commit of
  release 1.0's run record

Open (`signoff/pending` holds the one own check that fails):

- the own clock tree check of the top: insertion 557 to 613 ps against
  500 ps, and skew 55.7 ps against 50 ps (runs 23 and 25). With the clock pin on
  the west edge, as the plan has it, a repeated clock wire of 41 ps per
  100 um reaches the far slice pin at about 336 ps at best, and the
  slice's tree adds 265 ps (Floorplan chapter, the top's clock
  structure). Three attempts have not closed it: the single tree builder
  call (run 15), a trunk laid out from the floorplan (run 17) and the
  top's registers balanced into the slice's spread (run 20)
- review case `busy_slice`, listed as a miss in `tests/review/cases.txt`
  (design review, row T1): a slice that alone has work retires 125 lines
  per 1,000 cycles at chain positions 0 and 1 against 208 at position 5;
  a fix needs a signal from the port to the slices, and whether
  `test=slicepeak` on `u_slice_0` holds a slice's peak power is not
  measured
- requirement 8's nine cycles from accept to merge hold for a lone element
  and the first three elements of a burst into one slice; element `j` of a
  burst merges by cycle `7 + j` (design review, row T3)
- slice mutant 99 changes the retire ring's rate, which the specification
  does not fix, so no bench check holds it (run 24)
- no halo is set, and the AXI4 pins stand 0.1 um inside the outline
  (Integration notes)

## Targets and results

Figures name the run that made them: run 25 is the clean build of both
levels at the release commit `70a72bf` (its layouts and figures equal run
23's, at `f8330b4`), and bench figures are from its sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +67.9 ps, top +91.1 ps (sign-off); flat +68.7 ps | run 25 |
| hold, FF | slack at least 0 | slice +7.9 ps, top +6.0 ps (sign-off); flat +6.0 ps | run 25 |
| stream beats per 1,000 cycles | at least 980 | 997 | run 25, bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 1,000 | run 25, bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7 for a lone element, element j of a burst 7 + j | `tests/latency`, review case `latency` |
| slice utilization | 53% | 54.06% routed, in the freeze outline | run 25 |
| SLVT share | at most 28% | slice 8.6%, top 22.1%, block 10.2% (final) | run 25 |
| chain lengths | within 2% | slice 0.06%, top 0.11% (final) | run 25 |
| channels between slices | at most 12 um | 9.936 um | run 25 |
| router violations | none | slice 0, top 0 | run 25 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38% and 0.38%; top 1.08% and 1.26% against 1.6% | run 25 |
| power | | slice 28.7 mW (`test=slicepeak`), block 248.9 mW (`test=workload`) | run 25 |
| clock skew, insertion (own limits) | 50 ps, 500 ps | slice 25.9 ps, 239 to 265 ps; top 55.7 ps, 557 to 613 ps (open) | run 25 |
| cells | slice 25,000, top 14,000, about 214,000 placed (estimates) | slice 47,563 synthesized; 560,134 in the final netlists of the block, eight slices and the top | run 25, specification, section Size |
| coverage, lines and branches | at least 90% | slice 99.8% and 99.6%; top 99.0% and 96.7% | bench |
| scan shift, BIST through the TAP | pass on the final netlist | pass (64 chains, 40 macros) | run 25 |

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
| `make signoff` | a full rebuild of both levels from an empty `build/`, the whole sign-off of each with `--record`, the own checks and the hand-off views, outside CI (`scripts/signoff_build.sh`, 2 h 21 min in run 25) |
| `make release` | the sign-off's release bars at both levels side by side, each in its own folder under `build/release/`, on the build of `make signoff` at the same commit (1 h 49 min in run 25) |
