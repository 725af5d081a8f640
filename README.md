# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

This README describes release 3.1, which adds scan observation of the SRAM
inputs to release 3.0's RTL. The block does exactly what release 3.0 does at
its ports and registers, `SAT` in `STATUS` and `ID` 0x4E4C0003 included. At
the scan stage the layout taps each of the 226 SRAM inputs that the memory
test's multiplexers drive, next to its pin, into XOR trees that end in 32
observe scan flip-flops, so that a stuck-at fault on the datapath leg of a
multiplexer, which the memory test does not drive, shows in a scan capture.
Release 3.0's power recovery stays: 92 clock gates, held tap operands and
the smallest leaf buffers. Outline, pins, pin order, spares and abstract are
release 2.1's, so the chip can take release 3.1 in place of release 3.0.
Since release 3.1 the bench and the flow have been readied for a 150 MHz
grade and that grade has been studied (150 MHz preparation, below). The RTL
is unchanged, and this tree still builds release 3.1 with the same routed
DEF.

![Routed layout of nlic, release 3.1](runs/layout-3.1.png)

## Targets and results

The targets are the specification's, and the goals are those of the sign-off
configuration. Release 3.1's figures come from its release run on commit
`9866048` from a clean checkout and equal those that `runs/signoff.csv`
records. Release 3.0's come from its release run of `c961c0b` (NLIC releases,
Release 3.0).

| Target | Specification or goal | Release 3.1 | Release 3.0 |
|---|---|---|---|
| Power, workload at the typical corner | 48.41 mW at most | 40.04 mW, the observation 0.05 mW of it | 40.60 mW |
| Energy of the workload run | reported | 58,179 nJ | 58,995 nJ |
| Synthesized cells | 50,910 at most | 50,201 | 50,201 |
| Routed standard-cell area (`cell_area_um2`) | 844,120 um2 at most | 828,459 um2 | 824,226 um2 |
| Outline | release 2.1's | 1807.2 x 1137.78 um (2.056 mm2) | the same |
| Pins, pin order, abstract | release 2.1's | pin list byte-identical, abstract equal but for pin antenna areas | the same |
| Spare cells | 495 in 45 groups | 495 in 45 groups, all tied | the same |
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s | 16.622 MS/s |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.219 ns | +0.138 ns |
| Clock gate enables (flow timer, slow) | slack 0 or more | setup +0.394 ns, hold +0.425 ns | setup +0.835 ns, hold +0.354 ns |
| Hold and removal, every mode and corner | 0 ns or more | +0.065 ns (hold, func, fast) | +0.027 ns |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +1.782 ns | +1.150 ns |
| Clock skew at the port registers, func, slow corner | 0.5 ns at most | 0.094 ns (clk), 0.010 ns (hclk) | 0.090 ns, 0.005 ns |
| Static IR drop, worst rail | 3% at most | 0.38% | 0.34% |
| Stuck-at faults on the SRAM multiplexer legs, seen at an observe flip-flop | all but those proved redundant | 4,709 of 4,716, 7 proved redundant | 0 of 4,252 (no observation) |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | -1.57 dB |
| Memory test seen from the bus | 5,200 cycles at most | 5,134 | 5,134 |
| Hand-off views check | every port and corner within 20 ps | pass, within 3.6 ps | pass, within 2.4 ps |
| Bench coverage and mutants, sign-off bench alone | sign-off's bars | 99.7% lines, 99.7% branches; 26 of 30 and 19 of 20 | 99.7%, 99.7%; 26 of 30 and 18 of 20 |
| Padding on cells with five or more signal pins | every listed instance | 13,830, none without a free site | 13,786 |
| Block wiring on reserved Metal5 tracks | none | 0 of 46,918 shapes | 0 of 48,578 |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 96.66% | 96.30% |
| Antennas, DRC and LVS | clean | 0, 0 (main and extra rules), pass | 0, 0 (main and extra rules), pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (whole and release runs) | SIGNOFF PASS (whole and release runs) |

The worst setup path is in a tap multiplier's first stage, as in release
3.0. The worst hold runs into a history SRAM's write data from its skid
register at the fast corner, ahead of the pin's driver. The SRAM input
observation and its fault check are described in the specification
(Observation of the SRAM inputs), the integration notes (Test) and the run
record Release 3.1 SRAM input observation (`runs/`). The project's targets
check now measures port-register skew at the flip-flops that launch or
capture a port, as the sign-off does, and reads 0.098 ns on release 3.1
(0.081 ns on release 3.0, where it used to read 0.837 ns).

## 150 MHz preparation

A 150 MHz grade (`clk` at 6.667 ns, 18.75 MS/s) is planned as release 4.0.
Because that job pushes speed, its bench will be locked, so the bench was
first made to pass at any ratio of `clk` to `hclk`, and release 3.1's RTL
was taken through the flow at 6.667 ns to see where it fails. Nothing here is
a release, and no RTL changed.

* Bench. The bench passes on release 3.1's RTL at `clk` 7.519 and 6.667 ns,
  each with `hclk` at 19.8, 20.0 and 20.2 ns, and for every class of its
  `hclk` start offset. A run that needs a phase between the clocks lengthens
  one half-period of `hclk` between attempts. `ahb_pulse` now cuts a transfer
  with an `hresetn` pulse inside its last `hclk` cycle, so the first transfer
  after the pulse meets the old acknowledge and waits for it at both periods.
  The reenable run's two timings are stated in the interface (NLIC interface,
  AHB-Lite slave and Resets). The rate check is 99.9% of one sample every
  eight periods of the `clk` that the simulator applies. `make bench-faults`
  shows the changed runs failing on three wrong copies of the RTL. Coverage
  and both mutant draws are as before (99.7% and 99.7%, 26 of 30 and 19 of
  20), with every mutant caught that was caught before (run record Bench at
  any clock ratio).
* Flow. The `clk` period is one parameter, `make CLK_PERIOD_NS`, 7.519 ns
  unless given. The constraints derive the crossings' and `rst_n`'s bound
  (one period rounded down to 0.1 ns) and the scan and test ports' half
  period from it (NLIC specification, Clocks, resets and modes). At the
  default the routed DEF, the netlist, the placed DEF and the views are
  byte-identical to release 3.1's (run 40), and `make signoff` and
  `make early` stop on a build at another period, which sign-off would time
  at 7.519 ns.
* Study. `make study` classes every setup endpoint by unit and stage at
  placement, after the clock tree and on global routes. The study's figures
  come from its runs of release 3.1's RTL through placement, the clock tree
  and global route at 6.667 ns (run 41) and at 7.519 ns, and claim nothing
  beyond them. No detailed route, sign-off, bench run of a netlist or power
  figure was made at 6.667 ns.

| Study figure, slow corner, global routes | 7.519 ns | 6.667 ns |
|---|---|---|
| Worst setup slack, every endpoint | +0.184 ns | -0.209 ns, 56 failing |
| Tap products (the basis pre-add and three products in one cycle) | +0.184 ns | -0.150 ns, 29 failing |
| Regenerator shaping (slot decode tree, then a multiply-accumulate) | +0.363 ns | -0.044 ns, 1 failing |
| Clock gates' scan enables (`scan_en` at half a period, timed only by the flow) | +0.422 ns | -0.209 ns, 26 failing |
| Clock gates' functional enables | +1.297 ns | +0.746 ns |
| Decision ports, of their 3.04 ns at 6.667 ns | +1.094 ns | +0.228 ns |
| Composite, clean and ready ports, of their 3.44 ns at 6.667 ns | +1.228 ns | +0.311 ns |
| SRAM read capture, SRAM inputs | +1.630, +1.628 ns | +0.738, +0.982 ns |
| Crossings, against a bound of one period | +1.564 ns | +0.983 ns |

The loop and schedule analysis finds that release 3.1's function can be kept
bit for bit at 150 MHz as far as the schedule goes. The update path has no
spare cycle, but a register after the coefficient adder with its result
bypassed into the kernel operand multiplexer, or a multiplier one stage
deeper with the adder's result bypassed, keeps every frame point, the
two-sample update delay, the bus's coefficient access in slot 3 and the
`STEP` slots. Both passed the bench bit-exactly as scratch changes that do not
land, and they are estimated at +364 and +985 cells against the grade's
allowance of 55,200. A moved update slot breaks three or four of the
interface's rules for a coefficient access against a pending update. If the
update side ever needs a second stage, the least change of function is a
three-sample update delay, which in the model costs nothing at the
reference level but narrows the step boosts' margin above it. The figures, path excerpts and options are in the run
records Placed timing study at 150 MHz and Loop and schedule at 150 MHz. The
`+0.394 ns` of release 3.1's clock-gate row above is the worst over the
gates' scan enables, which sign-off times only in `shift`.

## Releases

This tree is on its way to release 4.0, the 150 MHz grade of release 3.1's
function: `clk` is 6.667 ns in `design.json`, in the constraints and in the
flow, and the limits are the 4.0 ones. Release 3.1 (commit `9866048`, `clk`
at 7.519 ns) is rebuilt from a clean checkout of its own commit with an empty
`build/`, where its own limits, bench and README apply:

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
Every release's committed views stay in `views/3.1/`, `views/3.0/`, `views/2.2/`, `views/2.1/`,
`views/2.0/`, `views/1.1/` and `views/`. NLIC releases (in `doc/`) describes
each release.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command, which judges the bench, the netlists, the
  crossings, timing, the layout and the decks,
* OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 kit in
  `$PDK_ROOT`,
* Python 3, GNU Make, GNU patch and KLayout,
* SymbiYosys with Yosys and ABC, for the property check of the mixer's cosine
  register (`make cosine-proof`).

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
corner, the constraints of both modes and the pin order, and checks them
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

runs every bench run in the simulator: the sign-off bench's twelve and the
runs that watch the SRAMs' pins through probes bound to the kit's SRAM model
(the memory test with its planted faults, the history pins and the STEP case),
which the sign-off configuration also runs as a second bench for coverage and
mutants. Its probe run `sat_probe` checks the cycle in which `SAT` is set
and a set meeting a clear. `make sat-mutants` plants ten mutants of the
saturation flag and `ID` one by one against the runs that must catch them.

    make bench BENCH_PERIOD_NS=6.667 BENCH_HCLK_NS=19.8
    make bench-faults

run the bench at another `clk` and `hclk` period (`BENCH_PLUSARGS=+seed=5`
moves the `hclk` start offset), and build the bench on three wrong copies of
the RTL from `tests/bench_faults/`, passing only when each fails the run that
its patch names.

    make place cts grt CLK_PERIOD_NS=6.667
    make study CLK_PERIOD_NS=6.667

take the design through global route at another `clk` period and class every
setup endpoint by unit and stage at placement, after the tree and on global
routes, into `build/flow/study/`. `make study-selftest` shows the classifier
failing on three bad dumps. A build at another period cannot be signed off,
so run it in a checkout with a `build/` of its own.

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

Closed since release 3.1, with no RTL change: the bench passes at `clk`
7.519 and 6.667 ns with `hclk` at 20 ns and 1% either side, for every class
of its start offset; `ahb_pulse` reaches the AHB slave's wait for the old
acknowledge at both periods; the reenable run's two timings are stated in the
interface; the flow takes the `clk` period as one parameter and rebuilds
release 3.1 with the same routed DEF.

Open since release 3.1, each listed in `tb/pending`: at `clk` faster than
about 7.1 ns a slave that skipped the wait for the old acknowledge would pass
`ahb_pulse`; that run releases `hresetn` between two `hclk` edges, which the
interface does not state in words; no run lets a `STEP` write land between
the slots in which the orders take their step; a comment of the kernel tap
names the wrong frame points; the flow's clock-gate report gives the gates'
scan enables and functional enables as one figure. Release 3.1's RTL misses
6.667 ns on global routes by 0.209 ns, which release 4.0 takes up.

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

Open, each listed in `tb/pending`: the drawn mutants are caught by the
sign-off bench alone at exactly their bar, with 7, 10 and 13 killed only by
the pin probes and 28 proved equal; the capture is timed by neither sign-off
mode, and a capture that pulses `hclk` has its crossings unchecked; the SRAM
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
count, about 1.6 times the plan's estimate.
