Port-register skew of the targets check
=======================================

The targets check (``make targets``) gave 0.837 ns of port-register skew on
``clk`` for release 3.0, where the sign-off's port-register skew is 0.090 ns.
It measured something else. It took every cell at the end of a fan-out from an
input or at the start of a fan-in to an output, so the intakes' clock gates,
whose enables take ``decC_valid``, counted as port registers. It then gave the
spread between the earliest and the latest late arrival, and the gates' clock
pins are reached at 0.79 to 0.96 ns, well ahead of the leaf registers at
about 1.5 ns.

The check now measures the skew as the sign-off defines it. A port register
is a flip-flop at the far end of a timed path from an input port or to an
output port in ``func`` mode. Clock gate enables, the SRAM pins, the scan and
test ports (constant in ``func``) and false paths drop out. The reset's path
into its synchronizer is left out as well, because its ``set_max_delay``
ignores clock latency. The skew is the largest distance of a port register's
clock arrival from the mean arrival over all flip-flops of its clock, the
mean that the port budgets count from. Arrivals are nominal, with the OCV
derate taken off, at the slow corner. The limit is 3% of the period or
0.5 ns, whichever is larger, so 0.5 ns on ``clk`` and 0.6 ns on ``hclk``.

Release 3.0
-----------

All figures below are from the build folder of release 3.0's release run,
``c961c0b`` from a clean checkout, read with this tree's script. With ``B``
set to that folder, the check ran as::

    make targets CHECK_KIT=$B/kit/ihp-sg13g2 CHECK_RESULTS=$B/flow/orfs/results/ihp-sg13g2/nlic/base \
      CHECK_FLOORPLAN_DEF=$B/flow/floorplan/nlic.def CHECK_FINAL_DEF=$B/flow/final.def \
      TARGETS_VIEW_SPEF=$B/views/nlic_slow.spef

In a checkout's own tree ``make targets`` needs none of these. The other
rows name their SPEF with ``TARGETS_SPEF``. The flow's nominal SPEF is the one
the rule falls back to when the views are older than the routed database.

============================================  ==========  ==========  ===============================================
Parasitics                                    ``clk``     ``hclk``    Worst on ``clk``
============================================  ==========  ==========  ===============================================
Earlier check, flow SPEF (spread of late      0.837 ns    0.013 ns    a clock gate, among 296 cells of which 4 gates
arrivals)
Views' slow-corner SPEF (``make targets``)    0.081 ns    0.007 ns    ``g_carrier[0].u_intake.skid_symbol[0][2]``
Flow's nominal SPEF                           0.076 ns    0.007 ns    the same
Sign-off's slow-corner SPEF                   0.0896 ns   0.0049 ns   the same
Sign-off's own figure (``port_skew_ns``)      0.0896 ns   0.0049 ns   the same
============================================  ==========  ==========  ===============================================

Every run of the new check finds 297 port registers on ``clk`` and 88 on
``hclk``, as the sign-off does. Given the sign-off's extracted slow-corner
SPEF, the check reproduces its figures to the picosecond, with the same worst
registers (``u_ahb.u_core_ready_sync.q`` on ``hclk``) and the same means
(1.598 ns on ``clk``, 0.747 ns on ``hclk``). The views' SPEF, which the rule
uses, gives 0.081 ns. Its mean clock arrival is 36 ps below the sign-off
extraction's, and the check reports the figure of the parasitics it is
given. The run on the views' SPEF took 74 s::

    parasitics: 450 drivers without, 0 of them with a load
    clk: mean 1.562 ns over 5399 flip-flops; 297 port registers (297 fed by inputs, 30 driving outputs) at 1.481 to 1.605 ns
      skew 0.0809 ns at g_carrier[0].u_intake.skid_symbol[0][2]$_DFFE_PP0P_ (1.481 ns), at most 0.500 ns: met
    hclk: mean 0.733 ns over 88 flip-flops; 88 port registers (88 fed by inputs, 34 driving outputs) at 0.729 to 0.741 ns
      skew 0.0072 ns at u_ahb.ahb_hrdata[5]$_DFFE_PN0P_ (0.741 ns), at most 0.600 ns: met
    targets: PASS

The 450 drivers without parasitics are the outputs of the spare cells, which
drive nothing. The check fails when a driver that has a load is among them.

Bad input
---------

``tests/targets/late_clock_spef.py`` writes a copy of a SPEF in which the
clock wire into ``g_carrier[0].u_intake.skid_symbol[0][2]`` has 300 kOhm in
place of 14.8 Ohm, so that register's clock comes about 0.8 ns late. On
release 3.0's build, with ``B`` as above::

    python3 tests/targets/late_clock_spef.py --spef $B/views/nlic_slow.spef --out build/bad/nlic_slow.spef
    make targets CHECK_KIT=$B/kit/ihp-sg13g2 CHECK_RESULTS=$B/flow/orfs/results/ihp-sg13g2/nlic/base \
      CHECK_FLOORPLAN_DEF=$B/flow/floorplan/nlic.def CHECK_FINAL_DEF=$B/flow/final.def \
      TARGETS_SPEF=build/bad/nlic_slow.spef

The check failed with exit 2 from make::

    clk: mean 1.562 ns over 5399 flip-flops; 297 port registers (297 fed by inputs, 30 driving outputs) at 1.492 to 2.303 ns
      skew 0.7407 ns at g_carrier[0].u_intake.skid_symbol[0][2]$_DFFE_PP0P_ (2.303 ns), at most 0.500 ns: MISSED
    port-register skew on clk 0.741 ns at g_carrier[0].u_intake.skid_symbol[0][2]$_DFFE_PP0P_
    targets: FAIL

Without ``--out`` the script changes the SPEF in place, as a fault planted in
a copy of the build would need.

Not checked
-----------

The check measures ``func`` mode at the slow corner only. The sign-off also
judges ``shift`` mode (limit 1.2 ns) and the typical and fast corners, which
the check does not repeat. The port register set rests on the paths that the
constraints time, so a port without constraints would bring no register and
is left to the sign-off's own constraint checks.
