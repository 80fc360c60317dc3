.. ===========================================================================
.. interface.rst : Kendang-EMT ports, formats and registers
.. ===========================================================================

==============================
Kendang-EMT interface
==============================

1 Ports
=======

Kendang-EMT (top level ``kendang_emt``) has three functional clock domains
and a test clock. Every functional port is registered inside the block, and
every port is timed against the clock named in the table below.

.. table:: Functional ports

   ====================  =====  ========  ===========  ================================================================
   Port                  Dir    Width     Clock        Function
   ====================  =====  ========  ===========  ================================================================
   ``core_clk``          in     1         --           Core clock, 1.000 ns, from the chip PLL
   ``rec_clk``           in     1         --           Record link clock, 1.876 ns
   ``host_clk``          in     1         --           Host link clock, 4.000 ns
   ``core_rst_n``        in     1         async        Core reset, active low
   ``rec_rst_n``         in     1         async        Record link reset, active low
   ``host_rst_n``        in     1         async        Host link reset, active low
   ``rec_in_data``       in     184       rec_clk      Record link beat (section 2)
   ``rec_in_valid``      in     1         rec_clk      Beat valid
   ``rec_in_ready``      out    1         rec_clk      Beat accepted when valid and ready are high
   ``host_out_data``     out    64        host_clk     Log word (section 4)
   ``host_out_valid``    out    1         host_clk     Word valid
   ``host_out_ready``    in     1         host_clk     Word taken when valid and ready are high
   ``fail_flag``         out    1         core_clk     High for one cycle per failing half (specification, section 5.3)
   ====================  =====  ========  ===========  ================================================================

No clock may run faster than the period given in the table. Section 5.1
gives the limits that a core reset sets on the clocks.

The test ports below are tied or unread in the RTL and are connected when the
scan chains are stitched.

.. table:: Test ports

   ====================  =====  ========  ==============================================================
   Port                  Dir    Width     Function
   ====================  =====  ========  ==============================================================
   ``scan_clk``          in     1         Shift clock, 10.000 ns, drives all three trees in shift
   ``scan_mode``         in     1         Selects ``scan_clk`` at each tree root and disables macros
   ``scan_en``           in     1         Shift enable of every scan flop and clock gate
   ``scan_in``           in     8         Chain inputs
   ``scan_out``          out    8         Chain outputs, low in the RTL; undefined in functional mode
   ====================  =====  ========  ==============================================================

In functional operation ``scan_mode`` and ``scan_en`` must be low.

2 Record link
=============

2.1 Handshake
-------------

A beat is transferred on a rising edge of ``rec_clk`` where ``rec_in_valid``
and ``rec_in_ready`` are both high. ``rec_in_ready`` is the output of a
register, ANDed with the reset state of the block (section 5). The sender may
hold ``rec_in_valid`` high with the same data for any number of cycles, and
the block may lower ``rec_in_ready`` at any time.

2.2 Beat format
---------------

Each beat is one of two packet types, given by bits 183:182.

.. table:: Beat fields

   =========  ===================================  ===================================
   Bits       Sample beat (type ``01``)            Configuration write (type ``10``)
   =========  ===================================  ===================================
   183:182    ``01``                               ``10``
   181        Last beat of the record              0
   180:176    0                                    0
   175:160    0                                    Register or mask-row address
   159:128    Samples (see below)                  Not used
   127:0      Samples (see below)                  Write data
   =========  ===================================  ===================================

Sample *k* (0 to 15) of a beat is ``rec_in_data[10k+9:10k]``, a 10-bit two's
complement value. Sample 0 is the oldest. Beats of type ``00`` and ``11`` are
dropped and counted in the summary (section 4.3). Bits shown as 0 are not
checked.

2.3 Records
-----------

A record is a run of sample beats. A sample beat starts a new record when the
beat accepted before it, not counting beats of type 00 and 11, was a
configuration write or the last beat of a record, or when no such beat has
been accepted since the core reset ended or since a record was aborted. A
record ends with its last beat (bit 181 set), or is aborted by a reset
(section 5). Configuration writes between records take effect for the next
record. A configuration write inside a record (after a sample beat without
bit 181) ends that record as aborted and then takes effect.

2.4 Rate
--------

The core consumes one sample beat every two core cycles and one
configuration beat every core cycle, except mask-row writes, which take two.
After a record's last beat, the next sample or configuration beat waits
while the record's tail leaves the pipeline. The specification, section 7,
gives the cost of that wait.
At 533 MHz the link can deliver 6.6% more sample beats than the core
consumes, so the sample FIFO fills and ``rec_in_ready`` then falls for one
``rec_clk`` cycle in about fifteen. Once the FIFO has filled, a record that
holds no beat of type 00 or 11 is processed at 8 samples (2 UI) per core
cycle with no bubble. Each such beat inside a record costs one core cycle.

3 Configuration registers
=========================

3.1 Address map
---------------

Configuration writes carry a 16-bit address. A write to an address that is
not listed changes no register, but it still ends a record in progress as
aborted, as any configuration write does (section 2.3). Data bits outside the
listed fields are ignored. All registers are write-only over the link, and
every field takes effect at the start of the next record.

.. table:: Address map

   ==================  ============  ==========================================
   Address             Name          Content
   ==================  ============  ==========================================
   ``0x0000``          FFE           FFE taps (3.2)
   ``0x0001``          DFE           DFE taps (3.3)
   ``0x0002``          CDR           Loop gains, start phase, settling length
   ``0x0003``          FOLD          Row gain
   ``0x0100-0x01FF``   MASK          Mask row ``address[7:0]``, all eight copies
   ==================  ============  ==========================================

3.2 FFE register
----------------

The FFE register holds ``FFE_TAPS`` signed 8-bit taps with 6 fractional bits
(64 is a gain of 1.0). Tap *k* is in data bits ``8k+7:8k``. Bits above the
last tap are ignored.

.. table:: FFE fields

   ==========  ========  =======  ========================================
   Bits        Field     Reset    Function
   ==========  ========  =======  ========================================
   7:0         ``c0``    64       Cursor tap, sample n
   15:8        ``c1``    0        Tap at n - 4 (one UI earlier)
   23:16       ``c2``    0        Tap at n - 8
   31:24       ``c3``    0        Tap at n - 12
   39:32       ``c4``    0        Tap at n - 16, present when FFE_TAPS = 5
   ==========  ========  =======  ========================================

3.3 DFE register
----------------

The DFE register holds four signed 8-bit taps. A tap weighs 4 LSB of the
equalized sample, so tap value *h* corrects by *4h*.

.. table:: DFE fields

   ==========  ========  =======  ========================================
   Bits        Field     Reset    Function
   ==========  ========  =======  ========================================
   7:0         ``h1``    0        First post-cursor
   15:8        ``h2``    0        Second post-cursor
   23:16       ``h3``    0        Third post-cursor
   31:24       ``h4``    0        Fourth post-cursor
   ==========  ========  =======  ========================================

3.4 CDR register
----------------

.. table:: CDR fields

   ==========  ===============  =======  ==================================================
   Bits        Field            Reset    Function
   ==========  ===============  =======  ==================================================
   3:0         ``kp``           4        Proportional gain: 0 is off, g is 2^(g-1)
   7:4         ``ki``           0        Integral gain: 0 is off, g is 2^(g-1)
   13:8        ``start_phase``  32       Phase column at the start of a record
   31:16       ``settle_ui``    0        UIs at the start of a record that are not judged,
                                         rounded up to an even number (specification,
                                         section 5.1)
   ==========  ===============  =======  ==================================================

3.5 FOLD register
-----------------

.. table:: FOLD fields

   ==========  ===============  =======  ========================================
   Bits        Field            Reset    Function
   ==========  ===============  =======  ========================================
   7:0         ``row_gain``     32       Row scale G, unsigned, a gain of G/256
   ==========  ===============  =======  ========================================

3.6 Mask rows
-------------

A write to address ``0x0100 + r`` loads data bits 127:0 into mask row *r* of
all eight copies. Column *c* (0 to 63) of the row holds its 2-bit region code
in bits ``2c+1:2c``. Region 0 is the open eye, and regions 1 to 3 are the
mask regions. The mask content is undefined after power-up and is not changed
by any reset, so the mask must be loaded before the first record.

4 Host link
===========

4.1 Handshake
-------------

A word is transferred on a rising edge of ``host_clk`` where
``host_out_valid`` and ``host_out_ready`` are both high. ``host_out_valid``
is the output of a register, ANDed with the reset state of the block
(section 5). Once valid is high, the word stays unchanged until it is taken,
unless a reset intervenes.

4.2 Fail record
---------------

Every judged half with at least one sample in a mask region produces one fail
record. Fail records leave in the order of the halves that made them.

.. table:: Fail record

   =========  ===============  ===========================================================
   Bits       Field            Content
   =========  ===============  ===========================================================
   63:62      ``type``         ``01``
   61:46      ``record``       Record number (4.3), modulo 2\ :sup:`16`
   45:22      ``half``         Index of the half within the record, modulo 2\ :sup:`24`
   21:6       ``regions``      Region code of lane *p* in bits ``2p+7:2p+6``
   5:0        ``phase``        Phase column of the half
   =========  ===============  ===========================================================

4.3 Summary
-----------

At the end of every record, aborted or not, four summary words follow the
record's fail records through the log. The counts are running totals since
the core reset, modulo the width of their field.

.. table:: Summary words

   ======  =========  ===================  =====================================================
   Word    Bits       Field                Content
   ======  =========  ===================  =====================================================
   0       63:62      ``type``             ``10``
   0       61:60      ``word``             0
   0       59:44      ``record``           Record number; the first record after reset is 0
   0       43         ``aborted``          The record ended by a reset or a configuration write
   0       42:32      --                   0
   0       31:16      ``replaced``         Summaries overwritten before they were logged
   0       15:0       ``beats_dropped``    Beats of type ``00`` and ``11``
   1       63:62      ``type``             ``10``
   1       61:60      ``word``             1
   1       59:30      --                   0
   1       29:0       ``fails_dropped``    Fail records dropped with both banks closed
   2       63:62      ``type``             ``10``
   2       61:60      ``word``             2
   2       59:30      ``hits_1``           Samples in region 1, low 30 bits
   2       29:0       ``hits_2``           Samples in region 2, low 30 bits
   3       63:62      ``type``             ``10``
   3       61:60      ``word``             3
   3       59:30      ``hits_3``           Samples in region 3, low 30 bits
   3       29:16      ``slips``            CDR slips (specification, section 3.6), low 14 bits
   3       15:0       ``judged``           Judged halves, low 16 bits
   ======  =========  ===================  =====================================================

5 Resets
========

5.1 Port state in reset
-----------------------

A port never completes a transfer while the logic behind it is in reset.

.. table:: Port behavior in reset

   ====================  ==================  =================================================================
   Reset asserted        Port                Behavior
   ====================  ==================  =================================================================
   ``rec_rst_n``         ``rec_in_ready``    Falls at once, asynchronously, and stays low until the
                                             record side and the core side of the sample FIFO are both released.
                                             At the rated clocks it rises again on the fifth or sixth
                                             ``rec_clk`` edge after ``rec_rst_n`` is released, and up to one
                                             edge later for each synchronizer that resolves late.
   ``core_rst_n``        ``rec_in_ready``    Falls on the second or third ``rec_clk`` edge after the reset
   ``core_rst_n``        ``host_out_valid``  Falls on the second or third ``host_clk`` edge after the reset
   ``host_rst_n``        ``host_out_valid``  Falls at once, asynchronously, and stays low until both sides of
                                             the host FIFO are released
   ``core_rst_n``        ``fail_flag``       Low on the first ``core_clk`` edge of the reset
   ====================  ==================  =================================================================

``core_rst_n`` is applied to the core logic 16 ``core_clk`` cycles after it is
asserted, which is after both neighbouring ports have closed in their own
clocks. In those 16 cycles the core reads no beat and sends no log word. The
neighbouring domains never see an edge of the core reset that is not aligned
to their own clock.

``core_rst_n`` must be held low for at least 20 ``core_clk`` cycles with
``core_clk`` running, and each release must last at least three
``core_clk`` cycles, so that the core logic has left reset before the next
assertion. From the assertion until the core logic has left reset,
``rec_clk`` and ``host_clk`` must keep running with a period shorter than
7.0 ns. A pulse of 13 cycles or less, or one while ``core_clk`` is stopped,
resets the port sides of both FIFOs and never their core sides. The
specification, section 9.3.1, gives the sequence.

5.2 Outcome of each reset alone
-------------------------------

The outcome of a reset asserted alone, in the middle of traffic, is given
below. After any reset ends, the first beat or word offered is accepted
normally, as the first of a new stream.

.. table:: Reset outcomes

   ====================  ==========================================================================
   Reset                 Outcome
   ====================  ==========================================================================
   ``rec_rst_n``         The sample FIFO is emptied. Beats that the unpacker has not yet taken,
                         including one waiting in it behind a record's tail, are lost. A sample
                         beat whose first half has entered the half bus is processed whole.
                         A record in progress ends as aborted, with its summary. Configuration,
                         counts and the log are kept.
   ``core_rst_n``        Everything in the core is cleared: configuration to reset values, counts,
                         record number, both log banks and the host FIFO. Both FIFOs are emptied.
                         The mask keeps its content.
   ``host_rst_n``        The host FIFO is emptied. Its words, the word in the output register and
                         a word that the log drain has read from its bank but not yet written are
                         lost, at most nine words in all. The drain then goes on with the word
                         after them in its bank. Counts and the log are kept.
   ====================  ==========================================================================

6 Requests that meet
====================

The cases where two requests meet on one resource, and their outcome, are
listed below.

.. table:: Ordering rules

   =============================================  ===============================================================
   Case                                           Outcome
   =============================================  ===============================================================
   Any sample or configuration beat               Behind a record's tail, the beat waits until no valid half of
                                                  the record is left in the core pipeline, so the whole record
                                                  uses the old settings.
   Mask-row write against a lane read             Cannot occur, by the rule above. A mask write takes two core
                                                  cycles, and its data never changes on the write edge.
   Fail record against the bank being drained     Cannot meet: records are written only into the open bank, and
                                                  only closed banks are drained.
   Fail record with both banks closed             Dropped and counted in ``fails_dropped``. Hit counting goes on.
   Summary with both banks closed                 Held in a summary register until a bank opens. A later summary
                                                  replaces it, and ``replaced`` counts the loss. The totals of the
                                                  later summary include everything, so no count is lost.
   Record end with the other bank not yet empty   The open bank stays open and is closed as soon as the other
                                                  bank has been drained.
   Reset against traffic                          Section 5.
   =============================================  ===============================================================
