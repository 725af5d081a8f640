First whole sign-off
====================

``make signoff`` ran on the layout built from commit ``9f008ae`` (run 6 of the
runs table), with ``signoff run signoff/nlic.toml``, both modes and all three
corners. It ended with SIGNOFF FAIL on four checks. Every layout, timing and
deck check passed, DRC with the kit's main and extra rules included.

=============  =======  ==================================================
Check          Verdict  Lines of the report, and what followed
=============  =======  ==================================================
structure      fail     ``3 unread inputs not listed``: ``ahb_haddr[1:0]``
                        and ``ahb_htrans[0]``, which a word-only slave
                        never reads. Listed under ``[[allow]]`` with the
                        reason (commit ``33d5908``).
coverage       fail     lines 89.3%, branches 84.9% with one bench run
                        listed. With all eleven runs and new tests: 100%
                        and 100% (``--only`` run below).
mutants        fail     24 of 30. After new tests: 29 of 30 and 19 of 20.
record         error    no ``runs/signoff.csv`` yet; written by the
                        ``--record`` run below.
everything     pass     slack, clocks, electrical, sdc, constrained,
else                    exceptions, corners, parasitics, equiv, rtl,
                        crossings, gatesim, placement, macros, grid,
                        routing, antenna, power, ir, drc, lvs, goals
=============  =======  ==================================================

Figures of that run: setup slack +0.638 ns (func, slow corner), hold slack
+0.036 ns (func, fast corner), clock skew 0.104 ns, port skew 0.055 ns,
power 68.2 mW on the workload, static drop 0.47% (VSS), 0 router and 0 DRC
violations, 65,256 placed cells, utilization 52.8%.

The checks that failed were run again on the current tree with
``signoff run signoff/nlic.toml --record --only
structure,coverage,mutants,placement,slack,power,ir,size``, which passed all
eight and wrote ``runs/signoff.csv``. A whole run after these changes has not
been made, so the design is not signed off.

The project's own compliance report on the routed DEF of the same layout
passed all three yield rules: 0 of 13,682 padded instances without a free
site, 0 of 38,623 Metal5 shapes near a reserved track, and 98.40% of the
clock wire above the leaf level on Metal4 and Metal5.
