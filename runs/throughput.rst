.. ============================================================================
.. throughput.rst : record of the cycle budget on the desktop workload
.. ============================================================================

============================
Throughput of the first RTL
============================

The first integrated RTL coded the workload bit-exact at 11,085 cycles per
CTU, against the budget of 7,800 and the model's estimate of 7,012. The
photographic CTUs took up to 22,405 cycles. Two hangs were found on the way:
the engine capped its lower bound at ``NICE_LENGTH``, so the lookahead never
freed a group during a string longer than about 80 pixels, and the hash unit's
beat request and the lookahead's room pulsed out of step, so ``src_ready``
never rose.

The cycle count was reduced in the steps below, each checked bit-exact on
every run of the testbench.

=========================================================  ===============
Change                                                     Cycles per CTU
=========================================================  ===============
First passing run                                          11,085
Lazy choice on the quarter-depth result as soon as folded  10,113
Restart of a full-depth lazy search only after 15 cycles   9,926
Chain entry to the walker in the read cycle                8,643
Next search loaded in the cycle of the string decision     8,502
Beats yield their bank to reads, third search in a run     8,157
of pixels coded alone
=========================================================  ===============

The per-CTU figures against the model are given in the table below.

======  =========  =======  =======
CTU     Content    Model    RTL
======  =========  =======  =======
0       gradient   6,970    8,770
1       text       4,783    5,594
2       text       5,285    6,558
3       text       5,184    6,399
4       widgets    5,188    6,283
5       widgets    5,776    7,552
6       widgets    4,860    6,452
7       photo      10,938   13,007
8       photo      15,341   18,189
9       photo      11,137   13,085
10      text       4,583    5,893
11      widgets    4,096    4,249
Mean               7,012    8,502
======  =========  =======  =======

The remaining excess has three causes. The model charges the lazy search at
a quarter of the depth, but the hardware starts it before the length at p is
known and runs it at full depth, which the model puts at 7,682 when charged
so. Text and widget CTUs are limited by the single compare port, 67 to 73%
busy, of which the reserved first compares take about 17%. Photographic CTUs
are limited by having two searches in flight, each taking about 8 cycles
with a 5-cycle tail of compare and result after the walk. A 32-group
lookahead saved 155 cycles for 22% more cell area and was not taken.

The last step keeps a third search going in a run of pixels coded alone: when
the search at p + 1 ends without a string while p still runs, the search at
p + 2 starts in its slot, and otherwise p + 2 is queued on p's slot and starts
in the cycle p's result leaves. A beat write that meets a read on its bank
now waits one cycle unless a beat is already held. The photographic CTUs
became 8 to 10% faster (CTU 8 from 18,185 to 16,406 cycles) and the others
changed by less than 1%. The engine's slot still stands idle 38% of the time
on CTU 8, so a third job slot in the engine, with its own fold, walk and
compare queue, is the next step, estimated at about 700 cycles per CTU.
About 1,000 first compares per text CTU are issued and only 120 to 190 are
used by a search, which is a fifth of the compare port. The placed WNS at SS
moved between -26 and -199 ps for small netlist changes, so placement noise
decides each step's timing more than its logic.

Third job slot
==============

The engine then got a third job slot, with its own walk state, fold and
compare queue, two-bit job ids, an age order on the chain read port and the
compare issue, and a cancel for each slot. In a run of pixels coded alone the
search at p + 2 starts in the third slot, and the search at p + 3 takes the
slot that p frees. The steps are given in the table below, each passing every
run of the testbench, with the placed WNS at SS from the flow through global
placement.

===========================================================  ======  =========  ======
Change                                                       Cycles  WNS ps     Cells
===========================================================  ======  =========  ======
Two slots (run 7)                                            8,157   -43.3      30,387
Third slot, p + 2 started in it                              7,858   -144.8     33,100
Chain port grant split, link only in the last select         7,847   -104.5     33,202
p + 3 loaded in the cycle that p is coded alone              7,665   -66.9      33,656
Oldest result first, fold and compare length regrouped       7,650   -119.6     34,433
Compare-thread guard for the oldest search                   7,660   -101.1     34,166
===========================================================  ======  =========  ======

While a variant that started a search at the end of a string was tried, the
workload hung. Younger searches held all three compare threads with compares
waiting for beats, and the full lookahead took no beat until the oldest
search ended, which needed a thread. The two-slot engine had the same
exposure with its two jobs. The last step gives the last free thread to a
younger search only while the oldest live search holds a thread, for 10
cycles per CTU. No run of the testbench reaches the hang without the guard in
the final design, so no test shows it.

The placed WNS moved by up to 65 ps between runs of the same schedule logic,
and the worst paths at placement were the schedule's entry registers behind
the lookahead ring select, the chain buffer word and the engine's result
select. The layout flow closed all of them: the clock tree and the repair
after global routing took the final netlist from -106.6 ps placed to +60.9 ps
extracted, with 34,166 cells (12% more cell area) and no router violation.

The per-CTU figures are given in the table below (slowest CTU 8).

======  =========  =======  ==========  ===========
CTU     Content    Model    Two slots   Three slots
======  =========  =======  ==========  ===========
0       gradient   6,970    8,731       8,586
1       text       4,783    5,570       5,555
2       text       5,285    6,489       6,366
3       text       5,184    6,363       6,240
4       widgets    5,188    6,263       6,154
5       widgets    5,776    7,537       7,441
6       widgets    4,860    6,422       6,347
7       photo      10,938   11,965      10,711
8       photo      15,341   16,410      13,997
9       photo      11,137   12,017      10,510
10      text       4,583    5,854       5,770
11      widgets    4,096    4,270       4,261
Mean               7,012    8,157       7,660
======  =========  =======  ==========  ===========

The photographic CTUs now run below the model's estimate, with the chain
port 83% busy on CTU 8. The rest of the excess lies in the other CTUs, which
are limited by the single compare port (about 70% busy) and by waits for the
lazy search at p + 1. Measured and not taken: p + 2 in the third slot outside
runs coded alone (7,925), an early search at the end of a string (about 12
cycles), a fourth compare thread (no change). The margin on the budget is
1.8%.

Photographic and noise content
==============================

Run 84, at commit d2b9808, counts the cycles of each CTU on the mended RTL
with ``make ctu-cycles``: the bench in its workload profile (source and
reconstructed streams always valid, entropy coder always ready, reset
settings at depth 8) inside a top that prints every CTU's cycles from its
first accepted source beat to its last syntax word, and checks every syntax
word against the model. Each of 3,000 runs codes one row of 20 CTUs from a
core reset, so its first CTU has no left CTU. Photographic CTUs are smooth
gradients with noise of plus or minus 4, pixel (x, y) = (R0 + x/2 + n1, G0 +
y/2 + n2, B0 + (x + y)/4 + n3), with R0, G0 and B0 drawn from 0 to 199 once
per CTU and n1, n2 and n3 from 0 to 8 per pixel; noise CTUs hold uniform
random 24-bit pixels. The figures are given in the table below.

================================  ======  ======  ========  ======
CTUs                              Count   Least   Mean      Most
================================  ======  ======  ========  ======
Photographic, with a left CTU     47,500  14,048  14,444.0  14,864
Photographic, first after reset   2,500   8,260   8,500.6   8,741
Noise, with a left CTU            9,500   14,097  14,442.1  14,792
Noise, first after reset          500     8,303   8,503.3   8,683
Workload, CTUs 7, 8 and 9         3       10,525  11,748.7  14,006
================================  ======  ======  ========  ======

The workload's photographic CTUs are partly photograph (81%, 100% and 62%
of their pixels) and set the low end of the range in the specification,
section 11.1; the sample sets the high end. The run passed the range check
``CYCLES_ARGS="--low 10000 --high 14900"``. Of the CTUs with a left CTU,
2,867 photographic and 536 noise CTUs took more than 14,600 cycles. The
check fails on a range that the workload's CTU 9 misses (``--low 10600``)
and on a bench that does not run. An earlier run of the first 600 rows gave
the same cycles on each of its 12,000 CTUs.
