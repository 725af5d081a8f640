NLIC releases
=============

Each release of the NLIC block that chip integration takes has a section here,
the newest first. A release is named by its commit.

Release 1.1
-----------

Release 1.1 is an ECO on the routed block of release 1.0 that adds the step
boosts of orders 3 and 5 (NLIC specification, Adaptation). Its release run, its
views and its targets are recorded here once that run has been made from a
clean checkout.

Release 1.0
-----------

Release 1.0 hands the NLIC block to chip integration as commit ``8a3e3bc``.
That commit was built twice from a clean checkout with an empty build folder.
One build ran ``make signoff`` and then ``make views``, the whole sign-off with
the kit's main and extra DRC rules followed by the project's own checks. The
other ran ``make signoff SIGNOFF_ARGS=--release``, the sign-off command's
release bars with nothing pending, and then ``make views``. The layout is the
closure run's (Runs, Closure run), byte for byte.

=====================  ====================================================
Run                    Verdict
=====================  ====================================================
Whole sign-off         SIGNOFF PASS, 32 passed, frozen and levels not
                       applicable, in 92 minutes
Release sign-off       SIGNOFF PASS, 32 passed, frozen and levels not applicable
Own checks, each run   scan shift, four-state run, compliance and targets
                       passed
Views checks           pin order PASS and views PASS in both builds
=====================  ====================================================

The release run leaves the kit's extra DRC rules out at this size, and the
whole run ran them. Both runs plant the project's five faults (a padded cell
against its neighbour, a wire on a reserved track, the upper clock nets on
Metal2, two swapped pins and a cut scan chain) and see the own checks fail on
each, and both hold the committed views in ``views/`` equal to the ones just
built.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views/``. The integration notes
(Hand-off views) say what each one is and how it was checked. The files marked
committed are also in ``views/``. Sizes are in bytes, and the checksums are
SHA-256 of the release build.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         83,010,174  378302d0824ad1c351a2694eea9cdb6386d9de84fbe6f9dd1ae410a54c132fd5
nlic.lef        yes        215,477     ab48fbb8905334ddcbb7db0be942c6e2df7f66085657cdfc4276c2d5ba251c33
nlic.v          no         8,101,666   b80ca385c49aa9684fdede15edcce830c3c6fd064ebfbe1b6046dfc8de3dd189
nlic_pg.v       no         10,059,742  30d37ef4efa1775a7eb3a261c3671c61c16b9e75330b9e7cc023ccadd4de11aa
nlic_slow.lib   yes        844,077     9966f6e9e06011850491e25e781e7f63ce70e69cb5af1e44dbf2c3f75779cf40
nlic_typ.lib    yes        854,150     4466194d2fb305109635d1c2a8ea8cb2351991e27f7cfd9311a19236c3a2a854
nlic_fast.lib   yes        859,325     331f7cc98573f078fb90be269f063b1f92b1739bbaf6d1884b721dc71e69ce74
nlic_slow.spef  no         80,455,459  fe832a74277ca5dd6eb7b5e6440e7477667ea2d99698ad0b70e59a49bfc4a258
nlic_typ.spef   no         80,455,456  d813ee08d011f7b03cd560dded2999b2c869d25e9ae68c80e182a8188ba0186e
nlic_fast.spef  no         80,455,458  1d458e3cd6f3c69d7509df00d52e49aea6066f553d5fd2896aedc547197c2565
nlic_func.sdc   yes        6,129       4ac878833c0838ba74046b05d2006b2737e6f83a84277fb2de6efe8e1c6cf971
nlic_shift.sdc  yes        4,469       2942955d349ce7e4078fb65c63db4485908986ad42f6a0af699b6b1778340390
nlic_pins.csv   yes        12,015      56bd1cc071a30d21e443ee59f97b08221320cc4fc5f40d5dd4191d3204c55414
==============  =========  ==========  ================================================================

The GDS of two builds differs only in the dates that its header and cell
records carry, so its checksum changes from build to build. Every other view
is byte-identical between the two builds of this release.

Targets
~~~~~~~

Figures of the release run, in its sign-off report and own checks.

================================================  ==================================  =============================================
Target                                            Specification                       Release run
================================================  ==================================  =============================================
Sustained throughput                              16.6 MS/s at least                  16.622 MS/s (bench workload run)
Setup, func, slow corner, 5% OCV                  slack 0 or more at 7.519 ns         +0.638 ns
Hold, func, every corner                          0 ns or more                        +0.208 (slow), +0.106 (typ), +0.036 ns (fast)
Scan shift, both clocks 40 ns                     slack 0 or more                     setup +0.732, hold +0.069 ns
Clock skew at the port registers                  0.5 ns at most                      0.039 ns (clk), 0.005 ns (hclk)
Standard cells                                    about 31,000                        58,510 after synthesis
Starting utilization                              50%                                 50.2% at the floorplan, 52.8% routed
Outline                                           about 1.6:1, 2,333,500 um2 at most  1929.12 x 1209.6 um, 2,333,464 um2
Static IR drop, VDD and VSS                       3% at most                          0.33% and 0.47%
Power, workload, typical corner                   no limit                            68.15 mW
Clock wire above the leaves on Metal4 and Metal5  95% at least                        98.40%
Padding on cells with five or more signal pins    every listed instance               13,682, none without a free site
Block wiring on reserved Metal5 tracks            none                                0 of 38,623 shapes
DRC and LVS                                       clean                               0 markers (main rules), LVS pass
Coverage and mutants                              sign-off's bars                     100% and 100%, 29 of 30 and 19 of 20
================================================  ==================================  =============================================

What stays open
~~~~~~~~~~~~~~~

* The block has 58,510 cells after synthesis, about twice the plan's estimate
  of 31,000. The regenerators, the mixer and the taps came out two to three
  times their estimates, mainly because the kit has no full-adder cell
  (NLIC specification, Size). No function was cut to reach a size.
* Fifth-order cancellation adapts slowly at the specified number formats:
  1.3 dB after 300,000 samples from reset, and 20.6 dB from a preloaded kernel
  (``tests/cases/cancellation.txt``).
* The phase-tracking loops take 15,000 to 20,000 samples to lock.
* Two of the 50 mutants survive the bench. Both are argued from the RTL to
  change nothing at the ports, and neither argument is a proof.

  - ``rtl/nlic_intake.sv``, ``!clear`` in the history pop held at 1. A pop during
    a clear writes the skid buffer's head into the history SRAM at the old
    write pointer, but the clear resets both pointers and the count in the same
    cycle, so that word is written again before it is ever read.
  - ``rtl/nlic_mixer.sv``, the cosine register loaded in every cycle rather
    than in the second half of a frame pair. The phase changes only in frame
    cycles, so the register holds the same value whenever the rotation reads
    it, apart from the first pair after a reset. We have not shown that this
    pair never reaches the output.

* Hold at the fast corner has 36 ps to spare, on a history SRAM's data input.
* The bench offers no stream transfer across the release of ``rst_n``, and
  every ``hresetn`` pulse is longer than the handshake's round trip, so the
  hold of the first transfer after ``hresetn`` while the acknowledge is still
  high is not exercised.
* The six SRAMs are not tested inside the block (integration notes, SRAMs).
* No chip-level run has read the views yet.
