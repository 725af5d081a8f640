Bench at any clock ratio
========================

The sign-off bench of release 3.1 was written for ``clk`` at 7.519 ns and
``hclk`` at 20 ns. With ``clk`` at 6.667 ns and 3.1's RTL it passed 11 of its
12 runs. Two of its runs rested on the ratio of the two clocks:

* ``ahb_pulse`` pulsed ``hresetn`` for one hclk period and 0.5 ns after a
  transfer had ended, and needed the pulse to end before the core's
  acknowledge fell. That holds only while three clk periods exceed 20.5 ns, so
  at 6.667 ns it failed at every phase::

      BENCH FAIL no transfer ended at a clk phase that lets the pulse end with the acknowledge high

  Even at 7.519 ns the slave's synchronizers had refilled after the release
  only once the old acknowledge had fallen, so the slave never waited for it.
* ``reenable`` searched later hclk edges for one whose ``CONTROL`` write lands
  in slots 2 to 4. At 6.667 ns three clk periods are 20.001 ns, the clocks keep
  one phase, and for two of the seven hclk start offsets (seeds 0 and 5 mod 7)
  no edge qualified.

The bench changes are in the commits that follow release 3.1's records. No
RTL changed, and the cases under ``tests/cases`` are as they were.

What changed
------------

``hclk`` takes its period from ``+hclk_period_ns`` (``make bench
BENCH_HCLK_NS=19.8``), and ``BENCH_PERIOD_NS`` can be set on the command line.
A run that needs a phase between the clocks lengthens one low half-period of
``hclk``, which asynchronous clocks allow.

``ahb_pulse`` now reads ``ID`` once to learn at which hclk edge the slave ends
the read, reads it again at the same clk phase, and cuts that second read with
an ``hresetn`` pulse asserted 1.0 ns and released 0.5 ns before that edge. The
transfer that the master drives through the pulse is taken at that edge, the
first after the release, while the core still holds the old acknowledge high.
Four rounds alternate a read first and a write first, as before, and each
checks the data, the OKAY and that the transfer does not end within four hclk
cycles of the old acknowledge's earliest fall. The master and the AHB checker
drop the data phase that such a pulse cuts. After the pulses ``hclk`` returns
to the grid of its start offset, so the memory test that the same run times
afterwards meets the phases it met before.

``reenable`` tries each hclk edge as before, but stretches the low half after
it by less than a clk period, so that the write's request rises half a clk
period after a clk edge. The landing then moves on by the clock ratio modulo 8
slots from one candidate to the next, and one of any 16 lands in slots 2 to 4
at every ratio from 2.5 to 3.5. The two timings that the run relies on are now
stated in the interface: the cycle after the core leaves reset is slot 0, and
a register write reaches its register at the third clk edge after the hclk
edge that raises the request. We looked for a way to see the landing at the
ports instead, so that a later release could change the crossing without the
run following. The disabled carrier's decision port would show it, but only
while the carrier's history is full, and in both reenable cases it is not.

The workload's rate check is 99.9% of one sample every eight periods of the
clk that the simulator applies: 16.606 MS/s at 7.519 ns (7.520 ns applied)
and 18.728 MS/s at 6.667 ns (6.668 ns applied), where it was 16.6 MS/s.

Runs
----

Each of the sign-off's 12 runs, started as the sign-off starts it with
``+hclk_period_ns`` added, one at a time on the bench of commit ``f9fec82``.
Seconds are wall time, with other runs going on the same machine.

=============================  ======  ======  ======  ======  ======  ======
Run                            7.519 ns clk            6.667 ns clk
-----------------------------  ----------------------  ----------------------
hclk (ns)                      19.8    20.0    20.2    19.8    20.0    20.2
=============================  ======  ======  ======  ======  ======  ======
workload                       2.8     2.3     2.2     2.2     2.2     2.3
stalls, seed 1, two passes     1.6     1.5     1.7     1.5     1.5     1.5
ahb                            0.4     0.4     0.4     0.3     0.3     0.3
core_reset                     0.6     0.6     0.6     0.6     0.6     0.6
stream_release                 0.6     0.6     0.6     0.5     0.5     0.5
ahb_reset                      0.5     0.5     0.5     0.5     0.5     0.5
ahb_pulse, then mbist_bus      2.4     2.3     2.3     2.2     2.3     2.3
restart                        1.1     1.0     1.0     1.0     1.0     1.0
rates                          1.1     1.1     1.1     1.0     1.0     1.0
history                        1.5     1.3     1.4     1.3     1.2     1.3
reenable                       1.5     1.1     1.2     1.1     1.1     1.1
saturation                     0.3     0.3     0.3     0.3     0.3     0.3
All 12                         14.4    13.0    13.3    12.5    12.5    12.7
=============================  ======  ======  ======  ======  ======  ======

Every run passed. The sign-off's bench check (``signoff run signoff/nlic.toml
--only bench``) passed on the worktree at 7.519 ns and on five copies whose
``design.json`` gave the other combinations, with ``+hclk_period_ns`` added
to each run's plusargs where ``hclk`` was not 20 ns. It read the applied
periods back (7.52 and 6.668 ns, and 19.8, 20.0 and 20.2 ns) and gave 9.9 to
13.9 s of simulation for the 12 runs, against the 40 s that ``design.json``
allows.

=====================  ==========  ====================  ====================
clk / hclk (ns)        bench_msps  bench_fifth_order...  bench_mbist_cycles
=====================  ==========  ====================  ====================
7.519 / 20.0           16.622      -1.57                 5134
7.519 / 19.8           16.622      -1.57                 5140
7.519 / 20.2           16.622      -1.57                 5129
6.667 / 19.8           18.746      -1.57                 5138
6.667 / 20.0           18.746      -1.57                 5148
6.667 / 20.2           18.746      -1.57                 5136
=====================  ==========  ====================  ====================

At 7.519 and 20 ns the figures are the ones in ``runs/signoff.csv``.

The hclk start offset is ``3.1 + 1.3 (seed mod 7)`` ns. All 12 runs passed
with ``+seed=0`` to ``+seed=6`` at both clk periods with ``hclk`` at 20 ns,
``stalls`` with its own seed set to 0 to 6, and ``reenable`` and
``ahb_pulse:mbist_bus`` with every seed class at 19.8 and 20.2 ns as well.
``make bench``, all 24 runs with the probe runs, passed at 7.519 and 6.667 ns
with ``hclk`` at 19.8, 20.0 and 20.2 ns.

A copy of the bench with a monitor on the slave (kept under ``build/``, not in
the repository) showed the slave in its hold state with the synchronizers
settled, core-ready seen and the old acknowledge seen, for two hclk cycles at
7.519 ns and one at 6.667 ns, after each pulse.

Wrong designs
-------------

``make bench-faults`` applies each patch in ``tests/bench_faults`` to a copy
of the RTL under ``build/``, builds the bench on it and runs the run that the
patch names. It passes only when each copy fails with the words the patch
gives.

=======================  ==========  ======  ==================================================
Patch                    Run         clk     How the run failed
=======================  ==========  ======  ==================================================
ahb_old_acknowledge      ahb_pulse   7.519   the first transfer after hresetn ended at
                                             50363.8 ns, before an acknowledge of its own
                                             could cross
regen_busy_inverted      reenable    6.667   clean sample 1399: expected i -102 q 132,
                                             received i -98 q 164
frame_skip_512           workload    6.667   sustained output rate 18.709 MS/s is below
                                             18.728
=======================  ==========  ======  ==================================================

The target itself was seen to fail once, on a patch kept under ``build/`` that
only adds a comment to the regenerator: ``harmless  reenable  6.667  NOT
CAUGHT``, and make stopped with an error.

A slave that does not wait for the old acknowledge ends the transfer after the
pulse three wait states early, on the old acknowledge, but with the right
data, because the core has already read the register by then. Only the time
check catches it, and only where clk is slower than about 7.1 ns at hclk 20 ns.
At 7.519 ns the ``ahb`` and ``workload`` runs catch it too, through
back-to-back transfers, and the old bench caught it there the same way while
its ``ahb_pulse`` passed. At 6.667 ns the old acknowledge has always fallen
before such a slave could complete on it, and it passes all 12 runs
(``tb/pending``, ``ahb_pulse_fast_clk``).

``regen_busy_inverted`` is mutant 106 of release 3.0's control draw. The old
bench's ``reenable`` caught it too, at both periods with seed 1. A sequencer that skips one frame period in 512 gives the right
samples at 99.8% of the rate. The old bench's bound of 16.6 MS/s fails it at
7.519 ns (16.590 MS/s) but passes it at 6.667 ns (18.709 MS/s).

The old bench's ``reenable`` at 6.667 ns and 20 ns failed for seeds 0 and 5,
and passed for 1 to 4 and 6::

    BENCH FAIL no hclk edge starts a write that lands in slot 2 to 4 (at 546534.0 ns)

Coverage and mutants
--------------------

``signoff run signoff/nlic.toml --only coverage,mutants -j 4`` ran on the
3.1 RTL at 7.519 ns, before the change (on ``1d6dc75``) and after it.

============================================  ================  ================
Figure                                        Before            After
============================================  ================  ================
Lines, own bench alone                        99.7%             99.7%
Branches, own bench alone                     99.7%             99.7%
Points not reached                            2 (nlic_delay)    the same 2
Mutants of all modules, own bench alone       26 of 30          26 of 30
Mutants of all modules, with the probe bench  29 of 30          29 of 30
Control mutants                               19 of 20          19 of 20
Survivors                                     28 (all), 91      28 (all), 91
                                              (control)         (control)
============================================  ================  ================

Both runs drew the same 60 mutants (the draw depends only on the RTL) and gave
each the same verdict class, so every mutant that the old bench caught is
still caught. The equivalent ones (0, 1, 6, 21, 27, 33, 90, 103) and the ones
set aside (22, 102) are the same. The run that the sign-off names for a caught
mutant changed for 38 of them, from ``stream_release`` to ``saturation`` or
``core_reset``, which says only which failing run it kept. Mutant 92 (the
sequencer's ``boundary_load`` inverted) was caught by ``history`` failing
before and by ``history`` hanging after, which also counts as caught. Its run
takes 13.3 s of its 16 s limit alone, and the run before had failed at
6.54 ms of simulated time. Repeated alone with the command that the sign-off
left, it failed as before::

    BENCH FAIL the carrier whose decisions stopped was never marked lost (at 6540074.0 ns)

The draws hold three mutants of the AHB slave (11, 96 and 100), none in the
hold state's test of the acknowledge, so the wait for the old acknowledge is shown by
``ahb_old_acknowledge`` above and by the monitor, not by the draw.

What was not run
----------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of ``bd976d1``,
which holds this bench and the flow's period parameter (run 42). The
sign-off gave SIGNOFF PASS (31 checks passed, with the bench's 16 items and
the gate-level runs' 24), every figure equal to ``runs/signoff.csv``, and its
routed DEF's SHA-256 is release 3.1's (``c9752579...4a7e``). The project's
own checks after it passed too. ``.ci/run`` passed on a clean clone of the
same commit, 6 steps of 6::

    PASS  bench        16 of 16 items passed, 93 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nlic: 31 passed; not applicable: lock, frozen, levels

The power activity of the gate-level workload run was not compared on its
own, but the sign-off's power figure (40.041 mW) is the recorded one.
