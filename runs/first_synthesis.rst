.. ============================================================================
.. first_synthesis.rst : record of the first synthesis and the compare width
.. ============================================================================

======================================
First synthesis and the compare width
======================================

The first synthesis of the whole RTL at SS, with RVT, LVT and SLVT cells,
clock gating and every register kept, gave the figures below (run 1).

.. code-block:: text

   Synthesis: 28304 cells, 0.2% SLVT, 4890.5 um2 cells, 23115.8 um2 macros
   Note: 28324 cells, 8930 of them registers, area 28006.3; the clock of
   1000 ps is met with 2 ps to spare, by an estimate of the layout

The plan asked for about 50,000 cells and expected 20,000 to 25,000 from a
count of the units at a compare width of 8. The count was 28,304. The
compare width is the only size parameter. At 16 pixels it doubles the compare
and the rotator and adds two operand words, which scales only the match
unit's datapath, about a third of the engine's 15,000 cells, so it would add
about 5,000 cells and still fall well short of 50,000. That figure is an
estimate. The match unit is built for three-word operands, and C = 16 was not
synthesized.

The compare width therefore stays at 8, and the planned size is corrected to
about 30,000 cells in the specification. Nothing was added to reach a size.

=============  ============  ====================
Compare width  Cells         Source
=============  ============  ====================
8              28,304        synthesis, run 1
16             about 33,000  estimate, not built
=============  ============  ====================
