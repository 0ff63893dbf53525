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

The RTL of `5d44cf2` repaired the throughput on traffic in which every grant
rotates its chain (record Rotation traffic): each bank keeps a refill
candidate, slot A waits for a needed drain instead of freezing the pipeline,
and the write queues have four entries. The RTL of `d11d724` gave each bank
its own retry pointer, so that a chain waiting on a bank goes before any other
chain goes twice from that bank (record Refill wait order). The present RTL
keeps refills off a bank whose queue holds two writes while slot A holds an
operation (three otherwise), so that slot A seldom waits on a bank that
carries more than its share of the traffic (record Event rate with one hot
bank, `make hot-bank`), and a register write takes its word
from the register block's staging word at C4. With the SRAMs' tie cells
shared and those two registers gone, the starting utilization is 52.9%, inside
52% +- 1 (record Refill candidates and area). Each shared tie net of an SRAM
gets an antenna diode, for the project's stricter antenna deck (`make
antenna-strict`), which failed on two tie nets of bank 2 in the previous
build.

The present RTL and flow (`562860f`) were laid out to the closed base at 8
threads (record Rebuild on the refill queue limit). Sign-off run `full` on it
passed every check but `clocks`: the port-register skew of `link_clk` read
0.794 ns against 0.5 ns, at port 0's FIFO entries, whose clock gates the tree
step had put ahead of the tree's root. The closure stage now also gives such
early gates a later tap of the ungated tree (`b64b7e2`). Run again, it moved
those gates, and `make insertion-delay` then read 0.732 ns at the slow corner,
now at port 1's ungated `credit` flag, which comes early against the new mean;
sign-off read 0.694 ns there at the slow corner (23 of 768 port registers
over, the typical corner now within the limit).
The base of the present RTL is therefore not signed off, and its 7.5 ns and
port-pause revisions are not built. `make
antenna-strict` passes on that closed base. The layout figures in the table
below are from the build of `d11d724`, whose three revisions each printed
SIGNOFF PASS (record Rebuild on the per-bank retry RTL). The design is not
signed off as a whole.

![The closed base of run full, the RTL of d11d724: the twelve SRAMs, standard-cell density in 40 um squares and the pins on each edge (make readme-picture)](runs/layout_final.png)

## Targets and results

The base was built by `make final` and `make close` at 8 threads from the
build inputs of `b884a78`, whose closure stage moves a clock buffer up the
tree once a round and only onto a net that a buffer drives. `signoff run
signoff/xhci_sched.toml --record` printed SIGNOFF PASS (29 passed) in run
`full`, and the base's own checks (`make signoff-base`'s list) passed on the
same build, `make check-floorplan` with the starting utilization listed. The
7.5 ns level, `make eco` at 8 threads from that base (two
rounds of the ECO stage, the second with 0.1 ns of setup in hand), printed
SIGNOFF PASS (30 passed) in run `eco` with `signoff run
signoff/xhci_sched_eco.toml --record`. The port-pause level, `make pause` at 8
threads from the 7.5 ns revision, printed SIGNOFF PASS (30 passed) in run
`pause` with `signoff run signoff/xhci_sched_pause.toml --record`. Those two runs were made after the goals' divisors were renewed to this build's cell counts (79,781 and 79,905); the first runs with the old divisors had also passed.
Both later levels' own checks passed but `make antenna-strict`, which also
fails on the base's database, though the base's list leaves it out. Figures
below are from those runs and from the tests named in the table, on the RTL
and bench of `d11d724`.

| target | limit | base, 7.8 ns | timing ECO, 7.5 ns | port pause, 7.5 ns |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, run `full` | SIGNOFF PASS, run `eco` | SIGNOFF PASS, run `pause` |
| setup, slow corner | met at the period | +0.2488 ns | +0.1025 ns | +0.0945 ns |
| hold, every corner and mode | met | +0.0287 ns | +0.0506 ns | +0.0506 ns |
| cells changed by the ECO | 4% of the base's cells (timing ECO), 1% of the 7.5 ns revision's (pause) | -- | 0.206% (129 added, 29 resized, 13 moved in the ECO stage; two rounds) | 0.126% of the 7.5 ns revision's cells: a patch of 94, then 14 added by the ECO stage, none resized or moved |
| event and burst rate, workload run (lower of its mixed and rotation phases) | at least 99% each | 99.86%, 99.95% | 99.95%, 100% at 7.5 ns | 99.95%, 100% at 7.5 ns (`make pause-bench`) |
| workload on seeds 2 to 21 | at least 99% | events 99.71% and bursts 99.92% at least (`make seeds`) | 99.68% and 99.76% at least at 7.5 ns (`make eco-seeds`) | 99.68% and 99.76% at least (`make pause-seeds`) |
| ERDY latency without contention | at most 10 cycles | 8 cycles | 8 cycles at 7.5 ns | 8 cycles at 7.5 ns |
| one-bank bulk list | one grant per two cycles | 372 bursts in 746 cycles | -- | -- |
| refill wait (plan, Refills) | no chain goes twice from a bank while another waits on it | met on 12 runs of rotation traffic at 7.8 and 7.5 ns, longest wait 477 cycles (`make refill-bound`) | -- | -- |
| bench runs, coverage, mutants caught | all, 90%, 85% | 16 of 16, lines 99.84% and branches 99.10%, 26 of 30 and 20 of 20 (`make mutants`) | 16 of 16 | 16 of 16 |
| die, 4:3 | 3,654,000 to 3,654,130 um2 | 2,207.04 x 1,655.64 um | unchanged | unchanged |
| starting utilization | 52% +- 1 | 52.9% on the present RTL and flow (`make check-floorplan`); 53.4% on `d11d724` | -- | -- |
| static IR drop | 3% (36 mV) per rail | 0.23% (VDD 2.70 mV, VSS 2.11 mV) at 81.0 mW | 0.23% (VDD 2.81 mV, VSS 2.20 mV) at 83.9 mW | 0.23% (VDD 2.81 mV, VSS 2.20 mV) at 84.0 mW |
| insertion delay, slow corner | at most 3.0 ns | `core_clk` 2.446 ns (2.568 ns derated), `link_clk` 1.464 ns (`make insertion-delay`) | 2.446 ns and 1.464 ns (`make insertion-delay-eco`) | 2.446 ns and 1.464 ns (`make insertion-delay-pause`) |
| clock slew, typical corner | at most 150 ps | within the limit (sign-off's clocks check) | within the limit | within the limit |
| port-register clock skew, slow corner | at most 0.5 ns | 0.389 ns `core_clk`, 0.160 ns `link_clk` from the mean (`make insertion-delay`) | 0.387 ns and 0.160 ns | 0.384 ns and 0.160 ns |
| size, SRAM area, crossings, port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | sign-off's limits | pass | pass | pass |
| scan flush of the routed netlist | pass | pass, 16 chains (`make scan-shift-final`) | not run at this level | pass, 16 chains with the 4 new flops (`make scan-shift-pause`) |
| placed WNS, before the clock tree | about -0.39 ns | -0.89 ns, TNS -115.8 ns, missed (`make placed-timing`, pending) | -- | -- |

The revisions of `5d44cf2`, the RTL before the per-bank retry pointers, were
signed off at all three levels (runs `full_sinks`, `eco_margin` and
`pause_margin`, record Rebuild on the repaired RTL); the released figures
(releases 1.0 and 1.1, RTL before the throughput repair) are in
`runs/README.rst`.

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
`d11d724` needs it, and it last ran on the late-select build with the script
of `d890b01`, where the router still crossed its blockages (record Route of
the late freeze select and second closure stage).

## Open items

| item | best figure (run) | what limits it |
|---|---|---|
| one-bank bulk list | 372 bursts in 746 cycles on the present RTL and on `d11d724` (744 on `5d44cf2`) | the per-bank retry pointers; the bench's bar is 48% |
| views of the revisions of `d11d724` | `make views`, `make views-eco` and `make views-pause` wrote every view and each read back on the databases of runs `full`, `eco` and `pause`; the port-pause LEF is byte for byte the 7.5 ns revision's | hand-off views are not part of sign-off |
| placed WNS, in `signoff/pending` | -1.38 ns (TNS -49.7 ns) against about -0.39 ns on the present RTL (`make placed-timing`); -0.89 ns on `d11d724` | logic-bound paths (the scheduler's S2 credits), while routed setup was met on `d11d724` (+0.249 ns in run `full`) |
| mutant 15 | 27 of 30 caught on the present RTL (`make mutants`) | equal to the original only under the one-hot hit vector that `ready_lists` asserts, which no proof holds (record Mutants) |
| coverage of the refill link into an installed head | lines 99.84%, branches 99.10% | no bench run appends to a tail that slot B installs in the same cycle (`ready_lists`, `refill_link`) |
| global-route correlation | -0.269 ns estimated against +0.194 ns extracted on the released base (`grt_correlation`) | guides longer than the routed wires; not remeasured on the repaired RTL |
| base of the present RTL, sign-off `clocks` | `link_clk` port skew 0.794 ns against 0.5 ns (run `full`, slow corner; 0.590 ns typical), every other check passed (setup +0.143 ns, hold +0.015 ns, DRC clean); `make insertion-delay` agrees (0.821 ns) | the tree step balances gates against the 85 free `link_clk` registers and put six of port 0's entry gates on the port buffer; with the closure stage's early-gate step, `make insertion-delay` reads 0.732 ns, at port 1's ungated `credit` flag; the tree step aims gates at the free registers' mean while 736 of the 768 port registers sit behind entry gates |
| 7.5 ns and port-pause revisions of the present RTL | not built | the base is not closed yet; the revisions of `d11d724` were signed off, with `make antenna-strict` failing on two tie nets of bank 2, which the shared tie nets' diodes now cover (passes on the present closed base) |
| RTL check of every level | 22 compare points on random cycles on the released levels (`rtl_points`) | registers without reset that only load zero (record Undecided points of the RTL check) |

## Folders

Sources are in `rtl/`, `tb/`, `model/`, `models/` and `tests/`, the flow in
`constraints/`, `flow/` and `eco/`, checks in `scripts/` and `signoff/`,
documents in `doc/`, and run records in `runs/`.
