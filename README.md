# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Routed top with its eight slices](runs/09_top_route.png)

## Status

The design is **not signed off**. Both levels are routed to GDS and their
whole sign-off figures are recorded in `runs/signoff.csv`. The slice's
whole sign-off passes (run 08). The top's (run 09) ends in SIGNOFF FAIL on
its electrical limits and static drop, with the throughput goals open; all
its other checks pass. Layout and sign-off figures below come from the
flow at commit `478fe83` (runs 08 and 09), whose RTL is that of `a229fce`;
the ECO stage at later commits adds port buffers and a `test_mode` tree
(run 11, partial sign-off only).

**RTL freeze.** The RTL is frozen at commit `a229fce`. The slice's outline
follows from it: a core of 146.880 um square, which the routed slice fills
to 53.09%, derived in the Floorplan chapter (section Outline). From here on
an RTL change needs a reason from a sign-off report, a review or a failing
test, named in its commit.

Closed:

- specification, interface, floorplan, constraints and design review in
  `doc/`, with the protocol models (`make model`) and their counterexamples
  as an own test (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4 from the first
  synthesis count (`runs/01_first_synthesis.rst`)
- the top's testbench: twelve runs pass in the sign-off bench at both
  levels, with coverage and mutants at both, and the reference model in
  `model/`
- the slice routed to GDS and views at its frozen outline, with its own
  straps over the narrow SRAMs: its whole sign-off ends in SIGNOFF PASS and
  its figures are in `runs/signoff.csv` (run 08)
- the top routed to GDS with the eight slices of run 08 and no router
  violation (run 09): timing at every corner and mode, DRC over all 648
  windows, LVS, routing, equivalence, the comparison with the RTL, grid,
  macros, power, crossings, levels and the constraint audits pass in its
  recorded whole sign-off
- own checks on the final netlists: scan shift through all 64 chains,
  BIST through the TAP with every macro passing and planted faults found,
  no unknown control output after reset, SLVT share, chain balance,
  utilization and channel widths pass; flat timing across both levels passes
  in every mode (setup +43.1 ps, hold +8.5 ps)
- CI: `make ci` (bench, coverage and mutants at both levels, the slice
  through global placement, equivalence of the placed slice with the RTL,
  early sign-off at both levels, placement checks)

Open (each with its figure in `signoff/pending` or the run records):

- the throughput goals: 863 stream beats and 825 line writes per 1,000
  cycles against 980; a study on a copy of the RTL reached 991 and 916
  (run 10, not adopted)
- the top's electrical limits in run 09: 116 pins over the slew limit,
  nearly all on the `test_mode` net, and 478 ports without a buffer of
  their own; the ECO stage of run 11 buffers every port and rebuilds the
  `test_mode` tree, after which the sign-off's slew reports at SS show one
  pin 3 ps over the limit, and its electrical verdict was not reached
- the top's static drop at the slices: 2.84% (VDD) and 3.63% (VSS) against
  1.6% (run 09)
- the top's whole sign-off on the layout of run 11, which the flow now
  builds, has not been run
- the own clock tree check at both levels: `clk` reaches the slices'
  registers up to 609 ps after the edge with 95.2 ps of skew over the
  block, and the slice's own tree has 59.1 ps of skew, against 500 ps and
  50 ps
- the cell counts are about 1.5 times the plan's estimates (slice 37,930,
  top 22,704 of its own)

## Targets and results

Figures name the run that made them. Bench figures are from the sign-off
bench at commit `a229fce`, layout figures from runs 08 (slice) and 09 (top)
at commit `478fe83`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice +29.7 ps, top +60.0 ps (sign-off); flat +43.1 ps | runs 08, 09, `make checks` |
| hold, FF | slack at least 0 | slice +6.8 ps, top +8.8 ps (sign-off); flat +8.5 ps | runs 08, 09, `make checks` |
| stream beats per 1,000 cycles | at least 980 | 863 | bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 825 | bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7, element j of a burst 7 + j | `tests/latency` |
| slice utilization | 53% | 53.09% routed | run 08 |
| SLVT share | at most 28% | slice 2.8%, top 16.8%, block 4.8% (final) | `make checks` |
| chain lengths | within 2% | slice 0.07%, top 0.13% (final) | `make checks` |
| channels between slices | at most 12 um | 9.936 um | `make checks` |
| router violations | none | slice 0, top 0 | runs 08, 09 |
| IR drop | 3% per rail at 1.25 times peak, slice share 0.8% | slice 0.38% and 0.38%; top 2.84% (VDD) and 3.63% (VSS) against 1.6% | runs 08, 09 |
| clock skew, insertion | 50 ps, 500 ps (own limits) | slice 59.1 ps, 288 ps; top 95.2 ps, 609 ps | `make checks` |
| cells | slice 25,000, top 14,000 (estimates) | slice 37,930, top 22,704 | synthesis at `a229fce` |
| coverage, lines and branches | at least 90% | slice 99.8% and 99.6%; top passes | runs 08, 09 |
| scan shift, BIST through the TAP | pass on the final netlist | pass | `make checks` |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, protocol models, own checks, design review |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | self-checking testbench of the top and the SRAM and cell models for simulation |
| `model/` | reference model of the block at its ports, with its tests |
| `murphi/` | ordering models of the slice, run by `make model` |
| `constraints/` | SDC of each level for the modes `func`, `mbist` and `shift` |
| `flow/` | Tcl flow of each level: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish, views |
| `scripts/` | the project's own checks, the supply bumps and the layout pictures |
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
| `make ci` | the test command: sign-off bench, coverage and mutants at both levels, the slice through global placement, equivalence of the placed slice with the RTL, early sign-off at both levels and the placement checks |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, grid, scan and placement of each level |
| `make route-slice` | the slice's clock tree, routing, GDS and hand-off views |
| `make route-top` | the top's clock tree, routing, ECO, GDS and picture |
| `make bumps` | the supply bumps for the drop analysis, from the top's final DEF |
| `make checks` | the project's own checks on the final products (`doc/checks.rst`) |
| `make model` | the protocol models, outside CI |
| `make signoff` | a full rebuild of both levels and the whole sign-off, outside CI |
