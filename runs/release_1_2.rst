.. ============================================================================
.. release_1_2.rst : record of release 1.2, the compact derivative
.. ============================================================================

==========================================
Release 1.2: the compact derivative
==========================================

Release 1.2 adds the compact derivative of the block, the released function
at the 1.0 GHz core clock in a die of the released height and 266.298 um
wide, beside the three layouts of release 1.1. Its floorplan and closure are
recorded in the record of the compact derivative. The released RTL, the
ECO's patches, the grade's patch and the testbench are unchanged, and so are
the three released layouts.

The derivative comes with its floorplan with the rows budgeted by region,
its own macro placement, pin file and feed grid, a pin check with its own
failing cases, and fresh synthesis and layout. It has its own sign-off
configuration with the frozen table and the eleven faults planted in its
copy, its own checks (floorplan, pins, port paths, same-cycle and
cancelled-read cases, clock report, scan shift, four-state check,
equivalence), its views and its checks in CI.

1. Build from a clean checkout
==============================

A clean checkout of 37df269 with an empty build folder was built by ``make
gds parity-eco grade-gds compact-gds layout-digest`` and then ``make
signoff``, which built the four layouts with their views and own checks and
ran one whole sign-off on each, the closed design first, then the ECO, the
grade and the derivative. Every layout came out equal to its recorded
digest, the derivative's among them, which was recorded from the build of
runs 34 and 35.

.. code-block:: text

   closed   def  8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
   eco      def  3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
   grade    def  0c6e5bed509c8afabcaaa352d04069168e128b27688ef86621d64017109f185f
   compact  def  c137f007a1b65bb3d38ffe4cd924e3964bfaefe44795407abb56b7b571a25633
   compact  gds  673a1cb57d1afcc0976441ae27a0806bbeae8f2972d23c037ec934e3016a88fc  (11396101 records, dates left out)
   layout_digest: PASS, 8 digests, 0 differ from runs/layout_digests.csv

Between release 1.1 and this release, the floorplan rule took a floorplan
script of a derivative, the floorplan check and the drop script took a
derivative's settings and feed points, and the pin file script took a
narrower die. The layout digest shows that none of this changed a released
layout.

2. Sign-off runs
================

The table below gives the whole runs of ``make signoff`` and the release
runs, one whole run at a time, each with its verdict.

===  ==============================  =============  =========  ========  ==================================
Run  Configuration                   Kind           Setup ps   Hold ps   Verdict
===  ==============================  =============  =========  ========  ==================================
36   closed design                   make signoff   +44.2      +3.7      SIGNOFF PASS, 29 passed
37   parity ECO                      make signoff   +30.1      +3.9      SIGNOFF PASS, 31 passed
38   1.1 GHz grade                   make signoff   +14.0      +6.3      SIGNOFF PASS, 31 passed
39   compact derivative              make signoff   +36.5      +3.9      SIGNOFF PASS, 31 passed
40   compact derivative              ``--release``  +36.5      +3.9      SIGNOFF FAIL, disk full in faults
41   1.1 GHz grade                   ``--release``  -          -         stopped, disk full
42   compact derivative              ``--release``  +36.5      +3.9      SIGNOFF PASS, 31 passed
43   1.1 GHz grade                   ``--release``  +14.0      +6.3      SIGNOFF PASS, 31 passed
44   parity ECO                      ``--release``  +30.1      +3.9      SIGNOFF PASS, 31 passed
45   closed design                   ``--release``  +44.2      +3.7      SIGNOFF PASS, 29 passed
===  ==============================  =============  =========  ========  ==================================

No run recorded its figures, so every ``record`` check compared the figures
with the committed record and passed. The closed design's ``frozen`` and
``faults`` checks have no entry in its configuration.

The disk of the machine filled during run 40, with the sign-off folders of
earlier releases and trial builds. Run 40's faults check stopped because
one fault run could not write its report, and run 41 stopped before a
verdict. The old folders were deleted, the release build was left as it
was, and the derivative's release run was made again as run 42. The other
checks of run 40 passed, as they had in run 39.

Runs 40 and 41 thus stopped on a full disk. A whole release from a clean
checkout needs about 51 GB free, with headroom beyond it. Measured after
the four release runs, the build folder holds 6.7 GB of layouts and views,
22.3 GB in the four sign-off folders of ``make signoff`` (29 GB with the
layouts) and as much again in the four folders of the release runs. The
README gives the size of each folder under Using the repository.

Run 42 passed every check that applies, the record among them, with the
figures of runs 35 and 39.

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF PASS hawfinch_compact: 31 passed; not applicable: antenna, rebuilt, levels

Runs 43 to 45 passed every check that applies, the record among them,
which compared each run's figures with the committed record. The figures of
each released layout equal those of its release 1.1 run, as its layout is
the same.

.. code-block:: text

   SIGNOFF PASS hawfinch_1100: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hawfinch_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hawfinch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Hand-off
===========

The hand-off of the release is listed in the table below.

==========================  ===================================================
Item                        Files
==========================  ===================================================
Frozen RTL                  ``rtl/``
Window parity ECO           patches in ``eco/``, layout scripts
                            ``flow/parity_*.tcl`` with ``scripts/eco_patch.py``
1.1 GHz grade               patch in ``grade/``, settings
                            ``flow/grade_1100.tcl``, SDC
                            ``constraints/hawfinch_1100_func.sdc``, repair
                            stage ``flow/grade_repair.tcl``
Compact derivative          settings ``flow/compact.tcl``, floorplan stage
                            ``flow/compact_floorplan.tcl``, macro placement
                            ``flow/compact_macros.tcl``, pin file
                            ``flow/pins_compact.tcl``
Sign-off configurations     ``signoff/hawfinch.toml``,
                            ``signoff/hawfinch_eco.toml``,
                            ``signoff/hawfinch_1100.toml``,
                            ``signoff/hawfinch_compact.toml``
Documents                   the parity cost note, the integration notes
Views of the four layouts   written by ``make views``
==========================  ===================================================

4. Open items
=============

None for the release. Release 1.2 is commit 37df269: from one clean
checkout of it, ``make signoff`` passed on all four layouts with every
layout digest (runs 36 to 39), and the release run of each of the four
configurations gave SIGNOFF PASS (runs 42 to 45). The commits after it add
these records and a fix of the summary line of the class script, which no
layout or sign-off run reads. The weaknesses that stay open are listed in
the README.
