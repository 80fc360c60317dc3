.. ===========================================================================
.. f6_release_1_1.rst : release 1.1 from a clean checkout
.. ===========================================================================

F6: release 1.1 from a clean checkout
=====================================

Run F6 is ``make signoff`` in a clean clone of commit ``22d79b5`` with an
empty build folder, on 12 threads for every flow stage from synthesis to
detailed routing and the ECO, 4 threads for the views and the own checks,
and 8 jobs for the sign-off command. The clone was not moved while it ran.
The RTL is the freeze (``54735c4``). Against run F4 the flow changes in
four ways:

- the chain reordering after the tree stops its walk at a net with more
  than one load and proves every input pin off the scan path unchanged
  (``flow/scan_restitch.tcl``, FLW-0919), the fix of F4's equivalence and
  gate-level bench failures;
- global routing keeps clock nets on M5 and above, where the tree step
  estimates them, the fix of F4's clock-pin slew at TT;
- the ECO's detailed routing routes again, up to three times, when it stops
  on a pin without an access point (DRT-1231), destroying the wire of that
  pin's net first, and any violation left stops the ECO
  (``flow/eco_route.tcl``, run C7);
- nets with the clock tree's non-default rule keep their guides in the ECO
  but are routed afresh rather than restored (run F5, below).

Run F5, the same flow one commit earlier from an empty build folder, reached
the ECO with the figures of C7 and stopped there twice: once on DRT-1231 at
a kept scan net and, after the retry, on 151 spacing violations between the
restored non-default-rule clock wires and the rails; the second ECO start,
with the fix, routed its first round clean. F5's build folder was lost
before its sign-off ran, so F6 repeated the flow from the start; F6's hold
buffers from the tree step and global routing and the ECO's first timing
and removal count equal F5's (run record C7, section ECO).

Stages
------

Synthesis and placement ran as in F4, and the tree step's reordering found
the same chain wire (12,592 to 15,498 um) and the same 109 links capturing
more than 1 ps late, the latest by 5.9 ps at SS, and its comparison of the
input pins off the scan path found none changed. The tree step then found
788 hold endpoints under its 11 ps margin, as in F4, and inserted 1,613 hold
buffers. Global routing, with clock nets on M5 and above, had no overflow
(371,114 um) and inserted 58 hold buffers (F4: 111). Detailed routing ended
with 0 violations after 1 h 10 min.

The ECO read the routed SPEF and found setup at +7.64 ps at SS (F4: +14.69)
and hold at +1.17 ps at FF. Of the 1,671 hold cells of the flow (121.82
um2), 457 (33.32 um2) could go without taking any endpoint under 7 ps at
any corner, checked by timing the design with each candidate's delay set to
zero. Each round routed the edited nets and the 56 nets with the tree's
non-default rule afresh; neither round stopped on DRT-1231, so the ECO's
retry was not called in this run::

   eco before   slow   setup      7.64  hold     25.01
   eco before   fast   setup    342.33  hold      1.17
   eco: 457 removable at 7.00 ps, 33.32 um2
   eco: round1, 457 hold buffers to remove, 17 hold endpoints, 17 buffers planned
   eco: round1, 974 of 51435 nets to route again, 56 of them with a non-default rule
   [INFO DRT-0199]   Number of violations = 312.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco round1   fast   setup    342.38  hold      6.99
   eco: round2, 0 hold buffers to remove, 1 hold endpoints, 1 buffers planned
   eco: round2, 57 of 50995 nets to route again, 56 of them with a non-default rule
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco after    slow   setup      7.92  hold     25.76
   eco after    fast   setup    342.38  hold      7.28
   eco after    typ    setup    238.97  hold     14.49
   eco after    hold       1214 cells    88.50 um2
   eco after    eco_hold     18 cells     1.31 um2

The ECO took 1 h 28 min and 28 GB at its peak. Setup at SS is lower than in
F4 (+7.92 against +14.50 ps): no setup path was under the ECO's 5 ps, so it
swapped no cell to SLVT. Before the ECO, F6's flow differs from F4's only in
the chain walk and the clock nets' routing layers; which of the two moved
the worst setup paths by 7 ps was not traced.

Hold buffers
------------

The hold buffers fell from 4,462 (325.3 um2, 4.91%) in release 1.0 to 1,232
(89.8 um2, 1.40% of 6,395.6 um2), under the 162.6 um2 that release 1.1
allows (``scripts/hold_breakdown.tcl`` at each corner, FF table below). Of
them, 18 (1.31 um2) come from the ECO.

.. table:: Hold buffers by cause, run F3 against runs F4 and F6 (buffers, um2, needed at FF)

   ============  ===================  ===================  ===================
   Cause         F3                   F4                   F6
   ============  ===================  ===================  ===================
   Cross-domain  169, 12.3, 0.0       154, 11.2, 3.1       149, 10.9, 4.1
   Macro pin     657, 47.9, 8.9       807, 58.8, 32.2      697, 50.8, 30.5
   Scan shift    3,030, 220.9, 2.5    43, 3.1, 0.8         41, 3.0, 0.8
   Other         606, 44.2, 0.2       331, 24.1, 7.4       345, 25.2, 6.1
   Total         4,462, 325.3, 11.6   1,335, 97.3, 43.6    1,232, 89.8, 41.4
   ============  ===================  ===================  ===================

At SS no buffer is needed in any of the three runs; at TT 0.2 um2 is needed
in F6 (scan shift 0.07, other 0.15), as in F4. The buffers that global
routing put in fell from 111 in F4 to 58, and the ECO's from 67 to 18; the
ECO's removal took out 456 of the flow's buffers in F4 and 457 in F6.

Sign-off
--------

``make signoff``'s own sign-off run (8 jobs) on the ECO's database ended in
SIGNOFF FAIL, and every failing item was a pending row of F4's that nothing
failed under any more::

   fail pending/registers: nothing fails under the pending row kendang_emt:equiv:registers: remove the row
   SIGNOFF FAIL kendang_emt (not signed off): 23 passed; failed: gatesim, equiv, rtl, clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every item that F4 failed passed: the equivalence to synthesis (5,060 of
5,060 registers) and to the RTL, the three gate-level bench runs on the
final netlist, the clock-pin slew at TT (44.0 ps, limit 60) and the data
slew at FF (0.3066 ns, limit 0.32). The record bar stayed open on its row:
the cell area, 6,395.6 um2, lies more than 133 um2 from F3's 6,627.7.

A ``signoff run --record`` (6 jobs, ``--out`` of its own) on the same
database wrote ``runs/signoff.csv``. Commit ``2f60916`` then holds that
file and an empty ``signoff/pending``, and differs from ``22d79b5`` in
nothing that the flow reads (the pending list, the recorded figures and the
documents). On that commit and the same database, ``signoff run --release`` (7 jobs)
gave SIGNOFF PASS (29 checks passed), and so did a plain ``signoff
run`` beside it (4 jobs)::

   SIGNOFF PASS kendang_emt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage has no up-to-date check and runs again on every ``make signoff``, so a
second ``make signoff`` on that commit would have rerun the ECO, the views
and the sign-off (about 2.5 hours); it was not made.

.. table:: Sign-off figures, run F3 against run F4 and run F6

   ==============================  ======================  ======================  ======================
   Item                            F3                      F4                      F6
   ==============================  ======================  ======================  ======================
   Setup, func, SS                 +7.15 ps                +14.50 ps               +7.93 ps
   Hold, func, SS / TT / FF        +31.5 / +16.6 / +5.6    +28.5 / +14.5 / +7.0    +25.8 / +14.7 / +7.3
   Hold, shift, SS / TT / FF       +31.5 / +16.6 / +5.6    +28.6 / +15.4 / +7.0    +25.8 / +14.7 / +7.3
   Hold buffers                    325.3 um2, 4.91%        97.3 um2, 1.52%         89.8 um2, 1.40%
   Cell area                       6,627.7 um2             6,403.2 um2             6,395.6 um2
   Clock-pin slew at TT            38.0 ps                 74.4 ps (fails, 60)     44.0 ps
   Data slew at FF                 met                     0.3289 ns (fails, 0.32) 0.3066 ns
   Equivalence to synthesis, RTL   passed                  1 register differs      passed
   Gate-level bench, final         passed                  3 runs fail             passed
   IR drop, VDD / VSS              2.23% / 2.27%           2.22% / 2.27%           2.22% / 2.27%
   Power                           83.9 mW                 83.7 mW                 83.7 mW
   Wire length                     286,687 um              290,110 um              290,386 um
   Routing, LVS, DRC, mutants      passed                  passed                  passed
   ==============================  ======================  ======================  ======================

Hold is worst at FF on a write data pin of the west log bank in both modes
(``log_writer.banks[0]`` ``wd_in[30]``), as in F3, and at SS and TT on
``cdr.slope_c4_q[23]``. The worst setup and hold paths of each mode and
corner are in ``runs/f6_worst_paths.txt``. The data slew at FF, 0.3066 ns
at ``_79665_/A``, leaves 13 ps to its limit. ``_79665_`` is one of the 115
loads of ``net8010`` (BUFx10 ``place8011``), the net that failed in F4 at
0.3289 ns; the flow does not steer that net's routing, so its margin rests
on how the router takes it.

Own checks
----------

The own checks passed on the same database, 22 of 22, each bad input
failing as it must (``scripts/own_checks.sh``, 4 threads, run by ``make
signoff`` after its sign-off run, which it runs whatever the verdict). Among
them: the chain checks on the tree step's and the final database (chain
lengths 623 to 624) refused a chain with a lockup latch removed and one with
a rec flop after a core flop; the hold budget's bad input grew the hold
cells to 15.00% of the cell area from F6's 1.40%; the ECO's removal guard
refused an empty list and a list with a clock buffer and left all 138,010
instances in place; and the ECO's routing check refused its bad stops and
reports. ``make signoff`` itself ended with exit code 2, from the sign-off
verdict above.

.. table:: Own checks, runs F3, F4 and F6 (ps where no unit is given)

   ===================================  =====================  =====================  =====================
   Check                                F3                     F4                     F6
   ===================================  =====================  =====================  =====================
   Core tree skew, SS / TT / FF         64.6 / 54.1 / 49.8     65.0 / 53.8 / 49.5     67.0 / 50.1 / 46.0
   Core tree insertion, SS / TT / FF    316.4 / 246.1 / 208.8  315.9 / 244.9 / 207.6  320.6 / 244.7 / 206.5
   rec tree at SS, skew and insertion   28.1, 171.2            28.7, 177.5            27.6, 172.3
   host tree at SS, skew and insertion  5.1, 91.3              3.9, 90.6              4.2, 90.9
   SLVT share                           9.99%                  10.49%                 10.80%
   TT hold, func / shift                +16.62 / +16.62        +14.50 / +15.41        +14.74 / +14.74
   Hold buffers                         4.91%                  1.52%                  1.40%
   DFE loop setup at SS                 +449.9                 +451.7                 +449.7
   Raw reset to port, rec / host        300.9 / 218.0          299.5 / 217.1          298.3 / 216.9
   Scan chains, tree step and final     not checked            passed, both bad       passed, both bad
                                                               inputs refused         inputs refused
   Scan shift and reset simulations     passed                 passed                 passed
   Own checks                           16 of 16               20 of 20               22 of 22
   ===================================  =====================  =====================  =====================

Outside the own checks, on the same database: ``scripts/shift_trees.tcl``
(``scan_clk`` through each tree, hold report section 5) and
``scripts/wd_in_hold.tcl`` (func, 1,024 mask write data pins, +961.4 ps at
FF). The hand-off views were rebuilt by ``make signoff`` and read back as
for release 1.0 (``views/summary.txt``): every model within 5.8 ps of the
flat block (limit 10), and the resolved SDC of both modes at three corners
equal to the own constraints. The routed picture is ``runs/f6_routed.png``
(``make picture`` on the ECO's final database).

Not checked
-----------

The ECO's retry on DRT-1231 was not called in F6, so a whole ECO that ends
clean after a retry has not been seen. The cause of F6's lower setup slack
against F4 (+7.93 against +14.50 ps) was not traced. ``make signoff`` was
not run a second time on ``2f60916``: its ECO has no up-to-date check
and would have run again with the views and the sign-off.
