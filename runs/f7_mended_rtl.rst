.. ===========================================================================
.. f7_mended_rtl.rst : release 1.1 with two RTL faults mended
.. ===========================================================================

F7: release 1.1 with two RTL faults mended
==========================================

Run F7 lays out release 1.1's RTL with two faults mended, as a new run from
an empty build folder, since F6's databases were no longer at hand and the
mends add 256 flops to the log writer. The flow, the timing ECO and their
settings are F6's (12 threads for every flow stage and the ECO). The flow
and the ECO ran on the content of commit ``defa75f``, and a clock stage
after the ECO on that of commit ``86c5741``.

Faults
------

Two faults of the RTL, present in every release so far, were mended.

- Fail records lost behind a waiting summary. With both banks closed, a
  summary waits in the log writer's summary register. When a bank drains
  and opens inside a record that fails in every half, the summary's four
  words are written first, while one fail record arrives every cycle. The
  fail queue held four entries, and a full queue dropped a record even in a
  cycle that popped one, so the fifth and sixth fail records after the
  bank opened were lost and counted in ``fails_dropped``. The queue now
  holds eight entries (five are needed: one queued and four arriving during
  the summary), and a full queue takes a record in a cycle that pops one.
- A sample beat split by a record-side reset. A record's first beat that
  waits behind the previous record's tail can leave the unpacker in the
  cycle before ``record_reset`` reaches it, two core cycles after the
  asynchronous copy of ``rec_rst_n`` has stopped the sample FIFO. The
  reset then took priority over the beat's second half and ended the record
  as aborted after one half. A sample beat whose first half is out now
  emits its second half before the record ends.

Two bench runs, added by ``tests/bench/fault_runs.patch`` to the copy that
``make source`` builds, show each fault: ``bank_reopen`` opens bank 0 at four
points inside such a record and checks every fail record and
``fails_dropped``, and ``rec_reset_wait`` sweeps ``rec_rst_n`` in quarter
core cycles across the wait of a beat behind a record's tail (85 points).
The sign-off configuration's two ``[[fault]]`` entries put each fault back,
and the run that it names fails::

   MISMATCH record B: 500 fail records in 3 runs (first+length) 1161+4 1167+244 2167+252
   MISMATCH point 64: reset 15.00 cycles after the last half, halves by record 4 4 1 4, first beat after 5 edges, 13 pulses
   BENCH FAIL rec_reset_wait: 4 of 87 checks failed

None of the ten earlier runs fails with either fault put back. On the mended
RTL, ``bank_reopen`` passes its 32 checks and ``rec_reset_wait`` its 87. Of
the 85 sweep points, the waiting beat is lost whole in 64, processed whole in
an aborted record of two halves in 12, and its record completes in 9.

Stages
------

Synthesis gave 50,639 cells (F6: 48,613), and the outline hook read 56.46%
utilization against 56% (F6: 55.64%), inside the floorplan check's band of
one point. The extra 4.2% of cells are the four new 64-bit queue entries,
their scan flops and the wider read multiplexer. The tree step's chain
reordering took the chain wire from 12,950 to 16,026 um (F6: 12,592 to
15,498) and found 102 links capturing more than 1 ps late, the latest by
8.0 ps (F6: 109, 5.9 ps). The tree step found 828 hold endpoints under its
11 ps margin and inserted 2,028 hold buffers (F6: 788 and 1,613). Global
routing had no overflow (389,870 um) and inserted 24 hold buffers (F6: 58).
Detailed routing ended with 0 violations after 49 minutes.

The ECO found setup 2.4 ps short at SS on the routed SPEF (F6: +7.64 ps),
on four paths, and swapped 20 of their cells to SLVT. It then removed 547
of the flow's 2,052 hold buffers (39.88 um2) and needed three rounds to
bring the last hold endpoint to 7 ps, adding one buffer in each of rounds
two and three. It took 1 h 40 min::

   eco before   slow   setup     -2.43  hold     25.94
   eco before   fast   setup    317.60  hold      4.00
   eco: round 1, 4 paths below 5 ps, 20 cells to SLVT
   eco swap1    slow   setup      5.35  hold     25.94
   eco: 547 removable at 7.00 ps, 39.88 um2
   eco round1   fast   setup    317.10  hold      1.07
   eco round2   fast   setup    317.11  hold      6.90
   eco round3   fast   setup    317.11  hold      7.10
   eco after    slow   setup      5.95  hold     24.35
   eco after    typ    setup    222.53  hold     13.80
   eco after    hold       1505 cells   109.71 um2
   eco after    eco_hold      6 cells     0.44 um2

First sign-off
--------------

The sign-off of the ECO's database (commit ``e11b7c2``, 6 jobs, and a
``--record`` run beside it on 5 jobs) passed 28 checks and failed on clock
pin slew at TT::

   fail slew/func/TT: 93.081 ps (at most 60), unpack.beat_dropped$_SDFF_PP0_/CLK; 2 of 5320 pins over
   SIGNOFF FAIL kendang_emt (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels

The plain run also failed the record bar, since synthesis, the timed
endpoints, the cell area and the wire length moved more than 2% from F6's
row; the ``--record`` run wrote F7's row into ``runs/signoff.csv``. The own
clock tree check failed at the same place: core skew at SS read 86.2 ps
against 80, from the same two pins, 18 ps earlier than any other sink::

   core_clk earliest sinks:
        220.7 ps  scan_lockup_7_1/CLK
        220.7 ps  unpack.beat_dropped$_SDFF_PP0_/CLK
        238.6 ps  unpack.half_index[9]$_SDFFE_PN0P_/CLK

Both pins hang on the core tree's trunk net ``clknet_1_1_0_cdr.clk_regs``,
beside nine of the tree's buffers, about 70 um from its driver, and that net
was routed on M2 to M4 (its guides too), although global routing is given M5
and above for clock nets. Why the router left this net out was not traced.
A second sign-off of the same database on commit ``74a86b1``, with the two
misses as pending rows, gave SIGNOFF OPEN, 29 passed, ``clocks`` open.

Clock stage
-----------

``flow/eco_clock.tcl`` (``make clock-stage``, after the ECO, in place on its
database) finds every clock net that feeds both the tree's buffers and
registers, and gives its registers one BUFx4 placed at their centre. Cells
that it did not add are locked, the routing is set aside and restored as in
the timing ECO, and the changed nets and the 55 nets with the tree's
non-default rule are routed again. The final report and the GDS are then
made again.

Its first pass on F7 (commit ``5a3805f``, 12 threads, 38 minutes) found the
one net, inserted ``clock_sink_012368`` and routed with 0 violations::

   eco_clock: 1 trunk nets with register sinks
   eco_clock: clknet_1_1_0_cdr.clk_regs, scan_lockup_7_1/CLK unpack.beat_dropped$_SDFF_PP0_/CLK
   eco_clock: clock_sink_012368 drives 2 sinks of clknet_1_1_0_cdr.clk_regs

Sign-off of that database passed (30 checks) with clock pin slew at 43.4 ps,
and the own checks passed 22 of 22 with core skew at SS at 70.7 ps. Hold,
however, fell at every corner, by 4.4 ps at SS, 4.2 ps at TT and 6.1 ps at
FF, where five configuration registers read +1.0 ps, under the target of
+6.0 ps::

   config_registers.cfg_ffe_taps[6]$_SDFF_PN1_    0.0010  (func and shift, FF)
   config_registers.cfg_ffe_taps[18]$_SDFF_PN0_   0.0012
   config_registers.cfg_ffe_taps[10]$_SDFF_PN0_   0.0014

Their launch clock passes through ``clkbuf_1_1_0_cdr.clk_regs``, whose net
lost the two registers, and the arrivals of the other branches moved as
well once the tree's nets were routed afresh. The stage now extracts its
result and repairs hold to the ECO's 7 ps in rounds, with the ECO's own
procedures (commit ``86c5741``). Rerun on its own output, it found no trunk
net, and one round of 12 BUFx2 brought every corner back::

   fe clock_hold1 fast   setup    314.71  hold      1.01
   eco_clock: clock_hold1, 12 hold endpoints, 12 hold buffers
   fe clock_hold2 slow   setup      5.98  hold     24.35
   fe clock_hold2 fast   setup    314.70  hold      7.06
   fe clock_hold2 typ    setup    220.36  hold     13.78

The second routing brought hold at SS and TT back to within 0.05 ps of the
ECO's figures as well, so most of the first pass's loss came from how the
tree's nets were routed, not from the buffer. Which nets moved was not
traced.

Sign-off and own checks
-----------------------

The sign-off of the final database, on the content of commit ``5184049``
with the pending list empty (8 jobs), passed::

   figures: ... cell_area_um2=6677.6 wire_length_um=3.0511e+05 power_mw=83.899 period_ns=1 setup_slack_ns=0.005977 hold_slack_ns=0.007105 ...
   SIGNOFF PASS kendang_emt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. table:: Sign-off figures, run F6 against run F7 before and after the clock stage

   ==============================  ======================  ======================  ======================
   Item                            F6                      F7, ECO                 F7, clock stage
   ==============================  ======================  ======================  ======================
   Setup, func, SS                 +7.93 ps                +5.95 ps                +5.98 ps
   Hold, func and shift, SS/TT/FF  +25.8 / +14.7 / +7.3    +24.3 / +13.8 / +7.1    +24.3 / +13.8 / +7.1
   Synthesized cells               48,613                  50,639                  50,639
   Cell area                       6,395.6 um2             6,676.6 um2             6,677.6 um2
   Hold buffers                    89.8 um2, 1.40%         110.2 um2, 1.65%        111.0 um2, 1.66%
   Clock-pin slew at TT            44.0 ps                 93.1 ps (fails)         43.4 ps
   Core tree skew, SS (own check)  67.0 ps                 86.2 ps (fails)         70.8 ps
   IR drop, worse rail             2.27%                   2.27%                   2.27%
   Power                           83.7 mW                 83.9 mW                 83.9 mW
   Wire length                     290,386 um              305,104 um              305,113 um
   Coverage, lines / branches      --                      99.50% / 98.66%         99.50% / 98.66%
   Mutants, all / control          --                      96.7% / 95%             96.7% / 95%
   Faults of the mended RTL        --                      2 of 2 caught           2 of 2 caught
   Routing, LVS, DRC, equivalence  passed                  passed                  passed
   Whole sign-off                  PASS                    FAIL (clocks, record)   PASS
   ==============================  ======================  ======================  ======================

The record check passed against F7's row in ``runs/signoff.csv``, written by
a ``--record`` run on the ECO's database. A ``--record`` run on the final
database (content of commit ``d2ee69c``, 6 jobs) then passed its 29 checks
and wrote the final database's row (cell area 6,677.55 um2, setup 5.977 ps,
hold 7.105 ps, power 83.90 mW, wire 305,113 um). The worst setup path at SS runs
from ``unpack.half_first`` to ``ffe.product_c2_q[556]``, and the worst hold
path at FF from ``lanes[6].mask_lane.read_column_q[5]`` to
``fold.fold_columns[43]``, in both modes, as before the clock stage
(``runs/f7_worst_paths.txt``). The views were rebuilt on the final database
and read back: each resolved SDC equal to the own constraints, each model
within 6.3 ps of the flat block (limit 10), the abstract held to the GDS,
and every bad input refused.

The own checks on the final database passed 22 of 22, with every bad
input failing as it must (``scripts/own_checks.sh``, 4 threads). Among them:
core skew 70.8 / 60.1 / 54.7 ps at SS / TT / FF, SLVT share 10.50%, TT hold
+13.78 ps in both modes, hold buffers 1.66% of the cell area, DFE loop
setup +462.3 ps at SS, raw reset to port 304.6 ps (rec) and 220.6 ps (host), chains of 655 and 656 flops on
the tree step's and the final database, and the shift and four-state reset
simulations.

Not checked
-----------

The clock stage's result comes from two passes, the second on the first's
output. A clean ``make signoff`` runs the buffer and the hold rounds in one
pass, which has not been run. Why global routing took the trunk net below
M5 was not traced.
