.. ============================================================================
.. parity_cost.rst : what window parity cost beside the window banks
.. ============================================================================

==============================
Hawfinch-SME parity cost note
==============================

1. Change
=========

The window parity ECO (specification, section 15) adds a parity bit to each
pixel of the eight window banks, forms it where the pixels are registered,
carries it through the rotator and checks it one stage after the rotator. It
was brought into the closed routed layout by the ECO stages of the layout
notes (section 10), with the outline, pins, macros and every closed cell's
place kept. This note compares the closed layout with the ECO layout, both
built in one clean checkout, now at commit 12dba98, whose release runs are
runs 15 and 17 of the run table. The closed layout is the same as that of run 13.

2. Timing beside the window banks
=================================

The worst path of each group is given in the table below, at SS for setup
and at SS and FF for hold, in the functional mode, from ``make
parity-paths`` on each layout of that checkout with the flow's extraction. The read group
holds every path from a window bank's outputs, the write group every path
into a window bank's inputs, and the check group every path into the
registered parity check, which exists only after the ECO. Slack is in ps.

=====  ======  ==============  ======================================  ======================================
Group  Check   Corner          Closed (run 15)                         ECO (run 17)
=====  ======  ==============  ======================================  ======================================
Read   setup   SS              +315.8, bank 1 ``rd_out[86]`` to        +290.9, bank 3 ``rd_out[96]`` to
                               ``compare_window[158]``                 ``compare_parity[7]``
Read   setup   FF              +495.9, same path                       +493.0, same path
Read   hold    SS              +245.6, bank 4 ``rd_out[4]`` to         +211.6, bank 4 ``rd_out[97]`` to
                               ``compare_window[148]``                 ``compare_parity[1]``
Read   hold    FF              +207.2, bank 6 ``rd_out[44]`` to        +191.6, bank 4 ``rd_out[97]`` to
                               ``compare_window[44]``                  ``compare_parity[1]``
Write  setup   SS              +68.9, ``held_group[1]`` to bank 0      +21.1, ``older[6]`` to bank 4
                               ``addr_in[4]``                          ``wd_in[96]``
Write  setup   FF              +441.2, ``job_cancel[0]`` to bank 0     +426.0, ``older[6]`` to bank 4
                               ``addr_in[4]``                          ``wd_in[96]``
Write  hold    SS              +104.7, ``held_pixels[90]`` to bank 7   +105.2, same path
                               ``wd_in[90]``
Write  hold    FF              +26.5, ``held_pixels[58]`` to bank 1    +22.9, ``entry_data[75]`` to bank 2
                               ``wd_in[58]``                           ``wd_in[75]``
Check  setup   SS              none                                    +13.3, ``compare_window[75]`` to
                                                                       ``parity_error``
Check  setup   FF              none                                    +500.6, same path
Check  hold    SS              none                                    +65.2, scan input of ``parity_error``
Check  hold    FF              none                                    +24.1, same path
=====  ======  ==============  ======================================  ======================================

The write group lost 48 ps of setup slack at SS. Its worst path now runs from
the search's age order through the bank select into a parity bit of the
bank multiplexer, which the ECO placed beside the existing write
multiplexer of its bank. The parity trees themselves lie between registers
(the source port, the holding register and the reconstructed buffer), so no
parity tree is on a macro input path. A first version that formed the
parity after the reconstructed buffer's head select and after the beat
register read -605 ps and -452 ps on these pins after routing, which is why
the parity is registered with the pixels. The check meets timing with 13.3
ps at SS in the cycle after the compare register, beside the compare loop,
whose registers gained one load each. The read group's worst path moved to
the new parity bits and kept 291 ps.

3. Whole design
===============

The whole-design figures before and after the ECO are given in the table
below, from the sign-off runs named in the header.

==============================  ==============  ==============  ==================
Figure                          Closed          ECO             Change
==============================  ==============  ==============  ==================
Setup slack at SS (sign-off)    +44.2 ps        +30.1 ps        -14.1 ps
Hold slack (sign-off)           +3.7 ps         +3.9 ps         +0.2 ps
Cells after synthesis           34,166          34,376          +210
Cells in the final layout       44,786          45,411          +625 (679 added,
                                                                54 removed)
Hold buffers                    1,740           1,742           +2
SLVT share                      5.6%            6.3%            +0.7 points
Cell area                       7,752.5 um2     7,850.9 um2     +98.4 um2 (+1.3%)
Signal wire                     660,262 um      677,302 um      +17,040 um (+2.6%)
Power at SS on the workload     132.91 mW       133.12 mW       +0.20 mW
Static drop, VDD and VSS        2.07, 2.06%     2.07, 2.06%     none
Cycles per CTU                  7,660           7,660           none
==============================  ==============  ==============  ==================

The cycle figure is unchanged, because the check adds no cycle and feeds
nothing in the compare loop. The ECO removed 54 closed cells, the gates of
the replaced cones, and changed the threshold flavour of 129 closed cells in
place to recover the setup slack that the new loads took, without moving
any cell. It rerouted 2,536 nets. Sign-off's worst setup slack of the whole design
fell by 14 ps.
