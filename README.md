# Kendang-EMT

Kendang-EMT is the equalized eye-mask test engine of one input channel of a
serial-data oscilloscope's analysis ASIC. It takes a resampled record of
10-bit samples at four samples per UI, equalizes it with a four-tap FFE and a
four-tap one-cycle DFE, recovers the symbol clock with a decision-directed
CDR, folds every sample into a 256 x 64 eye, judges it against a mask held in
eight SRAM copies, counts hits per mask region and logs every failing core
cycle to the host. It is one flat ASAP7 block, `kendang_emt`, with 14 SRAM
macros and about 49,000 synthesized cells, built for 1.0 GHz at SS (0.63 V, 100 C) in
the modes `func` and `shift`.

![Routed design, run F6](runs/f6_routed.png)

The picture shows run F6 after the timing ECO, with flops coloured by
unit: the mask copies in four facing pairs along the north edge, the FIFO
column on the west edge, the log banks in the south-east corner, and the
FFE, CDR, DFE and fold logic in the south band from west to east.

**Status: release 1.1, commit `2f60916`, run F6, is the current
release. Release 1.2 is in progress and not signed off** (section "Release
1.2" below).

Release 1.1: run F6 is `make signoff` as one command, from a clean clone of
commit `22d79b5` with an empty build folder: the RTL of the freeze
(`54735c4`), the frozen outline, 12 threads for every flow stage and the
ECO. Its hold buffers take 89.8 um2 (1,232 cells, 1.40% of the cell area),
against 325.3 um2 in release 1.0, with hold at +7.3 ps or more at every
corner in both modes. `make signoff`'s own sign-off run ended in SIGNOFF
FAIL only on the pending rows of run F4 that nothing failed under any more
("remove the row"), with the record bar open on its row; every check's
items passed. The own checks passed on the same database with their bad
inputs failing (22 of 22). A `--record` run then wrote `runs/signoff.csv`,
and commit `2f60916` adds that file and empties `signoff/pending`, with
nothing that the flow reads changed. On that commit and the same database
`signoff run --release` gave SIGNOFF PASS (29 checks passed), and so did a plain `signoff
run` beside it. The run's record is `runs/f6_release_1_1.rst`.

Release 1.0 (commit `384eef3`, run F3, `runs/f3_clean_run.rst`) stays
as it was: it signed off with 4,462 hold buffers (325.3 um2). To rebuild
it, `git checkout 384eef3`, then `make signoff`.

## Targets and results

Sign-off figures come from the sign-off command on the routed database
(extracted parasitics, 5% OCV, 10% on the typical-only macros). Figures that
rest on the macros' typical-only Liberty or power are estimates. The table
below gives release 1.0's figures, every one from run F3 unless the row
says otherwise; section "Release 1.1" gives the current release's figures
(run F6) beside them, for every target that the release names.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per core cycle | 8.000 | bench `workload` |
| Synthesized cells | about 50,000 (FFE_TAPS 3 to 5) | 48,613 at 4 taps | synthesis |
| Utilization at floorplan, scan flops counted | 56% | 55.64% (-0.36 points, `reports/outline.rpt`) | outline hook |
| Outline | frozen at RTL freeze, die at most 36,280 um2 | die 233.28 x 155.52 um (36,279.7 um2), core 228.96 x 151.20 um | sign-off goal |
| Setup, func, SS | 0 ps | +7.15 ps | sign-off |
| Hold, func and shift, SS / TT / FF | 0 ps | +31.47 / +16.62 / +5.60 ps | sign-off |
| Hold at TT (own script) | 0 ps | +16.62 ps in both modes | `scripts/tt_hold.tcl` |
| Hold at FF on the mask macros' `wd_in` (review R2) | 0 ps | func +960.4 ps over 1,024 pins, checked one edge earlier for the two-cycle write; shift exempt, `scan_mode` blocks every write (proof in CI) | `scripts/wd_in_hold.tcl` |
| Hold buffers, routed | under 10% of cell area | 4.91% (325.3 um2 of 6,627.7): cross-domain 12.3, macro pin 47.9, scan shift 220.9, other 44.2 um2, at every corner; 4 of them from the ECO | `scripts/hold_breakdown.tcl` |
| DFE loop setup slack | reported | +449.9 ps at SS on the sign-off extraction (458.9 ps before and after hold repair at the tree step) | `scripts/dfe_loop.tcl` |
| Core tree, SS / TT / FF | skew 80 ps, insertion 350 ps | skew 64.6 / 54.1 / 49.8 ps, insertion 316.4 / 246.1 / 208.8 ps | `scripts/clock_trees.tcl` |
| rec and host trees | 80 ps, 350 ps | rec 28.1 ps, 171.2 ps; host 5.1 ps, 91.3 ps at SS | `scripts/clock_trees.tcl` |
| Clock pin slew at TT | 60 ps | 38.0 ps | sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits | met | sign-off |
| SLVT share | at most 28% of cells | 9.99% | `scripts/vt_share.tcl` |
| Raw reset to handshake port | 1000 ps at SS | rec 300.9 ps, host 218.0 ps | `scripts/reset_ports.tcl` |
| Routing | no violation, signals M2 to M7 | 0 router violations | sign-off |
| LVS | clean | passed | sign-off |
| DRC (kit deck) | clean | 0 violations, on the 77 of 384 windows that the command draws | sign-off |
| Static IR drop | 3% per rail | 2.23% VDD, 2.27% VSS at the FIFO column (estimate) | sign-off |
| Power at the workload | -- | 83.9 mW, of which 69.6 mW macros (estimate) | sign-off |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | passed | sign-off |
| Coverage | 90% lines and branches | 99.26% lines, 98.33% branches | sign-off |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30), 95% (19 of 20); both survivors proved equivalent at every port | sign-off, `tests/formal/mutant_equiv.sh` |
| Hand-off views | read back | SDC of both modes at 3 corners equal to own constraints; models within 5.8 ps of the flat block (limit 10); abstract held to the GDS | `make views`, `views/summary.txt` |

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

## Release 1.2

Release 1.2 removes a hazard of the core reset as a functional ECO on
release 1.1's routed database, and adds spare cells. In release 1.1 a
`core_rst_n` pulse shorter than the interface's 20 cycles still reset the
port sides of both FIFOs but held the core logic in reset for only N - 13
edges, so a pulse of 13 cycles or less never reset the core sides, and the
two Gray pointers of each FIFO disagreed afterwards. In release 1.2 any pulse
that the core reset synchronizer catches runs the whole sequence: the
synchronizer is held until the delay line has counted 17 edges, the ports'
copy of the core reset is held low with it until edge 19, and the last cycle
before the core logic's release is committed, so an assertion there starts a
new sequence instead of moving a release that the ports already follow.
Pulses of 20 cycles or more, three cycles apart, give release 1.1's sequence
at every port. Specification section 9.3.1 gives the sequence, and interface
section 5.1 the two rules that remain: the first reset after power-up lasts
21 cycles, and each release of `core_rst_n` lasts two core cycles.

Nothing that builds release 1.1 changes. `eco/reset_stretch.patch` changes
only `rtl/emt_reset_ctrl.sv` in a copy (`make eco-source`, under
`build/release_1_2`), together with the bench patch `eco/bench_resets.patch`,
and `make eco-synth` synthesizes the copy as the flow does. The functional
ECO (`flow/functional_eco.mk`, `flow/functional_eco.py`,
`flow/functional_eco.tcl`, `flow/functional_eco_edit.tcl`) starts from
release 1.1's final database. It compares every register's fan-in cone of
the new synthesis netlist with release 1.1's, by structure and, where
synthesis mapped a cone differently, by a SAT proof, copies the cones of
the registers that changed, removes the cells left driving nothing, stitches
the new scan flops into four different chains, places 52 groups of spare
cells, and routes and repairs setup, hold and slew on the extracted
parasitics with every start cell locked. Its sign-off configuration is
`signoff/kendang_emt_release_1_2.toml`.

The table gives what has been run for release 1.2 and what has not.

| Item | Result | Source |
|---|---|---|
| Bench, 12 runs (22 new cases in `resets_pulses` and `resets_overlap`) | all pass on the patched RTL (seventh version), on the sixth version's synthesis netlist from four starts, and on E2's final netlist | sign-off `design`, `bench`, `gatesim` |
| Function checks of the release 1.2 configuration (lock, design, bench, mutants, coverage) | pass on the seventh version (local run) | CI job `function_12` |
| The same cases on release 1.1's controller | `resets_pulses` fails 10 of 12 (all but 19 and 20 cycles), `resets_overlap` 10 of 10 | `[[fault]]` entry, scratch run |
| Reset proofs: four edges of core logic reset and both FIFO sides in every sequence; no transfer at either port while either side of its FIFO is in reset; equal to release 1.1 for pulses of 20 cycles or more | proved on the sixth and seventh versions, unbounded, with their bad inputs failing | `tests/formal/reset_proofs.sh`, in CI |
| Crossings of the new reset logic | pass in func on the seventh version's synthesis netlist; failed on E2 (sixth version) | sign-off `crossings` |
| Functional ECO, cone comparison (E2's netlist) | 10,340 endpoints: 6,738 equal in structure, 3,585 proved equal, 5 pins changed, 6 registers added, 14 cone cells | `reports/fe_cones.txt` |
| Functional ECO on the routed database, spares, routing, repair | run E1 on the fourth version of the patch (`4552f2e`): 0 start cells moved, 0 routing violations, setup +7.93 ps at SS, hold +7.19 ps at FF, worst data slew 84% of its limit on the flow's extraction | `runs/e1_functional_eco.rst` |
| Sign-off of the ECO's database | run E2, sixth version of the patch (`e7d2cd2`, stage of `ef85003`, sign-off configuration of `cc2187c`): SIGNOFF FAIL, 24 checks passed; hold -0.46 ps at FF and +4.22 ps at TT, slew 0.40 ns at SS on the port synchronizers' inputs, spare supplies unconnected (grid, ir), the sixth version's first stage feeding itself (crossings), a frozen except name matching nothing, no record row; frozen table, goals (0 moved, 758 added, 207 nets), equivalence, RTL, gate-level bench, faults, DRC and LVS passed; power 83.69 mW | `runs/e1_functional_eco.rst` |
| Own checks on the ECO's database | E2: 23 of 24, `clock_trees` counting tied spare flops (since changed; then core skew 67.0 / 50.1 / 46.0 ps and insertion 320.6 / 244.7 / 206.5 ps) | `make own-checks-12` |
| Views, `--release`, `runs/signoff.csv`, `make signoff` of a release commit | not run | |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the
reference model, the full RTL with all 14 macros, the self-checking bench (10
runs), the constraints of both modes, the ORFS flow with its own floorplan,
pin, grid, scan, clock-tree and ECO hooks, scan insertion (8 chains, 16
lockup latches), the clock trees within their limits at every corner,
routing to GDS, the whole sign-off in both modes from one `make signoff`,
the own checks, the hand-off views with their read-back checks
(doc/integration.rst) and the hold report (doc/hold_report.rst), RTL freeze
at commit `54735c4` with the outline frozen in the flow, release 1.0. For
release 1.1: the causes of the hold buffers measured on F3
(`scripts/hold_estimate_error.tcl`, `scripts/scan_links.tcl`, the ECO's
removal count), the chain reordering after the tree, the repair margin set
from the measured error, the ECO's removal and hold rounds with its 7 ps
target, the chain check on the tree step's and the final database with two
bad inputs, a hold budget bad input that fails at any hold area, and a bad
input for the ECO's removal list.

Release 1.1 closed on run F6, with everything above and the fixes of F4's
failures (the chain walk's stop and input-pin proof, clock nets on M5 and
above), the ECO's routing retry on DRT-1231 with its own check, and fresh
routing of the clock nets with a non-default rule in the ECO.

For release 1.2, closed so far: the controller patch and its
specification (section 9.3.1) and interface text, the bench patch with 22
cases in two runs and the fault entry that restores release 1.1's
controller, the three reset proofs with their bad inputs in CI, the patched
copy and its synthesis with content stamps, the scripted functional ECO with
spare cells (`make fe-eco`), its sign-off configuration with the frozen table
and goals, the own spare check with its bad input, review rows K1 to K5, and
content stamps for every stage that `make signoff` runs.

Open for release 1.2: the functional ECO on the seventh version of the
patch with the stage's fixes from E2 (spares connected to the supplies
before they are made dont_touch, up to three repair rounds), its sign-off
with hold at least +6.0 ps at every corner and slew within 90% of its limit,
its views, a `make signoff` of the release commit from an empty build
folder, `runs/signoff.csv` rows for the release 1.2 configuration,
`--release`, and the hold report on the ECO's figures. `signoff/pending` is empty. The hand-off views have not been read
into a chip-level run. No target of release 1.1 is open.

Known weaknesses of release 1.2, noticed and left as they are:
- Each release of `core_rst_n` must last two core cycles, since the ports
  follow every release that their synchronizers sample while the core takes
  only one that its synchronizer holds for two edges (a formal
  counterexample with releases of 125 to 250 ps). Static timing cannot check
  that rule, as it cannot check a minimum pulse.
- The first reset after power-up must last 21 core cycles, since the delay
  line has no reset.
- The reset proofs step time in 1/8 ns (host tasks 1/4 ns), so a change of
  `core_rst_n` strictly between a core and a port edge in adjacent steps is
  not modelled. Property 2 does not check that both sides of a FIFO are
  reset together. Every bad input of property 2 fails on the record port.
- The bench cannot see a port that opens within its specified window but
  one port cycle late.
- The spare cells take 1.33% of the cell area against about 1.5% asked; a
  20 um grid would reach it.
- The cone comparison of the functional ECO takes over 20 minutes, since ABC
  maps about a third of the cones differently from release 1.1's synthesis,
  and each such cone needs a SAT proof.
- Release 1.1's configuration was split into `signoff/kendang_emt.toml` and
  `signoff/kendang_emt.common.toml` with the same entries; only its `lock`
  and `design` checks have run since.

Known weaknesses, noticed and left as they are:
- In release 1.1, setup at SS leaves 7.9 ps and hold at FF 7.3 ps (release
  1.0: 7.2 and 5.6 ps). Flat timing at a top can read hold inside a block 4
  to 6 ps worse than the block alone (the sign-off command's closing notes,
  section asap7); no run of this project has timed the block flat inside a
  top. The block keeps that margin itself: the ECO repairs hold to 7 ps on
  the routed SPEF, and release 1.1 signs off at +7.3 ps or more.
- Data slew at FF leaves 13 ps to its 0.32 ns limit on `net8010`, a
  placement buffer net of 115 loads that failed in F4 at 0.3289 ns; the flow
  does not steer that net's routing.
- The ECO's retry on DRT-1231 routed past a real stop once (run F5), but in
  F5 the ECO then stopped on other violations, since fixed; F6's ECO did not
  stop on DRT-1231, so a whole ECO through a retry has not been seen to end
  clean. The retry's own check uses a stand-in router.
- `make eco` has no up-to-date check, so every `make signoff` runs the ECO,
  the views and the sign-off again (about 2.5 hours on 12 threads).
- `make signoff` of a commit whose pending list names items that pass ends
  in SIGNOFF FAIL ("remove the row"); release 1.1's own `make signoff` did,
  before its pending rows were removed.
- The two mutant survivors (`emt_log_writer` staged summary valid without
  reset, lane 4 `select_valid_q` stuck at 1) are equivalent at every port,
  proved in CI (`tests/formal/mutant_equiv.sh`). The first proof assumes a
  core logic reset of two edges or more. In release 1.1 the interface's
  20-cycle minimum on `core_rst_n` gives it, and a pulse of 14 cycles made
  the design send zero words to the host port. In release 1.2 it rests on
  the `hold` task of `tests/formal/reset_sequence.sby` (four edges for every
  sequence).
- The core tree's insertion delay at SS is 320.6 ps in release 1.1 (316.4
  ps in 1.0) against 350 ps. The
  root mux that stood 47 um from its pin is placed there by the tree builder,
  which moves each root mux to its loads' centre, and held at the pin the
  tree was 27 ps slower (run C5), so the margin was not widened.
- The FIFO column straps in `flow/pdn.tcl` are placed by offset for the
  column at the core's west edge and must move with it.
- The IR and power figures rest on the macros' typical-only views and
  assumed power. The DRC deck runs on the windows that the sign-off command
  draws, 77 of 384 in F3 and in F6.
- The views have been read back into OpenSTA, not into a chip-level run.
  The models carry no derate, and the raw resets' maximum delay bounds have
  no Liberty form (integration notes, section 2).
- Until this release the own checks read the kit's sequential Liberty, in
  which a clock gate held open passes no edge, so in shift the registers
  behind clock gates went untimed: TT hold in shift read +23.25 ps on
  F2-ECO where it is +16.34 ps. They now read copies without that
  condition, as the sign-off command does.

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command on the sources (lock, design, bench, coverage, mutants), the flow
through global placement, `signoff run --early` on the placed database, the
floorplan and scan check (frozen outline included), the FFE check at three
and five taps, the four-state reset simulation, the shift simulation through
every chain, the proof that `scan_mode` blocks every mask macro write and the
proofs that the two surviving mutants are equivalent, each own check also on
a bad input that must fail. For release 1.2 it applies the patches
(`make eco-source`), runs the release 1.2 configuration's lock, design,
bench, mutants and coverage on the patched copy, and runs the reset proofs
(`tests/formal/reset_proofs.sh`) with their bad inputs.

| Command | Does |
|---|---|
| `make bench` | The bench on the RTL through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | ORFS stages under `build/kendang_emt`, 12 threads |
| `make eco` | Timing ECO on the routed database, into a build folder of its own (`flow/eco.tcl`, `flow/eco_hold.tcl`): SLVT swaps on setup paths, removal of unneeded hold buffers, and hold rounds to 7 ps |
| `make views` | Abstract, resolved SDC of each mode and corner, Liberty models with early twins, netlist, SPEF and GDS, each read back (`flow/views.mk`) |
| `make eco-source`, `make eco-synth` | The sources with `eco/*.patch` applied, under `build/release_1_2`, and their synthesis as the flow does it |
| `make fe-eco` | Functional ECO of release 1.2 on release 1.1's final database, into `build/kendang_emt_fe` (`flow/functional_eco.mk`) |
| `make signoff` | Release 1.1's flow, timing ECO and views, then release 1.2's functional ECO and views, each stage rerun only when the content of its inputs changed; then `signoff run` and the own checks on both databases; fails if any fails |
| `make own-checks` | The own checks on `build/kendang_emt_eco`: clock trees, SLVT share, TT hold, hold-buffer breakdown by corner, the ECO's removal guard, DFE loop slack, reset to port, scan chains on the tree step's and the final database, shift and reset simulations, and the bad inputs that seven of them must fail |
| `make own-checks-12` | The own checks on `build/kendang_emt_fe`, with the spare cell check |
| `make cases` | Regenerates the bench cases from the reference model |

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
