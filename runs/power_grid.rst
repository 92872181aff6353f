.. ============================================================================
.. power_grid.rst : record of the power grid at the head banks
.. ============================================================================

==============================
Power grid at the head banks
==============================

The whole sign-off run 7 measured a static drop of 3.92% on VDD and 4.02% on
VSS with point feeds at the 30 um pitch, against 2.5%. Every worst point lay
on a head bank. The sign-off currents showed the cause. A head bank is
8.36 um wide, so the SRAM grid's M5 straps at a 5.4 um pitch put a single
VDD strap and a single VSS strap over it, and the whole bank's current
(7.0 mW at SS, of which 5.5 mW comes from its Liberty and 1.5 mW is added by
the limits) rose through that one 0.12 um strap and about six M5 to M6 via
stacks, up to 2.5 mA each.

.. code-block:: text

   M5 14.076,136.224 -> M6 14.076,136.336   2.539e-03 A
   M5 14.076,130.832 -> M6 14.076,130.832   2.017e-03 A
   M5 14.076,125.328 -> M6 14.076,125.328   1.780e-03 A

The map of the worst drop in 20 um bins showed 18 to 25 mV in the west strip
and at most 11.5 mV everywhere else, so the mesh term alone was within the
limit and the head banks' own connection decided the result.

Two changes were made to the grid. The head banks get a macro grid of their
own with M5 straps 0.216 um wide at a 1.08 um pitch, so about eight straps of
each net cross a bank and its current spreads over some fifty via stacks. The
M8 and M9 straps move from a 10.8 um to a 5.4 um pitch at the same 1.6 um
width, which halves the sheet resistance of the feed mesh between the points.
M8 and M9 carry no signals, and the spacing of 1.0 um that the kit asks for
between such wide straps still holds. M7 stays at 10.8 um.

The layout was rebuilt with the current RTL and the sign-off's power and ir
groups were run alone on it, with the feed points regenerated at the same
30 um pitch.

.. code-block:: text

   PASS  power        4 of 4 items passed, 432 s
   figures: power_mw=131.13
   Worstcase IR drop: 1.10e-02 V   Percentage drop  : 1.74 %   (VDD)
   Worstcase IR drop: 1.15e-02 V   Percentage drop  : 1.82 %   (VSS)

===============  ==========  ==========
Grid             VDD drop    VSS drop
===============  ==========  ==========
Run 7            3.92%       4.02%
Run 8            1.74%       1.82%
===============  ==========  ==========

The pending row for the drop was removed, since the check then failed only
on that row. Note that the limits add each macro's stated power to the power
that its Liberty already gives, so the analysis charges 5.8 mW for each
256x128 macro and 7.0 mW for each 128x64 macro, not the 3 mW and 1.5 mW that
the specification states. The grid passes at these higher figures. Timing,
DRC and the other checks of this layout were not run in sign-off here,
because the RTL was about to change. The flow's own figures were setup
+51.3 ps and hold +4.8 ps after the hold fix, with no router violation.
