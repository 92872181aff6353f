.. ============================================================================
.. first_placement.rst : record of the first placements and RTL timing fixes
.. ============================================================================

===============================
First placement and path fixes
===============================

The first integrated RTL placed at -121.4 ps of setup slack at SS (run 2).
All the failing paths ended in the search control's state registers.

.. code-block:: text

   u_control.u_schedule.current[75]$_DFFE_PP_/D  921.57 1042.97 -121.40 (VIOLATED)
   u_control.u_schedule.current[73]$_DFFE_PP_/D  931.80 1026.79  -94.99 (VIOLATED)

The string end was added in the search control from the decided length and
then fed the lookahead read port, the ring read and the search registers.
The engine now returns the string end with its length, job fields load
whenever the job register is free with only ``job_valid`` on the late
decision, the committed-word check of a new job is made in parallel with the
job-start select, the chain buffer's hit is found in the data cycle, and the
32-bit status counters increment in two halves with a carry set a cycle
early. The changes keep the syntax bit-exact and the cycle count unchanged.

The compare loop and the read path, which the plan budgets at 70% of the
period, had the slack below in the placement of run 3.

=====================================================  ============
Path                                                   Slack at SS
=====================================================  ============
Compare loop, source start to compare register         +45.0 ps
Read path, window bank through the rotator             +307.0 ps
=====================================================  ============

The figures before and after the fixes are given in the table below. Each
placement is repeatable to the byte for the same inputs, so the spread
between runs comes from the RTL.

============================  ===========  ===========  ============
RTL                           WNS ps       TNS ps       Hold at FF
============================  ===========  ===========  ============
First integration (run 2)     -121.4       -8,340       -5.1
After the throughput changes  -131.1       -4,995       -5.2
After the path fixes          -35.2        -758.5       -5.7
============================  ===========  ===========  ============

The hold misses lie on macro inputs with ideal clocks. The clock tree stage
places the macros' clock pins ahead of the registers that drive them, which
removes them. Two further changes (a registered chain write ahead of the word
buffers, and a second lookahead read port for the string end) placed worse
and were taken back out.
