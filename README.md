# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Placed layout of timing round 4 with 120 um SRAM channels (run route_second)](runs/layout.png)

The design is not signed off. Its RTL, bench and constraints are complete. The
flow builds the clock tree and global routing is nearly clean, but placed
timing misses by 1.22 to 1.44 ns, the clock tree runs over its insertion limit
at global route, and no clean routed database, GDS or full sign-off run exists
yet. The RTL is that of timing round 4 (`611925a`). Its placement and size
figures come from `611925a`, the bench, coverage and mutant figures from
`021b7ad`, which changes only the bench and documents, and the clock-tree and
global-route figures from the run of `5cbcf3c`'s flow (the record
route_second). The first full pass (`cts_first`, `route_first`) ran on the
timing-round-3 RTL with 80 um SRAM channels. Each row names the record under
`runs/`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | WNS -1.18 ns, TNS -23 ns after the tree and repair (functional view, placement estimate); -4.87 ns at global route | route_second |
| placed WNS, before the clock tree | about -0.39 ns | -1.22 ns (80 um channels, 4 threads), -1.44 ns (120 um channels, 8 threads) | place_round4, route_second |
| event rate on the workload run | at least 99% | 99.29% | mutants |
| burst rate on the workload run | at least 99% | 99.57% | mutants |
| ERDY latency without contention | at most 10 cycles | 8 cycles | mutants |
| bench runs | all pass | 12 of 12 | mutants |
| coverage | 90% of lines and branches | 100% and 99.27% | mutants |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | mutants |
| logic cells | about 31,000 planned (bar 93,000) | 64,229 | place_round4 |
| outline | 4:3 at 52% starting utilization | 2,207.04 x 1,655.64 um, 52.0% | place_round4 |
| macro area | at least 768,700 um2 | 768,756 um2 from the macro views, not yet read by sign-off | -- |
| static IR drop | 3% (36 mV) per rail | 9.7 mV on VSS, an estimate with assumed activity | not yet a sign-off run |
| insertion delay | at most 3.0 ns | 3.06 ns (3.21 ns derated) after the tree, 4.10 ns at global route | route_second |
| port-register clock skew | within 0.5 ns of the mean arrival | 0.42 ns on `core_clk`, 0.09 ns on `link_clk` after the tree | route_second |
| hold | met at both corners | -0.46 ns on write-queue scan inputs at global route | route_second |
| global-route overflow | none | 13 after 15 rounds (509 with 80 um channels) | route_second, route_first |
| DRC, LVS, antennas, crossings | clean | not run (no clean routed database yet) | -- |

## Status

Closed:

- The specification (`doc/plan.rst`), the interface specification with every
  word layout, register and collision outcome, and the review table with
  findings R1 to R11, the later cases C1 to C5 and B1.
- Both Murphi models, run by `make model` (no error; each variant that drops
  one rule fails as it must), and the Python reference model with its
  generated directed cases.
- The full RTL at the plan's size, with `FIFO_DEPTH` set to 8 from the first
  synthesis, and the twelve-run testbench, which passes with the throughput
  and latency above.
- Constraints for the `func` and `shift` modes and the flow's own SDC; the
  floorplan, macro and pin placement, power grid and scan insertion; the
  flow through detailed placement; `signoff run --early` on the placed
  database. The project's own checks run in CI, each seen to fail once on a
  bad input: the floorplan check, the test of the intake FIFO at every allowed
  depth, the scan flush of all 16 chains of the placed netlist and the
  four-state reset check of the RTL in Icarus (on a Yosys-elaborated copy,
  since Icarus cannot compile a variable index followed by a part select).
- Sign-off's mutant check (26 of 30, 20 of 20 in control) and coverage check
  (100% of lines, 99.27% of branches), both in CI.

Open (each is in `signoff/pending` where sign-off or the project's own check
measures it):

- Placed timing misses the target of about -0.39 ns after three RTL timing
  rounds (place_round3, place_round4, place_round5). The best is -1.22 ns
  (TNS -165 ns) from round 4, and -1.44 ns on the current floorplan. The
  misses are spread over short families (FIFO pop into the arbiter, the S1
  choice, the bank address behind the freeze, the tracker's next tag), most
  of them behind the freeze, which one OR over the eight banks feeds to the
  arbiter, the bank reads, the advance gates and the trackers in one cycle.
  Placement moves single families by up to 1.4 ns between near-equal
  netlists, which hid any gain of the fifth round. Predicting the freeze a
  cycle ahead is the next RTL step.
- Four mutants survive (1, 16, 18 and 28). The plan gives the reasons we know
  of, none of them proved by the tool.
- The logic-cell count is twice the plan's estimate (64,229 against about
  31,000) and no depth from 8 to 24 comes near it.
- The clock tree and hold repair run, with the SRAM clock pins hung on the
  tree at about 2.2 ns, but the registers below the drain-patch clock gates
  arrive at 4.10 ns at global route, and setup misses by 4.87 ns there. With
  120 um SRAM channels global routing ends with 13 of overflow (509 with
  80 um), so detailed routing waits for timing. The first pass's detailed
  routing of the 80 um database was not clean after its first round. Slew
  repair at global route, the GDS and the full sign-off run in both modes are
  not done, and RTL freeze is not declared.
- The workload's event rate is at least 99% on the bench's seed but fell to
  98.57% on one of nine other seeds.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform
and `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with
pytest, and rumur for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, the FIFO test at every depth, the four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan flush |
| `make model` | both Murphi models with rumur (outside CI, about three minutes) |
| `make bench` | sign-off's bench check alone |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saving its database under `build/flow` |
| `make placed-timing` | slow-corner setup of the placed database with the functional constraints |
| `make insertion-delay` | insertion delay and port-register clock skew of the routed database at both corners |
| `make power-sources` | the supply feed points of the routed database against the sign-off configuration |
| `make signoff` | every stage to GDS, the full sign-off run and the project's own checks |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
