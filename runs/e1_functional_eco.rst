.. ===========================================================================
.. e1_functional_eco.rst : functional ECO of release 1.2, first runs
.. ===========================================================================

E1 and E2: functional ECO of release 1.2
========================================

Release 1.2 changes the core reset controller as a functional ECO on
release 1.1's final database (run F6, ``make signoff`` of ``22d79b5``). The
start database is F6's ``build/kendang_emt_eco`` itself. Its content stamps
were written by hand for the flow, the timing ECO and the views, because
every file that builds them is unchanged since ``22d79b5`` apart from one
include line in ``flow/Makefile.flow``.

Run E1 is the first pass of the scripted stage (``make fe-eco``, 8
threads), made on the fourth version of ``eco/reset_stretch.patch``
(``4552f2e``). Run E2 is the same stage on the sixth version
(``e7d2cd2``), the patch that release 1.2 carries. Neither has been through
the sign-off command yet.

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

The sign-off command on either database, the views of the ECO's database,
the whole own checks on it, ``--record`` and ``--release``. E1's spare and
frozen comparisons inside the stage have not been seen to fail on a bad
input; the own spare check has.
