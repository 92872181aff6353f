.. ============================================================================
.. spare_metal.rst : record of the spare revision and the metal-only ECO
.. ============================================================================

================================================
Spare revision and metal-only ECO: runs
================================================

The spare revision adds 58 clusters of spare cells to the released ECO
layout, and the metal-only ECO makes the change of the interface
specification, section 3.1, on its spares. This record covers the layout
runs that decided them and their whole sign-off runs. Figures are at SS with
5% on-chip variation unless a line says otherwise, and (flow) marks the
layout's own extraction.

1. First placement of the spares (runs 46 and 47)
=================================================

The first placement took the nearest ungated leaf of each cluster's clock
for its spare flops, whatever the timing of the leaf's registers. Routed and
repaired, the layout kept its hold, but its worst setup path fell from
+13.0 to +4.8 ps (flow), on the compare window's path that ends the ECO
layout's slack list.

.. code-block:: text

   ECO layout   340.0  launch clock at u_engine.u_match.read_window_start[4]   arrival 1222.3   slack 13.0
   first spare  344.6  launch clock at u_engine.u_match.read_window_start[4]   arrival 1230.5   slack  4.8

The launching register's leaf, ``clknet_leaf_186_clk``, had taken the two
spare flops of a cluster 24 um away. Their pins and the stub delayed its
clock by 4.6 ps and slowed its edge, which took another 3.6 ps in the
register's clock-to-output. A tap costs its leaf a few ps, so the stage now
passes over any leaf whose registers launch or capture a path within 30 ps
at SS (9 leaves). The second placement routed to +13.0 ps (flow), the ECO
layout's figure, on the same path.

The same run showed two more faults, both fixed before the next. Each tie
net had the name of its tie cell, which a Verilog netlist cannot hold, so
the sign-off's netlist reader stopped on it. The grid points that fell over
a macro moved to the nearest register, and five of them landed on a place
that another point had taken, which made 63 clusters (756 spare cells)
where 58 serve. A point that moves now stands down when another already
stands within half a pitch.

2. Proofs of the first spare netlist
====================================

Before the rest of the sign-off, the placed spare netlist was run through
the equivalence, RTL, structure and frozen checks alone. All four passed:
the spare flops, whose data inputs are tied and whose scan enables are held
at 0, add no register that the proofs count as different, and the
structure check lists no tied spare gate, so no ``[[allow]]`` entry was
needed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          6 of 6 items passed

3. Hold on the new scan links
=============================

Each spare flop joins its chain ahead of its nearest register, so the links
into and out of it are new and short. After the incremental route they
failed hold by up to 16.9 ps at FF. The repair stage put a BUFx2 ahead of
each pin under 4 ps, 37 in the first round and four in the second, all on
scan inputs.

.. code-block:: text

   Routed: 399 nets rerouted, 0 router violations, WNS 13.0 ps (flow), hold WNS -16.9 ps at FF
   Round 1: WNS 13.0 ps, hold WNS -4.8 ps at FF
   Round 2: WNS 13.0 ps, hold WNS 4.3 ps at FF
   Repaired: 41 hold buffers, 78 nets rerouted, 0 released cells moved

4. Metal ECO (run 50)
=====================

The metal change took 11 spare gates and one spare flop of the register
file's clusters, found by ``scripts/metal_map.py`` and wired by
``flow/metal_patch.tcl`` on the spare revision's final database. The route
of its 28 changed nets left one hold miss, on the path from
``apb_pwdata[2]`` to the new enable: the spare flop's ``pclk`` leaf arrives
38 ps after the mean that the port budget counts from. The hold stage put
the nearest free spare buffer ahead of the flop's data input.

.. code-block:: text

   Patch: 11 spare gates and spare flop spare_50_sdfhx1_0 on clknet_leaf_16_pclk, 28 nets touched, 0 cells moved, 0 added
   Routed: 28 nets rerouted, 0 router violations, hold WNS -4.9 ps at FF
   Hold buffer spare_51_bufx2_1 before spare_50_sdfhx1_0/D at -4.9 ps
   Hold: 1 spare buffers, 3 nets rerouted, 0 cells moved, 0 added, hold WNS 4.3 ps at FF

The metal netlist then passed the equivalence, RTL, structure and frozen
checks alone, the last with the base layers kept. The spare flop keeps its
name, and the proofs match it to ``u_regs.irq_enable[2]`` of the patched
RTL.

5. Sign-off runs
================

The table below gives the whole sign-off runs of both levels, one at a
time except run 51, which ran beside run 49.

===  ===============  =========  ========  ==========================================
Run  Level            Setup ps   Hold ps   Verdict
===  ===============  =========  ========  ==========================================
48   spare revision   +30.1      +3.7      SIGNOFF FAIL, 30 passed, record failed
49   spare revision   +30.1      +3.7      SIGNOFF PASS, 30 passed, figures recorded
51   metal ECO        +30.1      +3.5      SIGNOFF PASS, 30 passed, figures recorded
===  ===============  =========  ========  ==========================================

Run 48 failed only the record check, because the project's figure record
had no row for a new configuration. Run 49 wrote the row, with the same
figures. The spare revision's worst setup path is the ECO layout's, on the
same two registers, and its worst hold path, +3.7 ps at FF, ends on a spare
flop's scan input.

.. code-block:: text

   setup/func/SS pass 0.030061 ns, u_engine.u_match.read_window_start[4]$_DFF_P_/QN to u_engine.u_match.compare_window[112]$_DFF_P_/D
   hold/func/FF  pass 0.003743 ns, u_control.u_lookahead.group_pixels[3][92]$_DFFE_PP_/QN to spare_1_sdfhx1_1/SI
   frozen: ports, pins, outline, placement 0 changes; cells_added 795, cells_removed 0, cells_moved 0, nets_rerouted 880
   SIGNOFF PASS hawfinch_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check counts 880 nets rerouted against the 399 and 78 nets that
the route and repair steps named, because the router moved wires of
neighbouring nets to make room, as it does in every incremental route.

Run 51 signed the metal ECO off in one whole run beside run 49, with its
figures recorded. Its setup path is the spare revision's, and its worst hold
path is the new enable's, from ``apb_pwdata[2]`` through the spare buffer,
+3.5 ps at FF against +4.5 ps in the flow's extraction. The frozen check
held the base layers, and the fifteen faults each failed their run, the
revision fault on the ``ID`` read at the end of the workload run.

.. code-block:: text

   hold/func/FF pass 0.003462 ns, apb_pwdata[2] to spare_50_sdfhx1_0/D
   frozen: base_layers, ports, pins, outline 0 changes; cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 32
   metal_revision_dropped pass caught by bench:run/test=workload: BENCH FAIL ... ID reads 48460100
   SIGNOFF PASS hawfinch_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures of the released ECO layout and of both levels are compared in
the table below.

==============================  ============  ==============  ============
Figure                          ECO layout    Spare revision  Metal ECO
==============================  ============  ==============  ============
Setup WNS at SS                 +30.1 ps      +30.1 ps        +30.1 ps
Hold WNS over corners           +3.9 ps       +3.7 ps         +3.5 ps
Register skew of ``clk``, SS    32.4 ps       36.6 ps         36.7 ps
Drop, VDD                       2.07%         2.07%           2.07%
Cells                           45,411        46,206          46,206
Cell area                       7,851 um2     7,949 um2       7,949 um2
Power at SS                     133.1 mW      133.3 mW        133.3 mW
Nets rerouted (frozen check)    2,536         880             32
==============================  ============  ==============  ============

Not checked here: the spare gates beyond the ones used are never switched,
so no test shows that each works, and the tie of every spare input was
read only from the netlist that the proofs and the structure check take.
