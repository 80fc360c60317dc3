.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=========================
Kendang-EMT design review
=========================

1 Findings
==========

The plan was reviewed twice against the requirements, by working concrete
cases through it. The table below keeps every case that held, its severity,
the fix now in the specification and the test or run that covers it. Bench
runs are named by their ``+test`` argument. Rows T1 to T5 come from a review
of the flow scripts and the project's own checks after run F3, and their
fixes are in those scripts. Rows K1 to K5 come from a review of the release
1.2 plan, the core reset of any length made as a functional ECO with spare
cells.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With the FIFO full at a record end, the next record's configuration
       beats are read two cycles after the last beat, so about 80 samples
       of the old record are judged with the new taps and mask, and mask
       writes collide with lane reads.
     - Serious
     - The first configuration beat after a record end waits until no
       valid half is left in C1 to C16 (specification 7).
     - ``back_to_back``: two records with different taps and masks, hits
       in the last beats, configuration queued in a full FIFO. Assertion
       in ``emt_mask_lane`` that no read meets a write.
   * - R2
     - Mask rows read one per cycle change the write-data register on the
       edge where the macros capture, inside the macro hold time at FF,
       hidden by the hold multicycle. In shift the register shifts on
       every edge.
     - Serious
     - A mask-row write takes two cycles, so the data never changes on a
       write edge. The multicycle keeps an RTL assertion. In shift the
       pins are exempt because ``scan_mode`` holds ``we_in`` and ``ce_in``
       low.
     - ``workload``: full 256-row load from a full FIFO with the
       assertion in ``emt_unpack`` active. Proof in CI that ``scan_mode``
       holds every mask macro's ``we_in`` and ``ce_in`` low
       (``tests/formal/mask_scan_gate.sby``). FF hold on ``wd_in`` in
       func by ``scripts/wd_in_hold.tcl``, reported in the hold report,
       section 4.
   * - R3
     - With phase 0 the samples at the end of a half belong to UI 2n+2,
       which needs a correction from d(2n+1); with sums for two UIs only,
       those samples are off by 2 h1.
     - Serious
     - Each sample takes the correction of its own UI (2n, 2n+1 or 2n+2),
       chosen by its phase (specification 3.2 and 3.3).
     - ``phases``: PRBS with a large h1 at phases 0, 16, 32, 48 and 63,
       checked against the model.
   * - R4
     - A record ending while the other bank drains closed its bank with
       free room, so the next record's fail records were dropped with
       room left.
     - Serious
     - A bank closes when full, or at a record end only when the other
       bank is empty (specification 6.3).
     - ``banks``: a record ending just after a bank fills, host
       stalled 5 us, no record dropped.
   * - R5
     - Summaries of several short records queue behind a draining bank
       with room for one set of counts, so counts are lost or the core
       stalls.
     - Serious
     - Running totals, summaries through the log, room for one summary
       per bank, a waiting summary replaced and counted.
     - ``host_stall``: host stalled 10 us over long and one-beat
       records, totals equal to the model's, and a waiting summary
       replaced while another is staged as a bank opens.
   * - R6
     - A port completed a handshake after its own reset asserted, and a
       core reset let beats into a FIFO being cleared.
     - Serious
     - Own-domain reset drops the handshake asynchronously. Another
       domain's reset closes the port on its own clock and the core reset
       is delayed until both ports are closed.
     - ``resets_rec``, ``resets_core``, ``resets_host``: each reset alone in
       mid-traffic at 30% and 70% of a period and with the clock stopped,
       an access in the first cycle after the reset.
   * - R7
     - One source point per bump reads about 3.2% of IR drop.
     - Serious (estimate)
     - Each bump is fed as its 16 um pad, with points on every M9 strap
       under it.
     - Sign-off ``ir`` on the routed database with the specification's
       macro power.
   * - R8
     - A fixed FFE history of 12 samples is too short for five taps.
     - Minor
     - The history is 4 x (FFE_TAPS - 1) samples.
     - ``impulse`` at the chosen FFE_TAPS, and the unit test of
       ``emt_ffe`` at 3 and 5 taps.
   * - R9
     - Sizing the outline before the scan swap places at about 57%.
     - Minor
     - Flops are counted at their scan flop's area, lockup latches added.
     - The floorplan check in CI, on the placed scan netlist.
   * - R10
     - In shift, Gray pointer flops of one tree feed synchronizer first
       stages of another, with about 110 ps between the trees at FF.
     - Minor
     - These paths are padded and counted as cross-domain hold.
     - Shift-mode hold at FF, and the cross-domain row of the hold
       breakdown.
   * - S1
     - Record 2 ends while bank A drains with the host stalled. Bank B
       stays open because A is not empty, and record 2's summary never
       reaches the host.
     - Serious
     - A record end that cannot close its bank leaves a pending close,
       taken as soon as the other bank is empty, also after a waiting
       summary is written (specification 6.3).
     - ``banks``: record 2's summary arrives after A drains with no
       further record.
   * - S2
     - A host reset alone while the log drain's clock is gated leaves the
       core-side write pointer unreset, and stale words reach the host.
     - Serious
     - Every clock gate is forced on while a reset that reaches its flops
       is asserted, cross-side copies included (specification 9.3).
     - ``resets_host`` with the drain idle: no word arrives after the
       reset until a new record ends. A host reset with ``core_clk``
       stopped keeps ``host_out_valid`` low until the core side has left
       reset.
   * - S3
     - A core reset drops ``rec_in_ready`` and ``host_out_valid``
       asynchronously at running neighbours, inside their setup window.
     - Serious
     - Another domain's reset closes a port through a synchronizer in the
       port's clock, and the core logic reset is delayed by 16 core
       cycles (interface 5.1).
     - ``resets_core``: ready and valid change only at their own clock's
       edges, and no handshake completes after the core logic reset.
   * - S4
     - Equalizer and CDR state carries over between records, and start-up
       errors count as hits.
     - Serious
     - FFE history, decisions, phase table, integrator and accumulator are
       set at record start, and the first ``settle_ui`` UIs are not
       judged (specification 3, 5.1).
     - ``back_to_back``: the same record after different predecessors
       gives the same results, and the settle length suppresses early
       hits.
   * - T1
     - The bad input of the hold budget swaps the ``hold*`` buffers to
       BUFx24, which adds five times their area to both the hold cells and
       the cell area. It exceeds 10% only while the routed hold area is
       above about 120 um2, so on a database with less hold area a broken
       budget check would still pass its bad input.
     - Minor
     - The bad input also swaps the ECO's ``eco_hold_*`` buffers and adds
       BUFx24 buffers (``hold_bad_<n>``) until hold cells take 15% of the
       cell area, whatever the starting hold area.
     - ``hold_breakdown_bad`` of the own checks, which must fail on the
       budget. Runs F4 and F6.
   * - T2
     - ``remove_buffers`` given an empty or unmatched list removes every
       buffer of the design, the clock tree buffers included.
     - Serious
     - Buffers are removed only from a checked, non-empty list of named
       instances.
     - The instance check of the timing ECO (``flow/eco.tcl``), which
       stops the ECO when instances other than the listed ones disappear.
       Runs F4 and F6.
   * - T3
     - The tree step repairs hold on estimated wires, and global routing
       repairs again on its own estimates. The second repair hides how far
       the first estimate was from the extracted slack, so the 15 ps margin
       of the tree step is never verified.
     - Minor
     - The placement estimate is compared with the extracted slack by
       endpoint, corner and cause on one routed netlist, and the repair
       margin is set from it: 11 ps, the ECO's 7 ps target plus the 95th
       percentile of the scan inputs' error (run record H1).
     - ``scripts/hold_estimate_error.tcl`` at FF and TT on run F3's
       routed database (record H1).
   * - T4
     - The ECO repairs hold to 5 ps, while flat timing at the top can read
       hold inside the block 4 to 6 ps worse than the block alone. A block
       path at +5 ps can then fail at the top.
     - Serious
     - The ECO repairs hold to 7 ps, and the block must sign off with at
       least +6.0 ps of hold in every mode and corner.
     - The ECO's hold target of 7 ps and sign-off hold of at least
       +6.0 ps at SS, TT and FF. Runs F4 and F6.
   * - T5
     - The scan chains are traced only on the placed database. The tree
       step, the hold repairs and the ECO edit the scan paths afterwards,
       and the chain file read by the scan shift simulation is never
       compared with the shipped netlist.
     - Serious
     - The chains are traced again on the tree step's database and on the
       final database, and each traced order must equal the chain file
       element by element, lockup latches included.
     - ``chains_cts`` and ``chains_final`` of the own checks, with the bad
       inputs ``chains_bad_lockup`` and ``chains_bad_order``. Runs F4 and F6.
   * - K1
     - The record side of the sample FIFO already leaves an ordinary core
       reset before the core side. ``rec_side_rst_n`` rises on the second
       ``rec_clk`` edge after the release while ``sample_read_rst_n`` rises
       on the third ``core_clk`` edge, and only the record port's ready
       register keeps the port closed. A property stated on the
       controller's outputs fails on a plain 20-cycle pulse, and gating the
       record side on the core side changes release 1.1's timing.
     - Serious
     - Release 1.1's release order is kept and specification 9.3 states
       it. The no-transfer property is stated at the ports, with
       ``emt_record_port`` and ``emt_host_port`` in the proof.
     - Property 2 of ``tests/formal/reset_proofs.sh`` (CI), and the runs
       ``resets_pulses`` and ``resets_overlap``.
   * - K2
     - The chain check counts every scan flop and requires chain lengths
       within one. Spare flops of the scan kind sit in no chain, and a
       patch that adds or removes several delay-line flops in one chain
       breaks the balance.
     - Serious
     - Spare flops are ``DFFHQNx1``, which has no scan pins. The patch
       adds four delay-line scan flops, and two synchronizer flops that
       stay out of the chains like every synchronizer stage, and removes
       none. The four are stitched into four different chains of 623
       flops.
     - ``chains_final``, ``scan_shift_sim`` and ``spares`` of the own
       checks on the functional ECO's database (runs E1 and E2).
   * - K3
     - The frozen ``clock_tree`` item counts every cell with a clock pin as
       a sink, tied or not, so the spare flops read as added sinks.
     - Minor
     - ``spare*`` is listed under ``except`` in the functional ECO's
       sign-off configuration, with its reason.
     - ``frozen`` of ``signoff/kendang_emt_release_1_2.toml`` (run E2,
       110 clock-tree changes allowed, none outside the list).
   * - K4
     - ``cells_added`` and ``nets_rerouted`` cannot be held to the patch's
       and the spares' counts. The same ECO repairs setup, hold and slew,
       every ECO round routes the 56 clock nets with a non-default rule
       again, and the router rips up neighbours.
     - Minor
     - Both are maxima derived from the patch, the spares, their tie cells,
       the clock nets and stated allowances.
     - Goals of ``signoff/kendang_emt_release_1_2.toml``, derived in its
       comments. Run E2 added 758 cells (at most 850) and rerouted 207
       nets (at most 600).
   * - K5
     - Thirteen new cases cannot each be a run, a packed run that stops at
       its first failure shows one case on release 1.1, and pulses of 17
       and 19 cycles reset the core logic for 4 and 6 edges on release 1.1,
       so not every short pulse fails there.
     - Minor
     - Two runs report every case before their verdict. A ``[[fault]]``
       entry restores release 1.1's controller and must fail the pulse
       run, and the run record lists the lengths that fail on release 1.1
       with the reason.
     - ``resets_pulses`` and ``resets_overlap``, and the fault
       ``eco/faults/release_1_1_reset.patch`` of
       ``signoff/kendang_emt_release_1_2.toml``.
