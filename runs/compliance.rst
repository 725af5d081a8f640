Yield rule compliance
=====================

``make compliance`` measures the three yield rules on the routed DEF with
``scripts/compliance.py``. This record is from the first routed database of the
full design, the flow's ``6_final`` stage (364,952 components with fill, 66,478
nets, 66,475 of them routed). The DEF was copied out of the flow's results as
soon as it was written, because the flow was still being extended at the time,
so the figures belong to that copy and not yet to a ``make signoff`` run.

The script reads the technology LEF that the layout was made with (the run-time
copy of the kit), the cell and SRAM LEFs, and the clock ports from
``design.json``. A line it cannot parse, a via it cannot find, or a rule with
nothing to measure is a failure.

Results
-------

=================================  ==========================  ========
Rule                               Measured                    Result
=================================  ==========================  ========
Padding, one free site each side   13,684 instances, 0 misses  pass
No shape on a reserved track       45,719 Metal5 shapes,       fail
                                   2,318 too near
Clock above the leaves on Metal4   94.71% of 79,694 um         fail
and Metal5                         on 793 nets
=================================  ==========================  ========

Padding counts the instances of the 19 masters with five or more signal pins
and the distance to the nearest cell on each side in its row. Fill and decap
cells count as free sites. An earlier detailed route of the same flow had three
antenna diodes placed against padded cells::

    _104257_ (sg13g2_a221oi_1) at (551.04, 400.68) has 0.00 um to ANTENNA_30 on its west
    _101454_ (sg13g2_a22oi_1) at (1542.24, 139.86) has 0.00 um to ANTENNA_42 on its east
    _091671_ (sg13g2_a22oi_1) at (249.12, 423.36) has 0.00 um to ANTENNA_55 on its east

The reserved tracks lie at y = 8.19 + 1.26 k um, counted from the lowest row
at 7.56 um. Each of our Metal5 shapes must keep the technology LEF's Metal5
spacing (0.21 um, or 0.24 um for a shape wider than 0.39 um and longer than
1 um) from a 0.20 um chip wire on every reserved track. The power grid's straps
and pads all keep it, at 0.24 and 0.22 um. Every miss is a short signal jog
that runs north-south on Metal5, against the layer's direction, across a
reserved track::

    _000060_: Metal5 (940.700, 1061.030) (940.900, 1062.070) crosses the reserved track at y = 1061.550 um
    _000087_: Metal5 (148.220, 1059.770) (148.420, 1061.230) crosses the reserved track at y = 1060.290 um
    _000152_: Metal5 (1805.660, 1071.110) (1805.860, 1072.150) crosses the reserved track at y = 1071.630 um

The tracks that the router is given keep its east-west wires off the reserved
tracks, but they do not stop jogs across them. The router needs a blockage on
Metal5 over every reserved track, 0.20 um plus the spacing on each side.

The clock nets are traced from ``clk`` and ``hclk`` through buffers, inverters
and clock gates. A net is a leaf net when it reaches a register or SRAM clock
pin, and the 793 others are above the leaf level:

=========  ==========
Layer      Length (um)
=========  ==========
Metal2     1,961.9
Metal3     2,253.6
Metal4     36,715.1
Metal5     38,763.8
=========  ==========

That gives 94.71% on Metal4 and Metal5, against at least 95%. The Metal2 and
Metal3 wire is the pin access of the tree's buffers and gates.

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
