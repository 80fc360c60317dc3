.. ===========================================================================
.. hold_report.rst : hold closure of the routed block
.. ===========================================================================

=======================
Kendang-EMT hold report
=======================

1 Block
=======

This report gives the hold figures of ``kendang_emt``. The delivered
database is release 1.0 (run F3, commit ``384eef3``). Run F4 (commit
``878f4bd``, ``make signoff`` from an empty build folder) recovers most of
the hold buffer area for release 1.1, but did not pass sign-off: a chain
reordering fault changed one register's logic, and two slew limits were
missed (``signoff/pending``). Sections 1 and 2 give F4's figures beside
F3's; sections 3 to 6 are those of the delivered release, run F3. Every
figure is measured on the routed database with extracted parasitics, at SS
(0.63 V, 100 C), TT and FF, with 5% OCV and 10% on the typical-only macro
views.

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

.. table:: Hold buffer area by cause, run F4 (um2)

   =======================  =======  =====  ============  ============  ============
   Cause                    Buffers  Area   Needed at SS  Needed at TT  Needed at FF
   =======================  =======  =====  ============  ============  ============
   Cross-domain             154      11.2   0.0           0.0           3.1
   Macro pin                807      58.8   0.0           0.0           32.2
   Scan shift               43       3.1    0.0           0.1           0.8
   Other                    331      24.1   0.0           0.1           7.4
   Total                    1,335    97.3   0.0           0.2           43.6
   Budget (10% of 6,403.2)  --       640.3  --            --            --
   =======================  =======  =====  ============  ============  ============

Of these, 67 buffers (4.9 um2) come from the timing ECO. The same cells are
counted at every corner, so the area does not change with the corner, and
only the needed share does. Release 1.0 carried 4,462 buffers of 325.3 um2
(4.91% of 6,627.7 um2), as the table below compares.

.. table:: Hold buffer area by cause, run F3 against run F4 (um2)

   ============  ====================  ====================
   Cause         F3, buffers and area  F4, buffers and area
   ============  ====================  ====================
   Cross-domain  169, 12.3             154, 11.2
   Macro pin     657, 47.9             807, 58.8
   Scan shift    3,030, 220.9          43, 3.1
   Other         606, 44.2             331, 24.1
   Total         4,462, 325.3          1,335, 97.3
   ============  ====================  ====================

The scan links lost almost all of their buffers. In F3 the chains ran by
location across leaves of the tree, and a link whose capture flop sat on a
later leaf than its launch flop needed up to eight buffers. With the chains
ordered by the tree's arrivals (section 5) and the 11 ps margin, a link
between two flops of one leaf has 12.7 ps or more at FF on its own (run
record H1). The macro pins' count rose from 657 to 807 buffers, and 52 of
the ECO's 67 buffers went there, where the wire estimate errs most (16 ps at
the 95th percentile, record H1). A buffer takes the first cause that its
fan-out meets, scan shift before macro pin, so in F3 a buffer that fed both
a scan input and a macro pin counted as scan shift. How much of the rise
comes from that, and how much from the new chain order, was not traced.

The script also lists the area inside "other" by the register that each
buffer feeds first, and the table below groups those registers by name (FF
table of the same run).

.. table:: Other, by unit, run F4

   ============================================================================  =======  ==========
   Registers fed first                                                           Buffers  Area (um2)
   ============================================================================  =======  ==========
   Record link inputs (``record_port.write_data``)                               178      13.0
   Index and phase pipelines (``*.index*``, ``*.phase*``)                        93       6.8
   Mask lane rows and columns (``lanes[*].mask_lane``)                           24       1.7
   Sample delay lines (``dfe.samples_c6_q``, ``cdr.samples_c4_q`` and the like)  17       1.2
   Configuration registers (``cfg_dfe_taps``, ``cfg_start_phase`` and others)    5        0.4
   Synchronizer stages (``rec_reset_sync``)                                      2        0.1
   Fold columns, record ends, aborts and host port                               12       0.9
   ============================================================================  =======  ==========

The record port's share pads the ``rec_in_*`` inputs, whose minimum input
delay is 0 against the mean clock arrival at the port registers. The sample
delay lines and index pipelines carry samples and their indices from stage
to stage of the FFE, CDR and DFE, register to register with little logic
between them.

3 Worst hold paths
==================

The table gives the worst hold slack of each mode at each corner. SS, TT and
FF come from the sign-off command, and TT also from the own script
``scripts/tt_hold.tcl``. Both modes have the same worst path at each corner:
at SS and TT a scan link between two core flops, into the scan input of
``cdr.integral_q[3]``, and at FF a write data pin of the west log bank.

.. table:: Worst hold slack, run F3

   ===============  =========  =========  ==============================================================
   Corner           func       shift      Worst endpoint, both modes
   ===============  =========  =========  ==============================================================
   SS               +31.5 ps   +31.5 ps   ``cdr.integral_q[3]`` SI, from ``hit_counter.index_q[67]``
   TT (sign-off)    +16.6 ps   +16.6 ps   the same
   TT (own script)  +16.62 ps  +16.62 ps  the same
   FF               +5.6 ps    +5.6 ps    ``log_writer.banks[0]`` ``wd_in[40]``, from ``write_data[40]``
   ===============  =========  =========  ==============================================================

In run F4 the sign-off command read the worst hold slack below. Every
corner keeps at least +6.0 ps in both modes (``runs/f4_worst_paths.txt``).

.. table:: Worst hold slack, run F4

   ======  ========  ========  ===========================================================================
   Corner  func      shift     Worst endpoint
   ======  ========  ========  ===========================================================================
   SS      +28.5 ps  +28.6 ps  func ``record_port.write_data[82]`` from ``rec_in_data[82]``; shift a mask lane column register
   TT      +14.5 ps  +15.4 ps  func ``record_port.write_data[135]`` from its port; shift ``cdr.index_c4_q[10]``
   FF      +7.0 ps   +7.0 ps   ``lanes[3].mask_lane.row_q[7]`` from ``fold.fold_levels[46]``, both modes
   ======  ========  ========  ===========================================================================

The worst path of run F3 at FF, in both modes, is shown below (ns, from
the sign-off report; the clock tree is left out).

::

   Startpoint: log_writer.write_data[40]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: log_writer.banks[0].ram.macro
             (rising edge-triggered flip-flop clocked by core_clk)
     ...
       0.0162  0.0012  0.1564 ^ log_writer.write_data[40]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0206  0.0348  0.1912 ^ log_writer.write_data[40]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       0.0053  0.0122  0.2035 ^ hold10884/Y (BUFx2_ASAP7_75t_L)
       0.0043  0.0035  0.2069 v _46393_/Y (INVx1_ASAP7_75t_L)
       0.0044  0.0095  0.2164 v hold10885/Y (BUFx2_ASAP7_75t_L)
       0.0426  0.0206  0.2370 v place7941/Y (BUFx2_ASAP7_75t_L)
       0.0352  0.0068  0.2438 v log_writer.banks[0].ram.macro/wd_in[40] (fakeram_256x64)
                       0.2438   data arrival time
     ...
               0.0100  0.1945   clock uncertainty
              -0.0063  0.1882   clock reconvergence pessimism
               0.0500  0.2382   library hold time
                       0.2382   data required time
                       0.0056   slack (MET)

4 Exceptions
============

A mask row write loads the write data register on one edge and raises
``we_in`` for the next, so ``wd_in`` never changes on a write edge. The
functional constraints therefore check hold on ``wd_in`` one edge earlier.
In shift mode, ``scan_mode`` holds ``we_in`` and ``ce_in`` of every mask
macro low, which ``tests/formal/mask_scan_gate.sby`` proves, so hold on
``wd_in`` is not checked in that mode.

.. table:: Hold at the mask macros' wd_in pins at FF, run F3

   =====  =====  ================  ==============================================
   Mode   Pins   Worst hold slack  Check
   =====  =====  ================  ==============================================
   func   1,024  +960.4 ps         one edge earlier (multicycle, two-cycle write)
   shift  1,024  not checked       writes blocked by ``scan_mode`` (proof)
   =====  =====  ================  ==============================================

5 Scan shift trees
==================

In shift mode ``scan_clk`` reaches all three trees through the root muxes.
The trees were built to different insertion delays, so a chain that passes
from one tree to the next has a lockup latch there. Inside the core tree,
``scan_clk`` spreads over 65 ps at SS, and the scan links between its flops
take most of the hold buffers (section 2). The table gives ``scan_clk``'s
insertion delay through each tree, without derates
(``scripts/shift_trees.tcl``).

.. table:: scan_clk insertion delay by tree, run F3, min / mean / max (ps)

   ====  =====================  =====================  =====================
   Tree  SS                     TT                     FF
   ====  =====================  =====================  =====================
   core  335.8 / 350.5 / 400.5  255.6 / 268.7 / 309.7  211.1 / 223.4 / 260.9
   rec   219.1 / 230.7 / 247.2  165.2 / 174.4 / 187.0  134.5 / 142.6 / 153.2
   host  179.3 / 181.8 / 184.4  135.7 / 138.4 / 140.9  110.9 / 113.7 / 116.2
   ====  =====================  =====================  =====================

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
