.. ============================================================================
.. release_1_3.rst : record of release 1.3, spare cells and a metal ECO
.. ============================================================================

=================================================
Release 1.3: spare cells and a metal-only ECO
=================================================

Release 1.3 adds two levels on the released ECO layout: the spare revision,
whose 58 clusters of spare cells take later fixes in metal alone, and the
metal-only ECO, the first such fix, which adds a parity interrupt enable and
reads metal revision 1 in ``ID``. Both are specified in the specification,
section 18, and their runs are recorded in the record of the spare revision
and the metal-only ECO. The released RTL, the ECO's patches, the grade's
patch, the testbench and the four layouts of release 1.2 are unchanged.

1. Build from a clean checkout
==============================

The release build ran in a clean checkout of bbc6a14. Its build
folder already held the four layouts of release 1.2, built in the same
folder from a clean checkout of 08049d4, whose inputs to those layouts are
the same, and every stage of them was found up to date. ``make -j2 signoff
NUM_CORES=8 SIGNOFF_CORES=6`` then built the spare revision and the metal
ECO and ran one whole sign-off on each of the six layouts, two side by side,
each with six threads, and the layout stages at their usual eight. Every
layout came out equal to its recorded digest.

.. code-block:: text

   closed   def  8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
   eco      def  3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
   spare    def  2877c4c0f2c53245932ff84fc79b59cf5abad9ebd5da4ff4139e4f6c92789532
   spare    gds  39b77290ce3da2d7194bd7f60df232befc9c5cc1047d06f31b61a81eea01dcb0  (13189890 records, dates left out)
   metal    def  5e8fa51432d1d08fe1670a019d240411644d3bc78b8947cf312766faa0035cd8
   metal    gds  328f9022e0e9f733a9f5d6f39f0d74eb7555aedb0f754ed6322f837d321aeca3  (13192036 records, dates left out)
   grade    def  0c6e5bed509c8afabcaaa352d04069168e128b27688ef86621d64017109f185f
   compact  def  c137f007a1b65bb3d38ffe4cd924e3964bfaefe44795407abb56b7b571a25633
   layout_digest: PASS, 12 digests, 0 differ from runs/layout_digests.csv

2. Sign-off runs
================

The table below gives the whole runs of ``make signoff``, two at a time,
and the release runs, each with its verdict.

===  ==============================  =============  =========  ========  ==================================
Run  Configuration                   Kind           Setup ps   Hold ps   Verdict
===  ==============================  =============  =========  ========  ==================================
52   closed design                   make signoff   +44.2      +3.7      SIGNOFF PASS, 29 passed
53   parity ECO                      make signoff   +30.1      +3.9      SIGNOFF PASS, 31 passed
54   compact derivative              make signoff   +36.5      +3.9      SIGNOFF PASS, 31 passed
55   1.1 GHz grade                   make signoff   +14.0      +6.3      SIGNOFF PASS, 31 passed
56   spare revision                  make signoff   +30.1      +3.7      SIGNOFF PASS, 31 passed
57   metal ECO                       make signoff   +30.1      +3.5      SIGNOFF PASS, 31 passed
58   1.1 GHz grade                   ``--release``  -          -         stopped after 8 minutes
59   spare revision                  ``--release``  +30.1      +3.7      SIGNOFF PASS, 31 passed
60   metal ECO                       ``--release``  +30.1      +3.5      SIGNOFF PASS, 31 passed
61   closed design                   ``--release``  +44.2      +3.7      SIGNOFF PASS, 29 passed
62   parity ECO                      ``--release``  +30.1      +3.9      SIGNOFF PASS, 31 passed
63   1.1 GHz grade                   ``--release``  -          -         result lost with the machine
65   1.1 GHz grade                   ``--release``  -          -         result lost with the machine
67   1.1 GHz grade                   ``--release``  +14.0      +6.3      SIGNOFF PASS, 31 passed
68   compact derivative              ``--release``  +36.5      +3.9      SIGNOFF PASS, 31 passed
===  ==============================  =============  =========  ========  ==================================

No run recorded its figures, so every ``record`` check compared the figures
with the committed record and passed. The closed design's ``frozen`` and
``faults`` checks have no entry in its configuration.

Run 58 was started as a third run beside runs 59 and 60, with five threads
each. In its first minutes the three runs used 46.2 GB of the machine's
48.3 GB, with 2.1 GB left, so it was stopped by hand before a run could be
killed for memory, and the grade's release run was made again as run 63,
two runs at a time.

3. Disk and memory
==================

Two whole sign-off runs side by side, at six or five threads each, used up
to 36.5 GB of memory, and three used 46.2 GB, so ``make -j2 signoff`` is
the most that the machine takes. The build folder's sizes after the release
are given in the README, under Using the repository.

4. Replaced machines
====================

The grade's first release run (run 63) was started from the same checkout
after run 61 ended, and its result was lost with the machine that ran it.
On its replacement, a clean checkout of bbc6a14 with an empty build folder
rebuilt the closed design, the ECO, the 1.1 GHz grade and the compact
derivative (run 64), each equal to its recorded digests. The grade's release
run started from that build (run 65) had passed its first 16 checks when
that machine was replaced in turn, and its result was lost as well.

On the third machine, the same checkout with an empty build folder rebuilt
the four layouts again (run 66), each equal to its recorded DEF and GDS
digests, and the release runs of the grade (run 67) and the derivative (run
68) passed from that build, each with six threads, the derivative's started
while the grade's was in its last checks. The figures agree with the grade's and the derivative's runs 55
and 54 and with their release 1.2 runs.

.. code-block:: text

   closed   def  8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
   closed   gds  64a2d3a15af0e34034011c9a7f6cf90318921d6bc3ba729d97241a179aab23ba  (12934726 records, dates left out)
   eco      def  3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
   eco      gds  8abbaaa706f46f93eb0723b0f63298ff48c1ae1c5b31e8e06d82447c98f8cd8c  (13145959 records, dates left out)
   grade    def  0c6e5bed509c8afabcaaa352d04069168e128b27688ef86621d64017109f185f
   grade    gds  4c8d2825281b4e915c738f8f844d5c3102545ba8dd9a56d9fac59ae790947431  (12747406 records, dates left out)
   compact  def  c137f007a1b65bb3d38ffe4cd924e3964bfaefe44795407abb56b7b571a25633
   compact  gds  673a1cb57d1afcc0976441ae27a0806bbeae8f2972d23c037ec934e3016a88fc  (11396101 records, dates left out)
   layout_digest: PASS, 8 digests, 0 differ from runs/layout_digests.csv

The last lines of the two release runs:

.. code-block:: text

   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: bench_ctu_cycles=7660 bench_parity_false=0 bench_parity_missed=0 synth_cells=34556 die_area_um2=62167
            core_area_um2=57845 cell_area_um2=7756 ... power_mw=146.33 period_ns=0.909 setup_slack_ns=0.014024
            hold_slack_ns=0.006325 ...
   SIGNOFF PASS hawfinch_1100: 31 passed; not applicable: antenna, rebuilt, levels

.. code-block:: text

   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: bench_ctu_cycles=7660 bench_parity_false=0 bench_parity_missed=0 synth_cells=34376 die_area_um2=54213
            core_area_um2=50223 cell_area_um2=7712 ... power_mw=132.87 period_ns=1 setup_slack_ns=0.036462
            hold_slack_ns=0.003932 ...
   SIGNOFF PASS hawfinch_compact: 31 passed; not applicable: antenna, rebuilt, levels

5. Parallel build of the ECO
============================

In the build of run 64, ``make -j2 gds parity-eco grade-gds compact-gds``
stopped at the ECO's patch stage, whose input stamp read the closed
design's ECO database before the closed layout had made it. The stamp rule
named only the ECO's netlist as a prerequisite, so the order held only in a
serial make, and the layouts were built with ``make gds`` followed by
``make parity-eco``. After the release, the stamp rule names the closed
design's ECO database and final netlist as prerequisites as well. It writes
the same stamp, so no stage of a released layout is redone, and ``make -n
parity-patch`` in an empty build folder lists the closed layout's routing
and finishing stages ahead of the patch.

Release 1.3 is complete: every level has passed its release run from a clean
checkout of bbc6a14 (runs 59 to 62, 67 and 68).
