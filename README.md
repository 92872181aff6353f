# Hawfinch-SME

Hawfinch-SME is the screen-content dictionary string-match encoder of one of
the four engines of a cloud-desktop encoder chip. It codes each 64x64 CTU of
8-bit RGB pixels as strings copied from earlier pixels, palette indices and
unmatched pixels, and sends the packed syntax to the entropy coder. It is
built flat in ASAP7 at a 1.0 GHz core clock around 20 SRAM macros, with an
APB register file on its own clock, in a second speed grade at 1.1 GHz on
the same outline and pins, and as a compact derivative at 1.0 GHz in a die
of the same height and 13% less area. A spare-cell revision of the released
layout takes later fixes in metal alone, and the first of them, a parity
interrupt enable, is the metal-only ECO.

![Final layout of the parity ECO of the mended RTL (run 74), written by `make picture-final`, without wiring: the twenty macros (head banks at the west edge, then the window, source and chain banks), the sensor keep-out left of centre and the placed cells in grey. The pins lie on the west, east and south edges and are too thin to show at this scale.](doc/layout.png)

## Targets and results

The RTL carries five mends made after release 1.3, recorded in
[runs/rtl_mends.rst](runs/rtl_mends.rst): the compare-thread guard keeps
the last free thread for the search that the decision waits for, the
CTU-done crossing is a request and acknowledge handshake, two completions in
consecutive cycles both count, a CTU is counted complete while a
reconstruction is still being written, and the next CTU waits for the
padding of a short reconstruction. All six levels were laid out again from
it: the closed design, the parity ECO and the spare revision in run 74, the
metal ECO in run 83, and the 1.1 GHz grade and the compact derivative in
run 69. The table below sets the specification's targets against the whole
sign-off runs of the six levels in the run table,
[runs/runs.rst](runs/runs.rst), each SIGNOFF PASS with its figures
recorded: the closed design (run 75), the grade (run 76) and the derivative
(run 77) at commit 49cc95f, the ECO (run 80) and the spare revision (run
81) at commit 88602fb, and the metal ECO (run 83) at commit ec2fc8f. The
layouts of all six are those of the current commit, equal to the digests in
[runs/layout_digests.csv](runs/layout_digests.csv). The figures of release
1.3 are in its record, [runs/release_1_3.rst](runs/release_1_3.rst).
Timing, power and drop figures rest on the SRAM macros' typical-only views
and are estimates.

| Target | Specification | Closed design (run 75) | Parity ECO (run 80) | Spare revision (run 81) | Metal ECO (run 83) | 1.1 GHz grade (run 76) | Compact derivative (run 77) | Verdict |
|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz, and 1.1 GHz for the grade, slack >= 0 | +61.3 ps | +25.1 ps | +23.7 ps | +23.7 ps | +44.0 ps at 909 ps | +34.4 ps | met |
| Hold at SS, TT and FF with 8 ps | slack >= 0 | +4.7 ps | +1.2 ps | +1.2 ps | +1.3 ps | +7.1 ps | +7.1 ps | met |
| Port budgets, drivers, loads, uncertainty, derates | as specified, budgets in ps for both grades | sdc, constrained and clocks pass, port skew 23.3 ps at SS | sdc, constrained and clocks pass, port skew 23.3 ps at SS | sdc, constrained and clocks pass, port skew 25.2 ps at SS | sdc, constrained and clocks pass, port skew 25.2 ps at SS | sdc, constrained and clocks pass, port skew 18.4 ps at SS; every interface met at SS (`make grade-ports`) | sdc, constrained and clocks pass, port skew 24.7 ps at SS; every interface met at SS (`make compact-ports`) | met |
| Cycles per CTU, desktop workload (generator seed 1) at depth 8 | at most 7,800 | 7,666 (slowest CTU 14,006) | 7,666 with parity on | 7,666 with parity on | 7,666 with parity on | 7,666 with parity on | 7,666 with parity on | met |
| Parity errors on the testbench's runs | none missed, none false | not built | 0 false and 0 missed over the twelve runs; the eleven sign-off faults each fail a run | 0 false and 0 missed over the twelve runs; the eleven faults each fail a run | 0 false and 0 missed over the twelve runs; the 15 sign-off faults (the eleven of the ECO and four of the metal change) each fail a run | 0 false and 0 missed over the twelve runs; the eleven sign-off faults each fail a run | 0 false and 0 missed over the twelve runs; the eleven sign-off faults each fail a run | met |
| Static IR drop per rail at SS | at most 2.5%, macros at 3.0 and 1.5 mW (3.3 and 1.65 mW for the grade) | 2.18% VDD, 2.09% VSS, point feeds at 30 um | 2.18% VDD, 2.09% VSS, point feeds at 30 um | 2.18% VDD, 2.10% VSS, point feeds at 30 um | 2.18% VDD, 2.10% VSS, point feeds at 30 um | 2.28% VDD, 2.27% VSS, point feeds at 30 um | 1.66% VDD, 1.94% VSS, point feeds at 26.6 um (35 a rail) | met |
| Die | 1.5:1 at 52%, at most 62,170 um2; the derivative 203.58 um tall, at most 266.3 um wide and 54,220 um2 | 305.37 x 203.58 um (62,167 um2), core 296.73 x 194.94 um, released pins | same outline, pins and macros (frozen check against the closed layout) | same outline, pins and placement of every ECO cell (frozen check) | same outline, pins and base layers as the spare revision (frozen check) | same outline and pins (frozen check against the ECO layout) | 266.298 x 203.58 um (54,213 um2); ports and their order held by the frozen check, west and east pins at their released y and layer by the pin check | met |
| Sensor keep-out, pin sides, macro orientation | as specified | floorplan check clean | floorplan check clean | floorplan check clean | floorplan check clean | floorplan check clean | floorplan check clean | met |
| Signal routing | M1 to M7 | routing check passes, 0 router violations | routing check passes, 0 router violations, 2,425 nets rerouted | routing check passes, 0 router violations, 857 nets rerouted | routing check passes, 0 router violations, 32 nets rerouted on M2 to M6 | routing check passes, 0 router violations | routing check passes, 0 router violations | met |
| SLVT share | at most 25% | 6.8% of 44,561 cells | 7.4% of 45,067 cells | 7.2% of 45,884 cells | 7.2% of 45,884 cells | 16.5% of 46,009 cells | 6.1% of 45,398 cells | met |
| Full scan | 16 chains within 10% | 16 chains of 10,349 flops, all shift | 16 chains of 10,390 flops (646 to 659), all shift | 16 chains of 10,506 flops (647 to 675), 116 spare flops among them, all shift | as the spare revision, all shift | 16 chains of 10,390 flops, all shift | 16 chains of 10,390 flops, all shift | met |
| ECO cells | at most 1,200 added for the ECO (specification, section 15.4); the spare revision's own goal is 900, the metal ECO's none | | 559 added, 53 removed, 138 resized, none moved | 817 added (spares, ties and hold buffers), none removed or moved | none added, removed or moved; the change uses 11 spare gates, a spare flop and a spare buffer | | | met |
| Size | about 50,000 cells planned, corrected to about 30,000 after synthesis | 34,134 after synthesis; 44,561 in the final layout | 34,443 after synthesis; 45,067 in the final layout | 34,443 after synthesis; 45,884 in the final layout | 34,434 after synthesis; 45,884 in the final layout | 34,492 after synthesis; 46,009 in the final layout | 34,443 after synthesis; 45,398 in the final layout | recorded |
| Clock tree | skew and insertion recorded (sign-off figures) | `clk` arrival 308 ps, skew 42.6 ps at SS | `clk` arrival 308 ps, skew 42.8 ps at SS | `clk` arrival 308 ps, skew 52.9 ps at SS; tapped leaves up to 16.3 ps later than in the ECO layout | `clk` arrival 308 ps, skew 52.9 ps at SS | `clk` arrival 326 ps, skew 36.3 ps at SS | `clk` arrival 309 ps, skew 34.0 ps at SS | recorded |
| DRC, LVS, equivalence, gate-level runs, crossings | clean | pass | pass | pass | pass | pass | pass | met |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.1% and 98.0%; 28 of 30 and 16 of 20 | 99.1% and 98.1%; 28 of 30 and 16 of 20 | 99.1% and 98.1%; 28 of 30 and 16 of 20 | 99.1% and 98.1%; 28 of 30 and 17 of 20 | 99.2% and 98.1%; 28 of 30 and 16 of 20 | 99.2% and 98.1%; 28 of 30 and 16 of 20 | met |
| Power at SS on the workload | not specified | 132.9 mW | 133.1 mW | 133.3 mW | 133.3 mW | 146.4 mW | 132.9 mW | recorded |

## Status

The RTL on main carries the five mends, and the testbench a check of each
that fails on the RTL of release 1.3 (record, section 2). Each of the six
levels laid out from it passed one whole sign-off with its figures
recorded (runs 75, 76, 77, 80, 81 and 83; record, section 4). On the way,
the equivalence checks of the three ECO levels met clock gates that
synthesis names afresh, and now compare against netlists whose clock gates
carry the layout's names; the ECO's patch gained two fixes; and the metal
ECO's route now moves neighbouring nets last, after its first whole run
(82) failed its goal of at most 40 nets rerouted with 42.
The worst hold of the ECO and the spare revision is +1.2 ps, and of the
metal ECO +1.3 ps, in the shift mode at FF. [signoff/pending](signoff/pending) is empty. The layout digests
in [runs/layout_digests.csv](runs/layout_digests.csv) are those of the six
layouts of the mended RTL. No release runs (`signoff run --release`) of
these layouts have been made, so the last release is 1.3. The ECO, spare
and metal scripts and patches all serve the new layouts, none is left over
from the released ones. The cycle range of photographic CTUs in the specification,
section 11.1, rests on run 84 at commit d2b9808: 60,000 CTUs coded on the
bench by `make ctu-cycles` (throughput record, section on photographic and
noise content).

Release 1.3 is commit bbc6a14 and is complete. From one clean checkout of
it, `make signoff` passed on all six layouts, each equal to its recorded
digest (runs 52 to 57), and every level passed its release run (runs 59 to
62, 67 and 68). The layouts of the grade and the derivative are those of
release 1.2, unchanged by digest. Two release runs of the grade were lost
with the machines that ran them, and the same checkout rebuilt the four
layouts equal to their digests on each replacement (runs 64 and 66, release
record, section 4). Its RTL is that of release 1.3, before the five mends.
The releases are listed in the table below with their records.

| Release | Commit | Release runs | Added | Record |
|---|---|---|---|---|
| 1.0 | 12dba98 | 15 and 17 | the closed design from the specification to its whole sign-off, and the window parity ECO with its whole sign-off, the views of both layouts and the integration notes | [runs/signoff_eco.rst](runs/signoff_eco.rst), section 4 |
| 1.0.1 | e3d085e | 20 and 21 | the ECO's lane, cancelled-read and same-cycle cases with eleven sign-off faults, nonblocking stream drivers, mutant 7 caught and a written reason for each surviving mutant, the `equivalence` target and the layout digest | [runs/release_1_0_1.rst](runs/release_1_0_1.rst) |
| 1.1 | 634baa4 | 29 to 31 | the 1.1 GHz grade (specification, section 16, closure in [runs/grade_1100.rst](runs/grade_1100.rst)) | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 37df269 | 42 to 45 | the compact derivative (specification, section 17, closure in [runs/compact.rst](runs/compact.rst)), and `make signoff` and the release runs of all four layouts from one clean checkout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | bbc6a14 | 59 to 62, 67 and 68 | the spare revision and the metal-only ECO (specification, section 18, runs in [runs/spare_metal.rst](runs/spare_metal.rst)), and `make signoff` of all six layouts from one clean checkout | [runs/release_1_3.rst](runs/release_1_3.rst) |

The RTL is that of commit 0465fc3 with the five mends, and the testbench
that of release 1.0.1 with a check of each mend. The closed design is that
RTL laid out with the released pins and the scan chains in clock leaf
order, and the ECO brings the window parity
change (specification, section 15) into that routed layout by the patches
in [eco/](eco). The 1.1 GHz grade adds one patch of its own in
[grade/](grade), which changes only code that synthesis does not read, and
its layout settings in `flow/grade_1100.tcl`. The metal ECO's RTL and bench
patches are in [eco/metal/](eco/metal). The outline for the limits
is the die of 305.37 x 203.58 um with the core at (4.32, 4.32) to (301.05,
199.26) um, fixed in the floorplan settings. The hand-off is listed in
[runs/release_1_2.rst](runs/release_1_2.rst), section 3.

Known weaknesses, which stay open. Layout figures in this list are those
of release 1.3 where a line names no run.

- Six mutants survive both testbenches, which catch 28 of 30 and 16 of 20
  (runs 18 and 19, and the same six in runs 75 to 81). The metal ECO's bench
  also catches mutant 99, so five survive it (28 of 30 and 17 of 20, run 83). The review, section 3, gives for each the reason from
  the RTL and from hand-made copies traced through all twelve runs: one
  changes only cycle counts, one shows only in four-state simulation, where
  the project's four-state check fails on it, and four change no value at
  the ports. None of this is proved. Mutant 7 is caught only because the
  search at p + 1 of two `test=config` CTUs runs to full depth before the
  search at p ends, which rests on the slots' timing.
- The bench cannot see the 10-cycle first-compare bound, which an RTL
  assertion checks. The released RTL's assertions are enabled by the
  synchronized core reset, so from a random start state they fail in the
  first cycle, before the reset reaches them (24 of 36 runs at seeds 1 to
  3). The grade's RTL arms them at each unit's first reset, and `make
  grade-random-start` passes all 36; the released RTL stays as it is.
- The compare-thread guard is seen by `make guard-check`, which counts its
  cycles from outside the bench and shows the `test=frontier` vectors
  stalling without it, and by the frontier run's directed CTU, which stops
  under the guard of release 1.3. Random striped content stopped that guard
  only outside the bench, and the bench's three striped CTUs pass on both.
- The check of a completion while a reconstruction is being written needs
  the reconstruction sent without pauses, and a short reconstruction
  followed by a long pause before the next CTU is not among the checks.
- A reconstruction that differs from the source and arrives after the next
  CTU starts is tested only where the differing values miss every compare of
  that CTU.
- The ECO's lane, cancelled-read and same-cycle cases are cycle-exact and
  rest on the schedule of this RTL. `make parity-same-cycle` and `make
  cancel-check`, run by CI, fail if a change moves the same-cycle or the
  cancelled-read alignment; for the lanes, only the lane faults of the ECO's
  sign-off show that each marker is still read in its lane alone. The
  same-cycle case meets a parity error with a reconstructed framing error
  only, so a copy that drops a parity error only beside a source framing
  error passes. The generator's check that a lane marker is read in one lane
  alone walks the reference model's candidates, not the RTL's. A fault run
  stops at its 40th failure, so the cancelled read dropped in the read stage
  (the second cancelled-read CTU) is reached only by the passing run and
  `make cancel-check`, not by a fault.
- The ECO's patch script decides by random simulation which endpoints
  changed, and only sign-off's equivalence check proves the result. On the
  mended RTL that check found two faults of the patch (record of the
  mends, section 4).
- Sign-off charges each macro at its Liberty power plus the power stated for
  it, more than twice the stated macro power, so the drop figures are
  conservative.
- The GDS is not the same byte for byte at each stream, since the stream
  writes its dates; the layout digest leaves them out.
- The tree builder splits more 5- and 6-register gated groups into two leaf
  buffers in the grade (402 more tree buffers) and the derivative (658 more)
  than in the closed design. The split follows no property of a group and
  came with the builder letting some register pins exceed its slew aim, seen
  over seven runs; the builder's rule could not be read, so this is a
  correlation. The split costs neither skew nor area. The grade's 49.9 ps of
  skew and its 72 extra functional hold buffers were traced to the SRAM
  clock buffers that its 50 ps lead target hung on one trunk net. The
  derivative's 5 ps of extra skew against the ECO layout comes from one
  gated group of the reconstruction ingress, which placement spread and
  whose routed clock delay exceeds the tree stage's estimate by 13 ps; why
  it exceeds it was not traced. The grade's setup margin is +14.0 ps at SS,
  against +30.1 ps for the ECO at 1.0 GHz.
- The derivative's feed map (26.6 um, 35 points a rail) is a requirement on
  the chip that differs from the released 30 um grid.
- Only 161 of 2,638 register leaves of the spare revision are ungated, hold
  no port register and no near-critical path, so some spare flops are tapped
  up to 50 um from their leaf (run 74). The tapped leaves arrive up to
  16.3 ps later than in the ECO layout, the register skew at SS rose from
  42.8 to 52.9 ps (runs 80 and 81), and a spare flop arrives up to 42.1 ps
  after the registers of its clock around it (`make spare-taps`). Which
  registers set the skew figure was not traced. An ECO that uses such a
  flop must read its arrival first.
- The parity ECO and the spare revision keep +1.2 ps of hold, in the shift
  mode at FF (runs 80 and 81), against +3.9 ps for the ECO of release 1.3.
- The router moves wires of neighbouring nets to make way for new ones. The
  metal ECO names every routed net to it first, and it still moved three
  (run 83); nothing holds a neighbour in place.
- The metal ECO's nets are found by random simulation of the spare
  revision's netlist (4,096 cycles with addresses drawn mostly from the
  register offsets), and only the sign-off's equivalence and RTL checks
  prove the result.
- The metal ECO's bench never sees `IRQ_STATUS.PARITY` without `ERROR`,
  which the function rules out. It checks that `irq` is registered on one
  rising edge after an enable write only, and allows any `irq` level for two
  `pclk` periods after an enable change and around the copy of a flag. Its
  framing case needs the framing errors of the `framing` run ahead of the
  parity CTUs, and fails the run if they are not.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs the model's self-test and the checks listed below. It took
34 min 20 s on this machine at commit ec2fc8f, with one whole sign-off
run beside it.

| Layout | Checks in CI |
|---|---|
| Closed design | guard check, `signoff run` on the lock, design, bench, coverage and mutants, flow through global placement, equivalence proofs of the placed netlist, floorplan check, early sign-off run on the placed design |
| Parity ECO | same-cycle and cancelled-read checks, `signoff run` on the lock, design and bench |
| Metal ECO | same-cycle and cancelled-read checks on its patched copy, `signoff run` on the lock, design and bench |
| 1.1 GHz grade | same-cycle, cancelled-read and random-start checks, lock and design, flow through global placement, equivalence proofs, floorplan check, early sign-off run |
| Compact derivative | same-cycle and cancelled-read checks, lock and design, flow through global placement, floorplan and pin checks, the pin check's own failing cases, equivalence proofs, early sign-off run |

The main targets of the Makefile are listed below. The targets of each
level's own checks and studies are listed in the layout notes,
[flow/README.rst](flow/README.rst), section 12.

| Target | Result |
|---|---|
| `make flow` | synthesis, floorplan, placement with scan (`build/place`) |
| `make layout` | clock tree, routing, final netlist and GDS (`build/final`) |
| `make parity-eco` | the window parity ECO on the closed routed database (`build/parity/final`) |
| `make spare` | the spare revision on the ECO's final database (`build/spare/final`) |
| `make metal` | the metal-only ECO on the spare revision's final database (`build/metal/final`) |
| `make grade` | the 1.1 GHz grade from its patched copy to GDS, with its repair stage (`build/g1100/final`) |
| `make compact` | the compact derivative from its patched copy to GDS (`build/compact/final`) |
| `make views` | hand-off abstract, timing models at SS, TT and FF, parasitics, netlist, GDS and constraints of the six layouts (`build/views` and each level's `views` folder) |
| `make signoff` | the six layouts, the closed design first, the ECO on its database, the spare revision and the metal ECO, then the 1.1 GHz grade and the compact derivative, each with the whole sign-off and the project's own checks, then `make layout-digest`; `make -j2 signoff SIGNOFF_CORES=7` runs two levels side by side |
| `make signoff-eco`, `make signoff-spare`, `make signoff-metal`, `make signoff-grade`, `make signoff-compact` | one level's views, own checks and whole sign-off |
| `make layout-digest` | the six layouts held to the digests in [runs/layout_digests.csv](runs/layout_digests.csv) (DEF bytes, GDS records without the stream dates) |
| `make equivalence` | the synthesized and placed netlists proved equal to the RTL |
| `make scan-shift`, `make xcheck` | a pattern shifted through every scan chain, and the four-state check that no control output is unknown after reset |

`make signoff` and the release runs need much more disk than the layouts.
The table below gives the folders of release 1.3 in `build/`, measured in
the clean checkout of bbc6a14 after `make signoff`. The sign-off folders
are in `build/signoff`, and the layouts and views are everything else. A
release run's folder is as large as its layout's `make signoff` folder.

| Layout | Layout and views | `make signoff` | Release run |
|---|---|---|---|
| Closed design | about 1.6 GB | `full`, 2.4 GB | `release-hawfinch`, 2.4 GB |
| Parity ECO | about 1.6 GB | `eco`, 7.1 GB | `release-hawfinch_eco`, 7.1 GB |
| Spare revision | about 1.2 GB | `spare`, 7.1 GB | `release-hawfinch_spare`, 7.1 GB |
| Metal ECO | about 1.9 GB | `metal`, 9.5 GB | `release-hawfinch_metal`, 9.5 GB |
| 1.1 GHz grade | about 2.1 GB | `g1100`, 7.0 GB | `release-hawfinch_1100`, 7.0 GB |
| Compact derivative | about 1.6 GB | `compact`, 5.8 GB | `release-hawfinch_compact`, 5.8 GB |
| All six | 9.6 GB | 38.9 GB | 38.9 GB |

`make signoff` on the six layouts needs about 49 GB, and a whole release
about 88 GB free, with headroom beyond that. Two whole sign-off runs side
by side used up to 36.5 GB of memory and three 46.2 GB of the machine's
48 GB, so `make -j2 signoff` is the most that it takes.

`build/` holds every result and is never committed. The specification is in
[doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).
