# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Global-route database of the timing round (run A of the record Global route of the timing round): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge, drawn by scripts/readme_picture.py](runs/layout_grt.png)

The design is not signed off. The last complete sign-off run is the first
full pass (RTL `611925a`, flow `d5a5c21`, records Third route and First
sign-off run), which printed SIGNOFF FAIL on slack, clocks, electrical and
antenna, with logic, equivalence, crossings, LVS, the kit's DRC deck, routing,
grid, power and IR passing. Those figures stand in the table where no later
run has measured the same thing.

Since then the flow times every stage with sign-off's slow corner (the
extraction's capacitance times 1.12), and a timing round after the freeze has
changed the RTL and the flow. The fourth route, with the flow on that view
and the freeze RTL, did not converge in detailed routing (641 violations over
the south tracker pair, where global routing had overflowed) and was stopped.
The fixes found beside it (slew margins, the channel mouths' grid, tracker
channel blockages, scan order by clock subtree, a clock tree built from its
sinks) and the round's RTL were then taken to global route twice: with ABC's
delay script global routing is free of overflow and setup misses by only
0.72 ns (TNS 3.0 ns), but the starting utilization is 53.6% against 52% +- 1;
with the area script, which the flow keeps, the utilization is 52.8% and
global routing overflows in the bank channels. Neither was routed in detail,
so no sign-off run has been made on this RTL. The round's figures below come
from the RTL of `2edcc4e`, unchanged since, built with the flow of `2edcc4e`
(delay script) and of `7378fea` (area script), each row naming its record.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | last sign-off: WNS -3.91 ns, TNS -662.5 ns, 1,553 of 17,200 endpoints (freeze RTL); at global route with sign-off's RC: -0.72 ns, TNS -3.0 ns with the delay script, -1.37 ns, TNS -167.3 ns with the area script | signoff_first, grt_round5 |
| hold, every corner and mode | met | last sign-off: -0.18 ns slow, -0.21 ns typical, -0.27 ns fast (50 endpoints); met at global route (+0.04 ns, both corners in one session) | signoff_first, grt_round5 |
| placed WNS, before the clock tree | about -0.39 ns | -1.36 ns with the delay script, -2.63 ns with the area script | grt_round5 |
| event rate on the workload run | at least 99% | 99.52% | mutants (sign-off's bench check on `2edcc4e`) |
| burst rate on the workload run | at least 99% | 99.57% | mutants |
| workload on seeds 2 to 21 | at least 99% | minimum 99.24% and median 99.71% for both rates | seeds |
| ERDY latency without contention | at most 10 cycles | 8 cycles | mutants |
| bench runs | all pass | 12 of 12 on the RTL; on the synthesized and routed netlists of the freeze RTL | mutants, signoff_first |
| coverage | 90% of lines and branches | 100% and 99.29% | mutants |
| mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (1, 4, 17 and 27 proved equal by `make mutant-proofs`, 16 not), 20 of 20 | mutants |
| logic cells | about 64,000 planned (bar 93,000) | 64,229 at the freeze | signoff_first |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um, core 2,176.32 x 1,625.40 um, 52.8% with the area script (53.6% with the delay script) | grt_round5 (make check-floorplan) |
| static IR drop | 3% (36 mV) per rail | 0.20% (2.41 mV) on VDD, 1.60 mV on VSS, at 75.2 mW, before the mouths' grid change | signoff_first |
| insertion delay | at most 3.0 ns | last sign-off: 3.57 ns on `core_clk` at the slow corner; new tree: 1.82 ns after the tree (1.91 ns derated), 2.44 ns at global route (estimates) | signoff_first, cts_second, grt_round5 |
| port-register clock skew | within 0.5 ns of the mean arrival | new tree: 0.27 ns slow, 0.16 ns typical, 0.09 ns fast on `core_clk`, 0.27 ns on `link_clk` (after the tree, estimates) | cts_second |
| clock slew | at most 150 ps at the typical corner | new tree: 124 ps (after the tree, estimate); last sign-off: 656 ps | cts_second, signoff_first |
| slew and capacitance | Liberty and SDC limits | last sign-off: 110 pins over in slew, 44 in capacitance | signoff_first |
| global-route overflow | none | 0 with the delay script, 1,449 with the area script | grt_round5 |
| routing, DRC after detailed routing | clean | last clean route: the third; the fourth stopped at 641 violations; run A of the round (delay script) ended its 20 rounds with 2, one Metal4 short to VSS at tracker 3's edge | route_third, route_fourth, grt_round5 |
| antennas | none | last sign-off: 14 nets over the ratio | signoff_first |
| LVS, equivalence, crossings, structure | pass | pass on the freeze RTL | signoff_first |
| kit DRC deck on the GDS | clean | clean on the freeze RTL | signoff_first |

## Status

Closed:

- The specification (`doc/plan.rst`), the interface specification and the
  review table with findings R1 to R11, cases C1 to C5 and B1. The plan now
  gives the planned size by unit from a hierarchical synthesis (`make
  unit-cells`), about 64,000 logic cells, and says where the first estimate
  of 31,000 went wrong.
- Both Murphi models (`make model`: no error, 8,385,624 and 2,447,843
  states), and the Python reference model with its directed cases.
- The RTL with the timing round after the freeze (records RTL round 5 after
  the freeze, Event arbiter round, SRAM inputs from registers at the pins),
  and the C1 rule that took the workload over 99% on every seed (record
  Workload on other seeds). The twelve-run testbench passes.
- The flow on sign-off's view: every estimate with the capacitance times
  1.12, 0.3 ns of setup margin in the repairs, slew margins, the channel
  mouths' grid, tracker channel blockages, scan chains by clock subtree, the
  clock tree built from its sinks, and the outline of the freeze as numbers in
  the floorplan (records Fourth route, Global route trials, Second clock tree,
  Global route of the timing round).
- The ECO level at 7.5 ns (`signoff/xhci_sched_eco.toml`, `make eco-limits`,
  seen to fail on five bad copies), the functional SDC's period from one
  place (`CORE_PERIOD`), and the closure ECO stage (`make eco`) with its
  report, grid and strict antenna checks, tried on a small design and on the
  fourth route's global-route database (record ECO dry runs).
- The hand-off views (`make views`) with their read-back, each seen to fail
  on a broken view, and the integration notes (`doc/integration.rst`), both
  so far on pre-route databases.
- The project's own checks, each seen to fail once on a bad input, and CI.

Open (each is in `signoff/pending`):

- No sign-off run on the round's RTL: neither build has been routed in
  detail. The delay script's build is the one that global-routes clean and
  nearly meets setup, but its starting utilization is 53.6%, so the flow keeps
  the area script, whose build overflows global routing by 1,449 in the bank
  channels. The next step is to bring the delay script's cell area down by
  about 21,000 um2 (record Global route of the timing round).
- Setup at the last sign-off (-3.91 ns), hold (-0.27 ns), clock, slew,
  capacitance and antenna misses of the freeze RTL's routed database, and
  the insertion-delay and port-skew own check on it, until a new routed
  database is signed off.
- Placed WNS misses its target of about -0.39 ns (best -1.36 ns).
- Sign-off's mutant check misses its bar on the round's RTL by one (25 of
  30). Mutants 1, 4, 17 and 27 are proved equal by our own check (record
  Mutants), which stands in for sign-off's proofs, whose 20 s limit decides
  none of them. Mutant 16 stays a survivor.
- The S2 credit compare could not be shortened in the RTL (three forms
  placed, record RTL round 5 after the freeze); with the delay script it is
  the worst path at global route (-0.72 ns, 21 cells).
- The closure ECO and the hand-off views have not run on a routed database
  of this design, and the 7.5 ns rounds wait for a signed-off base.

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
| `make eco`, `eco-report`, `eco-grid`, `antenna-strict` | the closure ECO stage on the routed database, its report, its supply-shape check against the base, and the kit's antenna deck with diodes counted only where they join |
| `make signoff-eco` | the ECO stage, its checks and the ECO level's sign-off run |
| `make signoff` | every stage to GDS, the project's own checks and the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); any miss fails it at the end |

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
