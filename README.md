# Kendang-EMT

Kendang-EMT is the equalized eye-mask test engine of one input channel of a
serial-data oscilloscope's analysis ASIC. It takes a resampled record of
10-bit samples at four samples per UI, equalizes it with a four-tap FFE and a
four-tap one-cycle DFE, recovers the symbol clock with a decision-directed
CDR, folds every sample into a 256 x 64 eye, judges it against a mask held in
eight SRAM copies, counts hits per mask region and logs a record of every failing half
(eight samples) to the host. It is one flat ASAP7 block, `kendang_emt`, with 14 SRAM
macros and about 50,700 synthesized cells, built for 1.0 GHz at SS (0.63 V, 100 C) in
the modes `func` and `shift`.

![Routed design, run F7](runs/f7_routed.png)

The picture shows run F7 after its timing ECO and clock stage, with flops coloured by
unit: the mask copies in four facing pairs along the north edge, the FIFO
column on the west edge, the log banks in the south-east corner, and the
FFE, CDR, DFE and fold logic in the south band from west to east.

**Status: the current design is release 1.1's RTL with two faults mended.
One clean `make signoff` from an empty build folder (run F8,
`runs/f8_clean_run.rst`) builds its final database in one pass and passes
the whole sign-off (SIGNOFF PASS, 29 checks) and the own checks (22 of 22).
Setup is +5.98 ps at SS and hold +7.1 ps or more at every corner in both
modes. A `signoff run --release` on F8's build passed as well (29 checks), so the
current design is declared as release 1.3. Release 1.2 stays on hold.** F8 ran on the stage inputs of commit `0abafb0`,
which later commits up to `5325a04` leave unchanged, and it repeats run F7
(`runs/f7_mended_rtl.rst`) figure for figure, so the figures below, taken
from F7's final database, are F8's as well.

Release 1.1 (commit `2f60916`, run F6, `runs/f6_release_1_1.rst`) is the
release before it, and carries both faults. To rebuild it,
`git checkout 2f60916`, then `make signoff`. Release 1.0 (commit `384eef3`,
run F3, `runs/f3_clean_run.rst`) signed off with 4,462 hold buffers (325.3
um2), carries both faults as well, and rebuilds the same way from its
commit.
Release 1.2 is on hold (section "Release 1.2 (on hold)").

## Targets and results

Sign-off figures come from the sign-off command on the routed database
(extracted parasitics, 5% OCV, 10% on the typical-only macros). Figures that
rest on the macros' typical-only Liberty or power are estimates. The table
gives the current design's figures, from run F7 after its clock stage, and
release 1.1's from run F6.

| Target | Specification | F7 and F8 (current design) | F6 (release 1.1) | Source |
|---|---|---|---|---|
| Throughput | 8 samples per core cycle | 8.000 | 8.000 | bench `workload` |
| Synthesized cells | about 50,000 (FFE_TAPS 3 to 5) | 50,639 at 4 taps | 48,613 | synthesis |
| Utilization at floorplan, scan flops counted | 56% | 56.46% (+0.46 points) | 55.64% | outline hook |
| Outline | frozen at RTL freeze, die at most 36,280 um2 | die 233.28 x 155.52 um (36,279.7 um2), core 228.96 x 151.20 um | the same | sign-off goal |
| Setup, func, SS | at least +5.0 ps | +5.98 ps | +7.93 ps | sign-off |
| Hold, func and shift, SS / TT / FF | at least +6.0 ps | +24.3 / +13.8 / +7.1 ps | +25.8 / +14.7 / +7.3 ps | sign-off |
| Hold at TT (own script) | 0 ps | +13.78 ps in both modes | +14.74 ps | `scripts/tt_hold.tcl` |
| Hold at FF on the mask macros' `wd_in` (review R2) | 0 ps | +971.8 ps | +961.4 ps | `scripts/wd_in_hold.tcl` |
| Hold buffers, routed | at most 162.6 um2, under 10% of cell area | 111.0 um2 (1,523, of them 18 from the ECO and the clock stage), 1.66% of 6,677.6 um2 | 89.8 um2 (1,232), 1.40% | `scripts/hold_breakdown.tcl` |
| DFE loop setup slack | reported | +462.3 ps at SS on the flow's extraction | +449.7 ps | `scripts/dfe_loop.tcl` |
| Core tree skew and insertion, SS / TT / FF | 80 ps, 350 ps | skew 70.8 / 60.1 / 54.7 ps, insertion 306.9 / 237.9 / 200.2 ps | 67.0 / 50.1 / 46.0 ps, 320.6 / 244.7 / 206.5 ps | `scripts/clock_trees.tcl` |
| rec and host trees at SS | 80 ps, 350 ps | rec 34.7 ps, 167.9 ps; host 3.4 ps, 91.4 ps | rec 27.6 ps, 172.3 ps; host 4.2 ps, 90.9 ps | `scripts/clock_trees.tcl` |
| Clock pin slew at TT | 60 ps | 43.4 ps | 44.0 ps | sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits | met | met | sign-off |
| SLVT share | at most 28% of cells | 10.50% | 10.80% | `scripts/vt_share.tcl` |
| Raw reset to handshake port | 1000 ps at SS | rec 304.6 ps, host 220.6 ps | rec 298.3 ps, host 216.9 ps | `scripts/reset_ports.tcl` |
| Routing | no violation, signals M2 to M7 | 0 router violations | 0 | sign-off |
| LVS | clean | passed | passed | sign-off |
| DRC (kit deck) | clean | 0 violations | 0 | sign-off |
| Static IR drop, VDD / VSS | 3% per rail | 2.23% / 2.27% (estimate) | 2.22% / 2.27% | sign-off |
| Power at the workload | -- | 83.9 mW, of which 69.6 mW macros (estimate) | 83.7 mW | sign-off |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | passed | passed | sign-off |
| Coverage | 90% lines and branches | 99.50% lines, 98.66% branches | -- | sign-off |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30), 95% (19 of 20); both survivors proved equivalent at every port | -- | sign-off, `tests/formal/mutant_equiv.sh` |
| Faults of the mended RTL | each caught | 2 of 2 caught (`bank_reopen`, `rec_reset_wait`) | -- | sign-off `faults` |
| Whole sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks, on the content of `5184049` (F7); 29 checks in F8's `make signoff` | SIGNOFF PASS (`--release` on `2f60916`) | sign-off |
| Own checks with their bad inputs | pass | 22 of 22; every bad input fails | 22 of 22 | `scripts/own_checks.sh` |
| Hand-off views | read back | SDC of both modes at 3 corners equal to own constraints; models within 6.3 ps of the flat block (limit 10); abstract held to the GDS; every bad input refused | models within 5.8 ps | `make views`, `views/summary.txt` |

## Mended faults

Two faults of the RTL, present in releases 1.0 to 1.2, are mended in the
current design, and run F7 lays it out afresh (`runs/f7_mended_rtl.rst`).

- Fail records were lost while a bank was open. A summary that waits for a
  bank is written first when a bank drains and opens, and a record that
  fails in every half then sends one fail record a cycle into the log
  writer's queue of four, which dropped two of them and counted them in
  `fails_dropped`. The queue now holds eight, and a full queue takes a
  record in a cycle that pops one (`rtl/emt_log_writer.sv`).
- A record-side reset could split a beat. A beat that waited behind a
  record's tail could send its first half in the cycle before
  `record_reset` reached the unpacker, which then ended the record without
  the second half. A sample beat whose first half is out now finishes
  before the record ends (`rtl/emt_unpack.sv`, interface section 5.2).

The bench and its cases are locked, so the two runs that show the faults,
`bank_reopen` and `rec_reset_wait`, are a patch (`tests/bench/fault_runs.patch`)
that `make source` applies to a copy under `build/source`, which the sign-off
configuration reads. Its two `[[fault]]` entries
(`tests/faults/log_writer_queue_4.patch`, `tests/faults/unpack_reset_split.patch`)
put each fault back, and the run that it names must fail.

The mends add 256 flops, so the design was laid out again from an empty
build folder (run F7, `runs/f7_mended_rtl.rst`) with release 1.1's flow and
timing ECO unchanged. The ECO found setup 2.4 ps short at SS and swapped 20
cells to SLVT, removed 547 of the flow's 2,052 hold buffers, and took three
rounds to bring hold to 7 ps. Sign-off then found two registers hanging on
the core tree's trunk net `clknet_1_1_0_cdr.clk_regs`, which global routing
had taken on M2 to M4, with 93.1 ps of clock slew at TT and clocked 18 ps
before any other sink. `flow/eco_clock.tcl` (`make clock-stage`, after the
ECO) gives the registers of such a net a buffer of their own, in place,
repairs hold again to the ECO's 7 ps on the routed extraction, and makes
the final report and GDS again. On F7 the buffer brought clock pin slew to
43.4 ps and core skew at SS to 70.8 ps, but left five configuration
registers at +1.0 ps of hold at FF. The stage's hold rounds were added
then, and the stage ran again on its own result: it found no trunk net,
put 12 hold buffers before 12 endpoints, and brought hold at FF to +7.1 ps.

## Release 1.1

Release 1.1 recovers hold buffer area for the cost-reduced respin, with the
RTL of the freeze and every other target of release 1.0 kept. Three causes
were measured on F3's databases first (`runs/h1_hold_causes.rst`): the chains
were stitched by location before the tree existed, so 38% of the scan links
joined two leaves and took 69% of the scan buffers; the tree step's 15 ps
margin on estimated wires padded endpoints that extract well above 5 ps; and
2,593 of the 4,462 buffers could go, path by path, with every endpoint kept
at 5 ps or more. The flow now orders the chains again once the tree is built
(`flow/scan_restitch.tcl`), repairs hold with an 11 ps margin (the ECO's 7 ps
plus the 95th percentile of the estimate's error at the scan inputs), and
its ECO removes the buffers that the extracted timing at every corner shows
unneeded and repairs hold to 7 ps in rounds until no endpoint is under it.

The table gives release 1.1's targets against release 1.0 (run F3), the
first full run of the new flow (F4) and the release run (F6).

| Target | Specification | F3 (release 1.0) | F4 | F6 (release 1.1) | Source |
|---|---|---|---|---|---|
| Hold buffer area, routed | at most 162.6 um2 (half of 1.0) | 325.3 um2 (4,462) | 97.3 um2 (1,335) | 89.8 um2 (1,232), met | `scripts/hold_breakdown.tcl` |
| Hold, func and shift, SS / TT / FF | at least +6.0 ps | +31.5 / +16.6 / +5.6 ps | +28.5 / +14.5 / +7.0 ps | +25.8 / +14.7 / +7.3 ps, met | sign-off |
| Setup, func, SS | at least +5.0 ps | +7.15 ps | +14.50 ps | +7.93 ps, met | sign-off |
| Whole sign-off, both modes | SIGNOFF PASS | passed | failed (equivalence, gate-level bench, clock-pin slew at TT, slew at FF, record) | passed (`--release` on `2f60916`), met | sign-off |
| Core tree skew and insertion, SS / TT / FF | 80 ps, 350 ps | 64.6 / 54.1 / 49.8 ps, 316.4 / 246.1 / 208.8 ps | 65.0 / 53.8 / 49.5 ps, 315.9 / 244.9 / 207.6 ps | 67.0 / 50.1 / 46.0 ps, 320.6 / 244.7 / 206.5 ps, met | `scripts/clock_trees.tcl` |
| SLVT share | at most 28% | 9.99% | 10.49% | 10.80%, met | `scripts/vt_share.tcl` |
| Static IR drop, VDD / VSS | 3% per rail | 2.23% / 2.27% | 2.22% / 2.27% | 2.22% / 2.27%, met | sign-off |
| Outline | frozen | 36,279.7 um2 | the same | the same, met | sign-off goal |
| Own checks with their bad inputs | pass | 16 of 16 | 20 of 20 | 22 of 22, met | `scripts/own_checks.sh` |
| Power at the workload | against F3 | 83.9 mW | 83.7 mW | 83.7 mW | sign-off |

F4's sign-off failed on four causes (`runs/f4_release_1_1.rst`), and F6
passes all four, three of them through changes to the flow: the chain reordering moved a placement wire
buffer that fed a gate of the host port as well as the scan path, so
`host_port.out_data[20]` lost its logic (the walk now stops at a net with
more than one load, and the stitch proves every input pin off the scan path
unchanged); one fold leaf was routed on M2 and M3 and read 74.4 ps of
clock-pin slew at TT (global routing now keeps clock nets on M5 and above;
44.0 ps in F6); 18 loads of `net8010` read 0.3289 ns of slew at FF (0.3066
ns in F6, with no change aimed at it, so this one passes on the router's
choice, not on a fix); and the record bar, since the cell
area moved from release 1.0's.

Run C7 took the fixes through detailed routing; its ECO stopped on a pin
without an access point (DRT-1231), and the ECO now destroys that net's
wire and routes again (`flow/eco_route.tcl`). Run F5, the same flow from an
empty build folder, stopped in the ECO on the same pin and, after the retry,
on 151 spacing violations of restored clock wires with the tree's
non-default rule; the ECO now routes those nets afresh. F5's build folder
was lost before its sign-off ran, and F6 repeated the flow from the start
(`runs/c7_fixes_to_route.rst`, `runs/f6_release_1_1.rst`).

## Release 1.2 (on hold)

Release 1.2 was to remove a hazard of the core reset as a functional ECO on
release 1.1's routed database (F6), with spare cells. In release 1.1 a
`core_rst_n` pulse shorter than the interface's 20 cycles holds the core
logic in reset for only N - 13 edges, so a pulse of 13 cycles or less never
resets the core sides of the FIFOs. Its controller was to run the whole
sequence of a 17-cycle pulse for any pulse that the synchronizer catches,
`core_clk` stopped included, so that `core_rst_n` could be a pulse of any
length once the first reset after power-up has held it low for 21 cycles,
with releases of at least two cycles and the port clocks under 6.0 ns
(`eco/reset_stretch.patch`, `runs/e1_functional_eco.rst`). Work on it
stopped for the mended faults above. It is not part of the current design,
and the specification and interface give the current design's rules only.

Its material stays in the tree, outside `make signoff` and CI: the patches
`eco/reset_stretch.patch` and `eco/bench_resets.patch` with the fault
`eco/faults/release_1_1_reset.patch`, the make fragments
`flow/release_1_2.mk` and `flow/functional_eco.mk` (`make eco-source`,
`make eco-synth`, `make fe-eco`), the ECO scripts `flow/functional_eco.py`,
`flow/functional_eco.tcl` and `flow/functional_eco_edit.tcl`, the sign-off
configuration `signoff/kendang_emt_release_1_2.toml`, the spare check
`scripts/check_spares.tcl`, and the reset proofs `tests/formal/reset_*`.
They run at commit `cb7a969`, where `make signoff` builds F6's database and
then the functional ECO on it. Its frozen table names F6's cells, the
patched copy does not carry the two runs of the mended faults (twelve runs
is the bench's limit), and the ECO was last run as E2 on the sixth version
of the patch, whose sign-off failed (`runs/e1_functional_eco.rst`). The
seventh version's ECO, its sign-off, views and release were not run.

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the
reference model, the full RTL with all 14 macros, the self-checking bench (10
runs, and 2 more by patch), the constraints of both modes, the ORFS flow
with its own floorplan, pin, grid, scan, clock-tree and ECO hooks, scan
insertion (8 chains, 16 lockup latches), routing to GDS, the whole sign-off
in both modes from one `make signoff`, the own checks, the hand-off views
with their read-back checks (doc/integration.rst) and the hold report
(doc/hold_report.rst), RTL freeze at commit `54735c4` with the outline
frozen in the flow, and releases 1.0 and 1.1. For release 1.1: the causes
of the hold buffers measured on F3, the chain reordering after the tree,
the repair margin set from the measured error, the ECO's removal and hold
rounds with its 7 ps target, the chain checks with their bad inputs, the
fixes of F4's failures, and the ECO's routing retry on DRT-1231.

Closed since release 1.1: the two RTL faults above with their bench runs
and fault entries, run F7 of the mended RTL from an empty build folder, its
clock stage with hold rounds for the two clock pins on a trunk net, the
sign-off of its final database (SIGNOFF PASS, own checks 22 of 22), the
hold report and integration notes on that database, the corrections of the
interface and specification, and the mutant proofs on the eight-entry fail
queue.

Closed since: one clean `make signoff` of the current design (F8) and its
`--release` run (release 1.3), the proof that the fail queue never
overflows and that a staged record end is never replaced (CI), the trace of
the trunk net routed below M5, and the core reset rules of the current
design stated once in interface section 5.1.

Open: release 1.2 is on hold (section above). The hand-off views have not
been read into a chip-level run.

Known weaknesses, noticed and left as they are:
- The bench run `bank_reopen` cannot see the cycle in which a bank opens,
  so a record lost in exactly that cycle would pass, and it uses one
  stimulus (every half failing, fixed phase). `rec_reset_wait` holds
  `rec_rst_n` for three `rec_clk` cycles at one phase of that clock, with
  records of two beats and no waiting configuration beat.
- The proof of the fail queue (`tests/formal/log_queue.sh`) covers the
  functional mode only (`scan_mode` low), and the chain from the unpacker to
  the hit counter is wired in its harness by hand, as in `kendang_emt`,
  which was checked by reading and not by a tool. `QUEUE_DEPTH` must be a
  power of two, since the queue's pointers wrap there, and nothing checks
  it. Depth 5 would prove free of overflow but write past the array. The
  comment above the unpacker's wait says that a record's summary is written
  before the next record's first fail record, which holds only with a bank
  open (specification section 7 states the case). The RTL's comment was
  left as it is, since an RTL change reruns the whole flow.
- Two interface rules cannot be checked by static timing: `rec_clk` and
  `host_clk` must keep running through a core reset sequence with a period
  under 7.0 ns, and `core_rst_n` must be held low for at least 20 cycles
  with `core_clk` running, with releases of at least three cycles
  (interface section 5.1).
- The global router gives the `-clock` layers (M5 and above) to clock nets
  that drive no register or macro clock pin only. The tree builder left
  `unpack.beat_dropped` as a cluster of one on the core tree's trunk net
  `clknet_1_1_0_cdr.clk_regs`, and the chain reordering put a lockup latch
  beside it, so the trunk was routed on M2 to M4
  (`runs/f7_trunk_net_trace.rst`). The clock stage buffers such registers
  after the ECO. Buffering them after the tree, before the chain
  reordering and hold repair, would avoid the stage's second hold repair,
  and has not been built. The comment in `flow/grt_pre.tcl` gives a reason
  for the `-clock` layers that this rule does not bear out. It is left as
  it is until the next flow change, since a change of that file reruns the
  flow.
- The clock stage's first hold round finds hold at FF at +1.0 ps after
  the trunk net's buffer, and why its routing moves the arrivals of whole
  branches was not traced. Its hold round repairs it (runs F7 and F8).
- Setup at SS leaves 6.0 ps and hold at FF 7.1 ps. Flat timing at
  a top can read hold inside a block 4 to 6 ps worse than the block alone
  (the sign-off command's closing notes, section asap7); no run of this
  project has timed the block flat inside a top. The ECO repairs hold to
  7 ps on the routed SPEF.
- `insert_buffer` appends a number to the names that it is given, and the
  next free index is read from the whole number, so the clock stage's hold
  buffers carry run-together names (`eco_hold_51236812369`). The own
  hold-breakdown check counts its 12 buffers with the timing ECO's 6 under
  "from the timing ECO".
- The ECO's retry on DRT-1231 has not been seen to end a whole ECO clean
  (F5 stopped after it on other violations, since fixed); F6's and F7's
  ECOs and F7's clock stage did not call it. The retry's own check uses a stand-in router.
- The content stamps cover each stage's inputs, but a stage that reruns with
  unchanged inputs (after an interrupted run) does not make the views run
  again.
- The two mutant survivors (`emt_log_writer` staged summary valid without
  reset, lane 4 `select_valid_q` stuck at 1) are equivalent at every port,
  proved in CI (`tests/formal/mutant_equiv.sh`). The first proof assumes a
  core logic reset of two edges or more, which the interface's 20-cycle
  minimum on `core_rst_n` gives (seven edges).
- The FIFO column straps in `flow/pdn.tcl` are placed by offset for the
  column at the core's west edge and must move with it.
- The IR and power figures rest on the macros' typical-only views and
  assumed power. The DRC deck runs on the windows that the sign-off command
  draws.
- The views have been read back into OpenSTA, not into a chip-level run.
  The models carry no derate, and the raw resets' maximum delay bounds have
  no Liberty form (integration notes, section 2).

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command on the sources (lock, design, bench, coverage, mutants), the flow
through global placement, `signoff run --early` on the placed database, the
floorplan and scan check (frozen outline included), the FFE check at three
and five taps, the four-state reset simulation, the shift simulation through
every chain, the proof that `scan_mode` blocks every mask macro write, the
proofs that the two surviving mutants are equivalent, and the proof that the
fail queue never overflows and a staged record end is never replaced, each
own check also on a bad input that must fail. It first makes the bench copy (`make source`)
that the sign-off configuration reads.

| Command | Does |
|---|---|
| `make source` | The bench copy under `build/source`: the sources with `tests/bench/*.patch` applied |
| `make bench` | The bench, with the added runs, through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | ORFS stages under `build/kendang_emt`, 12 threads |
| `make eco` | Timing ECO on the routed database, into a build folder of its own (`flow/eco.tcl`, `flow/eco_hold.tcl`): SLVT swaps on setup paths, removal of unneeded hold buffers, and hold rounds to 7 ps |
| `make clock-stage` | After the ECO, one buffer for the registers of each clock net that also feeds the tree's buffers, in place, hold rounds to 7 ps, then the final report and GDS again (`flow/eco_clock.tcl`) |
| `make views` | Abstract, resolved SDC of each mode and corner, Liberty models with early twins, netlist, SPEF and GDS, each read back (`flow/views.mk`) |
| `make signoff` | The flow, the timing ECO, the clock stage and the views, each stage rerun only when the content of its inputs changed, then `signoff run` and the own checks; fails if either fails |
| `make own-checks` | The own checks on `build/kendang_emt_eco`: clock trees, SLVT share, TT hold, hold-buffer breakdown by corner, the ECO's removal guard, DFE loop slack, reset to port, scan chains on the tree step's and the final database, shift and reset simulations, and the bad inputs that seven of them must fail |
| `make eco-source`, `eco-synth`, `fe-eco`, `own-checks-12` | Release 1.2's patched copy, its synthesis, its functional ECO and its own checks, meant for commit `cb7a969` (section "Release 1.2 (on hold)") |
| `make cases` | Regenerates the bench cases from the reference model |

`scripts/clock_net_layers.tcl` gives each clock net's wire by layer and
router class, and `scripts/trunk_buffer_grt.tcl` the global-route trial of
`runs/f7_trunk_net_trace.rst`.

Reports for the hold report, run by hand on a routed database:
`scripts/hold_estimate_error.tcl` (hold slack on placement estimates against
the SPEF, by endpoint and cause), `scripts/scan_links.tcl` (clock arrivals
and hold cells on every scan link), `scripts/shift_trees.tcl` (scan_clk
through each tree),
`scripts/wd_in_hold.tcl` (mask write data hold) and `scripts/path_excerpts.py`
(worst paths from the sign-off reports). `scripts/ir_map.py` draws the IR
drop map from the sign-off command's voltages.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
ORFS, Yosys with read_slang, SymbiYosys with Yices, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3. The ASAP7
platform comes from ORFS.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Reference model and bench case generator |
| `constraints/` | SDC of `func`, `shift` and the flow |
| `flow/` | ORFS settings and hooks |
| `scripts/` | Own checks and CI |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification, interface, integration notes, hold report, review table |
| `runs/` | Run table and run records |
| `tests/` | Generated bench cases, bad inputs of the own checks, formal proofs |
