.. ============================================================================
.. compact.rst : record of the compact derivative's floorplan and closure
.. ============================================================================

=======================================
Compact derivative: floorplan and runs
=======================================

The compact derivative is the released function, the closed design with the
window parity, at the 1.0 GHz core clock in a die of the released height
and 266.298 um wide (54,213 um2, against 62,167 um2 released). Its RTL is
the 1.1 GHz grade's, which differs from the ECO's only in simulation code,
and synthesis at 1.0 ns gives a netlist equal byte for byte to the ECO's
(34,376 cells). This record covers the runs that decided its floorplan and
closure. Figures are at SS with 5% on-chip variation unless a line says
otherwise.

1. Floorplan and global placement (run 32)
==========================================

The floorplan keeps the released columns, their order and orientations,
the keep-out margins, the pin channels and the walker channel. The source
and chain columns turn their pinless backs to each other, and the hash and
east strips give the rest of the width. ``make compact-budget`` sets the
released placed design's cells by region against the derivative's rows,
net of the macro halos.

.. code-block:: text

   Floorplan: die 266.30 x 203.58 um, cells 6586.8 um2, macros 23595.3 um2, utilization 60.1%
   Macros: hash strip 10.65 um, keep-out margins 6.41 and 6.30 um, pin channels 8.77/8.77/8.77/8.77 um,
           back gap 0.13 um, walker channel 17.41 um, east strip 10.25 um
   region                         width     rows   cells density     width     rows density
   head | window 0-1              23.61     3365     373     11%     10.65     1129     33%
   window 2-3 | window 4-5        38.14     5197    2527     49%     37.71     5123     49%
   chain 0-1 | chain 2-3          17.41     2255    1024     45%     17.41     2255     45%
   chain 2-3 | east edge          31.61     5078     523     10%     10.25     1388     38%
   core                          305.37    25236    7310     29%    266.30    18380     40%

The specification, section 17.2, gives the whole table. The placed design
was judged before the tree and routing were run, by the density of each
region, the placed timing by class and the drop on the placed grid.

.. code-block:: text

   check_floorplan: die 266.30 x 203.58 um (aspect 1.308), utilization 61.5%, 20 macros, 0 faults
   Placed: WNS -13.2 ps, TNS -62.1 ps at SS, hold WNS -6.7 ps at FF

The table below compares the derivative's placed design with the released
one. Densities are of the placed cells against each region's rows, and the
timing is on estimated wires with ideal clocks (``scripts/timing_classes.tcl``
with placement estimates).

===============================  =================  =================
Figure                           Released placed    Derivative placed
===============================  =================  =================
Keep-out gap density             49%                53%
Walker channel density           45%                42%
East strip density               10%                5%
Setup WNS at SS                  -106.6 ps          -13.2 ps
Endpoints under 0 ps             247 in 11 classes  9 in 5 classes
Schedule loop                    -100.8 ps          -13.2 ps
Chain walk (chain banks)         -20.2 ps           not under 0 ps
Port paths, worst                not under 0 ps     -4.2 ps (``ec_*``)
Drop VDD, VSS (placed)           11.4, 8.7 mV       11.3, 6.3 mV
===============================  =================  =================

The drop was read on the placed grid (``make compact-ir-drop``) with the
feed points that sign-off uses for each design, 30 um for the released
design and 26.6 um for the derivative. The derivative with the released
30 um rule (8 by 6 points, 24 a net) read 11.3 and 8.1 mV, so the finer grid
lowers the VSS drop and the mean drop (2.7 to 1.9 mV). The worst VDD point
does not move with the feeds. It lies on the M1 rails of the short rows
beside the head banks, at (19.2, 87.2) um.

2. First routed layout (run 33)
===============================

The tree, routing, hold fix and final stages ran with the closed design's
scripts and settings, unchanged. The global route left no overflowed edge,
so the router wrote no congestion report, and detailed routing ended with no
violation.

.. code-block:: text

   Clock tree: WNS 25.9 ps, TNS 0.0 ps at SS, hold WNS 5.5 ps in both modes
   Global route: WNS -56.5 ps, TNS -937.5 ps at SS, hold WNS -11.6 ps in both modes
   Repaired: WNS -4.6 ps, TNS -8.6 ps at SS, hold WNS -6.5 ps in both modes
   Routed: 0 router violations, 0 antenna violations
   Extracted: WNS 25.8 ps at SS, hold WNS 4.7 ps in both modes
   Hold repaired: 0 buffers, WNS 25.8 ps at SS, hold WNS 4.7 ps, 0 router violations

No endpoint fails at 1.0 ns, so the class table lists every class under
60 ps of slack, for this layout and the released ECO layout, both on the
layout's own extraction at SS (``make compact-classes
COMPACT_SLACK_LIMIT=60``).

.. code-block:: text

   == compact: build/compact/route/route.odb
   window-write u_hash                  u_engine.u_window.u_window_bank_*         19   47.1
   reg>reg loop u_control.u_schedule    u_control.u_schedule                       7   25.8
   reg>sram     u_engine.u_match        u_engine.u_window.u_window_bank_*         13   31.4
   port         port src_*              u_src_ingress                              2   32.5
   reg>sram loop u_hash.u_chain_table   u_hash.u_chain_table.u_chain_bank_*        8   36.1
   Classes: 65 endpoints below 60.0 ps in 12 classes, worst 25.8 ps
   == released: build/parity/final/hawfinch.odb
   parity       u_engine.u_match        u_engine.u_match                           1   13.3
   window-write u_engine                u_engine.u_window.u_window_bank_*        125   21.1
   reg>reg      u_engine.u_match        u_engine.u_match                          22   13.0
   port         port src_*              u_src_ingress                              4   23.8
   sram>sram loop u_hash.u_chain_table.u_chain_bank_* (same)                      1   60.0
   Classes: 320 endpoints below 60.0 ps in 15 classes, worst 13.0 ps

The summary lines are those of the corrected class script. The runs
printed the worst slack of the first class listed (47.1 and 13.3 ps),
because the parity and window write classes are listed first, and the
script now prints the worst of all classes. The specification, section
17.6, gives both tables in full. The classes
that set the released layout's margin, the parity check, the compare window
and the window write data, all have more than 40 ps in the derivative, and
the chain walk more than 60 ps. The schedule loop, a one-cycle loop through
the schedule's registers, is the derivative's worst class at +25.8 ps. No
class needed a fix, so the RTL, the schedule and the macro placement are
unchanged from run 32.

3. Buffers by class and the register tree
=========================================

The table below compares the derivative's final netlist with the released
ECO layout's (``scripts/cell_makeup.py``).

======================  ===================  ==================
Figure                  Released ECO         Derivative
======================  ===================  ==================
Cells after synthesis   34,376               34,376
Cells in the layout     45,411               45,432
Logic                   22,978               22,560
Clock tree buffers      2,548                3,206
Hold buffers            1,742                1,663
Repair buffers          5,823                5,679
Port buffers            377                  376
Taps                    13,000               12,594
======================  ===================  ==================

Repair buffers fell by 144 and logic cells by 418, on 645 mm of signal
wire against 677 mm in the ECO layout and from a placed design 93 ps closer
to the clock. Taps fell with the rows. Port buffers are one for each port.
The hold buffers by class are given in the specification, section 17.7.

The tree grew by 658 buffers, and the 1.1 GHz grade's tree by 402, so the
cause was traced first, on the placed databases of the three layouts with
the front of the tree stage run again in memory. Almost every gated group
has 5 or 6 registers, and the tree builder gives such a group either one
large leaf buffer (BUFx16f) or two small ones (BUFx4). The builder split 26%
of the groups in the closed design, 56% in the grade and 66% in the
derivative. The split does not follow any property of a group. On the closed
placement a 2 ns clock alone moves every bin of group spread to the grade's
share, with the groups and their gates unchanged, and with the builder's
timing mode off it splits no group on either placement. The runs that split
heavily are the runs in which the builder let some register pins exceed its
slew aim of 33.1 ps (39.1 ps in the derivative, 32.5 ps in the closed
design), and an aim of 28 ps brought the derivative back near the closed
design's shares. That is a correlation over seven runs. The builder's rule
could not be read, so why it eases its aim is not known.

============================  ===========  ===========  ===========
Tree stage                    Closed       Grade        Derivative
============================  ===========  ===========  ===========
``clk`` buffers               2,419        2,813        3,062
Leaf buffers                  2,284        2,686        2,884
Groups split                  387 (26%)    841 (56%)    966 (66%)
Median group spread           6.5 um       6.4 um       5.8 um
Largest register slew         32.5 ps      39.2 ps      39.1 ps
============================  ===========  ===========  ===========

The extra leaves cost nothing that was measured. Two BUFx4 load a clock gate
with 1.05 fF and take 0.20 um2, against 2.26 fF and 0.32 um2 for one
BUFx16f, so the derivative's tree has less cell area at the tree stage (481
against 549 um2). With the SRAM clock buffers taken off, the trees balance
equally well, 18.6 ps of arrival spread in the derivative and 20.5 ps in the
closed design on estimated wires.

In the 1.1 GHz grade the register skew comes from where the SRAM clock
buffers hang. The 50 ps lead target hung them on higher trunk nets, and one
trunk net with six of them made its 1,604 registers about 22 ps late once
routed, which set the grade's 49.9 ps of skew. The functional hold class of
the grade follows that subtree: 68 of its 94 functional hold buffers capture
under it. The derivative keeps the released target of 40 ps and reads
36.5 ps of skew at SS (31.3 ps in the ECO layout), with SRAM clock leads of
24.7 to 51.5 ps, which are the tree stage reaching its target. Its SRAM
clock buffers hang on 16 nets, at most three to a net, and with all of them
disconnected the final skew reads 36.1 ps, so they are not the cause.

The extra skew sits on one clock gate of the reconstruction ingress, which
drives ``recon_write_word[6..9]`` and ``recon_write_data[0..1]``. In the
closed design its six registers lie within about 30 um of each other. In the
derivative placement put the four word bits 37 um below and 45 um east of
the two data bits, and the tree builder gave the gate a BUFx12f with 85 um of
routed wire and three BUFx4 leaves. The group is balanced on the tree
stage's estimates, but once routed it gains 20 ps against the mean, the
most of any register, 7 ps above the gate and 13 ps below it.

=================================  ===========  ===========  ======
Path to ``recon_write_word[9]``    Tree stage   Routed       Change
=================================  ===========  ===========  ======
Root to the gate's clock pin       225.2 ps     216.7 ps     -8.5
Gate to the BUFx12f                42.0 ps      47.8 ps      +5.8
BUFx12f and its net                34.0 ps      39.0 ps      +5.0
BUFx4 leaf to the register         28.9 ps      31.3 ps      +2.4
=================================  ===========  ===========  ======

The average gate's clock pin arrives 15.5 ps earlier once routed, this one
8.5 ps earlier. Its four word bits arrive at 334.9 ps, the latest of the
tree, and without them the skew would be 32.2 ps. Why the routed delay
below the gate exceeds the estimate by this much, and why placement split
the group, were not traced.

4. Sign-off (runs 34 and 35)
============================

``make signoff-compact`` builds the views and runs the project's own checks
on the final layout, then the whole sign-off of
``signoff/hawfinch_compact.toml``. The frozen table starts from the
released ECO layout and keeps the ports and their order, and the pin check
holds the west and east pins' places and layers.

.. code-block:: text

   check_floorplan: die 266.30 x 203.58 um (aspect 1.308), utilization 61.5%, 20 macros, 0 faults
   check_pins: 199 west, 67 east, 119 south pins compared, 0 faults: PASS
   scan_shift: PASS, 16 of 16 chains shift correctly
   Port registers: clean, every port registered and its paths met at SS
   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF FAIL hawfinch_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Run 34 failed only the record check, since the figures table had no row for
the derivative. Run 35 is the same run with ``--record``, which wrote the
derivative's rows into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The table below gives sign-off's figures for the derivative against those
of the released ECO layout (release 1.1, run 30).

=============================  ==================  ==================
Figure                         Released ECO        Derivative
=============================  ==================  ==================
Setup at SS                    +30.1 ps            +36.5 ps
Hold, worst corner             +3.9 ps             +3.9 ps
Drop VDD, VSS at SS            2.07%, 2.06%        1.59%, 1.94%
Port skew at SS                13.9 ps             16.6 ps
Power at SS on the workload    133.1 mW            132.9 mW
Die area                       62,167 um2          54,213 um2
Cells in the layout            45,411              45,432
SLVT share                     6.3%                4.8%
Coverage, lines and branches   99.1%, 98.1%        99.2%, 98.1%
Mutants caught                 28 of 30, 16 of 20  28 of 30, 16 of 20
Faults caught                  11 of 11            11 of 11
Cycles per CTU                 7,660               7,660
=============================  ==================  ==================

The worst drop lies at the head banks on both rails (10.0 mV at head bank 3
on ``VDD`` and 12.2 mV at head bank 2 on ``VSS``), as in the released layout,
and both stay under the released figures. The worst
setup path at sign-off is a ``src_*`` input into the source ingress parity
(+36.5 ps), and the worst hold path a scan link at FF (+3.9 ps).

5. Open items
=============

The derivative's layout, recorded in the layout digests from runs 34 and 35,
was rebuilt equal to that record from a clean checkout for release 1.2, and
its release run passed (run 42), as did the release runs of the three
released layouts from the same checkout (runs 43 to 45). The cause of the
tree builder's splits is a correlation with its slew aim, not a proven rule.
The derivative's extra 5 ps of register skew is placed on one spread gated
group, but why its routed delay exceeds the estimate was not traced.
