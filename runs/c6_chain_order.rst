.. ===========================================================================
.. c6_chain_order.rst : chains ordered after the tree, hold margin 11 ps
.. ===========================================================================

C6: chain order and hold margin at the tree step
================================================

Run C6 repeats the tree step and global routing of run F3 on F3's placement
(``3_place.odb`` of commit ``384eef3``, 8 threads), with the two changes
that record H1 calls for: the chains are ordered again once the tree is
built (``flow/scan_restitch.tcl``, called from the tree step's post hook
after the balancing step and before hold repair), and the hold margin of
both repair steps drops from 15 to 11 ps.

The new order keeps each chain's length and its share of each tree, the tree
order rec, core, host and the lockup latch at each change of tree. Within a
tree, the flops are grouped by the leaf net that clocks them, the groups are
sorted by their latest ``scan_clk`` arrival into bands of 5 ps, and within a
band and a group the nearest element comes next. The lockup latches move to
the new last flop of each tree's segment and take its clock net. Placement's
wire buffers left without loads (14) are removed.

.. code-block:: text

   scan_restitch: band (ps)                 5.0
   scan_restitch: chain wire before (um)    12592
   scan_restitch: chain wire after (um)     15498
   scan_restitch: links capturing > 1 ps late 109, latest 5.9 ps

The arrivals are the tree step's estimates at SS without derates. The chain
check (``scripts/check_chains.tcl``) passes on the tree step's database with
the rewritten chain file: 4,985 flops in 8 chains of 623 or 624, two lockup
latches each, every chain in the order of the file.

.. table:: Tree step and global routing, run F3 against run C6

   ===========================================  ===========  ===========
   Figure                                       F3           C6
   ===========================================  ===========  ===========
   Hold endpoints under the margin, tree step   2,988        788
   Hold buffers, tree step                      4,252        1,613
   Hold buffers, global routing                 206          111
   Worst setup after repair, tree step (ps)     +15.15       +15.17
   DFE loop setup after hold repair (ps)        458.9        458.9
   Global route wire length (um)                368,433      370,233
   Global route overflow                        0            0
   Cells after global routing                   52,792       50,079
   ===========================================  ===========  ===========
