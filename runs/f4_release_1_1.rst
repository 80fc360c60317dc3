.. ===========================================================================
.. f4_release_1_1.rst : release 1.1, hold buffer area recovered
.. ===========================================================================

F4: release 1.1 from a clean checkout
=====================================

Run F4 is ``make signoff`` in a clean clone with an empty build folder, on
12 threads for every flow stage from synthesis to detailed routing and the
ECO, 4 threads for the views and the own checks, and 8 jobs for the sign-off
command. The RTL is the freeze (``54735c4``). Against release 1.0 (run F3)
the flow changes in three ways, each from a cause found on F3's databases
(run record H1):

- the scan chains are ordered again once the clock tree is built
  (``flow/scan_restitch.tcl``, run C6), so that neighbours in a chain share
  a leaf or run from later to earlier ``scan_clk`` arrival;
- the hold margin of the tree step and of global routing drops from 15 to
  11 ps, the ECO's target plus the 95th percentile of the wire estimate's
  error at the scan inputs;
- the timing ECO repairs hold to 7 ps, removes the hold buffers whose
  removal keeps every endpoint at or above 7 ps at every corner, and routes,
  extracts and times the design again until no endpoint is under 7 ps.

The clone started at commit ``9083589`` at 02:42 and was moved to commit
``878f4bd`` while detailed routing ran. The two commits differ only in
``flow/eco.tcl``, ``flow/eco_hold.tcl`` and a bad input of the ECO, which the
flow reads from the ECO stage on, so every stage ran the files of
``878f4bd``. The first ECO attempt was stopped by the kernel's out-of-memory
handler 10 minutes in, while a second ECO of 25 GB ran beside it on this
machine::

   Command terminated by signal 9
   make[3]: *** [/work/rel3/flow/steps.mk:23: do-eco] Error 137

``make signoff`` was started again in the same folder at 04:15. The flow's
stages up to the GDS were found up to date (the final GDS merge ran again),
and the ECO ran from its start. F4's figures come from that second start.

Stages
------

The placement is F3's, since nothing before the tree step changed. The tree
step reordered the chains (chain wire 12,592 to 15,498 um, 109 links
capturing more than 1 ps late, the latest by 5.9 ps at SS) and then found
788 hold endpoints under its margin, against 2,988 in F3. Global routing had
no overflow (370,233 um against 368,433) and detailed routing ended with 0
violations.

The ECO read the routed SPEF and found no setup path under 5 ps and 64 hold
endpoints under 7 ps at FF. Of the 1,724 hold buffers of the flow, 456
(33.2 um2) could go without taking any endpoint under 7 ps at any corner,
which the ECO checked by timing the design with each candidate's delay set
to zero. Two rounds of edits, routing and extraction followed::

   eco before   slow   setup     14.69  hold     26.98
   eco before   fast   setup    341.26  hold     -2.87
   eco round1   slow   setup     14.61  hold     27.25
   eco round1   fast   setup    341.35  hold      6.78
   eco: round1, 456 hold buffers removed, 64 inserted
   eco: round2, 0 hold buffers to remove, 3 hold endpoints, 3 buffers planned
   eco after    slow   setup     14.50  hold     27.05
   eco after    fast   setup    341.49  hold      7.00
   eco after    hold       1268 cells    92.44 um2
   eco after    eco_hold     67 cells     4.88 um2

Hold buffers
------------

The hold buffers fell from 4,462 (325.3 um2, 4.91%) to 1,335 (97.3 um2,
1.52% of 6,403.2 um2), under the 162.6 um2 that release 1.1 allows
(``scripts/hold_breakdown.tcl`` at each corner, FF table).

.. table:: Hold buffers by cause, run F3 against run F4

   ============  ===========================  ===========================
   Cause         F3, buffers, um2, needed FF  F4, buffers, um2, needed FF
   ============  ===========================  ===========================
   Cross-domain  169, 12.3, 0.0               154, 11.2, 3.1
   Macro pin     657, 47.9, 8.9               807, 58.8, 32.2
   Scan shift    3,030, 220.9, 2.5            43, 3.1, 0.8
   Other         606, 44.2, 0.2               331, 24.1, 7.4
   Total         4,462, 325.3, 11.6           1,335, 97.3, 43.6
   ============  ===========================  ===========================

At SS no buffer is needed in either run, and at TT 0.2 um2 in F4 (0.1 in
F3). Of F4's buffers, 67 (4.9 um2) come from the ECO, 52 of them at macro
pins.

Sign-off
--------

``signoff run`` and ``signoff run --release`` (``--out`` of its own, 4
jobs) on the ECO's database each gave SIGNOFF FAIL. Timing met every corner
in both modes, with more margin than F3 on setup and at FF, but the
equivalence checks to synthesis and to the RTL, the gate-level bench, the
clock-pin slew at TT and the data slew at FF failed::

   SIGNOFF FAIL kendang_emt (not signed off): 23 passed; failed: gatesim, equiv, rtl, clocks, electrical, record

.. table:: Sign-off figures, run F3 against run F4

   ==============================  ======================  ======================
   Item                            F3                      F4
   ==============================  ======================  ======================
   Setup, func, SS                 +7.15 ps                +14.50 ps
   Hold, func, SS / TT / FF        +31.5 / +16.6 / +5.6    +28.5 / +14.5 / +7.0
   Hold, shift, SS / TT / FF       +31.5 / +16.6 / +5.6    +28.6 / +15.4 / +7.0
   Hold buffers                    325.3 um2, 4.91%        97.3 um2, 1.52%
   Cell area                       6,627.7 um2             6,403.2 um2
   Clock-pin slew at TT            38.0 ps                 74.4 ps (fails, 60)
   Data slew at FF                 met                     0.3289 ns on 18 pins (fails, 0.32)
   Equivalence to synthesis, RTL   passed                  1 register differs (both fail)
   Gate-level bench, final         passed                  3 runs fail
   IR drop, VDD / VSS              2.23% / 2.27%           2.22% / 2.27%
   Power                           83.9 mW                 83.7 mW
   Wire length                     286,687 um              290,110 um
   Routing, LVS, DRC, mutants      passed                  passed
   ==============================  ======================  ======================

The release run also failed its record bar: the cell area, 6,403.2 um2, is
more than 133 um2 from the 6,627.7 um2 that ``runs/signoff.csv`` holds from
F3. A release that changes the area needs a ``--record`` run of its own
first, which was not made for F4, since F4 did not pass.

The worst setup and hold paths of each mode and corner are in
``runs/f4_worst_paths.txt``.

What failed
-----------

The equivalence check found the next state of ``host_port.out_data[20]``
different from the synthesized netlist, and the gate-level bench on the
final netlist failed three of its runs on the host port::

   fail registers: 1 of 5060 registers' next states differ from the synthesised netlist: host_port.out_data[20]
   fail final/test=banks: ... BENCH FAIL host_out_valid fell or host_out_data changed before the word was taken

The chain reordering finds the buffer input that the last flop of each chain
drives by walking back from ``scan_out[i]`` through the port buffer and the
wire buffers that placement put in. In chain 7, placement had put the wire
buffer ``load_slew9445`` after ``host_port.out_data[20]``, and its output fed
both the scan output path and a gate of the host port's own logic
(``_80892_``). The walk went through it, and the reordering then moved its
input to the new last flop of chain 7 (``host_port.read_pointer[2]``),
taking ``_80892_`` with it::

   chain 7: ... <- wire9444 [net9444 loads=2 _80892_/A wire9444/A] <- load_slew9445 [_01908_ loads=3 ...] <- host_port.read_pointer\[2\]$_SDFFE_PN0P_

The scan shift simulation, the chain checks and the timing could not see
it, since the chains themselves were right. The walk now stops at a net
with more than one load, and the reordering compares, before and after, the
cell that drives every input pin off the scan path, seen through buffers, and
stops the flow if any changed (``flow/scan_restitch.tcl``, FLW-0919). Run
on the tree as built in F4 (``4_1_tree.odb``, through the balancing step),
the old walk with the new comparison stops the flow at the fault::

   scan_restitch: _80892_ A now driven by host_port.read_pointer\[2\]$_SDFFE_PN0P_
   [ERROR FLW-0919] stitching changed 1 input pins off the scan path

and the fixed walk passes, with the same chain wire (15,498 um) and the
same 109 late links.

The clock-pin slew at TT failed on the 7 fold registers of the leaf
``clknet_4_4__leaf_fold.clk_gated``: 74.4 ps against 60. The leaf, its
buffer and its sinks are placed exactly as in F3, where the same pins read
28.8 ps. In F3 the router took the 50 um from the buffer to the registers
mostly on M6, in F4 mostly on M2 and M3. The tree step estimates clock
wires on M5, where this leaf read 52 ps at SS, under the balancing step's
55 ps limit for splitting a leaf. Global routing now keeps clock nets on M5
and above (``flow/grt_pre.tcl``).

The data slew at FF failed on 18 of the 115 loads of ``net8010``, driven by
the placement buffer ``place8011`` (BUFx10): 0.3289 ns against 0.32. The
net has the same driver and loads as in F3, where its worst load read
0.2538 ns at FF on F3's SPEF, so its routed wire changed between the two
runs. How, and why, was not traced.

Own checks
----------

The own checks passed on the same database, 20 of 20, each bad input failing
as it must, among them the two chain checks on the tree step's and the final
database and the hold budget's bad input, which grew the hold cells to 15%
of the cell area from F4's 1.52%. The ECO's removal guard was run on the
final database on its own (``tests/cases/eco_bad_removal.tcl``): it refused
an empty list and a list with a clock buffer, and left all 138,097
instances in place. It is part of the own checks since commit ``cae4b12``.

.. table:: Own checks, run F3 against run F4 (ps where no unit is given)

   ===================================  =====================  ===============================
   Check                                F3                     F4
   ===================================  =====================  ===============================
   Core tree skew, SS / TT / FF         64.6 / 54.1 / 49.8     65.0 / 53.8 / 49.5
   Core tree insertion, SS / TT / FF    316.4 / 246.1 / 208.8  315.9 / 244.9 / 207.6
   rec tree at SS, skew and insertion   28.1, 171.2            28.7, 177.5
   host tree at SS, skew and insertion  5.1, 91.3              3.9, 90.6
   SLVT share                           9.99%                  10.49%
   TT hold, func / shift                +16.62 / +16.62        +14.50 / +15.41
   Hold buffers                         4.91%                  1.52%
   DFE loop setup at SS                 +449.9                 +451.7
   Raw reset to port, rec / host        300.9 / 218.0          299.5 / 217.1
   Scan chains, tree step and final     not checked            passed, both bad inputs refused
   Scan shift and reset simulations     passed                 passed
   ===================================  =====================  ===============================

The scan shift simulation reads the reordered chain
file and passed, like the chain checks: neither looks at the logic off the
scan path, which is where the fault lay.

Not checked
-----------

The fixes above have not been run through layout. ``runs/signoff.csv``
still holds F3's figures, since F4 did not pass.
