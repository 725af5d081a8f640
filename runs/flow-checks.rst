Flow checks on a bad input
==========================

Before the RTL was complete, the flow through global placement was run on a
throwaway design with the block's ports and its six SRAMs, kept only under
``build/``, to see each check of the flow fail once. The SRAMs were placed on
top of each other, and the power grid was the platform's, which does not connect
the SRAMs' supply pins.

``make check-flow`` failed as it should::

    check-flow: macro g_delay\[0\].u_sram R0 illegal: overlaps g_hist\[0\].u_sram, ...
    check-flow: supply: unconnected g_delay\[0\].u_sram/VSS!
    check-flow: supply: unconnected g_delay\[0\].u_sram/VDD!
    ...
    check-flow: FAIL, 24 problems

The equivalence check was seen to fail the same way: one NAND gate of the
placed netlist replaced by an AND gate gave ``NOT-EQUIVALENT (exit 1)``, with
the gate named as the suspect, while the unchanged netlist passed.

A second run took the output delays of the cleaned composite out of the
functional constraints and added an exception on an instance that does not
exist. The check then failed on both::

    check-flow: constraints: Warning: There are 25 output ports missing set_output_delay.
    check-flow: constraints: Warning: There are 25 unconstrained endpoints.
    check-flow: 1_synth.log: [WARNING STA-0349] instance 'u_nothing.here*' not found.
    check-flow: 1_synth.log: [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.

The floorplan check judges the starting utilization on the floorplan database,
scan flip-flops in and before any repair buffer, and reports the placed figure
beside it. On the first full-size floorplan it read 50.2% at the start and
52.6% placed. A copy of the floorplan DEF with every ``sg13g2_inv_1`` turned
into ``sg13g2_inv_16`` failed it, with exit 1::

    check_floorplan: MISS starting utilization 58.9%, target 50% +- 2.5
