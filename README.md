# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, on `core_clk` and `link_clk` (8.0 ns), in two
revisions: the base at 7.8 ns on `core_clk`, and the timing ECO revision at
7.5 ns made from the base's routed database.

![Closed database of the record Slot-A hit write per head, and far clock sinks in groups (make final and make close on the RTL of d71c5b0 with the flow of 56d1096): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge, drawn by scripts/readme_picture.py](runs/layout_final.png)

Both revisions are signed off. The base: `signoff run signoff/xhci_sched.toml` printed SIGNOFF PASS in the run
`full_skew` on the closed database of commit `56d1096`. The ECO revision: `signoff run signoff/xhci_sched_eco.toml
--record` printed SIGNOFF PASS (30 passed; rebuilt, levels, faults and record not applicable) in the run
`eco_r2_record` on the database of the record Second timing ECO round (ECO stage of `033b011`, from the base's
closed database), which added the level's rows to `runs/signoff.csv`; the run `eco_r2` before it on the same
database had passed every check but `record`. The release (`--release` runs, the clean-clone rebuild and the tag)
is described under Status.

Figures of the base come from `full_skew` (RTL of `d71c5b0`; flow, closure stage and sign-off configuration of
`56d1096`; `make final` then `make close` at 8 threads), those of the ECO revision from `eco_r2` (`make eco` at 8
threads with the ECO stage of `033b011`), unless a row names another run. Rows name their record in `runs/`.

## Targets and measured results

| target | limit | base, 7.8 ns | ECO revision, 7.5 ns | record (run) |
|---|---|---|---|---|
| core clock, setup at the slow corner | the period | +0.194 ns, action_pending to s2_grant | +0.0297 ns, a4_kind[2] to head 24's next gate; -0.097 ns at the round's start, -0.188 ns after the first round | hit_write_clock_groups (full_skew), eco_round2 (eco_r2, eco_r2_record), eco_round1 (eco_r1) |
| hold, every corner and mode | met | +0.050 ns (fast corner) | +0.050 ns (fast corner) | full_skew, eco_r2 |
| cells changed by the ECO | at most 4% of 81,052 standard cells | -- | 0.06%: 46 buffers and 1 delay cell added, none resized or moved | eco_round2 (eco_r2) |
| frozen logic, pins, outline, clock tree, grid | kept | -- | kept (frozen 7 of 7, `make eco-grid`: 67,502 supply shapes equal) | eco_round2 |
| equivalence | proved | pass | pass, against the base's synthesized netlist | full_skew, eco_r2 |
| flow against sign-off on one database | within 0.1 ns | closure stage's view +0.154 against +0.194 ns; global route -0.269 against +0.194 ns extracted on the closed base itself (open; +0.290 with the capacitance scaled to routed length) | `make eco-report` +0.030 against +0.0297 ns; -0.188 against -0.18822 ns on the first round | hit_write_clock_groups, grt_correlation, eco_round1, eco_round2 |
| endpoints under 0.3 ns of slack | -- | 12 at 7.8 ns | 364 at 7.5 ns, none failing | hit_write_clock_groups, eco_round2 |
| placed WNS, before the clock tree | about -0.39 ns | -1.33 ns (TNS -557.6 ns), missed after three RTL rounds (pending) | -- | hit_write_clock_groups |
| event and burst rate on the workload run | at least 99% | 99.52% and 99.57% | 99.52% and 99.57% (the bench at 7.5 ns) | full_skew, eco_r2 |
| workload on seeds 2 to 21 | at least 99% | minimum 99.24%, median 99.71% (`make seeds`) | same RTL | hit_write_clock_groups |
| ERDY latency without contention | at most 10 cycles | 8 cycles | 8 cycles | full_skew, eco_r2 |
| bench runs, coverage, mutants | all pass, 90%, 26 of 30 | 16 of 16, pass, 27 of 30 (survivors 1, 16, 29) | 16 of 16, pass, pass | full_skew, eco_r2, mutants |
| logic cells | about 64,000 planned | 64,229 at the freeze; 124,118 synthesized cells with buffers | the base's netlist | signoff_first, hit_write_clock_groups |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um | unchanged | base_route |
| static IR drop | 3% (36 mV) per rail | VDD 2.28 mV (0.19%), VSS 1.72 mV at 74.4 mW | VDD 2.37 mV (0.20%), VSS 1.76 mV at 77.5 mW | full_skew, eco_r2 |
| insertion delay | at most 3.0 ns | `core_clk` 1.201 to 2.329 ns at the slow corner (2.445 ns derated), `link_clk` 1.140 to 1.536 ns | the same to 1 ps (`make insertion-delay-eco`) | hit_write_clock_groups, eco_round2 |
| port-register clock skew | within 0.5 ns | 0.382 ns `core_clk`, 0.262 ns `link_clk` | 0.382 ns, 0.262 ns | full_skew, eco_r2 |
| clock slew | at most 150 ps (typical) | 88.5 ps | 88.5 ps | full_skew, eco_r2 |
| slew, capacitance, fanout | limits | pass | pass | full_skew, eco_r2 |
| routing, kit DRC deck, LVS, antennas | clean | pass | pass | full_skew, eco_r2 |
| strict antenna deck (own check) | ratio up to 220 may stand | 24 markers on 6 gates, ratios 201 and 202 | the same 6 gates | hit_write_clock_groups, eco_round1, eco_round2 |
| hand-off views read back | pass | pass (`make views`) | pass (`make views-eco`) | integration notes |

## Status

Release `v1.0`: in a clean clone of `96e3fb5` with an empty build folder, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release` ran every stage, the project's own checks and both levels' sign-off runs in 198 minutes and
ended without a failure: `make final` and `make close` rebuilt the base's routed and closed DEF and netlists byte
for byte, and `make eco` the ECO revision's (those of the runs `full_skew` and `eco_r2_record`; the GDS files differ
in bytes and were not compared shape by shape). The own checks fifo-depths, four-state, seeds, mutant-proofs,
check-floorplan, scan-shift-final, insertion-delay, power-sources, eco-limits, eco-grid, antenna-strict and
insertion-delay-eco passed. `xhci_sched` printed SIGNOFF PASS (29 passed, setup +0.19391 ns, hold +0.049963 ns,
74.438 mW), with `lock` not applicable since no copy of the locked limits stood beside that clone; it passed alone
once the copy was there (`--only lock`), and a second `signoff run signoff/xhci_sched.toml --release` of the same
database then printed SIGNOFF PASS with 30 passed, lock included (run `release_base` in that clone).
`xhci_sched_eco` printed SIGNOFF PASS (31 passed, lock included; setup +0.029708 ns, hold +0.05015 ns, 77.49 mW,
0.058% of cells changed). The commits after `96e3fb5` add probes, records and docs; of the inputs of a build they
change only the Makefile (new targets) and `eco/fresh_guides.tcl`, whose wire removal moved into
`eco/clear_wires.tcl` and whose guides of the closed base are byte for byte those of make eco's run. `make
mutant-proofs` of `d3774fc` passed in the same clone. The tag `v1.0` is on the commit that says so, and its figures
are those of this table.

Closed:

- The ECO revision at 7.5 ns (records First timing ECO round, Second timing ECO round): from the signed-off base,
  a second round of 47 added cells (0.06% of 81,052 standard cells) met setup by +0.0297 ns and hold by +0.050 ns;
  sign-off's frozen check keeps logic, pins, pin order, outline, clock tree and the TopMetal1 grid, and equivalence
  is proved against the base's synthesized netlist. The ECO stage now starts its incremental route from the guides
  of a fresh global route of its start (`eco/fresh_guides.tcl`), since the closed database's guides miss the cells
  that the closure stage moved, and buffers weak drivers of long nets on the failing paths before its setup
  repair. `make` and `make signoff` build and sign off both revisions.
- The hand-off views of both revisions (`make views`, `make views-eco`): every read-back passes, the SPEF fully
  annotated now that the plain netlist keeps the antenna diodes that the SPEF names (151 drivers were partly
  annotated without them). The integration notes give the pins, insertion delays at three corners, port budgets,
  supplies, drop and scan from the signed-off databases.
- `make mutant-proofs` passes on the RTL of `d71c5b0` (record Mutants, Mutant proofs on the RTL of d71c5b0): the
  ready-list checks leave the module's own assertions out of their free-state copy, and a counterexample counts
  only at the check's own assertion, which the pick checks had missed since `d71c5b0` (seen to fail with the
  module's assertion left in).
- The base at 7.8 ns: SIGNOFF PASS in the run `full_skew` (commit `56d1096`, record Slot-A hit write per head, and
  far clock sinks in groups), with `signoff/pending` holding only the placed target, which sign-off does not judge.
  The project's own checks pass on the same database: `make insertion-delay`, `make scan-shift-final` (16 chains),
  `make power-sources`; the floorplan, four-state, FIFO and seeds checks pass on its RTL and placement.
- Slot A's write for a head hit decided per head (`d71c5b0`): the heads' next-gate enables, -0.254 ns on
  `full_refill`, pass with the rest; the write pointer's top Gray bit in `write_lap` alone, so the crossing list
  names `write_gray` and `write_lap` on every build.
- Far clock sinks in groups (`584ff8a`): clock slew 88.5 ps against 197.7 ps, and `core_clk` insertion 2.329 ns
  at the slow corner against 2.922 ns.
- The closure stage's DRT-0352 stops: the guides that the antenna repair's own global route marks congested are
  made again unmarked (`b9532db`); the port register that the tree left 0.521 ns late gets its clock buffer one
  level up (`56d1096`).
- The specification (`doc/plan.rst`), the interface specification and the
  review table with findings R1 to R11, cases C1 to C5 and B1. The plan
  gives the planned size by unit from a hierarchical synthesis (`make
  unit-cells`), about 64,000 logic cells, and says where the first estimate
  of 31,000 went wrong.
- Both Murphi models (`make model`: no error, 8,385,624 and 2,447,843
  states), and the Python reference model with its directed cases.
- The RTL with the timing round after the freeze (records RTL round 5 after
  the freeze, Event arbiter round, SRAM inputs from registers at the pins),
  the C1 rule that took the workload over 99% on every seed (record Workload
  on other seeds), and the scheduler's late freeze select, proved equal to
  the round's RTL by `make rtl-equiv` (record Late freeze select in the
  scheduler), and the scheduler's credit compare per port, proved equal
  likewise (record Credit compare per port and list tails per chain). The
  testbench passes, and sign-off's mutant check catches 26 of 30 with the
  credits case that catches the compare's new mutant (record Mutants).
- The slot-B refill decision from registered one-hot bank codes
  (`eface34`, record Slot-B refill decision from registered bank codes):
  sign-off's bench, coverage and mutant checks pass (27 of 30), and the
  functional view at global route reads -0.41 ns (TNS -12.50 ns) against
  -0.92 ns (TNS -88.24 ns) for the RTL before with the same flow.
- The flow on sign-off's view: every estimate with the capacitance times
  1.12, 0.3 ns of setup margin in the repairs, slew margins, the channel
  mouths' grid, tracker channel blockages, scan chains by clock subtree, the
  clock tree built from its sinks, the outline of the freeze as numbers in
  the floorplan, ABC's delay script, tie cells shared within a register,
  buffers on every scan port and antenna diodes counted as sign-off counts
  them (records Fourth route, Global route trials, Second clock tree, Global
  route of the timing round, Base route with shared tie cells, Route of the
  late freeze select and second closure stage).
- Flow-to-sign-off correlation: on the routed database of the record Base
  route with shared tie cells the flow's extracted timing and sign-off's
  agree on setup WNS, TNS and endpoint count and on slow and typical hold,
  and within 17 ps on fast hold.
- The clock tree: sign-off's clocks check passes on the closed database of `full_skew`; `core_clk` arrives by
  2.329 ns at the slow corner (2.445 ns derated, `make insertion-delay`), `link_clk` by 1.536 ns, clock slew is
  88.5 ps at the typical corner and port skew 0.382 and 0.262 ns.
- Hold at every corner in both modes, routing, LVS, antennas, slew,
  capacitance, fanout and the scan ports' buffers on the closed database,
  and the kit's DRC deck on its GDS (record SRAM tie cells at their pins,
  and the estimate's wire capacitance, run `full_tie`): each SRAM input's
  tie cell now stands in front of its pin (`flow/tie_place.tcl`), where the
  tracker channels' blockage had put 141 of them on the far side of their
  macro and a tie net onto tracker 3's `VDD`.
- The estimate's wire capacitance fitted to the extraction (`make
  rc-calibrate`, `flow/layer_cap.tcl`).
- The ECO level at 7.5 ns (`signoff/xhci_sched_eco.toml`, `make eco-limits`,
  seen to fail on five bad copies), the functional SDC's period from one
  place (`CORE_PERIOD`), and the ECO stage (`make close` for the base at
  7.8 ns, `make eco` for the 7.5 ns revision) with setup repair in the
  functional mode, the global route's parasitics for the nets it changes,
  its report, grid and strict antenna checks.
- The hand-off views (`make views`) with their read-back, each seen to fail
  on a broken view, and the integration notes (`doc/integration.rst`).
- The project's own checks, each seen to fail once on a bad input, and CI.

Open (`signoff/pending` holds the placed target):

- Placed WNS misses its target of about -0.39 ns: -1.33 ns (TNS -557.6 ns) on the RTL of `d71c5b0` with the
  fitted capacitance, after three RTL rounds; the routed database meets setup by +0.194 ns.
- Correlation at global route: on the signed-off base itself the flow's global-route estimate reads setup -0.269 ns
  against +0.194 ns extracted (record Global-route correlation on the signed-off base, `make grt-correlation`). The
  cause is capacitance: the guides are 23% longer than the routed wires (9.00 against 7.30 m) while the capacitance
  per um is fitted to routed length; the platform's resistances (3.5 to 5.8 times the extraction's on Metal2 and
  Metal3, `make rc-resistance`) move setup by 0.011 ns only. With Metal2 to Metal5 capacitance times 0.811 the same
  database reads +0.290 ns (0.096 ns optimistic). Not applied, since it would change the signed-off base; after
  routing the closure stage's view (+0.154 ns) is within 0.1 ns of sign-off's.
- The strict antenna deck finds 6 gates over the ratio of 200 on the closed GDS (metal ratios 201 and 202 at
  Metal4, on the GDS of `full_skew`, of `full_hitwrite` and of both ECO rounds), which the kit's deck and sign-off
  pass; listed, not repaired. `make antenna-strict` fails only over a ratio of 220, which signoff's notes allow for
  this kit under that deck.
- The closure stage's incremental route ends with congestion (GRT-0115, allowed), as does make final's incremental
  route after its repairs at global route (whose first route had no overflow). The databases of make final, make
  close and the ECO keep one congestion marker of their last global route (`make congestion-markers`): one
  horizontal track over (capacity 19, usage 20) in the gcell (590.4 1000.8)-(597.6 1008.0) um, in the channel
  between banks 3 and 2, 42.9 um above bank 3. The marker does not tell which of the incremental routes wrote it.
  Detailed routing leaves no violation there (sign-off's routing and DRC checks pass); not repaired.
- Mutant survivors 1, 16 and 29 in sign-off's draw (27 of 30 caught). `make mutant-proofs` proves 1 and 29, the
  unreset tracker flags, equal to the original under the reset assumption; 16 (bit 12 of the head-hit OR) differs
  only with two chains hit, and is proved equal only under the one-hot hit vector that the RTL asserts and the bench
  evaluates, which no proof holds (record Mutants, Mutant proofs on the RTL of d71c5b0).
- The first ECO round (record First timing ECO round) lost slack and was stopped; it stays as a record. The second
  round's worst endpoint, head 24's next gate, lost 0.047 ns (to +0.030 ns) while every failing endpoint gained.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform
and `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with
pytest, rumur for the models, and SymbiYosys with yices and yosys-abc for
the mutant proofs.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, the FIFO test at every depth, the four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan flush |
| `make model` | both Murphi models with rumur (outside CI, about three minutes) |
| `make bench` | sign-off's bench check alone |
| `make mutant-proofs` | formal checks of the surviving mutants against their original modules, with mutants that each kind of check must catch (SymbiYosys, about 8 minutes on one thread) |
| `make rtl-equiv` | equivalence of the checkout's RTL with a git revision's (`EQUIV_REVISION`) for a change that keeps every register: the same registers, next-state functions and SRAM inputs (Yosys, about 10 minutes on one thread) |
| `make seeds` | the workload run on seeds 2 to 21, with the minimum and median of both rates; fails under 99% (`SEEDS_ARGS=--trace` names each lost cycle) |
| `make` | both revisions from committed files: `make final`, `make close` and `make eco` (8 threads, which the results depend on) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saving its database under `build/flow` |
| `make placed-timing` | slow-corner setup of the placed database with the functional constraints |
| `make insertion-delay`, `insertion-delay-eco` | insertion delay and port-register clock skew of the signed-off base (or `INSERTION_ODB`), or of the ECO revision, at the slow, typical and fast corners |
| `make power-sources` | the supply feed points of the routed database against the sign-off configuration (after `make final`) |
| `make scan-shift-final` | the scan flush of the routed netlist (after `make final`) |
| `make unit-cells` | logic cells per top-level unit from a hierarchical synthesis, as the plan's planned size counts them |
| `make clock-tree-report` | arrivals per clock and gated subtree, clock slew and port skew of the tree database at the slow, typical and fast corners |
| `make grt-correlation`, `rc-resistance` | setup of a routed database under the flow's global-route estimate against its extraction, path by path (`GRT_RESISTANCE`, `GRT_CAP_SCALE` try other wire values); the extraction's wire and via resistance per layer against the platform's |
| `make congestion-markers` | the global-route congestion markers that a database keeps (`CONGESTION_ODB`, default the closed base), with the SRAMs beside each; fails on a database without them |
| `make readme-picture` | the layout picture of a database (`README_ODB`): macros, cell density and the pins on each edge |
| `make views`, `views-eco` | the hand-off views of the base or of the ECO revision (GDS, LEF, Liberty and SPEF at three corners, netlists, SDCs), each read back by the tool that consumes it |
| `make integration-tables` | the pin, supply and scan tables of the integration notes, from a database |
| `make eco-limits` | the ECO level's configuration against the locked limits: only the 7.5 ns period, its uncertainty, the crossing bound and the workload's period may differ |
| `make close` | the base's closure stage at 7.8 ns on make final's database (a port register more than 0.35 ns late gets its clock buffer one level up the tree; setup in the functional mode with 0.3 ns in hand, slew, capacitance, hold and antennas, then an incremental route), into the database that the base sign-off reads; `make reroute` routes again the nets that its route left in violation at a macro's edge |
| `make eco`, `eco-report`, `eco-grid`, `antenna-strict` | the 7.5 ns ECO revision from the closed base (fresh guides, buffers on weak drivers of long nets, setup and hold repair, incremental route), its report, its supply-shape check against the base, and the kit's antenna deck with diodes counted only where they join (fails over a ratio of 220) |
| `make signoff-eco` | the ECO stage, its checks and the ECO level's sign-off run |
| `make signoff` | every stage to GDS, the closure stage, the project's own checks and the base's sign-off run, then `make signoff-eco` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); any miss fails it at the end |

`.ci/run` installs what the checks need and runs `make ci`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `xhci_sched` |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | Python reference model and the generator of `tests/cases` |
| `models/` | Murphi models of the flow-control messages and the context pipeline |
| `constraints/` | functional and shift-mode SDCs for sign-off, and the flow's own SDC |
| `flow/` | ORFS configuration and hook scripts |
| `eco/` | the closure ECO stage on the routed database and the ECO level's own checks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
