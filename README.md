# Hawfinch-SME

Hawfinch-SME is the screen-content dictionary string-match encoder of one of
the four engines of a cloud-desktop encoder chip. It codes each 64x64 CTU of
8-bit RGB pixels as strings copied from earlier pixels, palette indices and
unmatched pixels, and sends the packed syntax to the entropy coder. It is
built flat in ASAP7 at a 1.0 GHz core clock around 20 SRAM macros, with an
APB register file on its own clock.

![Routed layout, with the sensor keep-out left of centre](doc/layout.png)

## Targets and results

The figures below come from run 7 of [runs/runs.rst](runs/runs.rst), a
whole `signoff run` of the routed layout built from commit c134ef1 (verdict
SIGNOFF OPEN, 26 checks passed), and from the project's own checks on the
same layout, except for the drop, which comes from run 8 (power and ir alone
on the layout with the strengthened grid). The design is not signed off: the
cycle budget is missed, as the status says.

| Target | Specification | Result | Verdict |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz, slack >= 0 | +59.6 ps (func and shift, SS, TT, FF) | met |
| Hold at SS, TT and FF with 8 ps | slack >= 0 | +4.1 ps (func and shift) | met |
| Port budgets, drivers, loads, uncertainty, derates | as specified | sdc, constrained and clocks checks pass | met |
| Cycles per CTU, desktop workload at depth 8 | at most 7,800 | 8,157 (slowest CTU 16,410) | missed |
| Static IR drop per rail at SS | at most 2.5% | 1.74% VDD, 1.82% VSS with feeds at 30 um (run 8, power and ir alone, on the layout of this commit's grid) | met |
| Die | 1.5:1 at 52% | 302.13 x 201.42 um, 52.0% sized, 53.2% placed | met |
| Sensor keep-out, pin sides, macro orientation | as specified | floorplan check clean | met |
| Signal routing | M1 to M7 | routing check passes, 0 router violations | met |
| SLVT share | at most 25% | 2.9% | met |
| Full scan | 16 chains within 10% | 16 chains of 575 or 576 flops, all shift | met |
| Clock gating | every register group with an enable | 1,396 integrated clock gates, test enable on `scan_en` | met |
| Size | about 50,000 cells planned | 30,387 cells, compare width 8 (planned size corrected) | recorded |
| DRC, LVS, equivalence, gate-level runs, crossings | clean | pass | met |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% and 98.7%; 27 of 30 and 17 of 20 | met |
| Power at SS on the workload | not specified | 131.4 mW | recorded |

## Status

Closed: the specification, the reference model and workload, the full RTL,
the testbench with eleven runs, coverage and mutants, constraints for the
`func` and `shift` modes, synthesis, floorplan, power grid, scan, placement,
clock tree, routing, a hold fix on the routed database, GDS and the whole
sign-off run, with scan shift and four-state checks of the final netlist.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Throughput: 8,157 cycles per CTU against 7,800. A third job slot in the
  search engine is the next step.
- The RTL is not frozen yet, because the throughput fix changes it, so the
  outline has not joined the limits, and the parity ECO has not started.

Known weaknesses: five mutants survive the testbench (two change only the
cycle count, one shows only in four-state simulation, two are equivalent),
and the bench cannot see the 10-cycle first-compare bound, which an RTL
assertion checks instead.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs the model's self-test, `signoff run` on the lock, design, bench and
mutants, the flow through global placement, the equivalence proofs of the
placed netlist, the floorplan check and an early sign-off run on the placed
design. The main targets of the Makefile are listed below.

| Target | Result |
|---|---|
| `make flow` | synthesis, floorplan, placement with scan (`build/place`) |
| `make layout` | clock tree, routing, final netlist and GDS (`build/final`) |
| `make signoff` | the layout, then the whole sign-off and the project's own checks |
| `make scan-shift` | a pattern shifted through every scan chain of the netlist |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make check-floorplan` | the placed design held to the floorplan targets |

`build/` holds every result and is never committed. The specification is in
[doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).
