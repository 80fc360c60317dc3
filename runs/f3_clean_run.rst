.. ===========================================================================
.. f3_clean_run.rst : make signoff from an empty build folder
.. ===========================================================================

F3: make signoff from a clean checkout
======================================

Run F3 is ``make signoff`` as one command, in a clean clone of commit
``384eef3`` with an empty build folder, on 12 threads for every flow stage
from synthesis to detailed routing, the ECO and the abstract, 4 threads for
the views and the own checks, and 8 jobs for the sign-off command. It started
at 17:48 and ended at 20:19 on this machine, 2 hours 31 minutes in all.

The RTL is the freeze (``54735c4``). Against run F2, the flow changed in
four ways:

- the die and core are the frozen outline, set by the outline hook, which
  now only reports the netlist's distance from 56% (-0.36 points);
- two more M5 pairs and two more M7 pairs run over the FIFO column, whose
  VSS drop had 0.05 points of margin in F2-ECO;
- the root mux move before the tree is taken out, since the tree builder
  moves each root mux to the centre of its loads (run C5); the tree came out
  as in F2;
- the thread count is pinned at 12 (F2: 8 up to global routing, 11 in
  detailed routing).

First attempt
-------------

The first clean run, of commit ``03663d2``, stopped when the ECO stage copied
its inputs::

   cp: cannot stat '/work/rel/build/kendang_emt/results/6_final.sdc': No such file or directory
   make[1]: *** [flow/Makefile.flow:56: eco] Error 1

The flow's ``gds`` target does not write ``6_final.sdc``, which the final
report does. Runs F2 and F2-ECO had built the final report by hand. The
``signoff`` target now runs ``final`` before ``gds`` (commit ``384eef3``),
and F3 is the clean run of that commit. Up to the GDS the two runs gave the
same database (global routing 368,433 um, detailed routing 0 violations,
setup at SS +7.10 ps and hold at FF -1.91 ps on the flow's extraction).

Repeatability
-------------

The first attempt's database was taken on from its GDS through the same ECO,
views, sign-off and own checks with the fixed Makefile, and F3 ran beside it
from an empty folder. With the thread count pinned, the two gave the same
synthesized netlist, final DEF and final netlist, equal line for line once
their date lines are set aside, and the same figures in every check.

Stages
------

Global routing had no overflow (M2 24.3%, M3 22.1% used). Detailed routing
took 32 minutes and ended with 0 violations. The ECO stage found no setup
path under its 5 ps target and four hold endpoints under 5 ps at FF, gave
each one BUFx2, and routed the four nets again (0 violations after three
iterations)::

   eco before   slow   setup      7.10  hold     31.53
   eco before   fast   setup    340.79  hold     -1.91
   eco after    slow   setup      7.15  hold     31.35
   eco after    fast   setup    340.97  hold      5.60

Sign-off
--------

``signoff run`` gave SIGNOFF PASS with 29 checks passed, the ``die_area_um2``
goal among them (36,280 um2, at most 36,280), and frozen, antenna, rebuilt,
levels and faults not applicable.

.. table:: Sign-off figures, F2-ECO and F3

   ==============================  ================  ================
   Item                            F2-ECO            F3
   ==============================  ================  ================
   Setup, func, SS                 +15.78 ps         +7.15 ps
   Hold, func and shift, FF        +6.48 ps          +5.60 ps
   Hold, func and shift, TT        +16.34 ps         +16.62 ps
   Clock-pin slew at TT            44.0 ps           38.0 ps
   IR drop, VDD / VSS              2.89% / 2.95%     2.23% / 2.27%
   Power                           83.9 mW           83.9 mW
   Cell area                       6,627.5 um2       6,627.7 um2
   Wire length                     286,382 um        286,687 um
   DRC, LVS, routing               clean             clean
   Coverage, lines / branches      99.26% / 98.33%   99.26% / 98.33%
   Mutants, all / control          96.7% / 95%       96.7% / 95%
   ==============================  ================  ================

The IR drop's worst points stay at the FIFO macros, now 15.6 mV on VDD at
``slices[1]`` and 15.9 mV on VSS at ``slices[2]``, against 20.2 and 20.7 mV
in F2-ECO. The VSS maps of the west edge before and after
(``runs/ir_map_f2_eco_vss_west.png``, ``runs/ir_map_f3_vss_west.png``,
drawn by ``scripts/ir_map.py`` from the sign-off voltages) show the drop
still peaking over the FIFO column, 0.68 points lower.

In F2-ECO the drop across the FIFO column came mostly from the macros' own
via stacks: each FIFO macro draws about 7.6 mA through its M4 bars (Liberty
power plus the 1.0 mW assumed), the two-cut M5 to M6 vias over it carried up
to 1.04 mA each (6.1 mV), and its M6 runs reached one M7 strap. Cells beside
the column read 12.3 mV against 20.7 mV on the macro, and cells at the
nearest VSS bump 4.4 mV, so the bump distance and the M8 and M9 mesh (already
1.6 um straps on a 5.6 um pitch) were not the limit. The added straps take
16 M5 tracks and 40 M7 tracks over the west edge, where signals used 81 M5
tracks of 168 and 3 M7 tracks. The DRC deck ran on 77 of
the die's 384 windows, which the sign-off command draws.

The worst setup path at SS runs from the row gain register
``cfg_row_gain[6]`` into the fold's level registers (all excerpts in
``runs/f3_worst_paths.txt``)::

   Startpoint: config_registers.cfg_row_gain[6]$_SDFF_PN0_
   Endpoint: fold.fold_levels[63]$_DFF_P_
     0.3102 ^ config_registers.cfg_row_gain[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     0.3811 v config_registers.cfg_row_gain[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     0.6006 v place8327/Y (BUFx4f_ASAP7_75t_SL)
     ...
     1.1855 ^ fold.fold_levels[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.1855   data arrival time
     1.1927   data required time
     0.0072   slack (MET)

The worst hold path at FF is the same in both modes, a write data pin of
the west log bank::

   Startpoint: log_writer.write_data[40]$_SDFFE_PN0P_
   Endpoint: log_writer.banks[0].ram.macro
     0.1912 ^ log_writer.write_data[40]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     0.2438 v log_writer.banks[0].ram.macro/wd_in[40] (fakeram_256x64)
     0.2382   data required time
     0.0056   slack (MET)

The DFE loop's setup slack on the sign-off command's SS extraction is
+449.9 ps (``scripts/dfe_loop.tcl``; 458.9 ps at the tree step on estimated
wires), and its registers' own hold paths keep 47.4 ps at SS and 18.2 ps at
FF::

   Startpoint: dfe.dec_tap_q[1]$_SDFFE_PN0P_
   Endpoint: dfe.dec_sel_q$_SDFFE_PN0P_
                     276.5  276.5   clock network delay (propagated)
     7    6.3   87.2   98.1  374.6 ^ dfe.dec_tap_q[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     8    7.1  113.6   63.8  480.0 ^ _45592_/Y (NAND2x1_ASAP7_75t_L)
     ...
     1    0.6   31.6   15.2  777.2 v _87460_/Y (AOI21x1_ASAP7_75t_L)
                             777.2   data arrival time
                            1227.2   data required time
                             449.9   slack (MET)

Release
-------

On F3's database, in the same clean clone, ``signoff run --release`` gave
SIGNOFF PASS (29 checks, the release bars included, nothing pending), and a
run of its own with ``--record`` wrote ``runs/signoff.csv`` (SIGNOFF PASS,
28 checks, the record check not applicable while recording). Both ran with
6 jobs beside the own checks.

Own checks
----------

The own checks passed on the same database, 16 of 16, each bad input
failing as it must.

.. table:: Own checks, run F3

   ==============================  ===================================================================
   Check                           Result
   ==============================  ===================================================================
   Core tree, SS / TT / FF         skew 64.6 / 54.1 / 49.8 ps, insertion 316.4 / 246.1 / 208.8 ps
   rec and host trees at SS        rec 28.1 ps and 171.2 ps, host 5.1 ps and 91.3 ps
   SLVT share                      9.99% of 52,796 cells (bad input 39.85%, refused)
   TT hold, func and shift         +16.62 ps (bad input -33.38 ps, refused)
   Hold buffers, every corner      4.91%, 325.3 um2 of 6,627.7; 4 ECO buffers, 0.29 um2
   DFE loop setup at SS            +449.9 ps (bad input refused)
   Raw reset to port               rec 300.9 ps, host 218.0 ps (bad bound refused)
   Scan shift, reset simulations   passed
   ==============================  ===================================================================

Not checked
-----------

The views were read back into OpenSTA alone, not into a chip-level run. IR
drop and power rest on the macros' typical-only views and the assumed macro
power. Setup at SS and hold at FF leave +7.15 ps and +5.60 ps, which is
thinner at FF than the 4 to 6 ps that flat timing at a top can take from a
block's hold (the sign-off command's closing notes, section asap7). No run
of this project has timed the block flat inside a top.
