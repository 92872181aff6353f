.. ============================================================================
.. routing.rst : record of the clock tree, routing and first sign-off runs
.. ============================================================================

===================================
Clock tree, routing and sign-off
===================================

The layout was taken from global placement through the clock tree, global
and detailed routing and fill to a streamed GDS. The first timing runs of
sign-off on the routed design failed three checks.

.. code-block:: text

   FAIL  electrical  port_buffers: 132 ports meet logic with no buffer or pad between
   FAIL  parasitics  SS: 41 of 41198 loaded nets have no or partial parasitics:
                     scan_out_gate_0, scan_out_gate_10, ...
   FAIL  slack       hold/shift/SS: -0.10101 ns, u_config_cdc.held_data[24] to
                     u_config_cdc.receive_data[24]; 41 of 21728 endpoints miss

Every data port now gets a buffer before the tree. The 41 nets had the names
of instances (the scan output gates, a lockup latch and the clock stage's own
buffers), which the parasitics file cannot tell apart, so they are renamed
with a suffix. The flow had timed only the functional constraints, while the
tester runs both clocks in phase in shift mode, so the crossing words are
timed for hold there. Both modes are now timed and repaired together at SS
and FF. A later run failed electrical on the ``scan_en`` tree (339 ps of slew
against 320 ps on one inverter), because the timer gives no slew to nets held
by case analysis. That tree is repaired with the case analysis lifted and
20% of the slew limit in hand.

The macros' clock pins are taken off before the tree is built and each is
hung back on the register tree through a buffer of its own, at the leaf net
or up to four levels above it, to lead the registers that drive it. A pin
hung straight on a trunk net made the registers under that net up to 100 ps
late. The lead moves in steps of about 30 ps, one level of the tree, so it
scatters around the planned 40 ps. On the first netlist the lead cut the
clock stage's hold buffers from 2,185 to 1,926. Global routes read hold about
15 ps worse than extraction, so hold is repaired there with a margin of
-10 ps, which added 355 buffers where +10 ps added 1,697.

The clock figures of the final layout are given in the table below (clock
report of the routed database, run 6).

=====  =============  =============  ============  =========================
Clock  Mean latency   Mean latency   Spread at SS  Port registers from mean
       at SS          at TT
=====  =============  =============  ============  =========================
clk    295.5 ps       219.0 ps       40.7 ps       17.4 ps (limit 50)
pclk   318.6 ps       223.6 ps       9.2 ps        4.7 ps
=====  =============  =============  ============  =========================

The SRAM clock pins lead the registers by 16.4 to 53.6 ps at SS. The clock tree
and routing stages added 2,442 hold buffers in all. Global route has no
overflow, and detailed route and the antenna check leave no violation.
