Release 3.1 SRAM input observation
==================================

Release 3.1 adds scan observation of the 226 SRAM inputs that the memory
test's multiplexers drive (NLIC specification, Observation of the SRAM
inputs) to release 3.0's RTL, in release 2.1's outline. The layout inserts
it at the scan stage, after global placement, in ``flow/shadow_observe.tcl``,
which the stitch hook sources before it builds the chains. Runs 35 to 38 of
the run table led there. Every stage ran at 4 threads and detailed routing at
8.

Taps on the multiplexers' nets (run 35)
---------------------------------------

The first insertion tapped each pin's own net, the multiplexer's output, and
kept those nets from repair so that no buffer could come between tap and pin.
Global placement had put many multiplexers far from their macros, and with the
nets closed to repair nothing could mend the long wires. At global route the
flow's report showed slew misses on more than 40 SRAM inputs, the worst 1.84 ns
against the kit's 0.60 ns::

    g_carrier[2].u_intake.u_history.u_macro/A_ADDR[6]    0.60    1.84   -1.24 (VIOLATED)
    g_carrier[2].u_intake.u_history.u_macro/A_ADDR[3]    0.60    1.78   -1.19 (VIOLATED)

We gave each tapped pin a buffer of its own (``shadow_driver_<m>_<pin>``) just
outside the macro's keep-out. The tap and the pin share the short net from that
buffer, which alone is kept from repair, and the net ahead of the buffer is
free for the repairs, hold into the SRAM inputs included. The buffer lies on the
leg ahead of the tap, so the fault check lists its pins.

The memory test guides (run 36)
-------------------------------

With the drivers the slew misses went, but legalization had moved every new
cell of the history macros about 100 um west, out of the channel below the
macro. The memory test's guides below each macro (regions of the collar and
select registers) keep every other cell out, although the floorplan's comment
said otherwise. The observation therefore joins its macro's guide. In run 37
it stayed at the pin edge, and one history read output broke its capacitance
limit at global route (``A_DOUT[12]`` of carrier 2, 0.09 pF against 0.06) and
again on the routed block (0.07 pF). Its capturing register sat outside the
guide and had been pushed 200 um south, past the next SRAM. Run 38 puts each
wrapper's read-data registers into its guide too, and the routed block then had
no electrical miss in the flow's report.

Before detailed routing
-----------------------

Run 38 was read at global route, before the detailed router ran.

=============================================  =================  ==================
Reading                                        Run 38             Release 3.0
=============================================  =================  ==================
Setup WNS, slow corner (flow timer)            +0.184 ns          +0.063 ns
Hold WNS, fast corner (flow timer)             +0.100 ns          +0.101 ns
SRAM inputs, worst setup and hold              +1.628, +0.100 ns  +0.913, +0.101 ns
SRAM inputs, largest slew                      0.266 ns           0.400 ns
Observe flip-flops, worst setup and hold       +1.176, +0.368 ns  none
Electrical misses                              0                  0
Clock layers on the clock-tree database        97.74% estimated   97.68% estimated
Gcell edges over the adjusted capacity,        33 (34 tracks)     1 (1 track)
every one with free tracks
=============================================  =================  ==================

Release 3.0's column comes from ``flow/stage_timing.tcl`` run on the global
route database of its release run (``c961c0b``). The edges over the adjusted
capacity lie at the west mouths of the channels below the history SRAMs
(x 1555 to 1598 um), where the read-data outputs now leave and the inputs
arrive, and every one has free tracks. The detailed router finished with no
violation. The hold into the history SRAMs is mended ahead of the pin
drivers, and 4 ``sg13g2_dlygate4sd1_1`` and 2 ``sg13g2_dlygate4sd2_1`` cells
lie on the legs, where the fault check lists their pins.

The routed block
----------------

The routed block of run 38 went through the sign-off without the bench, the
mutants, DRC, the views and the record, and every check that ran passed. The
goals failed only for the three bench figures, which that run did not measure.

=====================================  ===============  ===============
Figure (sign-off)                      Run 38           Release 3.0
=====================================  ===============  ===============
Placed cells                           57,733           57,672
Standard-cell area (``cell_area``)     828,459 um2      824,226 um2
Power, workload, typical corner        40.04 mW         40.60 mW
Energy of the workload run             58,179 nJ        58,995 nJ
Clock power                            5.98 mW          6.36 mW
Setup slack, func, slow                +0.219 ns        +0.138 ns
Hold slack, func, fast                 +0.065 ns        +0.027 ns
Shift setup, slow                      +1.782 ns        +1.150 ns
Port-register skew, func, slow, clk    0.094 ns         0.090 ns
Static IR drop, worst rail             0.38%            0.34%
=====================================  ===============  ===============

The sign-off's ``port_skew_ns`` is the worst over both modes: 0.111 ns in
``shift`` (limit 1.2 ns), where every scan flip-flop counts as a port
register. The sign-off's worst paths, each the first of its group in its report::

    func, slow, setup   g_tap[1].u_tap.basis_im[7] to g_tap[1].u_tap.product_high_re[7]      +0.2193
    func, fast, hold    g_carrier[3].u_intake.skid_phase[0][7] to its history SRAM, A_DIN[7]  +0.0653
    func, fast, removal u_reset_sync.released to g_tap[0].u_tap.g_order[0].word_re[2]        +0.4672
    shift, slow, setup  u_ahb.address[1] to u_regs.g_carrier[1].carrier_freq[27] (max delay) +1.7823

The worst setup path is still in a tap multiplier's first stage. The worst
hold now runs into a history SRAM's write data from its skid register, ahead
of the pin driver, where release 3.0's ran from a history write pointer into
the address (+0.027 ns). The power
table (``make power-table`` on that run) gives the observation 0.050 mW of
40.041 mW: the 426 drivers, XOR cells and ties 0.030 mW, the observe
flip-flops and their six gates the rest, since their clock is shut in
``func``. The power fell by 0.56 mW against release 3.0, mostly in the clock
tree (5.62 against 6.01 mW), with the read-data registers now at their SRAMs.

The chains came out at 775, 775, 775, 776, 775, 775 and 776 flip-flops on
``clk`` and 84 on ``hclk``, with the observe flip-flops on chains 3, 4 and 6.
The tap check (``scripts/check_taps.py``) found a tap on each of the 226 pin
nets and no tap elsewhere, on the placed and on the routed netlist.

Fault check
-----------

``make shadow-faults`` (integration notes, Shadow logic) lists stuck-at 0 and
1 on every pin of the legs and counts a fault only where an observe flip-flop's
unloaded bit differs. On release 3.0's routed netlist it fails with none
detected, since there is nothing to observe, and on run 38's it passes:

==========================================  ======  ========  =========  ========  =======  ========
Netlist                                     Faults  Detected  Redundant  Pin only  Verdict  Run time
==========================================  ======  ========  =========  ========  =======  ========
Release 3.0, routed                         4,252   0         7          4,245     FAIL     34 s
Run 38, routed                              4,716   4,709     7          0         PASS     257 s
Run 38 with its taps cut                    4,716   0         7          4,709     FAIL     123 s
Run 38 with one tap moved back              4,716   4,705     7          4         FAIL     233 s
==========================================  ======  ========  =========  ========  =======  ========

Of the detected faults, 4,562 fell to the 32 random patterns and 147 to the
solver's patterns. The seven redundant ones are the SRAM hold signal stuck at
0, at its gate's output and at its six loads. Hold is ``test_mode`` and
``scan_en``, so it is 0 in capture and in ``func`` alike, and the fault shows
only in a shift, where it enables the SRAMs and reaches nothing but the arrays
and the read-data registers, which a tester masks. The moved tap is the
``A_MEN`` tap of macro 0, moved to the input of its pin driver, whose four
faults then reach the pin and no tree. The run times were taken with the
machine loaded by other runs.

Flow checks in CI
-----------------

In ``func`` the observe flip-flops' gate is shut, so the placed design's
constraint check listed their 32 clock pins as unclocked and 78 data and scan
data pins as unconstrained. ``scripts/check_flow.py`` now accepts exactly
those pins, each traced in the placed netlist, and still fails on any other:
with one more unconstrained endpoint added to the report it printed
``check-flow: FAIL, 1 problems``. The sign-off's ``constrained`` check passed
on the same block.

What was not run here
---------------------

The capture itself is not timed by the sign-off, whose ``func`` mode shuts the
observe flip-flops' clock and whose ``shift`` mode selects the scan data. The
flow's timer times the trees at the ``func`` period, and the fault check
simulates the capture without delays.
