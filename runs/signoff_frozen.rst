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
third search record) and 108 (the reset value of the clear handshake's
request) were taken as gaps in the testbench.

Testbench gaps
==============

The testbench then got a twelfth run, ``test=stalls`` with seed 5 and a
slow entropy coder across every CTU end (``ec_ready`` high one cycle in 64
over the last 64 beats, then low until the next CTU has run 200 cycles), so
that the last code of one CTU and the first codes of the next reach the
packer back to back after the flush. The ``core_reset`` run got a CTU of
random pixels, where every pixel is coded alone and three searches run, with
a core reset at its 700th beat and a further random CTU after it. Mutant 30
fails the new run (``ec_data: CTU 3 word 0 is 000000000adca32a..., expected
0adca32a16394605``), and a hand-made mutant that leaves the whole third
search record unreset fails the extended ``core_reset`` run.

The other survivors could not be caught at the ports, for the reasons below.

* 98: bit 2 of the FIFO's write pointer is set only at the value 4, where
  the wrap select returns 0 anyway, so the adder's bit is never used. The
  hand-made mutant passes all twelve runs, including the FIFO-filling run.
* 107: the sign-off's mutant touches only the search record's bound flag,
  and the only way into a running search writes that flag before it is read.
* 108 and 25: the clear and hold handshakes work by toggling, so the
  reset value of the request has no meaning at the ports, and 25 shows only
  as an unknown from power-up in four-state simulation.
* 7, 23 and 90: as above. Survivor 23 moves the workload figure to 7,665
  cycles, which a check against the budget of 7,800 cannot see.

The whole sign-off was then run again without renewing the figures (run 10),
and gave SIGNOFF PASS with 29 checks, the record check included.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

=========================  ==========  ==========
Figure                     Run 9       Run 10
=========================  ==========  ==========
Testbench runs             11          12
Mutants caught, all        26 of 30    27 of 30
Mutants caught, control    16 of 20    16 of 20
Checks passed              28          29
=========================  ==========  ==========

The reasons given for the seven survivors rest on reading the RTL and on
hand-made mutants, not on a proof of equivalence.
