.. ===========================================================================
.. h1_hold_causes.rst : causes of release 1.0's hold buffers
.. ===========================================================================

H1: hold buffer causes on run F3
================================

Release 1.0 (run F3, commit ``384eef3``) carries 4,462 hold buffers, 325.3
um2 or 4.91% of the standard-cell area. Counted one at a time on the routed,
extracted design only 11.6 um2 of them are needed at FF. Three measurements
on F3's own databases, before any change to the flow, find where the rest
come from. The tree step inserted 4,252 of the buffers (2,988 endpoints under
its 15 ps margin, worst -188.5 ps at a synchronizer's first stage in shift),
global routing 206 and the timing ECO 4.

1 Wire estimate against extraction
----------------------------------

``scripts/hold_estimate_error.tcl`` times F3's routed database before the
ECO twice at FF and at TT, in each mode, in sessions of their own: once on
the placement wire estimates that the tree step repairs on (the flow's layer
and clock wire values from ``flow/parasitics.tcl``), and once on the routed
SPEF. Comparing the tree step's own slack with the routed slack would hide
the estimate's error behind the second repair at global routing, so both
timings here use the same routed netlist. The error is the estimated hold
slack less the extracted one, so a positive error is an optimistic estimate.
Endpoints under 100 ps in either timing are kept.

.. table:: Hold slack error of the placement estimate, run F3 (ps)

   ======  =====  ============  =====  =====  =====  =====  =====  =====
   Corner  Mode   Cause         Count  Mean   p50    p95    p99    Worst
   ======  =====  ============  =====  =====  =====  =====  =====  =====
   FF      func   scan shift    4,977  +0.27  +0.33  +3.73  +7.92  +20.8
   FF      func   macro pin     457    +3.10  +0.24  +15.9  +21.4  +27.8
   FF      func   cross-domain  64     +0.41  +0.27  +1.39  +4.34  +4.34
   FF      func   other         4,516  +0.34  +0.17  +5.60  +11.4  +32.4
   FF      shift  scan shift    4,980  +0.30  +0.33  +3.76  +8.24  +58.9
   FF      shift  macro pin     432    +2.86  +0.02  +15.8  +19.5  +24.6
   FF      shift  cross-domain  78     -2.01  +0.23  +1.39  +4.34  +4.34
   FF      shift  other         4,516  +0.24  +0.12  +5.51  +11.4  +32.4
   TT      func   scan shift    4,974  +0.26  +0.32  +3.97  +8.57  +24.6
   TT      func   macro pin     450    +3.47  +0.18  +17.6  +23.5  +29.7
   TT      func   other         3,946  +0.60  +0.28  +5.91  +12.4  +38.8
   TT      shift  scan shift    4,974  +0.26  +0.32  +3.97  +8.57  +24.6
   TT      shift  macro pin     431    +3.29  +0.08  +17.6  +21.9  +26.8
   TT      shift  other         3,790  +0.50  +0.22  +5.86  +12.4  +38.8
   ======  =====  ============  =====  =====  =====  =====  =====  =====

The estimate is unbiased to within half a picosecond, but its tail is not.
At macro pins one endpoint in twenty reads 16 to 18 ps better on estimates
than extracted, and the write data pin ``wd_in[50]`` of the west log bank,
estimated at +19.5 ps at FF, extracts at -1.9 ps. The worst single errors
(+58.9 ps on a record port scan input, +31 to +39 ps on the mask lanes'
column registers) fall on endpoints that extract at 49 to 94 ps and do no
harm.

A margin that covers every tail would pad the whole design for a few
hundred endpoints. The repair margin is instead set to the ECO's hold
target (7 ps, section 4) plus the 95th percentile of the scan inputs, which
are half of all endpoints: 7 + 4 = 11 ps, for the tree step and global
routing alike. The endpoints beyond it, most at macro pins, are left to the
ECO, which chooses on the routed SPEF.

2 Scan order against the clock tree
-----------------------------------

``scripts/scan_links.tcl`` takes every link of the chain file in shift mode
at FF on F3's final database and SPEF: the arrival of ``scan_clk`` at the
launching and capturing clock pins (mean of early and late, so the derate
cancels), the hold slack at the capture pin, and the hold cells between
the launching output and the capture pin.

.. table:: Scan links by leaf clock net and clock order, run F3, FF

   ============================  =====  ==========  ==========  =================
   Links                         Count  Hold cells  Area (um2)  Worst slack (ps)
   ============================  =====  ==========  ==========  =================
   Same leaf, capture later      1,515  470         34.3        12.65
   Same leaf, not later          1,579  460         33.5        14.38
   Other leaf, capture later     936    1,324       96.5        7.80
   Other leaf, not later         963    776         56.6        9.51
   All links                     4,993  3,030       220.9       7.80
   ============================  =====  ==========  ==========  =================

Capture minus launch spans -37.6 to +38.1 ps between flops, and 97% of the
links lie within 10 ps. The 38% of links that join two leaf nets carry 69%
of the scan hold cells. On a shared leaf, the 2,319 links without hold cells
have at least 12.7 ps of slack at FF (median 17.6 ps), and the 641 links
with one cell have 19.6 to 25.9 ps: their cell was put in by the 15 ps
margin, not by the clock.

3 Buffers without need
----------------------

The timing ECO's selection (``hold_removals`` in ``flow/eco_hold.tcl``) was
run on F3's routed database before the ECO, with its SPEF read for each of
the three corners and the flow SDC, which times the functional clocks and
``scan_clk`` together and so covers both modes. Hold buffers are grouped
into chains of buffers in series. Each chain gives up the buffers whose
early delays fit in the slack through its last buffer less the limit, at
every corner. The candidates are then taken out of the timing together (their
delays set to zero at every corner) and every endpoint is timed again; where
one falls under the limit, the candidates on its worst path go back until
their delays cover the shortfall. A path through several chains so pays for
each of them.

.. table:: Hold buffers whose removal keeps every endpoint at or above the limit, run F3

   ======  =======  ==========
   Limit   Buffers  Area (um2)
   ======  =======  ==========
   5 ps    2,593    189.0
   7 ps    2,251    164.1
   ======  =======  ==========

Of 4,458 flow buffers (325.0 um2), more than half were not needed at 5 ps,
counted path by path, against 11.6 um2 found needed one buffer at a time.
Their endpoints were padded to the 15 ps margin on estimated wires and keep
more than a buffer's delay above 5 ps once extracted.

4 Consequences
--------------

The chains are ordered again once the tree is built (``flow/scan_restitch.tcl``,
run C6), the repair margin drops from 15 to 11 ps, the ECO removes the
buffers that its selection shows unneeded, and the ECO's hold target rises
from 5 to 7 ps, so the block keeps the 4 to 6 ps that flat timing at a top
can take from a block's hold (the sign-off command's closing notes, section
asap7).
