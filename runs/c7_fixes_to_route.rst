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
