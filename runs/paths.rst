Worst paths of the closure layout
=================================

These excerpts come from ``make paths`` on the routed database of the closure
run (Closure run), whose database is byte-identical to that of every build of
the same flow inputs. Each mode and corner was timed in a session of its own,
with parasitics extracted from the layout and the clocks propagated. A path
lists its start, its end, its slack and the stages that take the largest share
of its data time, in ns. The full reports are in ``build/reports/paths/``.

Our own timer reads hold 19 ps better than the sign-off command at the fast
corner (+0.055 against +0.036 ns on the same path) and setup 55 ps better at the
slow one (+0.693 against +0.638 ns on the same path). On the address crossing
the gap is larger: sign-off reads +0.732 ns (data arrival 6.437 ns) where our
timer reads +1.129 ns (6.040 ns), in both modes. The two reports take the same
cells, and every stage is slower in sign-off's, because sign-off times the slow
corner with maximum RC (its wire capacitance is 404 pF at the slow corner, 361 at
the typical one and 318 at the fast one), while our scripts extract with the
kit's single, nominal rules. On this path ``fanout1537`` drives 68.7 fF in
sign-off's report and 63 fF in ours. The crossing runs 2 mm, so the wire scaling
costs it 0.40 ns, while the tap path, with 624 um of wire, loses 55 ps. Sign-off's
figures are the ones that count, and they are in the closure run's record.

Functional mode, setup
----------------------

The three worst setup paths at the slow corner start at one operand register of
tap 1 and end on bits 26, 25 and 24 of the same partial product::

    Setup 1, slow corner: slack +0.693 ns (clk, setup)
        from g_tap[1].u_tap.ri_high[0]$_DFF_PP0_/Q
        to   g_tap[1].u_tap.partial_im_high[26]$_DFF_PP0_/D
        data 6.221 ns: 35 cells 6.214, wires 0.006 ns over 624 um, clock at launch 1.466 and capture 1.328 ns
         0.473   8%  sg13g2_sdfrbpq_1 g_tap[1].u_tap.ri_high[0]$_DFF_PP0_ clock to Q, fanout 5
         0.339   5%  sg13g2_nand2b_1 _054551_ B to Y, fanout 3
         0.351   6%  sg13g2_or4_1 _103738_ C to X, fanout 2
    Setup 2: +0.699 ns to partial_im_high[25], the same start and stages
    Setup 3: +0.727 ns to partial_im_high[24], the same start and stages

What limits them is logic depth, not wire or a mux. The multiplier's second stage
forms two 18x9 signed products and adds them to 28 bits in one cycle, 35 cells
with none above 8% of the time. The operand is already registered. The launching
register is also clocked 0.14 ns after the capturing one. To gain 10% (about
0.6 ns) we would change the RTL: recode the 9-bit operand bytes in radix 4, which
halves the partial-product rows, or keep the sum of the two products in
carry-save form and move its final add into the next stage, whose endpoints have
0.88 to 0.94 ns of slack. Resizing alone would give about 0.15 ns. The
regenerators' shaping multipliers (+0.762), the mixer's rotation (+0.751) and the
output error (+0.774) come right behind, so a 10% faster clock needs the same
change in those units too.

Setup slack by unit at the slow corner (endpoints within 1 and 2 ns of zero)::

    unit                           worst under 1 ns under 2 ns
    g_tap[*].u_tap                +0.693        187        395
    u_mixer.u_rotation_q          +0.751          2         12
    g_carrier[*].u_regen          +0.762         44        140
    u_output                      +0.774         14         65
    u_basis.u_multiplier_b        +0.791          9         27

Functional mode, hold
---------------------

::

    Hold, slow corner: slack +0.138 ns (clk, hold)
        from u_delay.pair[24]$_DFFE_PP0P_/Q
        to   u_delay.g_bank[1].u_sram.u_macro/A_DIN[24]
        data 0.555 ns: clock to Q 0.371 (67%), sg13g2_buf_16 load_slew1611 0.170 (31%)
        clock at launch 1.298 and capture 0.699 ns
    Hold, fast corner: slack +0.055 ns (clk, hold)
        from g_carrier[2].u_intake.skid_phase[0][3]$_DFFE_PP0P_/Q
        to   g_carrier[2].u_intake.u_history.u_macro/A_DIN[3]
        data 0.279 ns: clock to Q 0.181 (65%), sg13g2_buf_2 load_slew1381 0.095 (34%)
        clock at launch 0.585 and capture 0.546 ns

Both end on an SRAM data input, whose hold time is long (1.008 ns at the slow
corner, 0.244 ns at the fast one). The delay SRAMs are clocked 0.6 ns before
their launching registers, which covers most of it. The history SRAM of
carrier 2 sits at level 11 of the tree and is clocked only 0.04 ns ahead of its
launching register, and its path is clock-to-output and one slew buffer, with
no hold cell. The flow repaired hold with a margin of 0.1 ns on estimated
parasitics, and 0.036 ns was left after extraction at sign-off. To gain 10% we
would raise the hold margin on the SRAM inputs to about 0.15 ns, or clock the
history SRAMs earlier: their read capture (+1.17 ns) and their enable (+1.43 ns)
have setup slack to give.

Scan shift mode
---------------

::

    Setup, slow corner: slack +14.933 ns (clk, setup)
        from rst_n
        to   g_tap[1].u_tap.g_order[2].u_gate_re.u_cell/GATE
        data 4.103 ns: 19 cells over 1871 um, load_slew buffers of 0.27 to 0.35 ns each
    Hold, fast corner: slack +0.096 ns (clk, hold)
        from scan_in[2]
        to   g_tap[0].u_tap.partial_im_low[9]$_DFF_PP0_/SCD
        data 0.092 ns: scan_in_buffer_2 0.086 (93%); clock reference 0.593, capture 0.642

The worst setup figure that sign-off gives for shift mode is the address
crossing (+0.732 ns), whose maximum delay is the same in both modes. Among
clocked paths, in shift ``test_mode`` takes ``rst_n`` round the reset synchronizer, so the
reset's fan-out of 19 small buffers sets the setup path, with 15 ns to spare.
The shift hold path is the port's input buffer alone into the first flip-flop
of chain 2, which is clocked 0.05 ns after the mean arrival that the port delay
counts from. A delay cell on ``scan_in[2]``, as the flow put on three other
scan inputs, or a first flip-flop nearer the west edge would gain 10%.

Port groups against their budgets
---------------------------------

Functional mode, setup at the slow corner and hold at the fast one. The budget
is the port delay of the specification, so the data time must stay under the
period less the budget and the uncertainty.

========  ======  =====  ======  ======  =====  ======
Group     Inputs                 Outputs
--------  ---------------------  ---------------------
Ports     Budget  Setup  Hold    Budget  Setup  Hold
========  ======  =====  ======  ======  =====  ======
comp\_    3.0     2.250  0.237   3.0     3.337  0.212
dec*      3.4     1.244  0.122   3.4     2.707  0.202
clean\_   3.0     1.248  0.314   3.0     3.096  0.208
AHB       10.0    5.592  0.120   10.0    7.991  0.248
========  ======  =====  ======  ======  =====  ======

The tightest input is ``dec1_valid``, which drives the skid buffer's write
enables through and4, o21ai and a nand2 at fan-out 7, about 300 um above the
pins (2.18 ns used of 3.89). Placing the intake's skid registers by the south
pins, or a stronger enable fan-out, would gain 10%. ``clean_ready`` (+1.248)
drives 0.12 pF across 600 um into the output-sample status counter in the same
cycle, and counting a registered accept one cycle later would free it.
``comp_valid`` (+2.250) feeds the frame-start decision 220 um from its pin.
The outputs are limited by the distance from their flip-flop to the pin, up to
1 mm for ``dec0_ready`` through a 1x output buffer (0.605 ns). A 4x buffer, or
a copy of the flip-flop at the pin, would gain 10%. On the AHB side,
``ahb_haddr[4]`` (+5.592) travels about 1.8 mm through repeaters to the
address decode near the register file and back to the slave's address register
at the west edge. Loading the address register without the decode, or placing
the decode by the pins, would shorten it. ``hresetn`` has +7.226 ns of recovery
and +0.513 ns of removal.

Clock-domain crossings
----------------------

Each crossing is bounded by a maximum delay of 7.5 ns. Functional mode, slow
corner:

============  ======  ===============================================================
Crossing      Slack   Path
============  ======  ===============================================================
request       +6.936  ``u_ahb.request`` to ``u_regs.u_request_sync.stage``, 32 um
acknowledge   +6.839  ``u_regs.acknowledge`` to ``u_ahb.u_acknowledge_sync.stage``
core_ready    +6.841  ``u_regs.core_ready`` to ``u_ahb.u_core_ready_sync.stage``
address       +1.129  ``u_ahb.address[3]`` to ``u_regs.read_data[2]``, 19 cells, 2 mm
write         +2.467  ``u_ahb.write`` to ``u_regs.g_carrier[0].carrier_freq[20]``
write_data    +3.643  ``u_ahb.write_data[3]`` to ``u_regs.g_carrier[3].carrier_freq[3]``
read_data     +6.273  ``u_regs.read_data[5]`` to ``u_ahb.ahb_hrdata[5]``
============  ======  ===============================================================

The three levels go straight into their synchronizers, so only clock-to-output
counts. The address is the tightest: it selects the register file's read mux,
19 cells over 2 mm, whose largest stage is an o21ai_1 driving a 280 um wire
(0.881 ns). Buffering the long wires of the read mux, or registering the mux
halfway at the cost of one ``clk`` cycle before the acknowledge, would gain 10%.
The write level starts at the west edge, 620 um from the write-enable decode,
and its and2 and and3 enables at fan-out 6 take about 0.6 ns each. Placing the
slave's payload registers next to the register file would help it and the
write data, whose fan-out uses 1x buffers and inverters.

Hold repair
-----------

The flow repaired hold after the clock tree (82 buffers) and after global
routing (37), 119 in all, by its logs. The final database holds 122 hold buffers
and delay cells: 94 buffers and 28 ``sg13g2_dlygate4sd*`` cells, three of them
from slew repair. 113 protect SRAM inputs against the SRAMs' long hold times::

      64  u_delay.pair Q            to delay SRAM A_DIN (4 also feed a gate or a scan input)
      22  skid_phase Q              to history SRAM A_DIN
      20  address logic             to history SRAM A_ADDR
       7  skid_symbol Q             to history SRAM A_DIN
       9  others: 4 between the stages of the request, acknowledge, core-ready and
          reset synchronizers, 3 on scan inputs, 1 after the history write
          pointer and 1 between two gates

The buffers between synchronizer stages take some of the settling time of the
first stage, about 0.1 ns of a 7.5 or 20 ns period, which leaves the crossings'
resolution time practically unchanged.
