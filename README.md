# Hawfinch-SME

Hawfinch-SME is the screen-content dictionary string-match encoder of one of
the four engines of a cloud-desktop encoder chip. It codes each 64x64 CTU of
8-bit RGB pixels as strings copied from earlier pixels, palette indices and
unmatched pixels, and sends the packed syntax to the entropy coder. It is
built flat in ASAP7 at a 1.0 GHz core clock around 20 SRAM macros, with an
APB register file on its own clock.

![Final layout of run 13 without wiring: the twenty macros (head banks at the west edge, then the window, source and chain banks), the sensor keep-out left of centre and the placed cells in grey. The pins lie on the west, east and south edges and are too thin to show at this scale.](doc/layout.png)

## Targets and results

The figures below come from run 13 of [runs/runs.rst](runs/runs.rst), a
`make signoff` from a clean checkout of commit c787111, with the routed
layout built from the RTL of commit 0465fc3 and the scan chains in clock
leaf order, which gave SIGNOFF PASS (28 checks passed, six not applicable,
the figures record renewed), and from the project's own checks on the same
layout.

| Target | Specification | Result | Verdict |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz, slack >= 0 | +44.2 ps (func and shift, SS, TT, FF) | met |
| Hold at SS, TT and FF with 8 ps | slack >= 0 | +3.7 ps (func and shift) | met |
| Port budgets, drivers, loads, uncertainty, derates | as specified | sdc, constrained and clocks checks pass, port skew 13.9 ps at SS | met |
| Cycles per CTU, desktop workload at depth 8 | at most 7,800 | 7,660 (slowest CTU 13,997) | met |
| Static IR drop per rail at SS | at most 2.5% | 2.07% VDD, 2.06% VSS with point feeds at 30 um | met |
| Die | 1.5:1 at 52%, at most 62,170 um2 from the RTL freeze | 305.37 x 203.58 um (62,167 um2), core 296.73 x 194.94 um, 52.1% sized, 53.4% placed | met |
| Sensor keep-out, pin sides, macro orientation | as specified | floorplan check clean | met |
| Signal routing | M1 to M7 | routing check passes, 0 router violations | met |
| SLVT share | at most 25% | 5.6% of the final netlist's 44,786 cells | met |
| Full scan | 16 chains within 10% | 16 chains of 646 or 647 flops, all shift | met |
| Clock gating | every register group with an enable | 1,557 integrated clock gates, test enable on `scan_en` | met |
| Clock tree | skew and insertion recorded | `clk` 311 ps mean insertion, 31.6 ps skew at SS; SRAM clock lead 13 to 27 ps | recorded |
| Size | about 50,000 cells planned, corrected to about 30,000 after synthesis | 34,166 cells after synthesis, which the corrected plan counts; 44,786 in the final layout: 22,437 logic, 10,342 scan flops, 1,557 clock gates, 1 lockup latch, 2,548 clock tree buffers, 1,740 hold buffers, 5,784 repair and 377 port buffers, with 13,000 taps besides | recorded |
| DRC, LVS, equivalence, gate-level runs, crossings | clean | pass | met |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.1% and 98.0%; 27 of 30 and 16 of 20 | met |
| Power at SS on the workload | not specified | 132.9 mW | recorded |

## Status

The RTL is frozen at commit 0465fc3. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline for the limits is
the die of 305.37 x 203.58 um with the core at (4.32, 4.32) to (301.05,
199.26) um.

Closed: the specification, the reference model and workload, the full RTL
with three search slots, the testbench with twelve runs, coverage and
mutants, constraints for the `func` and `shift` modes, synthesis, floorplan,
power grid, scan, placement, clock tree, routing, a hold fix on the routed
database, GDS, the hand-off views and the whole sign-off run, with scan
shift and four-state checks of the final netlist. [signoff/pending](signoff/pending) is empty.

Open: the parity ECO has not started.

Known weaknesses: seven mutants survive the testbench. By reading the RTL
and trying hand-made copies, three cannot change the syntax, one shows only
in four-state simulation, and three change no value at the ports (a FIFO
pointer bit that is never used, a flag that is written before it is read,
and the reset value of a toggling handshake). None of this is proved. The
bench cannot see the 10-cycle first-compare bound, which an RTL assertion
checks. The compare-thread guard is seen only by `make guard-check`, which
counts its cycles from outside the bench and shows the `test=frontier`
vectors stalling without it. A reconstruction that differs from the source
and arrives after the next CTU starts is tested only where the differing
values miss every compare of that CTU, so that the specification defines
the syntax. Sign-off charges each macro at its Liberty power plus the power
stated for it, more than twice the stated macro power, so the drop figure
is conservative.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs the model's self-test, the guard check, `signoff run` on the lock,
design, bench, coverage and mutants, the flow through global placement, the
equivalence proofs of the placed netlist, the floorplan check and an early
sign-off run on the placed design. The main targets of the Makefile are listed below.

| Target | Result |
|---|---|
| `make flow` | synthesis, floorplan, placement with scan (`build/place`) |
| `make layout` | clock tree, routing, final netlist and GDS (`build/final`) |
| `make views` | hand-off abstract, timing models, parasitics, netlist, GDS and constraints (`build/views`) |
| `make signoff` | the layout, then the whole sign-off and the project's own checks |
| `make scan-shift` | a pattern shifted through every scan chain of the netlist |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make guard-check` | cycles in which the compare-thread guard refuses a younger search, and a stall with the guard removed |
| `make check-floorplan` | the placed design held to the floorplan targets |

`build/` holds every result and is never committed. The specification is in
[doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).
