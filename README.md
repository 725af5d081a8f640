# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

This README describes release 2.1, which adds a memory built-in self-test of
the six SRAMs, started and read over AHB-Lite, and spare cells in the base
layers for metal-only changes, and hands over timing models that pass their
own check. It is implemented again from RTL. With no test started the block
behaves as release 2.0, whose function is release 1.1's. Pins and pin order
are release 2.0's; the registers gain `MBIST_CONTROL` and `MBIST_STATUS`, and
`ID` reads 0x4E4C0002.

![Routed layout of nlic, release 2.1](runs/layout-2.1.png)

## Targets and results

The targets are the specification's, and the goals are those of the sign-off
configuration. The release 2.1 figures come from the sign-off run that wrote
`runs/signoff.csv` on the frozen layout and were repeated by
`make signoff SIGNOFF_ARGS=--release` on commit `866a6ff` from a clean
checkout (NLIC releases, Release 2.1). Release 2.0's come from its release
build of commit `804c16f`.

| Target | Specification or goal | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Memory test | March C-, two backgrounds, 5,120 operations | BUSY 5,130 cycles (38.6 us), every planted fault found | none |
| Memory test seen from the bus | 5,200 cycles at most | 5,134 | none |
| Synthesized cells | 50,910 at most | 48,477 | 47,457 |
| Routed standard-cell area (`cell_area_um2`) | 844,120 um2 at most (15% below 1.1) | 811,298 um2 | 785,904 um2 |
| Release 2.0's area goal (`cell_area_um2` less the SRAMs) | 628,043 um2 at most | 557,090 um2 | 531,696 um2 |
| Outline | about 1.6:1, frozen at RTL freeze | 1807.2 x 1137.78 um (2.056 mm2, 1.59:1) | 1792.32 x 1122.66 um (2.012 mm2) |
| Starting utilization | 50%, spares counted | 50.0% by the floorplan's count, 49.8% measured before the spares go in, 53.0% routed | 50.0%, 52.8% routed |
| Spare cells | about 1% of the placed cells | 495 in 45 groups, and 135 tie cells | none |
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s | 16.622 MS/s |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.378 ns | +0.219 ns |
| Hold and removal, every mode and corner | 0 ns or more | +0.052 ns (removal, shift, fast), hold alone +0.059 ns (func, fast) | +0.047 ns (hold, func, fast) |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +1.465, hold +0.088 ns | setup +1.347, hold +0.085 ns |
| Clock skew at the port registers, func, slow corner | 0.5 ns at most | 0.055 ns (clk), 0.002 ns (hclk) | 0.123 ns (clk), 0.009 ns (hclk), as a spread (below) |
| Static IR drop, worst rail | 3% at most | 0.42% | 0.36% |
| Power, workload at the typical corner | reported | 56.95 mW | 54.71 mW |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | -1.57 dB |
| Hand-off views check | every port and corner within 20 ps | pass, within 4.9 ps | fails at `dec1_valid` (46.4 ps) |
| Bench coverage and mutants | sign-off's bars | 99.7% lines, 99.8% branches; 27 of 30 and 19 of 20 by the sign-off bench, 30 of 30 and 19 of 20 with the probe bench | 100%, 29 of 30 and 19 of 20 |
| Padding on cells with five or more signal pins | every listed instance | 13,489, none without a free site | 13,272, none without a free site |
| Block wiring on reserved Metal5 tracks | none | 0 of 43,198 shapes | 0 of 41,752 shapes |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 97.90% | 98.08% |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | 0 markers (main and extra rules), LVS pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (whole and release runs) | SIGNOFF PASS (whole and release runs) |

Hold and port-register skew are the sign-off's figures, and their endpoints
come from the sign-off report of a release run of `866a6ff` (NLIC releases,
Release 2.1). The hold
figure (`hold_slack_ns`, +0.052 ns) is a removal check in shift mode at the
fast corner, from `rst_n` into `u_reset_sync.released`. The worst hold check
alone is +0.059 ns in func mode at the fast corner, from
`g_carrier[2].u_intake.write_pointer[0]` into `A_ADDR[0]` of that carrier's
history SRAM. The sign-off measures port-register skew as the largest distance
of a port register's clock arrival from their mean, over 296 registers on
`clk`, and the worst is `g_carrier[0].u_intake.skid_symbol[0][1]`. The
project's targets check gives the spread of late arrivals over its 292
registers instead, 0.085 ns on `clk` and 0.006 ns on `hclk` for release 2.1.
Release 2.0's 0.123 and 0.009 ns are that spread.

Release 2.0's documents gave its routed standard-cell area as 531,696 um2
and a recovery of 28% against release 1.1. The sign-off's `cell_area_um2`
already leaves the SRAMs out, so that figure took them off twice: release
2.0 has 785,904 um2 of routed standard cells, 20.9% below release 1.1's
993,083. The run record Release 2.1 memory test and spare cells (`runs/`)
gives the test's cells by module, the spares by type, the outline, the worst
paths and the clock tree.

## Releases

Release 2.1 is commit `866a6ff`, and this tree builds it: `make signoff` signs
it off and `make views` writes its views, which are committed in
`views/2.1/`.

Release 2.0 (commit `804c16f`), 1.1 (commit `cb4a05b`) and 1.0 (commit
`8a3e3bc`) are rebuilt from a clean checkout of their own commits, with an
empty `build/`:

    git clone <this repository> nlic-2.0 && cd nlic-2.0 && git checkout 804c16f
    make signoff SIGNOFF_ARGS=--release       # release 2.0
    make views                                # its views, equal to views/2.0/

    git clone <this repository> nlic-1.1 && cd nlic-1.1 && git checkout cb4a05b
    make signoff-eco SIGNOFF_ARGS=--release   # release 1.1, built on 1.0's routed database
    make views-eco                            # its views, equal to views/1.1/

    git clone <this repository> nlic-1.0 && cd nlic-1.0 && git checkout 8a3e3bc
    make signoff SIGNOFF_ARGS=--release       # release 1.0
    make views                                # its views, equal to views/

Release 2.0's `make views` writes models that fail its own views check at
`dec1_valid`, as its release notes say. Their committed views stay in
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
and the hand-off views check). It runs outside CI. Built files go to `build/`, and nothing built is
committed.

    make views

writes the hand-off views into `build/views/`: the GDS, the LEF abstract, the
netlist with and without supplies, SPEF and a Liberty timing model for each
corner, the constraints of both modes and the pin order, and checks them
against each other. `make paths` and `make clock-tree` report the worst paths
and the clock trees of the routed block into `build/reports/`.

    make bench

runs every bench run in the simulator: the sign-off bench's twelve and the
runs that watch the SRAMs' pins through probes bound to the kit's SRAM model
(the memory test with its planted faults, the history pins and the STEP case),
which the sign-off configuration also runs as a second bench for coverage and
mutants.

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

Closed in release 2.1: the memory built-in self-test, with every bench run
for each of its outcomes in the NLIC interface passing and every planted fault found; the spare
cells, on the scan chains and padded like every other cell; the hand-off
views, whose timing models now pass their check at every port and corner, and
that check runs in `make signoff`; a bench run that writes `STEP` in
mid-stream with adaptation on; the history-pop mutant, killed by a run that
watches the history SRAMs' pins; the rebuild of release 2.0 from its own
commit.

Open, each listed in `tb/pending`: the sign-off bench may not reach inside the
design, so it times the memory test from the bus, and the mutants that only
the pin probes kill (the history pop, a collar's fail bit, a test enable)
survive it, which its bars allow; the mixer's cosine mutant, proved equivalent
by `make cosine-proof`; the checkerboard rests on the SRAM datasheet's header
and scrambling note, whose address-map text fits neither macro; neither scan
nor the test reaches the datapath leg of each test multiplexer; the step
boosts must suit the operating level (0xA4004 diverges about 6 dB above the
reference level); the boosted coefficients reach their limits while the
phase loops lock, which take 15,000 to 20,000 samples; the bench's
fifth-order figure shows only the start of convergence; no chip-level run has
read the hand-off views of any release; no proof of equivalence between
release 2.0's RTL and release 1.1's; the cell count, about 1.6 times the
plan's estimate.
