.. ===========================================================================
.. hold_report.rst : hold closure of the routed block
.. ===========================================================================

=======================
Kendang-EMT hold report
=======================

1 Block
=======

This report gives the hold figures of ``kendang_emt`` in release 1.1. The
current design, release 1.1's RTL with two faults mended, was laid out by
run F7, whose hold figures are in its run record (``runs/f7_mended_rtl.rst``)
and not yet in this report. Release 1.1's database is run F6 (``make
signoff`` of commit ``22d79b5`` from an empty build folder, signed off on commit ``2f60916``), which recovers
most of release 1.0's hold buffer area (run F3, commit ``384eef3``). Run F4
(commit ``878f4bd``) was the first full run of the same hold flow; its
sign-off failed on faults since fixed (``runs/f4_release_1_1.rst``). Every
figure is from run F6 unless it names another run, and is measured on the
routed database with extracted parasitics, at SS (0.63 V, 100 C), TT and
FF, with 5% OCV and 10% on the typical-only macro views.

Flat timing at a top can read hold inside a block 4 to 6 ps worse than the
block alone (the sign-off command's closing notes, section asap7). The block
keeps that margin itself: the timing ECO repairs hold to 7 ps on the routed
SPEF, and sign-off must read at least +6.0 ps in both modes at every corner.

Hold is repaired in three places. Once the clock tree is built, the scan
chains are ordered again by the tree's arrivals (section 5), and the tree
step repairs hold at SS, TT and FF together, after setup, with an 11 ps
margin on estimated wires. Global routing repairs again on its own
estimates with the same margin. The margin is the ECO's 7 ps plus the 95th
percentile of the estimate's error at the scan inputs, measured on run F3
(run record H1). The timing ECO then reads the routed SPEF, removes the hold
buffers whose removal keeps every endpoint at or above 7 ps at every corner,
puts one BUFx2 before each endpoint under 7 ps, and routes, extracts and
times the design again until no endpoint is under 7 ps.

2 Hold buffers
==============

The hold cells are the resizer's ``hold*`` buffers and the ECO's
``eco_hold_*`` buffers. Each is given the first cause that its fan-out
meets: a scan input or lockup latch (scan shift), a macro input pin, a
register clocked by another tree than a register in its fan-in
(cross-domain), or none of these (other). A buffer counts as needed at a
corner where the worst hold slack through it, in either mode, less its own
delay is negative. The budget is 10% of the standard-cell area.

.. table:: Hold buffer area by cause, run F6 (um2)

   =======================  =======  =====  ============  ============  ============
   Cause                    Buffers  Area   Needed at SS  Needed at TT  Needed at FF
   =======================  =======  =====  ============  ============  ============
   Cross-domain             149      10.9   0.0           0.0           4.1
   Macro pin                697      50.8   0.0           0.0           30.5
   Scan shift               41       3.0    0.0           0.1           0.8
   Other                    345      25.2   0.0           0.1           6.1
   Total                    1,232    89.8   0.0           0.2           41.4
   Budget (10% of 6,395.6)  --       639.6  --            --            --
   =======================  =======  =====  ============  ============  ============

Of these, 18 buffers (1.3 um2) come from the timing ECO. The same cells are
counted at every corner, so the area does not change with the corner, and
only the needed share does. Release 1.0 carried 4,462 buffers of 325.3 um2
(4.91% of 6,627.7 um2), as the table below compares.

.. table:: Hold buffer area by cause, runs F3, F4 and F6 (um2)

   ============  ====================  ====================  ====================
   Cause         F3, buffers and area  F4, buffers and area  F6, buffers and area
   ============  ====================  ====================  ====================
   Cross-domain  169, 12.3             154, 11.2             149, 10.9
   Macro pin     657, 47.9             807, 58.8             697, 50.8
   Scan shift    3,030, 220.9          43, 3.1               41, 3.0
   Other         606, 44.2             331, 24.1             345, 25.2
   Total         4,462, 325.3          1,335, 97.3           1,232, 89.8
   ============  ====================  ====================  ====================

The scan links lost almost all of their buffers. In F3 the chains ran by
location across leaves of the tree, and a link whose capture flop sat on a
later leaf than its launch flop needed up to eight buffers. With the chains
ordered by the tree's arrivals (section 5) and the 11 ps margin, a link
between two flops of one leaf has 12.7 ps or more at FF on its own (run
record H1). The macro pins' count rose from 657 in F3 to 697 in F6 (807 in
F4), where the wire estimate errs most (16 ps at the 95th percentile, record
H1). A buffer takes the first cause that its fan-out meets, scan shift
before macro pin, so in F3 a buffer that fed both a scan input and a macro
pin counted as scan shift. How much of the rise comes from that, and how
much from the new chain order, was not traced. F6 has fewer buffers than F4
from global routing (58 against 111) and from the ECO (18 against 67).

The script also lists the area inside "other" by the register that each
buffer feeds first, and the table below groups those registers by name (FF
table of the same run).

.. table:: Other, by unit, run F6

   ============================================================================  =======  ==========
   Registers fed first                                                           Buffers  Area (um2)
   ============================================================================  =======  ==========
   Record link inputs (``record_port.write_data``)                               195      14.2
   Index and phase pipelines (``*.index*``, ``*.phase*``)                        80       5.8
   Mask lane rows and columns (``lanes[*].mask_lane``)                           30       2.2
   Sample delay lines (``dfe.samples_c6_q``, ``cdr.samples_c4_q``)               18       1.3
   Configuration registers (``cfg_dfe_taps``, ``cfg_start_phase`` and others)    7        0.5
   Synchronizer stages (``rec_reset_sync``)                                      2        0.1
   Fold columns, record ends, aborts and host port                               13       0.9
   ============================================================================  =======  ==========

The record port's share pads the ``rec_in_*`` inputs, whose minimum input
delay is 0 against the mean clock arrival at the port registers. The sample
delay lines and index pipelines carry samples and their indices from stage
to stage of the FFE, CDR and DFE, register to register with little logic
between them.

3 Worst hold paths
==================

The tables give the worst hold slack of each mode at each corner. SS, TT
and FF come from the sign-off command, and TT also from the own script
``scripts/tt_hold.tcl``. In run F6 both modes have the same worst path at
each corner: at SS and TT a scan link between two core flops, into the scan
input of ``cdr.slope_c4_q[23]``, and at FF a write data pin of the west log
bank, as in F3 (``runs/f6_worst_paths.txt``).

.. table:: Worst hold slack, run F6

   ===============  =========  =========  ==============================================================
   Corner           func       shift      Worst endpoint, both modes
   ===============  =========  =========  ==============================================================
   SS               +25.8 ps   +25.8 ps   ``cdr.slope_c4_q[23]`` SI, from ``dfe.index_c7_q[8]``
   TT (sign-off)    +14.7 ps   +14.7 ps   the same
   TT (own script)  +14.74 ps  +14.74 ps  the same
   FF               +7.3 ps    +7.3 ps    ``log_writer.banks[0]`` ``wd_in[30]``, from ``write_data[30]``
   ===============  =========  =========  ==============================================================

.. table:: Worst hold slack, runs F3 and F4

   ======  ========  ========  ===========================================================================
   Corner  F3, both  F4, func  Worst endpoint
           modes     / shift
   ======  ========  ========  ===========================================================================
   SS      +31.5 ps  +28.5 /   F3 ``cdr.integral_q[3]`` SI; F4 func ``record_port.write_data[82]``, shift
                     +28.6 ps  a mask lane column register
   TT      +16.6 ps  +14.5 /   F3 the same as at SS; F4 func ``record_port.write_data[135]``, shift
                     +15.4 ps  ``cdr.index_c4_q[10]``
   FF      +5.6 ps   +7.0 /    F3 ``log_writer.banks[0]`` ``wd_in[40]``; F4 ``lanes[3].mask_lane.row_q[7]``
                     +7.0 ps
   ======  ========  ========  ===========================================================================

The worst path of run F6 at FF, in both modes, is shown below (ns, from
the sign-off report; the clock tree is left out). Where F3's worst path
carried two hold buffers, F6's carries none: the ECO removed them, and the
path keeps +7.3 ps on the wire and the placement buffer alone.

::

   Startpoint: log_writer.write_data[30]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: log_writer.banks[0].ram.macro
             (rising edge-triggered flip-flop clocked by core_clk)
     ...
       0.0181  0.0030  0.1569 ^ log_writer.write_data[30]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0261  0.0380  0.1949 ^ log_writer.write_data[30]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       0.0219  0.0131  0.2080 v _46383_/Y (INVx1_ASAP7_75t_L)
       0.0340  0.0253  0.2334 v place7951/Y (BUFx2_ASAP7_75t_L)
       0.0262  0.0030  0.2363 v log_writer.banks[0].ram.macro/wd_in[30] (fakeram_256x64)
                       0.2363   data arrival time
     ...
               0.0100  0.1855   clock uncertainty
              -0.0065  0.1790   clock reconvergence pessimism
               0.0500  0.2290   library hold time
                       0.2290   data required time
                       0.0073   slack (MET)

4 Exceptions
============

A mask row write loads the write data register on one edge and raises
``we_in`` for the next, so ``wd_in`` never changes on a write edge. The
functional constraints therefore check hold on ``wd_in`` one edge earlier.
In shift mode, ``scan_mode`` holds ``we_in`` and ``ce_in`` of every mask
macro low, which ``tests/formal/mask_scan_gate.sby`` proves, so hold on
``wd_in`` is not checked in that mode.

.. table:: Hold at the mask macros' wd_in pins at FF, run F6

   =====  =====  ================  ==============================================
   Mode   Pins   Worst hold slack  Check
   =====  =====  ================  ==============================================
   func   1,024  +961.4 ps         one edge earlier (multicycle, two-cycle write)
   shift  1,024  not checked       writes blocked by ``scan_mode`` (proof)
   =====  =====  ================  ==============================================

Run F3 read +960.4 ps at the same pins (``scripts/wd_in_hold.tcl``).

5 Scan shift trees
==================

In shift mode ``scan_clk`` reaches all three trees through the root muxes.
The trees were built to different insertion delays, so a chain that passes
from one tree to the next has a lockup latch there. Inside the core tree,
``scan_clk`` spreads over 67 ps at SS; since release 1.1 the chains follow
the tree's leaves (section 2), so the spread costs few scan buffers. The
table gives ``scan_clk``'s insertion delay through each tree, without
derates (``scripts/shift_trees.tcl``).

.. table:: scan_clk insertion delay by tree, run F6, min / mean / max (ps)

   ====  =====================  =====================  =====================
   Tree  SS                     TT                     FF
   ====  =====================  =====================  =====================
   core  334.6 / 350.5 / 401.7  255.8 / 267.9 / 305.9  210.4 / 221.9 / 256.5
   rec   218.9 / 230.1 / 246.5  164.6 / 173.6 / 186.3  133.7 / 141.6 / 152.3
   host  175.7 / 178.1 / 179.8  132.4 / 134.8 / 136.6  107.8 / 110.2 / 112.0
   ====  =====================  =====================  =====================

Run F3 read the same figures within 4.6 ps in every entry.

6 DFE loop
==========

The DFE loop, from the decision and select registers back to themselves,
closes in one core cycle and holds no adder. Hold padding must stay off it.

.. table:: DFE loop setup slack and its neighbours, run F3

   ===============================================  ===============  ===================================
   Figure                                           Value            Source
   ===============================================  ===============  ===================================
   Setup slack at SS / FF, extracted                +449.9 / +693.8  ``scripts/dfe_loop.tcl``
   Worst hold slack into the loop registers, SS/FF  +47.4 / +18.2    ``scripts/dfe_loop.tcl``
   Setup slack before and after hold repair         +458.9 / +458.9  tree step, estimated wires, SS
   Worst hold slack in the design, SS / FF          +31.5 / +5.6     sign-off
   ===============================================  ===============  ===================================

All figures are in ps. The loop's setup slack did not move when hold was
repaired, so the repair put no delay into the loop, and the hold paths into
its registers keep 18.2 ps at FF.

In run F6 the same script read +449.7 ps of setup slack on the loop at SS
and +49.5 ps of hold slack into its registers at SS; the FF figures and the
tree step's before-and-after figures were not measured on F6.
