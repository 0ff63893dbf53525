# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Closed database of the record Slot-A hit write per head, and far clock sinks in groups (make final and make close on the RTL of d71c5b0 with the flow of 56d1096): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge, drawn by scripts/readme_picture.py](runs/layout_final.png)

The base at 7.8 ns is signed off: `signoff run signoff/xhci_sched.toml` printed SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable) in the run `full_skew` on the closed database of commit `56d1096`, and `--record` renewed `runs/signoff.csv` from it. Setup at the slow corner is met by +0.194 ns, hold at every corner in both modes by +0.050 ns, clock slew is 88.5 ps at the typical corner and the port-register skew 0.382 ns. The 7.5 ns ECO revision, the hand-off views of the signed-off base and the release are still to come; no tag is set.

Figures below come from the sign-off run `full_skew` on commit `56d1096`
(RTL of `d71c5b0`, whose netlist `07c99a3` leaves unchanged; flow, closure
stage and sign-off configuration of `56d1096`), `make final` then `make
close` at 8 threads, unless a row names another run. Rows name their
record in `runs/`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | +0.194 ns after the closure stage, worst path u_burst_scheduler.action_pending$_DFF_PN0_/Q to u_burst_scheduler.s2_grant$_DFF_PN0_/D; -0.254 ns on 41 endpoints before the hit-write change (`full_refill`) | hit_write_clock_groups (full_skew), refill_decision |
| hold, every corner and mode | met | met, worst +0.050 ns (fast_1p32V_m40C, func mode) | hit_write_clock_groups (full_skew) |
| flow against sign-off on one database | within 0.1 ns | setup -0.674 against -0.6741 ns, TNS -32.740 against -32.74 ns; fast hold -0.044 against -0.027 ns on an extracted database. Global route against the closure stage's extracted start: -0.44 against -0.137 ns on this build, -0.41 against -0.524 ns on `full_refill`; the closure stage's own view +0.154 against +0.194 ns at sign-off | base_route, hit_write_clock_groups |
| endpoints under 0.3 ns at 7.8 ns (size of the 7.5 ns ECO) | -- | 12 on the closed database of `full_skew` with sign-off's parasitics, none failing (11 on that of `full_hitwrite`); 107 on `full_refill` | hit_write_clock_groups |
| placed WNS, before the clock tree | about -0.39 ns | -1.33 ns (TNS -557.6 ns) on the RTL of `d71c5b0`, -1.36 ns on that of `eface34`, both with the fitted wire capacitance | hit_write_clock_groups, refill_decision |
| event rate on the workload run | at least 99% | 99.52% | hit_write_clock_groups (full_skew) |
| burst rate on the workload run | at least 99% | 99.57% | hit_write_clock_groups (full_skew) |
| workload on seeds 2 to 21 | at least 99% | minimum 99.24% and median 99.71% for both rates (`make seeds` on `d71c5b0`) | hit_write_clock_groups |
| ERDY latency without contention | at most 10 cycles | 8 cycles | hit_write_clock_groups (full_skew) |
| bench runs | all pass | 16 of 16 on the RTL of `d71c5b0`, and on its synthesized and closed netlists | hit_write_clock_groups (full_skew) |
| coverage | 90% of lines and branches | passes; 100% and 99.30% on the credit-compare RTL | hit_write_clock_groups, mutants |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 on the RTL of `d71c5b0` (survivors 1, 16, 29); 26 of 30, 20 of 20 on the credit-compare RTL | hit_write_clock_groups, mutants |
| logic cells | about 64,000 planned (bar 93,000) | 64,229 at the freeze; 124,118 synthesized cells with buffers on `d71c5b0` | signoff_first, hit_write_clock_groups |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um, core 2,176.32 x 1,625.40 um, 52.4% | base_route |
| static IR drop | 3% (36 mV) per rail | passes at 74.4 mW | hit_write_clock_groups (full_skew) |
| insertion delay | at most 3.0 ns | `core_clk` 2.329 ns at the slow corner (2.445 ns derated), `link_clk` 1.536 ns (1.612 ns derated), `make insertion-delay`; 2.922 ns on `full_refill` | hit_write_clock_groups |
| port-register clock skew | within 0.5 ns of the mean arrival | 0.382 ns on `core_clk` and 0.262 ns on `link_clk` at the slow corner (sign-off); 0.521 ns on one register before the closure stage's port-register move (`full_hitwrite`) | hit_write_clock_groups (full_skew) |
| clock slew | at most 150 ps at the typical corner | 88.5 ps, passes; 197.7 ps on 13 pins on `full_refill` | hit_write_clock_groups (full_skew) |
| slew and capacitance | Liberty and SDC limits | pass | hit_write_clock_groups (full_skew) |
| global-route overflow | none | 0 after the first route | hit_write_clock_groups |
| routing, DRC after detailed routing | clean | 0 after the base route and after the closure stage; sign-off's routing check passes | hit_write_clock_groups (full_skew) |
| antennas | none | none at sign-off (63 nets after the base route, repaired in the closure stage); the strict deck finds 6 gates at ratios 201 and 202 on the GDS of `full_skew` | hit_write_clock_groups |
| LVS | pass | pass | hit_write_clock_groups (full_skew) |
| equivalence, RTL match, crossings, structure | pass | pass | hit_write_clock_groups (full_skew) |
| kit DRC deck on the GDS | clean | clean on the closed GDS | hit_write_clock_groups (full_skew) |

## Status

Closed:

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
- Correlation at global route: -0.44 ns against -0.137 ns extracted before the closure stage on this build
  (pessimistic by 0.3 ns); after routing the closure stage's view (+0.154 ns) is within 0.1 ns of sign-off's.
- The strict antenna deck finds 6 gates over the ratio of 200 on the closed GDS (metal ratios 201 and 202 at
  Metal4, on the GDS of `full_skew` as on that of `full_hitwrite`), which the kit's deck and sign-off pass;
  listed in the record, not repaired.
- The closure stage's incremental route ends with congestion (GRT-0115, allowed); the guides that the antenna
  repair's route then marks congested are made again unmarked, and where the congestion lies is not known.
- Mutant survivors 1, 16 and 29 (27 of 30 caught); 1 and 29 are the unreset tracker flags that `make
  mutant-proofs` proved on earlier RTL, unchanged since.
- The hand-off views were not rebuilt on the signed-off base; on the earlier views 160 drivers per corner are only
  partly annotated in the SPEF.
- The 7.5 ns ECO rounds, their sign-off on `signoff/xhci_sched_eco.toml` and the release have not started;
  the base that they start from is now signed off.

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
| `make close` | the base's closure stage at 7.8 ns on make final's database (a port register more than 0.35 ns late gets its clock buffer one level up the tree; setup in the functional mode with 0.3 ns in hand, slew, capacitance, hold and antennas, then an incremental route), into the database that the base sign-off reads; `make reroute` routes again the nets that its route left in violation at a macro's edge |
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
