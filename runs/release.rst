First release run
=================

This run checked the closure layout against the sign-off command's release
bars before the views were committed and the faults were planted. The release
itself is described in NLIC releases, Release 1.0.
``make signoff SIGNOFF_ARGS=--release`` ran from an empty build folder on
commit ``82639cb``, and ``make views`` after it on the same build. The release
run leaves out the kit's extra DRC rules at this size, and allows nothing on
the pending lists. The closure run, whose layout is byte-identical, ran them
and passed.

::

    PASS  drc          3 of 3 items passed, 540 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift: PASS
    fourstate: FOURSTATE PASS: 135 checks (exit 0, build/checks/fourstate/run.log)
    compliance: PASS
    targets: PASS

The record check compared the run's main figures with ``runs/signoff.csv`` and
found all 16 within 2%. ``make signoff`` took 12 minutes and ``make views``
one more.

Hand-off views
--------------

``make views`` builds them into ``build/views/`` from the routed database. The
integration notes (Hand-off views) say what each one is and how it was checked.
Its two checks printed::

    pin order: PASS, 151 south and 106 west pins of build/views/nlic_pins.csv in the interface's order
    views: PASS, 43 ports (257 bits) alike in LEF, netlist and 3 Liberty models (491 arcs each);
      arcs as the SDC asks, 11 bits without arcs as listed; port slack of model against flat netlist:
      nlic_slow.lib 483 checks from -8.6 to +0.5 ps, nlic_typ.lib -4.5 to +0.5 ps, nlic_fast.lib -2.8 to +0.4 ps

The views of this build and of the closure run's build are byte-identical,
apart from the dates in the GDS:

=================  ==============  ======
View               SHA-256, first  Size
                   12 digits
=================  ==============  ======
nlic.lef           db93c68c9f2e    212 kB
nlic.v             b80ca385c49a    7.8 MB
nlic_pg.v          30d37ef4efa1    9.6 MB
nlic_slow.lib      5964eaffd828    828 kB
nlic_typ.lib       b8b3012e0952    836 kB
nlic_fast.lib      f65f6b1036ef    836 kB
nlic_slow.spef     2d982f244550    77 MB
nlic_func.sdc      8f4c990e9a58    100 kB
nlic_shift.sdc     f57e8189c81a    100 kB
nlic_pins.csv      c6c80b769590    12 kB
=================  ==============  ======

The rule script is ``flow/rules.tcl``, which applies the yield rules to a
run-time copy of the kit, and its compliance report on the routed database is
Yield rule compliance: all three rules met.

What the release leaves open
----------------------------

No chip-level run has read the views. The cell count is about twice the plan's
estimate, fifth-order cancellation adapts slowly at the specified number
formats, the phase loops take 15,000 to 20,000 samples to lock, and two mutants
survive that the bench cannot tell apart at the ports. The README lists the
same items.
