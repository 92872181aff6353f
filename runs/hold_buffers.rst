.. ============================================================================
.. hold_buffers.rst : record of the hold buffers of the final layout
.. ============================================================================

============================
Hold buffers of the layout
============================

The layout of run 10 (commit 9fd60b8) carries 2,423 hold buffers among its
45,541 cells, and its worst sign-off hold slack is +4.2 ps. ``make
hold-classes`` counts these buffers in the final database, times the design
at SS and FF in both modes with the sign-off's extracted parasitics, and
sorts the buffers and the endpoints that they serve into classes. Every
figure below comes from that run unless another run is named.

1. Count
========

Hold repair names its buffers ``holdN``, and the routed-design stage names
its own ``eco_holdN``. Every cell so named is a BUFx2 (1,775) or BUFx4 (648)
of the R threshold. The stage logs give the counts below, and their sum
equals the count in the database. The clock-tree stage added 13 of its
buffers during setup repair and the rest in hold repair.

===================  ===============  ===============
Stage                Buffers, log     Buffers, names
===================  ===============  ===============
Clock tree           13 + 2,393       2,406
Routing              14 + 2           16
Routed design        1                1
Total                2,423            2,423
===================  ===============  ===============

A database may hold fewer buffers than its logs count, since setup repair on
routes can remove a few (three in the leaf-order trial of section 4.2), but
never more. The script fails on a bad input. The runs below gave these
errors.

.. code-block:: text

   HOLD_PARASITICS=.../parasitics/missing   cannot read .../missing/SS.spef
   HOLD_DB=build/place/place.odb            no hold buffers in build/place/place.odb
   HOLD_LOGS=.../cts/cts.log                2423 hold buffers in the database, 2406 in the logs

2. Classes
==========

2.1 Rules
---------

Each buffer serves the endpoint that has the least slack without buffers
among those whose worst paths pass it. The slack without buffers is the
worst slack less the cell delay of the hold buffers on that path, taken over
the worst path of each scene and the worst path through a buffer. The class
follows the path that binds without buffers.

* Scan links: an SI pin or a lockup latch fed by a register.
* Functional: a register D pin fed from clk to clk.
* Shift only: a register D pin fed across clk and pclk, which only shift mode
  times for hold.
* SRAM: an input pin of a macro.
* Other: ports and every remaining path.

2.2 Table
---------

The buffers and served endpoints of each class are given in the table below,
with slack in ps. Bare slack is the slack without the buffers. Needed is the
number of buffers that would bring each endpoint under 0 ps back to 0 ps, at
the mean buffer delay of its path.

=============  =======  =========  ======  ======  =========  =========  =======  ======
Class          Buffers  Endpoints  Worst   Median  Bare       Bare       Bare     Needed
                                                   worst      median     below 0
=============  =======  =========  ======  ======  =========  =========  =======  ======
Scan links     986      955        +7.2    +20.6   -12.3      +4.2       192      192
Functional     24       24         +19.3   +29.4   +8.5       +16.7      0        0
Shift only     100      40         +28.5   +37.7   -10.9      -5.0       23       23
SRAM inputs    727      501        +9.2    +20.9   -14.1      -2.6       325      325
Other (ports)  586      229        +6.9    +26.3   -33.1      -12.0      189      280
Total          2,423    1,749                                            729      820
=============  =======  =========  ======  ======  =========  =========  =======  ======

All the other endpoints are input ports (224 endpoints, 577 buffers) and
scan inputs (5 endpoints, 9 buffers). Another 2,167 endpoints lie behind
buffers without being the one that each buffer serves. FF binds for 1,723
served endpoints and SS for 26.

The served endpoints sort by bare slack as given below, with the buffers
that serve them.

=============  ===========  ===========  ===========  ===========
Class          Below 0      0 to 4 ps    4 to 10 ps   10 ps up
=============  ===========  ===========  ===========  ===========
Scan links     219          273          413          81
SRAM inputs    544          107          46           30
Shift only     69           6            7            18
Other          517          53           14           2
Functional     0            0            2            22
=============  ===========  ===========  ===========  ===========

2.3 Worst paths
---------------

The worst endpoints of each class without buffers are given below, in ps at
FF. Skew is the capture clock arrival less the launch arrival, net of the
common-path credit. Data is the launch-to-pin delay without the buffers, and
the check is the library hold time with 8 ps of uncertainty. A port path
starts at the port's input delay, which is the mean register arrival.

=================================================  ======  =======  =====  =====  =====  =====  =======
Endpoint                                           Launch  Capture  Skew   Data   Check  Bare   Buffers
=================================================  ======  =======  =====  =====  =====  =====  =======
u_engine.u_window.entry_data[150]/SI               171.4   217.5    36.6   37.9   13.5   -12.3  20.1
u_control.u_lookahead.group_pixels[9][28]/SI       169.7   213.6    34.4   36.2   13.9   -12.1  26.8
u_src_ingress.ctu_config[1]/D                      174.1   207.9    28.3   45.7   9.0    +8.5   12.8
u_config_cdc.receive_data[16]/D                    162.3   205.2    42.9   41.2   9.2    -10.9  44.7
u_chain_bank_2.u_macro/wd_in[86]                   172.2   191.6    8.0    51.9   58.0   -14.1  34.1
u_chain_bank_2.u_macro/wd_in[94]                   173.3   191.6    2.5    46.8   58.0   -13.8  36.5
u_match.compare_source[141]/SI (from scan_in[8])   178.8   212.0    33.2   14.9   14.8   -33.1  45.5
u_src_ingress.beat_pixels[74]/D (from src_data)    176.6   207.1    30.4   12.2   9.1    -27.3  56.8
=================================================  ======  =======  =====  =====  =====  =====  =======

3. Causes
=========

3.1 Scan links
--------------

A scan link has only the clock-to-output delay of its flop and a short wire,
about 36 ps at FF, against a check of 13.5 ps. It fails wherever the capture
flop is clocked more than about 23 ps after the launch flop. The served links
have a median skew of 19.7 ps (13.6 to 26.9 ps from the tenth to the
ninetieth percentile), and none of the 955 has both flops on one leaf net.
The chains are stitched by placement before the tree exists, so neighbours
in a chain hang on different leaves and clock gates. Only 192 of the links
fail without their buffers, each by less than one buffer, and 219 buffers
serve them. The other 767 buffers of the class hold links that pass sign-off
without them, 686 of them on links with 0 to 10 ps of bare slack, which is
the clock-tree stage's margin.

3.2 SRAM inputs
---------------

The SRAM views ask for 50 ps of hold, which the derate of the typical-only
views and the uncertainty raise to 58 ps. The SRAM clock pins lead their
registers by 40 ps at SS by design, but by only 4 to 19 ps at FF, and the
late derate on the macro clock takes most of that back. The data paths of
47 to 52 ps then fall short by up to 14 ps.

3.3 Ports and shift-only crossings
----------------------------------

Inputs count from the mean register arrival with a minimum delay of 0, so a
path through the port buffer (12 ps) to a register clocked 30 ps after the
mean needs about 30 ps of buffers. This follows from the constraints. The
crossings between clk and pclk in shift mode see up to 43 ps of skew between
the two trees, although the tree balance puts the mean pclk latency within
15 ps of clk.

3.4 Estimates
-------------

The hold slack of the served endpoints at the placement estimate and at
global route, less that at extraction, is given below (ps, at the binding
corner, median and tenth percentile). The script measured it on the final
database. On the clock-tree database of the same run, the placement estimate
read -1.2 ps for scan links and -1.1 ps for SRAM inputs.

=============  ===========  ===========  ===========  ===========
Class          Placement    Placement    Global       Global
               median       p10          route med    route p10
=============  ===========  ===========  ===========  ===========
Scan links     -1.1         -6.1         -0.7         -5.5
Functional     -7.3         -10.5        -2.1         -9.1
Shift only     -15.4        -18.6        -20.7        -22.6
SRAM inputs    -1.0         -3.8         +1.1         -1.9
Other          -5.4         -10.0        -2.9         -5.9
=============  ===========  ===========  ===========  ===========

The estimates read the scan links and SRAM inputs, which hold 70% of the
buffers, within about 1 ps of extraction. The 15 ps by which global routes
read hold worse holds only for the shift-only crossings (40 endpoints).

4. Trials
=========

4.1 Clock-stage margin
----------------------

Since most scan buffers serve links with 0 to 10 ps of bare slack, the
clock-tree stage's hold margin was cut from 10 to 5 ps first (``set
HOLD_MARGIN 5`` in ``flow/config.tcl``), the routed-design stage's margin of
4 ps staying in place. The placed database of run 10 was copied and the
clock-tree, routing and routed-design stages were run on it with 4 threads.
The clock-tree stage with the margin of 10 ps and 4 threads repeated run 10's
figures exactly, so run 10 serves as the reference.

The margin removed 130 buffers (5%), far fewer than the 686 scan buffers on
links with 0 to 10 ps of bare slack, and the extracted setup slack fell by
9.6 ps. The bare slack takes off only the buffers' cell delay, while hold
repair inserts whole buffers of about 11 ps, so the count that a margin
saves cannot be read from the table of section 2.2. The change was not kept.

4.2 Scan chains in leaf order
-----------------------------

The cause of the scan class lies in the order of the chains, which are
stitched before the tree is built. The clock-tree stage now reorders them
once the tree exists (``flow/scan_order.tcl``, sourced by
``flow/cts.tcl``). Between lockup latches, the flops of each chain are
grouped by the net on their clock pin, and the groups follow one another in
the order of their mean place in the old chain. The last flop of each run
keeps its place, so the lockup latches keep their clocks and no chain ends
on a synchronizer's first stage. The stage log gives the links between
leaves.

.. code-block:: text

   Scan order: 10342 flops reordered, links between leaves 8304 before, 2936 after

The same stages were run as in section 4.1, and then the finishing stage,
the scan shift check and the sign-off's slack check (``--only slack``) on the
result. Every chain shifted (``scan_shift: PASS, 16 of 16 chains shift
correctly``), and the slack check passed. The figures of the three runs are
given below, with hold in both modes and setup at SS. The flow's figures for
the trials come from its own extraction.

===============================  ============  ============  ============
Figure                           Run 10        Margin 5 ps   Leaf order
===============================  ============  ============  ============
Hold buffers, clock tree         2,406         2,286         1,731
Hold buffers, routing            16            5             11
Hold buffers, routed design      1             2             1
Hold buffers in the layout       2,423         2,293         1,740
Setup WNS, clock tree            +52.3 ps      +59.4 ps      +43.6 ps
Hold WNS, clock tree             +8.4 ps       +6.9 ps       +3.6 ps
Setup WNS, global route          -51.6 ps      -27.2 ps      -43.1 ps
Hold WNS, global route           -6.8 ps       -3.1 ps       -13.1 ps
Setup WNS, routing repair        +17.5 ps      +17.9 ps      +24.8 ps
Hold WNS, routing repair         -5.6 ps       -0.8 ps       -0.0 ps
Setup WNS, extracted             +60.9 ps      +51.3 ps      +37.8 ps
Hold WNS, extracted, final       +4.4 ps       +4.0 ps       +4.4 ps
Setup slack, sign-off            +65.6 ps      not run       +44.2 ps
Hold slack, sign-off             +4.2 ps       not run       +3.7 ps
Cell area, routing repair        7,804.5 um2   7,794.3 um2   7,752.5 um2
Router, antenna violations       0, 0          0, 0          0, 0
===============================  ============  ============  ============

Global route wrote no overflow in any run. The hold buffers of the
leaf-order layout by class, from ``make hold-classes`` with the trial's own
parasitics, are given below against run 10.

=============  ============  ============  ============  ============
Class          Buffers       Buffers       Endpoints     Endpoints
               run 10        leaf order    run 10        leaf order
=============  ============  ============  ============  ============
Scan links     986           280           955           274
Functional     24            22            24            22
Shift only     100           126           40            58
SRAM inputs    727           712           501           497
Other          586           600           229           229
Total          2,423         1,740         1,749         1,080
=============  ============  ============  ============  ============

The scan buffers fell by 706 and the others moved by a few each, so the
layout has 683 hold buffers (28%) and 52 um2 fewer. The worst setup path
after the change is functional (``u_hash.link_valid`` to
``u_engine.u_beat_hold.committed_words[10]``) and touches no scan link, so
the loss of 21 ps of setup slack most likely comes from the other course
that repair took, not from the chains. No second run confirmed that. The change
was kept.

5. Whole sign-off of the leaf order
===================================

``make signoff`` then ran from a clean checkout of commit c787111 with the
chains in leaf order (run 13), with the figures record renewed. Every check
passed, and so did the project's own checks (scan shift through all 16
chains, four-state check of the RTL and the final netlist, floorplan, clock
report and views). The main figures against run 11 are given below.

=============================  ============  ============
Figure                         Run 11        Run 13
=============================  ============  ============
Hold buffers                   2,423         1,740
Cells, final layout            45,541        44,786
Cell area                      7,804.5 um2   7,752.5 um2
Setup slack at SS              +65.6 ps      +44.2 ps
Hold slack                     +4.2 ps       +3.7 ps
Power at SS, workload          132.94 mW     132.91 mW
Static drop, VDD and VSS       2.07, 2.06%   2.07, 2.06%
Verdict                        PASS          PASS
=============================  ============  ============

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

6. Not checked
==============

* The margin trial was not signed off. Its figures are the flow's.
* The slack without buffers is an estimate. No buffer was removed and timed
  again.
* Whether the setup loss of the leaf-order run repeats was not tried, for
  example with a second placement.
* The SRAM inputs (712 buffers) and input ports (588) are now most of the
  buffers. Their causes lie in the SRAM views' hold time and the ports'
  minimum input delay of 0, and neither was changed.
