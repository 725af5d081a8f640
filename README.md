# NLIC

The nonlinear intermodulation canceller sits between the two passes of a
four-carrier satellite demodulator. It regenerates each carrier from the first
pass's decisions, passes their sum through an adaptive memory polynomial of
orders 1, 3 and 5, and subtracts the modelled intermodulation from the delayed
received composite. It is one flat block on IHP SG13G2 with six kit SRAMs,
clocked at 133 MHz, and takes in and puts out one complex sample every eight
cycles.

![Placed layout of nlic](runs/placement.png)

## Targets and results

The targets are the specification's. The design is not signed off.

| Target | Specification | Measured |
|---|---|---|
| Sustained throughput | 16.6 MS/s at least | not yet measured |
| Core clock | 133 MHz (7.519 ns) | not yet measured |
| AHB-Lite clock | 50 MHz (20 ns) | not yet measured |
| Setup slack, slow corner (1.08 V, 125 C) with 5% OCV | 0 ns or more | not yet measured |
| Hold slack, slow and fast corners | 0 ns or more | not yet measured |
| Standard cells | about 31,000 | not yet measured |
| Starting utilization | 50% | not yet measured |
| Outline | about 1.6:1 | not yet measured |
| Static IR drop, VDD and VSS | 3% at most | not yet measured |
| Clock wire above the leaf buffers on Metal4 and Metal5 | 95% at least | not yet measured |
| Padding on cells with five or more signal pins | every listed instance | not yet measured |
| Block wiring on reserved Metal5 tracks | none | not yet measured |
| Adaptation loop | 24 cycles at most | not yet measured |
| Sign-off | SIGNOFF PASS | not yet run |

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

Closed:

* the specification, the interface and the locked limits,
* the design review of the plan and of the specification's later changes,
* the table generator and the shaping, sine and constellation ROMs that it
  writes.

Open:

* the RTL, the reference model and the testbench,
* the constraints, the flow and the layout,
* every sign-off check. None has been run on a layout yet.
