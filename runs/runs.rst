.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

================
Kendang-EMT runs
================

Each row is one run of the flow, with the stage that it reached. Slack is
the flow's own figure at the slow corner (placement parasitics before the
tree, estimated global-route parasitics after it), not sign-off's. Area is
the standard-cell area without macros. A record of each run that decided
something is kept beside this table.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 10 10 12 10 8 12 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - Synthesis
     - --
     - --
     - --
     - --
     - --
     - 5,629 (49,753 cells)
     - ``s1_synthesis_vt.rst``
   * - S2, S3
     - Synthesis, 3 to 5 taps
     - --
     - --
     - --
     - --
     - --
     - 5,507 (48,627 cells)
     - ``s2_ffe_taps.rst``
   * - P1
     - Global placement
     - -15.6
     - -394
     - --
     - 106 tiles
     - --
     - --
     - ``p1_fifo_orientation.rst``
   * - P2
     - Global placement
     - -19.5
     - -224
     - --
     - 88 tiles
     - --
     - 6,940
     - ``p1_fifo_orientation.rst``
   * - P3
     - Detailed placement
     - -121.4 (lockup paths), +7.4 functional
     - -555
     - --
     - 69 tiles
     - --
     - --
     - ``f1_first_pass.rst``
   * - M1, M2
     - Mutant runs
     - --
     - --
     - --
     - --
     - --
     - --
     - ``m1_mutant_part_select.rst``
   * - F1
     - Routed, GDS, sign-off
     - -7.68 (sign-off, SS)
     - -29.3
     - -4.99 ps at FF; 4,242 buffers, 4.62%
     - 0
     - 0 (router)
     - 6,694
     - ``f1_first_pass.rst``
   * - C2
     - Clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - ``c2_clock_tree.rst``
   * - C3
     - Clock tree, balanced (copy of C2)
     - -8.2 before repair
     - --
     - +0.1 ps before repair
     - --
     - --
     - --
     - ``c3_clock_balance.rst``
   * - C4
     - Clock tree step in the flow (F2's tree)
     - +15.2 after repair
     - 0
     - +15.0 ps; 4,252 buffers
     - --
     - --
     - --
     - ``c4_tree_step.rst``
   * - F2
     - Routed, GDS, sign-off
     - +4.32 (sign-off, SS)
     - 0
     - -1.33 ps at FF; 4,471 buffers, 4.92%
     - 0
     - 0 (router, deck)
     - 6,627
     - ``f2_second_pass.rst``
   * - F2-ECO
     - Timing ECO on F2, GDS, sign-off
     - +15.78 (sign-off, SS)
     - 0
     - +6.48 ps at FF; 3 ECO buffers
     - 0
     - 0 (router, deck)
     - 6,628
     - ``f2_second_pass.rst``
   * - C5
     - Clock tree on F2's placement, root muxes held or free
     - --
     - --
     - --
     - --
     - --
     - --
     - ``c5_root_mux.rst``
   * - F3
     - ``make signoff`` from an empty build folder, to sign-off and own checks
     - +7.15 (sign-off, SS)
     - 0
     - +5.60 ps at FF; 4,462 buffers, 4.91%
     - 0
     - 0 (router, deck)
     - 6,628
     - ``f3_clean_run.rst``
   * - H1
     - Reports on F3's databases: estimate error, scan links, removable buffers
     - --
     - --
     - 2,593 of 4,462 buffers removable at 5 ps
     - --
     - --
     - --
     - ``h1_hold_causes.rst``
   * - C6
     - Tree step and global routing on F3's placement, chains reordered, margin 11 ps
     - +15.1
     - 0
     - 1,724 buffers (tree step 1,613, global routing 111)
     - 0
     - --
     - --
     - ``c6_chain_order.rst``
   * - F4
     - ``make signoff`` from an empty build folder; SIGNOFF FAIL (equiv, gatesim, clock slew at TT, slew at FF)
     - +14.50 (sign-off, SS)
     - 0
     - +7.00 ps at FF; 1,335 buffers, 1.52%
     - 0
     - 0 (router)
     - 6,403
     - ``f4_release_1_1.rst``
   * - C7
     - F4's placement through detailed routing with the chain fix and clock nets on M5 to M7
     - --
     - --
     - 1,671 buffers (tree step 1,613, global routing 58)
     - 0
     - 0 (router)
     - --
     - ``c7_fixes_to_route.rst``
   * - F5
     - ``make signoff`` from an empty build folder at ``b634acf``, then ``22d79b5``; the ECO stopped twice (DRT-1231, then non-default-rule clock wires); build folder lost before sign-off
     - --
     - --
     - 1,671 buffers before the ECO, as C7
     - 0
     - 0 (router)
     - --
     - ``c7_fixes_to_route.rst`` (section ECO)
   * - F6
     - ``make signoff`` from an empty build folder at ``22d79b5``; release 1.1 (SIGNOFF PASS with ``--release`` on ``2f60916``)
     - +7.93 (sign-off, SS)
     - 0
     - +7.29 ps at FF; 1,232 buffers, 89.8 um2, 1.40%
     - 0
     - 0 (router, deck)
     - 6,396
     - ``f6_release_1_1.rst``
   * - E1
     - Functional ECO of release 1.2 on F6's database, fourth version of the patch; routed and repaired, not signed off
     - +7.93 (flow extraction, SS)
     - 0
     - +7.19 ps at FF; 1,242 buffers, 90.5 um2
     - --
     - 0 (router)
     - 6,485 with 86.4 of spares
     - ``e1_functional_eco.rst``
   * - E2
     - Functional ECO of release 1.2 on F6's database, sixth version of the patch; sign-off FAIL (hold at FF, slew at SS, spare supplies, crossings, frozen list, record)
     - +7.95 (sign-off, SS)
     - 0
     - -0.46 ps at FF, +4.22 ps at TT
     - --
     - 0 (router, deck)
     - 6,486 with 86.4 of spares
     - ``e1_functional_eco.rst``
   * - F7
     - ``make signoff`` stages from an empty build folder on release 1.1's RTL with two faults mended (flow and ECO on ``defa75f``), then the clock stage in two passes (``86c5741``); SIGNOFF PASS on the content of ``5184049``, own checks 22 of 22. The ECO's database alone gave SIGNOFF OPEN on ``74a86b1`` (clock pin slew at TT on two registers of a trunk net)
     - +5.98 (sign-off, SS)
     - 0
     - +7.11 ps at FF; 1,523 buffers, 111.0 um2, 1.66%
     - 0
     - 0 (router, deck)
     - 6,678
     - ``f7_mended_rtl.rst``
   * - F8
     - One clean ``make signoff`` of the current design from an empty build folder (stage inputs of ``0abafb0``), the clock stage in one pass; SIGNOFF PASS, own checks 22 of 22, every figure equal to F7's final database. ``--release`` PASS (release 1.3)
     - +5.98 (sign-off, SS)
     - 0
     - +7.11 ps at FF; 1,523 buffers, 111.0 um2, 1.66%
     - 0
     - 0 (router, deck)
     - 6,678
     - ``f8_clean_run.rst``
