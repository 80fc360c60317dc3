.. ===========================================================================
.. f7_trunk_net_trace.rst : why F7's core trunk net was routed below M5
.. ===========================================================================

F7 trunk net: routed below M5
=============================

In run F7 global routing took the core tree's trunk net
``clknet_1_1_0_cdr.clk_regs`` on M2 to M4, although ``flow/grt_pre.tcl``
gives clock nets M5 to M7. Its two registers then read 93.1 ps of clock pin
slew at TT, and the clock stage gave them a buffer of their own. This trace
reads F7's databases without writing to them: ``4_1_tree.odb``,
``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` of the flow, and
``6_0_eco_input.odb``, ``6_eco_round3.odb`` (the timing ECO's last routed
round), ``6_clock_hold1.odb`` (the clock stage's first pass) and the final
``6_1_fill.odb`` of the ECO's build folder. The ECO's folder holds no
``6_final.odb``, so its ``6_1_fill.odb`` stands for the final database.
Wire is measured on the routed wires and guides with
``scripts/clock_net_layers.tcl``.

Cause
-----

The global router applies the ``-clock`` range of ``set_routing_layers``
to non-leaf clock nets only. These are nets whose sig type is CLOCK and
that have no register or macro clock pin, as the Liberty marks them. Every
other net is routed in the signal range, which is M2 to M7 here. The
router's documentation (global routing module, section
``set_routing_layers``) says "clock nets" without that condition. The
condition is in the router's source, in its test for non-leaf clock nets,
in each version of it that was read. The trunk net has sig type CLOCK and the
default rule in ``4_cts.odb`` and ``5_1_grt.odb``. It is driven by
``clkbuf_1_1_0_cdr.clk_regs`` and feeds six leaf buffers, two macro pin
buffers, one dummy load and two registers (``unpack.beat_dropped`` and
``scan_lockup_7_1``). The two register pins make it a leaf for the router.

The hooks are not the cause. ``flow/grt_pre.tcl`` runs before
``pin_access`` and ``global_route`` in the global route stage, and the
range is stored in the block. It reads M4 to M7 in ``4_cts.odb``, the
platform's setting at floorplan, and M5 to M7 in every database from
``5_1_grt.odb`` on. The timing ECO and the clock stage set no layers and
use the stored range. The ECO kept the trunk's wire as routed. Once the
clock stage had taken the registers off, its own global route put the
trunk on M5 and M6. The tree's non-default rule (``CTS_NDR_2``) is on 55
nets near the roots, not on the trunk or its sibling
``clknet_1_0_0_cdr.clk_regs``, and plays no part.

The table gives the trunk net's wire by layer in each database, in um.
Guide figures are the extent of the guide boxes, which are whole routing
cells, so they overstate the wire.

.. table:: clknet_1_1_0_cdr.clk_regs by layer (um)

   ==========================================  ========  =====  =====  =====  =====  =====  ======  =====
   Database                                    Class     M2     M3     M4     M5     M6     Total   M5+
   ==========================================  ========  =====  =====  =====  =====  =====  ======  =====
   ``5_1_grt.odb``, guides                     leaf      56.4   70.7   168.2  13.1   0.0    315.2   4.2%
   ``5_route.odb``, wire                       leaf      38.3   62.3   165.8  12.1   0.0    278.5   4.3%
   ``6_eco_round3.odb``, wire                  leaf      38.3   62.3   165.8  12.1   0.0    278.5   4.3%
   ``6_clock_hold1.odb``, wire (buffer added)  non-leaf  0.8    2.3    18.6   72.2   185.8  279.8   92.2%
   ``6_1_fill.odb``, wire                      non-leaf  0.8    2.3    18.6   72.2   185.8  279.8   92.2%
   ==========================================  ========  =====  =====  =====  =====  =====  ======  =====

Guide totals include the M1 pin guides (6.8 um in ``5_1_grt.odb``).

Every clock net
---------------

The finding is not about the one net. Every one of F7's 423 clock nets was
measured on ``5_route.odb``, and the following table gives their wire by
class. The non-leaf nets keep 96.2% of their wire on M5 and above, with at most
33.3 um of one net on M2 to M4. The leaves never
had the ``-clock`` range and are routed as signal nets, 95% of their wire on
M2 to M4. The final database (``6_1_fill.odb``) reads the same, with the
trunk moved to the non-leaf class and no mixed net left.

.. table:: Clock net wire by class, ``5_route.odb`` (um)

   ==================  ======  ======  =====  ======  ======  =====  ======  =====
   Class               M2      M3      M4     M5      M6      M7     Total   M5+
   ==================  ======  ======  =====  ======  ======  =====  ======  =====
   Non-leaf, 133 nets  32.2    60.8    126.7  2991.5  2560.8  0.9    5772.9  96.2%
   Leaf, 289 nets      3550.0  3862.3  269.0  143.4   259.7   0.0    8084.3  5.0%
   Mixed, 1 net        38.3    62.3    165.8  12.1    0.0     0.0    278.5   4.3%
   ==================  ======  ======  =====  ======  ======  =====  ======  =====

A mixed net feeds registers beside the tree's own cells. The trunk net is
the only one. The longest leaf is ``clknet_leaf_0_cdr.clk_regs``, 89.7 um on
M2 and M3. Note that the reason given in ``flow/grt_pre.tcl`` does not
hold under this rule. The fold leaf of run F4 has register pins, so the
``-clock`` range cannot have moved it, and F6's 44.0 ps rests on the
router's choice. F4's and F6's databases are no longer at hand and were
not read.

Why the tree leaves registers on a trunk
----------------------------------------

The tree builder clustered the 366 register sinks of ``cdr.clk_regs`` with
the 30 um diameter of ``CTS_ARGS`` into 16 clusters, and made 15 leaf
buffers::

   [INFO CTS-0019]  Total number of sinks after clustering: 16.
   [INFO CTS-0100]  Leaf buffers 15
   [INFO CTS-0102]  Path depth 2 - 3

The sixteenth cluster is ``unpack.beat_dropped`` alone. Its nearest
neighbour in the tree stands 31.3 um away (cell origins, Manhattan), just
over the diameter. The builder passes a cluster of one sink to the H-tree
without a buffer, so the register hangs on the level 1 net, which has 8
loads in ``4_1_tree.odb``, six of them leaf buffers. No option of the
builder was found that buffers such a cluster, and another diameter can
leave another sink alone in the same way.

The balancing hook then moved the inputs of two macro pin buffers
(``clock_balance_710184`` at x = 10.4 um, ``clock_balance_210179`` at
x = 214.3 um) onto this net, which stretched it across the core to 278.5 um
of wire. The chain reordering added the second register. Chain 7's core
segment, ordered from later to earlier arrival, now ends at
``unpack.beat_dropped``, whose cluster of one arrives first. The lockup latch after it
takes that flop's clock net and place, so ``scan_lockup_7_1`` moved from a
leaf of ``log_drain.drain_clk`` at (225.0, 56.2) onto the trunk at
(147.6, 79.1).

Fix
---

A trial on ``4_cts.odb`` (``scripts/trunk_buffer_grt.tcl``, 2 threads,
about 15 minutes a run) gave the registers of each mixed net one BUFx4 at
their centre, as the clock stage does, and ran global routing with the
flow's layer settings. A run without the buffer reproduced the stage's
guides exactly. The trial ran neither detailed routing nor timing.

.. table:: Trunk net guide extent after global routing on ``4_cts.odb`` (um)

   ==================  =====  =====  =====  =====  =====
   Trial               M2     M3     M4     M5     M6
   ==================  =====  =====  =====  =====  =====
   As built            56.4   70.7   168.2  13.1   0.0
   Registers buffered  6.3    6.3    6.3    93.5   211.5
   ==================  =====  =====  =====  =====  =====

The proposed fix moves the clock stage's search and buffer into
``flow/cts_post.tcl``, after the balancing hook and before the chain
reordering and the tree step's repair. No mixed net then reaches global
routing, the lockup latch lands on the new leaf, and hold is repaired on
the tree as it will be routed. ``flow/eco_clock.tcl`` can stay as a guard
that finds nothing. The comment in ``flow/grt_pre.tcl`` should say that the
``-clock`` range holds non-leaf nets only, and that leaves are routed in the
signal range. A check that ``4_cts.odb`` holds no mixed clock net could join
the CI's settings check.

Not checked
-----------

The installed OpenROAD's own source was not read. The rule comes from the
public source and is borne out by the behaviour above. The trial's slew,
skew and hold were not timed. The slews of the 289 leaves were not checked
one by one, although sign-off of the final database reads 43.4 ps of clock
pin slew at TT at worst. The aggregate clock wire of the nets other than the
trunk changed by less than 0.2 um per layer between the ECO and the clock
stage's first pass. Why that pass moved the arrivals of whole branches was
therefore not found in the clock nets' layers, and it was not traced further.
No flow file was changed.
