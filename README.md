# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Closed database of the record First closure stage (make final and make close): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge, drawn by scripts/readme_picture.py](runs/layout_final.png)

The design is not signed off. The latest sign-off run is on the closed
database of the record First closure stage (RTL `2edcc4e`, flow `9b32d2b`:
make final, then the closure stage `make close`), every check but the DRC
deck and the function group's. Routing, LVS, antennas, hold at every corner,
clocks, equivalence, the RTL match, crossings, grid, power, IR drop and the
gate-level bench pass. Setup misses by 1.168 ns (597 endpoints), one
buffer is over its capacitance limit and 16 scan inputs have no port buffer.
Before the closure stage the same build missed setup by only 0.674 ns (record
Base route with shared tie cells): the stage timed its new nets without
parasitics and left weak fanout buffers, which is the next fix. On that
database the flow's extracted timing and sign-off's agree to the picosecond.

Since that build the RTL has a late freeze select in the scheduler, proved
equal to the round's RTL (record Late freeze select in the scheduler), tie
cells serve one register each, scan stitching buffers the scan ports and the
clock tree moves late gates more readily. None of these is routed yet. Rows
below name their record; figures of the first full pass (freeze RTL, record
First sign-off run) stand only where no later run measured the same thing.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | -1.168 ns, TNS -276.1 ns, 597 of 17,787 endpoints after the closure stage; -0.674 ns, 245 endpoints before it; -0.92 ns at global route | close_first, base_route |
| hold, every corner and mode | met | met (worst +0.048 ns); before the closure stage -0.059 ns slow, -0.027 ns fast | close_first, base_route |
| flow against sign-off on one database | within 0.1 ns | setup -0.674 against -0.6741 ns, TNS -32.740 against -32.74 ns; fast hold -0.044 against -0.027 ns | base_route |
| endpoints under 0.3 ns at 7.8 ns (size of the 7.5 ns ECO) | -- | 837 on the closed database (597 of them failing) | close_first |
| placed WNS, before the clock tree | about -0.39 ns | -1.08 ns with the late freeze select and the flow of `cf7d5b8`, -1.68 ns on the round's RTL | s2_late_select, base_route |
| event rate on the workload run | at least 99% | 99.52% | mutants (sign-off's bench check on `2edcc4e`) |
| burst rate on the workload run | at least 99% | 99.57% | mutants |
| workload on seeds 2 to 21 | at least 99% | minimum 99.24% and median 99.71% for both rates | seeds |
| ERDY latency without contention | at most 10 cycles | 8 cycles | mutants |
| bench runs | all pass | 16 of 16 on the late-select RTL; on the synthesized and routed netlists of the round's RTL | s2_late_select, base_route |
| coverage | 90% of lines and branches | 100% and 99.29% | s2_late_select |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 on the credit-compare RTL (`c8f7562`); 27 of 30 on the late-select RTL | mutants, s2_late_select |
| logic cells | about 64,000 planned (bar 93,000) | 64,229 at the freeze | signoff_first |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um, core 2,176.32 x 1,625.40 um, 52.4% (52.3% on the late-select RTL) | base_route, s2_late_select |
| static IR drop | 3% (36 mV) per rail | passes at 75.1 mW | close_first |
| insertion delay | at most 3.0 ns | `core_clk` 2.086 ns at the slow corner (2.190 ns derated), `link_clk` 1.569 ns | close_first |
| port-register clock skew | within 0.5 ns of the mean arrival | 0.239 ns on `core_clk`, 0.403 ns on `link_clk` at the slow corner | close_first |
| clock slew | at most 150 ps at the typical corner | sign-off's clocks check passes | close_first |
| slew and capacitance | Liberty and SDC limits | 1 pin over capacitance (355 against 300 fF), 16 scan inputs without a buffer | close_first |
| global-route overflow | none | 0 | base_route |
| routing, DRC after detailed routing | clean | clean after the closure stage's route; 20 violations at tracker 3's top edge before it | close_first, base_route |
| antennas | none | none (8 nets before the closure stage) | close_first |
| LVS | pass | pass | close_first |
| equivalence, RTL match, crossings, structure | pass | pass | close_first |
| kit DRC deck on the GDS | clean | not run on this build; clean on the freeze RTL | signoff_first |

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
  scheduler). The testbench passes, and sign-off's mutant check catches 27 of
  30.
- The flow on sign-off's view: every estimate with the capacitance times
  1.12, 0.3 ns of setup margin in the repairs, slew margins, the channel
  mouths' grid, tracker channel blockages, scan chains by clock subtree, the
  clock tree built from its sinks, the outline of the freeze as numbers in
  the floorplan, ABC's delay script and tie cells shared within a register
  (records Fourth route, Global route trials, Second clock tree, Global route
  of the timing round, Base route with shared tie cells).
- Flow-to-sign-off correlation: on the routed database of the record Base
  route with shared tie cells the flow's extracted timing and sign-off's
  agree on setup WNS, TNS and endpoint count and on slow and typical hold,
  and within 17 ps on fast hold.
- The clock tree: sign-off's clocks check passes on the routed and closed
  databases, and `core_clk` arrives by 2.086 ns at the slow corner (2.190 ns
  derated).
- Hold, antennas, routing and LVS on the closed database (record First
  closure stage).
- The ECO level at 7.5 ns (`signoff/xhci_sched_eco.toml`, `make eco-limits`,
  seen to fail on five bad copies), the functional SDC's period from one
  place (`CORE_PERIOD`), and the ECO stage (`make close` for the base at
  7.8 ns, `make eco` for the 7.5 ns revision) with setup repair in the
  functional mode, its report, grid and strict antenna checks.
- The hand-off views (`make views`) with their read-back, each seen to fail
  on a broken view, and the integration notes (`doc/integration.rst`), both
  so far on pre-route databases.
- The project's own checks, each seen to fail once on a bad input, and CI.

Open (each sign-off item is in `signoff/pending`):

- Setup at the slow corner: -1.168 ns on the closed database, -0.674 ns on
  the routed base before it. The closure stage's repairs timed their new
  nets without parasitics (EST-0027) and chose weak fanout buffers; it must
  give changed nets global-route parasitics and re-time after its route
  (record First closure stage). The base's failing paths launch late on
  average (0.35 ns of skew at global route), as the tree step kept the take
  gate and both advance gates on late taps; its rule is changed but not yet
  run.
- One capacitance pin and 16 unbuffered scan inputs on the closed database.
- Placed WNS misses its target of about -0.39 ns (best -1.08 ns).
- The late-select RTL, per-register tie cells, scan port buffers and the
  new gate rule are not yet routed.
- The kit's DRC deck has not run on a database of the current RTL, nor the
  strict antenna deck.
- The hand-off views have not run on a routed database, and the 7.5 ns
  rounds wait for a signed-off base.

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
| `make close` | the base's closure stage at 7.8 ns on make final's database (setup in the functional mode with 0.3 ns in hand, slew, capacitance, hold and antennas, then an incremental route), into the database that the base sign-off reads |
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
