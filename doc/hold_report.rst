.. ===========================================================================
.. hold_report.rst : hold closure of the routed block
.. ===========================================================================

=======================
Kendang-EMT hold report
=======================

1 Block
=======

This report gives the hold figures of ``kendang_emt`` in its current
database, release 1.1's RTL with two faults mended. It was laid out by run
F7, whose flow and timing ECO ran on commit ``defa75f`` and were followed by
the clock stage (``flow/eco_clock.tcl``). Release 1.1's database is run F6
(``make signoff`` of commit ``22d79b5`` from an empty build folder, signed
off on commit ``2f60916``), which recovered most of release 1.0's hold
buffer area (run F3, commit ``384eef3``). F6 and F3 are given as
comparisons. Every figure is from run F7 after its clock stage unless it
names another run, and is measured on the routed database with extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, with 5% OCV and 10% on the
typical-only macro views.

Flat timing at a top can read hold inside a block 4 to 6 ps worse than the
block alone (the sign-off command's closing notes, section asap7). The block
keeps that margin itself. The timing ECO and the clock stage repair hold to
7 ps on the routed SPEF, and sign-off must read at least +6.0 ps in both
modes at every corner.

Hold is repaired in four places. Once the clock tree is built, the scan
chains are ordered again by the tree's arrivals (section 5), and the tree
step repairs hold at SS, TT and FF together, after setup, with an 11 ps
margin on estimated wires. Global routing repairs again on its own
estimates with the same margin. The margin is the ECO's 7 ps plus the 95th
percentile of the estimate's error at the scan inputs, measured on run F3
(run record H1). The timing ECO then reads the routed SPEF, removes the hold
buffers whose removal keeps every endpoint at or above 7 ps at every corner,
puts one BUFx2 before each endpoint under 7 ps, and routes, extracts and
times the design again until no endpoint is under 7 ps. The clock stage then
gives the registers left on a trunk net of a tree a buffer of their own and
routes the tree's nets with a non-default rule afresh. This moves whole
branches of the tree, so the stage repairs hold again in the ECO's rounds,
adding buffers and removing none.

2 Hold buffers
==============

The hold cells are the resizer's ``hold*`` buffers and the ECO's
``eco_hold_*`` buffers. Each is given the first cause that its fan-out
meets: a scan input or lockup latch (scan shift), a macro input pin, a
register clocked by another tree than a register in its fan-in
(cross-domain), or none of these (other). A buffer counts as needed at a
corner where the worst hold slack through it, in either mode, less its own
delay is negative. The budget is 10% of the standard-cell area.

.. table:: Hold buffer area by cause, run F7 (um2)

   =======================  =======  =====  ============  ============  ============
   Cause                    Buffers  Area   Needed at SS  Needed at TT  Needed at FF
   =======================  =======  =====  ============  ============  ============
   Cross-domain             155      11.3   0.0           0.0           0.9
   Macro pin                876      63.9   0.0           0.0           22.7
   Scan shift               35       2.6    0.0           0.1           0.7
   Other                    457      33.3   0.0           0.5           7.0
   Total                    1,523    111.0  0.0           0.6           31.3
   Budget (10% of 6,677.6)  --       667.8  --            --            --
   =======================  =======  =====  ============  ============  ============

The hold buffers take 1.66% of the standard-cell area. Of these, 18
buffers (1.3 um2) come from the timing ECO (6) and the clock stage (12). The
same cells are counted at every corner, so the area does not change with
the corner, and only the needed share does. Release 1.0 carried 4,462
buffers of 325.3 um2 (4.91% of 6,627.7 um2) and release 1.1 carried 1,232
of 89.8 um2 (1.40% of 6,395.6 um2), as the table below compares.

.. table:: Hold buffer area by cause, runs F3, F6 and F7 (um2)

   ============  ====================  ====================  ====================
   Cause         F3, buffers and area  F6, buffers and area  F7, buffers and area
   ============  ====================  ====================  ====================
   Cross-domain  169, 12.3             149, 10.9             155, 11.3
   Macro pin     657, 47.9             697, 50.8             876, 63.9
   Scan shift    3,030, 220.9          41, 3.0               35, 2.6
   Other         606, 44.2             345, 25.2             457, 33.3
   Total         4,462, 325.3          1,232, 89.8           1,523, 111.0
   ============  ====================  ====================  ====================

The scan links lost almost all of their buffers. In F3 the chains ran by
location across leaves of the tree, and a link whose capture flop sat on a
later leaf than its launch flop needed up to eight buffers. With the chains
ordered by the tree's arrivals (section 5) and the 11 ps margin, a link
between two flops of one leaf has 12.7 ps or more at FF on its own (run
record H1). The macro pins' count rose from 657 in F3 to 697 in F6 and 876
in F7, where the wire estimate errs most (16 ps at the 95th percentile,
record H1). A buffer takes the first cause that its fan-out meets, scan
shift before macro pin, so in F3 a buffer that fed both a scan input and a
macro pin counted as scan shift. How much of the rise comes from that, and
how much from the new chain order, was not traced. The tree step of F7
inserted 2,028 hold buffers at 828 endpoints (F6: 1,613 at 788), and global
routing 24 (F6: 58). The ECO then removed 547 of the flow's 2,052 hold
buffers (F6: 457 of 1,671). Why F7 keeps 179 more buffers at the macro pins
than F6 was not traced.

The script also lists the area inside "other" by the register that each
buffer feeds first, and the table below groups those registers by name (FF
table of the same run).

.. table:: Other, by unit, run F7

   ==================================================================================  =======  ==========
   Registers fed first                                                                 Buffers  Area (um2)
   ==================================================================================  =======  ==========
   Record link inputs (``record_port.write_data``)                                     222      16.2
   Index and phase pipelines (``*.index*``, ``*.phase*``)                              96       7.0
   Mask lane rows and columns (``lanes[*].mask_lane``)                                 36       2.6
   Sample delay lines (``dfe.samples_c6_q``, ``cdr.cdr_samples``)                      89       6.5
   Configuration registers (``cfg_ffe_taps``, ``cfg_dfe_taps``, ``cfg_start_phase``)   8        0.6
   Record ends, aborts, host port and output ports                                     6        0.4
   ==================================================================================  =======  ==========

The record port's share pads the ``rec_in_*`` inputs, whose minimum input
delay is 0 against the mean clock arrival at the port registers. The sample
delay lines and index pipelines carry samples and their indices from stage
to stage of the FFE, CDR and DFE, register to register with little logic
between them.

3 Worst hold paths
==================

The tables give the worst hold slack of each mode at each corner. SS, TT
and FF come from the sign-off command, and TT also from the own script
``scripts/tt_hold.tcl``. In run F7 both modes have the same worst path at
each corner, a path between two core registers at SS and TT and a scan link
at FF (``runs/f7_worst_paths.txt``).

.. table:: Worst hold slack, run F7

   ===============  =========  =========  ======================================================================
   Corner           func       shift      Worst endpoint, both modes
   ===============  =========  =========  ======================================================================
   SS               +24.3 ps   +24.3 ps   ``config_registers.cfg_row_gain[5]`` D, from ``unpack.config_data[5]``
   TT (sign-off)    +13.8 ps   +13.8 ps   ``cdr.index_c4_q[13]`` D, from ``ffe.ffe_index[13]``
   TT (own script)  +13.78 ps  +13.78 ps  the same
   FF               +7.1 ps    +7.1 ps    ``fold.fold_columns[43]`` SI, from ``lanes[6].mask_lane.read_column_q[5]``
   ===============  =========  =========  ======================================================================

.. table:: Worst hold slack, runs F3 and F6

   ======  ========  ========  =====================================================================
   Corner  F3, both  F6, both  Worst endpoint
           modes     modes
   ======  ========  ========  =====================================================================
   SS      +31.5 ps  +25.8 ps  F3 ``cdr.integral_q[3]`` SI; F6 ``cdr.slope_c4_q[23]`` SI
   TT      +16.6 ps  +14.7 ps  F3 and F6 the same as at SS
   FF      +5.6 ps   +7.3 ps   F3 ``log_writer.banks[0]`` ``wd_in[40]``; F6 the same bank's ``wd_in[30]``
   ======  ========  ========  =====================================================================

The worst path of run F7 at FF, in both modes, is shown below (ns, from
the sign-off report; the clock tree is left out). It links a mask lane's
column register to a fold column register in a scan chain, through one hold
buffer of the tree step, and keeps +7.1 ps.

::

   Startpoint: lanes[6].mask_lane.read_column_q[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: fold.fold_columns[43]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
     ...
       0.0093  0.0004  0.1482 ^ lanes[6].mask_lane.read_column_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0128  0.0276  0.1758 v lanes[6].mask_lane.read_column_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.0053  0.0120  0.1877 v hold12356/Y (BUFx2_ASAP7_75t_L)
       0.0053  0.0001  0.1878 v fold.fold_columns[43]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.1878   data arrival time
     ...
               0.0100  0.1819   clock uncertainty
              -0.0059  0.1760   clock reconvergence pessimism
               0.0048  0.1807   library hold time
                       0.1807   data required time
                       0.0071   slack (MET)

4 Exceptions
============

A mask row write loads the write data register on one edge and raises
``we_in`` for the next, so ``wd_in`` never changes on a write edge. The
functional constraints therefore check hold on ``wd_in`` one edge earlier.
In shift mode, ``scan_mode`` holds ``we_in`` and ``ce_in`` of every mask
macro low, which ``tests/formal/mask_scan_gate.sby`` proves, so hold on
``wd_in`` is not checked in that mode.

.. table:: Hold at the mask macros' wd_in pins at FF, run F7

   =====  =====  ================  ==============================================
   Mode   Pins   Worst hold slack  Check
   =====  =====  ================  ==============================================
   func   1,024  +971.8 ps         one edge earlier (multicycle, two-cycle write)
   shift  1,024  not checked       writes blocked by ``scan_mode`` (proof)
   =====  =====  ================  ==============================================

Runs F6 and F3 read +961.4 and +960.4 ps at the same pins
(``scripts/wd_in_hold.tcl``).

5 Scan shift trees
==================

In shift mode ``scan_clk`` reaches all three trees through the root muxes.
The trees were built to different insertion delays, so a chain that passes
from one tree to the next has a lockup latch there. Inside the core tree,
``scan_clk`` spreads over 70.8 ps at SS. Since release 1.1 the chains follow
the tree's leaves (section 2), so the spread costs few scan buffers. The
table gives ``scan_clk``'s insertion delay through each tree, without
derates (``scripts/shift_trees.tcl``).

.. table:: scan_clk insertion delay by tree, run F7, min / mean / max (ps)

   ====  =====================  =====================  =====================
   Tree  SS                     TT                     FF
   ====  =====================  =====================  =====================
   core  317.6 / 338.9 / 388.4  239.4 / 259.0 / 299.4  195.8 / 214.9 / 250.5
   rec   214.5 / 224.0 / 249.3  161.9 / 169.5 / 189.6  132.0 / 138.6 / 155.9
   host  174.9 / 176.1 / 178.3  131.8 / 132.8 / 134.8  107.3 / 108.2 / 110.0
   ====  =====================  =====================  =====================

Run F6 read the core tree 6.0 to 17.0 ps later in every entry, and the rec
and host trees within 6.1 ps.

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

In run F7 the same script read +462.3 ps of setup slack on the loop at SS
and +47.2 ps of hold slack into its registers at SS. Run F6 read +449.7 ps
and +49.5 ps. The FF figures and the tree step's before-and-after figures
were not measured on F7 or F6.
