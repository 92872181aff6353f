.. ============================================================================
.. release_1_1.rst : record of release 1.1, the 1.1 GHz speed grade
.. ============================================================================

==========================================
Release 1.1: the 1.1 GHz speed grade
==========================================

Release 1.1 adds the 1.1 GHz grade of the block, the released function at a
909 ps core clock on the released outline and pins, beside the two layouts
of release 1.0.1. Its closure is recorded in the record of the grade's
closure runs. The released RTL, the ECO's patches and the testbench are
unchanged, and so are both released layouts.

The grade comes with the class table of the released layout timed at
909 ps (specification, section 16.2), fresh synthesis and layout on the
released pins, and a repair stage on the routed database. It has its own
sign-off configuration with the frozen table and the eleven faults planted
in its copy, its own checks (section 3), its views and its checks in CI.

1. Build from a clean checkout
==============================

A clean checkout of 634baa4 with an empty build folder was built by
``make gds parity-eco layout-digest`` and then ``make signoff
SIGNOFF_FLAGS=--record``, which built the three layouts with their views
and own checks and ran one whole sign-off on each, the closed design first,
then the ECO and the grade. The recorded figures of the released
configurations came out as before, and the grade's were written for the
first time. The grade's DEF equals that of run 25, built from the same
scripts in a trial build folder.

.. code-block:: text

   closed   def  8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
   closed   gds  64a2d3a15af0e34034011c9a7f6cf90318921d6bc3ba729d97241a179aab23ba  (12934726 records, dates left out)
   eco      def  3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
   eco      gds  8abbaaa706f46f93eb0723b0f63298ff48c1ae1c5b31e8e06d82447c98f8cd8c  (13145959 records, dates left out)
   layout_digest: PASS, 4 digests, 0 differ from runs/layout_digests.csv
   grade    def  0c6e5bed509c8afabcaaa352d04069168e128b27688ef86621d64017109f185f  (sha256, not recorded)

Between release 1.0.1 and this release, the layout stages were rewritten as
make rules shared by the grades, the func SDC takes its core period from a
grade's SDC, the pin script can place pins from a file, the layout settings
can be extended by a grade's file, and the clock tree stage takes its tree
walks from a shared file. The layout digest shows that none of this changed
either released layout.

2. Sign-off runs
================

The table below gives the whole runs of ``make signoff`` and the release
runs, one whole run at a time, each with its verdict.

===  ==============================  =============  =========  ========  ================================
Run  Configuration                   Kind           Setup ps   Hold ps   Verdict
===  ==============================  =============  =========  ========  ================================
26   closed design                   make signoff   +44.2      +3.7      SIGNOFF PASS, 28 passed
27   parity ECO                      make signoff   +30.1      +3.9      SIGNOFF PASS, 30 passed
28   1.1 GHz grade                   make signoff   +14.0      +6.3      SIGNOFF PASS, 30 passed
29   1.1 GHz grade                   ``--release``  +14.0      +6.3      SIGNOFF PASS, 31 passed
30   parity ECO                      ``--release``  +30.1      +3.9      SIGNOFF PASS, 31 passed
31   closed design                   ``--release``  +44.2      +3.7      SIGNOFF PASS, 29 passed
===  ==============================  =============  =========  ========  ================================

Runs 26 to 28 recorded their figures (``--record``), so their ``record``
check was not applicable. The release runs compared every figure with that
record and passed it. The closed design's ``frozen`` and ``faults`` checks
have no entry in its configuration.

3. Own checks of the grade
==========================

The grade's own checks ran in ``make signoff`` before its sign-off, on the
layout of runs 28 to 29, and all passed.

.. code-block:: text

   check_floorplan: die 305.37 x 203.58 um (aspect 1.500), utilization 53.6%, 20 macros, 0 routed nets, 0 faults
   check_floorplan: die 305.37 x 203.58 um (aspect 1.500), utilization 54.9%, 20 macros, 47580 routed nets, 0 faults
   Clock report: clean
   scan_shift: PASS, 16 of 16 chains shift correctly
   xcheck: PASS on RTL
   xcheck: PASS on build/g1100/final/hawfinch.v
   check_views: PASS, 385 port bits, corners slow typical fast, 0 faults
   set reconstructed framing rises in clk cycle 13980
   set parity rises in clk cycle 13980
   grade-same-cycle: PASS
   marker a5d29e: 1 reads, 1 dropped by a cancel, 1 checked, 1 raised the check
   marker 6bb4ac: 1 reads, 1 dropped by a cancel, 1 checked, 1 raised the check
   grade-cancel-check: PASS
   36 passed, 0 failed
   grade-random-start: PASS
   Port registers: clean, every port registered and its paths met at SS

The grade's mutants are those of the ECO, and the same six survive (23, 25,
90, 98, 107 and 108), for the reasons given in section 3 of the design
review. The equivalence proofs of the grade's placed netlist ran in CI at
634baa4, and sign-off's equivalence check passed on its final netlist.
