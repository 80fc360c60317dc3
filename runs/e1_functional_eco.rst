.. ===========================================================================
.. e1_functional_eco.rst : functional ECO of release 1.2, first runs
.. ===========================================================================

E1 and E2: functional ECO of release 1.2
========================================

Release 1.2 changes the core reset controller as a functional ECO on
release 1.1's final database (run F6, ``make signoff`` of ``22d79b5``). The
start database is F6's ``build/kendang_emt_eco`` itself. Its content stamps
were written by hand for the flow, the timing ECO and the views, because
every file that builds them is unchanged since ``22d79b5`` apart from two
include lines in ``flow/Makefile.flow``, which bring in the make fragments
of release 1.2.

Run E1 is the first pass of the scripted stage (``make fe-eco``, 8
threads), made on the fourth version of ``eco/reset_stretch.patch``
(``4552f2e``). Run E2 is the same stage on the sixth version
(``e7d2cd2``), the patch that release 1.2 carries, with the scripts of
``ef85003``. E2 is the only one that has been through the sign-off command,
and it failed on six checks (section "Sign-off of E2").

The controller went through six versions in this work. The bench and the
proofs found a fault in each of the first five, listed below with the case
or property that showed it.

.. table:: Versions of the patch

   =======  ============================================  ==============================================
   Version  Change                                        Fault found
   =======  ============================================  ==============================================
   1        Synchronizer held for 18 edges, port copy     A second pulse late in the sequence, missed by
            gated by a register from edge 18              the record port (``second_edge_20``), and a
                                                          pulse with ``core_clk`` stopped
                                                          (``stopped_long``)
   2        Port copy held combinationally until edge 19  A long second pulse just before the release
                                                          (``second_long_late``): a beat 3.4 ns early
   3        Release committed in its last cycle           Loop from the synchronizer's output through its
                                                          own clear (the proof model would not build)
   4        Committed cycle from a plain copy of          Port opening one edge early after a pulse that
            ``core_rst_n``                                cleared the synchronizer just before the commit
                                                          (``second_edge_18``)
   5        Committed term gated by the synchronizer in   An assertion sampled in the committed cycle
            the port copy                                 dropped the output for one cycle and no core
                                                          reset followed (property 1)
   6        First stage held low after such a sample      none in the bench (22 cases) or the proofs
   =======  ============================================  ==============================================

A formal counterexample of property 2 on version 3 also showed that the
ports follow releases of ``core_rst_n`` shorter than two core cycles that
the core never takes. The interface now requires each release to last two
core cycles (section 5.1), and property 2 is proved under that rule. It is
the one pulse-width rule left on ``core_rst_n``, beside the first reset
after power-up (21 cycles).

Cone comparison
---------------

The stage synthesizes nothing itself. ``make eco-synth`` runs the flow's
synthesis on the patched copy, and ``flow/functional_eco.py`` compares the
fan-in cone of every register pin in the two netlists, keyed by register
name. Cones with the same structure are equal, and every other cone is
proved equal or unequal by a SAT miter in Yosys. The comparison of E2's
netlist took 22 minutes on 6 jobs, since ABC mapped about a third of the
cones differently::

   endpoints compared  10340
   same structure      6738
   restructured        3585 (proved equal by SAT)
   changed pins        5
   registers added     6
   registers removed   0
   patch cells         14

The changed pins are the D inputs of ``core_into_rec.stage1``,
``core_into_host.stage1`` and ``core_reset_sync.stage1``, and the clear
inputs of both synchronizer stages. The added registers are
``delay_line[15]`` to ``delay_line[18]``, scan flops as the flow makes them,
and the two stages of ``core_release_seen``, plain flops like every other
synchronizer stage. Three cells were left driving nothing and removed: the
TIEHI of the first stage's old constant input and the two buffers of
``core_rst_n`` (``place9418``, ``place9419``) that fed the port copies. E1's
netlist gave 17 cone cells and the same registers and pins.

Chains and spares
-----------------

Each new delay-line flop goes after the nearest flop of the core section of
its own chain, so four chains grow to 624 flops, as long as chain 0, and the
other three stay at 623. E1 used chains 2 to 5, E2 chains 1, 3, 4 and 5.
``scripts/check_chains.tcl`` and the shift simulation through every chain
passed on E1's database.

Spare cells are placed after the patch, in 52 groups on a 22 um grid kept
clear of the macros. The table gives one group's content.

.. table:: Spare group

   ===========  =====  ========================
   Cell         Count  Note
   ===========  =====  ========================
   INVx1        2
   INVx2        1
   NAND2x1      2
   NOR2x1       2
   AOI22x1      1
   OAI22x1      1
   XOR2x1       1
   BUFx2        1
   DFFHQNx1     2      no scan pins, clock tied
   TIELOx1      1      holds every input
   ===========  =====  ========================

The 728 spare cells take 86.43 um2, 1.33% of the cell area, and the
furthest standard cell is 14.32 um from a group. Every spare is
``dont_touch`` and in no chain. The own check ``scripts/check_spares.tcl``
passed on E1's database, and its bad input (``tests/cases/spares_bad_group.tcl``,
a group deleted and one spare input moved to a logic net) failed on both.

Layout of E1
------------

Placement moved no start cell. One round of repair added 10 hold buffers
and one BUFx6f that takes 50 of ``net8010``'s 115 loads, and routed 69 nets
again, 56 of them the clock nets with the tree's non-default rule. Detailed
routing ended with 0 violations after 49.6 minutes, and the stage took 65.6
minutes at 25.5 GB. The table gives timing on the stage's own extraction, one
mode and corner at a time, without the sign-off command's OCV.

.. table:: Timing of E1 (flow extraction)

   =====  ======  ==========  =========  ======================
   Mode   Corner  Setup (ps)  Hold (ps)  Worst data slew
   =====  ======  ==========  =========  ======================
   func   SS      +7.93       +25.73     266.7 ps (83%)
   func   TT      +238.98     +14.71     257.7 ps (81%)
   func   FF      +343.24     +7.19      269.0 ps (84%)
   shift  SS      +4463       +25.73
   shift  TT      +4576       +14.71
   shift  FF      +4638       +7.19
   =====  ======  ==========  =========  ======================

Routed hold buffers took 90.54 um2 (1,242 cells). A comparison with the
start database found no start cell moved or resized and only the three
removed cells gone.

E1's final netlist carries the fourth version of the patch, and the
sign-off command's gate-level bench on it failed ``second_edge_18`` from
every start, as the RTL of that version does::

   fail final/test=resets_overlap: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 of 10 cases
   (test resets_overlap), after: case second_edge_18: FAIL, rec_in_ready is high while the core
   reset holds the record port closed (at 1490.432 ns)

The same check passed every run on E2's synthesis netlist from all four
starts.

Layout of E2
------------

E2 ran the same stage on the sixth version of the patch, with the spare
groups in the same places as in E1. Placement moved no start cell, one
round of repair added 9 hold buffers and the same BUFx6f on ``net8010``,
and detailed routing of 71 nets (56 with the non-default rule) ended with
0 violations. Hold at FF was not met after that round, on the stage's own
extraction::

   fe patched  fast   setup    342.38  hold    -13.83
   fe: round1, 1 slew buffers, 0 cells to SLVT, 7 hold endpoints, 9 hold buffers
   fe: round1, 0 routing violations
   fe after    slow   setup      7.95  hold     11.04
   fe after    fast   setup    342.29  hold     -0.46
   fe after    typ    setup    238.99  hold      4.22

The worst endpoints at FF in ``func`` are two of the new scan flops'
shift inputs::

   reset_ctrl.delay_line[18]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  195.36  194.89   -0.46 (VIOLATED)
   reset_ctrl.delay_line[15]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  194.78  200.68    5.90 (MET)
   log_writer.banks[0].ram.macro/wd_in[30] (fakeram_256x64)      229.03  236.35    7.32 (MET)
   reset_ctrl.delay_line[17]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  196.90  204.24    7.34 (MET)

Each new flop is stitched after the nearest core flop of its chain, which
can sit on another clock leaf, and takes its clock from the nearest kept flop
on the same synthesis clock net. In E2 ``delay_line[18]`` follows
``log_writer.queue_word[1][10]`` 12.0 um away, and the shift link starts on
a leaf that ``core_clk`` reaches later. The stage's single round planned its
buffers on the patched database before routing, and the routed link came out
0.46 ps short at FF and under the 6 ps target at TT. E1 placed the new cells
differently and met 7.19 ps. The stage needs a second repair round on the
routed parasitics (``FE_MAX_ROUNDS = 2``), or new flops stitched after a flop
of their own clock leaf.

Sign-off of E2
--------------

``signoff run signoff/kendang_emt_release_1_2.toml -j 10`` on E2's
database, with the sixth version of the patch in ``build/release_1_2``,
gave SIGNOFF FAIL with 24 checks passed. The table gives the failures, their
causes and what has been changed since.

.. table:: Failures of E2's sign-off

   ===========  ==============================================  ==============================================
   Check        Failure                                         Cause and change
   ===========  ==============================================  ==============================================
   slack        hold -0.46 ps at FF in both modes, on the SI    One repair round on estimates. The stage now
                pin of ``delay_line[18]``                       runs up to three rounds (``FE_MAX_ROUNDS``)
   electrical   slew 0.4046 and 0.3765 ns at SS on the D pins   The same, for the patch's long nets to the
                of ``core_into_rec.stage1`` and                 port synchronizers
                ``core_into_host.stage1`` (limit 0.32)
   grid, ir     1,456 supply pins of the spare cells on no      ``global_connect`` passes over dont_touch
                net, so their current cannot be counted         cells. The spares are now connected first
   crossings    ``core_reset_sync.stage1`` feeds itself and     The sixth version's hold of the first stage.
                the second stage                                The seventh version removes it
   frozen       ``eco_reset_*`` under except matches no change  Added cells change no kept item. Removed
                                                                from the list
   record       no row for the release 1.2 configuration        To be recorded from the release run
   ===========  ==============================================  ==============================================

Everything else passed, the frozen table's kept items and goals among
them. The table gives the main figures.

.. table:: Figures of E2 (sign-off)

   ==============================  ==========================  ==========================
   Figure                          E2                          F6 (release 1.1)
   ==============================  ==========================  ==========================
   Setup, SS                       +7.95 ps                    +7.93 ps
   Hold, SS / TT / FF              +11.04 / +4.22 / -0.46 ps   +25.8 / +14.7 / +7.3 ps
   Cell area                       6,485.7 um2                 6,395.6 um2
   Power at the workload           83.69 mW                    83.7 mW
   Wire                            291,059 um                  290,386 um
   Cells moved / added / removed   0 / 758 / 3                 --
   Nets rerouted                   207                         --
   ==============================  ==========================  ==========================

The 758 added cells are the patch's 14 cone cells and 6 registers, the 728
spare cells and 10 repair cells, within the goal of 850. The equivalence
and RTL checks passed against the sixth version's synthesis netlist, the
gate-level bench passed every run on the final netlist from four starts, and
the ``faults`` check passed: release 1.1's controller fails
``resets_pulses``. The own checks passed 23 of 24. ``clock_trees`` counted
the 104 tied spare flops as sinks on no tree; it now leaves out a clock pin
held by a tie cell, and then measures E2's core tree at 67.0 / 50.1 / 46.0 ps
of skew and 320.6 / 244.7 / 206.5 ps of insertion at SS / TT / FF, as in
F6. SLVT is 10.65% and the spare check passed. The views of E2 were not
built.

Release 1.1's controller
------------------------

The ``[[fault]]`` entry of ``signoff/kendang_emt_release_1_2.toml`` puts
release 1.1's controller back into the patched copy, and the pulse run must
fail. Run on its own in a scratch copy, release 1.1 failed 10 of the 12
cases of ``resets_pulses`` and all 10 of ``resets_overlap``. Pulses of 13
cycles or less never reset the core logic, so the core goes on reading a
FIFO whose record side was reset and raises ``fail_flag`` from old data.
Pulses of 14 to 17 cycles reset the core logic for 1 to 4 edges, but the
ports open on the release, before the sequence of release 1.2 lets them.
Pulses of 19 and 20 cycles pass, as the specification says they must. The
first lines of the pulse run::

   case pulse_1: FAIL, fail_flag is high on core edge 4 of sequence 1 (at 977.450 ns), 40 failed checks
   case pulse_8: FAIL, fail_flag is high on core edge 11 of sequence 1 (at 2087.450 ns), 24 failed checks
   case pulse_14: FAIL, rec_in_ready is high while the core reset holds the record port closed (at 2554.124 ns), 6 failed checks
   case pulse_17: FAIL, rec_in_ready is high while the core reset holds the record port closed (at 3736.004 ns), 2 failed checks
   case pulse_19: PASS
   case pulse_20: PASS
   case pulse_short: FAIL, fail_flag is high on core edge 3 of sequence 1 (at 4606.450 ns), 38 failed checks
   case pulse_stopped: FAIL, fail_flag is high on core edge 3 of sequence 1 (at 4979.450 ns), 29 failed checks
   BENCH FAIL 10 of 12 cases (test resets_pulses)

The sign-off command's ``faults`` check, which plants the same patch, has
not been run yet.

Not run
-------

The sign-off command on E1, the views of either database, ``--record`` and
``--release``. The stage has not run on the seventh version of the patch or
with the changes above. The stage's own spare and frozen comparisons have
not been seen to fail on a bad input; the own spare check has.
