.. ===========================================================================
.. specification.rst : Kendang-EMT block specification
.. ===========================================================================

================================
Kendang-EMT block specification
================================

1 Design
========

Kendang-EMT is the equalized eye-mask test engine of one input channel of
the serial-data analysis ASIC. It takes a resampled record from the
acquisition memory controller, equalizes it with a feed-forward equalizer
(FFE) and a decision-feedback equalizer (DFE), recovers the symbol clock with
a decision-directed clock and data recovery loop (CDR), folds every sample
into an eye diagram of 256 rows by 64 columns, and judges each sample
against a mask held in SRAM. Hits are counted per mask region, and every
failing half (section 5.2) leaves a fail record in a log, which the host
drains.

The block is one flat ASAP7 level, ``kendang_emt``, signed off at 1.0 GHz at
the SS corner (0.63 V, 100 C) in two modes, ``func`` and ``shift``. Ports,
packet formats and registers are specified in the interface document.

1.1 Units
---------

The units are listed below in data-flow order. Each is one module.

.. table:: Units

   ====================  ===================  ==========  ===============================================
   Unit                  Module               Clock       Function
   ====================  ===================  ==========  ===============================================
   Record port           ``emt_record_port``  rec         Input register, FIFO write, ready
   Sample FIFO           ``emt_sample_fifo``  rec, core   4 x ``fakeregfile_32x46``, Gray pointers
   Unpacker              ``emt_unpack``       core        FIFO read, packet decode, halves, records
   Configuration         ``emt_config``       core        Tap, gain, fold and control registers
   FFE                   ``emt_ffe``          core        FFE_TAPS UI-spaced taps on 8 lanes
   CDR                   ``emt_cdr``          core        Interpolation, phase detector, loop filter
   DFE                   ``emt_dfe``          core        One-cycle loop deciding 2 symbols, corrections
   Fold                  ``emt_fold``         core        Row and column of every corrected sample
   Mask lane (x8)        ``emt_mask_lane``    core        ``fakeram_256x128`` read, column select
   Hit counter           ``emt_hit_counter``  core        Region counts, failing halves, ``fail_flag``
   Log writer            ``emt_log_writer``   core        Fail records and summaries into two banks
   Log drain             ``emt_log_drain``    core, host  Closed banks into an 8 x 64 flop FIFO
   Host port             ``emt_host_port``    host        Host FIFO read side, output register
   Reset control         ``emt_reset_ctrl``   all         Reset synchronizers and reset sequencing
   ====================  ===================  ==========  ===============================================

Kit macros and cells stand behind the wrappers ``emt_mask_ram``,
``emt_log_ram``, ``emt_fifo_ram``, ``emt_clock_gate``, ``emt_clock_mux``,
``emt_sync`` and ``emt_reset_sync``.

1.2 Memories
------------

The 14 macros are the kit's abstracts. All their signal pins lie on the west
edge on M4, and they block M1 to M4.

.. table:: Macros

   ==================  ======================  =====  ==============  ============  ===========
   Use                 Macro                   Count  Size (um)       Area (um2)    Clocks
   ==================  ======================  =====  ==============  ============  ===========
   Sample FIFO         ``fakeregfile_32x46``   4      6.08 x 16.80    408.6         rec, core
   Mask copy per lane  ``fakeram_256x128``     8      16.72 x 84.00   11,236.0      core
   Log bank            ``fakeram_256x64``      2      16.72 x 42.00   1,404.5       core
   ==================  ======================  =====  ==============  ============  ===========

The kit ships no usable Verilog model of ``fakeregfile_32x46``, so the
project's own model (``rtl/fakeregfile_32x46.v``) is used in simulation. It
writes the bits whose ``wmask_in`` is high on a rising ``wclk`` with
``wen_in`` high, and loads ``rdata_out`` on a rising ``rclk`` with ``ren_in``
high. The read data holds otherwise.

2 Number formats
================

Samples are 10-bit two's complement. All arithmetic below is on signed
integers, and ``>>`` is an arithmetic right shift (rounding toward minus
infinity). ``sat12(v)`` clamps *v* to [-2048, 2047]. For a symbol decision
*d* (0 or 1), ``s(d) = 2d - 1``.

Within a record, samples are numbered *i* = 0, 1, 2, ... in arrival order,
and samples before the record count as 0. Half *n* of a record holds samples
*8n* to *8n+7*, and its lane *p* (0 to 7) holds sample *8n+p*. UI *j* of the
record is decided in half ``floor(j/2)``: symbol A of half *n* is UI *2n*,
and symbol B is UI *2n+1*.

3 Equalization and clock recovery
=================================

3.1 FFE
-------

The FFE has ``FFE_TAPS`` taps (3 to 5, 4 in this design) spaced one UI (four
samples) apart. With taps *c_k* from the FFE register,

    ``y[i] = sat12((sum over k of c_k * x[i - 4k] + 32) >> 6)``

The history of ``4 * (FFE_TAPS - 1)`` samples is zero at the start of each
record.

3.2 Phase and interpolation
---------------------------

Time is counted in 1/64 UI, so sample *i* lies at time *16i*. Each half *n*
has a 6-bit phase column *phi_n*. The decision point of UI *j* lies at

    ``t_dec(j) = 64j - 32 + phi_n``

and its edge point at ``t_edge(j) = t_dec(j) - 32``. The equalized signal is
interpolated linearly between samples:

    ``v(t) = y[a] + (((y[a+1] - y[a]) * f) >> 4)``, with ``a = t >> 4`` and ``f = t & 15``

For symbols A and B of half *n*, ``z_j = v(t_dec(j))`` and
``e_j = v(t_edge(j))``. The window reaches from sample *8n-4* to *8n+6*.

Every sample gets a phase column and a UI. For lane *p* of half *n*:

    ``col_p = (16p - phi_n) & 63`` and ``u_p = (16p - phi_n + 64) >> 6``

Sample *8n+p* belongs to UI *2n + u_p*, where *u_p* is 0, 1 or 2. Column 32
is the decision point and column 0 the edge, so a half of 8 samples spans
parts of three UIs.

3.3 DFE
-------

The DFE taps *h_1* to *h_4* weigh ``H_k = 4 h_k``. The decision of UI *j* is

    ``d_j = 1 if z_j - sum over k of H_k * s(d[j-k]) >= 0, else 0``

with ``d[j] = 0`` for *j* < 0, that is, at the start of every record. The
loop closes in one core cycle. Taps two to four of both symbols use only
registered decisions of earlier halves, and are summed into *z* first. Each
sum is then sliced against both signs of *H_1*. The registered decision of
UI *2n-1* selects the slice of A, and A selects the slice of B. The decision
register is duplicated, so that the resolving selects and the tap sign
selects have separate drivers, and hold padding can be placed on the select
branch alone.

The correction of UI *j* is ``C_j = - sum over k of H_k * s(d[j-k])``. Each
corrected sample takes the correction of its own UI:

    ``yc_p = sat12(y[8n+p] + C(2n + u_p))``

The corrections of UIs *2n*, *2n+1* and *2n+2* are formed once the
decisions of half *n* are registered. UI *2n+2* uses *d(2n+1)* to
*d(2n-2)*.

3.4 Phase detector and loop filter
----------------------------------

The phase detector is an early-late detector on the decisions and the edge
samples:

    ``pd_j = 0 if d_j = d[j-1]; else -s(d_j) if e_j >= 0; else s(d_j)``

With ``P_n = pd(2n) + pd(2n+1)``, the loop filter and phase accumulator of
half *n* are

    ``I_n = sat20(I[n-1] + P_n * K_i)``

    ``R_n = R[n-1] + P_n * K_p + (I_n >> 6)``

The gains are powers of two set by the 4-bit fields ``kp`` and ``ki``. A
field value of 0 opens that path (a gain of 0), and a value *g* from 1 to 15
gives a gain of 2\ :sup:`g-1`. With both fields 0 the phase stays at
``start_phase``, which serves to test the equalizer at a fixed phase.

where ``sat20`` clamps to [-2\ :sup:`19`, 2\ :sup:`19` - 1], ``I[-1] = 0``
and ``R[-1] = start_phase * 1024``. The phase register holds
``Q_n = R_n mod 65536``, whose upper 6 bits are a phase column.

3.5 Loop latency
----------------

The phase of a half comes from the sixth half before it:

    ``phi_n = start_phase`` for *n* < 6, and ``phi_n = Q[n-6] >> 10`` otherwise

This is the CDR loop of 6 cycles (decision at C6, phase detector C7, loop
filter C8, phase accumulator C9, interpolation C4 and C5), within the limit
of 12 that the reference PLL's stability sets. The loop is counted in halves,
not cycles: the accumulator writes *Q_n* into an 8-entry phase table at index
*n* mod 8, and half *n* reads entry *(n-6)* mod 8 when it enters C4. Half
*n-6* always leaves C9 before half *n* enters C4, so a bubble in the pipeline
changes no result.

3.6 Slips
---------

Half *n* slips when ``floor(R_n / 65536)`` differs from
``floor(R[n-1] / 65536)``, and the decision grid then moves by one UI. The
DFE and the counters go on without change, so one UI is left out (phase
moving later) or decided twice (phase moving earlier), and the first
decisions after the slip are fed back one UI out of place. The fold uses the
new phase at once. Each half that slips adds one to the slip count.

4 Fold and mask
===============

4.1 Fold
--------

Each corrected sample is mapped to a row and a column. With ``G`` the
unsigned ``row_gain``,

    ``row_p = clamp(((yc_p * G) >> 8) + 128, 0, 255)``

and the column is *col_p* of section 3.2.

4.2 Mask lookup
---------------

Lane *p* reads row *row_p* of its own copy of the mask and takes the 2-bit
region code of column *col_p*:

    ``region_p = mask[row_p][2 col_p + 1 : 2 col_p]``

5 Judging and counting
======================

5.1 Judged halves
-----------------

Half *n* is judged when ``2n >= settle_ui``. Halves before that, while the
CDR settles, leave no hit, fail record or ``fail_flag`` pulse, and are not
counted.

5.2 Hits and fails
------------------

A judged half that holds a sample with a region code other than 0 is a
failing half.

.. table:: Counts

   ==================  =====  ==================================================
   Count               Bits   Increment
   ==================  =====  ==================================================
   ``hits_1``          30     Judged samples in region 1
   ``hits_2``          30     Judged samples in region 2
   ``hits_3``          30     Judged samples in region 3
   ``judged``          16     Judged halves
   ``slips``           14     Halves with a slip (3.6), judged or not
   ``fails_dropped``   30     Fail records not logged (6.2)
   ``replaced``        16     Summaries overwritten (6.3)
   ``beats_dropped``   16     Beats of type 00 or 11
   ==================  =====  ==================================================

All counts are running totals from the core reset, so the figures of one
record are the difference between two summaries. ``beats_dropped`` counts a
beat of type 00 or 11 when the unpacker reads it. A summary counts the
dropped beats read before the record's last half and in the first 14 of the
16 idle cycles after it (section 7). Those read in the last two idle cycles
count in the next summary. A configuration write that aborts a record waits
in the unpacker behind the tail, so the dropped beats behind it also count in
the next record's summary. The record number counts records started since
the core reset, the first being 0.

5.3 Fail flag
-------------

``fail_flag`` is high for exactly one core cycle for each failing half, at
a fixed latency after the half leaves the unpacker's C1 register (section
8). It comes from a register placed at the east edge.

6 Log
=====

6.1 Banks
---------

The log has two banks of 256 words, used alternately. A bank is open (taking
records), closed (waiting or draining) or empty. After the core reset, bank 0
is open and both are empty. A bank counts as full at 252 words, so that an
open bank always has room for one summary of four words.

6.2 Fail records
----------------

A failing half writes one fail record into the open bank. When the bank
reaches 252 words it closes, and the other bank opens if it is empty. With
no bank open, the fail record is dropped and counted, and hit counting goes
on.

Fail records reach the bank through a queue of eight entries, which waits
while a summary is written (6.3). The worst case is a summary that waited
for a bank and is written when a bank opens inside a record. It holds the
queue for four cycles while one fail record is queued and one more arrives
in every cycle, so the queue needs five entries. A full queue still takes a
record in a cycle that pops one. A record lost to a full queue would be
counted in ``fails_dropped``, and this never occurs at the depth of eight.

6.3 Summaries
-------------

At each record end the four summary words are written after the record's
fail records. With a bank open they go into it. If that bank is then full it
closes as above. Otherwise, if the other bank is empty, the bank closes and
the other opens. If the other bank is not empty, a close is left pending,
and the open bank closes as soon as the other bank has been drained.

With no bank open, the summary waits in a summary register. A later summary
replaces it and adds one to ``replaced``. Its totals include everything that
the replaced one held. The counts ``fails_dropped`` and ``replaced`` of a
summary are taken when it enters the summary register, so a replacing
summary already counts the replacement that it makes. When a bank has been drained and opens, a waiting
summary is written into it first, and a close is left pending as above.

6.4 Drain
---------

Closed banks are drained in the order in which they closed, word by word
from address 0, into an 8-word flop FIFO toward ``host_clk``. The drain
writes at most one word every two core cycles, and only while the FIFO has
room as seen through the synchronized host read pointer. A bank is drained,
and empty, on the ``core_clk`` edge that writes its last word into the FIFO,
and it can open again on that edge. Bank write and drain never address the
same bank.

7 Records and configuration
===========================

The unpacker reads the sample FIFO. A sample beat is split into two halves,
samples 0 to 7 first, in two core cycles. A configuration beat takes one
cycle, except a mask-row write, which takes two: the write-data register
loads on the first edge and the macros write on the second, so the data
never changes on an edge where the macros write.

The first sample or configuration beat after a record ends waits in the
unpacker until no valid half or end marker of that record is left in stages
C1 to C16, and the pipeline clock gate follows the same condition.
Configuration writes therefore never change the settings under the tail of
a record, and a mask write never meets a lane read. A record end also
reaches the log writer at least 15 cycles before the first fail record of
the next record, so with a bank open its four summary words are written
first. A summary that waits for a bank is written when a bank opens (6.3),
which can be inside a later record. An
aborted record (a configuration write inside a record, or a reset of the
record side) ends with an end marker that travels the pipeline without
samples.

The next record's first half enters the half bus 17 core cycles after the
previous record's last half, or after its end marker if it was aborted,
which leaves 16 idle cycles. Each configuration write between the two
records adds one cycle, or two for a mask-row write. Beats of type 00 and 11
do not wait. They are read during the idle cycles, so up to 16 of them ahead
of the first configuration write cost nothing, and each further one adds a
cycle.

At a record start the FFE history, the decisions, the phase table, the
integrator and the phase accumulator take the values of section 3, and the
half index restarts at 0.

8 Core pipeline
===============

The core pipeline moves one half per cycle. A valid bit travels with every
stage, and a bubble is an invalid cycle. The FFE history, the decisions, the
interpolation window and the CDR state advance only on valid halves. The
table gives the register that each stage loads at its end.

.. table:: Pipeline stages

   =========  ==================================================================
   Stage      Work
   =========  ==================================================================
   C0         FIFO read enable, one word per two cycles for samples
   C1         Macro read data, header decode, half selected onto the half bus
   C2         FFE products, taps Booth-recoded
   C3         FFE sum, rounding and saturation to 12 bits
   C4         Phase table read, window select, samples and slopes at the
              decision and edge points
   C5         Interpolated levels of A and B (in units of 4 LSB), edge signs
   C6         DFE loop decides A and B
   C7         Phase detector sum P and P times K_i; tap sums of UIs 2n to 2n+2
   C8         Integrator I_n and P times K_p; tap sum chosen for each lane
   C9         Phase accumulator Q_n into the phase table, corrected samples,
              slip
   C10        Fold: row before clamping, and column, of each lane
   C11        Row clamped, lane address registered, judged flag
   C12        Mask read
   C13        Region code of each lane registered
   C14        Hits and fail of the half
   C15        Fail record
   C16        Running totals and record end, ``fail_flag`` register
   =========  ==================================================================

A beat accepted while the sample FIFO is empty and the unpacker is idle is
written into the FIFO on the next ``rec_clk`` edge. Its first half reaches
the half bus on the fourth ``core_clk`` edge after that write, or on the
fifth when the write pointer's synchronizer resolves late. A half on the
half bus in cycle *t* raises ``fail_flag`` in cycle *t+15*.
The DFE loop, from the decision registers back to themselves, holds no
adder: the sums of taps two to four for every set of earlier decisions are
formed from the configuration and registered, and both symbols are compared
against all of them before the loop.

9 Clocks and resets
===================

9.1 Clocks
----------

.. table:: Clocks

   =============  ===========  ==============  ==================================================
   Clock          Period (ns)  Modes           Source
   =============  ===========  ==============  ==================================================
   ``core_clk``   1.000        func            Chip PLL
   ``rec_clk``    1.876        func            Memory controller data clock, asynchronous
   ``host_clk``   4.000        func            Host, asynchronous
   ``scan_clk``   10.000       shift           Test clock, drives all three trees
   =============  ===========  ==============  ==================================================

An ``emt_clock_mux`` at the root of each functional tree selects
``scan_clk`` when ``scan_mode`` is high.

9.2 Crossings
-------------

.. table:: Crossings

   ==============================================  ==========================================
   Crossing                                        Scheme
   ==============================================  ==========================================
   Sample FIFO pointers, rec to core, core to rec  Gray pointers, two-flop synchronizers
   Host FIFO pointers, core to host, host to core  Gray pointers, two-flop synchronizers
   FIFO words (macro and flop storage)             Qualified by the synchronized pointers
   Resets and reset copies                         ``emt_reset_sync`` or ``emt_sync`` per domain
   ==============================================  ==========================================

9.3 Resets
----------

Each reset is synchronized in its own domain by ``emt_reset_sync``, which
asserts asynchronously and releases after two edges. All other flops have a
synchronous reset, so every one of them can be a scan flop.

A FIFO whose sides lie in two domains is reset as a whole when either side
is reset. A port drops its handshake at once, asynchronously, when its own
domain's reset asserts. A reset of another domain closes the port on an edge
of the port's own clock, through a two-flop synchronizer, so that the
neighbour never sees a handshake change between its edges.

The two sides of a FIFO need not leave reset together. After a core reset
the record side of the sample FIFO can be released up to one core cycle
before the core side, because ``rec_side_rst_n`` rises on the second
``rec_clk`` edge after the release while ``sample_read_rst_n`` rises on the
third ``core_clk`` edge. The record port's ready register, which is reset
with the record side, keeps ``rec_in_ready`` low for one more ``rec_clk``
cycle, so no beat is accepted until both sides are out of reset. The host
port and the host side of the log FIFO are released on the second
``host_clk`` edge after the release, more than 4 ns after it, so at the rated
clocks they follow the core side, which leaves reset on the third
``core_clk`` edge.

9.3.1 Core reset sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 20 ``core_clk`` cycles with
``core_clk`` running, and each release must last at least three cycles
(interface, section 5.1). The synchronizer asserts at once and the core
stops reading the sample FIFO and writing the host FIFO. A delay line then
counts ``core_clk`` edges while the synchronizer is low, and the reset of
the core logic and of the core side of both FIFOs is asserted on the
sixteenth, so that their flops are first cleared on the seventeenth. The
ports follow ``core_rst_n`` alone, through their two-flop synchronizers.

The sequence is timed by the edges at which the synchronizer output is low,
counted from the first edge after the assertion. The table gives the events
for a pulse of N core cycles, N of 20 or more.

.. table:: Core reset sequence for a pulse of N cycles

   ==============================================  ==============================================
   Event                                           Edge
   ==============================================  ==============================================
   Core stopped, fail flag low                     Edge 1
   Ports closed                                    Second or third own edge after the assertion
   Core logic and FIFO core side resets asserted   Edge 16
   Synchronizer released                           Edge N + 2
   Ports open again                                Second or third own edge after the release
   Core logic reset released                       Edge N + 3
   Core logic edges in reset                       N - 13
   ==============================================  ==============================================

A pulse of 13 cycles or less, or one that comes and goes while ``core_clk``
is stopped, resets the port sides of both FIFOs and never their core sides.
An assertion before edge N + 3 clears the synchronizer at once and keeps the
core logic in reset, while the ports follow the short release and can open.
Hence the two rules.

The delay line has no reset. It fills with ones while the synchronizer is
low and clears once the synchronizer is released, so any core reset of the
required length flushes its power-up state.

Every clock gate is forced on while a reset that reaches its flops is
asserted, cross-side copies included, so that synchronous resets take effect
in gated logic.

10 Scan and clock gating
========================

Flops are mapped to ``DFFHQNx1`` and swapped to ``SDFHx1`` after floorplan.
Eight chains of about equal length are stitched by location. Each chain
passes rec, then core, then host flops, with a ``DLLx1`` lockup latch at each
change of tree. Reset synchronizers and synchronizer stages are not in a
chain.

Clock gates (``emt_clock_gate``, an ICG whose test enable is ``scan_en``)
gate the configuration registers by register, the FFE, CDR, DFE and fold
pipeline between records, and the log writer and drain when idle.

In shift mode every macro's enables are held inactive by ``scan_mode``, so
shifting never writes a macro.

11 Floorplan
============

11.1 Outline
------------

The outline is sized from the synthesized netlist at 56% utilization, with
every flop counted at the area of its scan flop and the lockup latches
added. The derivation below is that of run P3, which the flow's outline step
repeats on every synthesis.

.. table:: Outline derivation (run P3)

   =====================================  ========  ============
   Item                                   Count     Area (um2)
   =====================================  ========  ============
   Standard cells, as synthesized         48,613    5,842.9
   Flops counted as ``SDFHx1``            5,037     +367.2
   Lockup latches ``DLLx1``               16        +3.5
   Macros                                 14        +13,048.9
   Counted area                                     19,262.5
   Core at 56%, sides on 2.16 um steps              34,618.8
   =====================================  ========  ============

The core is 228.96 x 151.20 um (1.514:1), which gives 55.64% utilization,
and the die is 233.28 x 155.52 um. The sides are multiples of 2.16 um, the
least common step of the rows and the M4 tracks.

11.2 Placement of the macros
----------------------------

The data flow runs from west to east. The eight mask copies stand in four
facing pairs along the north edge, flush with it and with the east edge, and
the west macro of each pair is mirrored so that both face the channel
between them. The five channels (one in each pair and one in front of the
FIFO) are 17.82 um wide, above the 14 um that the column select and fold
registers of two lanes need. The four FIFO macros form a column flush with
the west edge at mid-height, mirrored so that their pins face east toward
the record port and the unpacker. The two log banks are a facing pair flush
with the south and east edges, with a 14 um channel between them. Every
macro keeps a halo of 2 um, and every macro edge lies on a core edge or
faces a channel, so no row under 14 um is left without taps.

11.3 Pins
---------

The record link and ``rec_clk`` are on the west edge on M4, split above and
below the FIFO column beside the slices that store each half of the beat.
The host link, ``host_clk`` and ``fail_flag`` are on the east edge on M4.
``core_clk``, the resets and the scan ports are on the south edge on M5.

12 Power
========

The grid has the cell rails on M1 and M2, straps on M5, M6 and M7, and a
mesh of 1.6 um straps on M8 and M9, which carry supply only. M5 straps cross
every macro's M4 supply bars at a 2.7 um pitch, half that of M6, so that at
least two strap pairs cross each 6.08 um FIFO macro. The supply is fed from a bump map of 40 um
pitch in both directions, VDD and VSS alternating, and each bump is taken as
its 16 um pad, with source points on every M9 strap under it. The macro
power is that of the requirements, 31 mW in all. Static IR drop must stay
within 3% of the supply on each rail.

13 Timing budgets
=================

At SS, a core stage has 1000 ps less 30 ps of uncertainty and the 5% derate
on cells, nets and the uncommon clock path, which leaves about 850 ps for
clock-to-output, logic and setup. A mask read is about 240 ps to the macro
output with its 10% derate, followed by the column select, so the read and
the select take a stage each. ``fail_flag`` has 470 ps from its register's
clock to the port, so that register sits at the east edge. Each functional
tree keeps skew within 80 ps and insertion delay within 350 ps over all its
sinks, macro clock pins included, at every corner, and the macro clock pins
are tapped from the register tree after it is built.

Crossings and asynchronous inputs are bounded by a maximum delay of 1000 ps
that ignores clock latency, with hold removed. A scan lockup latch opens on
the falling edge of its launching tree, so its path to the next tree's scan
input is bounded at 2000 ps. In shift mode every port has 4.0 ns of the
10 ns scan period.
