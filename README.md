# xhci_sched

`xhci_sched` is the asynchronous endpoint scheduler of a four-port USB 3 host
controller. It takes ERDY, NRDY and ACK headers from the four root ports on
`link_clk` (8.0 ns), keeps the flow-control state of 2,048 endpoint contexts in
eight SRAM banks, tracks the bursts in flight in one SRAM per port, and issues
one burst command per `core_clk` cycle to the transfer engine. The block is
built flat in IHP SG13G2 with 12 SRAMs and about 78,000 standard cells.

The base closes `core_clk` at 7.8 ns, and a timing ECO on its routed database
closes 7.5 ns. A third revision, port pause, is a functional ECO on the 7.5 ns
database that adds the `PORT_PAUSE` register, which stops grants to a root port
while its state keeps updating (the interface specification, Port pause). Its
RTL, model and bench changes are patches in `eco/` applied to copies.

Each bank keeps a refill candidate and its own retry pointer, slot A waits for
a needed drain instead of freezing the pipeline, and the write queues have
four entries. Refills stay off a bank whose queue holds two writes while slot
A holds an operation (three otherwise), and a register write takes its word
from the register block's staging word at C4 (records Rotation traffic,
Refill wait order, Event rate with one hot bank). The SRAMs' tied inputs share
tie cells, each shared tie net has an antenna diode, and the starting
utilization is 52.9% (record Refill candidates and area). The clock-tree step
aims `link_clk`'s gates at the mean arrival of its port registers and puts
short buffer chains in front of its ungated port registers, and `make eco`
runs three rounds of the ECO stage (record Port-register skew of link_clk).

All three levels of this build are signed off. The base, built by `make
final` and `make close` at 8 threads with the flow of `3c172ee`, printed
SIGNOFF PASS (29 passed) in run `full`; the 7.5 ns revision, `make eco` at 8
threads in three rounds (`3a2aae5`), printed SIGNOFF PASS (30 passed) in run
`eco`; and the port-pause revision, `make pause` at 8 threads from it, printed
SIGNOFF PASS (30 passed) in run `pause`. Each run was made with `--record`, so
`runs/signoff.csv` holds its figures, and each level's own checks passed on the
same databases. These stages, checks and runs are the ones that `make signoff`
runs, but they were run one by one, and `make signoff` itself has not been run
as one target on this commit.

![The closed base of the RTL of 562860f with the flow of 3c172ee (sign-off run full): the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge (make readme-picture)](runs/layout_final.png)

## Targets and results

Figures are from the build of `3a2aae5` (the RTL of `562860f`): sign-off runs
`full`, `eco` and `pause`, and the make targets named in the cells, run on the
same databases and RTL.

| target | limit | base, 7.8 ns | timing ECO, 7.5 ns | port pause, 7.5 ns |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, run `full` | SIGNOFF PASS, run `eco` | SIGNOFF PASS, run `pause` |
| setup, slow corner | met at the period | +0.1165 ns | +0.1007 ns | +0.0172 ns |
| hold, every corner and mode | met | +0.0358 ns | +0.0302 ns | +0.0338 ns |
| cells changed by the ECO | 4% of the base's cells (timing ECO), 1% of the 7.5 ns revision's (pause) | -- | 0.154% by sign-off's count (89 added, 23 resized, 11 moved in three rounds of the ECO stage) | 0.159% of the 7.5 ns revision's cells by sign-off's count: a patch of 94, then 35 added and 2 resized by the ECO stage |
| event and burst rate, workload run (lower of its mixed and rotation phases) | at least 99% each | 99.88%, 99.95% | 99.95%, 100% at 7.5 ns | 99.95%, 100% at 7.5 ns |
| workload on seeds 2 to 21 | at least 99% | events 99.44% and bursts 99.86% at least (`make seeds`) | 99.64% and 99.92% at least at 7.5 ns (`make eco-seeds`) | 99.64% and 99.92% at least (`make pause-seeds`) |
| event and burst rate with one hot bank, seeds 1 to 64 at 7.8 and 7.5 ns, FIFO depths 8 and 24 | at least 99% | 99.24% and 99.84% at least in 256 runs (`make hot-bank`) | -- | -- |
| ERDY latency without contention | at most 10 cycles | 8 cycles | 8 cycles at 7.5 ns | 8 cycles at 7.5 ns |
| one-bank bulk list | one grant per two cycles | 372 bursts in 746 cycles | -- | -- |
| refill wait (plan, Refills) | no chain goes twice from a bank while another waits on it | met on 12 runs of rotation traffic at 7.8 and 7.5 ns, longest wait 397 cycles (`make refill-bound`) | -- | -- |
| bench runs, coverage, mutants caught | all, 90%, 85% | 16 of 16, lines 99.84% and branches 99.09%, 27 of 30 and 20 of 20 (sign-off's mutants) | 16 of 16, lines 100% and branches 99.32%, 27 of 30 and 20 of 20 | 16 of 16, lines 100% and branches 99.33%, 27 of 30 and 20 of 20 |
| die, 4:3 | 3,654,000 to 3,654,130 um2 | 2,207.04 x 1,655.64 um | unchanged | unchanged |
| starting utilization | 52% +- 1 | 52.9% (`make check-floorplan`) | -- | -- |
| static IR drop | 3% (36 mV) per rail | 0.20% (VDD 2.35 mV, VSS 1.79 mV) at 80.96 mW | 0.20% (VDD 2.45 mV, VSS 1.83 mV) at 84.18 mW | 0.20% (VDD 2.45 mV, VSS 1.83 mV) at 84.22 mW |
| insertion delay, slow corner | at most 3.0 ns | `core_clk` 2.029 ns (2.130 ns derated), `link_clk` 1.850 ns (`make insertion-delay`) | 2.029 ns and 1.850 ns (`make insertion-delay-eco`) | 2.029 ns and 1.850 ns (`make insertion-delay-pause`) |
| clock slew, typical corner | at most 150 ps | 98.6 ps (sign-off's clocks check) | 98.7 ps | 98.7 ps |
| port-register clock skew, slow corner | at most 0.5 ns | 0.215 ns `core_clk`, 0.307 ns `link_clk` from the mean (sign-off's clocks check) | 0.215 ns and 0.307 ns | 0.216 ns and 0.307 ns |
| size, SRAM area, crossings, port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | sign-off's limits | pass | pass | pass |
| stricter antenna deck (`make antenna-strict`) | metal ratio at most 220 | 8 markers on 2 gates, at most 220 | 8 markers on 2 gates, at most 220 | 8 markers on 2 gates, at most 220 |
| scan flush of the routed netlist | pass | pass, 16 chains (`make scan-shift-final`) | not run at this level | pass, 16 chains with the 4 new flops (`make scan-shift-pause`) |
| placed WNS, before the clock tree | about -0.39 ns | -1.38 ns, TNS -49.7 ns, missed (`make placed-timing`, pending) | -- | -- |

The released figures (releases 1.0 and 1.1, RTL before the throughput repair)
are in `runs/README.rst`.

## Release

No release carries the repaired RTL yet. Release 1.1 is commit `5547bb2` and
release 1.0 commit `1dd065b`. Both were rebuilt byte for byte and signed off at
every level with `--release` in clean clones (runs `release_1_1` and
`release_base`), as `runs/README.rst` describes, with the RTL before the
repair, which misses the throughput target on rotation traffic.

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
| `make model`, `seeds`, `eco-seeds`, `pause-seeds`, `mutant-proofs` | Murphi models, the workload on 20 more seeds (base RTL at 7.8 ns and 7.5 ns, patched RTL at 7.5 ns), proofs of the surviving mutants |
| `make pause`, `pause-equiv` | the port-pause revision from the 7.5 ns database: patch, equivalence before placement, ECO stage |
| `make views`, `views-eco`, `views-pause` | hand-off views of each revision, each read back |

The flow's results depend on the thread count, so only a build with the pinned
`NUM_CORES=8` reproduces the released databases byte for byte.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` applies the
release bars. A level is signed off only when `signoff` prints SIGNOFF PASS.
The other make targets are listed in `runs/README.rst`. `make reroute`
(`eco/reroute.tcl`) stays in the tree outside the build and CI: no revision of
the present build needs it (every ECO route ended with 0 violations), and it last ran on the late-select build with the script
of `d890b01`, where the router still crossed its blockages (record Route of
the late freeze select and second closure stage).

## Open items

| item | best figure (run) | what limits it |
|---|---|---|
| one-bank bulk list | 372 bursts in 746 cycles (bench run `same_endpoint` in run `full`) | the per-bank retry pointers; the bench's bar is 48% |
| hand-off views | not made on the present build; `make views`, `make views-eco` and `make views-pause` last wrote and read back every view on the build of `d11d724` | hand-off views are not part of sign-off |
| placed WNS, in `signoff/pending` | -1.38 ns (TNS -49.7 ns) against about -0.39 ns (`make placed-timing`) | logic-bound paths (the scheduler's S2 credits), while routed setup is met at every level |
| mutant 15 | 27 of 30 caught (sign-off's mutants, run `full`) | equal to the original only under the one-hot hit vector that `ready_lists` asserts, which no proof holds (record Mutants) |
| coverage of the refill link into an installed head | lines 99.84%, branches 99.09% (run `full`) | no bench run appends to a tail that slot B installs in the same cycle (`ready_lists`, `refill_link`) |
| global-route correlation | -0.269 ns estimated against +0.194 ns extracted on the released base (`grt_correlation`) | guides longer than the routed wires; not remeasured on the present RTL |
| RTL check of every level | 22 compare points on random cycles on the released levels (`rtl_points`) | registers without reset that only load zero (record Undecided points of the RTL check) |

## Folders

Sources are in `rtl/`, `tb/`, `model/`, `models/` and `tests/`, the flow in
`constraints/`, `flow/` and `eco/`, checks in `scripts/` and `signoff/`,
documents in `doc/`, and run records in `runs/`.
