# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

This README describes release 2.2, a metal-only change of release 2.1. It
adds `SAT` in bit 15 of `STATUS`, a sticky flag that tells software when a
coefficient update has saturated (for example with the step boosts raised
while the phase loops lock), and `ID` reads 0x4E4C0003. Both are built from
the spare cells that release 2.1 placed: every base-layer cell of release 2.1
keeps its master, place and orientation, and only Metal1 to Metal5 and their
vias change. Pins, pin order, outline and abstract are release 2.1's, which
adds a memory built-in self-test of the six SRAMs and the spare cells to
release 2.0.

![Routed layout of nlic, release 2.2](runs/layout-2.2.png)

## Targets and results

The targets are the specification's, and the goals are those of the sign-off
configurations. Release 2.2's figures come from its release run on commit
`ee2b5ec` from a clean checkout, which also signed off release 2.1 again, and
equal those that `runs/signoff.csv` records (NLIC releases, Release 2.2).
Release 2.1's come from its release build of commit `866a6ff`.

| Target | Specification or goal | Release 2.2 | Release 2.1 |
|---|---|---|---|
| Change in the base layers | none (metal only) | 0 cells added, removed, resized or moved; 59 nets rerouted | new implementation |
| Spare cells | listed by type and place | 24 used in 4 groups, 471 left | 495 in 45 groups, and 135 tie cells |
| Memory test | March C-, two backgrounds, 5,120 operations | as release 2.1 | BUSY 5,130 cycles (38.6 us), every planted fault found |
| Memory test seen from the bus | 5,200 cycles at most | 5,134 | 5,134 |
| Synthesized cells | 50,910 at most | 48,507 (2.2 RTL) | 48,477 |
| Routed standard-cell area (`cell_area_um2`) | 844,120 um2 at most | 811,298 um2 | 811,298 um2 |
| Release 2.0's area goal (`cell_area_um2` less the SRAMs) | 628,043 um2 at most | 557,090 um2 | 557,090 um2 |
| Outline | about 1.6:1, frozen at RTL freeze | 1807.2 x 1137.78 um (2.056 mm2), release 2.1's | 1807.2 x 1137.78 um (2.056 mm2, 1.59:1) |
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s | 16.622 MS/s |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.378 ns | +0.378 ns |
| New nets, worst setup and hold (flow timer) | slack 0 or more | setup +0.724 ns, hold +0.280 ns (fast) | none |
| Hold and removal, every mode and corner | 0 ns or more | +0.051 ns (removal, shift, fast), hold alone +0.059 ns (func, fast) | +0.052 ns, hold alone +0.059 ns |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +1.459 ns | setup +1.465, hold +0.088 ns |
| Clock skew at the port registers, func, slow corner | 0.5 ns at most | 0.055 ns (clk), 0.002 ns (hclk) | 0.055 ns (clk), 0.002 ns (hclk) |
| Static IR drop, worst rail | 3% at most | 0.42% | 0.42% |
| Power, workload at the typical corner | reported | 56.96 mW | 56.95 mW |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | -1.57 dB |
| Hand-off views check | every port and corner within 20 ps | pass, within 5.0 ps | pass, within 4.9 ps |
| Bench coverage and mutants, sign-off bench alone | sign-off's bars | 99.7% lines, 99.8% branches; 90% and 95% | 99.7%, 99.8%; 27 of 30 and 19 of 20 |
| Padding on cells with five or more signal pins | every listed instance | 13,489, none without a free site | 13,489, none without a free site |
| Block wiring on reserved Metal5 tracks | none | 0 of 43,270 shapes | 0 of 43,198 shapes |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 97.90% | 97.90% |
| Antennas, DRC and LVS | clean | 0 antenna violations, 0 DRC markers (main and extra rules), LVS pass | 0 markers (main and extra rules), LVS pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (whole and release runs) | SIGNOFF PASS (whole and release runs) |

Hold and port-register skew are the sign-off's figures. The hold figure
(`hold_slack_ns`) is a removal check in shift mode at the fast corner, from
`rst_n` into `u_reset_sync.released`; the three new loads on the core reset
tree move it by 0.2 ps. The worst hold check alone is in func mode at the fast
corner, from `g_carrier[2].u_intake.write_pointer[0]` into `A_ADDR[0]` of that
carrier's history SRAM. The sign-off measures port-register skew as the
largest distance of a port register's clock arrival from their mean. The
project's targets check gives the spread of late arrivals instead, 0.085 ns on
`clk` and 0.006 ns on `hclk` for both releases.

Release 2.0's documents gave its routed standard-cell area as 531,696 um2
and a recovery of 28% against release 1.1. The sign-off's `cell_area_um2`
already leaves the SRAMs out, so that figure took them off twice: release
2.0 has 785,904 um2 of routed standard cells, 20.9% below release 1.1's
993,083. The run records Release 2.2 metal-only ECO and Release 2.1 memory
test and spare cells (`runs/`) give the patch, the spares, the outline, the
worst paths and the clock tree.

## Releases

This tree holds the RTL of release 2.2, folded in from release 2.2's ECO
patch, and is where release 3.0, a power recovery of that function from RTL
in release 2.1's outline, is being built. Its `make signoff` builds and
signs off this tree's own design. The earlier releases are rebuilt from clean
checkouts of their own commits with an empty `build/`, where each commit's
README and bench apply:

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
Every release's committed views stay in `views/2.2/`, `views/2.1/`,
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
(scan shift through every chain, the four-state run, rule compliance, targets
and the hand-off views check). It runs outside CI. Built files go to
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

    make spare-table

writes the spare cells' table from the routed DEF into the integration notes.

    make size-table

synthesizes the design with its modules kept apart and writes its cells and
standard-cell area by unit and by kind.

    make cosine-proof
    make mutant-proofs

check two mutants of the intake and the mixer. The first proves the mixer's
cosine mutant equivalent at the ports in a few minutes. The second asks the
equivalence tool about both and fails today, because it gives no answer on
either.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review, the integration notes and
the releases. The model and its cases are in `model/` and `tests/cases/`. The
runs that decided something are recorded in `runs/`.

## Closed and open

Closed in release 2.2: the saturation flag and `ID` as the NLIC interface
specifies them, made in metal only from spares, with the sign-off's frozen
check showing no change to the base layers, clock tree, pins, pin order,
outline, TopMetal1 and TopVia1 against release 2.1, the equivalence check
proving the routed netlist equal to the 2.2 synthesis, and the RTL check
comparing it with the 2.2 RTL (542 of 17,186 points rest on 20,000 random
cycles, as its note says); every
target of release 1.0 and every goal of release 2.1 holds on the patched
layout. The corrections of release 2.1's hold and skew figures and of release
2.0's area figure are in NLIC releases.

Open, each listed in `tb/pending`: `SAT` shows saturation but does not prevent
it; the cycle of a set and a set meeting a clear are checked only by make
bench's probe run, since the sign-off bench may not reach inside the design and
its mutant check runs on flattened RTL; the sign-off's mutant draw holds no
mutant of the new logic, so `make eco-mutants` plants ten, each caught by
the sign-off or probe run listed for it; the project's own equivalence run of the
routed netlist (`make eco-equiv`) ends undecided; and release 2.1's open items,
all carried over: the mutants that only the pin probes kill, the memory test's exact cycle count
checked only by a probe run, the carrier-disable leg of the history pins'
no-write rule, the AHB slave's wait-for-acknowledge state, the mixer's
cosine mutant (proved equivalent by `make cosine-proof`), the checkerboard's
reliance on the SRAM datasheet, the test multiplexers' datapath leg, the
boosts' operating level, phase-lock time, the bench's short convergence
figure, no chip-level run of the views, no equivalence proof between releases
2.0 and 1.1, and the cell count, about 1.6 times the plan's estimate.
