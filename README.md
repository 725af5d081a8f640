# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

This README describes release 1.1, an ECO on the routed block of release 1.0.
It gives orders 3 and 5 a step boost (the `STEP` fields `BOOST_3` and
`BOOST_5`), so that the fifth-order terms adapt from reset, which in release
1.0 they hardly did. Pins, pin order, outline and the placement of every
release 1.0 cell are unchanged.

![Routed layout of nlic, release 1.1](runs/layout-1.1.png)

## Targets and results

The targets are the specification's. The release 1.1 figures come from
`make signoff-eco SIGNOFF_ARGS=--release` on commit `cb4a05b`, built from a
clean checkout (NLIC releases, Release 1.1), those of release 1.0 from its
release build of commit `8a3e3bc` (NLIC releases, Release 1.0).

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s | 16.622 MS/s |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.165 ns | +0.638 ns |
| Hold, every corner | 0 ns or more | +0.036 ns (fast) | +0.036 ns (fast) |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +0.248, hold +0.052 ns | setup +0.732, hold +0.069 ns |
| Clock skew at the port registers, func | 0.5 ns at most | 0.048 ns (clk), 0.005 ns (hclk) | 0.039 ns (clk), 0.005 ns (hclk) |
| Standard cells | about 31,000 | 59,894 after synthesis | 58,510 after synthesis |
| Starting utilization | 50% | 50.2% at the floorplan, 54.6% routed | 50.2%, 52.8% routed |
| Outline | about 1.6:1, frozen at RTL freeze | 1929.12 x 1209.6 um, unchanged | 1929.12 x 1209.6 um (1.59:1) |
| Static IR drop, VDD and VSS | 3% at most | 0.34%, 0.47% | 0.33%, 0.47% |
| Power, workload at the typical corner | no limit | 71.51 mW | 68.15 mW |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 98.48% | 98.40% |
| Padding on cells with five or more signal pins | every listed instance | 14,054, none without a free site | 13,682, none without a free site |
| Block wiring on reserved Metal5 tracks | none | 0 of 43,344 shapes | 0 of 38,623 shapes |
| Adaptation loop | 24 cycles at most | 16 cycles, by design | 16 cycles, by design |
| Cancellation from reset, 300,000 samples (model) | order 5 at least 15 dB, order 3 at least 34 dB, all at least 21 dB | 20.5, 39.3, 22.0 dB | 1.3, 34.3, 17.4 dB |
| Order-5 coefficients after the bench's convergence case | -1.0 dB at most | -1.57 dB | +0.12 dB (model) |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | 0 markers, LVS pass |
| Bench coverage and mutants | sign-off's bars | 100% lines and branches, 29 of 30 and 19 of 20 | the same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The cancellation rows come from the bit-exact model on the reference scenario
(`tests/cases/1.1/cancellation.txt` and `tests/cases/cancellation.txt`),
with the `STEP` values that the specification gives for each release. The
worst paths of release 1.0 are in Worst paths of the closure layout, and the
ECO's in Release 1.1 layout change (`runs/`).

## Releases

Release 1.1 is commit `cb4a05b` and release 1.0 is commit `8a3e3bc`. Each is
rebuilt from a clean checkout of its own commit, with an empty `build/`:

    git clone <this repository> nlic-1.1 && cd nlic-1.1 && git checkout cb4a05b
    make signoff-eco SIGNOFF_ARGS=--release   # release 1.1, built on 1.0's routed database
    make views-eco                            # its views, equal to views/1.1/

    git checkout 8a3e3bc
    make signoff SIGNOFF_ARGS=--release       # release 1.0
    make views                                # its views, equal to views/

Their committed views stay in `views/1.1/` and `views/`. This tree holds the
release 1.1 function folded into `rtl/` and `tb/` (the ECO's patch is applied,
so the ECO build is gone from here), and its `make signoff` and CI build and
check this tree's own design. NLIC releases (in `doc/`) describes each release.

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

    make cosine-proof
    make mutant-proofs

check the two mutants that the bench leaves alive (NLIC releases, Release
1.1). The first proves the mixer's cosine mutant equivalent in about 8
minutes. The second asks the equivalence tool about both and fails today,
because it gives no answer on either.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review, the integration notes and
the releases. The model and its cases are in `model/` and `tests/cases/`. The
runs that decided something are recorded in `runs/`.

## Closed and open

Closed: release 1.0, signed off and rebuilt from this checkout; the two reset
cases that no bench run exercised (a transfer held on every stream port across
the release of `rst_n`, and an `hresetn` pulse shorter than the handshake's
round trip), which pass on both releases; the cause of the slow fifth-order
adaptation, measured in the model and written into the specification
(Adaptation); the step boosts of release 1.1, read against concrete cases
before their RTL was integrated, and made as an ECO on the routed database with
SIGNOFF PASS and every own check; the mixer's cosine mutant, proved equivalent
at the ports.

Open: the ECO's update path is now the block's worst setup path (+0.165 ns), and
its 24 new leaf clock buffers are not balanced against the tree (0.459 ns of
clock skew in shift mode, within the limits); the boosts must suit the operating
level, and 0xA4004 diverges about 6 dB above the reference level; the boosted
coefficients reach their limits during the first 20,000 or so samples while the
phase loops lock; the bench's fifth-order figure shows only the start of
convergence (-1.57 dB), since a run the simulator can take is far shorter than
the 300,000 samples of the model's figures; no bench run writes `STEP` in
mid-stream with adaptation on; the history-pop mutant, which survives the bench
and on which the equivalence tool gives no answer (the cosine mutant is proved
equivalent); the cell count, about twice the plan's
estimate; the phase loops, which take 15,000 to 20,000 samples to lock; the
hand-off views of neither release have been read by a chip-level run.
