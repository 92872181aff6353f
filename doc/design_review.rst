.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

========================
Hawfinch-SME plan review
========================

1. Findings
===========

The plan was read against the customer's requirements by working concrete
cases through it, and the change to three job slots, the window parity
ECO (rows R32 to R37), the plan of the 1.1 GHz grade (rows R38 to R41) and
the plan of the compact derivative (rows R42 to R44) and the plan of the
spare revision and the metal-only ECO (rows M1 to M3) were reviewed the same
way. Each finding below was shown with a failing case and led to a change of
the plan or the specification. The table gives the case, its
severity, the fix, and the test or run that covers it. Run names are those of
the testbench (``test=NAME``) and of the records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A flat run at distance 1 extends into source words not yet written,
       or written only after a candidate read, and matches the previous
       CTU's pixels in that slot.
     - high
     - Source writes take their bank ahead of reads. The match unit keeps a
       committed-word count and holds any read whose operand reaches an
       unwritten word.
     - ``test=frontier``: flat runs at distances 1 to 3 across the arrival
       frontier with random source gaps, against the model.
   * - R2
     - CTU n still searches its last positions when CTU n+1 arrives, so an
       early slot swap misreads n and a late one overwrites it.
     - high
     - ``src_ready`` is low from a CTU's last beat to its last decision, and
       the slot, generation, palette, left flag and settings change together.
     - ``test=ends`` with back-to-back CTUs ending in text, against the
       model. The testbench checks that ``src_ready`` falls after each
       CTU's last beat.
   * - R3
     - In a photographic region a group waits about 35 cycles for its first
       compare, against the 10-cycle bound of the lookahead.
     - high
     - Beats are accepted only when the hash unit needs them and the
       lookahead has room. The head candidate of each group's first position
       has a reserved issue slot and is compared on the group's own pixels.
     - RTL assertion on every group of every run, the photographic CTUs of
       ``test=workload`` included.
   * - R4
     - A core reset after beat 600, with the capture DMA still running,
       splices every later CTU from two.
     - high
     - A CTU ends at ``src_last`` or at its 1,024th beat, a short CTU is
       padded, the same rule holds on ``recon_last``, and the DMA, the
       reconstruction sender and the entropy coder are reset with the core.
     - ``test=framing`` (early, late and missing ``last`` on both streams)
       and ``test=core_reset``.
   * - R5
     - ``RECON_EN`` cleared for ten CTUs leaves their reconstructions queued,
       so a later CTU searches stale pixels as its left CTU, or the block
       waits for ever.
     - high
     - ``RECON_EN`` is latched per CTU and the stream is always drained in
       order. Reconstructions of CTUs coded without it are discarded.
     - ``test=recon`` toggles ``RECON_EN`` with reconstructions that differ
       from the source.
   * - R6
     - Head entries keep their power-up contents, and a stale valid head
       gives the hardware a candidate that the model never had.
     - high
     - All 512 head words are cleared after each core reset, with
       ``src_ready`` low meanwhile.
     - Gate-level runs from random starts, and ``test=core_reset`` after
       traffic.
   * - R7
     - A core reset alone sets the core's depth back to 8 while ``SEARCH``
       reads 16, an APB reset makes a receiver flag a CTU done that never
       happened, and two errors in one ``pclk`` period cancel.
     - high
     - The core asks for the whole configuration after either reset, error
       flags are sticky levels in the core, and each domain sees the other's
       reset.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=errors``.
   * - R8
     - The compare loop as first drawn (compare, count, add, next address,
       issue, fan-out, setup) takes about 920 ps at SS.
     - high
     - The extension address is the previous one plus C, formed a cycle
       early, so only the all-match result reaches the macro address pins.
     - Placed timing of the loop at SS, in runs/.
   * - R9
     - Macro clocks 40 ps late leave -56 ps of hold at FF on about 2,400
       macro inputs.
     - medium
     - The macros' clock pins are planned about 40 ps early instead.
     - Clock tree report of the macro offset and the hold buffer count, in
       runs/.
   * - R10
     - Two photographic, six text and four other CTUs cost about 8,190
       cycles per CTU.
     - medium
     - The ``GOOD_LENGTH`` rule, search settings chosen on the model's cycle
       estimate, the workload mix stated in the specification, and the
       slowest CTU printed.
     - ``test=workload`` prints ``FIGURE ctu_cycles``, compared with the
       model's estimate.
   * - R11
     - ``CHAIN_DEPTH`` of 0 or 17 to 31 has no defined effect, and at 0 a
       search may never end.
     - low
     - Clamped to 1 to 16 in the model and the RTL.
     - ``test=config`` writes 0, 17 and 31.
   * - R12
     - Positions 4,094 and 4,095 are never linked, so the last chain word is
       never written and the lazy search at 4,094 has no head.
     - medium
     - The partial chain word is written with invalid links, and searches
       there return no candidate.
     - ``test=ends`` includes CTUs that end in a repeated pattern.
   * - R13
     - At C = 16 an operand spans five source words and four banks give
       four.
     - medium
     - The first operand is read over two cycles into a shared register.
     - Applies only if C = 16 is chosen. C stays at 8, as the record of the
       first synthesis explains.
   * - R14
     - 54 mW of macros draw about 86 mA per rail against 15.75 mV, and a
       grid fed along whole straps hides the drop.
     - medium
     - The feed pitch is derived before the grid is built, and sign-off
       feeds the grid at points of that pitch.
     - Sign-off ``ir`` with point sources.
   * - R15
     - The ECO's parity check reads pixels past the CTU end, unwritten after
       a reset.
     - low
     - The check is masked to the pixels that the compare counts.
     - ECO testbench run after a reset.
   * - R16
     - The listed units count to about 20,000 to 25,000 cells at C = 8, not
       50,000.
     - medium
     - The first synthesis decides C, and the planned size is corrected if
       C = 16 falls short. Nothing is added to reach a size.
     - First synthesis cell count, in runs/.
   * - R17
     - After a core reset alone, the reconstruction sender continues with
       the rest of an old CTU, and its beats are taken as the reconstruction
       of the first new CTU, shifting every later one by a CTU.
     - high
     - The interface specification requires the sender to be reset with the
       core and to drop every beat from before the reset.
     - ``test=core_reset`` with a sender that follows that rule.
   * - R18
     - A string longer than the lookahead waits for source words that are
       accepted only when the lookahead has room, which needs the string's
       decision.
     - high
     - Lookahead groups that a running match of 16 pixels or more has
       covered are freed, because such a string is always coded.
     - ``test=ends`` codes strings of up to 3,897 pixels under source
       gaps.
   * - R19
     - Two different error flags rising within one ``pclk`` period flip a
       shared toggle twice and raise no interrupt, then or later.
     - high
     - Each sticky flag crosses as a level, and ``IRQ_STATUS.ERROR`` is high
       while any of them is set. Only CTU done crosses as an event, by a
       request and acknowledge handshake whose request changes again only
       once acknowledged, and completions meanwhile are sent as one request
       after it.
     - ``test=errors``.
   * - R20
     - Losing the beat that carries ``src_last`` merges two CTUs and discards
       the next one, so every later CTU reaches the entropy coder one place
       early, and two such losses hang the reconstruction stream.
     - high
     - No beat is discarded. A CTU ends at ``src_last`` or its 1,024th beat,
       and the next beat starts the next CTU, so a lost beat damages two
       CTUs and the count of CTUs is kept.
     - ``test=framing`` with a lost ``last`` beat on both streams.
   * - R21
     - A core reset alone returns the CTU-done request to 0 while the
       register side's acknowledge still holds 1, which raises a CTU done
       for an aborted CTU.
     - medium
     - Each domain synchronizes the other's reset, suppresses events and
       reloads its history while the peer is in reset, and detects events
       one stage later than the suppression.
     - ``test=core_reset``, with three completed CTUs before the reset,
       checks that the reset raises no ``CTU_DONE``.
   * - R22
     - A group's first compare needs the next beat's pixels, which the
       committed-word check holds back, so no result comes within 10 cycles
       when the DMA pauses.
     - high
     - The first compare covers the group's own four pixels only. A count
       of four is provisional, and the search continues at offset 4 without
       skipping a pixel.
     - RTL assertion on every group, and ``test=frontier`` with source
       gaps.
   * - R23
     - With three slots, a match of 20 at p + 2 during a run coded alone
       frees groups that the walk needs after a string at p + 1 of only
       five, and a match at p + 1 frees groups past a string at p that
       skips the lazy step.
     - high
     - Only the search at p, and the search at p + 1 once its lazy step is
       certain and its running match is longer than L0, free groups
       (section 8.3). A search at p + 2 or p + 3 never frees one.
     - Only those two searches reach the release logic in the RTL. Every
       run is bit-exact, including ``test=workload`` and ``test=ends``.
   * - R24
     - After the quarter-depth restart at p + 1, the string at p fails the
       rate test, p is coded alone, and the decision at p + 1 needs the
       full-depth result that the restart dropped.
     - high
     - The search at p + 1 runs again at full depth (section 8.3).
     - RTL assertion that no decision at p uses an unfinished quarter-depth
       search, and every run bit-exact.
   * - R25
     - A chain read or compare of a cancelled search still in the pipeline
       reaches a new search that takes the same slot.
     - high
     - Every chain read, compare and result of an idle or cancelled slot is
       dropped at each stage (section 8.1).
     - RTL assertion that a job starts only in a slot that is free or
       cancelled, and every run bit-exact.
   * - R26
     - A search at p + 3 starts although the lazy winner at p + 1 covers
       it, and as the oldest search it delays the searches that the next
       decision needs.
     - medium
     - A coded string and a lazy winner cancel every search beyond the new
       decision position, and p + 3 starts only when p is coded alone with
       no string at p + 1.
     - ``test=workload`` cycle figure (throughput record).
   * - R27
     - The chain read port serves one link per cycle, so photographic CTUs
       may stay near 12,000 to 16,000 cycles whatever the number of slots.
     - medium
     - Section 11.1 names the chain port as the limit of such CTUs, with
       the measured figures.
     - Throughput record: 83% of the chain port busy on CTU 8, which fell
       from 16,410 to 13,997 cycles.
   * - R28
     - The age order has no rule for searches that start together, results
       may leave out of position order, and "slot", "thread" and "live" are
       undefined.
     - low
     - One start per cycle, results carry their slot and are taken by
       position, and the terms are defined (section 8.1).
     - RTL assertion that at most one result leaves per cycle.
   * - R29
     - Other searches hold all three compare threads with compares that
       wait for beats, while the full lookahead takes no beat until the
       search that the decision waits for ends, which needs a thread. A
       trial schedule hung the workload this way, and the two-slot engine
       had the same exposure. A guard on the oldest live search is not
       enough, because the search at p + 1 restarted at quarter depth
       becomes the youngest.
     - high
     - The schedule marks the lead search, the one at p while it is pending
       or running or the one at p + 1 once the result at p is known, and the
       last free thread goes to another search only while the lead holds one
       (section 8.1).
     - ``test=frontier``: its last CTU sets a depth of 16 by register and
       stops the entropy coder before a position whose search walks twelve
       entries that it skips, while the searches at p + 1 and p + 2 compare
       long copies. The guard check (``make guard-check``) counts the cycles
       in which the guard refuses a search other than the lead (139 in that
       run, 50 with the lookahead full, and every other run engages it too)
       and shows the same vectors stalling with the guard forced off. The
       run checks the syntax against the model.
   * - R30
     - The order on a window bank of a source beat, a reconstructed word
       that has waited four cycles and the reserved first compare was not
       stated, and the text said that beats always go first.
     - low
     - Section 9 gives the order: a held beat, then the reserved first
       compare, then a waiting reconstructed word, then search reads.
     - ``test=frontier`` and ``test=recon`` under source and
       reconstruction gaps.
   * - R31
     - No run sent a reconstruction that differs from the source after the
       next CTU's first beat, so the free order of reconstructed writes and
       compare reads was never run, and the specification did not say when
       such a case stays exact.
     - low
     - Section 7.3 gives the case that stays exact: every pixel that differs
       holds, in the source and in the reconstruction, values that the next
       CTU does not contain.
     - ``test=recon``: in its last two CTUs the reconstruction of the first
       differs at 67 pixels and completes about 3,600 cycles after the
       second starts, while it is searched. The second CTU repeats the first
       with a third value at those pixels, 15 of its strings from the left
       slot stop at one of them, and its syntax equals the model's, which is
       the same with the write before and after. Left out: which words a
       compare read before their write, and differing pixels whose values
       the next CTU contains, for which the bench has no expected syntax.
   * - R32
     - The parity ECO changed only the RTL. The testbench treated
       ``ERROR_STATUS`` bit 2 as undefined, the workload run never read it,
       and the window model started at zero, which has even parity, so no
       case of section 15.4 could fail.
     - high
     - The ECO's testbench patch reads bit 2 in every run, its window model
       starts from random contents and plants faults by plusarg, and the
       cases of section 15.4 are folded into the twelve runs.
     - The ECO's testbench: ``test=errors``, ``test=core_reset``,
       ``test=apb_reset`` and ``test=config`` plant faults, every run reads
       the flag and prints ``FIGURE parity_false``, and the four fault runs
       fail on the frozen RTL with ``parity_missed`` 1.
   * - R33
     - A read whose search is cancelled in the cycle after its issue was
       dropped at the compare stage and its pixels were not checked, while
       section 15.2 asked for every read, killed or not. The workload had
       1,043 such reads.
     - low
     - The check runs on every issued read, with a valid bit of its own
       through the read and compare stages that ignores cancels (two
       registers).
     - ``test=framing`` of the ECO's testbench: two CTUs whose markers
       only a cancelled read covers, dropped at its issue in one and in
       the read stage in the other. The own check ``cancel-check`` shows
       that each marker is read once and checked, and the sign-off faults
       that make either valid bit follow the cancel fail that run.
   * - R34
     - An error that occurs after software has read a flag and before its
       clear reaches the core is cleared with it and raises nothing more,
       while the interface said that errors are never lost.
     - low
     - The interface and section 15.3 state that a clear covers every
       error of its flag up to its arrival in the core, at most 10
       ``pclk`` periods after the write, and that software treats the CTUs
       not completed when it wrote the clear as suspect too.
     - None: a documentation fix. The same rule holds for the framing
       flags, whose set and clear races ``test=errors`` covers.
   * - R35
     - The integration notes, the specification and the README described
       ECO deliverables (the ECO layout, its views, its sign-off
       configuration and the parity cost note) before they existed.
     - medium
     - They landed with the ECO, and the README lists what is open.
     - The ECO's sign-off configuration, its whole run and ``make views``
       of both layouts, recorded in the run table.
   * - R36
     - A hand-made mutant that ties one of the eight check lanes to 0
       passed the ECO's testbench, because every planted fault was read by
       compares in several lanes.
     - medium
     - The ``config`` run gets eight CTUs, each with a parity-only marker
       that one compare alone reads, in lane 0 to 7. The generator checks
       every head and chain candidate of the CTU against the model and
       draws the CTU again unless the marker is read in that lane alone.
     - ``test=config`` of the ECO's testbench, and one sign-off fault for
       each lane tied low, each failing that run.
   * - R37
     - Section 15.4 asks for a parity error and a framing error in one
       cycle, and the testbench placed them about 1.6 us apart.
     - low
     - The ``errors`` run places the parity error in the cycle of the
       reconstructed framing error and checks that each flag clears alone
       with the other and ``irq`` kept.
     - ``test=errors`` of the ECO's testbench, the own check
       ``parity-same-cycle`` (both set inputs rise in cycle 13,968, and
       vectors a beat later fail it), and a sign-off fault that drops the
       parity error beside a framing error.
   * - R38
     - The grade's SRAM-to-SRAM budget was stated as 611 ps, without the
       10% derate of the macros' typical-only views. It is 584 ps, so the
       chain walk, at +64 ps at 1.0 GHz, fails by about 27 ps. Clock skew
       cannot help it, because a chain bank can feed its own address, and a
       second cycle for each link costs more than the 140 cycles per CTU
       left under the budget.
     - high
     - The budget is restated as 584 ps (section 16.1), and the chain walk
       stays in one cycle like the compare loop, closed by the layout.
     - Run 22, the released layout at 909 ps (chain walk -31.0 ps). In
       the grade the chain walk reads +86.9 ps at SS on the layout's own
       extraction (run 25), and its sign-off's setup check at SS passes
       (runs 28 and 29).
   * - R39
     - The grade's class list came from the closed layout, but the grade
       carries the parity, whose check and window write paths (+13 and
       +21 ps at 1.0 GHz) fail first at 909 ps, and whose SLVT swaps are
       already spent.
     - high
     - The ECO's routed layout is the reference, and the parity check may
       take a pipeline stage, since it lies outside the compare loop.
     - Run 22, the class table with the parity check (-77.7 ps) and the
       window write data (-69.9 ps) first.
   * - R40
     - The grade has a design description of its own, which the lock does
       not pin, so its runs could drop the lane or cancelled-read markers
       while both parity goals still read 0, and a netlist with a parity
       lane tied low would sign off.
     - high
     - The grade runs the same twelve runs and carries the eleven faults of
       the ECO's sign-off, each planted in the grade's copy and failing the
       same run.
     - The faults check of the grade's sign-off, eleven of eleven caught
       (runs 23, 28 and 29).
   * - R41
     - A schedule change in the grade, such as a register added after the
       hash unit, moves the cycle-exact same-cycle and cancelled-read
       cases, whose locked vectors then miss.
     - medium
     - The markers of a moved case are drawn again by the locked generator
       into new files, and the grade's run reads them. The own checks of
       both cases run on the grade.
     - ``make grade-same-cycle`` and ``make grade-cancel-check`` at 909 ps,
       and the faults of both cases in the grade's sign-off. The grade's
       schedule is unchanged, so the locked vectors serve. The flags meet
       in clock cycle 13,980 and the reads are issued in cycles 60,520 and
       66,896, 12 cycles later than at 1.0 GHz, because the APB writes
       ahead of the CTUs take more core cycles.
   * - R42
     - The released feed grid, floor(width / 30 um) columns centred on the
       die, gives the derivative 8 by 6 points (24 a net, about 8.8 mA
       each against 7.0 mA). The drop follows the current at fixed feeds,
       so the released 2.07% becomes about 2.6%, and the outer columns
       move 28.2 um in from the edges, which leaves the head banks, the
       released worst drop, fed from one side.
     - high
     - The feed grid is derived again before placement: a 26.6 um pitch,
       10 by 7 points (35 a net, about 6.0 mA each), with its west column
       over the head banks. The feed map is stated as a requirement on the
       chip (integration notes, section 12).
     - The drop on the placed design with both grids (run 32), and
       sign-off's drop check with the derivative's feeds (run 34).
   * - R43
     - Net of the 2.16 um macro halos, a plain compression of the released
       floorplan leaves about 17,900 um2 of rows for about 8,200 um2 of
       cells and taps, unevenly: with a 13 um walker channel the chain
       walk's region would reach about 77% and the compare loop's gap
       beside the keep-out about 61%, over the placement density of 0.62.
     - medium
     - The walker channel and the keep-out margins keep their released
       widths. The width comes from the back gap between the source and
       chain columns, whose pinless backs now stand 0.13 um apart, and from the hash and
       east strips. The rows are budgeted by region from the released
       placed design (specification, section 17.2).
     - Run 32: the row budget by region (no region over 50% of its rows),
       the density of the keep-out gap (53%) and the walker channel (42%)
       and the placed timing of the compare loop and chain walk.
   * - R44
     - The sign-off's frozen table can keep only the ports and the pin
       order on a new outline, so a pin file that moves every west pin by
       0.288 um passes it while every stream wire of the chip misses its
       pin.
     - low
     - The project's pin check compares each west and east pin's y and
       layer, and the order along the south edge, with the released pins.
     - ``make check-pins-test`` in CI: the derivative's pin file passes, a
       copy with one west pin moved one track and a copy with two south
       pins swapped each fail. ``make signoff-compact`` runs the check on
       the final layout.
   * - M1
     - About 58 clusters with two spare scan flops each leave at least 116
       scan flops off the chains, and the scan shift check fails on every
       one of them, so neither level could be signed off. Joining the used
       flop by metal alone would add two scan links, the tightest hold
       class, where no buffer can be added.
     - high
     - Every spare flop is joined into the chain of the nearest register of
       its own clock in the spare revision, with its data input tied and
       its scan enable on ``scan_en``, and hold on the new links is closed
       there. The metal ECO rewires only the used flop's data input.
     - ``make scan-shift`` on the final netlists of both levels: 10,499
       scan flops, all on 16 traced chains of 647 to 668 flops with one
       lockup latch. Hold at FF in the spare revision's sign-off (runs 48
       and 49): the scan links took 41 buffers and its worst hold path,
       +3.7 ps, ends on a spare flop's scan input.
   * - M2
     - Beside the parity check the nearest ungated leaf can be a window
       bank's clock net, set 40 ps early. A spare flop there would capture
       40 ps early, and two flops with their stubs add about 4 fF, delaying
       that bank's clock out of its read path's margin and hold lead.
     - medium
     - Spare flops are tapped only from ungated leaves whose sinks are
       ordinary registers, never from a net that reaches a macro clock pin
       or a clock gate, nor from a port register's leaf. A leaf whose
       registers have a path within 30 ps at SS is passed over, since the
       first placement showed a tap 24 um long slowing a leaf by 4.6 ps and
       taking 8.2 ps from the worst path (runs 46 and 47). Each spare's arrival is recorded
       against its region.
     - ``make spare-taps``: the 49 tapped leaves against the ECO layout and
       each spare flop against the registers of its clock within 25 um
       (specification, section 18.3). The setup slack of runs 48 and 49
       equals the ECO layout's, on the same path, where the first
       placement had lost 8.2 ps (run 46).
   * - M3
     - The plan said software written for the released block sees no
       difference, but a driver that checks ``ID`` against 0x48460100,
       compares ``IRQ_STATUS`` with 0x2 after a parity error, or reads back
       all ones written to ``IRQ_ENABLE``, sees a change.
     - low
     - The claim is dropped. The interface specification defines the
       ``ID`` fields with the metal revision as its own field, and says
       that drivers mask undefined bits and match only the design field.
     - The metal ECO's testbench reads ``ID``, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` whole at the end of every run and after each new
       case, and the fault that drops the revision bit fails every run
       (run 51).

2. Parity ECO cases without a fault
===================================

The review of the parity ECO also worked the cases below through the
specification and the RTL patch and found no fault in them. Each was run in
simulation with a window model that fills unwritten words with odd parity
and flips chosen bits as a word is written.

* Every window write (source beat, held beat, reconstructed word, padding
  beats) carries the parity of the data it writes, and no other path writes
  the window banks.
* Parity bit 96 + j goes with pixel j through the rotator, and the check
  covers the 24 bits of the pixel and its parity bit.
* No checked pixel lies in a word never written since the last core reset:
  in the current slot by the committed-word count, in the left slot because
  it is read only after a whole CTU, and past a slot's end because those
  pixels lie outside the limit. All twelve runs pass with odd-parity
  unwritten words and the flag never set.
* A reconstructed write racing a read leaves whole words with matching
  parity either way.
* Every pixel that feeds a compare result is checked.
* One flipped data or parity bit in a pixel read later sets the flag, and a
  flip in a word never read does not.
* A flag set in the cycle of its clear stays set, the flag crosses to
  ``pclk`` through one synchronizer, the clear request is widened in all
  three of its registers, and the interrupt is a level OR of the three flags.
* A core reset alone clears the flag and the check. An APB reset alone keeps
  the flag, which reads 1 after the release with ``IRQ_ENABLE`` cleared.
* The check sits between the compare register and its own register, off
  the compare loop, and the syntax and the cycle count of every run are
  unchanged.

3. Mutants that survive the testbench
=====================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in the
control logic. The closed design's testbench catches 28 and 16 of them. Mutant
7, which holds bit 6 of the third fold's quarter-depth end at 1, was caught
by two CTUs added at the end of ``test=config``, coded with ``NICE_LENGTH``
and ``LAZY_LIMIT`` at 255 and ``GOOD_LENGTH`` at 3, where the search at
p + 1 runs to full depth before the search at p ends and the lazy step takes
its quarter-depth result. The six survivors below were each traced on a
hand-made copy through all twelve runs, with every output compared in every
cycle, and no port differed except for mutant 23 in cycle counts. The reasons
rest on that and on the RTL, not on a proof. The 1.1 GHz grade's sign-off
draws from the grade's copy of the RTL, whose own patch changes only code
that the draw leaves out, and the same six survive there (runs 28 and 29).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no test at the ports can see it
   * - 23
     - Bit 5 of the window bank mask of job slot 1's queued compares held
       at 1
     - The mask only tells the issue logic which banks a compare needs, so
       bank 5 is read once more, or a compare waits a cycle for a write to
       that bank. The extra data is never selected, because the rotator takes
       its pixels by position, and a compare gives the same count whenever
       it issues. The syntax never changes and only cycle counts move (7,665
       cycles per CTU on the workload against 7,660). The throughput is
       bounded only by the budget of 7,800 cycles, so no check of the
       specification can fail on it.
   * - 25
     - The APB side's crossing reset held at 0, so an APB reset leaves the
       request registers of the configuration and clear handshakes as
       they are
     - Both handshakes work by toggling, and each request is compared only
       with its own synchronized acknowledge, which follows it through
       either reset. In two-state simulation the request always holds a 0
       or a 1, so the missing reset only changes the phase of the toggle and
       every output keeps its value. From power-up in four-state simulation
       the request stays unknown, and the project's four-state check of the
       RTL fails on this mutant. Resets of either domain alone in mid-traffic,
       with a clear of ``ERROR_STATUS`` as the first access after the release,
       gave the same port values in every cycle.
   * - 90
     - The term that requires a search at p dropped from the load of the
       search at p + 1
     - While no search at p exists, the load at p + 1 needs the read port
       ready, so the load at p is requested too. That load comes first in
       the choice of the next state and starts the same job, so both designs
       load the search at p and nothing else. While a search at p exists, the
       term is 1 anyway.
   * - 98
     - Bit 2 of the entropy-coder FIFO's write pointer held at 0 at the
       input of its increment
     - The FIFO has five entries, so the pointer takes the values 0 to 4 and
       bit 2 is set only at 4, where the wrap select loads 0 and the
       increment is not used. Below 4 the bit is 0 anyway, so the designs are
       equal under every input. The sign-off's proof did not decide this
       within its time limit.
   * - 107
     - The fields of the third search record that no reset touches loaded
       during a reset or a CTU clear instead of holding
     - Each of them is written before it is read. The bound flag is read only
       while the search runs, and the only way into that state is the
       engine's accept, which clears the flag in the same update. The entry
       is loaded from the read port in every cycle in which the record is
       empty, and the result is written when the search finishes or is
       loaded as finished.
   * - 108
     - The clear handshake's request set to 1 instead of 0 at an APB reset
     - The request changes in the third ``pclk`` cycle after the release,
       one cycle before the peer-reset hold ends, and the core ignores it
       while it sees the hold. The designs differ only in the first ``pclk``
       cycle after the hold falls, in whether the sender is ready while the
       acknowledge is on its way back. No clear can be pending in that cycle,
       because the hold empties the clear register and keeps ``apb_pready``
       low, so the first write of ``ERROR_STATUS`` is taken two cycles later
       at the earliest, when the acknowledge has reached the sender in both
       designs. A core reset leaves the request as it is. The reset sweep of
       mutant 25 gave the same port values in every cycle.
