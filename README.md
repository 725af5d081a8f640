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

The targets are the specification's. Figures come from the whole sign-off run
on the layout of commit `9f008ae` (Runs, First whole sign-off), unless marked.
The design is not signed off: that run failed on structure, coverage, mutants
and record, which were fixed afterwards and passed an `--only` run, but no
whole run has been made since.

| Target | Specification | Measured |
|---|---|---|
| Sustained throughput | 16.6 MS/s at least | 16.622 MS/s (bench workload run) |
| Core clock, setup at slow corner with 5% OCV | 7.519 ns, slack 0 or more | +0.638 ns |
| Hold, slow and fast corners | 0 ns or more | +0.036 ns (fast) |
| Scan shift mode, both clocks 40 ns | slack 0 or more | setup +0.732, hold +0.069 ns |
| Standard cells | about 31,000 | 58,510 after synthesis, MEMORY_TAPS = 2 (see the specification, Size) |
| Starting utilization | 50% | 50.2% at the floorplan, 52.8% placed |
| Outline | about 1.6:1 | die 1929.12 x 1209.6 um (1.59:1) |
| Static IR drop, VDD and VSS | 3% at most | 0.33% VDD, 0.47% VSS |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | 98.40% (own compliance report) |
| Padding on cells with five or more signal pins | every listed instance | 13,682 instances, none without a free site |
| Block wiring on reserved Metal5 tracks | none | 0 of 38,623 shapes |
| Adaptation loop | 24 cycles at most | 16 cycles at the sustained rate, by design |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass |
| Sign-off | SIGNOFF PASS | not yet: record open, see `signoff/pending` |

RTL freeze is at commit `035284c` (specification, RTL freeze).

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
settings against the floorplan and scan targets. CI runs `bash .ci/run`, which installs what these
steps need, runs the sign-off command's lock, design and bench checks, and then
the steps of `make ci` one by one.

    make signoff

rebuilds the block from a clean checkout to GDS and runs the whole sign-off. It
runs outside CI. Built files go to `build/`, and nothing built is committed.

The specification (NLIC specification) and the ports and registers (NLIC
interface) are in `doc/`, with the design review and the integration notes.

## Closed and open

Closed: the specification, interface and review table; the RTL and the
bit-exact model; the self-checking bench (eleven runs, 100% line and branch
coverage, 29 of 30 mutants); the flow to GDS with scan, the yield rules and
the power grid; every sign-off check on the first whole run but the four
listed above; the project's own checks (scan shift through all eight chains,
the four-state run, rule compliance, targets).

Open: a whole sign-off run after the last fixes; the cell count, about twice
the plan's estimate; fifth-order cancellation, which adapts slowly at the
specified number formats (1.3 dB after 300,000 samples from reset, 20.6 dB
from a preloaded kernel, see `tests/cases/cancellation.txt`); the phase
loops, which take 15,000 to 20,000 samples to lock.
