.. ===========================================================================
.. f8_clean_run.rst : clean make signoff of the current design
.. ===========================================================================

F8: clean make signoff of the current design
============================================

Run F8 is one ``make signoff`` of the current design from an empty build
folder, in a clean clone, with the clock stage in one pass. Its flow, timing
ECO and clock stage started on the content of commit ``0abafb0``, and the
clone moved to commit ``5325a04`` during the ECO. The two commits differ in
documents, run records, ``scripts/ci.sh``, two report scripts and the fail
queue proof, none of which is an input of a stage. Every flow stage and the
ECO ran on 12 threads, as in F7.

Stages
------

The flow and the timing ECO repeated F7 exactly. The metrics of every flow
stage from synthesis to the final report, compared key by key without run
times and memory, equal F7's, and so do the detailed router's violation
counts in each iteration and every line of the ECO's summary (setup at SS
-2.43 ps before and +5.95 ps after, 20 cells to SLVT, 547 hold buffers
removed and 6 inserted in three rounds, hold at FF +7.10 ps).

The clock stage then ran once, with its hold rounds, on the ECO's result. It
found the trunk net, buffered its two registers, routed, and needed one hold
round of 12 buffers. Each line of its summary equals the two passes of F7
together::

   eco_clock: 1 trunk nets with register sinks
   eco_clock: clock_sink_012368 drives 2 sinks of clknet_1_1_0_cdr.clk_regs
   fe clock_hold1 fast   setup    314.71  hold      1.01
   eco_clock: clock_hold1, 12 hold endpoints, 12 hold buffers
   fe clock_hold2 slow   setup      5.98  hold     24.35
   fe clock_hold2 fast   setup    314.70  hold      7.06
   fe clock_hold2 typ    setup    220.36  hold     13.78
   eco clock_hold2 eco_hold     18 cells     1.31 um2

``make signoff`` took 5 h 38 min and ended with exit status 0, on a
machine shared with the continuous-integration run of commit ``5325a04``
and with proof runs. The flow took 1 h 50 min, the ECO 1 h 35 min, the
clock stage 1 h 20 min with its final report and GDS and the views 14 min.

Sign-off and own checks
-----------------------

``make signoff``'s sign-off run (8 jobs) passed::

   figures: ... cell_area_um2=6677.6 wire_length_um=3.0511e+05 power_mw=83.899 period_ns=1 setup_slack_ns=0.005977 hold_slack_ns=0.007105 ...
   SIGNOFF PASS kendang_emt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check has nothing to compare in a clone outside the project's
folder, so it reads not applicable there. The record check passed against
the row of F7's final database in ``runs/signoff.csv``, and no new row was
written, since every figure is the same.
A ``signoff run --release`` on the same build, on the content of commit
``5325a04`` (6 jobs, beside the own checks), passed too::

   SIGNOFF PASS kendang_emt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks passed 22 of 22 with every bad input failing, first beside
the sign-off run (4 threads) and again as the last step of ``make
signoff``.

.. table:: F7's final database against F8

   ================================  =========================  =========================
   Item                              F7, after two passes       F8, one clean run
   ================================  =========================  =========================
   Setup, func, SS                   +5.977 ps                  +5.977 ps
   Hold, func and shift, SS/TT/FF    +24.35 / +13.78 / +7.11    +24.35 / +13.78 / +7.11
   Cell area                         6,677.55 um2               6,677.55 um2
   Hold buffers                      111.0 um2, 1.66%           111.0 um2, 1.66%
   Clock-pin slew at TT              43.4 ps                    43.4 ps
   Core tree skew, SS/TT/FF          70.8 / 60.1 / 54.7 ps      70.8 / 60.1 / 54.7 ps
   SLVT share                        10.50%                     10.50%
   DFE loop setup, SS                +462.3 ps                  +462.3 ps
   IR drop, worse rail               2.27%                      2.27%
   Power                             83.90 mW                   83.90 mW
   Wire length                       305,113 um                 305,113 um
   Views, largest model error        6.3 ps                     6.3 ps
   Whole sign-off                    PASS                       PASS
   ================================  =========================  =========================

The clean run therefore builds F7's final database from committed files in
one pass, and the figures of the README, the hold report and the
integration notes, which were taken from F7's final database, hold for F8.

Not checked
-----------

The databases of F7 and F8 were compared by their figures, reports and
logs, not file by file. Why the first hold round of the clock stage finds
+1.0 ps at FF, the same as F7's first pass, was not traced further than in
F7's record.
