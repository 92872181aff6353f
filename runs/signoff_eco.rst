.. ============================================================================
.. signoff_eco.rst : record of the window parity ECO and its sign-off
.. ============================================================================

===============================
Window parity ECO and sign-off
===============================

The window parity change (specification, section 15) was brought into the
closed routed layout of run 13 by the ECO stages of the layout notes
(section 10): the patched RTL is synthesized, the cones of the endpoints
that changed are copied into the routed database, the new cells are placed
in free sites with every closed cell locked, the changed nets are routed
incrementally, and the result is repaired, filled and streamed out. The
sign-off configuration of the ECO holds the same limits, the outline goal
among them, a frozen table that starts from the closed final DEF, and the
ECO's own goals.

1. Attempts
===========

The write side of the window missed setup in the first routes, because the
parity trees sat on the macros' input paths. The attempts are given in the
table below, with the flow's extracted setup WNS at SS.

==========================================================  ============  ============
RTL patch and flow                                          Routed        Repaired
==========================================================  ============  ============
Parity after the reconstructed head select and beat         -604.9 ps     -160.2 ps
register, closed cells untouched
Reconstructed parity formed at the buffer's input           -452.1 ps     -160.0 ps
Source beat's parity registered at the ingress, held        -181.8 ps     -5.9 ps
beat's parity captured with it
Same, with an in-place SLVT swap of cells on late paths     -181.8 ps     +1.5 ps
Patch reads closed nets only with equal start points,       -166.1 ps     +12.9 ps
swap margin 10 ps (final)
==========================================================  ============  ============

In the first attempt the late path ran from the reconstructed buffer's head
pointer through the head select, a 24-input parity tree of full-adder cells
and the bank multiplexer into a macro's parity pin, 605 ps late. Forming the
reconstructed word's parity as it enters the buffer took that path away, and
the next one ran from the beat register through the closed design's buffer
tree and a parity tree, 452 ps late. With the beat's parity formed from the
source port as the ingress registers it, every parity tree lies between two
registers. What was left, 5.9 ps, lay on closed logic that the new cells
load, which setup repair may not touch, so the cells of the late paths take
their SLVT flavour in place. The flavours share footprint and pins, so no
cell moves and no wire changes.

Letting repair change closed cells freely had reached +7.8 ps on the first
attempt, but it swapped 1,917 closed cells and moved 394, which the frozen
placement forbids.

2. Equivalence
==============

The first whole ECO layout failed sign-off's equivalence check at five
points: the four parity pins of bank 3 and the next state of
``apb_prdata[1]``. The patch script decides by random simulation which
endpoints changed and which closed nets a copied cone may read, and two rare
cases escaped it. ``apb_prdata[1]`` carries ``IRQ_STATUS.ERROR``, which now
also reads the new flag, but only when software reads that one register, so
no random value showed it. The copy for bank 3 read a closed net with an
equal signature but another function. The script now treats an endpoint
that reads a new register as changed, and reads a closed net only if it
depends on exactly the same start points. The patched layout then passed
equivalence, structure, crossings and the frozen check.

3. Sign-off
===========

The first whole sign-off of the ECO layout (run 14) failed one item of the
electrical check: 103 input ports drove the new parity logic directly, since
the patch connected a cone that reads a port to the port's net. The patch
now reads an input behind its port buffer, as the closed logic does.

``make signoff-eco`` then ran from a clean checkout (run 16), with the
figures record written for the ECO's configuration, and gave SIGNOFF PASS
with 29 checks passed. The ECO's goals and the frozen check read as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         ports, pins, pin_order, outline, placement: 0 changes
         listed: 0 frozen.except names that match no change
   PASS  goals        5 of 5 items passed
         bench_ctu_cycles         7660 (at most 7800)
         die_area_um2             62167 (at most 62170)
         bench_max_parity_false   0 (at most 0)
         bench_max_parity_missed  0 (at most 0)
         cells_added              679 (at most 1200)
   figures: setup_slack_ns=0.030057 hold_slack_ns=0.003882 power_mw=133.12
     cell_area_um2=7850.9 wire_length_um=677302 cells_added=679
     cells_removed=54 cells_resized=129 cells_moved=0 nets_rerouted=2536
   SIGNOFF PASS hawfinch_eco: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record

The project's own checks on the ECO layout passed: the floorplan check of
the final DEF (utilization not held, 55.0%), the clock report, the scan shift
through all 16 chains of 646 to 663 flops, and the four-state check of the
patched RTL and of the ECO netlist. The mutants of the patched RTL gave 27 of
30 and 16 of 20, and coverage 99.1% of lines and 98.1% of branches.

4. Release 1.0
==============

The release runs came from the same clean checkout. The closed design's
release run (run 15, ``signoff run --release`` through ``make
signoff-closed``) ran while the checkout was at commit 7f14e62, and the ECO's
(run 17, through ``make signoff-eco``) at commit 12dba98. No input of the
closed design's stages or configuration changed between the two commits, and
make rebuilt nothing of the closed design at 12dba98. Both gave SIGNOFF PASS
with nothing open, as the lines below give.

.. code-block:: text

   SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hawfinch_eco: 30 passed; not applicable: antenna, rebuilt,
     levels, faults
   PASS  record       18 of 18 items passed

The figures of both release runs are those of runs 13 and 16, which
recorded them, so the record check passed with every figure equal.
