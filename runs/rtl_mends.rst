.. ============================================================================
.. rtl_mends.rst : record of five RTL mends and their layouts
.. ============================================================================

=====================================================
Five RTL mends: source stop, completions and padding
=====================================================

Directed tests at the ports of the closed design found five defects in the
RTL of release 1.3: a source that stopped for good in the middle of a CTU,
a lost ``CTU_DONE``, two completions in consecutive cycles counted as one,
a completion that was not counted while a reconstruction was still being
written, and a short reconstruction whose padding was written after the
next CTU had read it. This record gives the cause and the mend of each, the
testbench checks that show them, and the layout and sign-off runs of the
six levels on the mended RTL. Figures are at SS with 5% on-chip variation
unless a line says otherwise, and (flow) marks the layout's own extraction.

1. Causes and mends
===================

**Source stop.** The compare-thread guard gave the last free thread to a
younger search only while the oldest live search held one. When the search
at p + 1 was restarted at quarter depth (the lazy search after a short
string), the restart made it the youngest, so the search at p + 2 became the
oldest and could take all three threads with compares that waited for a
source word. The lookahead was full, p was never decided and no beat came.
The schedule now marks the lead search, the one at p while it is pending or
running, or the one at p + 1 once the result at p is known, and the match
unit keeps the last free thread for it. Other searches then hold at most two
threads, so the lead search always finds one, and its compares wait only for
beats that its own match releases.

**Lost** ``CTU_DONE``. The crossing flipped a toggle for every completion
and the ``pclk`` side took a change between two samples as one event, so an
even number of completions between two samples cancelled. It is now a
request and acknowledge handshake. The request changes again only once the
``pclk`` side has acknowledged it, and completions that arrive meanwhile are
kept pending in the ``clk`` domain and sent as one request. ``CTU_DONE`` is
sticky, so merging them is correct. A completion whose last word is
transferred one ``pclk`` period or more before ``rst_n`` falls is always
delivered. The crossing entry of every sign-off configuration lists the
request and the acknowledge with that reason, in place of the toggle that
was called a level.

**Consecutive completions.** In the cycle of a completion, the status unit
cleared its word flag and did not look at the word transferred in the same
cycle, which was then lost for good. The flag now takes that word in the
completion cycle, and the cycle count of the second CTU stops at its own
word.

**Completion during reconstruction writes.** The end of a CTU waited for
the engine to be idle, which included the reconstruction writes. The
writes carry their own slot and address, and a CTU that reuses a slot is
already held until the reconstruction written into it has finished, so the
two terms protected nothing and are removed.

**Late padding.** The padding of a short reconstruction is written one word
for each free cycle of the window port after its last beat, 600 to 900
cycles for 924 words, while the next CTU could start at once and read its
left slot. The source ingress now holds the next CTU's first beat while such
a padding is being written, which lasts 1,024 - N cycles and about 7 more
for a reconstruction of N beats, and arises only after a reconstructed
framing error. Reading the padding in place of writing it needs no hold,
but it puts an address compare and a multiplexer behind every window bank
on the compare path, so it was not chosen.

The table below gives each defect before and after its mend, from
simulations of the RTL outside the testbench.

===========================================  ================================  ======================
Case                                         Before                            After
===========================================  ================================  ======================
Directed CTU of the source stop              stops at beat 542                 passes, 8,372 cycles
Striped CTUs, ``GOOD_LENGTH`` 4, 3,200       1,647 stop                        none stop
Striped CTUs, ``GOOD_LENGTH`` 0 to 3, 960    505 stop                          none stop
Striped runs with source pauses, 16          all stop                          none stop
Completion pairs 1 to 9 cycles apart         45 of 90 lost at every phase      none lost
Bursts of 2 to 61 completions                16 to 25 of 400 lost per phase    none lost
Two words in consecutive cycles              ``CTU_COUNT`` rises by 1          rises by 2
Completion with a reconstruction writing     counted 1,158 cycles late         within the copy age
Short reconstructions of 1 to 200 beats      0 of 200 code as the model        200 of 200
===========================================  ================================  ======================

The workload takes 7,666 cycles per CTU (7,660 before) and its slowest CTU
14,006 (13,997), from the guard mend. The guard check counts 139 engaged
cycles, 50 with the lookahead full (133 and 40 before), and its vectors
still stall with the guard forced off. The cancelled-read vectors' marker
reads moved from cycles 60,508 and 66,884 to 62,077 and 68,453, at the same
stages, because the ECO's framing run now holds a CTU for padding.

2. Testbench checks
===================

Each defect has a check in an existing run of the testbench, made from the
reference model by the case generator. On the RTL of release 1.3 each fails
with its own message, and on the mended RTL all twelve runs pass.

===========  ===============================================  ==========================================================
Run          Check                                            Message on the RTL of release 1.3
===========  ===============================================  ==========================================================
frontier     the directed CTU of the source stop after a      watchdog: no transfer since cycle 72821 ... CTU 9 stopped
             core reset, and three striped CTUs with pauses   at beat 542 with src_valid high and the coder idle
core_reset   28 pairs of one-word CTUs whose words go 1 to    IRQ_STATUS.CTU_DONE reads 0 and irq is 0 12 pclk periods
             9 cycles apart at several ``pclk`` phases        after CTU 16 completed, 2 cycles after CTU 15
core_reset   the pairs one cycle apart: count, cycles,        CTU_COUNT reads 1 ... expected 2, CTU_CYCLES reads 9203
             ``BUSY`` and the start of the next CTU           ... expected its 5101, STATUS.BUSY reads 1
recon        a reconstruction still streaming when the        CTU_COUNT reads 1 12 pclk periods after CTU 21
             next CTU completes                               completed, expected 2
recon        reconstructions of 1, 2, 3, 5, 24, 77, 128 and   ec_data: CTU 12 word 0 is 81780c069d08b82c ..., expected
             200 beats, the next CTU offered a cycle later    0536c101a22383ff
===========  ===============================================  ==========================================================

The watchdog now fires after 3,000 cycles without a transfer, not counting
the padding hold, against 40,000 before. The twelve runs simulate 1,118 us
in place of 660 us. The check of a completion during reconstruction writes
fails only when the reconstruction is sent without pauses, so that CTU is
sent without them. A short reconstruction followed by a long pause before
the next CTU is not among the checks.

3. Layouts
==========

Every level was built again from the mended RTL with the released flow and
settings (run 69), the closed design first, then the ECO on its database,
the spare revision on the ECO's and the metal ECO on the spare revision's,
and the 1.1 GHz grade and the compact derivative from their own
synthesis. The stages' last lines are given below.

.. code-block:: text

   closed   Finished: WNS 30.4 ps, TNS 0.0 ps at SS, hold WNS 4.2 ps at FF, 0 slew or load misses
   eco      Patch: 38 of 13293 endpoints changed, 41 new registers, 0 gone, 2 new clock gates
            Finished: 552 cells added, 53 removed, 42 resized, 0 moved, 0 router violations, WNS 12.7 ps, hold WNS 4.2 ps
   spare    Finished: 781 cells added, 0 removed, 0 resized, 0 moved, 0 router violations, WNS 12.6 ps, hold WNS 4.0 ps
   metal    Map: 11 spare gates (3 AO21, 2 AO32, 4 INV, 2 NOR2) and one spare flop, 4 data pins rewired
            Finished: 0 cells added, 0 removed, 0 resized, 0 moved, 0 router violations, WNS 12.6 ps, hold WNS 4.0 ps
   grade    Finished: WNS 40.2 ps, TNS 0.0 ps at SS, hold WNS 5.5 ps at FF, 0 slew or load misses
   compact  Finished: WNS 27.3 ps, TNS 0.0 ps at SS, hold WNS 7.0 ps at FF, 0 slew or load misses

The mends add seven flops (three in the done crossing, three for the lead
search and one for the padding hold). The final layouts count the cells
below, by the cell makeup script: the closed design and the levels on it
from run 74, the grade and the derivative from run 69.

===================  =======  =======  =======  =======  =======  =======
Kind                 Closed   ECO      Spare    Metal    Grade    Compact
===================  =======  =======  =======  =======  =======  =======
Logic                22,366   22,790   22,790   22,790   22,703   22,853
Scan flops           10,349   10,390   10,390   10,390   10,390   10,390
Clock gates          1,558    1,560    1,560    1,560    1,565    1,565
Lockup latches       1        1        1        1        1        1
Clock tree buffers   3,101    3,101    3,101    3,101    3,100    3,144
Hold buffers         1,422    1,425    1,488    1,488    1,604    1,480
Repair buffers       5,389    5,425    5,425    5,425    6,268    5,590
Port buffers         375      375      375      375      378      375
Spare cells          0        0        754      754      0        0
Total                44,561   45,067   45,884   45,884   46,009   45,398
===================  =======  =======  =======  =======  =======  =======

The closed design's floorplan placed its pins anew, as it had for release
1.0, and the new netlist moved 366 of them. The grade and the derivative
hold the released pins by their pin files, so their frozen checks against
the ECO layout failed (run 72). The closed design now places the released
pins from the same file as the grade, and was laid out again with the ECO,
the spare revision and the metal ECO on it (run 74). The grade and the
derivative did not change.

.. code-block:: text

   closed   Finished: WNS 50.2 ps, TNS 0.0 ps at SS, hold WNS 6.3 ps at FF, 0 slew or load misses
   eco      Patch: 38 of 13293 endpoints changed, 41 new registers, 0 gone, 2 new clock gates
            Finished: 559 cells added, 53 removed, 138 resized, 0 moved, 0 router violations, WNS 10.7 ps, hold WNS 5.3 ps
   spare    Finished: 817 cells added, 0 removed, 0 resized, 0 moved, 0 router violations, WNS 10.8 ps, hold WNS 4.0 ps
   metal    Finished: 0 cells added, 0 removed, 0 resized, 0 moved, 0 router violations, WNS 10.8 ps, hold WNS 4.0 ps

4. Sign-off runs
================

Each whole run below recorded its figures (``--record``), so its
``record`` check compared nothing. The table gives the runs and their
verdicts, with setup at SS and the worst hold.

===  ======================  ======  ========  ========  ==============================================
Run  Level                   Layout  Setup ps  Hold ps   Verdict
===  ======================  ======  ========  ========  ==============================================
70   closed design           69      +49.3     +2.9      SIGNOFF PASS, 28 passed
71   parity ECO              69      -         -         stopped once equiv and electrical had failed
72   1.1 GHz grade           69      -         -         stopped once frozen had failed on 366 pins
73   compact derivative      69      -         -         stopped with run 72
75   closed design           74      +61.3     +4.7      SIGNOFF PASS, 28 passed
76   1.1 GHz grade           69      +44.0     +7.1      SIGNOFF PASS, 30 passed
77   compact derivative      69      +34.4     +7.1      SIGNOFF PASS, 30 passed
78   parity ECO, equiv and   74      -         -         equiv fails on 1 register, electrical passes
     electrical only
79   parity ECO, equiv,      74      -         -         all three pass, with the patch fixes below
     electrical and frozen
80   parity ECO              74      +25.1     +1.2      SIGNOFF PASS, 30 passed
81   spare revision          74      +23.7     +1.2      SIGNOFF PASS, 30 passed
82   metal ECO               74      -         -         goals fails: nets_rerouted 42, at most 40;
                                                           stopped in faults
83   metal ECO               83      +23.7     +1.3      SIGNOFF PASS, 30 passed
===  ======================  ======  ========  ========  ==============================================

The ECO of run 69 failed two checks. Its patch read two source inputs at
their ports, because hold repair had put a chain of hold buffers between
those ports and their input buffers, and the patch looked only for an input
buffer on the port net. Its equivalence check found two registers whose next
state differs from the ECO's synthesized netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 2 of 10391 registers' next states differ from the synthesised netlist: clockgate$_37, u_regs.clear_pending[2]
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: src_data[83], src_data[87]

An exhaustive comparison of every closed net that the patch reads in place
of new logic in those cones, over all combinations of their start points,
found each equal to the net it stands for. On the ECO of run 74, whose
ports have no hold chain, the electrical check passes and equivalence finds
one clock gate, ``clockgate$_1241`` (run 78).

Two faults of the patch caused the failures of run 69. The patch gives a
new register the clock leaf of its nearest closed neighbour, and for
``u_regs.clear_pending[2]`` that neighbour was a register that the patch
itself moves to a new clock gate, so the new register took that gate's
enable. Registers that the patch moves are no longer offered as neighbours,
and the place stage stops if a register would join a leaf that a new gate
drives, which it does on the patch of run 69. The patch now also follows a
chain of hold buffers from a port to its input buffer.

The clock gate failures come from names. The ECO's synthesis numbers its
clock gates afresh, so from ``clockgate$_37`` on a number names another gate
than in the closed layout. Sign-off leaves clock gates out of its pairing by
name unless a register of the final netlist that it compares is clocked
through one, and in the new closed layouts the scan lockup latch hangs on a
gated leaf. The gate was then paired by name with an unrelated gate of the
ECO's netlist. The patch script now also writes the ECO's synthesized
netlist with each clock gate named after the closed gate that clocks most of
its registers, and the two new gates after their patch names, and the ECO's
sign-off configuration compares against it. Only clock gate instance names
differ from the synthesized netlist, and the script stops if two gates would
share a name. With both fixes, the ECO of run 74, whose layout they leave
unchanged by digest, passes equiv, electrical and frozen (run 79).

The spare revision's and the metal ECO's equivalence checks met the same
pairing of clock gates by name: on the layouts of run 74, both failed on
``clockgate$_1241`` while they compared against a netlist as synthesis names
it. The spare revision now compares against the ECO's renamed netlist, whose
function is its own, and the metal ECO against its own synthesized netlist
renamed by the same rule after that netlist, since its layout's gates are
the ECO's (``make metal-reference``). A gate that the rule names anew takes
a name that no gate of the named netlist carries, since the ECO's netlist
can hold such names itself; the ECO's renamed netlist is unchanged by this.
With these, both pass equiv (runs by ``--only`` before the whole runs).

The metal ECO of run 74 changed the wiring of 42 nets: the 28 nets of its
route stage and the hold stage's, 29 in all, and 13 neighbours whose wires
the router moved to make way, one more than the metal ECO's goal of at most
40 (run 82). A trial of the route stage that marked every other net
dont_touch moved the same neighbours. The route now names every net that has its wires to the router
first (``-first_nets``), which routes those first and moves them last, and
the metal stages ask for it (``KEEP_ROUTED_NETS=1``). The metal ECO laid out
again with it (run 83) changes the wiring of 32 nets, the 29 and three
neighbours. The other five layouts read the same procedure and were built
again equal to their digests.

The whole runs of the parity ECO and the spare revision (80 and 81) read the
layouts of run 74, and that of the metal ECO (83) its layout of run 83. The
worst hold of the ECO and the spare revision, +1.2 ps, is in the shift mode
at FF, against +3.9 ps for the ECO of release 1.3. The spare revision's
register skew at SS rose from 42.8 ps in the ECO to 52.9 ps (10.1 ps,
against 4.2 ps in release 1.3). Its tapped leaves arrive up to 16.3 ps later
than in the ECO, and a spare flop up to 42.1 ps after the registers of its
clock around it (``make spare-taps``); which registers set the skew figure
was not traced. The metal ECO's run 83 passed with +23.7 ps of setup,
+1.3 ps of hold in the shift mode at FF and 32 nets rerouted, against its
goal of at most 40. Its bench also catches mutant 99, a stuck bit of the
packer FIFO's write pointer, so 17 of 20 control mutants are caught there.

5. Open items
=============

No release runs of the six layouts of the mended RTL have been made. The
check of a completion during reconstruction writes needs the reconstruction
sent without pauses, and a short reconstruction followed by a long pause
before the next CTU is not among the checks (section 2).
