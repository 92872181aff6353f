.. ============================================================================
.. release_1_0_1.rst : record of release 1.0.1, testbench gaps closed
.. ============================================================================

====================================
Release 1.0.1: testbench gaps closed
====================================

Release 1.0.1 closes the weaknesses of the testbench that release 1.0 listed.
The RTL, the ECO's RTL patch, the constraints and the layout scripts are those
of release 1.0, so both layouts are the layouts of release 1.0. The testbench
is held in this state for the speed and power work that follows.

1. Stream stimulus
==================

The testbench drove the source, reconstructed and entropy-coder streams on
the falling clock edge with blocking assignments, and the simulator noted
that another process on that edge may read ``ec_ready`` either way. Every
assignment to ``src_*``, ``recon_*`` and ``ec_ready`` after time zero is now
non-blocking, so no process can read a stream input in the time step in
which it changes. No driver reads a stream input back, and the state that
the drivers keep beside them stays blocking. The simulator's note is gone
from the build of the guard check.

All twelve runs were then compared with those of release 1.0, on the RTL and
on the synthesized and final netlists of both layouts, each netlist from the
four starts of the gate-level check. The comparison takes every line that a
run prints, the slowest CTU, the reconstruction and first-beat cycle counts,
``FIGURE ctu_cycles`` and the clock and reset counts among them, and leaves
out only the simulator's banners and paths. The stimulus was that of release
1.0, and every line is the same.

.. code-block:: text

   RTL, closed design              12 runs compared, 0 differ
   synthesized netlist, closed     48 runs compared, 0 differ
   final netlist, closed           48 runs compared, 0 differ
   RTL, parity ECO                 12 runs compared, 0 differ
   synthesized netlist, ECO        48 runs compared, 0 differ
   final netlist, ECO              48 runs compared, 0 differ

2. Parity ECO cases
===================

The ECO's testbench takes new vectors in three runs, from a folder of their
own, so that the closed design's vectors stay as they were. Each case has a
fault of the ECO's sign-off that damages the patched RTL and must fail the
run, and the faults check of runs 19 and 21 caught all eleven.

Lanes. The ``config`` run ends with eight CTUs, each starting a row, with a
parity-only marker that one compare alone reads, in lane 0 to 7. The marker
lies among fresh pixels, and the reader is a later position whose hash is
chosen to name the marker's neighbour as its head candidate, so that its
first compare reads the marker in the wanted lane. The generator walks every
head and chain candidate of the CTU to depth 16, whatever its tag, and every
compare up to the match length, and draws the CTU again unless the marker is
read in that lane alone. Each of the eight faults that tie one lane low fails
the run with ``irq`` low and ``ERROR_STATUS.PARITY`` reading 0.

=====  ====  ===============  ======
Lane   CTU   Marker position  Reader
=====  ====  ===============  ======
0      13    600              1,597
1      14    851              1,849
2      15    1,102            2,101
3      16    1,353            2,353
4      17    1,604            2,605
5      18    1,855            2,857
6      19    2,106            3,109
7      20    2,357            3,361
=====  ====  ===============  ======

Cancelled reads. The ``framing`` run ends with two CTUs in which a run of 20
fresh pixels is repeated and coded as a string at least ``LAZY_LIMIT`` long,
so the search one position later is cancelled once the string is certain.
Hash collisions placed ahead of an eight-pixel copy in that search's chain
delay the read that covers the marker until the cancel arrives. In the first
CTU the read issues in the cycle of the cancel and is dropped at its issue,
and in the second it is dropped in the read stage. No other read can cover
either marker, which the generator checks over every candidate of the CTU.
``make cancel-check`` runs the case in a top of its own and prints the read.

.. code-block:: text

   search at 3005: issued in cycle 60508, cancelled at its issue, checked 1
   search at 3005: issued in cycle 66884, cancelled in the read stage, checked 1
   cancelled reads: 1 dropped at their issue, 1 in the read stage
   CANCELLED PASS

Faults that make the read stage's or the compare stage's check valid bit
follow the cancel fail the run at the first CTU.

Same cycle. The ``errors`` run cuts the reconstruction of its second CTU to
six beats and plants a marker that only the first compare of the third CTU's
second group reads, so that the parity error and the reconstructed framing
error reach the core's flags in one cycle. The testbench then requires
``ERROR_STATUS`` to read all three flags with ``IRQ_STATUS.ERROR`` and ``irq``
set, clears one flag at a time and requires the others and ``irq`` to stay.
``make parity-same-cycle`` prints the cycle in which each set input rises and
fails unless they meet, and it runs vectors a beat later, which must fail.

.. code-block:: text

   set reconstructed framing rises in clk cycle 13968
   set parity rises in clk cycle 13968
   SAME CYCLE PASS: 1 parity rises, each in the cycle of a framing rise
   set reconstructed framing rises in clk cycle 13970        (a beat later)
   SAME CYCLE FAIL: 1 parity rises, 0 of them in the cycle of a framing rise

A fault that drops a parity error in the cycle of a framing error fails the
run with ``ERROR_STATUS.PARITY`` reading 0.

3. Mutants
==========

Two CTUs at the end of the closed ``config`` run, coded with ``NICE_LENGTH``
and ``LAZY_LIMIT`` at 255 and ``GOOD_LENGTH`` at 3, let the search at p + 1
run to full depth before the search at p ends, so that the lazy step takes
its quarter-depth result. Mutant 7 now fails that run at CTU 12. The six
other survivors were each traced through all twelve runs on a hand-made copy
with every output compared in every cycle, and the review gives the reason
for each. The scores are given in the table of section 4.

4. Release runs
===============

From this release on, ``make signoff`` ends with ``make layout-digest``,
which holds each layout to its recorded digests (DEF bytes, GDS records
without the stream dates), and the proofs of the synthesized and placed
netlists against the RTL run as ``make equivalence``.

From one clean checkout of commit e3d085e, on a machine that had built
nothing before, ``make signoff`` rebuilt both layouts from the committed
files and ran the whole sign-off of the closed design (run 18) and of the
ECO (run 19), each with the project's own checks. ``make layout-digest``
then held both layouts to the digests of release 1.0: the DEF files are the
same to the byte, and the GDS files are the same in every record but the
stream dates, which a new stream always renews. ``signoff run --release``
then ran on both configurations from the same checkout (runs 20 and 21).

.. code-block:: text

   run 18  SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 19  SIGNOFF PASS hawfinch_eco: 31 passed; not applicable: antenna, rebuilt, levels
           PASS  faults       11 of 11 items passed
           layout_digest: PASS, 4 digests, 0 differ from runs/layout_digests.csv
   run 20  SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 21  SIGNOFF PASS hawfinch_eco: 31 passed; not applicable: antenna, rebuilt, levels
           PASS  faults       11 of 11 items passed

The mutant checks of runs 18 and 19 left the same six survivors, 23, 25, 90,
98, 107 and 108, in both designs: 28 of 30 over all modules and 16 of 20 in
the control logic. Release 1.0 caught 27 of 30 in both, and mutant 7 is the
one that the new ``config`` CTUs catch.

.. list-table:: Release 1.0 (runs 15 and 17) against release 1.0.1 (runs 20 and 21)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Closed, 1.0
     - Closed, 1.0.1
     - ECO, 1.0
     - ECO, 1.0.1
   * - Setup slack at SS, ps
     - +44.2
     - +44.2
     - +30.1
     - +30.1
   * - Hold slack, worst corner, ps
     - +3.7
     - +3.7
     - +3.9
     - +3.9
   * - Static IR drop, VDD, %
     - 2.07
     - 2.07
     - 2.07
     - 2.07
   * - Cycles per CTU, desktop workload
     - 7,660
     - 7,660
     - 7,660
     - 7,660
   * - Power at SS on the workload, mW
     - 132.9
     - 132.9
     - 133.1
     - 133.1
   * - Standard-cell area, um2
     - 7,752
     - 7,752
     - 7,851
     - 7,851
   * - Lines and branches covered, %
     - 99.1, 98.0
     - 99.1, 98.0
     - 99.1, 98.1
     - 99.1, 98.1
   * - Mutants caught, all and control
     - 27/30, 16/20
     - 28/30, 16/20
     - 27/30, 16/20
     - 28/30, 16/20
   * - Parity errors false and missed
     - not built
     - not built
     - 0, 0
     - 0, 0
   * - Sign-off faults caught
     - none listed
     - none listed
     - none listed
     - 11 of 11
