# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports, keeps
the flow-control state of 2,048 endpoint contexts in eight SRAM banks, and
issues one burst command per core cycle to the transfer engine. It is built
flat in IHP SG13G2 with 12 SRAMs, at 7.8 ns on `core_clk` and 8.0 ns on
`link_clk`; a timing ECO on the signed-off database is to close 7.5 ns.

![Routed layout of the first full pass: Metal2 blue, Metal3 green, Metal4 yellow, Metal5 red, TopMetal1 supply pins grey (record Third route)](runs/layout_routed.png)

The design is not signed off. The first full pass has run: RTL frozen at
`611925a` (timing round 4), the flow of `d5a5c21` (unchanged to `aeea0f9`)
from an empty build folder through the clock tree, global and detailed routing (clean), fill and GDS,
and a complete sign-off run in both modes on that database (records Third
route and First sign-off run). It printed SIGNOFF FAIL, failing antenna,
slack, clocks and electrical; those four were put on `signoff/pending` after
the run, with their figures and causes, and no full run has been made with
the list in place. Logic, equivalence, crossings, LVS, the kit's DRC deck,
routing, grid, power and IR pass; setup misses by 3.91 ns at the slow corner,
hold by up to 0.27 ns at the fast corner, and slew, capacitance, clock skew,
clock slew and 14 antenna nets miss too. The routed figures below come from
that pass; the bench, coverage and mutant figures from the same sign-off
run; the placed-slack figures from the earlier placement records. Each row
names the record under `runs/`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.8 ns | WNS -3.91 ns, TNS -662.5 ns, 1,553 of 17,200 endpoints (functional mode, extracted, maximum RC) | signoff_first |
| hold, every corner and mode | met | -0.18 ns slow, -0.21 ns typical, -0.27 ns fast (50 endpoints at the fast corner): scan inputs, the bank-3 drain-patch registers' data inputs (-0.20 ns) and three bank-0 SRAM inputs (-0.02 ns) | signoff_first |
| placed WNS, before the clock tree | about -0.39 ns | -1.22 ns (80 um channels, 4 threads), -1.44 ns (120 um channels, 8 threads) | place_round4, route_second |
| event rate on the workload run | at least 99% | 99.29% | signoff_first |
| burst rate on the workload run | at least 99% | 99.57% | signoff_first |
| ERDY latency without contention | at most 10 cycles | 8 cycles | signoff_first |
| bench runs | all pass | 12 of 12, and on the synthesized and routed netlists | signoff_first |
| coverage | 90% of lines and branches | 100% and 99.27% | signoff_first |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | signoff_first |
| logic cells | about 31,000 planned (bar 93,000) | 64,229 | signoff_first |
| outline | 4:3 at 52% starting utilization | die 2,207.04 x 1,655.64 um, core 2,176.32 x 1,625.40 um, 52.0% | signoff_first (make check-floorplan) |
| static IR drop | 3% (36 mV) per rail | 0.20% (2.41 mV) on VDD, 1.60 mV on VSS, at 75.2 mW | signoff_first |
| insertion delay | at most 3.0 ns | 3.57 ns (3.75 ns derated) on `core_clk` at the slow corner, 2.06 ns fast; `link_clk` 1.39 ns | signoff_first (make insertion-delay) |
| port-register clock skew | within 0.5 ns of the mean arrival | 0.515 ns on `core_clk` at the slow corner (2 of 411 registers), 0.08 ns on `link_clk` | signoff_first |
| clock slew | at most 150 ps at the typical corner | 656 ps at 25 drain-patch registers of bank 3 | signoff_first |
| slew and capacitance | Liberty and SDC limits | 110 pins over in slew (4.32 ns at an SRAM data input against 0.60 ns), 44 over in capacitance (514 fF against 300 fF) | signoff_first |
| global-route overflow | none | 37 after 15 rounds, all in one column of gcells | route_third |
| routing, DRC after detailed routing | clean | 0 violations after 8 rounds, sign-off's routing check passes | route_third, signoff_first |
| antennas | none | 14 nets over the ratio (up to 429 against 200) | signoff_first |
| LVS, equivalence, crossings, structure | pass | pass | signoff_first |
| kit DRC deck on the GDS | clean | clean (3 of 3 items, 93 minutes) | signoff_first |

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
  and latency above. RTL freeze is declared at `611925a`, with the outline
  in um (`doc/plan.rst`, section RTL freeze).
- Constraints for the `func` and `shift` modes and the flow's own SDC; the
  floorplan, macro and pin placement, power grid and scan insertion; the
  clock trees with the SRAM clock pins hung on them at about 2.2 ns; repair
  after the tree and at global route; a clean detailed route and a GDS; the
  first complete sign-off run. `make` rebuilds the database from committed
  files: the tree database of the third route equals, byte for byte, the one
  built from the same files in another folder at the same 8 threads.
- The project's own checks, each seen to fail once on a bad input: the
  floorplan check, the test of the intake FIFO at every allowed depth, the
  scan flush of all 16 chains (placed netlist in CI, routed netlist in `make
  signoff`), the four-state reset check of the RTL in Icarus (on a
  Yosys-elaborated copy, since Icarus cannot compile a variable index
  followed by a part select), insertion delay and port skew, and the supply
  feed points. All but the last three run in CI.
- Sign-off's mutant check (26 of 30, 20 of 20 in control) and coverage check
  (100% of lines, 99.27% of branches), both in CI.
- `make seeds` on the integrated RTL of `2edcc4e`, with the C1 rule that lets
  a read go to a bank whose queue is full: both rates are at least 99.24% on
  seeds 2 to 21, median 99.71% (record Workload on other seeds).

Open (each is in `signoff/pending`):

- Setup misses by 3.91 ns after routing (1,553 endpoints). The worst are the
  RTL's own: the S2 credit compare (`s2_exceeded`, `s2_covered`, -3.9 and
  -3.4 ns), then an SRAM data input whose net is overloaded (-2.6 ns), the C3
  and C4 words of slot A and B (-1.7 ns), the C5 room counts (-1.6 ns) and
  774 endpoints of the ready-list heads (-1.4 ns). Placed timing already
  missed its target of about -0.39 ns after three RTL timing rounds (best
  -1.22 ns); predicting the freeze a cycle ahead is the next RTL step, and
  needs a report to name it after the freeze.
- Hold misses by up to 0.27 ns at the fast corner (50 endpoints): 30 scan
  inputs of the bank-3 drain patch and of write-queue registers, 15 data
  inputs of drain-patch registers fed by the write queues (-0.20 ns), two
  write-queue data inputs and three bank-0 SRAM inputs (-0.02 ns, finding
  R10). All sit below or
  beside the late bank-3 patch clock; the repair at global route stopped on
  them (RSZ-0064), and they are for a scripted ECO on the routed database.
- The clock tree: `core_clk` arrives at 3.57 ns at the slow corner against
  3.0 ns, its slew at the bank-3 patch registers is 656 ps at the typical
  corner, and two port registers lie 15 ps outside the 0.5 ns skew window.
  The tree builder balances its branches with chains of delay buffers (seven,
  0.8 ns, at the root of the register tree), so every register comes about
  as late as the gated subtrees.
- Slew and capacitance: 110 and 44 pins at the slow corner. 52 of the slew
  misses are bank and tracker SRAM inputs, whose limit is 0.60 ns, on nets
  that run along the bank channels; the worst capacitance is a buffer that
  drives such a net (514 fF against 300 fF). The repair at global route left
  them, and the detailed route lengthened them.
- 14 antenna nets after one round of repair.
- Global routing leaves 37 of overflow in the gcell column of the last
  TopMetal1 strap before the banks' east edge, whose via stacks to the rows
  take horizontal tracks at the channel mouths; detailed routing clears it.
- Sign-off's mutant check misses its bar on the integrated RTL of `2edcc4e`:
  25 of 30 caught against 26 (20 of 20 in control), with survivors 1, 4, 16,
  17 and 27. Our formal check (`make mutant-proofs`, record Mutants) proves
  1, 4, 17 and 27 equal to their original modules, 1 and 27 with resets that
  last whole cycles as the reset synchronizers give them, and 4 with both
  clocks and the reset pin free. Mutant 16 needs one context to sit in two
  chains, and the invariant that rules this out spans several units, so it
  stays a survivor.
- The logic-cell count is twice the plan's estimate (64,229 against about
  31,000) and no depth from 8 to 24 comes near it.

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
| `make seeds` | the workload run on seeds 2 to 21, with the minimum and median of both rates; fails under 99% (`SEEDS_ARGS=--trace` names each lost cycle) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saving its database under `build/flow` |
| `make placed-timing` | slow-corner setup of the placed database with the functional constraints |
| `make insertion-delay` | insertion delay and port-register clock skew of the routed database at both corners (after `make final`) |
| `make power-sources` | the supply feed points of the routed database against the sign-off configuration (after `make final`) |
| `make scan-shift-final` | the scan flush of the routed netlist (after `make final`) |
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
