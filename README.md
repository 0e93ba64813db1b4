# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices (run 23)](runs/23_top_route.png)

## Status

The design is **not signed off**, because one own check stays open: the
top's clock tree, which stands in `signoff/pending` after three attempts.
Both levels end their whole sign-off in SIGNOFF PASS from one `make
signoff` in an empty `build/` at commit `f8330b4` (run 23, 2 h 30 min),
with their figures recorded in `runs/signoff.csv`. Release 1.0 has not
been made. The slice's release bars pass on run 23's build as a trial;
the top's have not run, and neither has `make release` on a clean build.

Run 23 is the first layout of the current RTL, with the design review's
fixes (merged at `f021bd1`). The slice keeps the outline of RTL freeze
and fills its core to 54.06%. The top's whole sign-off took 1 h 48 min on
twelve jobs, 21.0 GB in its largest process. After the run, the flat
timing check was changed to read the top's hand-off constraints, and the
pin and chain tables were generated again from the run's layouts. On the
same build `make checks` then gives 8 passed, 1 open, and `make handoff`
passes. The bench gained two checks after the run (run 24), and the
commits since `f8330b4` change no RTL, constraint or flow script.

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
  specification (section Size, `make size`, from run 23): the block is
  402,948 synthesized cells and 560,134 in its final netlists, against the
  requirement's estimate of about 214,000 as placed; the 64 line slots and
  the 32-entry ingress queue of each slice and the top's AXI4 buffers hold
  most of the difference
- both levels signed off whole from one clean build (run 23): slice setup
  +67.9 ps and hold +7.9 ps, top setup +91.1 ps and hold +6.0 ps, drop
  0.38% in the slice and 1.08% and 1.26% in the top, DRC, LVS, routing,
  electrical limits, power, crossings and constraints
- the throughput goals in the sign-off bench: 997 and 1,000 against 980
- the testbench and the design review's cases (`make review-cases`): the
  cases of T2, T3, T4 and T5 and the uniform-traffic case of T1 pass, each
  with a mutant that it catches
- the own checks on run 23's final products: scan shift through all 64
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
  in 993 s on a clean clone of `5db8b99`, with the bench's new checks

Open (`signoff/pending` holds the one own check that fails):

- the own clock tree check of the top: insertion 557 to 613 ps against
  500 ps, and skew 55.7 ps against 50 ps (run 23). With the clock pin on
  the west edge, as the plan has it, a repeated clock wire of 41 ps per
  100 um reaches the far slice pin at about 336 ps at best, and the
  slice's tree adds 265 ps (Floorplan chapter, the top's clock
  structure). Three attempts have not closed it: the single tree builder
  call (run 15), a trunk laid out from the floorplan (run 17) and the
  top's registers balanced into the slice's spread (run 20)
- release 1.0: `make signoff` and then `make release` from an empty
  `build/` at one commit; run 23 predates the flat timing change, the
  regenerated tables and the bench's new checks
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

Figures name the run that made them: run 23 is the clean build of both
levels at commit `f8330b4`, and bench figures are from its sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +67.9 ps, top +91.1 ps (sign-off); flat +68.7 ps | run 23 |
| hold, FF | slack at least 0 | slice +7.9 ps, top +6.0 ps (sign-off); flat +6.0 ps | run 23 |
| stream beats per 1,000 cycles | at least 980 | 997 | run 23, bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 1,000 | run 23, bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7 for a lone element, element j of a burst 7 + j | `tests/latency`, review case `latency` |
| slice utilization | 53% | 54.06% routed, in the freeze outline | run 23 |
| SLVT share | at most 28% | slice 8.6%, top 22.1%, block 10.2% (final) | run 23 |
| chain lengths | within 2% | slice 0.06%, top 0.11% (final) | run 23 |
| channels between slices | at most 12 um | 9.936 um | run 23 |
| router violations | none | slice 0, top 0 | run 23 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38% and 0.38%; top 1.08% and 1.26% against 1.6% | run 23 |
| power | | slice 28.7 mW (`test=slicepeak`), block 248.9 mW (`test=workload`) | run 23 |
| clock skew, insertion (own limits) | 50 ps, 500 ps | slice 25.9 ps, 239 to 265 ps; top 55.7 ps, 557 to 613 ps (open) | run 23 |
| cells | slice 25,000, top 14,000, about 214,000 placed (estimates) | slice 47,563 synthesized; 560,134 in the final netlists of the block, eight slices and the top | run 23, specification, section Size |
| coverage, lines and branches | at least 90% | slice 99.8% and 99.6%; top 99.0% and 96.7% | bench |
| scan shift, BIST through the TAP | pass on the final netlist | pass (64 chains, 40 macros) | run 23 |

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
| `make signoff` | a full rebuild of both levels from an empty `build/`, the whole sign-off of each with `--record`, the own checks and the hand-off views, outside CI (`scripts/signoff_build.sh`, about 2.5 hours) |
| `make release` | the sign-off's release bars at each level, on the build of `make signoff` |
