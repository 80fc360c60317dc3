.. ===========================================================================
.. integration.rst : notes for the chip-level integrator
.. ===========================================================================

==============================
Kendang-EMT integration notes
==============================

1 Block
=======

``kendang_emt`` is a hard, flat ASAP7 block. The analysis ASIC places four
copies, one per input channel, and every copy is identical. The block is
signed off at 1.0 GHz on ``core_clk`` at SS (0.63 V, 100 C), with hold at SS,
TT and FF, in the modes ``func`` and ``shift``.

2 Hand-off views
================

``make signoff`` builds the views below from the final database, after the
timing ECO and the clock stage, under ``build/kendang_emt_eco/views``.

.. table:: Views

   =====================================  =================================================================
   View                                   Content
   =====================================  =================================================================
   ``6_final.gds``                        Layout, kit cells and macros as instances
   ``kendang_emt.lef``                    Abstract: outline, pins, VDD and VSS on M9, obstructions M1 to M9
   ``kendang_emt.MODE.CORNER.lib``        Timing model, func at SS, TT and FF, shift at SS and FF
   ``kendang_emt.MODE.CORNER.early.lib``  The same model with the shortest clock-to-output, for -min
   ``kendang_emt.MODE.CORNER.sdc``        Each mode's constraints with every value resolved
   ``6_final.v``                          Netlist with scan and lockup latches
   ``6_final.spef``                       Parasitics of the final layout
   ``summary.txt``                        Read-back of the constraints, models and abstract
   hold report                            ``doc/hold_report.rst``
   =====================================  =================================================================

Each model and each resolved SDC is written in a session with one corner
loaded, so the fast model carries the fast clock-to-output and hides no hold
miss at the top. The models are written with no driving cell on the inputs
and no source latency, so that the top's own drivers and clock arrival time
the ports. The modes hold ``scan_mode`` and ``scan_en`` at different values,
which changes the clock that reaches each tree root, so each mode has models
of its own.

The writer gives each output one clock-to-output table, taken from the
longest path. Read as it is, it made output hold 55 ps optimistic at
``rec_in_ready`` at SS, so each model has an early twin whose output tables
are moved down to the block's shortest arrival, read with
``read_liberty -min``. The models carry no derate, and the top must apply its
own. The raw resets' maximum delay bounds have no Liberty form, and the top
must constrain ``rec_rst_n`` and ``host_rst_n`` itself. The block's own
``constraints/func.sdc`` and ``constraints/shift.sdc`` take their port
references from the sign-off command's helper, which the top does not have,
so the top reads the resolved files.

``make views`` reads every view back. Each resolved SDC, with the netlist and
SPEF, must give the worst setup and hold slack of every clock that the mode's
own constraints give, at each corner. Each model, read through a
one-instance wrapper, must give every port's setup and hold slack within
10 ps of the flat block under the same clocks and port delays, derates
aside. The abstract's outline, pins, supply pins and obstructions are held
to the GDS. Each comparison is also run on a changed copy, which it must
refuse.

The current database is run F7 after its clock stage, and the figures in
these notes come from it unless they name another run. In F7 the largest
difference between a model and the flat block was 6.3 ps at SS, 4.3 ps at
TT and 3.2 ps at FF in func, and 0.5 and 0.3 ps at SS and FF in shift, all
on output setup, where the model is pessimistic (``views/summary.txt`` of
the ECO's build). With the mode's derates on the flat block, the models
read up to 27.3 ps more slack at SS (``rec_in_valid`` setup), which the
top's derates must cover. Run F6 (release 1.1) gave 5.8, 3.9 and 2.9 ps in
func, the same figures in shift, and 26.4 ps with derates.

3 Pins and floorplan
====================

The record link and ``rec_clk`` lie on the west edge on M4. The host link,
``host_clk`` and ``fail_flag`` lie on the east edge on M4. ``core_clk``, the
resets and the scan ports lie on the south edge on M5. Signals route on M1 to
M7 inside the block, and M8 and M9 carry its supply mesh. The abstract
obstructs every layer from M1 to M9 over the whole block. ASAP7 has no signal
layer above M9, so the top cannot route signals over the block and routes
them around it. The top connects VDD and VSS to the abstract's supply pins,
the block's vertical M9 straps (1.6 um wide, 41 of each net, alternating on
a 2.8 um pitch).

4 Clocks and resets
===================

The three functional clocks are asynchronous to each other. ``scan_clk``
drives all three trees in shift mode through a clock mux at each root.
``scan_mode`` must be static in functional operation.

The top balances its own clock tree to the block's insertion delays. The
table gives the latency from each clock port to the block's sinks in run F7,
with derates off, from ``scripts/clock_trees.tcl`` (functional trees) and
``scripts/shift_trees.tcl`` (``scan_clk`` through each tree in shift).
Release 1.1 (run F6) reads the core and rec trees up to 17.5 ps later in
any entry, and the host tree within 1.3 ps.

.. table:: Clock insertion delay, run F7, min / mean / max (ps)

   ============================  =====================  =====================  =====================
   Clock                         SS                     TT                     FF
   ============================  =====================  =====================  =====================
   ``core_clk``                  236.1 / 257.4 / 306.9  177.8 / 197.4 / 237.9  145.5 / 164.6 / 200.2
   ``rec_clk``                   133.2 / 142.7 / 167.9  99.9 / 107.4 / 127.5   81.0 / 87.7 / 104.9
   ``host_clk``                  88.0 / 89.1 / 91.4     65.4 / 66.3 / 68.3     52.7 / 53.6 / 55.4
   ``scan_clk``, core tree       317.6 / 338.9 / 388.4  239.4 / 259.0 / 299.4  195.8 / 214.9 / 250.5
   ``scan_clk``, rec tree        214.5 / 224.0 / 249.3  161.9 / 169.5 / 189.6  132.0 / 138.6 / 155.9
   ``scan_clk``, host tree       174.9 / 176.1 / 178.3  131.8 / 132.8 / 134.8  107.3 / 108.2 / 110.0
   ============================  =====================  =====================  =====================

Port delays are counted from the mean arrival at each clock's port
registers (section 5), which the sign-off command gives as 251.9, 139.6 and
86.0 ps for ``core_clk``, ``rec_clk`` and ``host_clk`` at SS in run F7
(264.0, 152.8 and 85.7 ps in F6).

``rec_rst_n`` and ``host_rst_n`` may each be asserted at any time, with its
own clock running or stopped, and must stay low for at least three cycles of
their own clock. ``core_rst_n`` must follow the rules of the interface
document, section 5.1: its length with ``core_clk`` running, the length of
each release, and the periods of ``rec_clk`` and ``host_clk`` while its
sequence runs. The resets need no order at the top: each asserts its
domain at once, and the block releases the port sides only after the core
side has left reset, through two-flop synchronizers in the port clocks.

5 Port timing
=============

Port delays are budgets against the mean clock arrival at the block's port
registers, as in the table below.

.. table:: Port budgets

   ====================  ==========  ====================  ==================
   Ports                 Clock       Input delay (ns)      Output delay (ns)
   ====================  ==========  ====================  ==================
   ``rec_in_*``          rec_clk     0.750                 0.850
   ``host_out_*``        host_clk    1.600                 2.000
   ``fail_flag``         core_clk    --                    0.500
   all, shift mode       scan_clk    4.000                 4.000
   ====================  ==========  ====================  ==================

Every input is assumed driven by ``BUFx4_ASAP7_75t_L`` and every output to
drive 10 fF.

6 Power
=======

The block has one supply pair, VDD and VSS, with the mesh on M8 and M9. The
static IR drop of the block is judged with its bumps on a 40 um pitch, each
fed as a 16 um pad, and must stay within 3% of the supply. In run F7 the
block takes 2.23% on VDD and 2.27% on VSS, both at the FIFO column on the
west edge, at 83.9 mW for the workload (F6: 2.22% and 2.27%, 83.7 mW). The top's own drop to the bumps
comes on top of the block's, so the chip's IR budget must hold both.

The macros have typical views only, with no power at SS or FF and no
layout. The analysis adds an assumed power to each macro's Liberty power, as
in the table below. The drop and power figures, and the macros' timing at SS
and FF (derated by 10% instead of 5%), are therefore estimates.

.. table:: Macro power assumed for IR drop

   =====================  ======  ===================
   Macro                  Count   Added power (mW)
   =====================  ======  ===================
   ``fakeram_256x128``    8       3.0 each
   ``fakeram_256x64``     2       1.5 each
   ``fakeregfile_32x46``  4       1.0 each
   =====================  ======  ===================

7 Test
======

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, each
passing rec, core and host flops in that order with a lockup latch at each
change of tree. Chains 0 and 1 hold 656 flops and the others 655, of which
24 or 25 are rec flops, 621 or 622 core flops and 9 host flops, with two
lockup latches in each chain.

The chains are stitched by location after placement and ordered again once
the clock tree is built. Within each tree's share, the flops on one leaf
net follow each other, and the leaves follow from later to earlier
``scan_clk`` arrival, so a link seldom captures later than it launches. The
order therefore changes whenever the tree does. The chain file of the
delivered database is the one to use (``scan_chains.txt`` in the ECO's
results). The order at placement is kept in the flow's results as
``scan_chains_placed.txt``. In run F7 the reordering took the chains' wire
from 12,950 to 16,026 um, and 102 links capture more than 1 ps later than
they launch, the latest by 8.0 ps at SS (F6: 12,592 to 15,498 um, 109
links, 5.9 ps). Releases 1.0 and 1.1 (runs F3 and F6) have 624 flops in
chain 0 and 623 in the others, with the same tree order and lockup latches.
Release 1.0's database predates the reordering and carries the chains in
their placement order.

Four copies can keep 32 chains of their own, or the top can join chain *i*
of one copy to chain *i* of the next, for 8 chains of about 2,600 flops. A
chain ends on a flop of the host tree and starts on one of the rec tree,
which ``scan_clk`` reaches about 50 ps later at SS, so each join needs a
lockup latch (``DLLx1``) open on the low phase of the launching copy's
``scan_clk``, as inside the block. The scan flops have only an inverting output, so each chain
inverts at every flop, and the chain files under the build folder give each
element's inversion. In shift mode every macro is disabled by ``scan_mode``.
The macros are not tested through the chains.

Release 1.2, which is on hold, adds four delay-line flops of the core
reset controller, each after the nearest core flop of its own chain, so
chains 0, 1, 3, 4 and 5 hold 624 flops and chains 2, 6 and 7 hold 623 (run
E2, on release 1.1's database). The chain file of the ECO's database gives
the order.

7.1 Spare cells
---------------

The current design has no spare cells. Release 1.2, which is on hold,
carries 52 groups of them for later fixes in the metal layers. The groups lie on a grid of about 22 um over the standard-cell
area, clear of the macros' halos, and every standard cell is within 20 um of
one (14.3 um at most in run E1). The table gives a group's cells.

.. table:: Cells of one spare group

   ============  =====  ==============================================
   Cell          Count  Note
   ============  =====  ==============================================
   INVx1         2
   INVx2         1
   NAND2x1       2
   NOR2x1        2
   AOI22x1       1
   OAI22x1       1
   XOR2x1        1
   BUFx2         1
   DFFHQNx1      2      no scan pins, clock tied low, in no chain
   TIELOx1       1      holds every input of the group
   ============  =====  ==============================================

The 728 cells take 86.4 um2, 1.33% of the cell area, and are named
``spare_<group>_<kind>_<index>``, with the tie ``spare_<group>_tie``. Every
one is ``dont_touch``. The table gives each group's box,
corner to corner in um, in run E1.

.. table:: Spare groups

   =====  ========  ========  ========  ========
   Group  x0        y0        x1        y1
   =====  ========  ========  ========  ========
   0      12.53     12.42     14.26     14.04   
   1      12.31     34.02     14.74     36.45   
   2      12.15     55.89     14.69     58.59   
   3      12.37     76.95     15.55     81.27   
   4      12.53     100.44    14.69     102.60  
   5      12.53     122.31    14.26     123.93  
   6      12.53     144.45    14.26     146.07  
   7      34.51     12.42     36.23     14.04   
   8      34.40     34.02     36.45     36.45   
   9      33.97     56.16     36.45     58.32   
   10     45.52     77.76     48.11     80.46   
   11     46.12     100.44    47.84     102.33  
   12     45.63     121.77    47.84     124.47  
   13     46.12     144.45    47.84     146.07  
   14     56.54     12.42     58.27     14.04   
   15     56.05     33.75     58.59     36.45   
   16     56.54     56.16     58.37     58.32   
   17     78.52     12.42     80.24     14.04   
   18     78.14     34.02     80.62     36.45   
   19     78.35     56.43     80.24     58.86   
   20     100.49    12.42     102.22    14.04   
   21     100.33    34.56     103.73    36.45   
   22     100.33    56.16     102.76    58.86   
   23     99.85     78.03     102.71    80.46   
   24     99.95     99.90     102.38    102.87  
   25     99.14     120.15    102.22    124.47  
   26     100.17    144.18    102.22    146.61  
   27     122.53    12.42     124.25    14.04   
   28     122.15    34.29     124.25    36.18   
   29     122.04    55.89     124.31    58.05   
   30     144.50    12.42     146.23    14.04   
   31     144.50    34.29     146.23    35.91   
   32     143.86    56.16     146.72    58.86   
   33     148.28    77.76     150.44    80.46   
   34     148.50    100.44    150.39    102.33  
   35     148.12    122.04    150.71    124.47  
   36     148.82    144.18    150.50    146.34  
   37     166.54    12.42     168.26    14.04   
   38     166.21    34.02     168.59    36.72   
   39     166.32    56.43     168.70    58.59   
   40     179.01    12.42     180.74    14.04   
   41     178.42    34.02     180.74    36.72   
   42     188.51    56.43     190.24    58.05   
   43     199.91    78.30     201.64    79.92   
   44     200.23    100.44    201.64    102.33  
   45     199.91    122.31    201.64    123.93  
   46     199.91    144.45    201.64    146.07  
   47     210.11    12.42     212.27    15.66   
   48     210.01    33.75     212.27    35.91   
   49     209.90    56.16     212.60    58.86   
   50     229.45    47.79     231.01    49.95   
   51     228.42    65.61     230.31    67.23   
   =====  ========  ========  ========  ========

8 Memories
==========

The mask copies have undefined content after power-up and are not changed
by any reset, so software must load the mask before the first record.
