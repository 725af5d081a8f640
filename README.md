# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 150 MHz, and takes in and puts out one complex sample every eight
cycles (18.75 MS/s).

This README describes release 4.1, release 4.0 with two mends, built again
from RTL and laid out by release 4.0's flow. A `TIMEOUT` written or lowered
while a frame already waits longer now marks the carrier lost at once, where
release 4.0 waited until its wait count wrapped, and a short core reset can no
longer make a write that the slave answers with ERROR, because core-ready
stays low for 24 `clk` cycles after the core leaves reset. Everything else at
the ports and registers is release 4.0's, `ID` 0x4E4C0003 included, which is
release 3.1's function at 150 MHz: the frame of eight cycles, slot plan,
two-sample update delay, coefficient access in slot 3, `STEP` slots and the
`capture` mode. Outline, pins, pin order, SRAM places, reserved tracks, grid,
spares and abstract are release 2.1's, so the chip can take release 4.1 in
place of release 4.0 (integration notes, Release 4.1). Release 4.1 is
signed off: its release run gave SIGNOFF PASS, and the project's own checks
passed.

![Routed layout of nlic, release 4.1](runs/layout-4.1.png)

## Targets and results

The targets are the specification's, and the goals are those of the sign-off
configuration, which gives each replaced goal its reason. Release 4.1's
figures come from its release run of commit `855f627` (run 56) and
equal those that `runs/signoff.csv` records. Release 4.0's come from its
release run of `b13a313`.

| Target | Specification or goal | Release 4.1 | Release 4.0 |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV | 6.667 ns, slack 0 or more | +0.090 ns | +0.274 ns |
| Hold and removal, every mode and corner | 0 ns or more | +0.072 ns (hold, fast corner) | +0.059 ns |
| Scan shift and capture, both clocks 40 ns | slack 0 or more | setup +1.246 ns in both, hold +0.072 ns | setup +1.167 ns, hold +0.059 ns |
| Clock gate enables, flow timer, slow corner | slack 0 or more | functional (func) +0.699 ns, scan (capture) +14.222 ns; hold +0.411 and +0.720 ns | +0.695 and +13.457 ns; hold +0.429 and +0.517 ns |
| Power, workload at the typical corner | 54.6 mW at most | 46.73 mW | 46.91 mW |
| Energy of the workload run | reported | 60,232 nJ | 60,455 nJ |
| Synthesized cells | 55,200 at most | 51,525 | 51,323 |
| Routed cell area (`cell_area_um2`) | 911,300 um2 at most | 842,611 um2 | 843,625 um2 |
| Standard-cell area (cell area less the SRAMs again) | 631,600 um2 at most | 588,403 um2 | 589,417 um2 |
| Outline | release 2.1's | 1807.2 x 1137.78 um (2.056 mm2) | the same |
| Pins, pin order, abstract | release 2.1's | pin list byte-identical, abstract equal but for pin antenna areas | the same |
| Spare cells | 495 in 45 groups | 495 in 45 groups | the same |
| Sustained throughput | 18.7 MS/s at least | 18.746 MS/s | 18.746 MS/s |
| Crossings and `rst_n`, max delay | one period, 6.6 ns | met, longest bound 6.6 ns | met |
| Clock skew at the port registers, func, slow corner | 0.5 ns at most | 0.074 ns | 0.134 ns |
| Static IR drop, worst rail | 3% at most | 0.36% | 0.34% |
| Stuck-at faults on the SRAM multiplexer legs, seen at an observe flip-flop | all but those proved redundant | 4,721 of 4,728, 7 proved redundant | 4,738 of 4,746, 8 proved redundant |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | -1.57 dB |
| Memory test seen from the bus | 5,200 cycles at most | 5,148 | 5,148 |
| Bench coverage, sign-off bench alone | sign-off's bars | 99.7% lines, 99.6% branches | 99.7% lines, 99.7% branches |
| Drawn mutants, sign-off bench alone | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | 25 of 30 (missed), 18 of 20 |
| Padding on cells with five or more signal pins | every listed instance | 14,040, none without a free site | 13,986 |
| Block wiring on reserved Metal5 tracks | none | 0 of 48,529 shapes | 0 of 47,962 shapes |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 99.80% | 99.53% |
| Antennas, DRC and LVS | clean | 0, 0 (main rules in the release run, extra rules in a run of DRC alone on the same layout), pass | 0, 0 (main and extra rules), pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the release run (31 checks passed) | not signed off: SIGNOFF FAIL, mutants' bar alone |

The worst setup path at sign-off is a tap product (tap 0's cross factor into
its product register, +0.090 ns). The new layout's placement of tap 0 lost
0.11 ns between the flow's extraction (+0.202 ns) and sign-off's, where
release 4.0 lost 0.04 ns, and the flow's ECO stage, which repairs only what
misses, had nothing to do. The worst hold runs from carrier 0's decision skid into its history SRAM's
write data at the fast corner (+0.072 ns), then from `scan_in[1]` into a tap
product register (+0.075 ns). The run record
Release 4.1 gives both mends, their bench runs and the layout's figures.

## Release 4.1

Two faults of release 4.0 show at the ports. A `TIMEOUT` written or lowered
while a frame already waits longer acted only after the 16-bit wait count
wrapped, about 65,000 periods later, because the sequencer compared the
count for equality. The compare is now "at least `TIMEOUT`", and the count
stops at 65,535. A core reset of a few ns in a transfer's address phase or
first data cycle could let the slave answer ERROR while the core, already out
of reset, served the request, because the slave acted on its own stale copy
of core-ready. Core-ready now stays low for 24 `clk` cycles after the core
leaves reset, which lets the slave see it low and drop such a request first
at any `hclk` period of at most five `clk` periods. The bench's
`timeout_late` and `reset_cut` runs show both faults on release 4.0's RTL
(`make bench-faults`) and pass on release 4.1's. The `reenable` run now
disables each carrier in turn in the period of its last frame. Release 4.0's
own story, the 150 MHz grade of release 3.1, is in the release notes (NLIC
releases, Release 4.0) and the run record Release 4.0 at 150 MHz.

## Releases

This tree builds release 4.1, commit `855f627`, with `clk` at 6.667 ns.
Later commits change only documents and records. From a clean checkout with
an empty `build/`:

    make signoff SIGNOFF_ARGS=--release       # release 4.1
    make views                                # its views, equal to views/4.1/

Release 4.0 (commit `b13a313`, also at 6.667 ns) and release 3.1 (commit
`9866048`, `clk` at 7.519 ns) are rebuilt from clean checkouts of their own
commits with an empty `build/`, where their own limits, bench and README
apply (NLIC releases, Release 4.1 and Release 4.0, give the rebuilds made):

    git clone <this repository> nlic-4.0 && cd nlic-4.0 && git checkout b13a313
    make signoff SIGNOFF_ARGS=--release       # release 4.0
    make views                                # its views, equal to views/4.0/

    git clone <this repository> nlic-3.1 && cd nlic-3.1 && git checkout 9866048
    make signoff SIGNOFF_ARGS=--release       # release 3.1
    make views                                # its views, equal to views/3.1/

The earlier releases are rebuilt from clean checkouts of their own commits
with an empty `build/`, where each commit's README and bench apply:

    git clone <this repository> nlic-3.0 && cd nlic-3.0 && git checkout c961c0b
    make signoff SIGNOFF_ARGS=--release       # release 3.0
    make views                                # its views, equal to views/3.0/

    git clone <this repository> nlic-2.2 && cd nlic-2.2 && git checkout ee2b5ec
    make signoff SIGNOFF_ARGS=--release       # release 2.1 (signoff/nlic.toml), then 2.2 (signoff/nlic_eco.toml)
    make views-eco                            # release 2.2's views, equal to views/2.2/

    git clone <this repository> nlic-2.1 && cd nlic-2.1 && git checkout 866a6ff
    make signoff SIGNOFF_ARGS=--release       # release 2.1
    make views                                # its views, equal to views/2.1/

    git clone <this repository> nlic-2.0 && cd nlic-2.0 && git checkout 804c16f
    make signoff SIGNOFF_ARGS=--release       # release 2.0
    make views                                # its views, equal to views/2.0/

    git clone <this repository> nlic-1.1 && cd nlic-1.1 && git checkout cb4a05b
    make signoff-eco SIGNOFF_ARGS=--release   # release 1.1, built on 1.0's routed database
    make views-eco                            # its views, equal to views/1.1/

    git clone <this repository> nlic-1.0 && cd nlic-1.0 && git checkout 8a3e3bc
    make signoff SIGNOFF_ARGS=--release       # release 1.0
    make views                                # its views, equal to views/

Release 2.2 is a metal-only change of release 2.1's routed database, so its
commit builds release 2.1 first. Release 2.0's `make views` writes models
that fail its own views check at `dec1_valid`, as its release notes say.
Every release's committed views stay in `views/4.1/`, `views/4.0/`,
`views/3.1/`, `views/3.0/`, `views/2.2/`, `views/2.1/`, `views/2.0/`,
`views/1.1/` and `views/`. NLIC releases (in `doc/`) describes each release.
Release 1.1's ECO on release 1.0's routed database and release 2.2's
metal-only change of release 2.1's stay in `eco/1.1/` and `eco/2.2/` (their
scripts, patches and sign-off configurations) and `tools/eco-1.1/` and
`tools/eco-2.2/`, as they stood at commits `cb4a05b` and `ee2b5ec`. They run
only from those commits, whose paths they name, as shown above, and neither
the build nor CI reads them. The flow's own timing ECO stage (`make eco`) is
part of every build.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command, which judges the bench, the netlists, the
  crossings, timing, the layout and the decks,
* OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 kit in
  `$PDK_ROOT`,
* Python 3, GNU Make, GNU patch and KLayout,
* SymbiYosys with Yosys and ABC, for the property check of the mixer's cosine
  register (`make cosine-proof`).
* Z3, for the proof of the tap's product identity (`make unit-proofs`).

The synthesis, placement and routing, simulation and equivalence tools, with
their versions and the flow step that each one runs, are described in `tools/`.

## Build and test

The test command is

    make ci

which runs the flow through global placement with its checks, the equivalence
of that flow's last netlist with the RTL, the sign-off command's early checks
on the placed design, and the check of the placed design and the flow's
settings against the floorplan and scan targets. CI runs `bash .ci/run`,
which installs what these steps need, runs the sign-off command's lock,
design, bench, mutants and coverage checks, and then the steps of `make ci`
one by one.

    make signoff

rebuilds the block from a clean checkout to GDS, runs the whole sign-off
(`signoff/nlic.toml`) and then the project's own checks on the routed database
(scan shift through every chain, the SRAM input taps, the stuck-at faults of
the SRAM multiplexer legs, the four-state run, rule compliance, targets and
the hand-off views check). `make shadow-faults-selftest` shows the fault check
failing on a netlist with its taps cut and on one with a tap moved back from
its pin. It runs outside CI. Built files go to
`build/`, and nothing built is committed.

    make views

writes the hand-off views into `build/views/`: the GDS, the LEF abstract, the
netlist with and without supplies, SPEF and a Liberty timing model for each
corner, the constraints of the three modes and the pin order, and checks them
against each other. `make paths` and `make clock-tree` report the worst paths
and the clock trees of the routed block into `build/reports/`.

    make placed-power

simulates the testbench's `workload` run on the placed netlist and reports its
power at the typical corner with placement parasitics, split by group, kind of
cell and unit, into `build/flow/power/`. It has no clock tree, so it judges
RTL changes against each other rather than against the sign-off figure. `make
cts` also writes the tree's cells by level and the clock-layer share estimated
before routing, and fails under 95%. `make cts-power` gives the same power
report on the clock tree's database.

    make bench

runs every bench run in the simulator: the sign-off bench's twelve (two of
them chain two runs each, `core_reset:reset_cut` and
`history:timeout_late`, since the sign-off takes at most twelve) and the
runs that watch the SRAMs' pins through probes bound to the kit's SRAM model
(the memory test with its planted faults, the history pins and the STEP case),
which the sign-off configuration also runs as a second bench for coverage and
mutants. Its probe run `sat_probe` checks the cycle in which `SAT` is set
and a set meeting a clear. `make sat-mutants` plants ten mutants of the
saturation flag and `ID` one by one against the runs that must catch them.

    make bench BENCH_PERIOD_NS=7.519 BENCH_HCLK_NS=19.8
    make bench-faults

run the bench at another `clk` and `hclk` period (`BENCH_PLUSARGS=+seed=5`
moves the `hclk` start offset), and build the bench on seven wrong copies of
the RTL from `tests/bench_faults/`, passing only when each fails the run that
its patch names (among them release 4.0's sequencer and register file, which
`timeout_late` and `reset_cut` must fail).

    make place cts grt CLK_PERIOD_NS=7.519
    make study CLK_PERIOD_NS=7.519

take the design through global route at another `clk` period and class every
setup endpoint by unit and stage at placement, after the tree and on global
routes, into `build/flow/study/`. `make study-selftest` shows the classifier
failing on three bad dumps. A build at another period cannot be signed off,
so run it in a checkout with a `build/` of its own.

    make eco

runs the timing ECO stage on the router's database alone (the flow runs it
between detailed routing and fill): where setup or hold still misses in the
flow's extraction, it repairs on the routed block and routes again only the
touched nets, and otherwise writes the block out unchanged.

    make unit-proofs
    make timing-mutants

prove each unit that release 4.0 changed equal to release 3.1's (each run
also proves a planted difference, and the register file's run cuts release
4.1's core-ready wait back to two cycles), and plant the mutants that release 4.0's
changes bring, each against the sign-off bench's runs, then the probe runs,
then a proof.

    make spare-table

writes the spare cells' table from the routed DEF into the integration notes.

    make size-table

synthesizes the design with its modules kept apart and writes its cells and
standard-cell area by unit and by kind.

    make power-table register-activity

sum the sign-off's per-instance power by unit and by kind, and measure for
each register group the share of workload cycles in which it changes (tables
of releases 2.2 and 3.0 in `runs/power-2.2/` and `runs/power-3.0/`).
`make placed-power` and `make cts-power` give the workload's power on the
placed and clock tree databases, and `make cts` estimates the clock-layer
share on the tree before routing.

    make cosine-proof
    make enable-proof
    make history-proof
    make datapath-search
    make mutant-proofs

decide the mutants that the bench leaves. The first proves the mixer's cosine
mutant equivalent at the ports in about 23 minutes, the second the
sequencer's frame enables without reset in about a minute, and the third that
a history SRAM is never written in a cycle in which its carrier is disabled
or restarted, from the first cycle after the `CONTROL` write. The fourth
found the input sequence in which a regenerator's datapath gate mutant
changes the carrier's result, which the bench's reenable run now streams.
Each fails on a bad variant of its own. The last asks the equivalence tool
about two intake mutants and fails today, because it gives no answer on
either.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review, the integration notes and
the releases. The model and its cases are in `model/` and `tests/cases/`. The
runs that decided something are recorded in `runs/`.

## Closed and open

Closed in release 4.1: a `TIMEOUT` written or lowered while a frame
already waits longer marks the carrier lost at once (`timeout_late`); a
transfer that a short core reset cuts ends with ERROR and no effect at every
phase of its address phase and first data cycle (`reset_cut`); the
`reenable` run disables each carrier in the period of its last frame, which
catches the regenerator's busy-span mutant on every carrier (release 4.0's
survivor 34); the drawn mutants over all modules are caught 26 of 30 times with the
sign-off bench alone, the bar, so release 4.1 is signed off; the documents state the decision ready, the
restart slot of a `DELAY` write, what counts as waiting, the fill of a
window, the register stages and the other points that a reader had to
guess, and the model takes `MOD` and the loop and amplitude registers in
the block's frames.

Open in release 4.1, each listed in `tb/pending`: core-ready's wait covers
an `hclk` period of at most five `clk` periods by reasoning, and the bench
runs the rated ratios only; the model does not simulate carrier loss, so
`timeout_late` checks one carrier's cleaned stream exactly; the tap's factor
move rests on a proof of the product identity and a simulation, and the
unit proofs box the multipliers; several timing mutants survive the bench
with only unit proofs behind them, and 22 were not run on the final RTL; no
run lets a `STEP` write land between the orders' step slots, though the
register file's proof and the late-shift mutants cover it; at 6.667 ns a
slave that skipped the wait for the old acknowledge would pass `ahb_pulse`,
which releases `hresetn` between two `hclk` edges, which the interface does
not state in words; a capture that pulses both clocks is untimed across the
crossings, and only the 40 ns capture times the observe trees.

Closed in release 4.0: the block meets 6.667 ns at every corner and mode
with release 3.1's function; the capture between shifts is timed (the
`capture` mode), and the flow's gate report gives the functional and scan
enables apart.

Closed in release 3.1: both legs of every SRAM test multiplexer are tested,
the datapath leg by scan through 226 taps and 32 observe flip-flops, with
every stuck-at fault on the legs seen at an observe flip-flop or proved
redundant; the bench disables a carrier in the period of its last frame and
catches mutant 106; the carrier-disable leg of the history no-write rule is
proved by `make history-proof`; the targets check measures port-register skew
as the sign-off does; the power table's kinds follow release 3.0's register
names. The function is release 3.0's at the ports and registers, in release
2.1's outline with its pins, pin order, spares and abstract, and every target
of release 1.0 and goal of release 3.0 is met in the release run (SIGNOFF PASS).

Open since release 3.1, each listed in `tb/pending`: mutants 8, 10 and 13
of the draw are killed only by the pin probes and 28 is proved equal; the SRAM
hold stuck at 0 is proved redundant but shows only in a shift; the fault
check's self-test runs outside `make signoff`; the targets check measures skew
in `func` at the slow corner only; the power table's kinds rest on name rules.
Carried from earlier releases: `SAT` shows saturation but does not prevent
it; the cycle of a set and a set meeting a clear are checked only by make
bench's probe run; the sign-off's mutant draw holds no mutant of the
saturation logic, so `make sat-mutants` plants ten; the memory test's exact
cycle count checked only by a probe run; the mixer's cosine mutant (proved by `make cosine-proof`); the
checkerboard's reliance on the SRAM datasheet; the boosts' operating level;
phase-lock time; the bench's short convergence figure; no chip-level run of
the views; no equivalence proof between releases 2.0 and 1.1; and the cell
count, about 1.7 times the plan's estimate.
