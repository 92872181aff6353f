.. ============================================================================
.. interface.rst : Hawfinch-SME ports, registers and their behaviour
.. ============================================================================

====================================
Hawfinch-SME interface specification
====================================

1. Ports
========

The block has two clock domains. The core runs on ``clk`` at 1.0 GHz and the
register file on ``pclk`` at 100 MHz, asynchronous to each other. Every port
is registered right at the block's edge, and every ready or valid output comes
from a flop. The ports are listed in the table below.

=================  ===  =====  =====  ==========================================
Port               Dir  Width  Clock  Function
=================  ===  =====  =====  ==========================================
``clk``            in   1      .      core clock
``rst_n``          in   1      async  core reset, active low
``src_valid``      in   1      clk    source beat valid
``src_ready``      out  1      clk    source beat ready
``src_data``       in   96     clk    four source pixels
``src_last``       in   1      clk    last beat of a CTU
``src_row_start``  in   1      clk    CTU starts a CTU row (first beat only)
``recon_valid``    in   1      clk    reconstructed beat valid
``recon_ready``    out  1      clk    reconstructed beat ready
``recon_data``     in   96     clk    four reconstructed pixels
``recon_last``     in   1      clk    last beat of a reconstruction
``ec_valid``       out  1      clk    syntax word valid
``ec_ready``       in   1      clk    entropy coder ready
``ec_data``        out  64     clk    syntax word
``ec_last``        out  1      clk    last word of a CTU
``pclk``           in   1      .      register clock
``presetn``        in   1      async  register file reset, active low
``apb_psel``       in   1      pclk   APB select
``apb_penable``    in   1      pclk   APB enable
``apb_pwrite``     in   1      pclk   APB write
``apb_paddr``      in   12     pclk   APB byte address
``apb_pwdata``     in   32     pclk   APB write data
``apb_prdata``     out  32     pclk   APB read data
``apb_pready``     out  1      pclk   APB ready
``apb_pslverr``    out  1      pclk   APB error
``irq``            out  1      pclk   interrupt, level, active high
``scan_en``        in   1      .      scan shift enable, 0 in functional mode
``scan_in``        in   16     .      scan chain inputs
``scan_out``       out  16     .      scan chain outputs
=================  ===  =====  =====  ==========================================

``scan_en`` must be held at 0 in functional operation. In shift mode the
tester drives ``clk`` and ``pclk`` at 100 MHz in phase. The scan outputs carry
the chains in shift mode and are held low in functional mode.

2. Streams
==========

2.1 Handshake
-------------

All three streams use valid and ready. A beat or word is transferred on a
rising edge of ``clk`` at which valid and ready are both high. The sender must
keep valid high and the data stable until the transfer, and must not make
valid depend on ready. The block follows the same rules on the entropy-coder
stream.

2.2 Source stream
-----------------

A source beat holds four pixels, pixel i in bits 24i + 23 to 24i of
``src_data`` (R high, B low), in raster order. A CTU is 1,024 beats.
``src_last`` marks its last beat and ``src_row_start``, sampled with the
first beat, is 1 when the CTU starts a CTU row of this engine's region and has
no left CTU. The framing rule for a CTU that ends early or late is given in
section 7.1 of the specification.

``src_ready`` is low while the core is in reset, after it until the head
table is cleared and the configuration has arrived (section 5), and from a
CTU's last beat until its last element is decided. When ``rst_n`` is
released while ``presetn`` is still low, ``src_ready`` stays low until the
register file is out of reset and its configuration has arrived. A source
beat is otherwise accepted when the hash unit can take it, about one beat
every four cycles, and the first beat of a CTU only once each of the
following holds:

* The reconstruction of the CTU two before it has arrived in full, when that
  CTU was coded with ``RECON_EN`` set.
* No written reconstruction that ended early is still being padded in the
  window (specification, section 7.3). This arises only after a
  reconstructed framing error, and lasts 1,024 - N cycles and about 7 more
  after the last beat of a reconstruction of N beats.
* The CTU two before it has sent its last entropy-coder word, which matters
  only when the entropy coder stalls for about a CTU.
* Fewer than 254 coded CTUs are waiting for their reconstructions.

2.3 Reconstructed stream
------------------------

The reconstructed stream uses the source format, with ``recon_last`` on the
last beat of each reconstruction and the same framing rule. It carries the
chip's final reconstruction of every CTU that the block has coded, in coding
order. A reconstruction gained from an added beat shifts the pairing of
reconstructions with CTUs by one until the next core reset (specification,
section 7.3), so software resets the core after ``RECON_FRAME``.
``recon_ready`` is low while the core is in reset and until the CTU that the
next beat reconstructs has had its last element decided. The sender
of this stream must be reset together with the core and must drop every beat
from before the reset, because the block numbers reconstructions from the
first CTU after the reset.

2.4 Entropy-coder stream
------------------------

The entropy-coder stream carries, for each CTU in coding order, the packed
syntax of section 6 of the specification as 64-bit words, with ``ec_last``
high on the last word of the CTU. ``ec_valid`` is low while the core is in
reset, and a core reset drops every word not yet transferred, so the entropy
coder's input must be reset with the core.

3. Registers
============

The registers are 32 bits wide at the byte offsets below, decoded on
``apb_paddr[11:2]``. A read of an undefined field returns 0. An access to an
offset that is not listed completes with ``apb_pslverr`` high and reads 0.
Writes to read-only registers are ignored without an error. ``apb_pready`` is
low while the register file is in reset and until the first copy of the
core's state has arrived after it (about 9 ``pclk`` cycles), so that no read
returns a stale copy. Otherwise it is high, and a transfer takes two ``pclk``
cycles (setup and access). Until ``clk`` has run through a core reset, the
core's registers are undefined and an APB access may be held.

The register map is given in the table below.

======  ===================  ======  ==========================================
Offset  Register             Access  Contents
======  ===================  ======  ==========================================
0x000   ``ID``               R       design field and metal revision, section 3.1
0x004   ``CTRL``             RW      CTU coding options
0x008   ``SEARCH``           RW      search settings
0x00C   ``STATUS``           R       core state
0x010   ``ERROR_STATUS``     R/W1C   sticky error flags of the core
0x014   ``IRQ_STATUS``       R/W1C   interrupt causes
0x018   ``IRQ_ENABLE``       RW      interrupt enables
0x01C   ``CTU_COUNT``        R       CTUs completed since the last core reset
0x020   ``CTU_CYCLES``       R       cycles of the last completed CTU
0x024   ``STRING_COUNT``     R       strings in the last completed CTU
0x028   ``PALETTE_COUNT``    R       palette indices in the last completed CTU
0x02C   ``PIXEL_COUNT``      R       unmatched pixels in the last completed CTU
======  ===================  ======  ==========================================

The fields are listed in the next table. Reset values are those after an APB
reset for the read-write fields, and after a core reset for the core's state.

================  =====  ===============  =====  =====================================
Register          Bits   Field            Reset  Meaning
================  =====  ===============  =====  =====================================
``CTRL``          0      ``RECON_EN``     1      write reconstructions into the
                                                 window
``CTRL``          1      ``LAZY_EN``      1      lazy choice on
``SEARCH``        4:0    ``CHAIN_DEPTH``  8      candidates, clamped to 1 to 16,
                                                 reads back as written
``SEARCH``        15:8   ``NICE_LENGTH``  16     length that ends a search
``SEARCH``        23:16  ``GOOD_LENGTH``  4      length for the quarter-depth
                                                 lazy search
``SEARCH``        31:24  ``LAZY_LIMIT``   16     length that skips the lazy search
``STATUS``        0      ``BUSY``         0      1 from a CTU's first accepted beat
                                                 until the CTU is completed
``STATUS``        1      ``SLOT``         0      slot of the current or last CTU
``STATUS``        3:2    ``GENERATION``   0      generation of that CTU
``STATUS``        4      ``LEFT``         0      that CTU has a left CTU
``STATUS``        5      ``READY``        0      heads cleared and configuration
                                                 loaded since the core reset
``ERROR_STATUS``  0      ``SRC_FRAME``    0      source framing error
``ERROR_STATUS``  1      ``RECON_FRAME``  0      reconstructed framing error
``ERROR_STATUS``  2      ``PARITY``       0      window parity error, reads 0
                                                 without the parity ECO
                                                 (specification, section 15)
``IRQ_STATUS``    0      ``CTU_DONE``     0      a CTU was completed
``IRQ_STATUS``    1      ``ERROR``        0      an ``ERROR_STATUS`` bit is set
``IRQ_STATUS``    2      ``PARITY``       0      ``ERROR_STATUS.PARITY`` is set,
                                                 metal revision 1 only
``IRQ_ENABLE``    0      ``CTU_DONE``     0      enable of ``CTU_DONE``
``IRQ_ENABLE``    1      ``ERROR``        0      enable of ``ERROR``
``IRQ_ENABLE``    2      ``PARITY``       0      enable of ``PARITY``, metal
                                                 revision 1 only
================  =====  ===============  =====  =====================================

A CTU is completed when its last entropy-coder word is transferred.
``CTU_CYCLES`` is the cycle in which that word is transferred less the cycle
in which its first source beat is accepted.

``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. ``IRQ_STATUS.CTU_DONE`` is set by every completed
CTU and cleared by writing 1 to it. ``IRQ_STATUS.ERROR`` is not stored. It
reads 1 while any flag of ``ERROR_STATUS`` reads 1, and writing it has no
effect, so an error interrupt is cleared through ``ERROR_STATUS``. In metal
revision 1, ``IRQ_STATUS.PARITY`` likewise reads 1 while
``ERROR_STATUS.PARITY`` reads 1, is not stored and is cleared through
``ERROR_STATUS``. A parity error then raises ``irq`` with only
``IRQ_ENABLE.PARITY`` set, and a framing error does not.

3.1 Identification
------------------

``ID`` holds two fields, given in the table below. The design field names
the block and its function, and changes only with a new base-layer design.
The metal revision counts changes made in metal alone on the spare revision
of the layout.

=====  ===================  ============  ==========================================
Bits   Field                Value         Layouts
=====  ===================  ============  ==========================================
31:8   ``DESIGN``           0x484601      every layout
7:0    ``METAL_REVISION``   0x00          the closed design, the parity ECO, the
                                          1.1 GHz grade, the compact derivative and
                                          the spare revision
7:0    ``METAL_REVISION``   0x01          the metal ECO, which adds the ``PARITY``
                                          bits of ``IRQ_STATUS`` and ``IRQ_ENABLE``
=====  ===================  ============  ==========================================

A driver must match ``ID[31:8]`` only, and must mask the bits that the field
table leaves undefined before comparing a register with a value. A driver
that compared whole words would see the metal revision: ``ID`` reads
0x48460101, ``IRQ_STATUS`` reads 0x6 rather than 0x2 while only the parity
flag is set, and ``IRQ_ENABLE`` reads back 0x7 after a write of all ones.

4. Crossings between the clocks
===============================

The register file keeps ``CTRL`` and ``SEARCH`` and sends a copy to the core
after every write and after either reset. The core loads the copy that it
holds when a CTU's first source beat is accepted, so a write never changes a
CTU that has started. A write reaches the core within 10 ``pclk`` periods of
its access phase and applies from the first CTU that starts after that.

The core's state, counters and error flags are copied to the register file
continuously. A read returns a copy at most 10 ``pclk`` periods old (about 7.3 periods
without metastability in a synchronizer), and each register is read whole. Two registers read one after the other can come from
different copies.

The error flags are set in the core and stay set until cleared. Writing 1 to
a flag of ``ERROR_STATUS`` sends a clear request to the core. The flag then
reads 0 within 10 ``pclk`` periods, unless the same error occurs again in the
cycle in which the clear arrives, which keeps it set. A clear covers every
error of its flag up to its arrival in the core, so an error that occurs
after software has read the flag and before the clear arrives is cleared
with it. Errors of different flags, and errors after a clear has arrived, are
never lost. A clear whose write completed before ``presetn`` falls takes
effect.

5. Resets
=========

Each reset is asserted and released asynchronously at the port and is
synchronized in its own domain. It must be held low for at least four periods
of its clock. The behaviour of each reset alone is given in the table below.

================  ========================================  ==================================
Item              Core reset (``rst_n``) alone              APB reset (``presetn``) alone
================  ========================================  ==================================
CTU in progress   aborted, its words not yet sent dropped   continues with its configuration
Streams           ``src_ready``, ``recon_ready`` and        unchanged
                  ``ec_valid`` low
Head table        cleared after release, ``src_ready`` low  unchanged
                  meanwhile
Generation, slot  first CTU after release has generation 0  unchanged
                  and no left CTU
``CTRL``,         unchanged, sent to the core again after   reset values, sent to the core
``SEARCH``        release                                   after release, applied from the
                                                            next CTU
``STATUS``,       read as the core's reset values           copied again from the core
counters
``ERROR_STATUS``  flags cleared                             flags kept in the core, read
                                                            again after release
``IRQ_STATUS``    unchanged, no bit set by the reset        ``CTU_DONE`` cleared, ``ERROR``
                                                            and ``PARITY`` follow the flags
                                                            kept in the core
``IRQ_ENABLE``    unchanged                                 cleared
``apb_pready``    unchanged                                 low until the register file is
                                                            out of reset
================  ========================================  ==================================

A reset of one domain never sets an interrupt cause in the other. A CTU that a
core reset aborts is not completed and raises no ``CTU_DONE``. A CTU whose
last word is transferred less than one ``pclk`` period before ``rst_n``
falls may raise no ``CTU_DONE`` either, because the reset can reach the
register side before its completion does. The first source beat can be
accepted at least 132 ``clk`` cycles after ``rst_n`` rises, and about 160 at
the rated clocks, because the configuration that the register file sends
after the release must arrive as well. An APB transfer that starts in the
first ``pclk`` cycle after ``presetn`` rises is held by ``apb_pready`` until
the register file is out of reset, and then completes normally.

6. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the table below.

==================================  ==================================================
Requests                            Outcome
==================================  ==================================================
Source write and candidate read     The write takes the bank. A read that needs a
on one window or source word        source word not yet written waits for it, so a
                                    compare always sees the CTU's own pixels.
Reconstructed write and             The read returns the word from before or from
candidate read on one window        after the write, and the order is free. The
word                                syntax is exact when the reconstruction equals
                                    the source or arrived before the next CTU.
Head read and head write of one     The read for position p returns the write made
index                               for p - 1.
Chain read of an entry still in     The read returns the buffered entry.
the chain word buffer
APB write during a CTU              Applies from the next CTU that starts at least 10
                                    ``pclk`` periods later, section 4.
APB read during a copy from the     Returns the old or the new copy of the whole
core                                register.
Write 1 to ``IRQ_STATUS.CTU_DONE``  The bit stays set.
as a CTU completes
Clear of an error flag as the       The flag stays set.
same error occurs
Two errors within one ``pclk``      Both flags are set and ``IRQ_STATUS.ERROR``
period                              reads 1 until both are cleared.
``RECON_EN`` changed between        Each CTU uses the value that it loaded, for its
CTUs                                own reconstruction.
Source framing error                ``SRC_FRAME`` is set, and the CTUs are formed by
                                    the framing rule.
Reconstructed framing error         ``RECON_FRAME`` is set, and the reconstructions
                                    are formed by the same rule.
==================================  ==================================================

7. Integration
==============

The capture DMA that drives the source stream, the sender of the
reconstructed stream and the entropy coder's input are reset with the core,
and restart at a CTU boundary. The sign-off modes are ``func``, with
``scan_en`` held at 0, and ``shift``, with ``scan_en`` held at 1 and both
clocks at 10 ns in phase.
