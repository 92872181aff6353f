.. ============================================================================
.. integration.rst : Hawfinch-SME notes for chip integration
.. ============================================================================

==================================
Hawfinch-SME integration notes
==================================

1. Block
========

Hawfinch-SME is a hardened, flat ASAP7 block named ``hawfinch`` with a
1.0 GHz core clock, a 100 MHz APB clock and twenty SRAM macros inside. The
layout handed over is the one with the window parity ECO. The closed design
without it is rebuilt by the same scripts and has the same outline, pins,
macros and clocks. The ports and registers are specified in the Hawfinch-SME
interface specification, and the function in the Hawfinch-SME specification.

2. Outline and pins
===================

The outline is given in the table below. It was fixed at the RTL freeze and
the ECO did not move it.

====================  ============================================
Item                  Value
====================  ============================================
Die                   305.37 x 203.58 um, origin at the lower left
Core                  (4.32, 4.32) to (301.05, 199.26) um
Rows                  ASAP7 7.5-track site, 0.27 um high
Routing               M1 to M7 for signals, M8 and M9 for supply
Supply pins           ``VDD`` and ``VSS`` straps on M9
====================  ============================================

The pins are placed by interface, on M4 on the west and east edges and on M5
on the south edge. The pin sides are given in the table below. Each pin's
exact shape and place is in the abstract (``hawfinch.lef``), which is the
pin table of record. The north edge has no pin.

=========================================  =========================================
Ports                                      Edge
=========================================  =========================================
``src_*``, ``recon_*``                     west
``ec_*``                                   east
``clk``, ``rst_n``                         south, within 5 um of the middle
``apb_*``, ``irq``, ``pclk``, ``presetn``  south, east half
``scan_*``                                 south, west half
=========================================  =========================================

3. Sensor keep-out
==================

A square of 25 x 25 um, centred a third of the way in from the west edge at
mid-height, from (89.29, 89.29) to (114.29, 114.29) um, is reserved for the
chip's thermal sensor. The block has no cell, no signal or clock wire and no
supply shape on M1 to M7 inside it, and the abstract has no obstruction
there on those layers. The chip may place its sensor there and route the
sensor's own wires to it on M1 to M7. Only the block's M8 and M9 supply
straps cross the square, so the sensor must not use M8 or M9 inside it.

4. Macros
=========

The block holds the twenty macros listed in the table below. They are the
platform's fake memories, with timing views at the typical corner only, so
every timing figure that rests on them is an estimate. Sign-off derates them
by 10% at every corner.

======================  =====  ============================================
Macro                   Count  Use
======================  =====  ============================================
``fakeram_256x128``     8      reconstructed window, with parity after the ECO
``fakeram_256x128``     4      current-CTU source buffer
``fakeram_256x128``     4      chain table
``fakeregfile_128x64``  4      hash heads
======================  =====  ============================================

5. Clocks and resets
====================

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other, and
all crossings between them are inside the block. The insertion delays of the
trees at SS in the ECO layout (sign-off run 80 of the run table) are
308 ps for ``clk`` and 310 ps for ``pclk``, with 42.8 ps of skew, against
42.6 ps in the closed layout (run 75). The chip balances its clock to the port
registers with these latencies, which the timing models carry.

``rst_n`` and ``presetn`` are asynchronous, active low, and must each be held
low for at least four periods of its clock. They can be asserted and released
in any order. What each reset does alone at the ports is given in the table
below (interface specification, section 5).

==================  ===========================================  ================================
Port                Core reset (``rst_n``) alone                 APB reset (``presetn``) alone
==================  ===========================================  ================================
``src_ready``       low, and after release until the head        unchanged
                    table is cleared and the configuration has
                    arrived, at least 132 ``clk`` cycles, about
                    160 at the rated clocks
``recon_ready``     low                                          unchanged
``ec_valid``        low, the aborted CTU's words not sent        unchanged
``apb_pready``      unchanged                                    low until the register file is
                                                                 out of reset
``irq``             no cause set by the reset, error flags        low, enables cleared
                    cleared
==================  ===========================================  ================================

The chip's capture DMA, the sender of the reconstructed stream and the
entropy coder's input must be reset with the core and restart at a CTU
boundary, because the block drops a CTU in progress and numbers
reconstructions from the first CTU after the reset (interface specification,
sections 2.3 and 7).

6. Port budgets
===============

Every port is registered at the block's edge. The block was closed with the
external delays of the table below, counted from the mean clock arrival at
the port registers, with a ``BUFx2_ASAP7_75t_R`` driving each input and
4 fF on each output, at SS with 5% on-chip variation, 30 ps of setup and 8 ps
of hold uncertainty. The chip must meet the same delays on its side.

=====================  ==========  ==============  ==========================
Interface              Clock       Input, output   Modes
=====================  ==========  ==============  ==========================
Source stream          ``clk``     450 ps          ``func``
Reconstructed stream   ``clk``     350 ps          ``func``
Entropy-coder stream   ``clk``     400 ps          ``func``
APB and ``irq``        ``pclk``    5 ns            ``func``
Scan ports             10 ns       4 ns            ``shift``
=====================  ==========  ==============  ==========================

The port registers lie within 16.6 ps (``clk``) and 6.0 ps (``pclk``) of the
mean arrival of their clock at SS in the functional mode, and within
23.3 ps in the shift mode (run 80).

7. Scan and test mode
=====================

The block has full scan in 16 chains of 646 to 659 flops (the closed
layout's chains, to which the ECO's 41 registers were added; run 80) between
``scan_in[15:0]`` and ``scan_out[15:0]``. With ``scan_en`` high the tester
drives ``clk`` and ``pclk`` at 100 MHz in phase. Each chain passes between the
two clock trees through a lockup latch. The scan flops have an inverting
output, so a chain may invert its data, and the scan shift check of the
final netlist gives each chain's polarity. ``scan_out`` is gated by
``scan_en`` and stays low in functional mode. ``scan_en`` must be held low in
functional operation. It also drives the test enable of every clock gate.

8. Power
========

The block draws 133.1 mW at SS on the workload (run 80, 132.9 mW without the
ECO in run 75), of which the macros take 121 mW with the power that the limits add to
each macro. Its grid ends
in ``VDD`` and ``VSS`` straps on M9, 1.6 um wide at a 5.4 um pitch. The chip
must feed each rail at points no more than 30 um apart on those straps,
alternating ``VDD`` and ``VSS``, as sign-off did. The static drop inside the
block at those feeds is 2.18% on ``VDD`` and 2.09% on ``VSS`` at SS (run 80),
of the 2.5% that the specification allows, so the chip's own grid up to the
feed points must stay within the remaining 0.32% (2.0 mV). Note that this
drop was computed at more than twice the macro power stated in the
specification, so it is conservative.

9. Views
========

``make views`` builds the views of both layouts, each from its routed
database: ``build/views`` for the closed design and ``build/parity/views``
for the ECO layout, which is the one handed over. They are listed in the
table below.

===========================  ================================================
View                         Content
===========================  ================================================
``hawfinch.gds``             merged layout
``hawfinch.lef``             abstract, keep-out open on M1 to M7
``hawfinch_slow.lib``        timing model at SS
``hawfinch_typical.lib``     timing model at TT
``hawfinch_fast.lib``        timing model at FF
``hawfinch_*.spef``          parasitics of each corner's session
``hawfinch.v``               final netlist without fill cells
``hawfinch_func.sdc``        constraints of the functional mode
``hawfinch_shift.sdc``       constraints of the shift mode
===========================  ================================================

The views have these limits. Every timing figure rests on the macros'
typical-only views and is an estimate. The kit has one set of extraction
rules, so the three parasitic files hold the same values. The timing models
leave out the exceptions that use ``-through`` or ``-to``, which makes them
tighter than the block. The ports' driving cells are left out of the models,
because the model writer adds a driver's delay to every arc. Each corner is
written in a session of its own, so that the fast model keeps its own
clock-to-output delays.

10. Window parity ECO
=====================

The ECO layout differs from the closed one only inside the core. In the
layout of run 74 it adds 559 cells in free sites beside the window banks and
the compare stage, removes 53 gates of the replaced cones, resizes 138
closed cells in place and reroutes 2,425 nets
(sign-off run 80). Ports, pins, the outline, the macros and the
place of every closed cell are unchanged, which the ECO's sign-off checks.
``ERROR_STATUS.PARITY`` (bit 2) reports a window parity error through the
existing error interrupt (interface specification, section 3). The timing,
area and power that parity cost are given in the parity cost note.

11. Speed grade 1.1 GHz
=======================

The 1.1 GHz grade is the function of the ECO layout, laid out afresh for a
909 ps core clock, and is a drop-in for the 1.0 GHz grade. Its abstract has
the same outline and every pin on the same layer, shape and position, which
the grade's sign-off holds against the ECO layout. The sensor keep-out, the
power grid and the macro places come from the same scripts and settings. The differences for the chip
are given in the table below, with the figures of sign-off runs 80 and 76.

=============================  ======================  ======================
Item                           1.0 GHz grade           1.1 GHz grade
=============================  ======================  ======================
``clk`` period                 1,000 ps                909 ps
Port budgets outside block     450, 350, 400 ps        the same
``pclk``, scan shift clock     10 ns                   the same
Functional constraints         ``hawfinch_func.sdc``   ``hawfinch_1100_func.sdc``
Views                          ``build/parity/views``  ``build/g1100/views``
Macro power in the drop        3.0 and 1.5 mW          3.3 and 1.65 mW
Power at SS on the workload    133.1 mW                146.4 mW
Static drop at SS              2.18%                   2.28%
``clk`` insertion at SS        308 ps                  326 ps
=============================  ======================  ======================

The grade's functional SDC sets the period and reads the 1.0 GHz grade's
SDC, so both keep the same budgets and exceptions. In its views folder the
two are written out as one file. The timing models differ from the 1.0 GHz
grade's, since every cell and wire inside the core changed, and the chip
must time the grade with its own views. The register file, the interrupt,
the scan chains (16 chains of 649 or 650 flops) and the test mode behave as
in the 1.0 GHz grade.

12. Compact derivative
======================

The compact derivative is the function of the ECO layout at the 1.0 GHz
core clock in a narrower die, for the engine slots of the chip's second
product. Its clocks, resets, modes, port budgets, register file, interrupt,
scan chains (16 chains) and test mode behave as in the ECO layout, and its
functional and shift SDC are the released ones. Its views are in
``build/compact/views``. The differences for the chip are given in the
table below, with the figures of sign-off runs 80 and 77.

=============================  ========================  ========================
Item                           ECO layout                Derivative
=============================  ========================  ========================
Die                            305.37 x 203.58 um        266.298 x 203.58 um
Core                           (4.32, 4.32) to           (4.32, 4.32) to
                               (301.05, 199.26) um       (261.978, 199.26) um
Sensor keep-out                (89.29, 89.29) to         (76.27, 89.29) to
                               (114.29, 114.29) um       (101.27, 114.29) um
West pins                      x = 0                     the same places and layers
East pins                      x = 305.37 um             x = 266.298 um, the same y and layers
South pins                     as placed                 the same order, moved west (below)
Feed points                    30 um grid, 30 a rail     26.6 um grid, 35 a rail
Power at SS on the workload    133.1 mW                  132.9 mW
Static drop at SS              2.18% and 2.09%           1.66% and 1.94%
``clk`` insertion at SS        308 ps                    309 ps
=============================  ========================  ========================

A south pin keeps its distance from the nearest of the south-west corner,
the middle of the south edge and the south-east corner. The five scan pins
at the west end (``scan_en`` and four ``scan_in`` pins) keep their places, the pins from ``scan_out[0]`` to ``irq``
move 19.536 um west, and ``apb_paddr[0]``, ``apb_paddr[1]`` and
``apb_pwdata[5]`` to ``apb_pwdata[7]`` at the east end move 39.072 um west.
The abstract gives each pin's shape and place.

The chip must feed the derivative's M9 straps at the points given in the
table below, alternating ``VDD`` and ``VSS``. Rows lie at y = 21.99 +
26.6 j um (j = 0 to 6), and columns k = 0 to 9 at the x positions given.
A point is ``VDD`` where j + k is even and ``VSS`` where it is odd. Each
point carries about 6.0 mA at SS, against 7.0 mA at the ECO layout's
feeds, and the west column stands over the head banks.

========  ===========  ===========
Column    ``VDD`` x    ``VSS`` x
========  ===========  ===========
0         15.12 um     12.42 um
1         42.12 um     39.42 um
2         69.12 um     66.42 um
3         90.72 um     93.42 um
4         117.72 um    120.42 um
5         144.72 um    147.42 um
6         171.72 um    174.42 um
7         198.72 um    201.42 um
8         225.72 um    228.42 um
9         252.72 um    255.42 um
========  ===========  ===========

The drop inside the block at those feeds is 1.66% on ``VDD`` and 1.94% on
``VSS`` at SS (run 77), so the chip's own grid up to the feed points must
stay within the remaining 0.56% (3.5 mV). The timing models differ from the
ECO layout's, since every cell and wire inside the core changed, and the
chip must time the derivative with its own views.

13. Spare revision and metal ECO
================================

The spare revision is the ECO layout with 58 clusters of spare cells in its
free sites, 696 spare cells and 58 tie cells, and 63 hold buffers on the new
scan links (run 74). Ports, pins, the outline, the macros and the place of every cell
of the ECO layout are unchanged, which its sign-off checks. Each cluster has
two spare scan flops, which join the nearest chain of their clock, so every
chain gains about seven flops and the chains stay within 10% of each other.
The spare flops are clocked from ungated leaves of the register tree, and
the leaves that they tap arrive up to 16.3 ps later than in the ECO layout
(specification, section 18.3). The chip must time the spare revision with
its own views.

The metal ECO changes only metal and via layers of the spare revision: 32
nets on M2 to M6 and the vias from V1 to V4 (run 83). Its ports, pins, outline and
base layers equal the spare revision's, and its views are its own. It adds
the ``PARITY`` bits of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and reads metal
revision 1 in ``ID`` (interface specification, section 3.1). A driver must
match ``ID[31:8]`` only, mask undefined bits before comparing, and enable
``IRQ_ENABLE.PARITY`` to take parity errors on ``irq`` without the framing
errors. Software written for the released block runs unchanged on the metal
ECO if it follows that rule. One that compares whole words sees the change.

14. Rebuilding
==============

``make signoff`` rebuilds the six layouts from a clean checkout with the
installed tools and runs the sign-off and the project's own checks on each,
the closed design first, the ECO on its database, the spare revision on the
ECO's and the metal ECO on the spare revision's, then the 1.1 GHz grade and
the compact derivative. ``make views`` then writes the views of all six.
The tools and their versions are listed in the README of the tools folder.

15. Open items
==============

Each of the six layouts of the current RTL passed a whole sign-off run
(runs 75 to 77, 80, 81 and 83). Their release runs have not been made;
``make signoff`` on the six layouts and the release run of each passed from
one clean checkout of release 1.3, whose RTL came before the five mends
that the current layouts carry. The
figures that rest on the macros' typical-only views are estimates, and the
drop is computed at more than twice the macro power stated in the
specification.
