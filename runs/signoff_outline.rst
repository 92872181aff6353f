.. ============================================================================
.. signoff_outline.rst : record of the sign-off with the frozen outline
.. ============================================================================

=================================
Sign-off with the frozen outline
=================================

The limits now hold the outline of the RTL freeze as a goal, a die area of at
most 62,170 um2, and the floorplan settings give the die of 305.37 x
203.58 um directly instead of sizing it from each synthesized netlist. The
floorplan check fails on any other die. It was seen to fail with the width
set to the 301.32 um of an earlier netlist.

``make signoff`` ran from a clean checkout of commit ab6e97d with an empty
build folder, from synthesis through the layout, the hand-off views and the
project's own checks to the whole sign-off (run 11). The placed DEF is
identical to that of run 10, byte for byte, and so are every figure and the
result. The verdict lines are given below.

.. code-block:: text

   PASS  goals        2 of 2 items passed
         bench_ctu_cycles  7660 (at most 7800)
         die_area_um2      62167 (at most 62170)
   PASS  record       16 of 16 items passed
   figures: bench_ctu_cycles=7660 synth_cells=34166 die_area_um2=62167
     core_area_um2=57845 cell_area_um2=7804.5 power_mw=132.94 period_ns=1
     setup_slack_ns=0.065605 hold_slack_ns=0.004152
   SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The project's own checks on the same layout passed, as the lines below give.

.. code-block:: text

   check_floorplan: die 305.37 x 203.58 um (aspect 1.500), utilization 53.4%, 20 macros, 0 faults
   check_views: PASS, 385 port bits, corners slow fast, 0 faults
   Clock report: clean
   scan_shift: PASS, 16 of 16 chains shift correctly
   xcheck: PASS on RTL
   xcheck: PASS on build/final/hawfinch.v

The whole run took 37 minutes on eight threads, while other work shared the
machine.
