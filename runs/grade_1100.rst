.. ============================================================================
.. grade_1100.rst : record of the 1.1 GHz speed grade's closure
.. ============================================================================

==================================
Speed grade 1.1 GHz: closure runs
==================================

The 1.1 GHz grade is the released function, the closed design with the
window parity, at a 909 ps core clock on the released outline and pins. Its
RTL is the released RTL with the ECO's patches and the grade's own patch,
which changes only simulation code. This record covers the runs that decided
its closure. Figures are at SS with 5% on-chip variation unless a line says
otherwise.

1. Released layout at 909 ps (run 22)
=====================================

The ECO's final layout of release 1.0.1 (run 21, +30.1 ps at 1.0 GHz) was
timed at 909 ps with extracted wires by ``make grade-classes``. Every path
with less than 91 ps of slack at 1.0 GHz fails.

.. code-block:: text

   Classes: 1002 endpoints below 0.0 ps in 35 classes, worst -77.7 ps
   parity       u_engine.u_match      u_engine.u_match                  1   -77.7
   window-write u_engine              u_engine.u_window.u_window_bank_* 426  -69.9
   reg>reg      u_engine.u_match      u_engine.u_match                  83   -78.0
   port         port src_*            u_src_ingress                     4    -67.2
   sram>sram loop u_hash.u_chain_table.u_chain_bank_* (same)            18   -31.0

The summary line gave the worst slack of the first class listed. The worst
of all classes is -78.0 ps, at the compare window, and the class script now
prints that. The specification, section 16.2, gives the whole table down to
15 ps. The
worst path of the compare unit runs from the rotator's select
(``read_window_start``) to the compare window register, and the parity check
from the compare window to the flag register. The chain walk misses by 31 ps
and is the only SRAM-to-SRAM class. It is a one-cycle loop, since each chain
bank's read data reaches every bank's address. No class closes by clock skew
alone.

The cause is common to all classes. Synthesis mapped the RTL for a 1 ns
clock, and repair stopped at each path once it met 1 ns, so every path was
built to about that period.

2. Fresh layout at 909 ps (run 23)
==================================

The grade's RTL was synthesized with its constraints at 909 ps and laid out
with the scripts and settings of the closed design, with no other change.
The stage summaries:

.. code-block:: text

   cells        34556        slvt_share   0.045
   Placed: WNS -162.9 ps, TNS -20381.2 ps at SS, hold WNS -10.1 ps at FF
   Clock tree: WNS 6.7 ps, TNS 0.0 ps at SS, hold WNS 10.1 ps in both modes
   Global route: WNS -41.5 ps, TNS -416.7 ps at SS, hold WNS 2.3 ps in both modes
   Repaired: WNS 6.6 ps, TNS 0.0 ps at SS, hold WNS 2.4 ps in both modes
   Hold repaired: 1 buffers, WNS 14.1 ps at SS, hold WNS 6.4 ps, 0 router violations

The class report on this routed layout lists no endpoint below 0 ps, so
every class of run 22 was closed by synthesis and repair at the new period.
Its whole sign-off failed one check:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL hawfinch_1100 (not signed off): 29 passed; failed: frozen

The pin placer chooses each pin's position along its edge from the netlist,
and the new netlist moved the pins by up to 2 um, so the frozen table's pin
shapes and pin order differed from the released layout. The grade's
floorplan now places every pin from ``flow/pins_released.tcl``, which
``make pin-file`` writes from the ECO's final layout.

3. Released pins (runs 24 and 25)
=================================

On the released pins the same flow routed to -6.2 ps at SS on three
endpoints (a source ingress register to a window bank's address, and a fold
unit to a result register), with nine slew misses of up to 8.5 ps on the
scan enable tree, and the clock report failed:

.. code-block:: text

   Finished: WNS -6.2 ps, TNS -13.7 ps at SS, hold WNS 8.1 ps at FF, 9 slew or load misses
   Error: u_engine.u_window.u_window_bank_0.u_macro/clk leads its registers by 2.2 ps at SS and 1.6 ps at FF
   Error: u_engine.u_window.u_window_bank_2.u_macro/clk leads its registers by 3.7 ps at SS and 2.9 ps at FF

The tree stage had hung both banks on one net 21 and 22 ps ahead of their
drivers on placement estimates, the best of the nets it tried against the
40 ps target, and extraction after repair read 2 and 4 ps. Run 25 makes two
changes. The grade's settings file raises the target to 50 ps, which moves
bank 0 a net up at the tree stage (44 ps extracted). A repair stage after the
hold fix then works on extracted wires. It moves any SRAM clock buffer whose
lead is under a quarter of the target one tree net up, and swaps the cells
of late paths and the drivers of nets over their slew limit to a faster
threshold flavour in place.

.. code-block:: text

   Extracted: WNS 11.9 ps, TNS 0.0 ps at SS, hold WNS 7.6 ps at FF, 0 slew or load misses
   Macro clock: macro_clock_buffer_6 from a lead of 8.2 ps at SS to clknet_4_3__f_clk
   Clock moves 1: WNS -26.4 ps, TNS -80.4 ps at SS, hold WNS 7.6 ps at FF
   Round 1: WNS 6.1 ps, TNS 0.0 ps at SS, hold WNS 7.6 ps at FF, 0 slew or load misses
   Repaired: 1 SRAM clock buffers moved up the tree, 10 cells swapped in place
   Clock report: clean

After the move, window bank 2 leads its drivers by 51.1 ps at SS, and the
worst setup slack fell to -26.4 ps until ten threshold swaps brought it to
+6.1 ps. The SRAM clock leads now lie between 21.9 and 62.5 ps at SS,
within the report's bounds of 12.5 and 100 ps. The same layout is built
from a clean checkout by ``make signoff`` in the release runs.

The table below compares the grade with the released ECO layout. Cell counts
are from the final netlists (``scripts/cell_makeup.py``).

======================  ===================  ==================
Figure                  Released ECO         Grade
======================  ===================  ==================
Core clock              1.0 GHz              1.1 GHz
Cells after synthesis   34,376               34,556
Cells in the layout     45,411               45,288
SLVT share              6.3%                 14.4%
Repair buffers          5,823                5,954
Hold buffers            1,742                1,304
Clock tree buffers      2,548                2,950
Port buffers            377                  377
Clock insertion, SS     310 ps (mean)        324 ps (mean)
Clock skew, SS          32.4 ps              49.9 ps
SRAM clock lead, SS     13 to 27 ps          21.9 to 62.5 ps
======================  ===================  ==================

Repair buffers grew by 131 and the SLVT share by 8 points, because repair
had 91 ps less on every path and reached the slack it needed by upsizing,
buffering and faster cells. The clock tree grew by 402 buffers. The tree
builder made 2,813 buffers for ``clk`` at the tree stage against 2,419 in
the released layout (the 2,909 first given here were those of the earlier
build whose pins the pin placer chose). The growth is all leaf buffers
under the clock gates, and its cause is traced in the record of the compact
derivative (Compact derivative: floorplan and runs, section 3), together
with the grade's register skew. Port buffers are one for each port and stay
the same.

Hold buffers fell by 436 against the closed design's 1,740. ``make
grade-hold-classes`` sorts each buffer by the endpoint that it serves, on the
sign-off's extracted parasitics, and gives the table below for the closed
design (run 26) and the grade (run 28).

=========================================  ===========  ===========
Class                                      Closed       Grade
=========================================  ===========  ===========
Scan links in shift mode                   280          416
Functional ``clk`` to ``clk``              22           94
Register paths timed in shift mode only    126          76
SRAM inputs                                712          116
Other (ports and clock-gate enables)       600          602
Total                                      1,740        1,304
=========================================  ===========  ===========

The SRAM inputs took 596 fewer buffers. Their hold checks gain the SRAM
clock lead, which the grade's target of 50 ps raised to between 21.9 and
62.5 ps at SS. The scan links took 136 more, since the grade's register
tree spreads 49.9 ps at SS against 31.6 ps, and a scan link has little
delay of its own against skew between leaves. The functional class grew by
72 buffers: 68 of the grade's 94 capture under the one trunk net that the
SRAM clock buffers made late (section 3 of the same record). Ports and clock-gate enables
stayed the same. The count script first stopped on four
grade buffers on a branch off every endpoint's worst path (into window
bank 2's address), and now gives such a buffer the worst path through
itself.

4. Port paths
=============

The budgets outside the block stay in ps, so the block's share of each port
path is 91 ps shorter. ``make grade-ports`` times each interface's ports on
the grade's repaired database and fails if a port reaches no register or a
port path misses setup at SS.

.. code-block:: text

   Interface   Ports  Registers  Farthest um     Slack ps  Farthest pair
   apb_*          81        589         47.4       4122.6  apb_penable u_regs.config_pending$_DFFE_PP_
   ec_*           67        207        197.2         65.8  ec_valid u_core_reset_sync.reset$_DFF_P_
   irq             1          1          6.1       4749.2  irq u_regs.irq$_DFF_P_
   presetn         1          1          7.8        500.3  presetn u_apb_reset_sync.first_stage$_DFF_P_
   recon_*        99        101        167.5        107.1  recon_ready u_core_reset_sync.reset$_DFF_P_
   rst_*           1          1         79.5        438.9  rst_n u_core_reset_sync.first_stage$_DFF_P_
   src_*         100        239        260.0         38.6  src_valid u_src_ingress.ctu_config\[11\]$_DFFE_PP_
   Port registers: clean, every port registered and its paths met at SS

The ``src_*`` paths are the closest, through the source parity trees into
the ingress registers and through ``src_valid`` into the ingress clock gate.
The farthest registers are control registers of the released design: the
core reset register ahead of ``ec_valid`` and ``recon_ready``, and a CTU
setting register behind ``src_valid``. On the released ECO layout at 909 ps
the same check fails with ``src_*`` at -67.2 ps, which is the check seen
failing on a bad input.

5. Assertions from a random start
=================================

``make grade-random-start`` builds the grade's testbench and runs its twelve
runs from random start states at seeds 1 to 3 and the grade's period. All 36
runs pass with no assertion message. The same target on a copy without the
grade's patch fails 24 of the 36 runs (seeds 1 and 3) at 910 ps:

.. code-block:: text

   12 passed, 24 failed
   01_workload  1  FAIL  [910] %Error: hf_hash.sv:122: Assertion failed in hawfinch_tb.dut.u_hash
   01_workload  3  FAIL  [910] %Error: hf_lookahead.sv:240: Assertion failed in ...u_lookahead

Synthesis of the patched and unpatched copies gives the same netlist and
register record byte for byte.
