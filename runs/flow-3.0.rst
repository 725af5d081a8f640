Release 3.0 flow: placed power, clock tree and power recovery
=============================================================

Release 3.0 must draw at least 15% less than release 2.2's 56.96 mW on the
``workload`` run (``func`` mode, typical corner), so the RTL gets clock gates
and operand enables while the flow learns to measure power early, to build a
tree for many gates and to give spare slack back as power. These runs were
made on the tree as it stands before those RTL changes, so the block still
has release 2.2's function and its 21 clock gates. Every stage ran at 4
threads, detailed routing included.

Placed power
------------

``make placed-power`` simulates the testbench's ``workload`` run (plusargs as
in the sign-off, ``+period_ns=7.519``) on the placed netlist, with cell models
written from the typical Liberty, the kit's SRAM models and scan held off by
the testbench. A counter module bound into the testbench keeps each net's
toggle count and high time over the whole run and writes them as SAIF, which
``scripts/saif_pins.py`` puts on every cell pin of the net, since the power
tool annotates pins. ``scripts/power.tcl`` reads it onto the placed database
with placement parasitics at the typical corner (``sg13g2_stdcell_typ_1p20V_25C``
and the SRAMs' typical views), and ``scripts/power_summary.py`` splits the
result by group, by kind of cell and by unit, with the top instances. It fails
when under 95% of the pins have simulated activity. ``POWER_REFERENCE`` names
a sign-off instance table to compare with.

The run took 13.5 minutes on a loaded machine, and 12.0 minutes once the
counters took each word as it is (two-state), with a byte-identical SAIF. The
simulator's own SAIF
tracing had not finished after half an hour, and the same run without any
counting takes 37 s, so the counters are the next thing to speed up if the
figure is to judge each RTL step quickly. The power script itself takes about
10 s.

On this tree 191,718 pins were annotated and 1,346 were not (99.30%):

=============  ===========  ===========  =========  ==========  ==================
Group          Internal     Switching    Leakage    Total       Release 2.2
               (mW)         (mW)         (mW)       (mW)        sign-off (mW)
=============  ===========  ===========  =========  ==========  ==================
Clock          0.064        0.459        0.000      0.523       10.89
Sequential     25.835       1.664        0.004      27.503      26.94
Combinational  6.107        13.180       0.006      19.293      18.11
Macro          1.019        0.000        0.001      1.019       1.02
Total          33.024       15.303       0.011      48.338      56.96
=============  ===========  ===========  =========  ==========  ==================

The placed figure is 8.6 mW below release 2.2's routed one. The placed design
has no clock tree, so the 10.8 mW of clock buffers are missing (the clock
group holds only the 21 gates). The flip-flops read 0.56 mW and the
combinational cells 1.18 mW higher, on placement parasitics and with the
placed netlist's own repair buffers. By unit the largest are the mixer, the
two taps, the basis generator, the delay line and the four regenerators.

The power script runs in openroad on the stage's DEF. Its first version ran in
the layout tool on the stage's database and gave the flip-flops 18.50 mW, a
third less internal power than the sign-off's on the same activity (for
``u_basis.u_multiplier_a.product[18]``, 5.5 uW against 7.8 uW). The activity
itself agrees with the sign-off's: for that register the sign-off's run gives
``Q`` 5.36e7 transitions a second at a duty of 0.367, which is the 77,902
transitions over the run and the duty that our counters wrote. With the same
SAIF and the placed DEF, openroad gives 7.9 uW for that register and the
figures above. By unit the largest are the mixer
(3.90 mW), the two taps (2.01 and 1.96 mW), the basis generator (1.94 mW), the
delay line (1.52 mW) and each regenerator (1.30 to 1.38 mW).

Clock tree
----------

We kept release 2.1's trunk (400 um between buffers, buffers only) and changed
the leaves and the gates' places. Before the tree, each clock gate is moved to
the centre of the sinks it drives, and the leaf clusters are built from
``sg13g2_buf_1`` and ``sg13g2_buf_2`` only, with a slew aim of 0.2 ns at the
slow corner. Release 2.1's tree builder settings, run on this tree, gave leaves
of every size up to ``sg13g2_buf_16``. The table compares the two trees after
the clock tree stage (placement parasitics, typical slew).

======================================  ===============  =================
Figure                                  release 2.1's    this flow
                                        settings
======================================  ===============  =================
Clock buffers (``clk`` and ``hclk``)    1,440            1,049
Leaf buffers                            1,157            843
Leaf buffers above ``sg13g2_buf_2``     398              0
Trunk buffers of ``clk``                277              200
Levels of ``clk``                       12               11
Clock-pin slew, typical                 0.063 ns         0.102 ns
``clk`` arrival at the registers        0.781-1.126 ns   0.699-1.131 ns
Clock-layer share, estimated            97.53%           98.00%
Hold buffers after the tree             89               43
Setup after the tree's repair           +0.476 ns        +0.202 ns
======================================  ===============  =================

The clock-layer rule is estimated on the tree's DEF by
``scripts/clock_layers.py`` (``make cts``), which fails under 95%. It takes
the clock nets above the leaf level as the compliance check does, and counts
0.924 um of Metal4 and Metal5 for each um of the rectilinear spanning tree over
their cells' centres and 0.916 um of Metal2 and Metal3 for each pin. Both
constants were fitted on release 2.1's routed DEF (234 nets with 1,230 pins),
so on that DEF the estimate gives its measured 97.90% by construction. On the
placed DEF, which has no tree, it fails. On this flow's last routed DEF it had
estimated 98.00% from the tree, and the routed wires measure 98.85%
(``make compliance``, which passes all three rules), because the router
reached the pins with 0.525 um of Metal2 and Metal3 each rather than 0.916 um.
It has not been checked on a tree of short hops, where more of the wire is pin
access.

``make cts-power`` reads the same activity onto the tree's DEF, with the
clocks propagated. The tree's own cells are not in the simulated netlist and
take their drivers' activity (97.09% of the pins annotated). It gives 56.503
mW in all: the 1,049 clock buffers 9.415 mW and the clock group 9.490 mW,
sequential 26.892 mW, combinational 19.102 mW and macro 1.019 mW. Run 30's
routed database read 54.492 mW at sign-off, with 8.644 mW in the clock group.

The clock gates' enables are reported in each stage's ``gating.rpt``. On the
routed database the 42 enable pins (``GATE`` and ``SCE`` of the 21 gates) have
0.769 ns of setup and 0.409 ns of hold slack at their worst.

Power recovery and hold
-----------------------

After the flow's own repairs on global routes, ``flow/recover_power.tcl``
sizes down cells off the critical paths until setup reaches a margin at the
slow corner, runs the electrical repair again, and mends hold only at the ends
that now miss it. After the clock tree, setup is repaired first and hold then
only where it misses.

Three sign-off runs (``--only slack,electrical,clocks,power``) on three routed
databases decided the settings. They are runs 28 to 30 of the run table.

=====  =========================================  ==========  =========  ==========  ==========
Run    Change                                     Setup (ns)  Hold (ns)  Electrical  Power (mW)
=====  =========================================  ==========  =========  ==========  ==========
28     new tree, recovery margin 0.1 ns           +0.122      +0.074     fail        54.502
29     SRAM read buffers moved onto their pins    -0.042      +0.063     pass        54.381
30     recovery margin 0.3 ns                     +0.195      +0.065     pass        54.492
=====  =========================================  ==========  =========  ==========  ==========

In run 28 the capacitance limit failed at one history SRAM output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      g_carrier[2].u_intake.u_history.u_macro/A_DOUT[14] 78.34 fF (at most 64)

The history SRAMs abut in a column, and the buffer that placement repair put
on this output sat 205 um below the pin, beyond the next SRAM. Before the
clock tree the flow now moves each buffer that is the only load of an SRAM
output onto its pin (17 of them) and legalizes, and the limit holds. In run 29
the recovery had taken a tap multiplier path too far::

    fail setup/func/slow_1p08V_125C: -0.042136 ns (at least 0),
      g_tap[0].u_tap.basis_re[2]$_DFF_PP0_/Q to g_tap[0].u_tap.product_high_im[17]$_DFF_PP0_/D

The flow's own extracted timing of that database read +0.052 ns, so the
recovery now stops 0.3 ns short of zero slack on global routes.

All four checks passed in run 30, with a clock-pin slew of 94.8 ps at the
typical corner and a skew of 0.169 ns. Its split is 8.644 mW clock, 26.712 mW
sequential, 18.115 mW combinational and 1.021 mW macro (35.765 mW internal,
18.716 mW switching, 0.011 mW leakage), and the workload energy is
79,176 nJ.

Compared with release 2.2's sign-off (same function), the tree saves 2.2 mW
and the recovery almost nothing, by the sign-off's instance table of run 28:

=================  ======================  ======================
Kind               release 2.2 (mW)        run 28 (mW)
=================  ======================  ======================
Clock buffers      10.812 (974 cells)      8.599 (1,057 cells)
Flip-flops         26.938                  26.709
Combinational      18.110                  18.097
SRAMs              1.021                   1.021
Clock gates        0.077                   0.076
=================  ======================  ======================

The recovery itself gained nothing measurable. With the 0.1 ns margin of run
28 it resized 1,793 cells (1,746 down, 47 up), yet the combinational figure
stays within 0.02 mW of release 2.2's. With the 0.3 ns margin of run 30 the
worst setup slack on global routes was 0.360 ns when it started, and it
resized no cell at all::

        final |  0 |  0 |  0 |  0 |  0 |  +0.0% |  0.339 |  0.0 |  0 | u_basis.u_multiplier_a.product\[29\]$_DFF_PP0_/D

The electrical repair after it then resized 83 cells and added 25 buffers, and
hold repair one buffer. Hold took 43 buffers after the tree and 35 more in the
flow's own repair on global routes. We have not looked at which cells the
recovery resized in run 28 or how much activity they carry.

Stage times
-----------

Wall time of each stage at 4 threads, from the flow's logs of the last run:
global placement 5.3 s, placement repair 4.2 s, detailed placement 5.2 s, clock
tree with its repair 23.0 s, global route with its repairs and the power
recovery 28.1 s, detailed route 16.5 s, fill 0.8 s, final database 11.3 s and
reports 6.4 s. The floorplan stages together took about 6 s.

Not done
--------

The runs above were made on release 2.2's function. The RTL with the new
clock gates was not ready, so neither the gate placement nor the leaf buffers
have been seen on a tree with 30 to 60 gates. None of these databases went
through a whole sign-off; only the checks named above ran. The power recovery
and hold repair run only on global routes, so nothing is sized after detailed
routing, and at its present margin it resizes nothing. The placed power
figure's simulation takes 12 minutes rather than about one. The
clock-layer estimate has been compared with routed wires on two DEFs only,
both of long-hop trees.
