Release 1.1 layout change
=========================

Release 1.1 adds the step boosts of orders 3 and 5 (NLIC specification,
Adaptation) to the routed block of release 1.0. The chip takes the block as
laid out, so the change is an ECO on release 1.0's routed database: ``make eco``
applies ``eco/nlic-1.1.patch`` to a copy of the RTL, synthesizes it with
release 1.0's script and settings, and splices the changed logic into the
database. Release 1.0's own database is only read, and still rebuilds byte for
byte.

The figures below come from ``make eco`` on commit ``5d1d16b`` and from the
sign-off run ``make signoff-eco SIGNOFF_ARGS=--record`` on commit ``25f0809``,
whose ECO database is the same file. A build from a clean checkout of
``25f0809`` gave a byte-identical ``final.def``, ``final.v``, ``synth.v`` and
SPEF, and so did a second ``make eco`` in the working folder.

What changed
------------

The equivalence check of the two syntheses, each cut at every register, clock
gate and SRAM, decided every point. It found 98 new registers and 232 whose
next state changed, and no register removed:

============================================  ====  ======================================
Registers                                     Bits  Why
============================================  ====  ======================================
``g_tap[*].u_tap.product_low_re``, ``_im``    56    new, the product's low 14 bits
``g_tap[*].u_tap.partial_re_low``, ``_im``    32    new, bits 7 to 0, which release 1.0's
                                                    synthesis dropped as unused
``g_tap[*].u_tap.product_shift[4]``           2     new, the wider shift
``u_regs.boost3``, ``u_regs.boost5``          8     new, the ``STEP`` fields
``g_tap[*].u_tap.g_order[*].word_*``          216   changed, the coefficient update
``g_tap[*].u_tap.product_shift[3:0]``         8     changed, now ``15 + MU - BOOST``
``u_regs.read_data[19:12]``                   8     changed, ``STEP`` read-back
============================================  ====  ======================================

The cones of these registers, 4,239 cells back to registers, ports, SRAMs and
clock gates, are copied whole from the new synthesis, with no reuse of release
1.0's internal gates. The new registers are scan flip-flops stitched into the
``clk`` chains next to their neighbours, and hang on the clock nets of their
neighbours in the RTL, behind the register file's clock gate for the two
``boost`` fields. Gates that the new logic left without loads are removed.

======================  =======  ===============================================
Layout change           Count    Detail
======================  =======  ===============================================
Cells added             5,198    4,155 of the new cones, 921 of repair, 24 leaf
                                 clock buffers, 98 scan flip-flops
Cells removed           1,515    gates left without loads
Cells moved or resized  0        every cell of release 1.0 stays where it was
Nets added, removed     5,198,
                        1,515
Nets rerouted           1,958    by our count, the nets whose wires the ECO
                                 destroyed and routed again, 1,029 of them with
                                 changed pins. Sign-off counts 8,671, every net
                                 whose wiring differs from release 1.0's, since
                                 the router also moves the wires of neighbours
======================  =======  ===============================================

The net growth is 3,683 placed cells, or 2,724 without repair and clock
buffers, against 1,384 between the two syntheses, because the multiplier's low
columns for the new ``partial_*_low`` bits (about 1,530 cells) and the
update's adders are copied rather than shared.

How it got there
----------------

Legalizing the new cells alone into the routed block gave a setup slack of
-6.6 ns at global route and heavy congestion around the taps, because cones of
hundreds of cells were pushed into the nearest free sites. An incremental
global placement of the new cells, with every release 1.0 cell locked, brought
it to -0.9 ns before repair.

The first routed database failed sign-off's setup check by 0.23 ns on the new
update path and by 0.28 ns on the address crossing into ``u_regs.read_data[2]``.
That register is unchanged, but the new read-back logic loaded the far output
pin of ``u_ahb.address`` directly, which cost it about 0.7 ns. The splice now
connects new logic to the nearest buffered copy of a register output, and
repair keeps 0.4 ns of setup in hand, since sign-off reads about 0.25 ns less
slack than our extraction on these paths. Repair had also moved 96 release 1.0
cells by small amounts; every such cell is now locked and kept from resizing
for the whole repair session.

The views check then failed on the release 1.1 database: the constraints that
it hands over named another reference register for the port budgets than the
mode's own file did, because the job that chooses it loaded the slow corner
alone. It now loads both corners, as the timing of the constraints does, and
release 1.0's views rebuild byte for byte with the change.

Worst paths of the changed logic
--------------------------------

Into the data inputs of the changed and new registers, timed by our own
script on extracted parasitics (``build/eco/reports/timing_before.txt`` and
``timing_after.txt``), in ns::

    before  slow setup  +0.793  g_tap[1].u_tap.product_shift[2] to g_order[1].word_re[9]
            slow hold   +0.745  u_regs.mu3[3] to g_tap[1].u_tap.product_shift[3]
            fast setup  +4.607  g_tap[0].u_tap.product_shift[1] to g_order[0].word_im[7]
            fast hold   +0.266  u_regs.mu3[3] to g_tap[1].u_tap.product_shift[3]
    after   slow setup  +0.362  g_tap[0].u_tap.product_shift[4] to g_order[0].word_re[13]
            slow hold   +0.437  g_tap[0].u_tap.partial_im_low[0] to product_low_im[0]
            fast setup  +4.406  g_tap[0].u_tap.product_shift[4] to g_order[0].word_re[13]
            fast hold   +0.143  g_tap[0].u_tap.partial_im_low[0] to product_low_im[0]

The update's 36-bit shift and 37-bit add now limit the whole block. Sign-off
reads the same path at +0.165 ns, where release 1.0's worst path, a partial
product of tap 1, read +0.638 ns.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 269 s
    PASS  drc          3 of 3 items passed, 4484 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 36 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nlic_eco: 32 passed; not applicable: levels, record
    scan_shift: PASS
    fourstate: FOURSTATE PASS: 135 checks
    compliance: PASS
    targets: FAIL, build/flow/floorplan/nlic.def is missing

The targets check needs release 1.0's floorplan DEF, which ``make signoff-eco``
did not build. Commit ``8d202bd`` makes the ECO's own checks build it, and
``make own-checks-eco`` then passed (starting utilization 50.2% on release
1.0's floorplan, 54.6% routed). The scan shift and compliance checks also
called the ECO database placed, because their fallback views pointed at it;
they now have none.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
Setup, func (slow, typ, fast), ns      +0.638 +2.203 +2.825  +0.165 +2.199 +2.822
Hold, func (slow, typ, fast), ns       +0.208 +0.106 +0.036  +0.208 +0.106 +0.036
Setup, shift (slow, typ, fast), ns     +0.732 +3.517 +5.048  +0.248 +3.239 +4.889
Hold, shift (slow, typ, fast), ns      +0.320 +0.160 +0.069  +0.268 +0.129 +0.052
Port skew, func, slow (clk, hclk), ns  0.039, 0.005          0.048, 0.005
Clock skew, worst over modes, ns       0.104                 0.459
Cells after synthesis (registers)      58,510 (6,450)        59,894 (6,548)
Placed cells, cell area (um2)          65,256, 953,620       68,939, 993,083
Utilization, routed                    52.8%                 54.6%
Wire length (um), vias                 2,579,982, 464,905    2,774,370, 497,643
Power, workload, typical corner        68.15 mW              71.51 mW
Static drop, VDD and VSS               0.33%, 0.47%          0.34%, 0.47%
Router and DRC violations              0 and 0               0 and 0
Clock wire above leaves on Metal4/5    98.40%                98.48%
Padding, cells checked                 13,682, 0 misses      14,054, 0 misses
Throughput, bench workload             16.622 MS/s           16.622 MS/s
Fifth-order figure, bench workload     not measured          -1.57 dB
=====================================  ====================  ====================

The shift-mode setup and the clock skew moved for two reasons. The worst shift
path is the address crossing under its 7.5 ns maximum delay, which the new
read-back logic loads (+0.248 ns, against +0.732). The 24 leaf buffers that
the ECO added for the new flip-flops sit closer to the clock root than the
tree's other leaves, so ``product_low_im`` of tap 0 is clocked 0.34 ns before
the mean at the slow corner; in shift mode, where every register is a port
register, that is the 0.344 ns port skew, within its limit of 1.2 ns, and the
0.459 ns clock skew. Power comes from release 1.1's workload run, which
streams the convergence case rather than the reference case.

What failed or went unchecked
-----------------------------

* Global route ends with 15 gcell edges over their adjusted capacity (release
  1.0: 3), all with free tracks; detailed route is clean.
* Legalization moved 30 new cells by more than 12 rows, up to 150 um.
* The new leaf clock buffers are not balanced against the tree, as above. No
  limit is broken, but release 1.0's skew of 0.104 ns is lost.
* The timing summary that the ECO's last session writes
  (``build/eco/reports/final_timing.rpt``) read +1.355 ns of setup and
  -0.261 ns of hold in the runs above. A session on the release build's ECO
  database gave the same two figures before and after ``extract_parasitics``,
  and +0.362 ns and +0.055 ns once it had read back the SPEF that it wrote, so
  the extraction alone had left the timer without wires. The session now reads
  its SPEF back before it reports. That changes only the summary: the database,
  DEF, netlist, SPEF and GDS are the same files. No figure here came from the
  old summary.
