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

Detailed routing had not ended when this record was written, so the clock
and data slews that failed in F4, and the equivalence, are not yet known for
this flow.
