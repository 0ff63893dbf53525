# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports on
`link_clk` (8.0 ns), keeps the flow-control state of 2,048 endpoint contexts in
eight SRAM banks, tracks the bursts in flight in one SRAM per port, and issues
one burst command per `core_clk` cycle to the transfer engine. The block is
built flat in IHP SG13G2 with 12 SRAMs and about 81,000 standard cells.

The base closes `core_clk` at 7.8 ns, and a timing ECO on its routed database
closes 7.5 ns. A third revision, port pause, is a functional ECO on the 7.5 ns
database that adds the `PORT_PAUSE` register, which stops grants to a root port
while its state keeps updating (the interface specification, Port pause). The
RTL, model and bench changes are patches in `eco/` applied to copies, and the two
released revisions are rebuilt exactly as they were.

![The closed base of run full_skew: the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge (make readme-picture)](runs/layout_final.png)

## Targets and results

Base figures come from sign-off run `full_skew` (RTL of `d71c5b0`, flow and
closure stage of `56d1096`) and 7.5 ns figures from run `eco_r2` (ECO stage of
`033b011`), unless a cell names another run or make target. `runs/README.rst`
leads from each run to its record. Port-pause figures come from run
`pause_record` on the build of `5547bb2` (record Port pause, first round), and
run `release_1_1` repeated all three columns' sign-off figures.

| target | limit | base, 7.8 ns | timing ECO, 7.5 ns | port pause, 7.5 ns |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (`eco_r2_record`) | SIGNOFF PASS (`pause_record`) |
| setup, slow corner | met at the period | +0.194 ns | +0.0297 ns | +0.0463 ns |
| hold, every corner and mode | met | +0.050 ns (fast) | +0.050 ns (fast) | +0.0497 ns (fast) |
| cells changed by the ECO | 4% of the base's 81,052 (timing ECO), 1% of the 7.5 ns revision's (pause) | -- | 0.06% (47 added) | 0.128% (104 added: 94 by the patch, 10 by the repairs) |
| frozen design | pins, pin order, outline, clock tree, TopMetal1 grid, and logic in the timing ECO | -- | kept (`make eco-grid`: 67,502 supply shapes equal) | kept, the four `PORT_PAUSE` flops excepted as new clock sinks (`make eco-grid`: 67,502 supply shapes equal) |
| equivalence to the synthesized netlist | proved | pass | pass | pass, against the patched RTL's synthesis, and before placement (`make pause-equiv`) |
| final netlist against the RTL | proved | pass, with 22 of 29,022 compare points not proved and resting on 64 random runs of 20,000 cycles (`rtl_points`) | the same 22 (`rtl_points_eco`) | the same 22 of 29,034 points |
| event and burst rate, workload run | at least 99% each | 99.52%, 99.57% | 99.52%, 99.57% | 99.76%, 99.81% at 7.5 ns |
| workload on seeds 2 to 21 (`make seeds`) | at least 99% | minimum 99.24%, median 99.71% (`hit_write_clock_groups`) | same RTL | minimum 98.91% (seed 4, burst rate), missed, as for the released RTL at 7.5 ns (`make pause-seeds`) |
| ERDY latency without contention | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles |
| bench runs, coverage, mutants caught | all, 90%, 26 of 30 | 16 of 16, pass, 27 of 30 | 16 of 16, pass, pass | 16 of 16 in 12 runs, lines 100% and branches 99.31%, 27 of 30 and 20 of 20 |
| die, 4:3 at 52% starting utilization | 3,654,000 to 3,654,130 um2 | 2,207.04 x 1,655.64 um | unchanged | unchanged |
| static IR drop | 3% (36 mV) per rail | VDD 2.28 mV (0.19%), VSS 1.72 mV | VDD 2.37 mV (0.20%), VSS 1.76 mV | VDD 2.37 mV (0.20%), VSS 1.76 mV |
| insertion delay, slow corner | at most 3.0 ns | `core_clk` 2.329 ns, `link_clk` 1.536 ns (`make insertion-delay`) | the same to 1 ps (`make insertion-delay-eco`) | `core_clk` 2.329 ns, `link_clk` 1.536 ns (`make insertion-delay-pause`) |
| port-register clock skew | at most 0.5 ns | 0.382 ns `core_clk`, 0.262 ns `link_clk` | 0.382 ns, 0.262 ns | 0.382 ns (sign-off's figure; `make insertion-delay-pause` 0.445 and 0.269 ns against the mean, 0.446 and 0.269 ns on the 7.5 ns revision) |
| clock slew, typical corner | at most 150 ps | 88.5 ps | 88.5 ps | 88.5 ps |
| size, SRAM area, crossings, port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | sign-off's limits | pass | pass | pass |
| strict antenna deck (`make antenna-strict`) | ratio up to 220 | 6 gates at 201 and 202 | the same 6 gates | the same 6 gates |
| scan flush of the routed netlist | pass | pass, 16 chains (`make scan-shift-final`) | not run, logic frozen | pass, 16 chains, core chains of 555 and 556 (`make scan-shift-pause`) |
| flow against sign-off on one routed database | within 0.1 ns | +0.154 against +0.194 ns (`hit_write_clock_groups`) | +0.030 against +0.0297 ns | +0.052 in the ECO stage against +0.0463 ns |
| placed WNS, before the clock tree | about -0.39 ns | -1.33 ns, missed (`hit_write_clock_groups`, pending) | -- | -- |
| hand-off views read back | pass | pass (`make views`) | pass (`make views-eco`) | pass (`make views-pause`) |

## Release

Release 1.1 is commit `5547bb2` (every build input), with the pause level's
figures in `runs/signoff.csv` from commit `70cfc88`. A clean clone of
`5547bb2` with an empty build folder and the locked limits beside it,
fast-forwarded to `70cfc88` during its first flow stage and before any
sign-off run (that commit changes no build input), ran `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release` to exit 0 in 176 minutes (run
`release_1_1`). All three levels printed SIGNOFF PASS with `--release`:
`xhci_sched` 30 passed (+0.19391 ns, 74.438 mW), `xhci_sched_eco` 31 passed
(+0.029708 ns, 77.49 mW) and `xhci_sched_pause` 31 passed (+0.046281 ns,
77.533 mW), record and lock included, and every own check of the three
branches passed. The DEF files and netlists of the base, closed, 7.5 ns and
port-pause databases are byte for byte those of this project's own build of
the same inputs. Since release 1.0 the base's and 7.5 ns revision's build
inputs have changed only by a branch of `eco/close.tcl` that their empty
`ECO_FILL_LIST` skips. The files of release 1.0's own run were not on the
machine of this run, so they were not compared with it file by file.

Release 1.0 is commit `1dd065b`, with the figures of the base and 7.5 ns
columns above (runs `full_skew` and `eco_r2`). In a clean clone of `96e3fb5`,
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` rebuilt the DEF files and
netlists of both revisions byte for byte, passed the project's checks, and got
SIGNOFF PASS with `--release` at both levels (run `release_base` for the base).
Of a build's inputs, the later commits up to `1dd065b` change only Makefile
targets and the ECO stage's wire removal, which gives the same guides byte for
byte. `runs/README.rst` describes the release runs.

## Building and signing off

The project needs `signoff` (the project's sign-off tool), OpenROAD-flow-scripts
in `$FLOW_HOME` with the `ihp-sg13g2` platform and `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, rumur, and SymbiYosys
with yices and yosys-abc.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model, FIFO and four-state tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with `signoff run --early`, floorplan and scan checks, and the port-pause level's patched model tests and its lock, design and bench checks |
| `make` | all three revisions (`make final`, `make close`, `make eco`, `make pause`) |
| `make signoff` | every stage to GDS, the project's checks and the sign-off runs of all three levels, the base's beside the later builds (logs in `build/signoff_logs`); any miss fails it |
| `make model`, `seeds`, `pause-seeds`, `mutant-proofs` | Murphi models, the workload on 20 more seeds (base RTL at 7.8 ns, patched RTL at 7.5 ns), proofs of the surviving mutants |
| `make pause`, `pause-equiv` | the port-pause revision from the 7.5 ns database: patch, equivalence before placement, ECO stage |
| `make views`, `views-eco`, `views-pause` | hand-off views of each revision, each read back |

The flow's results depend on the thread count, so only a build with the pinned
`NUM_CORES=8` reproduces the released databases byte for byte.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` applies the
release bars. A level is signed off only when `signoff` prints SIGNOFF PASS.
The other make targets are listed in `runs/README.rst`.

## Open items

| item | best figure (run) | what limits it |
|---|---|---|
| placed WNS, in `signoff/pending` | -1.33 ns against about -0.39 ns (`hit_write_clock_groups`) | logic-bound paths (the heads' next-field loads) after three RTL rounds, while routed setup is met |
| global-route correlation | -0.269 ns estimated against +0.194 ns extracted (`grt_correlation`) | guides 23% longer than the routed wires, with a correction that is not applied to the signed-off base |
| mutant 16 | 27 of 30 caught (`full_skew`, `mutants`) | equal to the original only under the one-hot hit vector that `ready_lists` asserts, which no proof holds |
| strict antenna deck | 6 gates at ratios 201 and 202 on Metal4 (`full_skew`, `eco_r2`) | not repaired, since the kit's deck and sign-off pass them |
| congestion marker between banks 3 and 2 | one track over (usage 20 of 19) at (590.4 1000.8) um (`make congestion-markers`) | written by an incremental route that the marker does not name, with detailed routing clean there (not repaired) |
| workload seeds at 7.5 ns | least burst rate 98.91% on seed 4, against 99% (`make pause-seeds`) | the 7.5 ns period: the released RTL gives the same 20 figures on the same bench at 7.5 ns, and the base passes all 20 seeds at 7.8 ns |
| RTL check of every level | 22 of 29,022 compare points rest on random cycles, not proved (`rtl_points`) | registers without reset that only load zero (`burst_data[63:46]`, the trackers' zero port bits), which synthesis keeps as flops holding their power-up value until the first load, so no proof from matched start states decides them (record Undecided points of the RTL check). Removing them changes the released RTL. |

## Folders

Sources are in `rtl/`, `tb/`, `model/`, `models/` and `tests/`, the flow in
`constraints/`, `flow/` and `eco/`, checks in `scripts/` and `signoff/`,
documents in `doc/`, and run records in `runs/`.
