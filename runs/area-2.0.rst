Release 2.0 area recovery
=========================

Release 1.1 synthesized to 59,894 cells, about twice the plan's estimate, in a
2.33 mm2 die. Release 2.0 keeps its function bit for bit at the ports and
registers and implements it again from RTL in an outline derived from the
smaller netlist. We measured first (NLIC specification, Size, Area recovery):
flip-flops were 46% of the standard-cell area and the multipliers with their
registers about 45%, and the multipliers were written out as AND arrays and
carry-save trees with carry-save or byte-split partial registers between their
stages. So the work went into the arithmetic and its registers.

Every figure of synthesis below uses release 1.0's script and settings
(``tools/synth.tcl``). Area is standard cells only, with every flip-flop
counted at the area of the scan flip-flop that replaces it (63.5 um2 for
49.0), as the floorplan counts it. Unit figures come from synthesis of the one
module on its own, so their totals differ a little from the flat netlist.

What changed
------------

Each unit keeps its ports exactly: the same value on every output in every
cycle, so no unit's neighbours moved. Every step was judged by synthesis of
the unit, by all twelve runs of the locked bench, and, for the whole design,
by placed timing at the slow corner.

* The shared multiply-add registers one resolved product in place of its
  carry-save pair, and writes it as a product, so synthesis builds the
  recoded array itself. Its clear input, tied low everywhere, went too.
* The kernel tap forms its complex product from three real products in place
  of four byte-split partial sums, registers the upper bits of each product
  with the low 16 bits of each sum already added, and moves the update's step
  shift, rounding and a 19-bit clamp into the final-add stage, so the
  coefficient stage holds a 20-bit add and saturation in place of a 36-bit
  shifter and 37-bit add.
* Each basis multiplier registers its whole product one cycle after its
  operands, and the squaring chain's slots moved to match. No product of the
  schedule reaches 2^32, so each keeps 32 bits.
* The mixer keeps one detector output register for carriers 0 and 2 and one
  for 1 and 3, holds the detector and loop steps on 27 bits (the upper bits
  were copies of the sign), and uses one adder for the integral and the phase
  update.
* The regenerator counts its taps by period in place of three five-deep shift
  registers, rounds the timing product inside its tree on a short factor, and
  adds each shaping product into its sum in the cycle that forms it.
* The intake keeps a full flag beside its pointers in place of a 9-bit count,
  the output's accumulators take their exact width, and the delay line writes
  in slot 0 and takes a word's second sample from the SRAM's held output,
  which the kit's datasheet and model keep through writes until the next read.

Options tried
-------------

Figures are cells, flip-flops and area of the unit before and after, from unit
synthesis.

=============================================  ========  ==========================  =========================
Option                                         Outcome   Before                      After
=============================================  ========  ==========================  =========================
Resolved product in the multiply-add           kept      regenerator 5,370 / 631     4,377 / 550
                                                         mixer 10,464 / 1,079        9,056 / 962
Radix-4 recoding written out, 17x16 product    dropped   13,838 um2 as a product     14,688 um2 written out
Tap: one resolved product per component,       replaced  7,308 / 389 / 91,063 um2    6,751 / 349 / 82,714 um2
stage 2 a copy
Tap: shift, add and saturation in one stage    dropped   deeper than the tap's       6,673 / 350
                                                         tightest stage
Tap: three products, low sums added (kept)     kept      7,308 / 389 / 91,063 um2    6,075 / 375 / 77,905 um2
Tap: kernel term and step in one register      not made  ports differ in slots 7,    -
                                                         0 and 1
Basis: resolved product, then a copy           replaced  4,160 / 624 / 72,622 um2    3,913 / 588 / 68,225 um2
Basis: one-stage product, new slots, 32 bits   kept      4,160 / 624 / 72,622 um2    3,807 / 500 / 62,135 um2
Mixer: shared eps, 27-bit steps, one adder     kept      9,056 / 962 / 136,205 um2   8,450 / 892 / 127,790 um2
Mixer: one sine table read twice               dropped   8,450 / 892 / 127,790 um2   8,125 / 880 / 124,053 um2
Regenerator: taps by period, short factor,     kept      4,377 / 550 / 70,463 um2    3,837 / 439 / 59,235 um2
products into their sums
Regenerator: position_hold from next_position  dropped   wrong on a delay write      -
                                                         while not aligned
Regenerator: symbol read late from the window  dropped   a branch that no bench      -
                                                         run reaches
Intake: full flag in place of the count        kept      321 / 88 / 7,763 um2        289 / 80 / 7,118 um2
Output: accumulators at their exact width      kept      1,268 / 206 / 23,406 um2    1,236 / 202 / 22,944 um2
Delay line: held SRAM output, write in slot 0  kept      760 / 264 / 20,810 um2      595 / 216 / 16,935 um2
Sequencer: shorter wait counters               dropped   no bit is constant or a     -
                                                         copy
=============================================  ========  ==========================  =========================

The shared sine table saves 134 more cells in the flat netlist, but it removes
the cosine register whose mutant the project proves equivalent (NLIC releases,
Release 1.1), and the targets were met without it. The two tap options marked
"not made" would have changed the tap's ports in cycles that no reader uses,
which this release did not allow itself.

Each rewritten piece of arithmetic was also checked outside the repository
against release 1.1's unit: the basis products and clips and the mixer's
27-bit steps exhaustively, the regenerator's timing index over all 2^34
cases, the tap's products and step over corner and 10^8 random operands, and
each unit beside its release 1.1 copy in lock step under random inputs
(200 million cycles for the tap, 16 million for the regenerator, 32 million
for each mixer head, 16 million for the basis). Each of these checks was seen
to fail on deliberately broken copies. An equivalence proof of a whole
rewritten unit against its release 1.1 form was tried once, on the
regenerator: it gave no answer after 900 s with 3,420 compare points open, so
none is claimed.

Before and after
----------------

Release 1.1 is the RTL of commit ``9d5978a`` and release 2.0 that of
``890bdb3``, both by ``make synth`` and ``make size-table``.

==============================  ==========  ==========  ======
Flat netlist                    1.1         2.0         Change
==============================  ==========  ==========  ======
Cells                           59,894      47,457      -20.8%
Flip-flops                      6,548       5,357       -18.2%
Standard cells, um2 (scan)      906,759     729,636     -19.5%
==============================  ==========  ==========  ======

=========================  =================  =================  ======
Unit (modules apart)       1.1 cells / um2    2.0 cells / um2    Area
=========================  =================  =================  ======
Regenerators (4)           21,732 / 339,406   15,252 / 237,285   -30.1%
Kernel taps (2)            15,055 / 184,546   12,893 / 163,082   -11.6%
Mixer and NCO              11,364 / 162,069   9,125 / 131,661    -18.8%
Combiner and basis         4,519 / 75,185     4,099 / 64,343     -14.4%
Registers                  2,873 / 53,726     2,816 / 53,910     +0.3%
Intake (4)                 1,476 / 31,932     1,356 / 29,134     -8.8%
Output                     1,346 / 23,766     1,319 / 23,373     -1.7%
Composite delay            827 / 21,402       665 / 17,470       -18.4%
Sequencer                  771 / 14,463       763 / 14,411       -0.4%
AHB-Lite slave             306 / 7,426        304 / 7,415        -0.1%
Other                      186 / 1,698        181 / 1,773
Total                      60,455 / 915,618   48,773 / 743,857   -18.8%
=========================  =================  =================  ======

==========================================  =================  =================
Kind (modules apart)                        1.1 cells / um2    2.0 cells / um2
==========================================  =================  =================
Carry-save registers                        1,184 / 75,189     0 / 0
Multiplier product and result registers     559 / 35,499       822 / 52,200
Operand registers                           755 / 47,946       761 / 48,327
Coefficient registers                       216 / 13,717       216 / 13,717
History and window registers                1,864 / 118,371    1,730 / 109,862
Control and other registers                 1,970 / 125,103    1,828 / 116,085
ROMs                                        2,402 / 20,759     2,442 / 20,846
Multiplier arrays and other logic           51,466 / 478,256   40,943 / 382,100
Clock gates and ties                        39 / 778           31 / 720
==========================================  =================  =================

By kind the registers fell from 6,548 to 5,357: the 1,184 carry-save
flip-flops are gone, product and result registers went from 559 to 822
because resolved products now stand where partial sums stood, operand
registers stayed at about 760, and history, window and control registers lost
about 280 between them. Logic fell from 53,900 cells to 43,400. Release 2.0's
products are written as products, so its split between multiplier arrays and
other logic is not comparable with release 1.1's.

Outline and floorplan
---------------------

The RTL was frozen at ``890bdb3`` and the outline derived from its netlist by
``flow/floorplan.py`` at 50% starting utilization: die 1792.32 by 1122.66 um
(2.012 mm2, 1.60:1) in place of 1929.12 by 1209.6 um (2.333 mm2), with the
same pin groups, edges and order and the same SRAM arrangement placed again
(NLIC specification, RTL freeze). ``runs/layout-2.0.png`` and
``runs/placement-2.0.png`` are drawn by ``make pictures`` from the routed and
placed DEF of that layout. Global routing ends with two gcell edges
over their adjusted capacity and none short of tracks, and the detailed router
ends with no violation.

Flow figures
------------

The flow's own timer, slow and fast corners with 5% derates and the clocks'
uncertainty, on commit ``d496e75``. The placed figure after setup repair is
``make place``'s report of that repair, which the release build of
``804c16f`` gave the same, since the two commits differ only in documents and
the open list:

=========================================  ========  ========  =========
Stage                                      WNS (ns)  TNS (ns)  Hold (ns)
=========================================  ========  ========  =========
Placed, ideal clocks, before repair        -1.028    -82.479   -0.632
Placed, after setup repair                 +0.558    0
Clock tree                                 +0.226    0         +0.100
Global route                               +0.292    0         +0.100
Routed, extracted                          +0.304    0         +0.053
=========================================  ========  ========  =========

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` ran on commit ``804c16f`` from a
clean checkout with an empty build folder, and the whole sign-off with the
kit's extra DRC rules ran on the same commit in a second clean checkout (NLIC
releases, Release 2.0). The whole run gave SIGNOFF PASS nlic, 31 passed, its
DRC with the extra rules passing in 3,756 s, and every own check passed. The
two builds' routed DEF are byte-identical. The release run's report ends::

    PASS  drc          3 of 3 items passed, 609 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 44 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nlic: 31 passed; not applicable: lock, frozen, levels
    scan_shift: PASS
    fourstate: FOURSTATE PASS: 135 checks
    compliance: PASS
    targets: PASS

==========================================  ================  ================
Figure                                      Release 1.1       Release 2.0
==========================================  ================  ================
Synthesized cells                           59,894            47,457
Routed standard-cell area, um2              738,875           531,696
Die area, um2                               2,333,464         2,012,166
Placed cells, with the tree and repair      68,939            53,590
Setup slack, func, slow, ns                 +0.165            +0.219
Hold slack, func, fast, ns                  +0.036            +0.047
Setup and hold slack, shift, ns             +0.248, +0.052    +1.347, +0.085
Clock skew over all registers, ns           0.459             0.167
Static IR drop, worst rail                  0.47%             0.36%
Power, workload, typical corner, mW         71.51             54.71
Wire length, um                             2,774,370         2,254,408
==========================================  ================  ================

``make paths`` on the routed database puts the worst setup path, at +0.304 ns
on the flow's own timer, from the mixer's ``x_q`` through the basis's
one-stage 17x17 product into ``u_basis.u_multiplier_b.product``, 33 cells and
6.53 ns of data time. The taps' multiply stage follows at +0.310 ns and the
regenerators at +0.372 ns. ``make clock-tree`` gives the ``clk`` registers
an insertion of 1.124 to 1.282 ns at the slow corner (skew 0.158 ns), with
562 buffers, 409 inverters and 21 clock gates, 10 to 13 levels from the
port. The SRAM clock pins arrive 0.382 ns ahead of the registers' mean.


What was not checked
--------------------

No proof of equivalence between release 2.0's RTL and release 1.1's was
obtained. Bit-exactness rests on every run of the locked bench, which compares
the output stream and the coefficients with the model, and on the unit checks
above, which ran outside the repository and are not kept.
