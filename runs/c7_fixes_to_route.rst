.. ===========================================================================
.. c7_fixes_to_route.rst : F4's fixes through global and detailed routing
.. ===========================================================================

C7: chain fix and clock routing layers
======================================

Run C7 takes F4's placement (``3_place.odb``, the same as F3's) through the
tree step, global routing and detailed routing of the flow at commit
``cae4b12``, on 10 threads: the chain reordering that keeps a wire buffer
shared with functional loads on its flop and compares the driver of every
other input pin before and after, and global routing with clock nets on M5
and above (``flow/grt_pre.tcl``). It is the first layout of either fix.

The reordering passed its comparison and gave the same chains as F4 (chain
wire 15,498 um, 109 links capturing more than 1 ps late). The tree step
found 788 hold endpoints under the margin and inserted 1,613 buffers, as in
F4. Global routing had no overflow, with 371,114 um of wire against
370,233 um in F4, and inserted 58 hold buffers against 111 in F4.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1613 hold buffers.
   Total          3846774        499907           13.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 371114 um
   [INFO RSZ-0032] Inserted 58 hold buffers.

Detailed routing ended with 0 violations. The routed database before the
final report (``5_2_route.odb``) was extracted with the flow's rules and
timed in func at TT and FF, outside the sign-off command:

.. table:: Slews that failed in F4, routed C7 against F3 and F4 (ps)

   ==============================================  =====  =====  =====  =====
   Figure                                          Limit  F3     F4     C7
   ==============================================  =====  =====  =====  =====
   Clock-pin slew at TT, worst of all registers    60     38.0   74.4   44.0
   ``fold.fold_levels[5]`` clock pin at TT         60     28.8   74.4   28.4
   ``net8010`` worst load (``_79665_/A``) at FF    320    253.8  328.9  306.6
   ==============================================  =====  =====  =====  =====

F3 and F4 are read on their final databases, C7 before its final report and
ECO. Both slews are within their limits again, the data slew with 13 ps to
spare. The equivalence and the gate-level bench need the final database and
were not run on C7, nor were the ECO, the sign-off or the own checks.

ECO
---

The final report and the timing ECO of the flow at commit ``54d41ac`` were
then run on C7's routed database (10 threads). The ECO read the flow's SPEF
and found setup at +7.64 ps at SS (F4: +14.69) and hold at +1.17 ps at FF,
with 1,671 hold buffers (121.8 um2) on the design. It chose 457 of them
(33.3 um2) for removal and 17 endpoints for new buffers, and 918 of 51,435
nets lost their wires. Detailed routing of the round stopped 23 minutes
in, in its third iteration, on a scan input whose net the edits had left
alone::

   eco: 457 removable at 7.00 ps, 33.32 um2
   eco: round1, 457 hold buffers to remove, 17 hold endpoints, 17 buffers planned
   eco: round1, 918 of 51435 nets to route again
   [INFO DRT-0199]   Number of violations = 379.
   [INFO DRT-0199]   Number of violations = 151.
   [ERROR DRT-1231] Pin ffe.index_c2_q\[17\]$_DFF_P_/SI does not have access point

The sign-off command's closing notes (section asap7) describe the same stop
on an ECO's routing of a routed block, on nets that were not touched, and a
way past it that routed clean: destroy those nets' wires and route again.
The ECO now does that (``flow/eco_route.tcl``): a round whose routing stops
on DRT-1231 destroys the wire of each named pin's net and routes again, up
to three more times; a stop of any other kind, a pin not in the design, or
a stop that outlasts the retries stops the ECO, and so does any violation
left in the router's report. Its own check (``tests/cases/eco_bad_route.tcl``)
replaces the router with a stand-in that stops as told. On C7's final
database it passed the good case, which destroyed the scan net's wire and
routed again, and refused the other four.

C7 stopped there, and its ECO was not run again with the change.

Run F5 (``make signoff`` from an empty build folder, same flow, 12 threads)
reached the same ECO with the same figures as C7 and stopped on DRT-1231 at
the same pin. The retry destroyed that scan net's wire and routed again,
past the stop, but the router then held 151 violations for 60 iterations,
nearly all of them spacing between clock nets with the tree's non-default
rule (``clknet_0_*`` and the gated clocks) and the VDD and VSS rails on M1
and M2, and the violation check stopped the ECO. Those nets were among the
ones whose wires the ECO had restored from the routed database. The ECO now
keeps their guides but destroys their wires and routes them afresh (commit
``22d79b5``). Started again in the same folder, F5's first ECO round routed
974 nets, 56 of them with the non-default rule, from 312 violations to 0 by
the router's second iteration. F5's build folder was lost before the rest
of its ECO and its sign-off ran; run F6 repeated the whole flow (record
``f6_release_1_1.rst``).
