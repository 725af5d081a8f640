# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

![Routed layout of nlic](runs/layout.png)

## Targets and results

The targets are the specification's. Every figure below comes from the release
build of commit `8a3e3bc` (NLIC release 1.0), `make signoff` from an empty build
folder, unless the row names its own check on the same layout. Each figure is
equal to that of the closure run on commit `2e8c6c2` (Runs, Closure run), whose
layout is byte-identical, and the extra DRC rules come from the whole runs.

| Target | Specification | Measured |
|---|---|---|
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s (bench workload run) |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.638 ns |
| Hold, every corner | 0 ns or more | +0.036 ns (fast corner) |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +0.732, hold +0.069 ns |
| Clock skew at the port registers | 0.5 ns at most | 0.039 ns (clk), 0.005 ns (hclk) |
| Standard cells | about 31,000 | 58,510 after synthesis, MEMORY_TAPS = 2 (see the specification, Size) |
| Starting utilization | 50% | 50.2% at the floorplan, 52.8% routed (own targets check) |
| Outline | about 1.6:1, frozen at RTL freeze | die 1929.12 x 1209.6 um (1.59:1), 2,333,464 um2 |
| Static IR drop, VDD and VSS | 3% at most | 0.33% VDD, 0.47% VSS |
| Power, workload at the typical corner | no limit | 68.15 mW |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 98.40% (own compliance report) |
| Padding on cells with five or more signal pins | every listed instance | 13,682 instances, none without a free site (own compliance report) |
| Block wiring on reserved Metal5 tracks | none | 0 of 38,623 shapes (own compliance report) |
| Adaptation loop | 24 cycles at most | 16 cycles at the sustained rate, by design |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass |
| Bench coverage and mutants | sign-off's bars: 90%, and 85% and 70% of mutants | 100% lines and branches, 29 of 30 and 19 of 20 mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and every own check passed |

RTL freeze is at commit `035284c` (specification, RTL freeze). The worst paths
and their causes are in Worst paths of the closure layout (`runs/`), and the clock trees in the
integration notes.

## Release

Release 1.0 (tag `v1.0`) is commit `8a3e3bc`, the closure layout with its
hand-off views committed in `views/` and held equal to the build by sign-off.
NLIC release 1.0 (in `doc/`) gives its whole and release sign-off runs,
every view with its size and checksum, and what stays open. `make views` builds
the views, the GDS, netlists and SPEF included.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command, which judges the bench, the netlists, the
  crossings, timing, the layout and the decks,
* OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 kit in
  `$PDK_ROOT`,
* Python 3, GNU Make and KLayout.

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
design, bench, mutants and coverage checks, and then the steps of `make ci` one
by one.

    make signoff

rebuilds the block from a clean checkout to GDS, runs the whole sign-off and
then the project's own checks (scan shift through every chain, the four-state
run, rule compliance and targets). It runs outside CI, and takes about 90
minutes, most of it in DRC. Built files go to `build/`, and nothing built is
committed.

    make views

writes the hand-off views into `build/views/`: the GDS, the LEF abstract, the
netlist with and without supplies, SPEF and a Liberty timing model for each
corner, the constraints of both modes and the pin order, and checks them
against each other. `make paths` and `make clock-tree` report the worst paths
and the clock trees of the routed block into `build/reports/`.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review and the integration notes.
The runs that decided something are recorded in `runs/`.

## Closed and open

Closed: the specification, interface and review table; the RTL and the
bit-exact model; the self-checking bench (eleven runs, 100% line and branch
coverage, 29 of 30 mutants); the flow to GDS with scan, the yield rules and
the power grid; the whole sign-off (SIGNOFF PASS on `2e8c6c2`), the release
run (SIGNOFF PASS on `8a3e3bc`) and the project's own checks on both builds;
the hand-off views, committed and rebuilt equal, and the pin order; builds that
repeat byte for byte at the pinned thread counts.

Open: the cell count, about twice the plan's estimate; fifth-order
cancellation, which adapts slowly at the specified number formats (1.3 dB after
300,000 samples from reset, 20.6 dB from a preloaded kernel, see
`tests/cases/cancellation.txt`); the phase loops, which take 15,000 to 20,000
samples to lock; two mutant survivors that the bench cannot tell apart at the
ports; the hand-off views have not yet been read by a chip-level run. Hold at
the fast corner has 36 ps to spare, on a history SRAM's data input. Our own
path and clock reports use the kit's nominal RC, so they read long wires
faster than sign-off, which times the slow corner with maximum RC (0.40 ns on
the 2 mm address crossing, see Worst paths of the closure layout).
