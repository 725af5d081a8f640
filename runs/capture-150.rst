Capture mode and the flow's repairs by mode
===========================================

Neither sign-off mode timed ``scan_en``: ``func`` holds it at 0 and ``shift``
at 1. The flow's own constraints left it free at the functional clocks, so the
repairs timed it into the clock gates' test enables at half the ``clk``
period, which is no mode of the block. In the 150 MHz study (run 41) that
class was the worst on global routes, at -0.209 ns with 26 of 98 gates
failing, and the flow spent setup repair on it.

We added a ``capture`` mode (``test_mode`` at 1, ``scan_en`` free, both
clocks at the 40 ns scan clock, every port at half of it, the crossings at one
functional period) to the sign-off, and made the flow time two modes after the
clock tree. Its main mode is now the functional constraints alone, and the
repairs after the tree and on global routes, and the stage reports, read the
capture constraints beside them as a second mode in the same session, with a
scene at each corner. Setup is repaired against both, where capture's 40 ns
leaves nothing to mend, and hold against both. The router's repair was first
seen to act on a hold miss that only the second mode has, in a small test of
five scan flip-flops and a clock gate, before the flow used it.

Run 43 is release 3.1's RTL at 6.667 ns with this flow, built with
``make THREADS=4 ROUTE_THREADS=4 gds`` and timed by
``signoff run signoff/nlic.toml --only sdc,constrained,exceptions,slack,crossings,clocks,electrical``,
which passed all seven checks in all three modes.

What the flow repairs
---------------------

In the functional mode no path starts at ``scan_en``. The repair after the
tree started from 995 failing setup endpoints, none of them a test enable, and
the repair on global routes found no setup miss. The hold repair on global
routes found 42 ends under the 0.1 ns margin, the worst a capture-only one::

    0 | ... | -0.038 | -0.124 | g_tap[0].u_tap.g_order[1].word_re[16]$_DFF_PP0_/SCE
    [INFO RSZ-0032] Inserted 7 hold buffers.

On the tree's database, a scratch session (not kept) that read both modes as
``flow/modes.tcl`` does and repaired hold to 0.3 ns took
the 82 scan enables under 0.3 ns in ``capture`` (untimed in ``func``) and the
5,212 chain hops under it to 0.3 ns or more, so the repair covers both. The
chain hops are also timed in ``func``, because the Liberty's checks at ``SCD``
carry no condition on ``SCE``.

==============================  =====================  =====================
Global routes, 6.667 ns         Run 41 (free scan_en)  Run 43 (two modes)
==============================  =====================  =====================
Setup, worst                    -0.209                 +0.141
Gates' scan enables, setup      -0.209 (26 of 98)      +13.990 (capture)
Gates' functional enables       +0.746                 +0.722
Hold, worst                     +0.101                 +0.101
==============================  =====================  =====================

Run 41 is the study's build of ``6c838f5`` with the flow's own constraints of
that time. The two runs differ in their flow constraints only, but one run of
each says nothing about how much of the setup gain is the change itself.

Sign-off of the routed block
----------------------------

=======================================  ==========  ==========  ==========
Worst slack (ns), sign-off's timer       func        shift       capture
=======================================  ==========  ==========  ==========
Setup, slow corner                       +0.132      +1.124      +1.124
Hold, fast corner                        +0.057      +0.063      +0.057
Removal, fast corner                     +0.376      +0.224      +0.224
=======================================  ==========  ==========  ==========

The worst setup path in ``capture`` is the crossing from ``u_ahb.address[0]``
into ``u_regs.read_data[13]`` under its 6.6 ns bound, as in ``shift``, and the
worst hold path is ``skid_phase[0][2]`` of carrier 0 into its history SRAM's
``A_DIN[2]``, as in ``func``. By kind of endpoint in ``capture``, grouped by pin name
from the sign-off's own slack tables (``timing/capture/CORNER/sta.tsv`` in its
out folder):

====================================  ===============  ==============
Endpoints in capture                  Setup, slow      Hold, fast
====================================  ===============  ==============
Gates' scan enables (``SCE``)         +13.561          +0.724
Flip-flops' scan enables (``SCE``)    +13.054          +0.275
Observe flip-flops (``D``)            +12.562          +0.375
Chain hops (``SCD``)                  +18.006          +0.063
Macro enables (from ``scan_en``)      +12.611
====================================  ===============  ==============

The observe flip-flops' worst setup path runs from ``scan_en`` through the
SRAM hold and a macro enable's tap into ``shadow_observe_0_0``, a path that
only ``capture`` has. The worst chain hop is the first of a chain, from
``scan_in[4]`` into ``u_basis.history_re[0][1][11]``, and the worst between
two flip-flops (+0.094 ns) leaves the observe flip-flop ``shadow_observe_5_3``
for a read-data register of delay bank 1. The sign-off's tables keep one path
for each end, so the hold of the macro enables from ``scan_en`` is not
separated from their other paths. In ``func`` the gates' functional enables
keep +0.870 ns of setup (``dec2_valid`` into the store gate of carrier 2) and
+0.393 ns of hold.

The capture constraints also stand alone: ``make build/views/nlic_capture.sdc``
wrote them with the reference registers in place of the helper, and they time
the block as ``constraints/capture.sdc`` does (1,489 report lines alike). That
view is not among the hand-off views.

What was not run
----------------

- The rest of the sign-off (bench, equivalence, layout, decks, goals), so the
  func setup of +0.132 ns is not a release figure.
- A capture that pulses ``clk`` and ``hclk`` together. The crossings keep no
  hold check in any mode, so the specification has a capture pulse the two
  clocks apart.
- ``make paths`` still reports ``func`` and ``shift`` only.

Commands
--------

In the branch's worktree, four threads::

    make THREADS=4 ROUTE_THREADS=4 gds
    make THREADS=4 cts grt final
    signoff run signoff/nlic.toml --only sdc,constrained,exceptions,slack,crossings,clocks,electrical --out OUT
    make THREADS=4 build/views/nlic_capture.sdc

The stage figures are the flow's ``timing.rpt`` and ``gating.rpt`` of
``build/flow/grt`` and ``build/flow/final``.
