# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

This README describes release 2.0, the release 1.1 function implemented
again from RTL in a smaller outline. Its arithmetic and registers were
rewritten to recover area, bit for bit at the ports and registers: 20.8% fewer
cells and 19.5% less standard-cell area in synthesis than release 1.1, 28% less
routed standard-cell area, and a die of 2.012 mm2 in place of 2.333 mm2. Pins,
pin order, registers and their addresses are release 1.1's.

![Routed layout of nlic, release 2.0](runs/layout-2.0.png)

## Targets and results

The targets are the specification's, and those of the area recovery are
release 2.0's own goals. The release 2.0 figures come from
`make signoff SIGNOFF_ARGS=--release` on commit `804c16f`, built from a clean
checkout (NLIC releases, Release 2.0), and those of release 1.1 from its
release build of commit `cb4a05b` (NLIC releases, Release 1.1).

| Target | Specification or goal | Release 2.0 | Release 1.1 |
|---|---|---|---|
| Synthesized cells | 50,910 at most (15% below 1.1) | 47,457 | 59,894 |
| Routed standard-cell area | 628,043 um2 at most (15% below 1.1) | 531,696 um2 | 738,875 um2 |
| Standard-cell area after synthesis, scan flip-flops counted | 15% below 1.1 | 729,636 um2 (-19.5%) | 906,759 um2 |
| Outline | about 1.6:1, frozen at RTL freeze | 1792.32 x 1122.66 um (2.012 mm2, 1.60:1) | 1929.12 x 1209.6 um (2.333 mm2) |
| Starting utilization | 50% | 50.0% at the floorplan, 52.8% routed | 50.2%, 54.6% routed |
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s | 16.622 MS/s |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.219 ns | +0.165 ns |
| Hold, every corner | 0 ns or more | +0.047 ns (fast) | +0.036 ns (fast) |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +1.347, hold +0.085 ns | setup +0.248, hold +0.052 ns |
| Clock skew at the port registers, func | 0.5 ns at most | 0.123 ns (clk), 0.009 ns (hclk) | 0.078 ns (clk), 0.013 ns (hclk) |
| Static IR drop, worst rail | 3% at most | 0.36% | 0.47% |
| Power, workload at the typical corner | reported | 54.71 mW | 71.51 mW |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 98.08% | 98.48% |
| Padding on cells with five or more signal pins | every listed instance | 13,272, none without a free site | 14,054, none without a free site |
| Block wiring on reserved Metal5 tracks | none | 0 of 41,752 shapes | 0 of 43,344 shapes |
| Adaptation loop | 24 cycles at most | 16 cycles, by design | 16 cycles, by design |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | -1.57 dB |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | 0 markers (main and extra rules), LVS pass |
| Bench coverage and mutants | sign-off's bars | 100% lines and branches, 29 of 30 and 19 of 20 | the same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (whole and release runs) | SIGNOFF PASS |

The function is release 1.1's, so its cancellation figures from the model
(NLIC releases, Release 1.1) hold unchanged. The port-register skew is the
project's own measure (`make targets`), late arrivals at the slow corner. The
area recovery, its options and its before-and-after tables by unit are in
Release 2.0 area recovery (`runs/`).

## Releases

Release 2.0 is commit `804c16f`, and this tree builds it: `make signoff` signs it
off and `make views` writes its views, which are committed in `views/2.0/`.

Releases 1.1 (commit `cb4a05b`) and 1.0 (commit `8a3e3bc`) are rebuilt from a
clean checkout of their own commits, with an empty `build/`:

    git clone <this repository> nlic-1.1 && cd nlic-1.1 && git checkout cb4a05b
    make signoff-eco SIGNOFF_ARGS=--release   # release 1.1, built on 1.0's routed database
    make views-eco                            # its views, equal to views/1.1/

    git clone <this repository> nlic-1.0 && cd nlic-1.0 && git checkout 8a3e3bc
    make signoff SIGNOFF_ARGS=--release       # release 1.0
    make views                                # its views, equal to views/

Their committed views stay in `views/1.1/` and `views/`. NLIC releases (in
`doc/`) describes each release.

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
(scan shift through every chain, the four-state run, rule compliance and
targets). It runs outside CI. Built files go to `build/`, and nothing built is
committed.

    make views

writes the hand-off views into `build/views/`: the GDS, the LEF abstract, the
netlist with and without supplies, SPEF and a Liberty timing model for each
corner, the constraints of both modes and the pin order, and checks them
against each other. `make paths` and `make clock-tree` report the worst paths
and the clock trees of the routed block into `build/reports/`.

    make size-table

synthesizes the design with its modules kept apart and writes its cells and
standard-cell area by unit and by kind.

    make cosine-proof
    make mutant-proofs

check the two mutants that the bench leaves alive. The first proves the mixer's
cosine mutant equivalent at the ports in a few minutes. The second asks the
equivalence tool about both and fails today, because it gives no answer on
either.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review, the integration notes and
the releases. The model and its cases are in `model/` and `tests/cases/`. The
runs that decided something are recorded in `runs/`.

## Closed and open

Closed: the area recovery of release 2.0, with SIGNOFF PASS on its whole and
release sign-off runs and every own check; the folding of release 1.1 into
`rtl/` and `tb/`; the rebuild of release 1.1 from its own commit; the ECO
layout of release 1.1 with its unbalanced leaf clock buffers, which release
2.0 replaces with a clean implementation; the mixer's cosine mutant, proved
equivalent at the ports.

Open, each listed in `tb/pending`: the timing models give `dec1_valid` 46 ps
(slow) and 30 ps (typical) less hold slack than the flat netlist, more than
the 20 ps that the views check allows, so `make views` reports a failure
there, although the models err on the safe side; the history-pop mutant, which
survives the bench and on which the equivalence tool gives no answer; the
step boosts must suit the operating level (0xA4004 diverges about 6 dB above
the reference level); the boosted coefficients reach their limits while the
phase loops lock, which take 15,000 to 20,000 samples; the bench's fifth-order
figure shows only the start of convergence, and no bench run writes `STEP` in
mid-stream with adaptation on, both waiting for the bench's lock to be lifted;
the SRAMs are not tested inside the block; no chip-level run has read the
hand-off views of any release. No proof of equivalence between release 2.0's
RTL and release 1.1's was obtained: bit-exactness rests on every run of the
locked bench. The cell count is still about one and a half times the plan's
estimate.
