# Hawfinch-SME

Hawfinch-SME is the screen-content dictionary string-match encoder of one of
the four engines of a cloud-desktop encoder chip. It codes each 64x64 CTU of
8-bit RGB pixels as strings copied from earlier pixels, palette indices and
unmatched pixels, and sends the packed syntax to the entropy coder. It is
built flat in ASAP7 at a 1.0 GHz core clock around 20 SRAM macros, with an
APB register file on its own clock.

![Final layout of the parity ECO (run 17 of release 1.0, the same layout as run 21) without wiring: the twenty macros (head banks at the west edge, then the window, source and chain banks), the sensor keep-out left of centre and the placed cells in grey. The pins lie on the west, east and south edges and are too thin to show at this scale.](doc/layout.png)

## Targets and results

Release 1.0.1 is commit e3d085e. Against release 1.0 (commit 12dba98) it
changes only the testbench, its vectors, the project's own checks and the
documents: the RTL, the ECO's RTL patch, the constraints and the layout
scripts are those of release 1.0, and both layouts, rebuilt from a clean
checkout of e3d085e, are the same as release 1.0's in every DEF byte and in
every GDS record but the stream dates (`make layout-digest`). Later commits
change only documents. The closed design is the RTL of commit 0465fc3 laid
out with the scan chains in clock leaf order, and the ECO is the window
parity change of the specification, section 15, brought into that routed
layout. The figures below come from the whole sign-off runs of the run
table, [runs/runs.rst](runs/runs.rst): the closed design from its release
run (run 20, SIGNOFF PASS, 29 checks passed, five not applicable, figures as
recorded by run 13) and the ECO from its release run (run 21, SIGNOFF PASS,
31 checks passed with the frozen table, the ECO's goals and eleven faults,
three not applicable), both from the clean checkout of runs 18 and 19, and
from the project's own checks on the same layouts. The record of the
release is [runs/release_1_0_1.rst](runs/release_1_0_1.rst). Timing, power
and drop figures rest on the SRAM macros' typical-only views and are
estimates.

| Target | Specification | Closed design (run 20) | Parity ECO (run 21) | Verdict |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz, slack >= 0 | +44.2 ps | +30.1 ps | met |
| Hold at SS, TT and FF with 8 ps | slack >= 0 | +3.7 ps | +3.9 ps | met |
| Port budgets, drivers, loads, uncertainty, derates | as specified | sdc, constrained and clocks pass, port skew 13.9 ps at SS | sdc, constrained and clocks pass, port skew 13.9 ps at SS | met |
| Cycles per CTU, desktop workload at depth 8 | at most 7,800 | 7,660 (slowest CTU 13,997) | 7,660 with parity on | met |
| Parity errors on the testbench's runs | none missed, none false | not built | 0 false and 0 missed over the twelve runs, faults planted in five; each of the eleven sign-off faults (a lane tied low, a cancelled read unchecked, a parity error dropped beside a framing error) fails a run | met |
| Static IR drop per rail at SS | at most 2.5% | 2.07% VDD, 2.06% VSS, point feeds at 30 um | 2.07% VDD, 2.06% VSS, point feeds at 30 um | met |
| Die | 1.5:1 at 52%, at most 62,170 um2 | 305.37 x 203.58 um (62,167 um2), core 296.73 x 194.94 um, 52.1% sized, 53.4% placed | same outline, pins and macros (frozen check) | met |
| Sensor keep-out, pin sides, macro orientation | as specified | floorplan check clean | floorplan check clean | met |
| Signal routing | M1 to M7 | routing check passes, 0 router violations | routing check passes, 0 router violations, 2,536 nets rerouted | met |
| SLVT share | at most 25% | 5.6% of 44,786 cells | 6.3% of 45,411 cells | met |
| Full scan | 16 chains within 10% | 16 chains of 646 or 647 flops, all shift | 16 chains of 646 to 663 flops, all shift | met |
| Clock gating | every register group with an enable | 1,557 clock gates, test enable on `scan_en` | 1,559 clock gates | met |
| Clock tree | skew and insertion recorded | `clk` 311 ps mean insertion, 31.6 ps skew at SS; SRAM clock lead 13 to 27 ps | `clk` 310 ps mean insertion, 32.4 ps skew at SS | recorded |
| Size | about 50,000 cells planned, corrected to about 30,000 after synthesis | 34,166 after synthesis, which the corrected plan counts; 44,786 in the final layout (22,437 logic, 10,342 scan flops, 1,557 clock gates, 1 lockup latch, 2,548 tree, 1,740 hold, 5,784 repair and 377 port buffers), 13,000 taps besides | 34,376 after synthesis; 45,411 in the final layout (22,978 logic, 10,383 scan flops, 1,559 clock gates, 1 lockup latch, 2,548 tree, 1,742 hold, 5,823 repair and 377 port buffers) | recorded |
| ECO cells | at most 1,200 added (specification, section 15.4) | | 679 added, 54 removed, 129 swapped to SLVT in place, none moved | met |
| DRC, LVS, equivalence, gate-level runs, crossings | clean | pass | pass | met |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.1% and 98.0%; 28 of 30 and 16 of 20 | 99.1% and 98.1%; 28 of 30 and 16 of 20 | met |
| Power at SS on the workload | not specified | 132.9 mW | 133.1 mW | recorded |

## Status

The RTL is frozen at commit 0465fc3, and the ECO's RTL and testbench
changes are the patches in [eco/](eco). The outline for the limits is the
die of 305.37 x 203.58 um with the core at (4.32, 4.32) to (301.05, 199.26)
um, fixed in the floorplan settings.

Closed: the specification, the reference model and workload, the full RTL
with three search slots, the testbench with twelve runs, coverage and
mutants, constraints for the `func` and `shift` modes, synthesis, floorplan,
power grid, scan, placement, clock tree, routing, a hold fix on the routed
database, GDS and the whole sign-off of the closed design; the window parity
ECO with its review, patches, scripted layout stages, sign-off configuration
and whole sign-off; the hand-off views of both layouts and the integration
notes; in release 1.0.1, the ECO's lane, cancelled-read and same-cycle cases,
each with a run that fails on a copy without the feature (eleven sign-off
faults), nonblocking stream drivers with all twelve runs unchanged on the RTL
and on both layouts' netlists, a written reason for each surviving mutant,
the `equivalence` target and the layout digest. The testbench is held in
this state. [signoff/pending](signoff/pending) is empty.

The hand-off list is: the frozen RTL ([rtl/](rtl)), the ECO patches
([eco/](eco)) and the ECO's layout scripts (`flow/parity_*.tcl` with
`scripts/eco_patch.py`), both sign-off configurations
([signoff/hawfinch.toml](signoff/hawfinch.toml) and
[signoff/hawfinch_eco.toml](signoff/hawfinch_eco.toml)), the parity cost
note ([doc/parity_cost.rst](doc/parity_cost.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)) and the views that `make views`
writes.

Known weaknesses, which stay open:

- Six mutants survive both testbenches, which catch 28 of 30 and 16 of 20
  (runs 18 and 19). The review, section 3, gives for each the reason from
  the RTL and from hand-made copies traced through all twelve runs: one
  changes only cycle counts, one shows only in four-state simulation, where
  the project's four-state check fails on it, and four change no value at
  the ports. None of this is proved. Mutant 7 is caught only because the
  search at p + 1 of two `test=config` CTUs runs to full depth before the
  search at p ends, which rests on the slots' timing.
- The bench cannot see the 10-cycle first-compare bound, which an RTL
  assertion checks. The RTL's assertions are enabled by the synchronized
  core reset, so from a random start state (Verilator's
  `+verilator+rand+reset+2`) they fail at 1 ns, before the reset reaches
  them, in each of the three seeds tried. The bench's RTL runs start from
  zeros; only the netlists run from random starts.
- The compare-thread guard is seen only by `make guard-check`, which counts
  its cycles from outside the bench and shows the `test=frontier` vectors
  stalling without it.
- A reconstruction that differs from the source and arrives after the next
  CTU starts is tested only where the differing values miss every compare of
  that CTU.
- The ECO's lane, cancelled-read and same-cycle cases are cycle-exact and
  rest on the schedule of this RTL. `make parity-same-cycle` and `make
  cancel-check`, run by CI, fail if a change moves the same-cycle or the
  cancelled-read alignment; for the lanes, only the lane faults of the
  ECO's sign-off show that each marker is still read in its lane alone. The same-cycle case
  meets a parity error with a reconstructed framing error only, so a copy
  that drops a parity error only beside a source framing error passes. The
  generator's check that a lane marker is read in one lane alone walks the
  reference model's candidates, not the RTL's. A fault run stops at its 40th
  failure, so the cancelled read dropped in the read stage (the second
  cancelled-read CTU) is reached only by the passing run and `make
  cancel-check`, not by a fault.
- The ECO's patch script decides by random simulation which endpoints
  changed, and only sign-off's equivalence check proves the result.
- Sign-off charges each macro at its Liberty power plus the power stated
  for it, more than twice the stated macro power, so the drop figures are
  conservative.
- The GDS is not the same byte for byte at each stream, since the stream
  writes its dates; the layout digest leaves them out.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs the model's self-test, the guard check, the ECO's same-cycle and
cancelled-read checks, `signoff run` on the lock, design, bench, coverage
and mutants, the ECO's lock, design and bench, the flow through global
placement, the equivalence proofs of the placed netlist, the floorplan check
and an early sign-off run on the placed design. The main targets of the Makefile are listed below.

| Target | Result |
|---|---|
| `make flow` | synthesis, floorplan, placement with scan (`build/place`) |
| `make layout` | clock tree, routing, final netlist and GDS (`build/final`) |
| `make views` | hand-off abstract, timing models at SS, TT and FF, parasitics, netlist, GDS and constraints of both layouts (`build/views`, `build/parity/views`) |
| `make signoff` | both layouts, the closed design first and the ECO on its database, each with the whole sign-off and the project's own checks, then `make layout-digest` |
| `make parity-eco` | the window parity ECO on the closed routed database (`build/parity/final`) |
| `make scan-shift` | a pattern shifted through every scan chain of the netlist |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make guard-check` | cycles in which the compare-thread guard refuses a younger search, and a stall with the guard removed |
| `make parity-same-cycle` | the cycle in which each error flag's set input rises in the ECO's `errors` run; the parity and framing errors must meet, and vectors a beat later must not |
| `make cancel-check` | every read of the markers of the ECO's `framing` run; each must be read once, by a cancelled read that is checked |
| `make equivalence` | the synthesized and placed netlists proved equal to the RTL |
| `make layout-digest` | both layouts held to the digests of release 1.0 in [runs/layout_digests.csv](runs/layout_digests.csv) (DEF bytes, GDS records without the stream dates) |
| `make check-floorplan` | the placed design held to the floorplan targets |

`build/` holds every result and is never committed. The specification is in
[doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).
