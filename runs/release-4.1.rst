Release 4.1
===========

Release 4.0 had two faults that show at its ports. Both are mended in the RTL,
the bench gained a run for each, and the block was laid out again from RTL
with release 4.0's flow. This record gives the two causes, the runs that show
them, the layout and the sign-off.

Carrier timeout
---------------

The sequencer marked a carrier lost when its wait count plus one equalled
``TIMEOUT``, and the 16-bit count wrapped. A ``TIMEOUT`` written or lowered
while a frame already waited longer therefore matched only after the count
had wrapped, about 65,000 periods (3.5 ms) later, and the whole stream stood
still until then. The compare is now "at least ``TIMEOUT``" on 17 bits, and
the count stops at 65,535. Reading every other equality compare of the RTL
found none that compares a running count with a register that software
writes.

The bench's ``timeout_late`` run writes ``TIMEOUT`` from 0 to 10 after about
730 periods of waiting, and lowers it from 5,000 to 1,000 and then to 10 after
about 450 and 840 periods. It checks ``WAIT`` and ``LOST``, that the next
sample is taken within two periods of the write reaching the core, and that
the other carrier's cleaned stream is exact. On release 4.0's sequencer
(``tests/bench_faults/timeout_equal.patch``, ``make bench-faults``) it fails::

    timeout_equal   timeout_late 6.667  fails as it must  BENCH FAIL no frame started within
    two periods of a TIMEOUT of 10 reaching the core, with about 732 periods waited

Core-ready after a short core reset
-----------------------------------

The register file raised core-ready two ``clk`` cycles after the core left
reset whenever its synchronized request was low. After an ``rst_n`` pulse of
a few ns, the slave could still read core-ready high through its
synchronizer, raise the request, then see core-ready low and answer ERROR,
while the core, already out of reset, served the request. A write answered
with ERROR then took effect. Core-ready now stays low for 24 ``clk`` cycles
after the core leaves reset and rises with the request seen low, so the slave
has seen it low and dropped such a request first. That holds for an ``hclk``
period of at most five ``clk`` periods. The slave now waits for core-ready in
its first fifteen cycles after ``hresetn`` (seven before), because after both
resets core-ready takes up to about twelve cycles to cross.

A handshake back from the slave (core-ready rising only once the slave
reports that it has seen it low) was weighed first and left: a second core
reset shortly after the first can meet a report that still stands from the
first, and it adds a crossing. The wait holds for any sequence of resets
while the clock ratio bound holds.

The bench's ``reset_cut`` run cuts a write of ``TIMEOUT``, a memory test start
and a read with ``rst_n`` pulses of about 3, 10 and 27 ns that fall at every
1 ns step of the address phase and the first data cycle, 360 cuts. Every cut
transfer must end with ERROR, and a cut write must have had no effect. On
release 4.0's register file and slave (``reset_cut_ready.patch``) it fails::

    reset_cut_ready  reset_cut  6.667  fails as it must  BENCH FAIL write of TIMEOUT cut by
    rst_n low from 0.5 to 2.7 ns after its address phase began ended with ERROR, and
    TIMEOUT then reads 00001001

Four runs timed core-ready's return to the old bound of four ``hclk``
cycles (``core_reset``, ``stream_release``, ``mbist_faults`` and
``mbist_resets``) and failed on the mended RTL with ``read ... got ERROR``.
Their bound now follows the interface: 24 ``clk`` cycles and at most three
``hclk`` edges after the core leaves reset. In ``core_reset`` the first OKAY
comes 259.0 ns after the release at 6.667 ns, against a bound of 260 ns.

Sign-off bench
--------------

The sign-off takes at most twelve bench runs, so ``reset_cut`` and
``timeout_late`` run chained after ``core_reset`` and ``history``. The
mutant check of the mended RTL with the bench so far (``signoff run --only
bench,mutants``) drew 30 mutants over all modules and caught 25 with the
sign-off bench alone, one under the bar of 26, as release 4.0's release run
had. Its survivor 33 is release 4.0's survivor 34, carrier 1's regenerator
busy span stuck at 0, which only a disable in the period of carrier 1's last
frame shows. The ``reenable`` run now streams its ``frame_disable`` case four
times with the carriers moved on by 0 to 3, so every regenerator is once the
carrier disabled there (``regen_span_carrier1.patch`` fails it).

Layout and sign-off
-------------------

The mended RTL went through release 4.0's flow unchanged (run 53). Global
routing left no edge short of tracks, the detailed router ended with no
violation, and the ECO stage found setup (+0.202 ns) and hold (+0.083 ns)
met in the flow's extraction and left the block unchanged. At sign-off the
worst setup path is tap 0's cross factor into its product register:

.. code-block:: text

    Startpoint: g_tap[0].u_tap.factor_im[11]$_DFFE_PP0P_
    Endpoint: g_tap[0].u_tap.product_high_im[15]$_DFFE_PP0P_
                                            0.0899   slack (MET)

The flow read that path 0.11 ns better than sign-off, where release 4.0's
worst paths differed by 0.04 ns. The slack is met, so no repair was made,
and the ECO stage, which repairs only what misses in the flow's extraction,
would not see it. A later change that eats into it should start by timing
the tap products in the ECO stage with a margin.

The record run (run 54) passed every check but design, which failed on
fourteen sign-off bench runs against the sign-off's most of twelve; the two
new runs now run chained after ``core_reset`` and ``history``. The release
run of ``855f627`` from a clean checkout (run 56) gave SIGNOFF PASS with 31
checks, the same routed DEF as run 53 and views equal to ``views/4.1/``.

==============================================  ===================  ===================
Figure                                          Release 4.0          Release 4.1
==============================================  ===================  ===================
Setup, func, slow (sign-off)                    +0.274 ns            +0.090 ns
Setup in the flow's extraction                  +0.311 ns            +0.202 ns
Hold (sign-off)                                 +0.059 ns            +0.072 ns
Power, workload, typical                        46.91 mW             46.73 mW
Synthesized cells                               51,323               51,525
Routed cell area                                843,625 um2          842,611 um2
Mean register insertion of ``clk``, slow        1.774 ns             1.617 ns
Port-register skew (targets check)              0.134 ns             0.074 ns
Shadow-logic faults, detected and redundant     4,738 + 8 of 4,746   4,721 + 7 of 4,728
Mutants, sign-off bench alone                   25 of 30, 18 of 20   26 of 30, 18 of 20
Sign-off                                        FAIL (mutants)       PASS
==============================================  ===================  ===================

Release 4.0 was rebuilt from a clean checkout of ``b13a313`` in the same
session: its release run again passed 30 checks and failed only the
mutants' bar, with a routed DEF byte-identical to its release build.

Not run in this job: the unit proofs of the units that release 4.1 did not
change, the timing mutants of release 4.0, ``make cosine-proof`` (the mixer
did not change) and the ``reset_cut`` sweep at an ``hclk`` period longer
than 20.2 ns.
