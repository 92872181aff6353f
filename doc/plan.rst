.. ============================================================================
.. plan.rst : Hawfinch-SME specification, floorplan and clocking
.. ============================================================================

==============================
Hawfinch-SME specification
==============================

1. Design
=========

Hawfinch-SME is the dictionary string-match encoder of one of the four
screen-content engines of a cloud-desktop encoder chip. It codes one 64x64
CTU of 8-bit RGB 4:4:4 pixels at a time. Every pixel is coded as part of a
string copied from earlier pixels, as an index into the CTU's 8-color
palette, or as an unmatched pixel. The syntax leaves on a 64-bit stream to
the adjacent entropy coder.

Each engine covers a quarter of an 8K60 desktop, 498 Mpx/s. At the 1.0 GHz
core clock that is 2.008 cycles per pixel, and with 5% margin on the rate the
engine must average 1.9 cycles per pixel, or 7,800 cycles per CTU of 4,096
pixels.

The block is built flat as the level ``hawfinch`` (top module ``hawfinch``).
Its coding tools are exact, so the reconstruction of a pixel equals its
source pixel. The ports and registers are specified in the interface
specification. This document gives the function, the units, the memories,
the throughput, and the floorplan and clocking.

2. Pixels, positions and slots
==============================

A pixel is 24 bits with R in bits 23 to 16, G in bits 15 to 8 and B in bits
7 to 0. The position p of a pixel counts in raster order inside its CTU
(p = 64y + x, 0 to 4095). Strings run across row ends in that order.

A pixel group is the four pixels of one source beat, group g holding
positions 4g to 4g + 3.

The window holds two slots of 4,096 pixels. A CTU is given a 2-bit
generation number, which is 0 for the first CTU after a core reset and
increases by one (modulo 4) with every CTU. The CTU with generation G is
written into slot G[0], the current slot, and the other slot, the left slot,
holds the CTU coded before it. The physical window position of pixel q of
slot s is w = 4096s + q, a 13-bit number.

Searches address a virtual array X of 8,192 pixels in which X[0..4095] is the
left slot and X[4096..8191] the current slot, so position p of the CTU being
coded is X[4096 + p]. A candidate at virtual position v has the distance
D = 4096 + p - v (1 to 8,191).

A CTU has a left CTU when the ``src_row_start`` bit of its first beat is 0
and it is not the first CTU after a core reset. The left slot is read only
when the CTU has a left CTU.

3. Hash and link tables
=======================

3.1 Hash function
-----------------

Position p (0 to 4,093) is hashed from the pixels a = S[p], b = S[p+1] and
c = S[p+2] of the source CTU S. With rotl(x, n) a left rotation of a 24-bit
word by n bits, the hash is computed as follows.

.. code-block:: text

   x     = a ^ rotl(b, 7) ^ rotl(c, 14)
   index = x[10:0] ^ x[21:11]          11 bits, the head table entry
   tag   = x[23:22] ^ x[12:11]         2 bits, the check tag

Positions 4,094 and 4,095 are not hashed and not linked.

3.2 Head and chain entries
--------------------------

The head table has 2,048 entries and the chain table 8,192, one for each
physical window position. Both hold 16-bit entries, laid out as in the table
below.

============  ==============  ===============================
Bits          Head entry      Chain entry
============  ==============  ===============================
12 to 0       position w      link, the position w' it names
13            valid           valid
15 to 14      generation      tag of the entry's own position
============  ==============  ===============================

A head entry read while coding the CTU with generation G, at position p of
slot s = G[0], names a usable candidate in one of two cases.

* Current: valid is 1, the generation equals G, and w[11:0] < p.
* Left: valid is 1, the generation equals G - 1 (modulo 4), and the CTU has
  a left CTU.

Any other head entry names no candidate. The generation is only 2 bits wide,
so an entry from four CTUs back can pass the first test. It then names a
pixel of the current CTU below p, which is a candidate like any other, and
the model keeps the same table state so both agree.

3.3 Linking
-----------

For p = 0 to 4,093 in order, with (index, tag) the hash of p:

#. The head entry at index is read. It must reflect the write made for p - 1.
#. The chain entry of window position 4096s + p is written with the link set
   to the head entry's position, valid set when the head entry names a
   usable candidate under section 3.2, and the tag set to the tag of p.
#. The head entry at index is written with position 4096s + p, valid 1 and
   generation G.

The chain entries of positions 4,094 and 4,095 are written with valid 0.
After a core reset every head entry is cleared to zero before the first CTU
is accepted. Chain entries are never cleared, because an entry is always
written before it can be read.

4. Search
=========

4.1 Candidates
--------------

The search at position p with depth d visits candidates c1, c2 and so on,
up to d of them.

* c1 is the head candidate, the position that linking p read from the head
  table, if that entry names a usable candidate. Otherwise the search has no
  candidate. Positions 4,094 and 4,095 have no candidate.
* c(k+1) is the link of the chain entry at c(k), unless that entry's valid
  bit is 0, or c(k) lies in the left slot and the link lies in the current
  slot. Either case ends the walk. The second case names a pixel two CTUs
  back.

A candidate ck with k of 2 or more whose chain entry's tag differs from the
tag of p is skipped, taken as length 0, and still counts toward d. The head
candidate is always compared.

4.2 Length
----------

The length of a compared candidate at virtual position v is the largest
L such that X[v + i] = S[p + i] for every i < L, with p + L at most 4,096.
Strings may overlap the pixels that they code (v + L greater than 4096 + p).
The current slot holds the CTU's own source pixels, so X[4096 + q] = S[q].

4.3 Best candidate and early end
--------------------------------

The candidates are taken in order k = 1, 2, and so on. A candidate becomes
the best when its length is greater than the best so far, so the earlier
candidate wins a tie. The search ends after the candidate whose length is at
least ``NICE_LENGTH`` or reaches the end of the CTU (p + L = 4,096), after
the d-th candidate, or when the walk ends. The result of search(p, d) is the
best length L and its distance D, and is taken as no string when L is below
3 (the minimum length).

4.4 Search settings
-------------------

The settings are read from the ``SEARCH`` register when the CTU starts.
Their use is given in the table below.

=============  ========  ======================================================
Setting        Reset     Use
=============  ========  ======================================================
CHAIN_DEPTH    8         candidates visited, clamped to 1 to 16
NICE_LENGTH    16        a candidate this long ends the search
GOOD_LENGTH    4         a string this long has its lazy search at depth d/4
LAZY_LIMIT     16        a string this long skips the lazy search
=============  ========  ======================================================

With D the clamped depth, the lazy search uses depth max(1, D div 4) when the
string at p is at least ``GOOD_LENGTH`` long, and D otherwise.

5. Decision
===========

5.1 Element costs
-----------------

Each element has a bit count. EG(n) below is the length of the order-0
Exp-Golomb code of n, 2 floor(log2(n + 1)) + 1.

==================  ====================================  ====================
Element             Code                                  Bits
==================  ====================================  ====================
String (L, D)       ``1``, EG code of L - 3, EG code      1 + EG(L-3) + EG(D-1)
                    of D - 1
Palette index i     ``01``, i in 3 bits                   5
Unmatched pixel     ``00``, R, G and B in 8 bits each     26
==================  ====================================  ====================

The cost of coding pixel p alone is 5 when S[p] is in the palette at that
point and 26 otherwise. A string (L, D) at p is taken by rate when its bit
count is less than L times the cost of coding pixel p alone.

5.2 Palette
-----------

The palette has eight entries, each a valid bit and a pixel, and a
round-robin pointer. It is empty, with the pointer at 0, when a CTU starts.
A pixel coded alone is coded as the index of the lowest valid entry equal to
it, if there is one. Otherwise it is coded as an unmatched pixel, written
into the entry at the pointer, and the pointer advances by one modulo 8.
Pixels coded inside strings leave the palette unchanged. The decoder keeps
the same palette, so none is sent.

5.3 Lazy choice
---------------

The decision walks the CTU from p = 0 as follows, with D the clamped depth.

#. (L0, D0) = search(p, D).
#. If L0 is at least 3, ``LAZY_EN`` is 1, L0 is below ``LAZY_LIMIT`` and p
   is below 4,095, then (L1, D1) = search(p + 1, d1) with the lazy depth d1
   of section 4.4. If L1 is greater than L0, pixel p is coded alone, and
   position p + 1 is decided at once without a further lazy search: the
   string (L1, D1) is coded if it is taken by rate, and pixel p + 1 is coded
   alone otherwise. The walk continues after what was coded.
#. Otherwise the string (L0, D0) is coded if L0 is at least 3 and it is taken
   by rate, and pixel p is coded alone otherwise.

Positions covered by a coded string are never searched again. The syntax is
a function of the CTU's pixels, its left slot, the link tables and the
settings alone, and never of stalls on any port.

6. Syntax and packing
=====================

The elements of a CTU form one bit string in coding order, each code written
most significant bit first. Exp-Golomb codes are written as k zeros followed
by n + 1 in k + 1 bits, where k = floor(log2(n + 1)). The bit string is cut
into 64-bit words, its first bit in bit 63 of the first word, and the last
word is padded with zeros. ``ec_last`` marks the last word of the CTU. A CTU
always has at least one element, so it has at least one word.

The packer merges the variable-length codes with a shift-and-mask merge of
the kind described in A flexible transport stream processor for DTV (section
II.B, the merge instruction). A string code is at most 49 bits long, so one
code is merged into a word and its overflow per cycle.

7. CTU framing, slots and reconstruction
========================================

7.1 Source framing
------------------

A CTU ends at the beat that carries ``src_last`` or at its 1,024th beat,
whichever comes first. A CTU that ends before its 1,024th beat is completed
by repeating the last pixel of its last beat. A CTU that reaches its 1,024th
beat without ``src_last`` ends there, and the next beat starts the next CTU.
In both cases the source framing error flag is set. A lost beat damages the
CTU that it belonged to, and when it carried ``src_last`` also the CTU after
it, and the stream is aligned again from the following ``src_last``. The number of CTUs coded
equals the number of CTUs sent when a beat is lost, and exceeds it by one
when a beat is added.

7.2 Slot swap
-------------

``src_ready`` is low from the cycle after a CTU's last beat (or its last
padding beat) until the CTU's last element is decided. The slot, the
generation, the palette, the left-CTU flag, ``RECON_EN`` and the search
settings then change together, when the next CTU's first beat is accepted.

7.3 Reconstruction
------------------

The reconstructed stream carries, in coding order, one reconstruction for
every CTU that the block has coded, in the source format and with the same
framing rule on ``recon_last``. Its framing error sets the reconstructed
framing error flag. A beat added to the stream makes an extra
reconstruction (a 1,025th beat with ``recon_last`` becomes a frame of one
beat for the next CTU). A reconstruction gained this way shifts the pairing
of reconstructions with CTUs by one until the next core reset, and every
later slot written with ``RECON_EN`` set then holds the reconstruction of the
CTU before it. The source stream realigns (section 7.1), but this pairing
does not. A beat of a CTU's reconstruction is accepted only once that CTU's
last element is decided.

``CTRL.RECON_EN`` is latched with each CTU. The reconstruction of a CTU coded
with ``RECON_EN`` set is written into that CTU's slot. The reconstruction of
a CTU coded with it clear is accepted and discarded, and the slot keeps the
source pixels. A CTU cannot start before the reconstruction of the CTU two
before it has been written in full, if that CTU was coded with ``RECON_EN``
set, because it reuses the slot. Nor can it start while a written
reconstruction that ended early is being padded in the window (section 7.1),
so that the CTU compares against the padded reconstruction. For a
reconstruction of N beats the padding takes 1,024 - N cycles and about 7
more after its last beat, and it arises only after a reconstructed framing
error.

The syntax is exact against the reference model when every written
reconstruction equals the source, or has arrived in full before the next
CTU's first source beat. Otherwise a compare can read some words of the left
slot before and some after their reconstruction is written.

A reconstruction that arrives later still leaves the syntax exact when
every pixel in which it differs from the source holds, in the source and in
the reconstruction, values that the next CTU does not contain. Every compare
then stops at such a pixel whichever value it reads, and the link tables do
not depend on the window.

8. Units and pipeline
=====================

The data flows from west to east through the units below. Each is one module
or a small group of them, and every macro, clock gate and synchronizer sits
behind a wrapper module.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
Source ingress         Registers the source stream, counts beats, applies the
                       framing rule, pads short CTUs, and passes each beat to
                       the window, the source buffer, the hash unit and the
                       lookahead.
Reconstructed ingress  Registers the reconstructed stream and queues its words
                       for the window slot of the CTU they reconstruct.
Hash unit              Hashes one position per cycle, reads and writes the head
                       table, and links the old head into the chain table
                       through an eight-entry word buffer.
Chain walker           Follows chain links for the searches in flight.
Match unit             Issues one window and source read per cycle, rotates the
                       words into C pixels, compares them, counts to the first
                       mismatch and adds the count to the running length.
Search control         Keeps the lookahead, starts the searches that the
                       decision needs and folds candidate lengths in order.
Decision unit          Makes the lazy choice and the rate choice and keeps the
                       palette.
Packer                 Merges the codes into 64-bit words and drives the
                       entropy-coder stream through a FIFO.
Register file          APB registers in the ``pclk`` domain, and the handshakes
                       that carry configuration, status and events across.
=====================  ==========================================================

The compare width C is the parameter ``COMPARE_PIXELS``.

8.1 Searches
------------

Each search walks its chain one link per cycle and queues its candidates for
the match unit. The match unit issues one window and source read per cycle
through a three-stage pipeline (issue, read, compare) and keeps three
candidates in a barrel, so that a candidate whose compare matched all C
pixels issues its next step exactly when its result is registered. The
extension address is the previous address plus C, formed a cycle early, and
only the registered all-match result reaches the issue select. A read whose
source operand reaches a word not yet written is held, by a check made a
cycle ahead. The fold takes each search's candidate lengths in candidate
order and gives the full-depth and the quarter-depth result.

The engine has three job slots, each holding one search with its own walk
state, fold and two-entry compare queue. The match unit's barrel holds three
compare threads, each carrying one candidate of one search. At most one
search starts per cycle, and an age order records the order of the starts. A
search is live from its start until its result leaves or it is cancelled.
The oldest request wins the chain read port and the compare issue, and the
oldest ready result leaves first. Each result carries its slot, and the
decision takes the results of p and p + 1 from their slots in any order.

The searches at p and p + 1 are in flight together. In a run of pixels coded
alone the search at p + 2 starts in the third slot, and when p is coded alone
with no string at p + 1 while all three run, the search at p + 3 takes the
freed slot in the same cycle. A search that a decision makes unnecessary is
cancelled, and one decision can cancel two searches at once. A coded string,
and a lazy winner at p + 1, cancel every search beyond the new decision
position. Every chain read, compare and result of a slot that is idle or
cancelled is dropped at each stage of the pipeline, so a search that takes
the slot in a later cycle never sees the old one's data. No search starts at
position 4,096 or beyond. Results are functions of the position alone, so
the order in which searches run never changes the syntax.

A compare waiting for a beat holds its thread. Other searches could then
hold all three threads while the lookahead is full and accepts no beat until
the search that the decision waits for ends, which needs a thread. The
schedule therefore marks that search as the lead: the search at p while it is
pending or running, or the search at p + 1 once the result at p is known. The
last free thread goes to another search only while the lead holds a thread.
The reserved first compare needs no thread.

8.2 First compare
-----------------

The head candidate of each group's first position has a reserved issue slot
ahead of every other read, and is compared with the group's own four pixels,
which were written with the beat. A count below four is the candidate's
final length. A count of four is provisional, and the search continues that
candidate at offset 4, so no pixel is skipped and no read waits for a later
beat. The bound of 10 cycles from a beat's acceptance to this result is
derived in the table below, with t the cycle in which the beat is accepted.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
t      beat accepted at the port
t+1    beat registered, written to the window and the source buffer,
       hash of position 4g - 2
t+2    hash of 4g - 1
t+3    hash of 4g, head read address registered
t+4    head entry read, bypass of the write for 4g - 1
t+5    link record of 4g registered
t+6    first compare requested
t+7    reserved issue, address registered into the banks
t+8    window read and rotation registered
t+9    compare and count registered, within the bound of t+10
=====  ==============================================================

The hash unit asks for a beat only when at most two pixels wait in its
buffer, so no backlog of positions builds up ahead of 4g. A beat write that
meets the reserved read on the same bank waits one cycle instead of the read.
An assertion in the RTL checks the bound on every group of every run.

8.3 Lookahead
-------------

The lookahead holds 16 groups, each with its pixels, its four link records
and the first compare's count. A beat is accepted only when the hash unit
asks for it and the lookahead has room. Groups below the decision position
are freed. A string at p can wait for source words that arrive only if the
lookahead has room, so groups covered by a match of 16 pixels or more are
freed too, for two searches only: the search at p, and the search at p + 1
once the lazy step is certain to be taken (L0 final and below
``LAZY_LIMIT``) and its running match is longer than L0. A string of 10
pixels or more is always taken by rate, and a lazy winner at p + 1 covers at
least as far, so those positions are certain to be coded inside a string. A
search at p + 2 or p + 3 never frees a group. The searches keep their own copies
of the pixels at p and p + 1. When the lookahead has been full for 15 cycles
while the lazy decision needs only the quarter-depth result at p + 1, that
search restarts at quarter depth, so that its running match can free the
lookahead. If p is then coded alone, the search at p + 1 runs again at full
depth, because the decision at p + 1 needs the full-depth result.

9. Memories
===========

All twenty macros are the platform's fake memories, which have timing views
for one corner only. Timing figures that rest on them are estimates, and
sign-off adds a 10% derate to them. They are listed in the table below.

=====================  ======================  =====  ==============================  =========================
Use                    Macro                   Count  Organisation                    Accesses per cycle
=====================  ======================  =====  ==============================  =========================
Reconstructed window   ``fakeram_256x128``     8      2,048 words of four pixels,     3 reads for an operand,
                                                      word u in bank u mod 8          or 1 write
Current-CTU source     ``fakeram_256x128``     4      1,024 words of four pixels,     3 reads for an operand,
                                                      word u in bank u mod 4          or 1 write
Chain table            ``fakeram_256x128``     4      8,192 entries, eight to a       1 read per link,
                                                      word, word u in bank u mod 4    1 write per 8 positions
Hash heads             ``fakeregfile_128x64``  4      2,048 entries, four to a word,  1 read and 1 masked
                                                      word u in bank u mod 4          write
=====================  ======================  =====  ==============================  =========================

The address maps follow from the entry layouts of section 3.2 and are given
in the table below, for window position w, source position q, and head index
i.

============  ============  =================  ================  ==================
Memory        Word          Bank               Address in bank   Field in the word
============  ============  =================  ================  ==================
Window        u = w >> 2    u[2:0]             u[10:3]           pixel w[1:0]
Source        u = q >> 2    u[1:0]             u[9:2]            pixel q[1:0]
Chain         u = w >> 3    u[1:0]             u[9:2]            entry w[2:0]
Heads         u = i >> 2    u[1:0]             u[8:2]            entry i[1:0]
============  ============  =================  ================  ==================

Pixel j of a word lies in bits 24j + 23 to 24j, and entry e in bits 16e + 15
to 16e. Bits 127 to 96 of the window and source words are spare and written
as 0. An operand of eight pixels at any alignment spans three consecutive
words, which lie in three different banks of the window and of the source
buffer. A read that runs past the last word of the left slot continues with
the first word of the current slot.

Source beats are written into the current slot and the source buffer as they
arrive, one word per beat. A beat that meets a read on its bank waits one
cycle in a holding register, unless a beat is already held, and a held beat
takes its bank ahead of every read. Reconstructed words wait in a buffer of
four words and take their bank when no read needs it, or ahead of search reads
once they have waited four cycles. The reserved first compare goes ahead of a
waiting reconstructed word and of every search read, and never meets a held
beat. The head table is a 1R1W register file, so the head read of position p
and the head write of p - 1 happen in the same cycle, and a bypass returns the
written entry when the indexes are equal. Chain entries are collected eight at
a time in a word buffer and written as one word, and a chain read of an entry
still in the buffer is served from it. The fake memories' shipped models OR
the write data into the word, and the register file's model has the wrong
ports, so the project simulates them with behavioural models of its own that
have the pins of the abstracts.

10. Clocks, resets and modes
============================

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
Configuration crosses from ``pclk`` to ``clk`` and status from ``clk`` to
``pclk`` by request and acknowledge handshakes on two-flop synchronizers, with
the data held stable while the request is pending. CTU completions cross to
``pclk`` by a request and acknowledge handshake of their own. Completions that
arrive before the last request has been acknowledged are kept pending in the
``clk`` domain and sent as one request afterwards, which is enough because
``CTU_DONE`` is sticky. Single-bit levels, the error flags among them, cross
through two-flop synchronizers.

``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronized in
its own domain and applied synchronously, because the cell library has no
scan flop with an asynchronous reset. Each is also synchronized into the
other domain, where it suppresses event detection and reloads the history of
every receiver until the peer's signals have settled after the release. The
behaviour of each reset alone is given in the interface specification.

The block has two modes. In ``func`` the scan enable is held at 0. In
``shift`` it is held at 1, and the tester drives both clocks at 100 MHz in
phase. Every scan chain crosses between the two clock trees only through a
lockup latch. Full scan uses 16 chains balanced within 10%, stitched by
location after global placement. Synthesis gates every register group that
has an enable with the library's integrated clock gate, whose test enable is
driven by ``scan_en``.

11. Throughput
==============

11.1 Cycle budget
-----------------

The budget is 7,800 cycles per CTU, averaged over the testbench's desktop
workload at a chain depth of 8 with the source and reconstructed streams
always valid and the entropy coder always ready. The rate is a sustained one,
so the mean over the workload is the figure, and the slowest CTU is printed
and recorded beside it. The figure is the cycles from the first accepted
source beat to the last syntax word, divided by the number of CTUs. The
budget is defined on the generator's seed 1, which the testbench runs. Seeds
2 and 3 take 7,931 and 7,770 cycles per CTU, so other desktop content can
exceed the budget.

The hash unit links one position per cycle, which sets a floor of 4,096
cycles per CTU, and the searches run beside it. A search costs one issue per
candidate compare, one per further eight pixels of a matching candidate, and
one reserved issue per beat for the group's first compare. The chain walker
follows one link per cycle, and up to three searches are in flight.
Photographic content has about four links per head and almost no strings, so
every position is searched. Such a CTU is then limited by the chain read
port, which serves one link per cycle for all searches (83% busy on the
workload's slowest CTU, by the throughput record). It costs 10,000 to 14,900
cycles, and about 8,500 without a left CTU (run 84: 60,000 CTUs of noisy
gradients and of uniform noise, and the workload's photographic CTUs).
Desktop content is mostly long strings, which skip the positions that they
cover.

11.2 Workload
-------------

The workload is a strip of twelve CTUs (768 by 64 pixels) of one CTU row,
made by a seeded generator in the model. From west to east it holds a
gradient background with an icon and its label, an editor with coloured
anti-aliased code text, line numbers and a scroll bar, an options dialog with
a title bar, buttons, a text field and check boxes, an image viewer showing a
photographic landscape, and a file manager with repeated 16 by 16 icons and a
selected row. Consecutive CTUs continue the same windows, so the left CTU
helps. The photograph covers 20% of the pixels and three of the twelve CTUs
(one in four, against the required one in six at least).

The string lengths that the model measures on the workload (seed 1) are given
in the table below.

===========  ===========  ===========  ===========  ===========  ===========  ============
3 pixels     4 to 7       8 to 15      16 to 31     32 to 63     64 to 255    256 and more
===========  ===========  ===========  ===========  ===========  ===========  ============
156          860          776          312          175          44           5
===========  ===========  ===========  ===========  ===========  ===========  ============

11.3 Search settings
--------------------

The reset values of ``NICE_LENGTH``, ``GOOD_LENGTH`` and ``LAZY_LIMIT`` were
chosen on the model's cycle estimate over three seeds of the workload at a
chain depth of 8. The estimate for the chosen values and for the values first
planned is given in the table below.

=======================  ====================  ====================  ==============
NICE, GOOD, LAZY_LIMIT   Mean cycles per CTU   Mean bits per CTU     Margin on 7,800
=======================  ====================  ====================  ==============
32, 8, 16 (first plan)   7,380 to 7,591        27,304                2.7% or more
16, 4, 16 (reset)        7,012 to 7,208        27,326                7.6% or more
=======================  ====================  ====================  ==============

A ``GOOD_LENGTH`` of 4 is the largest lever, because most desktop strings are
4 to 15 pixels long and their lazy searches then run at a quarter of the
depth. ``LAZY_LIMIT`` moves the figure little. The bit count rises by 0.1%.
The estimate is the model's. It charges the lazy search at its final depth,
while the hardware starts that search before the length at p is known and
runs it at full depth, which the model puts at 7,682 cycles per CTU. In the
testbench's workload run the RTL, with three search slots, takes 7,666
cycles per CTU (seed 1), 1.7% inside the budget, and the slowest CTU, a
photographic one, takes 14,006. The throughput record gives the steps from
the two-slot engine's 8,157 cycles: the third slot, the chain port grant, the
early load of the lookahead and the compare-thread guard. The chain read port
is 83% busy on the slowest CTU.

12. Timing budgets
==================

The targets are met at SS, 0.63 V and 100 C, with 5% on-chip variation early
and late, 30 ps of setup and 8 ps of hold uncertainty, and hold also at FF.
The macros have a typical view only, so sign-off derates them by 10%. Every
port is registered at the block's edge. The external delays, counted from the
mean clock arrival at the port registers, are given in the table below, the
same for inputs and outputs of each interface.

=====================  ==========  ==========  ============================
Interface              Clock       Delay       Remaining for the block
=====================  ==========  ==========  ============================
Source stream          ``clk``     450 ps      520 ps less skew
Reconstructed stream   ``clk``     350 ps      620 ps less skew
Entropy-coder stream   ``clk``     400 ps      570 ps less skew
APB and ``irq``        ``pclk``    5 ns        about 5 ns
Scan ports (shift)     10 ns       4 ns        about 6 ns
=====================  ==========  ==========  ============================

Crossings between ``clk`` and ``pclk`` are bounded by a maximum delay of one
``clk`` period without clock latency, and have no hold check. ``rst_n`` and
``presetn`` are asynchronous and bounded the same way.

The compare loop and the read path set the period. The macros deliver read
data about 220 ps after the clock edge (240 ps with the derate) and need 50 ps
of setup and of hold on every input. The read path runs from a window bank
through the three-word rotator across the keep-out into the compare register,
and the loop from the compare register through the all-match AND and the
issue select to the bank address pins. Each is planned within 70% of the
period after placement. At FF a register's clock to output is about 47 ps
against the macros' 55 ps of hold, so the macros' clock pins are placed on
the register tree about 40 ps ahead of the registers that drive them. That
gives their inputs positive hold slack and moves 40 ps from the address path
to the read path, which has the margin.

13. Floorplan and power
=======================

The die is a 1.5:1 rectangle of 305.37 x 203.58 um, sized from the netlist of
the RTL freeze so that the standard cells and the twenty macros fill 52% of
the core, and fixed from then on. The sensor
keep-out is a 25 by 25 um square centred a third of the way in from the west
edge at mid-height, with no cell and no signal, clock or power shape on M1 to
M7. Only the M8 and M9 straps cross it, and the hand-off abstract leaves it
free of obstruction on M1 to M7 so that the chip can place its sensor there.

The macros follow the data flow from west to east. The head banks and the
hash unit take the west strip beside the stream pins. The eight window banks
stand in four columns of two, two columns on each side of the keep-out, with
their pins facing the gap between the groups, which the rotator and the
compare fill north and south of the keep-out. The source banks stand next to
the compare, then the chain banks with the walker between their columns, and
the decision unit, packer and register file lie by the east and south pins.
All macro pins lie on one vertical M4 edge, so the macros are placed only in
the orientations R0, MY, MX and R180.

The static drop must stay within 2.5% of 0.63 V, 15.75 mV, on each rail at
SS, with 3 mW for each 256x128 macro and 1.5 mW for each 128x64. The macros
alone draw 54 mW, 85.7 mA a rail. The drop of the feed mesh grows with the
square of the feed pitch and dominates the sum, so the feed pitch is derived
first, and sign-off feeds the grid at points of that pitch, never along whole
straps. The die, the macro columns and channels, the grid's layers and
pitches and the drop estimate are derived in the layout notes (Hawfinch-SME
layout, sections 1 and 2), which give a feed pitch of 30 um. A head bank is
narrow, so it gets M5 straps at a fifth of the RAMs' pitch to spread its
current over many vias, and the M8 and M9 feed mesh runs at a 5.4 um pitch.
Sign-off with point feeds at the 30 um pitch measured 2.07% on VDD and 2.06%
on VSS (run 10). Note that sign-off adds the stated macro power to the power
that each macro's Liberty gives, 5.8 mW for a 256x128 and 7.0 mW for a
128x64, so the drop is computed at more than twice the macro power stated
above.

14. Size
========

The plan asked for about 50,000 standard cells at C = 8, while a count of the
units gave 20,000 to 25,000, so the first synthesis decided. It gave 28,304
cells at C = 8, of which 8,930 are flip-flops, and 4,890 um2 of cells. C is
the only size parameter. C = 16 doubles the compare and the rotator and adds
two operand words, which scales only the match unit's datapath, about a third
of the engine's 15,000 cells. That estimate gives about 5,000 more cells,
still well short of 50,000. C = 16 was not synthesized, because the match
unit is built for three-word operands. The planned size is therefore corrected to
about 30,000 cells. C stays at 8, which meets the cycle budget and the
compare loop at 1.0 GHz, and avoids the two-cycle first operand that C = 16
needs. Nothing is added to reach a size. SLVT cells are limited to 25% of the
total.

The corrected size counts the cells after synthesis, where the RTL gives
34,134 cells (run 75). The layout adds scan, the clock trees and repair, and
the closed design's final netlist holds 44,561 cells (run 74), made up as
given in the table below, with 13,000 taps besides.

=====================  =======
Kind                   Cells
=====================  =======
Logic                  22,366
Scan flip-flops        10,349
Clock gates            1,558
Lockup latch           1
Clock tree buffers     3,101
Hold buffers           1,422
Repair buffers         5,389
Port buffers           375
Total                  44,561
=====================  =======

15. Window parity ECO
=====================

After closure an ECO adds even parity for each pixel of the reconstructed
window, checked on every candidate read, with errors reported by bit 2 of
``ERROR_STATUS`` and the existing error interrupt. The closed design was built
for it. The window wrapper carries all 128 bits to and from each macro, the
spare write bits are driven low, ``ERROR_STATUS`` bit 2 is reserved, and the
placement leaves free rows beside the window banks and the rotator. The
base RTL holds no logic for the check. The ECO adds no port, register address or
cycle, and keeps the outline, the pins and the macro placement.

15.1 Parity bits
----------------

Bit 96 + j of a window word is the even parity of pixel j, the exclusive OR of
bits 24j + 23 to 24j, so each pixel and its parity bit hold an even number of
ones. Bits 127 to 100 stay 0 and are never checked. The window is written from
three places, and each carries four parity bits with its pixels into the bank
multiplexer. The parity is formed where the pixels are registered, so that no
parity tree lies between a register and the banks, whose input paths have
little slack:

* a source beat written in its own cycle, whose parity is formed from the
  source port as the ingress registers the beat (a padding beat repeats the
  parity of the last pixel),
* a source beat held for one cycle in the holding register, whose parity is
  captured with it,
* the reconstructed word at the head of the reconstructed write buffer, whose
  parity is formed as the word enters the buffer and kept beside it, four
  bits an entry.

The source buffer, the chain table and the head table get no parity.

15.2 Check
----------

The rotator takes each operand pixel's parity bit with the pixel, so the
compare stage registers eight parity bits beside the eight window pixels, one
stage after the rotator. In the compare stage, pixel i of every issued read (a
search compare or a first compare, also one whose search was cancelled after
its issue) is checked when its limit bit is set. These are exactly the pixels
that the compare counts. A read is issued only once the source words that it
compares have been committed, and a window pixel lies before the source pixel
that it is compared with, so a pixel inside the limit that lies in the current
slot has been written before the read. The left slot is read only when the CTU
has a left CTU, all of whose words have been written. An RTL assertion checks
the current slot's case on every issue. Pixels outside the limit can lie in
words that were never written, for example past the last word of a slot, and
are not checked. The eight checks are formed in the compare stage, their OR is
registered, and the parity flag in the core is set the cycle after that. The
check feeds nothing in the compare loop, so the loop and the cycle count are
unchanged.

A parity error does not change the coding. The compare uses the pixels as
read, so a string may copy a corrupted pixel, and software should treat the
CTUs coded since the flag was last cleared as suspect.

15.3 Flag and interrupt
-----------------------

``ERROR_STATUS.PARITY`` (bit 2) is a sticky flag in the core like the two
framing flags. It crosses to the register file as a level through a two-flop
synchronizer, is cleared by writing 1 through the same clear request, which
gains one bit, and stays set when an error occurs in the cycle of its clear.
``IRQ_STATUS.ERROR`` reads 1 while any of the three flags is set, so ``irq``
rises when ``IRQ_ENABLE.ERROR`` is set. A clear covers every error of its flag
up to the clear's arrival in the core, at most 10 ``pclk`` periods after the
write, so software treats as suspect the CTUs not completed when it wrote the
clear as well. A core reset clears the flag. An APB reset leaves it set in the
core, and it reads 1 again after the reset ends, with ``IRQ_ENABLE`` cleared.
Parity detects any odd number of flipped bits in one pixel and its parity bit,
and misses an even number, for example two flips in one pixel.

15.4 Cost and tests
-------------------

The change adds 8 trees of 24 inputs on the write side, four at the source
port and four at the reconstructed buffer's input, the rotator's eight parity
selections, 8 trees of 25 inputs in the compare stage and 41 registers: four
parity bits with the source beat and four with the held beat, 16 in the
reconstructed write buffer, eight in the compare stage, a check valid bit in
the read and compare stages, the registered check, the flag, its two-flop
synchronizer and one bit in each of the three registers of the clear request.
Synthesis gave 210 cells more than the closed netlist of release 1.3
(34,376 against 34,166). The write trees lie between registers, off the macros' input paths,
and the check trees sit between two registers, off the compare loop. The
layout takes the synthesized change and the buffers and cells of its repair,
at most 1,200 cells added, which the ECO's sign-off holds as a goal. The cost
of parity in timing, area and power is given in the parity cost note. The new
registers are scan flops, each joined into the nearest chain of its clock.

The cases below are tested by the ECO's testbench, with faults planted by the
window macro's behavioural model as a word is written, in the runs named in
the last column. The model fills the window with random values at the start
of every run but the workload.

===========================================  ===========================  =========================
Case                                         Expected                     Runs
===========================================  ===========================  =========================
Every run of the closed design, no fault     syntax unchanged, flag       all twelve
planted                                      never set
A read touching a word never written since   flag not set                 ``errors``, ``recon``,
power-up                                                                  ``core_reset``, ``config``
One data bit flipped in a pixel that a       flag set, ``irq`` when       ``errors``,
later read compares                          enabled                      ``core_reset``, ``config``
One parity bit flipped in such a pixel       flag set, ``irq`` when       ``apb_reset``, ``config``
                                             enabled
One bit flipped in a pixel that no read      flag not set                 ``config``
compares
Two bits flipped in one compared pixel       flag not set (limit of       ``config``
                                             parity)
One parity bit flipped in a pixel that one   flag set, once for each      ``config``
lane alone reads, for each of the eight      lane
lanes
One data bit flipped in a pixel whose only   flag set, ``irq`` when       ``framing``
read is cancelled at its issue, and one      enabled, for each
whose only read is cancelled in the cycle
after
Parity error in the cycle of a               both flags set, one          ``errors``
reconstructed framing error                  interrupt, each flag
                                             cleared alone with the
                                             other and ``irq`` kept
New error after software has cleared the     flag and interrupt again     ``config``
flag
Core reset alone with the flag set           flag cleared, no interrupt   ``core_reset``
APB reset alone with the flag set            flag reads 1 after release,  ``apb_reset``
                                             ``irq`` low until
                                             re-enabled
===========================================  ===========================  =========================

The testbench sees no internal cycle, so two own checks run the same
vectors in a top of their own. One prints the cycle in which each error
flag's set input rises in the ``errors`` run and fails unless the parity and
the reconstructed framing error meet, which they do in cycle 13,968. The
other follows every read of the ``framing`` run's two markers and fails
unless each is read exactly once, by a read whose search is cancelled, and
that read is checked. The ECO's sign-off plants faults in the patched RTL
that tie each check lane low, drop a parity error beside a framing error and
make either check valid bit follow the cancel, and each fails its run.

16. Speed grade 1.1 GHz
=======================

The block has a second speed grade for the chip's faster bin. It is the
released function, the closed design with the window parity of section 15,
closed at a 1.1 GHz core clock (909 ps), and it is a drop-in for the 1.0 GHz
grade. The outline, every pin, the sensor keep-out, the twenty macros and
their places, the APB and scan clocks, the modes, the uncertainties, the
corners and the 5% on-chip variation are those of the released layout. The
delays outside the block are the chip's wires and logic, which do not speed
up with the core, so the port budgets stay in ps and the block's share of
each port path falls by 91 ps. The cycle budget stays at 7,800 cycles per CTU
at a chain depth of 8, so the engine's rate rises with the clock. The macro
power for the drop scales with the clock to 3.3 mW for each 256x128 bank and
1.65 mW for each 128x64 bank.

16.1 Budget at 909 ps
---------------------

The SRAM views are typical only and carry a 10% derate, so the macro's read
of 218 ps and its setup of 50 ps count as 240 and 55 ps. The table below
gives what each path class keeps for logic and wire before on-chip
variation, with 30 ps of setup uncertainty.

=======================  ==========  ==========  ===========================
Path                     1.0 GHz     1.1 GHz     Block's part
=======================  ==========  ==========  ===========================
SRAM to SRAM             675 ps      584 ps      period - 240 - 55 - 30
SRAM to register         730 ps      639 ps      period - 240 - 30
``src_*`` input          520 ps      429 ps      period - 450 - 30
``recon_*`` input        620 ps      529 ps      period - 350 - 30
``ec_*`` input, output   570 ps      479 ps      period - 400 - 30
=======================  ==========  ==========  ===========================

The compare loop stays in one cycle, as the requirements ask. The chain walk
(a chain bank's read data to a chain bank's address) stays in one cycle too,
because a second cycle for each link costs far more than the 140 cycles per
CTU that the workload leaves under the budget. A bank can feed its own
address, so clock skew cannot help that path. The parity check lies outside
the compare loop and may take a pipeline stage if the layout cannot close it,
since a flag a cycle later costs nothing.

16.2 Failing classes of the released layout
-------------------------------------------

The ECO's final layout, timed at 909 ps with extracted wires (``make
grade-classes``, run 22), fails setup at 1,002 endpoints in 35 classes. A
class is the unit of the path's start and end and its kind. The table below
gives the parity check and the window write data first, then the other
classes from the worst down, to 15 ps.

============  =====================  ===========================  =====  ======
Kind          Start                  End                          Count  Worst
============  =====================  ===========================  =====  ======
parity check  match unit             parity flag register         1      -77.7
window write  engine                 window banks (data)          426    -69.9
window write  lookahead              window banks (data)          130    -61.2
window write  match unit             window banks (data)          60     -48.4
register      match unit (rotator)   compare window               83     -78.0
port          ``src_*``              source ingress (parity)      4      -67.2
register      engine                 source banks (address)       34     -66.5
register      lookahead              window banks (address)       8      -63.1
register      engine                 window banks (address)       57     -60.9
register      reconstruction         window parity buffer         4      -60.4
register      engine                 match unit                   38     -52.6
register      lookahead              beat hold                    3      -48.6
clock gate    lookahead              lookahead gate               2      -45.5
register      match unit             fold units                   20     -44.8
SRAM to SRAM  chain banks            chain banks (chain walk)     18     -31.0
register      schedule               schedule                     43     -30.2
register      fold units             schedule                     14     -29.6
register      lookahead              window                       5      -25.8
register      fold units             engine                       3      -21.4
clock gate    chain banks            walker gate                  4      -19.4
SRAM          chain banks            chain table                  3      -18.7
register      chain table            chain banks (address)        11     -18.7
port          ``src_*``              ingress clock gate           2      -17.7
register      schedule               match unit                   6      -17.7
clock gate    schedule               schedule gate                6      -17.6
register      hash unit              head banks (read enable)     2      -15.6
============  =====================  ===========================  =====  ======

No class is a one-cycle loop through one register. These are the paths
that the 1.0 GHz layout built to about 1 ns: synthesis targeted that period,
and repair stopped once a path met it.

16.3 Closure
------------

The grade's RTL is the released RTL with the ECO's patches and one patch of
its own, which arms the RTL assertions only after each unit has seen its
synchronized reset (section 16.4). Synthesis of that RTL with its
constraints at 909 ps gives the same netlist as without the patch, 34,556
cells. The grade is laid out afresh from that netlist by the scripts of the
closed design, with the same floorplan, macro places, power grid, scan
chains, clock trees and repair. Three things differ, each set by a run of
the run table.

* Pins. The pin placer chooses positions from the netlist, so a new netlist
  moved pins by up to 2 um along their edges, and the sign-off's frozen
  check failed on pin shapes and order (run 23). The grade's floorplan
  places every pin from a file written from the ECO's final layout.
* SRAM clock lead. On the released pins, the tree stage hung two window
  banks on a net 21 ps ahead of their drivers, which read 2 and 4 ps once
  extracted after repair, under the clock report's floor of a quarter of
  the 40 ps target. The grade's settings raise the target to 50 ps, and a
  repair stage after the hold fix moves an SRAM clock buffer one tree net up
  where its extracted lead is still under a quarter of the target. One
  buffer moved, from 8.2 ps.
* Last misses. The same repair stage swaps the cells of late paths, and
  the drivers of nets over their slew limit, to a faster threshold flavour
  in place. The flavours share their footprint, so no cell moves and no
  wire changes. Ten cells were swapped.

Fresh synthesis at 909 ps closed every class of section 16.2, so no macro
moved, no placement was guided by hand and the RTL schedule is unchanged.
The compare loop, the chain walk and the parity check each keep one cycle.
On the layout's own extraction at SS the chain walk has +86.9 ps and the
parity check +135.6 ps, and the worst path ends at a window bank's address.
Repair chose SLVT cells on the paths that it had to speed up, which brings
the share to 14.4% of cells (6.3% in the released ECO layout). The layout's
own extraction after the repair stage reads +6.1 ps of setup at SS and
+7.6 ps of hold. Sign-off's figures are in the run table.

The figure below shows the grade's final layout. The outline, the macros
and the keep-out stand as released, and the cells are placed afresh.

.. figure:: layout_1100.png
   :alt: Final layout of the 1.1 GHz grade without wiring

   Final layout of the 1.1 GHz grade (run 25, the same layout as runs 28
   and 29) without wiring. The twenty macros keep their released places,
   with the head banks at the west edge, then the window, source and chain
   banks. The sensor keep-out lies left of centre, and the cells placed
   for the 909 ps clock are drawn in grey.

16.4 Assertions from a random start
-----------------------------------

The released RTL enables its assertions by the synchronized core reset. The
synchronizer can power up released, so from a random start state they fail
in the first cycle, before the reset reaches them. In the grade's RTL each
unit keeps a simulation-only flag that is set while its reset is asserted,
and every assertion is checked only once the flag is set. The flag and the
assertions stand in code that synthesis does not read. ``make
grade-random-start`` runs the twelve runs of the testbench from random start
states at seeds 1 to 3, and fails on any assertion message. On the released
RTL it fails 24 of the 36 runs at the first clock edge.

17. Compact derivative
======================

The compact derivative (``hawfinch_compact``) is the released function, the
closed design with the window parity of section 15, at the 1.0 GHz core
clock, in a die of the released height and a shorter width for the narrower
engine slots of the chip's second product. Its RTL is the 1.1 GHz grade's
(section 16.3), which differs from the ECO's only in simulation code, and it
is synthesized afresh at 1.0 ns. The clocks, uncertainties, port budgets,
modes, corners, on-chip variation, the macro power of 3.0 and 1.5 mW for the
drop, the 2.5% drop limit, routing on M1 to M7, the SLVT share, the 16 scan
chains, clock gating, the cycle budget of 7,800 cycles per CTU and the
parity goals are the released ones.

17.1 Outline
------------

The die is 203.58 um tall, as released, and at most 266.3 um wide, which
gives 60% utilization of the released cells and macros. It is made 407 M5
tracks (39.072 um) narrower than released, 266.298 um, so that a south pin
that keeps its distance from the middle of the south edge moves a whole
number of tracks too (section 17.4).

==========================  ======================  ======================
Item                        Released                Derivative
==========================  ======================  ======================
Die                         305.37 x 203.58 um      266.298 x 203.58 um
Die area                    62,167 um2              54,213 um2
Core                        296.73 x 194.94 um      257.658 x 194.94 um
Aspect ratio                1.50                    1.31
Utilization, sized          52.1%                   60.1%
Utilization, placed         53.4%                   61.5%
Keep-out centre             (101.79, 101.79) um     (88.77, 101.79) um
==========================  ======================  ======================

The core margin stays at 4.32 um and the sensor keep-out stays a 25 by 25 um
square a third of the way in from the west edge at mid-height, open on M1
to M7 in the abstract. The floorplan check holds the derivative to its own
outline, aspect ratio and utilization target (60% within 2%).

17.2 Rows by region
-------------------

Rows stop 2.16 um from each macro, so the width that a region gives its
cells is its width less the halos. The table below sets the cells of the
released placed design in each region, taps included, against the rows of
the released floorplan and of the derivative's (``make compact-budget``,
run 32). A region lies between two macro columns within the height of the
RAM columns, or in the bands of rows below and above them.

============================  =======  ======  ======  ========  =======  ======  ========
Region                        Width    Rows    Cells   Density   Width    Rows    Density
============================  =======  ======  ======  ========  =======  ======  ========
West strip                    4.32     411     51      12%       4.32     411     12%
Hash strip                    23.61    3,365   373     11%       10.65    1,129   33%
Window pin channel (west)     8.77     764     298     39%       8.77     764     39%
Keep-out gap                  38.14    5,197   2,527   49%       37.71    5,123   49%
Window pin channel (east)     8.77     764     268     35%       8.77     764     35%
Window to source channel      8.77     764     259     34%       8.77     764     34%
Source pin channel            8.77     764     379     50%       8.77     764     50%
Back gap                      4.45     0       0       -         0.13     0       -
Walker channel                17.41    2,255   1,024   45%       17.41    2,255   45%
East strip                    31.61    5,078   523     10%       10.25    1,388   38%
Rows below the RAMs           296.73   2,841   619     22%       257.66   2,428   25%
Rows above the RAMs           296.73   3,032   990     33%       257.66   2,589   38%
Core                          305.37   25,236  7,310   29%       266.30   18,380  40%
============================  =======  ======  ======  ========  =======  ======  ========

Widths are in um and areas in um2. The first width, rows and density are
the released floorplan's, and the last three columns the derivative's. No
region rises above half its rows, and the keep-out gap, which holds the
rotator and the compare loop, and the walker channel, which holds the chain
walk, keep their released density. Placed afresh, the derivative fills the keep-out gap to 53% and
the walker channel to 42%, against the placement density of 0.62.

17.3 Macro placement
--------------------

The columns keep their released order and orientations. The derivative's
macro placement finds the banks by name and places them from the keep-out
outwards, with the spaces that its settings give. The changes from the
released floorplan, each with its reason, are listed below.

* The source 2-3 and chain 0-1 columns turn their pinless backs to each
  other, 0.13 um apart (the next grid step). The released gap of 4.32 um
  held no rows, since rows stop 2.16 um from each macro.
* The hash strip narrows from 23.61 to 10.65 um and the east strip from
  31.61 to 10.25 um. Their rows held the fewest cells of the released core
  (11% and 10%), and the hash unit and the registers of the east pins
  fill about a third of their narrower rows.
* The keep-out margins (6.41 and 6.30 um), the four pin channels (8.77 um)
  and the walker channel (17.41 um) stay. With a 13 um walker channel the
  chain walk's region would stand at about 77% of its rows, over the
  placement density.

The figure below shows the derivative's final layout with these columns.

.. figure:: layout_compact.png
   :alt: Final layout of the compact derivative without wiring

   Final layout of the compact derivative (run 34, the same layout as runs
   35, 39 and 42) without wiring. The die is 266.3 um wide, the columns and
   the keep-out are those of the released layout, the source and chain
   columns stand back to back, and the hash and east strips are narrower.
   The placed cells are drawn in grey.

17.4 Pins
---------

Every port stays on its released edge in its released order. The west and
east pins keep their released y position and layer, so that the chip's
stream wiring does not move, and the east pins move with the east edge. A
south pin keeps its distance from the nearest of the south-west corner, the
middle of the south edge and the south-east corner, which keeps the south
order and the clock pins within 5 um of the middle. The scan pins at the
west end stay in place, the clock, reset and APB pins near the middle move
19.536 um west, and the five APB pins at the east end move 39.072 um west.
The sign-off's frozen table holds the ports and their order against the
released ECO layout. Because it cannot hold positions on a new outline, the
project's pin check holds each west and east pin's y and layer, and the
south order, against the released pins. It fails on a copy with one west
pin moved by one track and on a copy with two south pins swapped.

17.5 Feed grid and drop
-----------------------

The released feed grid, floor(width / 30 um) columns centred on the die,
gives 8 by 6 points on the derivative (24 a net). Each would carry about
8.8 mA against the released 7.0 mA, and the outer columns would stand
28.2 um from the die's edges, so the head banks would be fed from one side.
The derivative is fed at a 26.6 um pitch instead, 10 columns by 7 rows
centred on the die (35 points a net, about 6.0 mA each), whose west column
lies over the head banks. Each point lands on the nearest M9 strap of its
net. The integration notes, section 12, state the feed map as a
requirement on the chip.

The table below gives the drop on the placed design at SS, on estimated
wires with the feeds that sign-off uses (run 32), and sign-off's drop.

================================  ===========  ===========
Design, feeds                     VDD          VSS
================================  ===========  ===========
Released, 30 um (placed)          11.4 mV      8.7 mV
Derivative, 30 um (placed)        11.3 mV      8.1 mV
Derivative, 26.6 um (placed)      11.3 mV      6.3 mV
Released, 30 um (sign-off)        2.07%        2.06%
Derivative, 26.6 um (sign-off)    1.59%        1.94%
================================  ===========  ===========

17.6 Timing
-----------

The derivative's placed design reads -13.2 ps of setup at SS on estimated
wires with ideal clocks, against -106.6 ps for the released placement. Its
worst class is the schedule's one-cycle loop (four endpoints at -13.2 ps),
and four other classes hold one or two endpoints each, none worse than
-12.1 ps. Its first routed layout (run 33) closes with +25.8 ps
of setup at SS and +4.7 ps of hold on the layout's own extraction, with no
router violation, so no class needed a fix and the RTL is unchanged. The
table below lists the setup classes under 60 ps of slack at 1.0 ns of that
layout and of the released ECO layout, both on the layout's own extraction
at SS (``make compact-classes``).

==============  ====================  ======================  ==========  ==========
Kind            Start                 End                     Derivative  Released
==============  ====================  ======================  ==========  ==========
window write    hash unit             window banks (data)     19, 47.1    -
loop            schedule              schedule                7, 25.8     -
SRAM input      match unit            window banks            13, 31.4    -
SRAM input      hash unit             window banks            1, 32.1     -
port            ``src_*``             source ingress          2, 32.5     4, 23.8
clock gate      source ingress        schedule gate           2, 35.1     -
SRAM loop       chain table           chain banks (address)   8, 36.1     -
register        hash unit             beat hold               5, 46.4     -
register        source ingress        schedule                1, 49.8     -
clock gate      schedule              schedule gate           4, 55.8     -
clock gate      lookahead             lookahead gate          2, 56.6     2, 45.5
register        match unit            fold units              1, 59.3     8, 46.2
parity check    match unit            parity flag register    -           1, 13.3
window write    engine                window banks (data)     -           125, 21.1
window write    lookahead             window banks (data)     -           72, 29.8
window write    match unit            window banks (data)     -           8, 42.6
register        match unit (rotator)  compare window          -           22, 13.0
SRAM input      engine                source banks            -           22, 24.5
SRAM input      lookahead             window banks            -           7, 27.9
SRAM input      engine                window banks            -           30, 30.1
register        reconstruction        window parity buffer    -           4, 30.6
register        engine                match unit              -           12, 38.4
register        lookahead             beat hold               -           2, 42.4
chain walk      chain banks           chain banks             -           1, 60.0
==============  ====================  ======================  ==========  ==========

Each entry gives the count of endpoints and the worst slack in ps.

The compare loop, the chain walk and the parity check each keep one cycle.
The classes that set the released layout's margin, the parity check, the
compare window and the window write data from the engine, all have more
than 60 ps in the derivative, and the chain walk too. The parity check was
brought into the released layout by an ECO on its routed database, while
the derivative places and routes the same logic afresh. The derivative's
worst class is the schedule's one-cycle loop at +25.8 ps. Sign-off reads
+36.5 ps of setup at SS, at a ``src_*`` input into the source ingress
parity, and +3.9 ps of hold at FF (run 34).

17.7 Cells by class
-------------------

The table below gives the cells of the final layouts by class.

======================  ===================  ==================
Class                   Released ECO         Derivative
======================  ===================  ==================
Logic                   22,978               22,560
Scan flops              10,383               10,383
Clock gates             1,559                1,564
Clock tree buffers      2,548                3,206
Hold buffers            1,742                1,663
Repair buffers          5,823                5,679
Port buffers            377                  376
Total                   45,411               45,432
SLVT share              6.3%                 4.8%
======================  ===================  ==================

Repair buffers fell by 144, logic cells by 418 and the SLVT share by 1.5
points, on 645 mm of signal wire against 677 mm in the ECO layout. Repair
had fewer long nets to buffer and fewer late paths to speed up, since the
placed design started 93 ps closer to the clock. There is one port buffer for each port.
The tree grew by 658 buffers, all of them leaf buffers under the clock
gates. The tree builder gives a gated group of 5 or 6 registers either one
BUFx16f or two BUFx4, and split 66% of such groups in the derivative, 56% in
the 1.1 GHz grade and 26% in the closed design. The split follows no
property of a group, since on the closed design's placement a 2 ns clock
alone raises it to the grade's share with every group unchanged. It came with the
builder letting some register pins exceed its slew aim of 33.1 ps, which
was seen in every run that split heavily and in none that did not. Two
BUFx4 load the gate with less capacitance and take less area than one
BUFx16f, so the split costs neither skew nor area. The register skew is
36.5 ps at SS against 31.3 ps in the ECO layout. In the grade the extra
skew was traced to the SRAM clock buffers, which its 50 ps lead target hung
on higher trunk nets. The derivative keeps the released target of 40 ps
and hangs at most three of them on one net, and disconnecting them changes
its skew by 0.4 ps. Four registers of the reconstruction ingress set its
latest arrival (334.9 ps). Their clock gate drives six registers that
placement spread over about 60 um, and the routed delay below that gate is
13 ps over the tree stage's estimate. Without those four the skew would be
32.2 ps.

The hold buffers are sorted by the endpoint that each one serves, on the
sign-off's extracted parasitics (``make compact-hold-classes``), in the
table below. The closed design's classes are those of release 1.1 (run 26).

=========================================  ===========  ===========
Class                                      Closed       Derivative
=========================================  ===========  ===========
Scan links in shift mode                   280          430
Functional ``clk`` to ``clk``              22           47
Register paths timed in shift mode only    126          176
SRAM inputs                                712          448
Other (ports and clock-gate enables)       600          562
Total                                      1,740        1,663
=========================================  ===========  ===========

The SRAM inputs took 264 fewer buffers, because their hold checks gain the
SRAM clock lead, which the tree stage set between 24.7 and 51.5 ps at SS
against 13 to 27 ps in the closed design. The scan links took 150 more, and
the register paths timed in shift mode 50 more. Both have little delay of
their own, so they follow the skew between leaves, which is 36.5 ps at SS
against 31.6 ps.

18. Spare cells and the metal-only ECO
======================================

Later fixes to the released block must be possible in metal alone, so the
released ECO layout gets a spare-cell revision (``hawfinch_spare``), and the
first change made in metal on it is the metal-only ECO
(``hawfinch_metal``). Both have the released targets: the clocks,
uncertainties, port budgets, modes, corners and on-chip variation, the macro
power of 3.0 and 1.5 mW, the 2.5% drop limit, routing on M1 to M7, the SLVT
share, the 16 scan chains within 10%, clock gating, 7,800 cycles per CTU,
the parity goals and the released die. The released layouts, the 1.1 GHz
grade and the compact derivative are not changed.

18.1 Spare revision
-------------------

The spare revision is the released ECO layout (section 15) with clusters of
spare cells placed into its free sites, as an all-layer revision with the
ECO's function. A scripted stage starts from the ECO's final database,
removes the fill, places the clusters with every released cell locked,
ties, clocks and chains them, and routes the changed nets incrementally. No
released cell moves or is removed, and the clock tree keeps its cells and
places, so the sign-off's frozen table holds the ECO layout's placement,
ports, pin shapes and outline. What else changes is recorded: the tapped
leaf nets gain sinks, and the nets whose pins changed are routed again.

Each cluster holds 12 spare cells and a tie cell, in the regular-threshold
flavour only. The mix follows the functions that the released netlist uses
most, given in the table below with their cell counts in the ECO layout
of release 1.3, from which it was chosen (``scripts/cell_makeup.py
--functions``), and adds the basic gates that any
small fix needs.

========================  =====  =================  ==========================================
Cell                      Count  Released cells     Reason
========================  =====  =================  ==========================================
``SDFHx1``                2      10,383 (SDFH)      the design's scan flop, for a new register
``INVx1``                 2      7,919 (INV)        the most used gate, and polarity
``BUFx2``                 2      7,247 (BUF)        hold and fanout, as the hold repair uses it
``AO32x1``                1      4,643 (AO32)       the most used complex gate, a mux with
                                                    an enable
``AO21x1``                1      844 (AO21)         AND-OR, an enable or a term added to a net
``OA21x2``                1      316 (OA21)         OR-AND, a term removed from a net
``NAND2x1``               1      236 (NAND2)        basic gate
``NOR2x1``                1      409 (NOR2)         basic gate
``XOR2x2``                1      303 (XOR2)         parity and compare
``TIELOx1``               1      355 (TIELO)        ties every input of its cluster
========================  =====  =================  ==========================================

The clusters stand on a grid of 9 columns and 6 rows over the core. A point
more than 5 um from every register lies over a macro or the keep-out and
moves to the nearest register, unless a point already stands within half a
pitch of that place (6 points merged). Three clusters stand beside the APB
register file and its interrupt logic, one beside the parity check and one
beside the packer, each at the centroid of its unit's registers, found by
their names. Points are then added at the farthest register until every
register lies within 25 um of a cluster (5 added). In the layout of run
74 that gives 58 clusters: 696 spare cells and 58 tie cells, 1.7% of the
ECO layout's 45,067 cells. After legalization the mean distance from a
register to the nearest spare flop is 9.7 um and the largest 23.4 um.

Each spare flop's data input is tied, its scan enable is on the ``scan_en``
net of its chain neighbour, and it joins the chain of the nearest register
of its own clock just ahead of that register, so the chain keeps its clock
crossings, its lockup latch and its last flop. The spare flops are clocked
at base, so that no clock wire changes in a metal ECO. A cluster takes the
clock of most of its 15 nearest registers (``pclk`` for the three beside the
register file, ``clk`` elsewhere), and each flop is tapped from the nearest
leaf net of that clock that no clock gate controls and whose sinks are all
ordinary registers. A leaf that reaches a macro clock pin or a clock gate,
or holds a port register (one whose data input a port reaches, or whose
output reaches a port, through buffers alone), is never tapped. A tap slows
its leaf by a few ps, so a leaf whose registers launch or capture a path
within 30 ps at SS is passed over too (17 leaves in run 74). Of the 2,638
leaf nets of registers 2,458 are gated and 2 hold a port register, so 161
could be tapped. The 116 spare flops tap 43 of them, and the longest tap reaches
50 um (Manhattan) from the flop to the leaf's nearest register.

18.2 Metal-only ECO
-------------------

The metal ECO makes the change of the interface specification, section 3.1,
on the spare revision: ``IRQ_STATUS.PARITY`` reads ``ERROR_STATUS.PARITY``,
``IRQ_ENABLE.PARITY`` is a read-write enable reset by an APB reset, ``irq``
gains the term of the two, and ``ID`` reads metal revision 1. Its RTL and
testbench changes are patches in eco/metal, applied to a copy on top of the
parity patches. The patched RTL is synthesized only for the proofs, and the
sign-off's equivalence and RTL checks prove the final netlist equal to it.

The change is mapped by hand onto spare gates, reading existing nets that a
script finds by their function in the spare revision's netlist
(``scripts/metal_map.py``). It simulates the netlist's logic over 4,096
random cycles, with addresses drawn mostly from the register offsets, and
takes for each wanted function the net of fewest logic levels that carries
it, in the polarity that the mapping asks for or else behind a spare
inverter. The new state is one register, ``irq_enable[2]``, kept in a spare
flop on a ``pclk`` leaf, whose output is its scan output and which is
already on a chain, so only its data input moves. The functions and the
gates are given in the table below.

==================  ==========  ==============================================
Net                 Gate        Function
==================  ==========  ==============================================
``enable_state``    INV         ``IRQ_ENABLE.PARITY``, from the flop's QN
``enable_next``     AO32        the flop's next state: the write data behind
                                the port buffer where the enable's write
                                strobe is set outside the hold, else the
                                state, as the other two enables do
``run``             NOR2        neither the APB reset nor its hold
``parity_enabled``  NOR2        parity flag and its enable both set
``irq_next``        AO21        ``irq``'s next state with the parity term
``id_next``         AO21        ``apb_prdata[0]``'s next state, 1 on a read of
                                ``ID`` outside the hold
``parity_read``     AO32        bit 2 of ``IRQ_STATUS`` or ``IRQ_ENABLE`` as
                                read at the decoded offset
``read_next``       AO21        ``apb_prdata[2]``'s next state with that bit
three of INV        INV         the flag, the ``ID`` decode and the
                                ``IRQ_ENABLE`` decode in true polarity
==================  ==========  ==============================================

The data inputs of ``irq``, ``apb_prdata[0]`` and ``apb_prdata[2]`` move to
the new gates, which read the old data nets as one term each, so every other
bit keeps its logic. The spares are taken nearest the register file, from
its three clusters. A scripted stage on the spare revision's routed database
rewires them (``flow/metal_patch.tcl``), the router routes the nets whose
pins changed again and moves as few others as it can (section 18.3), and a
hold stage puts the nearest free spare buffer ahead of
any pin under the 4 ps margin (``flow/metal_hold.tcl``). The finish stage
finds no empty site, so the fill stays. The sign-off's frozen table holds the
spare revision's base layers, with the cells and fill in their places, its
ports, pin shapes and outline.

18.3 Timing and records
-----------------------

The figures of this section are those of the spare revision of run 74 and
the metal ECO of run 83, and of their sign-off runs 81 and 83. The spare
revision's worst setup path is the ECO layout's, from ``src_data[78]`` into
the source ingress parity, with +23.7 ps at SS against the ECO's +25.1 ps at
sign-off (+10.8 and +10.7 ps in the flow's extraction). The new scan links
failed hold by up to 24.9 ps after routing, and 63 buffers in three rounds
closed them (``flow/spare_repair.tcl``). The tapped leaves are recorded by
``make spare-taps`` against the ECO layout, and each spare flop against the
registers of its clock within 25 um, as summarized in the table below.

===============================================  ====================
Item                                             Value
===============================================  ====================
Leaf nets tapped                                 43
Arrival shift of a tapped leaf at SS             +0.6 to +16.3 ps
Spare flop against its region, mean              7.5 ps later
Spare flop against its region, range             42.1 ps later to 20.3 ps earlier
Register skew at SS, sign-off                    52.9 ps (ECO 42.8 ps)
===============================================  ====================

The two latest spare flops, one cluster's pair, are tapped 45 and 50 um
from their leaf's nearest register, the farthest taps. A later capture clock helps a path into such a flop and takes the
same from a path out of it, so an ECO that uses one should read its
arrival first.

The metal ECO's new paths are timed by ``make metal-paths``. Its worst
setup path through the new gates keeps 4,193 ps at SS, from ``apb_paddr[9]``
through the read of bit 2, and its worst hold path, from ``apb_pwdata[2]``
to the new enable, held by 3.7 ps after routing, under the hold stage's 4 ps
margin. The spare buffer nearest the flop, taken from the register file's
clusters, now gives that path 14.8 ps in the flow's extraction, and every
other new path holds by at least 36 ps. The router moves wires of
neighbouring nets to make way for new ones, so the metal stages name every
routed net to it first, which it then moves last. ``make metal-layers``
compares the wiring with the spare revision's: 32 nets differ, the 29 whose
pins changed and three neighbours, on M2 to M6 and the vias V1 to V4, and
M1 and M7 are unchanged.
