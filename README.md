# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Closed database of the record Slot-B refill decision from registered bank codes (make final and make close on the RTL of eface34): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge, drawn by scripts/readme_picture.py](runs/layout_final.png)

The design is not signed off. The latest sign-off run, `full_refill`, is a
whole `signoff run` on the closed database of the record Slot-B refill
decision from registered bank codes: the RTL of `eface34` with the flow of
`8fc5fe7` (wire capacitance fitted to the extraction), `make final` then
the closure stage `make close`, 8 threads. Setup misses by 0.254 ns on 41 of
18,299 endpoints (TNS -4.81 ns), at the ready-list heads' next-gate
enables; 13 clock pins of those gates' subtrees have 197.7 ps of slew at the
typical corner against 150 ps; and the crossing list named the shared
Gray-bit flop of the intake FIFOs as `write_lap`, which synthesis named
`write_gray` in this build (the list now names `write_gray`, and `--only
crossings` passes on this database). Routing, LVS, antennas, slew and
capacitance, hold at every corner in both modes, equivalence, the RTL
match, structure, the gate-level bench, power, IR drop and the grid pass,
and so does the kit's DRC deck on its GDS (26 checks pass in all; the
record check compares with `runs/signoff.csv`, which only a signed-off run
renews). The project's own checks pass on the same database.

Two flow changes came after that build: one procedure for the rows in front
of the SRAM pins (`eb8b506`, the same rows), and a Metal4 obstruction over
the tracker SRAMs (`aa6d573`), which took the base route of another build
from 2 Metal4 shorts at tracker 3's top edge to none (record Metal4
obstruction over the tracker SRAMs). Rows below name their record; figures
of earlier builds stand only where no later run measured the same thing.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | -0.254 ns, TNS -4.81 ns, 41 of 18,299 endpoints after the closure stage (heads' next-gate enables); -0.608 ns on 223 endpoints before the refill change | refill_decision (full_refill), tie_place_route (full_tie) |
| hold, every corner and mode | met | met, worst +0.031 ns | refill_decision (full_refill) |
| flow against sign-off on one database | within 0.1 ns | setup -0.674 against -0.6741 ns, TNS -32.740 against -32.74 ns; fast hold -0.044 against -0.027 ns on an extracted database. Global route against the extraction after routing: -0.26 against -0.741 ns with the platform's wire capacitance, -0.92 against -0.731 ns with the fitted one; the closure stage's own view -0.519 against -0.608 ns at sign-off | base_route, tie_place_route |
| endpoints under 0.3 ns at 7.8 ns (size of the 7.5 ns ECO) | -- | 107 on the closed database of `full_refill` (41 of them failing, sign-off's parasitics); 414 on that of `full_tie` | refill_decision, tie_place_route |
| placed WNS, before the clock tree | about -0.39 ns | -1.36 ns (TNS -40.8 ns) on the RTL of `eface34` and -1.29 ns (TNS -116.3 ns) on that of `c8f7562`, both with the fitted wire capacitance; -1.02 ns and -0.98 ns with the platform's | refill_decision, tie_place_route, compare_and_tails |
| event rate on the workload run | at least 99% | 99.52% | mutants (sign-off's bench check on `2edcc4e`) |
| burst rate on the workload run | at least 99% | 99.57% | mutants |
| workload on seeds 2 to 21 | at least 99% | minimum 99.24% and median 99.71% for both rates | seeds |
| ERDY latency without contention | at most 10 cycles | 8 cycles | mutants |
| bench runs | all pass | 16 of 16 on the RTL of `eface34`, and on its synthesized and closed netlists | refill_decision (full_refill) |
| coverage | 90% of lines and branches | 100% and 99.30% on the credit-compare RTL | mutants |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 on the RTL of `eface34`; 26 of 30, 20 of 20 on the credit-compare RTL (`c8f7562`) | refill_decision, mutants |
| logic cells | about 64,000 planned (bar 93,000) | 64,229 at the freeze | signoff_first |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um, core 2,176.32 x 1,625.40 um, 52.4% (52.3% on the late-select RTL) | base_route, s2_late_select |
| static IR drop | 3% (36 mV) per rail | passes at 74.5 mW | refill_decision (full_refill) |
| insertion delay | at most 3.0 ns | `core_clk` 2.922 ns at the slow corner (3.068 ns derated, a drain patch's subtree), `link_clk` 1.462 ns (1.535 ns derated), `make insertion-delay` | refill_decision |
| port-register clock skew | within 0.5 ns of the mean arrival | 0.234 ns on `core_clk`, 0.409 ns on `link_clk` at the slow corner | refill_decision |
| clock slew | at most 150 ps at the typical corner | 197.7 ps on 13 of 8,594 clock pins, in the next-gate subtrees of the ready-list heads; passed on the build before the refill change | refill_decision (full_refill), tie_place_route (full_tie) |
| slew and capacitance | Liberty and SDC limits | pass, with fanout and port buffers | refill_decision (full_refill) |
| global-route overflow | none | 0 after the first route; 1 track in one gcell after the repairs' incremental routes | tie_place_route |
| routing, DRC after detailed routing | clean | 0 after the base route and after the closure stage, sign-off's routing check passes; the build of `1304acb` had 2 Metal4 shorts at tracker 3's top edge, none with the tracker obstruction | refill_decision (full_refill), tracker_edge_block |
| antennas | none | none (68 nets after the base route, repaired in the closure stage) | refill_decision (full_refill) |
| LVS | pass | pass | refill_decision (full_refill) |
| equivalence, RTL match, crossings, structure | pass | equivalence, RTL match and structure pass; crossings failed on the shared Gray-bit flop's name, and passes with the list of `HEAD` on the same database | refill_decision (full_refill) |
| kit DRC deck on the GDS | clean | clean on the closed GDS | refill_decision (full_refill), tie_place_route (full_tie) |

## Status

Closed:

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
- The clock tree: sign-off's clocks check passes on the closed database,
  and `core_clk` arrives by 1.960 ns at the slow corner (2.059 ns derated),
  with port skew within 0.23 ns on both clocks.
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

Open (each sign-off item is in `signoff/pending`):

- Setup at the slow corner: -0.254 ns on 41 endpoints of the closed
  database of `full_refill`, at the ready-list heads' next-gate enables
  (from a head's word through the OR over the chains); the closure stage's
  own view read -0.118 ns.
- Clock slew at the typical corner: 197.7 ps on 13 clock pins of the heads'
  next-gate subtrees, which the refill change gave 8 more flops each.
- `core_clk` arrives by 2.922 ns at the slow corner (3.068 ns derated)
  against the aim of about 2.8 ns with derates; the limit of 3.0 ns is met
  by the own check's measure.
- The shared Gray-bit and lap flop of each intake FIFO takes either name in
  synthesis, so the crossing list holds only while synthesis keeps
  `write_gray`; the RTL does not yet fix the name.
- The closure stage stopped in detailed routing with DRT-0352 (congested
  guides after its incremental global route) on the build of `1304acb`,
  also with the violation nets left out; its cause is not found. The build
  of `full_refill` did not meet it.
- The tracker obstruction (`aa6d573`) has been through one detailed route
  only, not a closure stage or sign-off.
- Placed WNS misses its target of about -0.39 ns (-1.36 ns with the fitted
  capacitance on the RTL of `eface34`).
- `runs/signoff.csv` holds the figures of the record First sign-off run, so
  sign-off's record check fails until a signed-off run renews it.
- The strict antenna deck has not run on the GDS of `full_refill`.
- The hand-off views on the closed database of the record First closure
  stage read back, but for their SPEF: at each corner 160 drivers are only
  partly annotated (a load pin missing from the net's RC network, such as
  the port buffer `input3/A`), where sign-off's parasitics check finds none.
  The views were not rebuilt on a later closed database.
- The 7.5 ns rounds wait for a signed-off base.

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
| `make mutant-proofs` | formal checks of the surviving mutants against their original modules (SymbiYosys, about 19 minutes on one thread) |
| `make rtl-equiv` | equivalence of the checkout's RTL with a git revision's (`EQUIV_REVISION`) for a change that keeps every register: the same registers, next-state functions and SRAM inputs (Yosys, about 10 minutes on one thread) |
| `make seeds` | the workload run on seeds 2 to 21, with the minimum and median of both rates; fails under 99% (`SEEDS_ARGS=--trace` names each lost cycle) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saving its database under `build/flow` |
| `make placed-timing` | slow-corner setup of the placed database with the functional constraints |
| `make insertion-delay` | insertion delay and port-register clock skew of the routed database at both corners (after `make final`) |
| `make power-sources` | the supply feed points of the routed database against the sign-off configuration (after `make final`) |
| `make scan-shift-final` | the scan flush of the routed netlist (after `make final`) |
| `make unit-cells` | logic cells per top-level unit from a hierarchical synthesis, as the plan's planned size counts them |
| `make clock-tree-report` | arrivals per clock and gated subtree, clock slew and port skew of the tree database at the slow, typical and fast corners |
| `make readme-picture` | the layout picture of a database (`README_ODB`): macros, cell density and the pins on each edge |
| `make views` | the hand-off views of a routed revision (GDS, LEF, Liberty and SPEF at three corners, netlists, SDCs), each read back by the tool that consumes it |
| `make integration-tables` | the pin, supply and scan tables of the integration notes, from a database |
| `make eco-limits` | the ECO level's configuration against the locked limits: only the 7.5 ns period, its uncertainty, the crossing bound and the workload's period may differ |
| `make close` | the base's closure stage at 7.8 ns on make final's database (setup in the functional mode with 0.3 ns in hand, slew, capacitance, hold and antennas, then an incremental route), into the database that the base sign-off reads; `make reroute` routes again the nets that its route left in violation at a macro's edge |
| `make eco`, `eco-report`, `eco-grid`, `antenna-strict` | the 7.5 ns ECO revision from the closed base, its report, its supply-shape check against the base, and the kit's antenna deck with diodes counted only where they join |
| `make signoff-eco` | the ECO stage, its checks and the ECO level's sign-off run |
| `make signoff` | every stage to GDS, the closure stage, the project's own checks and the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); any miss fails it at the end |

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
