# Hawfinch-SME

Hawfinch-SME is the screen-content dictionary string-match encoder of one of
the four engines of a cloud-desktop encoder chip. It codes each 64x64 CTU of
8-bit RGB pixels as strings copied from earlier pixels, palette indices and
unmatched pixels, and sends the packed syntax to the entropy coder. It is
built flat in ASAP7 at a 1.0 GHz core clock around 20 SRAM macros, with an
APB register file on its own clock.

![Placed layout](doc/layout.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
