.. ============================================================================
.. runs.rst : table of the implementation runs
.. ============================================================================

====================
Hawfinch-SME runs
====================

Each run of the flow that decided something is listed below, with the stage
that it reached and its figures. Setup slack is at SS and hold slack is the
worst over the corners and modes, in ps. Area is the standard-cell area in
um2, macros excluded, after synthesis for runs 1 to 4 and after routing for
runs 5 on. A dash marks a figure that the stage does not give, and (flow)
marks the flow's own extracted timing. The records
named in the last column give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 22 9 9 9 9 8 8 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - synthesis, first RTL
     - -2 (estimate)
     - -
     - -
     - -
     - -
     - 4,890
     - First synthesis and the compare width
   * - 2
     - global placement
     - -121.4
     - -8,340
     - -5.1
     - -
     - -
     - 4,890
     - First placement
   * - 3
     - global placement
     - -51.8
     - -371
     - -5.1
     - -
     - -
     - 4,938
     - First placement
   * - 4
     - global placement
     - -131.1
     - -4,995
     - -5.2
     - -
     - -
     - 4,950
     - Throughput of the first RTL
   * - 5
     - whole sign-off, first throughput RTL
     - +46.4
     - 0
     - +2.2
     - 0
     - 0
     - 6,761
     - Clock tree, routing and sign-off; Whole sign-off runs
   * - 6
     - whole sign-off, current RTL
     - +59.6
     - 0
     - -9.9
     - 0
     - 0
     - 6,947
     - Whole sign-off runs
   * - 7
     - whole sign-off after the hold fix
     - +59.6
     - 0
     - +4.1
     - 0
     - 0
     - 6,947
     - Whole sign-off runs
   * - 8
     - power and IR, head-bank straps and 5.4 um top straps
     - +51.3 (flow)
     - 0
     - +4.8 (flow)
     - 0
     - 0
     - -
     - Power grid at the head banks
   * - 9
     - whole sign-off of the frozen RTL, SIGNOFF PASS
     - +65.6
     - 0
     - +4.2
     - 0
     - 0
     - 7,805
     - Sign-off of the frozen RTL
   * - 10
     - whole sign-off, twelve testbench runs, SIGNOFF PASS
     - +65.6
     - 0
     - +4.2
     - 0
     - 0
     - 7,805
     - Sign-off of the frozen RTL
   * - 11
     - whole sign-off from a clean checkout, outline goal in the limits,
       SIGNOFF PASS
     - +65.6
     - 0
     - +4.2
     - 0
     - 0
     - 7,805
     - Sign-off with the frozen outline
   * - 12
     - sign-off slack check, scan chains in leaf order
     - +44.2
     - 0
     - +3.7
     - 0
     - 0 (router)
     - 7,752
     - Hold buffers of the layout
   * - 13
     - whole sign-off from a clean checkout, scan chains in leaf order,
       record renewed, SIGNOFF PASS
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Hold buffers of the layout
   * - 14
     - whole sign-off of the first ECO layout, stopped after the port
       buffer check failed (103 ports drove new gates directly)
     - +12.9 (flow)
     - 0
     - +4.5 (flow)
     - 0
     - 0
     - -
     - Window parity ECO and sign-off
   * - 15
     - release run of the closed design from a clean checkout, SIGNOFF
       PASS
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Window parity ECO and sign-off
   * - 16
     - whole sign-off of the ECO layout from a clean checkout, figures
       recorded, SIGNOFF PASS
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Window parity ECO and sign-off
   * - 17
     - release run of the ECO layout, release 1.0 with run 15, SIGNOFF
       PASS
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Window parity ECO and sign-off
   * - 18
     - whole sign-off of the closed design, rebuilt from a clean checkout
       on a new machine, DEF and GDS records equal to release 1.0's,
       SIGNOFF PASS
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Release 1.0.1: testbench gaps closed
   * - 19
     - whole sign-off of the ECO layout with the new lane, cancelled-read
       and same-cycle cases and eleven faults, layout equal to release
       1.0's, SIGNOFF PASS
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.0.1: testbench gaps closed
   * - 20
     - release run of the closed design, release 1.0.1, SIGNOFF PASS
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Release 1.0.1: testbench gaps closed
   * - 21
     - release run of the ECO layout, release 1.0.1 with run 20,
       SIGNOFF PASS
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.0.1: testbench gaps closed
   * - 22
     - the ECO's final layout (run 21) timed at 909 ps by class, 1,002
       failing endpoints in 35 classes
     - -77.7
     - -
     - -
     - 0
     - 0
     - 7,851
     - Speed grade 1.1 GHz: closure runs
   * - 23
     - 1.1 GHz grade, fresh synthesis at 909 ps, pins placed anew, whole
       sign-off SIGNOFF FAIL on the frozen pins alone (29 passed)
     - +13.4
     - 0
     - +5.5
     - 0
     - 0
     - 7,844
     - Speed grade 1.1 GHz: closure runs
   * - 24
     - 1.1 GHz grade on the released pins, final stage (flow), 9 slew
       misses and two SRAM clock leads under the clock report's floor
     - -6.2 (flow)
     - -13.7
     - +8.1
     - 0
     - 0
     - -
     - Speed grade 1.1 GHz: closure runs
   * - 25
     - 1.1 GHz grade with a 50 ps SRAM clock lead target and the repair
       stage (one SRAM clock buffer moved, ten cells swapped), final stage
       (flow), clock report clean
     - +6.1 (flow)
     - 0
     - +7.6
     - 0
     - 0
     - -
     - Speed grade 1.1 GHz: closure runs
   * - 26
     - whole sign-off of the closed design from a clean checkout of
       634baa4 (``make signoff``), DEF and GDS records equal to release
       1.0's, SIGNOFF PASS
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Release 1.1: the 1.1 GHz speed grade
   * - 27
     - whole sign-off of the ECO layout from the same checkout, layout
       equal to release 1.0's, SIGNOFF PASS
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.1: the 1.1 GHz speed grade
   * - 28
     - whole sign-off of the 1.1 GHz grade from the same checkout, the
       layout of run 25, SIGNOFF PASS
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.1: the 1.1 GHz speed grade; Speed grade 1.1 GHz: closure
       runs
   * - 29
     - release run of the 1.1 GHz grade, release 1.1, SIGNOFF PASS (31
       passed)
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.1: the 1.1 GHz speed grade
   * - 30
     - release run of the ECO layout, release 1.1, SIGNOFF PASS (31
       passed)
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.1: the 1.1 GHz speed grade
   * - 31
     - release run of the closed design, release 1.1, SIGNOFF PASS (29
       passed)
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,752
     - Release 1.1: the 1.1 GHz speed grade
   * - 32
     - compact derivative, floorplan with rows budgeted by region and
       global placement (placement estimates, ideal clocks); drop on the
       placed grid 11.3 and 6.3 mV
     - -13.2
     - -62.1
     - -6.7
     - -
     - -
     - -
     - Compact derivative: floorplan and runs
   * - 33
     - compact derivative, first routed layout, final stage (flow), no
       class under 25 ps
     - +25.8 (flow)
     - 0
     - +4.7
     - 0
     - 0
     - 7,712
     - Compact derivative: floorplan and runs
   * - 34
     - whole sign-off of the compact derivative (``make
       signoff-compact``), SIGNOFF FAIL on the record check alone, which
       had no row for the derivative (30 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Compact derivative: floorplan and runs
   * - 35
     - whole sign-off of the compact derivative with ``--record``, the
       layout of run 34, SIGNOFF PASS (30 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Compact derivative: floorplan and runs
   * - 36
     - whole sign-off of the closed design from a clean checkout of
       37df269 (``make signoff``), all four layouts equal to their
       recorded digests, SIGNOFF PASS (29 passed)
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,753
     - Release 1.2: the compact derivative
   * - 37
     - whole sign-off of the ECO layout from the same checkout, SIGNOFF
       PASS (31 passed)
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.2: the compact derivative
   * - 38
     - whole sign-off of the 1.1 GHz grade from the same checkout,
       SIGNOFF PASS (31 passed)
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.2: the compact derivative
   * - 39
     - whole sign-off of the compact derivative from the same checkout,
       SIGNOFF PASS (31 passed, the record compared)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Release 1.2: the compact derivative
   * - 40
     - release run of the compact derivative, SIGNOFF FAIL: the disk
       filled during the faults check, which stopped with one fault's
       report unwritten (30 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Release 1.2: the compact derivative
   * - 41
     - release run of the 1.1 GHz grade, stopped by the full disk before
       a verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2: the compact derivative
   * - 42
     - release run of the compact derivative from the same checkout,
       SIGNOFF PASS (31 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Release 1.2: the compact derivative
   * - 43
     - release run of the 1.1 GHz grade from the same checkout, SIGNOFF PASS (31
       passed)
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.2: the compact derivative
   * - 44
     - release run of the ECO layout from the same checkout, SIGNOFF PASS
       (31 passed)
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.2: the compact derivative
   * - 45
     - release run of the closed design from the same checkout, SIGNOFF
       PASS (29 passed)
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,753
     - Release 1.2: the compact derivative
   * - 46
     - spare revision, first placement of the spares to its routed and
       repaired layout (flow), taps on near-critical leaves
     - +4.8 (flow)
     - 0
     - +4.3 (flow)
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 47
     - spare revision with near-critical leaves passed over, routed and
       repaired (flow)
     - +13.0 (flow)
     - 0
     - +4.3 (flow)
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 48
     - spare revision, first whole sign-off, SIGNOFF FAIL on the record
       alone, which had no row yet (30 passed)
     - +30.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 49
     - spare revision, whole sign-off recording its figures, SIGNOFF PASS
       (30 passed)
     - +30.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 50
     - metal ECO on the spare revision, routed, one spare buffer for hold
       (flow)
     - +13.0 (flow)
     - 0
     - +4.3 (flow)
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 51
     - metal ECO, whole sign-off recording its figures beside run 49,
       SIGNOFF PASS (30 passed)
     - +30.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,949
     - Spare revision and metal-only ECO: runs
   * - 52
     - make signoff from a clean checkout of bbc6a14, closed design, SIGNOFF
       PASS (29 passed)
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,753
     - Release 1.3: spare cells and a metal-only ECO
   * - 53
     - make signoff from the same checkout, ECO layout, SIGNOFF PASS (31
       passed)
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.3: spare cells and a metal-only ECO
   * - 54
     - make signoff from the same checkout, compact derivative, SIGNOFF PASS
       (31 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Release 1.3: spare cells and a metal-only ECO
   * - 55
     - make signoff from the same checkout, 1.1 GHz grade, SIGNOFF PASS (31
       passed)
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.3: spare cells and a metal-only ECO
   * - 56
     - make signoff from the same checkout, spare revision, SIGNOFF PASS (31
       passed)
     - +30.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,949
     - Release 1.3: spare cells and a metal-only ECO
   * - 57
     - make signoff from the same checkout, metal ECO, SIGNOFF PASS (31
       passed); layout digest PASS on all six layouts
     - +30.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,949
     - Release 1.3: spare cells and a metal-only ECO
   * - 58
     - release run of the 1.1 GHz grade, stopped after 8 minutes to keep
       three runs side by side within the memory
     - -
     - 0
     - -
     - 0
     - 0
     - -
     - Release 1.3: spare cells and a metal-only ECO
   * - 59
     - release run of the spare revision from the same checkout, SIGNOFF PASS
       (31 passed)
     - +30.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,949
     - Release 1.3: spare cells and a metal-only ECO
   * - 60
     - release run of the metal ECO from the same checkout, SIGNOFF PASS
       (31 passed)
     - +30.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,949
     - Release 1.3: spare cells and a metal-only ECO
   * - 61
     - release run of the closed design from the same checkout, SIGNOFF PASS
       (29 passed)
     - +44.2
     - 0
     - +3.7
     - 0
     - 0
     - 7,753
     - Release 1.3: spare cells and a metal-only ECO
   * - 62
     - release run of the parity ECO from the same checkout, SIGNOFF PASS
       (31 passed)
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,851
     - Release 1.3: spare cells and a metal-only ECO
   * - 63
     - release run of the 1.1 GHz grade from the same checkout, started
       after run 61 on the earlier machine; its result was lost with that
       machine and never recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3: spare cells and a metal-only ECO
   * - 64
     - new machine: a clean checkout of bbc6a14 rebuilt the closed design,
       the ECO, the 1.1 GHz grade and the compact derivative, each equal to
       its recorded DEF and GDS digests (8 digests); the grade's release run
       was started after it (run 65)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3: spare cells and a metal-only ECO
   * - 65
     - release run of the 1.1 GHz grade from the build of run 64; its first
       16 checks had passed when that machine was replaced, and its result
       was lost
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3: spare cells and a metal-only ECO
   * - 66
     - third machine: the same clean checkout of bbc6a14 with an empty build
       folder rebuilt the closed design, the ECO, the 1.1 GHz grade and the
       compact derivative, each equal to its recorded DEF and GDS digests (8
       digests)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3: spare cells and a metal-only ECO
   * - 67
     - release run of the 1.1 GHz grade from the build of run 66, SIGNOFF
       PASS (31 passed)
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,756
     - Release 1.3: spare cells and a metal-only ECO
   * - 68
     - release run of the compact derivative from the build of run 66,
       SIGNOFF PASS (31 passed)
     - +36.5
     - 0
     - +3.9
     - 0
     - 0
     - 7,712
     - Release 1.3: spare cells and a metal-only ECO
   * - 69
     - all six levels laid out from the mended RTL with the released flow;
       the closed design placed its pins anew (flow figures of the closed
       design)
     - +30.4 (flow)
     - 0
     - +4.2 (flow)
     - 0
     - 0
     - -
     - Five RTL mends: source stop, completions and padding
   * - 70
     - whole sign-off of the closed design of run 69, figures recorded,
       SIGNOFF PASS (28 passed)
     - +49.3
     - 0
     - +2.9
     - 0
     - 0
     - 7,634
     - Five RTL mends: source stop, completions and padding
   * - 71
     - whole sign-off of the parity ECO of run 69, stopped once equiv (2
       registers differ) and electrical (2 ports drive logic unbuffered) had
       failed
     - -
     - -
     - -
     - -
     - -
     - -
     - Five RTL mends: source stop, completions and padding
   * - 72
     - whole sign-off of the 1.1 GHz grade of run 69, stopped once frozen had
       failed: 366 pins of the ECO layout had moved from their released
       places
     - -
     - -
     - -
     - -
     - -
     - -
     - Five RTL mends: source stop, completions and padding
   * - 73
     - whole sign-off of the compact derivative of run 69, stopped with run
       72 before its frozen check
     - -
     - -
     - -
     - -
     - -
     - -
     - Five RTL mends: source stop, completions and padding
   * - 74
     - closed design laid out again with the released pins, and the parity
       ECO, the spare revision and the metal ECO on it (flow figures of the
       closed design)
     - +50.2 (flow)
     - 0
     - +6.3 (flow)
     - 0
     - 0
     - -
     - Five RTL mends: source stop, completions and padding
   * - 75
     - whole sign-off of the closed design of run 74, figures recorded,
       SIGNOFF PASS (28 passed)
     - +61.3
     - 0
     - +4.7
     - 0
     - 0
     - 7,627
     - Five RTL mends: source stop, completions and padding
   * - 76
     - whole sign-off of the 1.1 GHz grade of run 69, figures recorded, SIGNOFF PASS (30 passed)
     - +44.0
     - 0
     - +7.1
     - 0
     - 0
     - 7,791
     - Five RTL mends: source stop, completions and padding
   * - 77
     - whole sign-off of the compact derivative of run 69, figures recorded,
       SIGNOFF PASS (30 passed)
     - +34.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,702
     - Five RTL mends: source stop, completions and padding
   * - 78
     - the parity ECO of run 74, equiv and electrical only: equiv fails on
       one clock gate, electrical passes
     - -
     - -
     - -
     - -
     - -
     - -
     - Five RTL mends: source stop, completions and padding
   * - 79
     - the same ECO layout rebuilt with the patch fixes, equal by digest,
       equiv, electrical and frozen only: all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - Five RTL mends: source stop, completions and padding
   * - 80
     - whole sign-off of the parity ECO of run 74 with the patch fixes,
       figures recorded, SIGNOFF PASS (30 passed)
     - +25.1
     - 0
     - +1.2
     - 0
     - 0
     - 7,713
     - Five RTL mends: source stop, completions and padding
   * - 81
     - whole sign-off of the spare revision of run 74, against the ECO's
       renamed reference, figures recorded, SIGNOFF PASS (30 passed)
     - +23.7
     - 0
     - +1.2
     - 0
     - 0
     - 7,813
     - Five RTL mends: source stop, completions and padding
   * - 82
     - whole sign-off of the metal ECO of run 74, against its own renamed
       reference: every check passed but goals, nets_rerouted 42 against at
       most 40, since the router had moved 13 neighbouring nets; stopped in
       faults once the layout was rebuilt
     - -
     - -
     - -
     - 0
     - 0
     - -
     - Five RTL mends: source stop, completions and padding
   * - 83
     - metal ECO routed again with every routed net named first to the router
       (32 nets changed, the 29 whose pins changed and three neighbours);
       the other five layouts equal to their digests; whole sign-off,
       figures recorded, SIGNOFF PASS (30 passed)
     - +23.7
     - 0
     - +1.3
     - 0
     - 0
     - 7,813
     - Five RTL mends: source stop, completions and padding
   * - 84
     - cycles per CTU on the bench (``make ctu-cycles``), no layout: 3,000
       rows of 20 photographic or noise CTUs and the workload's
       photographic CTUs; range check 10,000 to 14,900 passes
     - -
     - -
     - -
     - -
     - -
     - -
     - Throughput of the first RTL
