Yield rule compliance
=====================

``make compliance`` measures the three yield rules on the routed DEF with
``scripts/compliance.py``. This record is from the routed DEF of the closure
run (Closure run), where ``make signoff`` ran it after the sign-off command:
366,079 components with fill, 65,513 nets, 65,510 of them with wires (the other
three are supply or constant nets without routing). All three rules are met.

The script reads the technology LEF that the layout was made with (the run-time
copy of the kit), the cell and SRAM LEFs, and the clock ports from
``design.json``. A line it cannot parse, a via it cannot find, or a rule with
nothing to measure is a failure.

Results
-------

=================================  ============================  ========
Rule                               Measured                      Result
=================================  ============================  ========
Padding, one free site each side   13,682 instances, 0 sides     pass
                                   without a free site
No shape on a reserved track       38,623 Metal5 shapes, 0 too   pass
                                   near a reserved track
Clock above the leaves on Metal4   98.40% of 64,716 um on 295    pass
and Metal5                         nets
=================================  ============================  ========

Padding counts the instances of the 19 masters with five or more signal pins
and the distance to the nearest cell on each side in its row. Fill and decap
cells count as free sites, and so does the end of a row.

The reserved tracks lie at y = 8.19 + 1.26 k um, counted from the die's origin.
Each of our Metal5 shapes must keep the technology LEF's Metal5 spacing
(0.21 um, or 0.24 um for a shape wider than 0.39 um and longer than 1 um) from
a 0.20 um chip wire on every reserved track. The router's Metal5 tracks leave
the reserved ones out, and a Metal5 blockage over each reserved track stops its
jogs across them, so no signal wire comes near. The grid's straps and pads keep
0.24 and 0.22 um.

The clock nets are traced from ``clk`` and ``hclk`` through buffers, inverters
and clock gates. A net is a leaf net when it reaches a register or SRAM clock
pin. Of the 1,125 clock nets, 295 are above the leaf level:

=========  ===========
Layer      Length (um)
=========  ===========
Metal2     420.4
Metal3     617.4
Metal4     31,236.2
Metal5     32,442.4
=========  ===========

The Metal2 and Metal3 wire is the pin access of the tree's buffers and gates.

The report's lines::

    Padding: 13682 instances of the 19 masters with 5 or more signal pins, 0 sides without a free site
    Reserved tracks: y = 8.190 + 1.26 k um, chip wire 0.20 um, Metal5 spacing 0.21 um and its table;
      38623 shapes of ours on Metal5, 0 too near a reserved track
    Clock layers: 1125 clock nets from clk hclk, 295 above the leaf level, 64716.4 um of wire on them
      on Metal4 and Metal5: 98.40%, at least 95% needed
    compliance: PASS

An earlier routed DEF, from the first pass to GDS, failed two rules (2,318
Metal5 jogs too near a reserved track, and 94.71% of the clock wire above the
leaves on Metal4 and Metal5). The Metal5 blockages over the reserved tracks and
the clock layer range in the yield rules script followed from it (Runs, First
pass to GDS).

Checks on a bad input
---------------------

Each rule was seen to fail on a copy of a DEF with one fault, and the clock
rule to pass on a copy in which it is met. None of these copies is kept.

===================================================  ==========================================
Copy                                                 Result
===================================================  ==========================================
Placed DEF, one ``sg13g2_a221oi_1`` moved against    padding fails, 2 sides without a free site
its west neighbour
Placed DEF, one SRAM strap moved 0.10 um north       reserved tracks fail, 0.14 um where 0.24
                                                     is needed
Placed DEF, no clock tree                            clock layers fail, no net above the leaves
Routed DEF, Metal2 and Metal3 clock wires above the  clock layers pass, 99.93%
leaves renamed Metal4
===================================================  ==========================================

Not measured
------------

Metal5 shapes inside the SRAMs are the kit's and are not counted. The reserved
tracks are checked against our own DEF only. The chip's fill and its wires are
not part of this database.
