.. ============================================================================
.. signoff_first.rst : record of the whole sign-off runs of the routed layout
.. ============================================================================

=======================
Whole sign-off runs
=======================

Three whole sign-off runs were made of the routed layout. The first (run 5),
on the RTL before the throughput change, failed four checks.

.. code-block:: text

   FAIL  structure   unread_input: apb_paddr[0], apb_paddr[1], apb_pwdata[5], ...
   FAIL  crossings   unlisted/func: 153 crossings with no [[crossing]] entry
   FAIL  goals       bench_ctu_cycles: 8502 (at most 7800)
   ERROR record      runs/signoff.csv has no row for hawfinch

The register map is decoded on ``apb_paddr[11:2]`` and bits 7 to 5 of
``SEARCH`` are undefined, so those inputs are listed as unread with that
reason. The handshakes' requests, acknowledges, peer-reset holds, the error
flags and the CTU-done toggle are listed as synchronizers, and the words that
they qualify as held data. The IR check of that run fed the grid over its M9
pin shapes and passed.

The second run (run 6), on the current RTL with the grid fed at 30 points a
net on the M9 straps at the 30 um pitch that the layout notes derive, gave the
verdicts below. It wrote runs/signoff.csv.

=============  =========  ==================================================
Check          Verdict    Figure or cause
=============  =========  ==================================================
slack          FAIL       setup +59.6 ps, hold -9.9 ps in shift mode
ir             FAIL       3.92% on VDD, 4.02% on VSS, limit 2.5%
goals          FAIL       8,157 cycles per CTU, limit 7,800
all others     PASS       25 checks, five not applicable
=============  =========  ==================================================

.. code-block:: text

   fail hold/shift/SS: -0.009868 ns, scan_in[6] to
        u_engine.u_match.compare_window[90]$_DFF_P_/SI; 1 of 22195 endpoints miss
   fail drop/VDD: 3.92 % (at most 2.5), 24.7 mV at u_hash.u_head_table.u_head_bank_2.u_macro
   fail drop/VSS: 4.0211 % (at most 2.5), 25.3 mV at u_hash.u_head_table.u_head_bank_0.u_macro

The hold miss lies on the scan input of the first flop of chain 6, which the
routing stage repairs with a margin of -10 ps on global routes, and extraction
left 10 ps short. It needs a hold fix on the routed database. The drop with
point feeds is three times the grid's estimate, whose sum assumed 125 mA a
rail where sign-off measures 131 mW (209 mA), and took the M9 mesh as a
uniform sheet. The worst points lie at the head banks on the west edge, where
the feed grid's first column of points falls on the straps beside the die
edge. The feed pitch and the west strip's straps must be derived again. The
throughput miss is the subject of its own record. Neither run was signed off.

A trial with the same layout and feeds at a 20 um pitch (power and ir alone)
gave the figures below, so the drop is not set by the feed pitch alone.

.. code-block:: text

   fail drop/VDD: 3.1048 % (at most 2.5), 19.6 mV at u_hash.u_head_table.u_head_bank_3.u_macro
   pass drop/VSS

=========  ==========  ==========
Feeds      VDD drop    VSS drop
=========  ==========  ==========
30 um      3.92%       4.02%
20 um      3.10%       below 2.5%
=========  ==========  ==========

The worst point stays at a head bank on the west edge at either pitch, which
points to the head banks' own connection to the grid (their M4 pins and the
M5 straps over them) as the next change. That was not analysed further, and
the feed pitch stays at 30 um until the drop is derived again.

The hold miss was then fixed by a stage on the routed database, which put a
buffer in front of each endpoint below 4 ps of hold (five buffers), legalized
only those and rerouted their nets. The third run (run 7) gave SIGNOFF OPEN,
with 26 checks passed and only ir and goals open, both listed with their
figures.

============================  ============  ============
Figure                        Run 6         Run 7
============================  ============  ============
Setup slack at SS             +59.6 ps      +59.6 ps
Hold slack, worst mode        -9.9 ps       +4.1 ps
Router violations             0             0
Checks passed                 25            26
============================  ============  ============
