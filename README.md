# Copperhead-AMO

Copperhead-AMO is the combining atomic-put engine of a 400G NIC. It takes
put-with-accumulate messages from the transport layer on a 512-bit stream,
combines 64-bit updates (add, min, max, and, or, xor, swap) to the same
64-byte line, and performs one line read-modify-write a cycle on an AXI4
port to the NIC's line cache. It has full scan, March C- BIST on its 40
SRAMs and an IEEE 1149.1 TAP, and is built in ASAP7 for 800 MHz at SS,
0.63 V, 100 C. The top `amo_top` is an L around the line cache and places
eight copies of the hardened slice `amo_slice`.

![Placed top with its eight slices](runs/03_top_placement.png)

## Status

The design is **not signed off**. The RTL, the testbench, both levels
through placement and the slice through routing and GDS are in place; the
top's routing and the whole sign-off of both levels are not finished.

Closed:

- specification, interface, floorplan, constraints and design review in
  `doc/`, with the protocol models (`make model`) and their counterexamples
  as an own test (`tests/model_cases/`)
- RTL of both levels at full size, with `ALU_LANES` at 4 from the first
  synthesis count (`runs/01_first_synthesis.rst`)
- the top's testbench: twelve runs pass in the sign-off bench at both
  levels, with coverage at both and mutants at the slice, and the reference
  model in `model/`
- both levels placed within the timing goal of the placed trial netlist
  (runs 02 and 03), and the slice routed with setup and hold met at every
  corner on extracted wires (run 04)
- CI: `make ci` (bench, coverage and mutants at both levels, the slice through
  global placement, equivalence of the placed slice with the RTL, early
  sign-off at both levels, placement checks)

Open:

- the throughput goals: 866 stream beats and 749 line writes per 1,000
  cycles against 980 (`signoff/pending`)
- the top's mutants: 24 of 30 caught against 26, with six survivors to test
  (`signoff/pending`)
- routing of the top, the whole sign-off of both levels, flat timing, power
  and IR drop
- the own checks on the final netlists; the routed slice fills 56.9% of its
  core against 53%
- RTL freeze, which waits for the throughput work

## Targets and results

Figures name the run that made them. The bench figures are from the sign-off
bench at commit `49bb008`; the placement figures from runs 02 and 03, made
from the first synthesis; the routed slice from run 04.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, SS, setup | 800 MHz, slack at least 0 | slice placed +73 ps, top placed +63 ps; slice routed +41 ps (`func`, SS) | runs 02, 03, 04 |
| hold, FF | slack at least 0 | slice routed +7 ps (`func`) | run 04 |
| stream beats per 1,000 cycles | at least 980 | 866 | bench `test=workload` |
| line writes per 1,000 cycles | at least 980 | 749 | bench `test=portrate` |
| accept-to-merge latency | at most 9 cycles | 7, element j of a burst 7 + j | `tests/latency` |
| slice utilization | 53% | 53.5% placed, 56.9% routed | runs 02, 04 |
| SLVT share | at most 28% | slice 6.8%, top 9.3%, block 7.1% (placed) | `doc/checks.rst` |
| chain lengths | within 2% | slice 0.07%, top 0.13% (placed) | `doc/checks.rst` |
| channels between slices | at most 12 um | 9.936 um | `doc/floorplan.rst` |
| cells | slice 25,000, top 14,000 (estimates) | slice 37,750, top about 22,600 | run 04, `runs/01_first_synthesis.rst` |
| IR drop | 3% per rail at 1.25 times peak | not run | |
| coverage, lines and branches | at least 90% | 99.0% and 96.3% | sign-off bench |
| scan shift, BIST through the TAP | pass on the final netlist | pass on the placed netlists | `doc/checks.rst` |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, protocol models, own checks, design review |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | self-checking testbench of the top and the SRAM and cell models for simulation |
| `model/` | reference model of the block at its ports, with its tests |
| `murphi/` | ordering models of the slice, run by `make model` |
| `constraints/` | SDC of each level for the modes `func`, `mbist` and `shift` |
| `flow/` | Tcl flow of each level: setup, floorplan, power grid, scan, placement, clock tree, routing |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | own tests (latency, BIST) and their case files |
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
| `make checks` | the project's own checks on the final products (`doc/checks.rst`) |
| `make model` | the protocol models, outside CI |
| `make signoff` | a full rebuild of both levels and the whole sign-off, outside CI |
