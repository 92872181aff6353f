.. ============================================================================
.. signoff_frozen.rst : record of the sign-off of the frozen RTL
.. ============================================================================

=============================
Sign-off of the frozen RTL
=============================

The RTL with three job slots (commit 0465fc3) was taken from synthesis to
GDS with the strengthened power grid, and ``make signoff`` ran the project's
own checks and the whole sign-off on it, with the figures record renewed
(run 9). Every check passed. The verdict lines are given below.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        1 of 1 items passed
   figures: bench_ctu_cycles=7660 synth_cells=34166 die_area_um2=62167
     core_area_um2=57845 cell_area_um2=7804.5 power_mw=132.94 period_ns=1
     setup_slack_ns=0.065605 hold_slack_ns=0.004152
   SIGNOFF PASS hawfinch: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Two checks needed a change first. The scan shift check failed on all 16
chains of the new netlist, because timing repair had put pairs of inverters
into the scan enable's tree and the script followed only buffers from
``scan_en`` to the gate at each chain's output. It now follows inverter pairs
by parity, and every chain shifted. The pending row of the cycle goal was
removed, since the goal passes at 7,660.

The main figures against the last run before the change are given in the
table below.

===========================  ==============  ==============
Figure                       Run 7           Run 9
===========================  ==============  ==============
Cycles per CTU               8,157           7,660
Cells after synthesis        30,387          34,166
Cell area um2                6,947           7,805
Die um                       302.1 x 201.4   305.4 x 203.6
Setup slack at SS            +59.6 ps        +65.6 ps
Hold slack                   +4.1 ps         +4.2 ps
Static drop VDD, VSS         3.92%, 4.02%    2.07%, 2.06%
Power at SS                  131.4 mW        132.9 mW
Mutants caught, all          27 of 30        26 of 30
Mutants caught, control      17 of 20        16 of 20
Line and branch coverage     99.3%, 98.7%    99.1%, 98.0%
===========================  ==============  ==============

The own checks gave the results below on the same layout.

.. code-block:: text

   check_floorplan: die 305.37 x 203.58 um (aspect 1.500), utilization 53.4%, 20 macros, 0 faults
   scan_shift: PASS, 16 of 16 chains shift correctly (646 or 647 flops)
   xcheck: PASS on RTL, PASS on build/final/hawfinch.v
   clk slow  10101 sinks  min 297.0  mean 311.0  max 327.1 ps  skew 30.1 ps
   Hold buffers: 2422

Eight mutants survived, each above the bars. Survivors 23 (a bank mask bit
that only adds a read or a wait) and 90 (a term that the load of the current
search already covers) cannot change the syntax, and 7 sets a quarter-depth
end that a folded candidate always replaces before use. Survivor 25 shows
only in four-state simulation. Survivors 30 (the packer's fill after a
flush), 98 (the entropy-coder FIFO's write pointer), 107 (the reset of the
third search record at a CTU end or core reset) and 108 (the reset value of
the clear handshake's request) point to gaps in the testbench, which are
listed as open. The 10-cycle bound and the thread guard of the compare
issue are checked by RTL assertions on every run, and no run reaches the
hang that the guard prevents.
