NLIC releases
=============

Each release of the NLIC block that chip integration takes has a section here,
the newest first. A release is named by its commit.

Release 4.1
-----------

Release 4.1 is release 4.0 with two mends, built again from RTL as commit
``855f627`` and laid out by release 4.0's flow, with ``clk`` at 6.667 ns.
The sequencer marks a carrier lost once its frame has waited ``TIMEOUT``
periods or more in a row, so a ``TIMEOUT`` written or lowered while a frame
already waits longer acts at once (NLIC specification, Carrier loss), and
core-ready stays low for 24 ``clk`` cycles after a core reset, so a transfer
that a short reset cuts ends with ERROR and no effect (NLIC interface,
Resets). Everything else at the ports and registers is release 4.0's, ``ID``
0x4E4C0003 included, so software cannot tell the two releases apart by
``ID``. The outline, pins, pin order, SRAM places, reserved Metal5 tracks,
power grid, feed points and the 495 spares in 45 groups are release 2.1's.
Release 4.1 is signed off: its release run from a clean checkout gave SIGNOFF
PASS, with the drawn mutants caught 26 of 30 times by the sign-off bench
alone, now that the ``reenable`` run disables every carrier in the period of
its last frame.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, clean        SIGNOFF PASS nlic, 31 passed, lock, frozen and
checkout of ``855f627``, make  levels not applicable, with mutants (26 of 30 and
signoff with ``--release``     18 of 20 by the sign-off bench alone), record 19 of
(run 56)                       19, rebuilt 8 of 8, goals 9 of 9, faults 8 of 8 and
                               DRC (main rules) passed; build, sign-off, own checks
                               and views in 41 minutes
Own checks, same run           scan shift through eight chains (793 or 794
                               flip-flops on each ``clk`` chain, 85 on ``hclk``),
                               SRAM input taps (226), shadow-logic faults (4,721
                               of 4,728 detected, 7 proved redundant), four-state
                               run (140 checks), compliance, targets and hand-off
                               views passed
Sign-off record run, every     28 passed, design failed on fourteen bench runs
check but DRC and mutants, on  (mended by chaining two, ``7181730``); its figures
the layout of run 53 (run 54)  are ``runs/signoff.csv``, which the release run
                               matched (record 19 of 19)
DRC with the kit's extra       ``signoff run --only drc`` on run 53's GDS, which
rules (run 57)                 differs from the release build's only in its date
                               records: drc 3 of 3 passed with the extra rules,
                               6,523 s
Lock, working checkout         ``signoff lock``: LOCK PASS
CI, ``.ci/run`` on a clean     6 passed, 0 failed, in 6 minutes
clone of ``855f627``
Rebuild of release 4.0, clean  SIGNOFF FAIL nlic, 30 passed, failed mutants, as
checkout of ``b13a313``        its own release run; record 19 of 19; own checks
(release run)                  passed; routed DEF byte-identical to release 4.0's
                               (``f622cc12...39ce``)
=============================  ====================================================

The release run's routed DEF (SHA-256 ``7bb5cfba...3e2c``) equals that of
run 53 in the working checkout.

Hand-off views
~~~~~~~~~~~~~~

``views/4.1/`` holds the views that the ``rebuilt`` check holds equal to each
build's. The pin list is byte for byte release 4.0's and 2.1's, and the
abstract differs from release 4.0's only in the pins' antenna areas, which
follow the routing. Sizes are in bytes, and the checksums are SHA-256 of the
release build of ``855f627``, whose committed views equal ``views/4.1/`` byte
for byte.

================  =========  ==========  ================================================================
View              Committed       Bytes  SHA-256
================  =========  ==========  ================================================================
nlic.gds          no         77,611,022  ea255d3248098614849c475f92a1f6a055bf38749ae29f9726c1762bd0df3f30
nlic.lef          yes           215,933  ba9d251b18b5355b14ee605c7ceea93d49c82232cb2bf74c3185d6df503a176e
nlic.v            no          7,338,908  d5c0a945a4ba4e65bbf86d8c64698d019fbf035a356f0daa53c359d7e8d4a5ab
nlic_pg.v         no          9,098,084  d7a2a26178938529b04dca52aec123ce5cabfddd01bdc76b510f25fb643b5d55
nlic_slow.lib     yes           844,682  c398020dd6286c3211cd62810ad049e40b5f7c0d54c35430abd7969e8429888e
nlic_typ.lib      yes           847,453  8c2350b298c6192cd940dbbb30fc0373a6db90df0a5d7d715ee79719623c34d1
nlic_fast.lib     yes           860,059  cae00cb9c5f15d166c562b7653561d1daa4960e9543d81291a8047fad3f6d06c
nlic_slow.spef    no         76,408,838  a95a59d2a1c1f89e15cefac7479b66ed7cc69d2d53672dd3f31bcbf0c76f156a
nlic_typ.spef     no         76,408,833  adccbb667f91a0a8789633be91d5a5bd791c4ec534b23e742af6203edde0f3d2
nlic_fast.spef    no         76,408,834  a3e85705a9ecb3f4976c72b346eed63a685902df42699d473624508ef48bbe19
nlic_func.sdc     yes             6,426  5513472f803b1a5efcad3c9c19778a646eaa59b6525acf6a956be559a08293a0
nlic_shift.sdc    yes             4,776  6a77fef96d64e08bbf8f50cdedc18ed22a5075a24b1f25d96c008e2eab47a0cf
nlic_capture.sdc  yes             5,104  4e80374aedbfdfb2097f73e97580a861befab1822c7037b8e1d9b4f6d0daa303
nlic_pins.csv     yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
================  =========  ==========  ================================================================

The views check passed: the 483 port checks of each model lie within
-2.0 to +0.8 ps (slow), -2.2 to +0.6 ps (typical) and -1.6 to +0.3 ps (fast)
of flat timing in the release run, and the pin order check passed on 151
south and 106 west pins.

Targets
~~~~~~~

Every target of release 1.0 holds, and every goal of release 4.0's
configuration, which release 4.1 keeps. The figures are those of the release
run.

==============================================  ===================  ===================
Target                                          Release 4.1          Release 4.0
==============================================  ===================  ===================
``clk`` period                                  6.667 ns             6.667 ns
Power, workload, typical (at most 54.6 mW)      46.73 mW             46.91 mW
``workload_energy_nj``                          60,232               60,455
Synthesized cells (at most 55,200)              51,525               51,323
Routed cell area (at most 911,300 um2)          842,611 um2          843,625 um2
Standard-cell area (at most 631,600 um2)        588,403 um2          589,417 um2
Die area (at most 2,056,197)                    2,056,196 um2        2,056,196 um2
Setup, func, slow                               +0.090 ns            +0.274 ns
Hold and removal (``hold_slack_ns``)            +0.072 ns            +0.059 ns
Shift and capture setup, slow                   +1.246 ns, +1.246    +1.167 ns, +1.167
                                                ns                   ns
Port-register skew, func, slow, ``clk``         0.074 ns             0.134 ns
Crossings and ``rst_n``, longest bound          6.6 ns               6.6 ns
Static IR drop                                  0.36%                0.34%
Throughput (at least 18.7 MS/s)                 18.746 MS/s          18.746 MS/s
Order-5 convergence (at most -1.0 dB)           -1.57 dB             -1.57 dB
Memory test from the bus (at most 5,200)        5,148 cycles         5,148 cycles
Shadow-logic faults detected or redundant       4,721 and 7 of       4,738 and 8 of
                                                4,728                4,746
Coverage, sign-off bench alone                  99.7%, 99.6%         99.7%, 99.7%
Mutants, sign-off bench alone (bars 26, 14)     26 of 30, 18 of 20   25 of 30 (missed),
                                                                     18 of 20
Padding (instances), reserved tracks, clock     14,040, 0 of         13,986, 0 of
wire                                            48,529, 99.80%       47,962, 99.53%
Antennas, DRC, LVS                              0, 0 (main and       0, 0 (main and
                                                extra rules), pass   extra rules), pass
==============================================  ===================  ===================

The worst setup path is tap 0's cross factor into its product register
(+0.090 ns at sign-off, +0.202 ns in the flow's own extraction, a gap of
0.11 ns where release 4.0's was 0.04 ns); the flow's ECO stage repairs only
what misses in the flow and left the block unchanged. The worst hold runs
from carrier 0's decision skid into its history SRAM at the fast corner
(+0.072 ns). The port-register skew is the targets check's; the sign-off's
own ``port_skew_ns`` figure is 0.283 ns against 0.5 ns.

What changed
~~~~~~~~~~~~

* RTL: the sequencer's timeout compare is "at least ``TIMEOUT``" on 17 bits,
  and each carrier's wait count stops at 65,535. The register file holds
  core-ready low for 24 ``clk`` cycles after the core leaves reset before it
  rises with the request seen low, and the slave waits for core-ready in its
  first fifteen ``hclk`` cycles after ``hresetn`` (seven before).
* Bench: ``timeout_late`` writes and lowers ``TIMEOUT`` while a frame waits
  longer; ``reset_cut`` cuts a write, a memory test start and a read with
  short ``rst_n`` pulses at every phase of the address phase and first data
  cycle and requires ERROR with no effect; ``reenable`` disables every
  carrier in turn in the period of its last frame; the bound on core-ready's
  return follows the interface. The sign-off bench chains ``reset_cut`` and
  ``timeout_late`` after ``core_reset`` and ``history`` and keeps its twelve
  runs. ``make bench-faults`` gains release 4.0's sequencer, its register
  file and slave, and a carrier-1-only busy-span fault of the regenerator.
* Documents: the specification, the interface and the integration notes
  state the decision ready, the restart slot of a ``DELAY`` write and the
  frames after it, what counts as waiting and the fill of a window after an
  enable or restart, decisions to a lost carrier, the start of the cleaned
  stream, unmapped coefficient words, the output buffer's depth, the frame
  in which each register is taken, the coefficient access slot and a
  ``MARK_ERR`` set meeting its clear. The model takes ``MOD``, ``AMP``,
  ``FREQ``, ``KP`` and ``KI`` in the frames in which the block takes them,
  and every case it writes is unchanged.
* Release 1.1's ECO and release 2.2's metal change are back in the tree, in
  ``eco/`` and ``tools/``, outside the build.

What stays open
~~~~~~~~~~~~~~~

The open list (``tb/pending``) closes ``mutant_bar_alone``: the
``reenable`` run's four passes catch the regenerator's busy-span mutant on
every carrier, and the sign-off bench alone catches 26 of the 30 drawn
mutants. Its survivors are mutants 8, 10 and 13, which only the probe runs
catch, and 27, which ``make enable-proof`` proves equal on release 4.1's
sequencer (86 s). It adds ``hclk_ratio_bound`` (core-ready's wait covers an
``hclk`` period of at most five ``clk`` periods by reasoning, and the bench
runs the rated ratios only) and ``loss_model`` (the model does not simulate
carrier loss, so ``timeout_late`` checks one carrier's cleaned stream
exactly). The timing mutants of release 4.0 that survive the bench with only
unit proofs behind them still wait for better tests. Of the unit proofs,
only the register file's was run again (equivalent in 12 s, with release
4.1's core-ready wait cut back to two cycles on the revised side; its
planted copy not equivalent); the other units did not change.

Release 4.0
-----------

Release 4.0 is the 150 MHz grade of release 3.1's function, built again from
RTL as commit ``b13a313``, with ``clk`` at 6.667 ns. What the block does at
its ports and registers is release 3.1's, ``SAT`` and ``ID`` 0x4E4C0003
included, with the same frame, slot plan, two-sample update delay, slot-3
coefficient access and ``STEP`` slots (NLIC specification, Frame schedule and
the adaptation loop). The outline, pins, pin order, SRAM places, reserved
Metal5 tracks, power grid, feed points and the 495 spares in 45 groups are
release 2.1's, so the abstract's size and pins equal release 2.1's and the
chip can take release 4.0 in place of release 3.1 and raise its clock
(integration notes, Release 4.0 at 150 MHz). Release 4.0 is not signed off:
its release run fails one bar, the drawn mutants over all modules with the
sign-off bench alone (25 of 30 against 26), which the locked bench cannot
mend (What stays open).

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, clean        SIGNOFF FAIL nlic, 30 passed, failed mutants (25 of
checkout of ``b13a313``, make  30 caught by the sign-off bench alone, bar 26), lock,
signoff with ``--release``     frozen and levels not applicable, with record 19 of
(run 52)                       19, rebuilt 8 of 8, goals 9 of 9, faults 8 of 8 and
                               DRC (main rules) passed; build and sign-off in 34
                               minutes
Own checks, same run           scan shift through eight chains (792 or 793
                               flip-flops on each ``clk`` chain, 5,633 in all),
                               SRAM input taps (226), shadow-logic faults (4,738
                               of 4,746 detected, 8 proved redundant), four-state
                               run (140 checks), compliance, targets and hand-off
                               views passed
Sign-off record run, every     30 passed (mutants with the probe bench, 28 of 30),
check but DRC, on the tree of  own checks passed; its figures are
``b13a313`` (run 51)           ``runs/signoff.csv``
DRC with the kit's extra       ``signoff run --only drc`` on the release layout
rules                          (the same routed DEF) in the working checkout: drc
                               3 of 3 passed with the extra rules, 4,687 s
Lock, working checkout         ``signoff lock``: LOCK PASS
CI, ``.ci/run`` on a clean     6 passed, 0 failed, in 12 minutes
clone of ``c52df14``
Rebuild of release 3.1, clean  SIGNOFF PASS nlic, 31 passed, lock, frozen and
checkout of ``9866048``        levels not applicable; own checks passed; routed
(release run)                  DEF byte-identical to release 3.1's release build
                               (``c9752579...4a7e``), netlist and the seven views
                               equal
=============================  ====================================================

The release run's routed DEF (SHA-256 ``f622cc12...39ce``) equals that of
the record run's build.

Hand-off views
~~~~~~~~~~~~~~

``views/4.0/`` holds the views that the ``rebuilt`` check holds equal to each
build's. The pin list is byte for byte release 2.1's, and the abstract has
release 2.1's size and pins and differs from it only in the pins' antenna
areas, which follow the routing. ``nlic_capture.sdc`` is new. Sizes are in
bytes, and the checksums are SHA-256 of the release build of ``b13a313``,
whose committed views equal ``views/4.0/`` byte for byte.

================  =========  ==========  ================================================================
View              Committed       Bytes  SHA-256
================  =========  ==========  ================================================================
nlic.gds          no         77,577,776  a448a8a04271c08e19e2c5886e1ae2a92cfb4b864ec2ca9e03cfaa97dcaeb5bb
nlic.lef          yes           207,430  926f5af0c9c07bb81b03a1892b78ef0ba74d57c0f2b0dc3dcde47c01e8167420
nlic.v            no          7,347,355  e11810e7e2b61716775852e95130d2e96dec2a13e175108246c4e1b4d32ea262
nlic_pg.v         no          9,110,131  38373d3c8333fc0a41a87a5ada1877262a24376bd530b310a279fae3d70ee6aa
nlic_slow.lib     yes           858,594  79feb9a3cc145f1f33bc8080cd95ad9afd3a98db3dbd918f45333fdbf35d0722
nlic_typ.lib      yes           860,407  b70d5591a654f41c2b980134259c742f5cfd067372814b6e0782793ada678c28
nlic_fast.lib     yes           864,363  c502898b697b1c0b99ce135220d2c7e46bcd7d69b8b1958263bbf40afc70b08c
nlic_slow.spef    no         75,948,901  a1ec79306e8505c3bb694d9fcc158787e882d625039a4b9a9e7e8c46b075b380
nlic_typ.spef     no         75,948,898  36890357cbabe6334c40990a840ef96fa75c976ff413d7eab79aa9f9fb9c9a65
nlic_fast.spef    no         75,948,901  e0a621b4d0b5d1d830911bdbe4665dfa14a2e4e4b905b5f493c846b4c2044214
nlic_func.sdc     yes             6,431  9aac4bf94818e2258cf66b77e1ce19b98b3f589c97beba7f7d276fef92838dac
nlic_shift.sdc    yes             4,771  0004784cc7668c27ec84bd701a4df4edca1a91c838d93a64d27f6a7f967b1d82
nlic_capture.sdc  yes             5,099  0e0780c058f2f2c1571bacd1e8adc7cd53d9b182bca365afae756d7d8fb64ace
nlic_pins.csv     yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
================  =========  ==========  ================================================================

The views check passed: the 483 port checks of each model lie within
-8.0 to +0.8 ps (slow), -7.5 to +0.4 ps (typical) and -5.1 to +0.4 ps (fast)
of flat timing in the record run, and the pin order check passed on 151 south and 106
west pins.

Targets
~~~~~~~

Every target of release 1.0 holds, and every goal of release 4.0's
configuration, which writes each one out with its reason. The figures are
those of the release run.

==============================================  ===================  ===================
Target                                          Release 4.0          Release 3.1
==============================================  ===================  ===================
``clk`` period                                  6.667 ns             7.519 ns
Power, workload, typical                        46.91 mW (at most    40.04 mW (at most
                                                54.6)                48.41)
``workload_energy_nj``                          60,455               58,179
Synthesized cells                               51,323 (at most      50,201 (at most
                                                55,200)              50,910)
Routed cell area                                843,625 um2 (at      828,459 um2 (at
                                                most 911,300)        most 844,120)
Standard-cell area                              589,417 um2 (at      574,251 um2 (at
                                                most 631,600)        most 628,043)
Die area (at most 2,056,197)                    2,056,196 um2        2,056,196 um2
Setup, func, slow                               +0.274 ns            +0.219 ns
Hold and removal (``hold_slack_ns``)            +0.059 ns            +0.065 ns
Shift and capture setup, slow                   +1.167 ns, +1.167    +1.782 ns, no
                                                ns                   capture mode
Port-register skew, func, slow, ``clk``         0.134 ns             0.094 ns
Crossings and ``rst_n``, longest bound          6.6 ns               7.5 ns
Static IR drop                                  0.34%                0.38%
Throughput (at least 18.7 and 16.6 MS/s)        18.746 MS/s          16.622 MS/s
Order-5 convergence (at most -1.0 dB)           -1.57 dB             -1.57 dB
Memory test from the bus (at most 5,200)        5,148 cycles         5,134 cycles
Shadow-logic faults detected or redundant       4,738 and 8 of       4,709 and 7 of
                                                4,746                4,716
Coverage, sign-off bench alone                  99.7%, 99.7%         99.7%, 99.7%
Mutants, sign-off bench alone (bars 26, 14)     25 of 30 (missed),   26 of 30, 19 of 20
                                                18 of 20
Padding (instances), reserved tracks, clock     13,986, 0 of         13,830, 0 of
wire                                            47,962, 99.53%       46,918, 96.66%
Antennas, DRC, LVS                              0, 0 (main and       0, 0 (main and
                                                extra rules), pass   extra rules), pass
==============================================  ===================  ===================

The worst setup path is in the mixer's rotation multiply (+0.274 ns), with
a regenerator's timing index, a basis product and a tap product within
0.031 ns of it. The worst hold runs from ``scan_in[4]`` into a basis history
register at the fast corner (+0.059 ns). Power rose by
17.2%, 12.8% of it from the faster clock, and the workload's energy is 3.9%
above release 3.1's.

What changed
~~~~~~~~~~~~

* RTL: each kernel tap forms the two cross factors of its complex product,
  18 bits wide with the conjugate folded in, when it loads the basis; every
  unit that compares the slot counter keeps registered copies of its
  compares; the register file keeps each order's step shift, written by the
  ``STEP`` write itself. No stage, slot or frame point moved.
* Sign-off and constraints: a ``capture`` mode (``test_mode`` high,
  ``scan_en`` free, 40 ns clocks) times ``scan_en``'s paths, the observe
  flip-flops' capture and the chain hops' hold; ``clk`` is 6.667 ns in
  ``design.json`` and in every mode's constraints, the crossings and
  ``rst_n`` 6.6 ns.
* Flow: the repairs after the tree read ``func`` and ``capture`` together,
  the port buffers are kept through them, the clock nets above the leaves
  are held to Metal4 and Metal5 in both routers, the observation's trees are
  cut so that every set of data pins that shares a net meets some tree in an
  odd number, and a timing ECO stage on the routed block repairs what still
  misses (it changed nothing in the release build).
* Checks: ``make unit-proofs`` proves each changed unit against release
  3.1's, ``make timing-mutants`` plants the mutants that the changes bring,
  the stage reports give the gates' functional and scan enables apart, and
  ``make paths`` and the views take the ``capture`` mode.

What stays open
~~~~~~~~~~~~~~~

The open list (``tb/pending``) closes ``capture_timing``,
``gate_enable_report`` and ``tap_frame_comment`` and restates
``capture_hclk``, ``ahb_pulse_fast_clk``, ``step_slot`` and the memory test's
cycles for 6.667 ns. It adds the mutants' bar with the sign-off bench alone
(``mutant_bar_alone``: survivor 34, carrier 1's regenerator busy span stuck
at 0, which the locked bench's reenable run, on carrier 2 only, cannot see),
the control mutant that only a probe run catches, the tap's factor move,
which rests on a proof of the product identity and a simulation because the
equivalence run gave no answer, the boxed multipliers of the unit proofs,
the timing mutants that survive the bench with what their unit proofs
decide, the timing mutants not run on the final RTL, the study's dumps
without a capture path and the observe trees timed only at 40 ns.

Release 3.1
-----------

Release 3.1 adds scan observation of the SRAM inputs to release 3.0's RTL, as
commit ``9866048``, and closes three gaps that release 3.0 left: the datapath
leg of each SRAM test multiplexer, which neither scan nor the memory test
reached, the bench's lack of a run that disables a carrier in its last
frame's period, and the targets check's port-register skew. The RTL is
release 3.0's, and what the block does at its ports and registers is
unchanged, ``SAT`` and ``ID`` 0x4E4C0003 included. The layout taps each of the
226 SRAM inputs that the multiplexers drive on the net at its pin and feeds
the taps of each macro through XOR trees into 32 observe scan flip-flops on
six clock gates shut in ``func`` (NLIC specification, Observation of the SRAM
inputs; run record Release 3.1 SRAM input observation). The outline, pins,
pin order, SRAM places, reserved Metal5 tracks, power grid, feed points and
the 495 spares in 45 groups are release 2.1's, so the abstract's size and
pins equal release 2.1's and the chip can take release 3.1 in place of
release 3.0.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, clean        SIGNOFF PASS nlic, 31 passed, lock, frozen and
checkout of ``9866048``, make  levels not applicable, with record 19 of 19,
signoff with ``--release``     rebuilt 7 of 7, goals 9 of 9 and faults 8 of 8;
                               build and sign-off in 43 minutes, beside the
                               whole sign-off on the same machine
Own checks, same run           scan shift through eight chains (775 or 776
                               flip-flops on each ``clk`` chain, 5,511 in all),
                               SRAM input taps (226), shadow-logic faults (4,709
                               of 4,716 detected, 7 proved redundant, 243 s),
                               four-state run (135 checks), compliance, targets
                               and hand-off views passed
Whole sign-off, make signoff   SIGNOFF PASS nlic, 31 passed, lock, frozen and
on another clean checkout of   levels not applicable, with the kit's extra DRC
``9866048``                    rules (DRC in 6,746 s), in 134 minutes; its own
                               checks passed (shadow-logic faults 4,709 of
                               4,716, 7 redundant, 269 s), and its routed DEF
                               equals the release run's
Lock, working checkout         ``signoff lock``: LOCK PASS
CI, ``.ci/run`` on a clean     6 passed, 0 failed, in 7 minutes
clone of ``63cf64b``
Rebuild of release 3.0, clean  SIGNOFF PASS nlic, 31 passed, lock, frozen and
checkout of ``c961c0b``        levels not applicable; own checks passed; routed
(release run)                  DEF byte-identical to release 3.0's release build
                               (``586650d4...2399``), ``power_mw`` 40.602 mW
=============================  ====================================================

The release run compares with the figures that the sign-off wrote into
``runs/signoff.csv`` from a run of every check but DRC on the same flow
inputs, and its routed DEF (SHA-256 ``c9752579...4a7e``) equals that build's.

Hand-off views
~~~~~~~~~~~~~~

``views/3.1/`` holds the views that the ``rebuilt`` check holds equal to each
build's. The pin list is byte for byte release 2.1's, and the abstract has
release 2.1's size and pins and differs from it only in the pins' antenna
areas, which follow the routing. The constraint files differ from release
3.0's only in their reference pins. Sizes are in bytes, and the checksums are
SHA-256 of the release build of ``9866048``.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         76,460,662  e0e2b691c1e0c8e22e90f8a95ed439d4a9467a600ec5a9647ba15abe3049ff70
nlic.lef        yes           215,609  6333ccfaff746d15c0cbf9e5df68a896399cf887d5ab473276bc924e1a0e08ef
nlic.v          no          7,234,936  5f245ffe254c2d3fbcb6034d3bbe13344d53fb2a7d5c1ad16067a3e6c8bb8c12
nlic_pg.v       no          8,967,322  d8edfe8c5f3b6c27a5086dccff72eb697dff56227ea8194cbb64fcea9489eda9
nlic_slow.lib   yes           847,319  7391dc50ae17790b870a29aa87622433ad234f3c8f51cf10236f78b53e33e9bb
nlic_typ.lib    yes           849,764  32baf8d30d06bf1babc9700a708b76c0b7083ac4de894650c033999a16091df9
nlic_fast.lib   yes           856,993  ab0c624406a5ce4c0fdd20c171d9476ff2a1bf3081465929d2c45a0dbd41abe8
nlic_slow.spef  no         74,766,506  eb6d616a05dc7e1693cdee17d99e792d511d484d010badaf55a84211451418fa
nlic_typ.spef   no         74,766,504  40484d4707719d459b595ee57e677d75d845bd763e6c4dc4851cac3eba935b3f
nlic_fast.spef  no         74,766,507  605b8150468d42a29a6475bcd51abf749af74af55d24a0abfdd0cc072a8c3551
nlic_func.sdc   yes             6,431  08743ebcd087a655fb5749e7e9fb14d6337dba10e4df1439afa6da28ebaf4f5a
nlic_shift.sdc  yes             4,771  d343f0705cf0b790cdf18af63fa024f3a049dc14c4a724739b2b066f67d684d5
nlic_pins.csv   yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
==============  =========  ==========  ================================================================

The views check passed at every port and corner: the 483 port checks of each
model lie within -3.0 to +1.0 ps (slow), -3.6 to +0.4 ps (typical) and -2.6
to +0.4 ps (fast) of flat timing, and the pin order check passed on 151 south
and 106 west pins.

Targets
~~~~~~~

Every target of release 1.0 and every goal of release 3.0's configuration
hold. The figures are those of the release run.

==============================================  ===================  ===================
Target                                          Release 3.1          Release 3.0
==============================================  ===================  ===================
Power, workload, typical (at most 48.41 mW)     40.04 mW             40.60 mW
Observation logic's own share of that power     0.050 mW             none
``workload_energy_nj``                          58,179               58,995
Synthesized cells (at most 50,910)              50,201               50,201
Routed standard-cell area (at most 844,120)     828,459 um2          824,226 um2
Die area (at most 2,056,197)                    2,056,196 um2        2,056,196 um2
Setup, func, slow                               +0.219 ns            +0.138 ns
Hold and removal (``hold_slack_ns``)            +0.065 ns            +0.027 ns
Shift setup, slow                               +1.782 ns            +1.150 ns
Port-register skew, func, slow, ``clk``         0.094 ns             0.090 ns
Static IR drop                                  0.38%                0.34%
Throughput                                      16.622 MS/s          16.622 MS/s
Order-5 convergence (at most -1.0 dB)           -1.57 dB             -1.57 dB
Memory test from the bus (at most 5,200)        5,134 cycles         5,134 cycles
Shadow-logic faults detected or redundant       4,709 and 7 of       0 of 4,252
                                                4,716                (no observation)
Mutants, sign-off bench alone (bars 26, 14)     26 of 30, 19 of 20   26 of 30, 18 of 20
Padding (instances), reserved tracks, clock     13,830, 0 of         13,786, 0 of
wire                                            46,918, 96.66%       48,578, 96.30%
Antennas, DRC, LVS                              0, 0 (main and       0, 0, pass
                                                extra rules), pass
==============================================  ===================  ===================

The worst setup path is in a tap multiplier's first stage, as in release
3.0. The worst hold runs into a history SRAM's write data from its skid
register at the fast corner, ahead of the pin's driver. The observation's
share comes from ``make power-table`` on the release run's sign-off power
(``runs/power-3.1/``), and the rest of the fall in power is in the clock
tree, with the read-data registers now beside their SRAMs.

What changed
~~~~~~~~~~~~

* At the scan stage the layout gives each of the 226 multiplexed SRAM inputs
  a driver of its own and a tap on the net from it to the pin, XORs the taps
  of each macro in trees of at most nine pins (the three enables in three
  trees, an odd number of data pins in each) into 32 observe flip-flops, and
  hangs each macro's observe flip-flops on a clock gate with its enable on
  ``test_mode``. The chains take them and stay within one flip-flop of each
  other. The tapped nets are kept from repair, and ``scripts/check_taps.py``
  fails when any cell lies between a tap and its pin.
* The memory test's guide below each SRAM also holds its read-data registers
  and the observation, since legalization keeps other cells out of it.
* ``make shadow-faults`` simulates every stuck-at fault on the multiplexer
  legs through scan load, one capture and unload on the routed netlist, and
  counts only the observe flip-flops' bits. It fails on release 3.0's
  netlist, on a netlist with its taps cut and on one with a tap moved back.
* The bench's reenable run also disables carrier 2 by one ``CONTROL`` write
  at the end of slot 3 of the period in which its last frame runs, runs
  frames without it and enables it again, against the model. Mutant 106 is
  caught. ``make history-proof`` proves the carrier-disable leg of the
  history no-write rule, and a race in the ``mbist_first`` run is mended.
* The targets check measures port-register skew at the flip-flops that
  launch or capture a port, 0.081 ns on release 3.0 where it read 0.837 ns,
  and the power table counts enable logic with the registers that it gates.
  The sign-off's faults gain a moved tap for the tap check and the fault
  check, and a late port-register clock for the targets check.

What stays open
~~~~~~~~~~~~~~~

The open list (``tb/pending``) drops the test multiplexers' datapath leg,
mutant 106 and the carrier-disable leg of the history no-write rule. It adds
the capture's timing, which neither sign-off mode checks, a capture that
pulses ``hclk``, the SRAM hold stuck at 0 (proved redundant, seen only in a
shift), the fault check's self-test outside ``make signoff``, the reenable
run's two unstated timings, the targets check's scope and the power table's
name rules. The drawn mutants are still caught by the sign-off bench alone at
exactly their bar (26 of 30), with 7, 10 and 13 killed only by the pin probes
and 28 proved equal.

Release 3.0
-----------

Release 3.0 is a new implementation from RTL of release 2.2's function, as
commit ``c961c0b``, and draws 28.7% less power on the workload. What the
block does is unchanged, bit for bit at the ports and at every register the
bus reads, ``SAT`` and ``ID`` 0x4E4C0003 included. 92 clock gates stop
register groups that load in fewer than about one cycle in four, the tap
multipliers' operands hold in slots whose product is not used, and the clock
tree's leaves are the two smallest buffers (NLIC specification, Clock gating
and Power; run record Release 3.0 power recovery). The outline, pins, pin
order, SRAM places, reserved Metal5 tracks, power grid, feed points and the
495 spares in 45 groups are release 2.1's, so the abstract's size and pins
equal release 2.1's and the chip can take release 3.0 in place of release
2.2.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, clean        SIGNOFF PASS nlic, 31 passed, lock, frozen and
checkout of ``c961c0b``, make  levels not applicable, with record 19 of 19,
signoff with ``--release``     rebuilt 7 of 7, goals 9 of 9 and faults 5 of 5;
                               build and sign-off in 29 minutes
Own checks, same run           scan shift through eight chains (770 or 771
                               flip-flops on each ``clk`` chain, 5,479 in all),
                               four-state run (135 checks), compliance, targets
                               and hand-off views passed
Whole sign-off, make signoff   SIGNOFF PASS nlic, 31 passed, lock, frozen and
on another clean checkout of   levels not applicable, with the kit's extra DRC
``c961c0b``                    rules (DRC in 7,032 s), in 124 minutes; its own
                               checks passed, and its routed DEF equals the
                               release run's
Lock, working checkout         ``signoff lock``: LOCK PASS
``make sat-mutants``           10 of 10 mutants of the saturation flag and ``ID``
                               caught
CI, ``.ci/run`` on a clean     6 passed, 0 failed, in 6 minutes 30 seconds
clone of ``8f9a02c``
Rebuild of release 2.2, clean  SIGNOFF PASS nlic (release 2.1, 31 passed) and
checkout of ``ee2b5ec``        SIGNOFF PASS nlic_eco (release 2.2, 32 passed), own
(release run)                  checks passed on both databases, routed DEFs
                               byte-identical to the release builds' (release 2.1
                               ``f309fa58...035a``, ECO ``4ea1e9e6...153e``),
                               ``power_mw`` 56.957 mW
=============================  ====================================================

The release run compares with the figures that the sign-off wrote into
``runs/signoff.csv`` from a run of every check but DRC on the same tree's
build, and its routed DEF (SHA-256 ``586650d4...2399``) equals that build's.

Hand-off views
~~~~~~~~~~~~~~

``views/3.0/`` holds the views that the ``rebuilt`` check holds equal to each
build's. The pin list is byte for byte release 2.1's, and the abstract equals
release 2.1's but for the pins' antenna areas, which follow the routing. The
constraint files differ from release 2.1's only in their reference pins. Sizes
are in bytes, and the checksums are SHA-256 of the release build of
``c961c0b``.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         77,216,568  ea4f93bc572aafe46bbd19fe61c4172da75404e70c69210f1768c40330344c58
nlic.lef        yes           214,230  128218513d37757fbe20b09967eff5087f0e0e2219f02855a1e01d6ad17513a3
nlic.v          no          7,180,232  6fae55cb43af0d8f62d9621fa698e1a691ccbfc15eb06a4c356771a02f684d7e
nlic_pg.v       no          8,910,788  58db7809ffa099acc9ad425d40353cf0ed1ca82f1aeadbdf6b6209e13aa7a5f3
nlic_slow.lib   yes           847,073  43bf6b4b9410fbf24cc2e9cde85abe42098f0c90ecc25c42705c35673e01e786
nlic_typ.lib    yes           851,154  4e57b186d0c7cbbc2b258fd90cde1d44648918a29a19c7b742e4f06033a25e0b
nlic_fast.lib   yes           858,283  db3be4496618920a152f8bbecf0382a212cde0f2066839219c4ad19e582d70d3
nlic_slow.spef  no         76,185,114  adbc82f9e04ec6920d3fe8d35fd9bdb594b25f43912467ebed41306b882b6eda
nlic_typ.spef   no         76,185,108  8d66762506f600046caa5b100f8c9a1299e94a13dbdc7f805a331a903ae47399
nlic_fast.spef  no         76,185,039  737fab6aec8bb13da6d5fe29aeb91b94a73a98cb32658cff1b8ec955f30899dd
nlic_func.sdc   yes             6,419  47fc30b6181a05d95bcbc1814b5af00a87522c77329877d030bf0bc5e0b62612
nlic_shift.sdc  yes             4,759  38cdf48f810aef85faf59f1e050b5bddf2ad79a7611602cb377b15a93296cd24
nlic_pins.csv   yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
==============  =========  ==========  ================================================================

The views check passed at every port and corner: the 483 port checks of each
model lie within -1.6 to +0.6 ps (slow), -2.4 to +0.3 ps (typical) and -1.7
to +0.4 ps (fast) of flat timing, and the pin order check passed on 151 south
and 106 west pins.

Targets
~~~~~~~

Every target of release 1.0, every goal of release 2.1 and the power goal
hold. The figures are those of the release run.

==============================================  ===================  ==============
Target                                          Release 3.0          Release 2.2
==============================================  ===================  ==============
Power, workload, typical (at most 48.41 mW)     40.60 mW             56.96 mW
``workload_energy_nj``                          58,995               82,758
Synthesized cells (at most 50,910)              50,201               48,507
Routed standard-cell area (at most 844,120)     824,226 um2          811,298 um2
Die area (at most 2,056,197)                    2,056,196 um2        2,056,196 um2
Setup, func, slow                               +0.138 ns            +0.378 ns
Hold and removal (``hold_slack_ns``)            +0.027 ns            +0.051 ns
Shift setup, slow                               +1.150 ns            +1.459 ns
Port-register skew, func, slow, ``clk``         0.090 ns             0.055 ns
Static IR drop                                  0.34%                0.42%
Throughput                                      16.622 MS/s          16.622 MS/s
Order-5 convergence (at most -1.0 dB)           -1.57 dB             -1.57 dB
Memory test from the bus (at most 5,200)        5,134 cycles         5,134 cycles
Padding (instances), reserved tracks, clock     13,786, 0 of         13,489, 0 of
wire                                            48,578, 96.30%       43,270, 97.90%
Antennas, DRC, LVS                              0, 0, pass           0, 0, pass
==============================================  ===================  ==============

The worst hold is in func mode at the fast corner, from a history write
pointer into its SRAM's address, as in release 2.2.

What changed
~~~~~~~~~~~~

* Release 2.2's patch is folded into ``rtl/``, the model, ``tb/`` and
  ``tests/cases/``, and the bench and cases are those of release 2.2.
* 71 new clock gates, each ``nlic_clock_gate`` with its test enable on
  ``scan_en``, on the taps, basis, output, delay line, sequencer, mixer,
  regenerators, intakes, register file and memory test controller, whose gate
  opens on every start write and while ``BUSY`` is high.
* The tap operands hold in slot 3 without an access, in slot 7 and in periods
  without a frame, and an access loads them in slot 3 whether a frame runs
  or not. The product registers load only when their product is used.
* The clock tree's leaves are ``sg13g2_buf_1`` and ``sg13g2_buf_2``, each
  gate stands at its sinks, the trunk keeps release 2.1's 400 um buffer
  distance, and the clock-layer share is estimated on the tree before routing.
* The loads of each SRAM output are moved onto its pin before the tree.
* The floorplan holds release 2.1's core and 45 spare groups, and the views
  are committed in ``views/3.0/``.

Correction
~~~~~~~~~~

The releases 2.1 and 2.2 sections say that ``make cosine-proof`` proves the
mixer's cosine mutant equivalent. At ``866a6ff`` and ``ee2b5ec`` the check
left the sequencer's memory test inputs unconnected, so no frame started and
its bad register passed its 40 steps as well: the check gave no evidence at
those commits. With the inputs driven it fails on the bad register at step 5
and passes on the design, in 23 minutes on release 3.0's RTL.

What stays open
~~~~~~~~~~~~~~~

The open list (``tb/pending``) carries release 2.2's items and adds mutant
106 of the control set, a regenerator's datapath gate enable with ``busy``
inverted, which changes the carrier's ``b`` after a carrier is disabled in the
period of a frame with its taps; the locked bench has no such run. Mutant 28
survives the bench and is proved equal by ``make enable-proof``. The drawn set
is caught at exactly its bar (26 of 30 with the main bench alone).

Release 2.2
-----------

Release 2.2 is a metal-only change of release 2.1's routed database, as commit
``ee2b5ec``. It adds ``SAT`` in bit 15 of ``STATUS``, set after a coefficient
update whose add saturates and cleared by writing 1 to that bit or by a core
reset, and ``ID`` reads 0x4E4C0003 (NLIC specification, Saturation flag). The
logic is built from 24 of release 2.1's spare cells. Every base-layer cell,
fill, taps and antenna diodes included, keeps its master, place and
orientation, and pins, pin order, outline and abstract are release 2.1's
(Release 2.2 metal-only ECO, in ``runs/``). Release 2.1's RTL, bench and
scripts are unchanged in the tree, and ``eco/nlic-2.2.patch`` holds the 2.2
RTL, model, bench and cases, which make applies to a copy.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, releases     SIGNOFF PASS nlic, 31 passed, lock, frozen and
2.1 and 2.2, clean checkout    levels not applicable; then SIGNOFF PASS nlic_eco,
of ``ee2b5ec``                 32 passed, lock and levels not applicable, with
                               frozen 7 of 7, equiv 6 of 6, rebuilt 7 of 7,
                               faults 5 of 5 and record 19 of 19; both builds and
                               both sign-offs in 32 minutes
Own checks of release 2.2,     scan shift through eight chains (770 or 771
same run                       flip-flops on each ``clk`` chain), four-state run
                               (135 checks), compliance, targets and hand-off
                               views passed on the ECO's database
Whole sign-off, release 2.2,   SIGNOFF PASS nlic_eco, 32 passed, lock and levels
``make signoff-eco`` on        not applicable, with the kit's extra DRC rules (DRC
another clean checkout of      in 6,467 s), with the builds in 113 minutes; its
``ee2b5ec``                    own checks passed, and its routed DEF equals the
                               release run's
Rebuild of release 2.1 from    SIGNOFF PASS nlic, 31 passed, own checks passed,
``866a6ff``                    routed DEF byte-identical to its release build's,
                               in 13 minutes
``make eco-mutants`` in the    10 of 10 mutants of the new logic caught, in 17
same checkout                  minutes at four threads
CI, ``.ci/run`` on a clean     8 passed, 0 failed, in 8 minutes 26 seconds
clone of ``ee2b5ec``
=============================  ====================================================

Release 2.2's sign-off configuration (``signoff/nlic_eco.toml``) has release
2.1's limits, exceptions and goals, compares the routed netlist with the 2.2
RTL's synthesis (``equiv``) and the 2.2 RTL (``rtl``), and freezes the base
layers, clock tree, pins, pin order, outline, TopMetal1 and TopVia1 against
release 2.1's routed DEF. Its frozen check gives 0 cells added, removed,
resized or moved and 59 nets rerouted.

Hand-off views
~~~~~~~~~~~~~~

``views/2.2/`` holds the views that the ``rebuilt`` check holds equal to each
build's. The abstract and the pin list are byte for byte release 2.1's; the
timing models and constraints are rebuilt from the ECO's database.

``make views-eco`` writes these into ``build/eco/views/``, made and checked as
release 2.1's are. The files marked committed are in ``views/2.2/``. Sizes are
in bytes, and the checksums are SHA-256 of the release build of ``ee2b5ec``.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         74,038,652  ed6163919b75bf5ba9773850fc0ff724f6d2f5122263610906d7decb588cc293
nlic.lef        yes           212,299  2d245e09e482c6ba5aa0d74c70b86ced84af2bfcaa455855130624d774b215c0
nlic.v          no          6,875,890  145af80ef6857d8ef89699aa6d5df0c0601776c9d0442edf0385db9e62e85e9f
nlic_pg.v       no          8,527,756  da320dc2d49798de098b39252aa674d2b367c4fa0496d74dc6f262aabd2e9d1a
nlic_slow.lib   yes           847,690  2e5642ddc55381715421d4918131dfc29718ae634e89aaf22b8c055174baf871
nlic_typ.lib    yes           850,878  a910ea7c1b97abaf9c7a6a570fac7d4d56573a9eec22b0eb8f7dad5fb7ee608c
nlic_fast.lib   yes           858,287  e6ff6e91eea25298546a397317ea147d35ee1c563aaa866f42d150ef456edbaa
nlic_slow.spef  no         71,619,039  fb4697a6b4c0f54e569b433d0760d7a5fd9df2cf2205d8e1d7f62e6fd3422bbd
nlic_typ.spef   no         71,619,031  b69d5bb8332eee1509619f9960e9f8ef2f20d1ceaa486be441a64adfcbc59b4c
nlic_fast.spef  no         71,619,033  d9a39dddeb91c52394bace94405781e25492ba82e043394f49ae4573f8a9a031
nlic_func.sdc   yes             6,421  daaa484693bd120cbb5d0307a99e6ecf7fb01b1a461fa3c925a83a8dd93ab28a
nlic_shift.sdc  yes             4,761  503affa83b730389334e066064fdc4792e0256933993075ca6362532c4adb273
nlic_pins.csv   yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
==============  =========  ==========  ================================================================

The views check passed at every port and corner: the 483 port checks of each
model lie within -4.7 to +0.8 ps (slow), -5.0 to +0.4 ps (typical) and -3.9
to +0.3 ps (fast) of flat timing, against the 20 ps allowed, and the pin order
check passed on 151 south and 106 west pins. The ECO's routed DEF
(``build/eco/final.def``) has SHA-256
``4ea1e9e63eab0f61e65400f1d66c44d0992c81653d4b4d29e8417b33b202153e``, and the
release 2.1 database under it was byte-identical to release 2.1's
(``f309fa58a2fef8ed30a844403ec3e12e44b5edac9cd8ac36b35e98394f34035a``).

Targets
~~~~~~~

Every target of release 1.0 and every goal of release 2.1 holds, with release
2.1's outline and die area. The figures are those of the release run.

==============================================  ===========================  ==============
Target                                          Release 2.2                  Release 2.1
==============================================  ===========================  ==============
Synthesized cells (at most 50,910)              48,507                       48,477
Routed standard-cell area (at most 844,120)     811,298 um2                  811,298 um2
Die area (at most 2,056,197)                    2,056,196 um2                2,056,196 um2
Power, workload, typical                        56.96 mW                     56.95 mW
Setup, func, slow                               +0.378 ns                    +0.378 ns
Hold and removal (``hold_slack_ns``)            +0.051 ns                    +0.052 ns
Hold alone, func, fast                          +0.059 ns                    +0.059 ns
Shift setup, slow                               +1.459 ns                    +1.465 ns
Port-register skew, func, slow, ``clk``         0.055 ns                     0.055 ns
Static IR drop                                  0.42%                        0.42%
New nets, setup and hold (flow timer)           +0.724 ns, +0.280 ns (fast)  none
Throughput                                      16.622 MS/s                  16.622 MS/s
Padding, reserved tracks, clock wire            pass, 0 of 43,270, 97.90%    pass, 0 of 43,198, 97.90%
Antennas, DRC, LVS                              0, 0, pass                   0, 0, pass
==============================================  ===========================  ==============

What changed
~~~~~~~~~~~~

* ``SAT`` and ``ID`` 0x4E4C0003, from spares in four groups: a flag register
  beside each tap, ``SAT`` with its set and clear, and the read data's bits 0
  and 15.
* The model sets and clears ``SAT`` per sample, and its check covers the jump
  from one limit exactly to the other.
* The bench checks ``SAT`` and ``ID`` in existing sign-off runs and in the
  probe run ``sat_probe`` of make bench.

What stays open
~~~~~~~~~~~~~~~

The open list (``tb/pending``) carries release 2.1's items and adds release
2.2's: the set cycle and a set meeting a clear are checked by the probe run
alone, the sign-off's mutant draw holds no mutant of the new logic (the ten
planted by ``make eco-mutants`` are all caught), and ``make eco-equiv`` ends
undecided. ``SAT`` shows saturation and does not prevent it
(``boost_saturation``).

Release 2.1
-----------

Release 2.1 adds a memory built-in self-test of the six SRAMs, started and
read over AHB-Lite, and spare cells in the base layers, as commit
``866a6ff``. It is implemented again from RTL, frozen at ``1acb400``, in an
outline derived from its own netlist with the spares counted (Release 2.1
memory test and spare cells, in ``runs/``). Ports, pin order, clocks and
modes are release 2.0's. The registers gain ``MBIST_CONTROL`` (0x028) and
``MBIST_STATUS`` (0x02C), ``ID`` reads 0x4E4C0002, and with no test started
the block behaves as release 2.0 at every port.

Two builds ran from clean checkouts of ``866a6ff`` with empty build folders.
One ran ``make signoff``, the whole sign-off with the kit's main and extra DRC
rules, followed by the project's own checks. The other ran
``make signoff SIGNOFF_ARGS=--release``, the release bars with nothing
pending. Both build the hand-off views first, and the own checks now include
their check. Release 2.0 was rebuilt once from a clean checkout of its own
commit ``804c16f`` with ``make signoff SIGNOFF_ARGS=--release``.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Release sign-off, release 2.1  SIGNOFF PASS nlic, 31 passed, lock, frozen and
                               levels not applicable, with the build in 18 minutes
Whole sign-off, release 2.1    SIGNOFF PASS nlic, 31 passed, lock, frozen and
                               levels not applicable, with the kit's extra DRC
                               rules (DRC in 4,760 s), with the build in 84
                               minutes; its own checks passed
Own checks, release build      scan shift through eight chains (770 or 771
                               flip-flops on each ``clk`` chain, 84 on ``hclk``),
                               four-state run, compliance, targets and hand-off
                               views passed
Rebuild of release 2.0 from    SIGNOFF PASS nlic, 31 passed, lock, frozen and
``804c16f``                    levels not applicable, with the build in 10
                               minutes; its own checks passed, its routed DEF is
                               byte-identical to its release build's, and its
                               views equal ``views/2.0/``
CI, ``.ci/run`` on a clean     6 passed, 0 failed
clone of ``9fa6e32``
Second release sign-off, 2.1   SIGNOFF PASS nlic, 31 passed, lock, frozen and
                               levels not applicable, with the build in 13
                               minutes, and its own checks passed
=============================  ====================================================

The two builds' routed DEF are byte-identical, and equal that of the working
build whose sign-off run recorded ``runs/signoff.csv``. The second release
sign-off ran later from another clean checkout of ``866a6ff`` and gave the same
routed DEF (SHA-256 ``f309fa58a2fef8ed30a844403ec3e12e44b5edac9cd8ac36b35e98394f34035a``).
The endpoints of hold and port-register skew under Targets come from its
sign-off report.

The sign-off bench is design.json's twelve runs, one of which times the
memory test from the bus. The runs that reach the SRAMs' pins through probes
(the memory test's planted faults and operation log, the history pins and the
STEP case) form a second bench that counts for coverage and mutants in the
whole run but not at a release. At the release, the sign-off bench alone gave
99.7% of lines, 99.8% of branches and 27 of 30 and 19 of 20 mutants; with the
second bench, 30 of 30 and 19 of 20. Lock is not applicable in these runs,
because a clean checkout elsewhere has no copy of the locked limits beside
it; the lock check passed in the working checkout.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views/``, made and checked as
release 2.0's are, with the timing models written as the integration notes
say (Hand-off views, Timing models). The files marked committed are in
``views/2.1/``. Sizes are in bytes, and the checksums are SHA-256 of the
release build.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         74,019,570  41f880bccb62e231eb8180a174c2a6c27a5821ec05d4631b183ceaca61f91f8f
nlic.lef        yes           212,299  2d245e09e482c6ba5aa0d74c70b86ced84af2bfcaa455855130624d774b215c0
nlic.v          no          6,874,906  d16fdf979d61ea8dee93bd2d868f69d4b17b6a667661b3e4b800e797a75ea246
nlic_pg.v       no          8,526,772  3b0ae3e772347414c7e6d68bb22a9698ac38032455d3a9ef8df81da3993b9194
nlic_slow.lib   yes           847,768  dde9712c7631d2db513ca689fc83f53077a56947dc6c05d66f690ae0c2fdc373
nlic_typ.lib    yes           850,783  c58ee6e2e92408b9b9ec1328bc32b1383d0ad84715630f33d92fe2801d52cd71
nlic_fast.lib   yes           858,386  f6ef06756c4576cf25cb7c13ea1b5f44efff3a7ce398bed9f6cb3282a48ea91e
nlic_slow.spef  no         71,563,956  f6acf780d7f4f6a3b4015f07db90d2dc0f6d391bda97e06f051176b71fba29f0
nlic_typ.spef   no         71,563,948  2c207da6a43862a188a8f48e8ef8473c7367fa0edd8b02e51a8d3e67601dd9a0
nlic_fast.spef  no         71,563,950  c68cdf5b03df4955f6ea2e1c431dfb8dae1860ea2df6bb37be1fabab49dbe876
nlic_func.sdc   yes             6,421  daaa484693bd120cbb5d0307a99e6ecf7fb01b1a461fa3c925a83a8dd93ab28a
nlic_shift.sdc  yes             4,761  503affa83b730389334e066064fdc4792e0256933993075ca6362532c4adb273
nlic_pins.csv   yes            12,007  5f351f70233f05e2afa77811e69e3668659c767749d99d8994bb7a5b23a4ff12
==============  =========  ==========  ================================================================

The views check passed at every port and corner: the 483 port checks of each
model lie within -4.7 to +0.8 ps (slow), -4.9 to +0.4 ps (typical) and -3.9
to +0.3 ps (fast) of flat timing, against the 20 ps allowed. The pin order
check passed.

Targets
~~~~~~~

Figures are the release run's, beside release 2.0's release run.

==================================================  ================================  ===========================  ===========================
Target                                              Specification or goal             Release 2.1                  Release 2.0
==================================================  ================================  ===========================  ===========================
Memory test, BUSY (``make bench``, ``mbist_pass``)  5,125 to 5,133 cycles             5,130                        none
Memory test seen from the bus                       5,200 cycles at most              5,134                        none
Synthesized cells                                   50,910 at most                    48,477                       47,457
Routed standard-cell area (``cell_area_um2``)       844,120 um2 at most               811,298 um2                  785,904 um2
Release 2.0's area goal (less the SRAMs again)      628,043 um2 at most               557,090 um2                  531,696 um2
Die area                                            goal at RTL freeze                2,056,196 um2                2,012,166 um2
Setup, func, slow                                   0 or more                         +0.378 ns                    +0.219 ns
Hold and removal, worst (``hold_slack_ns``)         0 or more                         +0.052 ns                    +0.047 ns
Hold, func, fast                                    0 or more                         +0.059 ns                    +0.047 ns
Port-register skew, func, slow (sign-off)           0.5 ns at most                    0.055 ns (clk)               not recorded
Scan shift, setup and hold                          0 or more                         +1.465 and +0.088 ns         +1.347 and +0.085 ns
Static drop, worst rail                             3% at most                        0.42%                        0.36%
Power, workload, typical corner                     reported                          56.95 mW                     54.71 mW
Order-5 coefficients, convergence case              -1.0 dB at most                   -1.57 dB                     -1.57 dB
Sustained throughput                                16.6 MS/s at least                16.622 MS/s                  16.622 MS/s
==================================================  ================================  ===========================  ===========================

The own checks of the release build measured the yield rules and the
remaining targets: padding on 13,489 instances of the 19 masters with five
or more signal pins, none without a free site; none of 43,198 Metal5 shapes
of the block too near a reserved track; 97.90% of the clock wire above the
leaves on Metal4 and Metal5; a spread of late clock arrivals at the port
registers of 0.085 ns on ``clk`` and 0.006 ns on ``hclk``; utilization 49.8%
on the floorplan, before the spares go in, and 53.0% routed. The floorplan
script counts the spares in and sizes the core for 50.0%.

The sign-off's hold figure, +0.052 ns, is a removal check in shift mode at the
fast corner, from ``rst_n`` into ``u_reset_sync.released``. The worst hold
check alone is +0.059 ns in func mode at the fast corner, from
``g_carrier[2].u_intake.write_pointer[0]`` into ``A_ADDR[0]`` of that
carrier's history SRAM. The flow's timer gives +0.062 and +0.065 ns on the same
two paths (``make paths`` on the routed database). Release 2.0's +0.047 ns is a
hold check in func mode at the fast corner.

The port-register skew target is judged on the sign-off's figure, the largest
distance of a port register's clock arrival from their mean. It is 0.055 ns on
``clk`` over 296 registers, worst at ``g_carrier[0].u_intake.skid_symbol[0][1]``,
and 0.002 ns on ``hclk``, in func mode at the slow corner. The 0.085 ns of
the targets check above is the spread between the earliest and the latest late
arrival over its own 292 registers, and is the measure of release 2.0's 0.123
ns. In shift mode, where the scan chains make 5,318 port registers, the
sign-off gives 0.065 ns against 1.2 ns allowed.

What changed
~~~~~~~~~~~~

* ``nlic_mbist`` runs March C- over a solid and a physical checkerboard
  background on all six SRAMs at once, through a 2:1 multiplexer ahead of each
  macro's functional pins, with a collar at each macro (NLIC specification,
  Memory built-in self-test). The test adds 1,194 cells and 13,826 um2.
* 45 groups of spare cells, 495 cells and 135 tie cells, stand on a 9 by 6
  grid over the core; the spare flip-flops are on the scan chains (NLIC
  integration notes, Spare cells).
* The timing models are written with every gate input timed on its own, as
  flat timing does, and ``make signoff`` checks the hand-off views.
* The outline is 1807.2 by 1137.78 um; the controller's registers are held
  between the delay SRAMs' pins and the history column, and each collar's
  below its macro's pins.
* New bench runs: the memory test's outcomes and faults, the history SRAMs'
  pins (which kill the history-pop mutant), and a ``STEP`` write in
  mid-stream with adaptation on. The model makes the restart after a test.
* Release 2.0's routed standard-cell area was recorded as 531,696 um2, which
  takes the SRAMs off ``cell_area_um2`` a second time. It is 785,904 um2,
  20.9% below release 1.1's 993,083 um2.

What stays open
~~~~~~~~~~~~~~~

* The sign-off bench may not reach inside the design, so it times the memory
  test from the bus, and three mutants (the history pop, a collar's fail bit
  and a history's test enable) survive it; the probe bench kills all three.
* The mixer's cosine mutant, proved equivalent at the ports by
  ``make cosine-proof``.
* The checkerboard rests on the SRAM datasheet's header and scrambling note;
  its address-map text fits neither macro, and no bit-cell layout was read.
* Neither scan nor the test reaches the datapath leg of each test
  multiplexer, and no gate-level run planted a memory fault.
* Carried over: the boosts' operating level; saturation while the phase loops
  lock, which take 15,000 to 20,000 samples; the bench's short convergence
  figure; no chip-level run has read the views of any release; no proof of
  equivalence between release 2.0's RTL and release 1.1's; the ``ahb_pulse``
  run cannot reach the slave's wait-for-acknowledge state; the history rule's
  carrier-disable leg is not checked at the pins; the cell count, about 1.6
  times the plan's estimate.

Release 2.0
-----------

Release 2.0 hands chip integration the release 1.1 function implemented again
from RTL, as commit ``804c16f``. Its arithmetic and registers were rewritten
to recover area, and it is laid out in a smaller outline derived from its own
netlist (Release 2.0 area recovery, in ``runs/``). Pins, pin order, registers
with their addresses, reset values and meaning, the frame and the adaptation
loop are release 1.1's, and every run of release 1.1's bench, locked for this
release, passes on it.

Two builds ran from clean checkouts with empty build folders. One ran
``make signoff``, the whole sign-off with the kit's main and extra DRC rules,
followed by the project's own checks. The other ran
``make signoff SIGNOFF_ARGS=--release``, the sign-off command's release bars
with nothing pending, and then ``make views``. Release 1.1 was rebuilt once
from a clean checkout of its own commit ``cb4a05b`` with
``make signoff-eco SIGNOFF_ARGS=--release``.

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Whole sign-off, release 2.0    SIGNOFF PASS nlic, 31 passed, lock, frozen and
                               levels not applicable, with the kit's extra DRC
                               rules, with the build in 66 minutes
Release sign-off, release 2.0  SIGNOFF PASS nlic, 31 passed, lock, frozen and
                               levels not applicable, with the build in 14 minutes
Own checks, each run           scan shift, four-state run, compliance and targets
                               passed
Views checks, release build    pin order PASS; views FAIL on one port (below);
                               views-selftest PASS
Rebuild of release 1.1 from    SIGNOFF PASS nlic_eco, 32 passed, lock and levels
``cb4a05b``                    not applicable, with the build in 26 minutes; its
                               own checks passed, and its views equal
                               ``views/1.1/``
=============================  ====================================================

The two builds of release 2.0 gave byte-identical routed DEF. A second
release sign-off of the same release 1.1 build, with the project's own open
items added to its pending list, passed as well (SIGNOFF PASS nlic_eco, 32
passed), so those rows, which name no check of the sign-off command, do not
hold a release back.

Lock is not applicable in these runs, because a clean checkout elsewhere has no
copy of the locked limits beside it. The lock check passed in the working
checkout. The runs plant the project's five faults and see the own checks fail
on each, and hold the committed views in ``views/2.0/`` equal to the ones just
built.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views/``, made and checked as
release 1.0's are (NLIC integration notes, Hand-off views). The files marked
committed are also in ``views/2.0/``. Sizes are in bytes, and the checksums
are SHA-256 of the release build. The committed views and the routed DEF of
the release build equal those of the working build byte for byte.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         72,024,374  6c442333b64dbf8cdcd68b8a3f226b5d58888bec82f2de2f8ac79e7234731f9d
nlic.lef        yes        205,848     a4b6e7b87a3376af8124048f73ab5eb08fca04a52f6fd5c451a19fc57eafcc1c
nlic.v          no         6,647,434   3b2869879b75ecfb52f16b930ec775502f99eb64bf5a81276f7cceaa7640785a
nlic_pg.v       no         8,255,530   58bb2423e549786f856e291807823749d2e6583de56195b5e6c913db11eb8717
nlic_slow.lib   yes        867,291     5b31c85db08c2bade33b5c2485460208fc5eeaeeff06ce6bb5d091dd0576b0ba
nlic_typ.lib    yes        874,698     1838100ce4950a134433530125e1d85a79b7a76fb5c64900d80428581cd650c0
nlic_fast.lib   yes        879,797     2e9bac3a7995cd97315e4164f0d52464aa8e8bf95c4eb20befaa69b4009885a8
nlic_slow.spef  no         69,142,132  b81c80ee4eaba3525f457fce39738d76d244b87de0a9374b30451506b26d25b8
nlic_typ.spef   no         69,142,130  1511a75d39104bf12cf6f746ec86b7b02b88d8c87c98657275488fa141ca3a31
nlic_fast.spef  no         69,142,132  e0aa95b166813aa0c9e6d9250d308ea0449d683b45c929c29c9a219b045d185d
nlic_func.sdc   yes        6,123       21f934a065766f51ebef0dd8d3ee780e0b1a43eea8aa3cbf9f90717f42ff82be
nlic_shift.sdc  yes        4,463       9a0e51dff9714786ed8ce4d8782ad33605336c308441391b258bd12f51747bf4
nlic_pins.csv   yes        12,005      f40a585d9cb7d0f3c56f115f3534ee3acdc5487db5eeb48935c20479b3ce4360
==============  =========  ==========  ================================================================

Of the checks of ``make views``, the pin order passed, and the views check
passed on every comparison but one: the slow and typical timing models give
``dec1_valid`` 46.4 and 30.1 ps less hold slack than the flat netlist with
its parasitics, where the check allows 20 ps. The models are pessimistic
there and never optimistic, so a chip-level run that reads them cannot miss a
hold violation at that pin. The item is listed in ``tb/pending``.

Targets
~~~~~~~

Figures of the release run, in its sign-off report and own checks, beside
release 1.1's release run.

=================================================  ===============================  ==============================  ==============================
Target                                             Specification or goal            Release 2.0                     Release 1.1
=================================================  ===============================  ==============================  ==============================
Synthesized cells                                  50,910 at most                   47,457                          59,894
Routed standard-cell area                          628,043 um2 at most              531,696 um2                     738,875 um2
Die area                                           2,012,166 um2 at most            1792.32 x 1122.66 um            1929.12 x 1209.6 um
                                                   (2,333,500 locked)               (2,012,166 um2)                 (2,333,464 um2)
Starting utilization                               50%                              50.0% at the floorplan, 52.8%   50.2%, 54.6% routed
                                                                                    routed
Sustained throughput                               16.6 MS/s at least               16.622 MS/s                     16.622 MS/s
Setup, func, slow corner, 5% OCV                   slack 0 or more at 7.519 ns      +0.219 ns                       +0.165 ns
Hold, func, every corner                           0 ns or more                     +0.190 (slow), +0.103 (typ),    +0.208, +0.106, +0.036 ns
                                                                                    +0.047 ns (fast)
Scan shift, both clocks 40 ns                      slack 0 or more                  setup +1.347, hold +0.085 ns    setup +0.248, hold +0.052 ns
Clock skew at the port registers, late arrivals    0.5 ns at most                   0.123 ns (clk), 0.009 ns        0.078 ns (clk), 0.013 ns
                                                                                    (hclk)                          (hclk)
Static IR drop, worst rail                         3% at most                       0.36%                           0.47%
Power, workload, typical corner                    reported                         54.71 mW                        71.51 mW
Clock wire above the leaves on Metal4 and Metal5   95% at least                     98.08%                          98.48%
Padding on cells with five or more signal pins     every listed instance            13,272, none without a free     14,054, none without a free
                                                                                    site                            site
Block wiring on reserved Metal5 tracks             none                             0 of 41,752 shapes              0 of 43,344 shapes
Order-5 coefficients after the convergence case    -1.0 dB at most                  -1.57 dB                        -1.57 dB
DRC and LVS                                        clean                            0 markers (main rules; main     0 markers, LVS pass
                                                                                    and extra in the whole run),
                                                                                    LVS pass
Coverage and mutants                               sign-off's bars                  100% and 100%, 29 of 30 and     the same
                                                                                    19 of 20
=================================================  ===============================  ==============================  ==============================

The two routed standard-cell areas above take the SRAMs off ``cell_area_um2``,
which already leaves them out. Corrected, they are 785,904 um2 for release 2.0
and 993,083 um2 for release 1.1, a recovery of 20.9% and not 28% (Release 2.1,
What changed).

The cancellation figures of the model are release 1.1's (Release 1.1,
Targets), since the function is unchanged.

What changed
~~~~~~~~~~~~

* Release 1.1's patch is folded into ``rtl/`` and ``tb/``, and the bench and
  cases are locked at their release 1.1 content. The ECO build is gone from
  this tree, and releases 1.0 and 1.1 rebuild from their own commits (README).
* Multipliers register resolved products in place of carry-save pairs and
  byte-split partial sums, and are written as products. The taps form their
  complex product from three real products. The mixer, regenerators, intake,
  output and delay line lost registers that were copies, constants or
  partial sums. Every unit keeps its ports cycle for cycle.
* The outline is 1792.32 by 1122.66 um, derived from the frozen netlist, with
  the same pin groups, edges and order, the same SRAM arrangement and the same
  grid design. The integration notes give the new pin positions, reserved
  track range and feed points.
* The layout is a clean implementation from RTL, so release 1.1's unbalanced
  leaf clock buffers are gone (clock skew over all registers 0.167 ns against
  0.459 ns).

What stays open
~~~~~~~~~~~~~~~

* The timing models' hold pessimism at ``dec1_valid``, as above.
* Two of the 50 mutants survive the bench, as in release 1.1 (29 of 30 and 19
  of 20). ``make cosine-proof`` proves the mixer's cosine mutant equivalent
  at the ports on release 2.0's RTL: in every frame cycle in which the
  register differs from the mutant's, the amplitude that the rotation takes
  with it is zero, and a zero operand gives a zero product whatever the
  cosine. The intake's history-pop mutant stays undecided: the equivalence
  tool gave no answer in 997 s.
* No proof of equivalence of release 2.0's RTL with release 1.1's was
  obtained. One was tried on the regenerator and gave no answer in 900 s.
  Bit-exactness rests on every run of the locked bench and on unit checks run
  outside the repository (Release 2.0 area recovery).
* Carried over from release 1.1: the boosts must suit the operating level;
  boosted coefficients reach their limits while the phase loops lock, which
  take 15,000 to 20,000 samples; the bench's order-5 figure shows only the
  start of convergence; no bench run writes ``STEP`` in mid-stream with
  adaptation on; the SRAMs are not tested inside the block; no chip-level run
  has read the views of any release; the ``ahb_pulse`` run cannot reach the
  slave's wait-for-acknowledge state at the specified clocks.
* The cell count is about one and a half times the plan's estimate.

Release 1.1
-----------

Release 1.1 hands chip integration an ECO on release 1.0's routed block, as
commit ``cb4a05b``. It adds the step boosts of orders 3 and 5 (NLIC
specification, Adaptation), so that the fifth-order terms adapt from reset.
Outline, pins, pin order, power grid, reserved Metal5 tracks and the place of
every release 1.0 cell are unchanged. The change and its layout are described
in Release 1.1 layout change (``runs/``).

Two builds ran from a clean checkout with an empty build folder. One ran
``make -j2 signoff`` on commit ``f2ab0e3``, which builds and signs off release
1.0 and then the ECO, each with the kit's main and extra DRC rules and the
project's own checks. The other ran ``make signoff-eco SIGNOFF_ARGS=--release``
and then ``make views-eco`` on ``cb4a05b``, the sign-off command's release
bars with nothing pending. The commits between the two change the mutant
proofs, the ECO's own timing summary, a retry of the ECO's equivalence check and
a prerequisite of ``signoff-eco``. Both builds gave byte-identical ECO
databases, DEF, netlists and SPEF, and every view but the GDS (below).

=============================  ====================================================
Run                            Verdict
=============================  ====================================================
Whole sign-off, release 1.0    SIGNOFF PASS nlic, 31 passed, lock, frozen and levels
                               not applicable, in 103 minutes
Whole sign-off, release 1.1    SIGNOFF PASS nlic_eco, 32 passed, lock and levels
                               not applicable, in 110 minutes
Release sign-off, release 1.1  SIGNOFF PASS nlic_eco, 32 passed, lock and levels
                               not applicable, in 15 minutes
Own checks, each run           scan shift, four-state run, compliance and targets
                               passed
Views checks                   pin order PASS and views PASS
=============================  ====================================================

The two whole sign-offs ran side by side under ``make -j2``.

Lock is not applicable in these runs, because a clean checkout elsewhere has no
copy of the locked limits beside it. The lock check passed on both
configurations in the working checkout. The runs plant the project's five
faults and see the own checks fail on each, and hold the committed views in
``views/1.1/`` equal to the ones just built.

Hand-off views
~~~~~~~~~~~~~~

``make views-eco`` writes these into ``build/eco/views/``. They are made and
checked as release 1.0's are (NLIC integration notes, Hand-off views, and
Release 1.1). The files marked committed are also in ``views/1.1/``. Sizes are
in bytes, and the checksums are SHA-256 of the release build.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         87,036,914  a3712287b5d0d4190caaa1c013ad9d1d4327a49eb5c0a6814db1228988146a9d
nlic.lef        yes        215,477     fdb921e07419e5ea7be072dd6b98cfb10e96eb6f3b5abe9c1cc0b2a3143837ca
nlic.v          no         8,572,305   372cb6b09e95d828b5b430ec2d44242736e1ac8534018abfe914e9186f3b947f
nlic_pg.v       no         10,640,871  a9e7c1de5d562aeb0fc8f8f6e43686801c4a4203d03286e6baa8aebc36a99b2e
nlic_slow.lib   yes        842,533     32496fb79126c46097337fe60145992e925b7c99ae163b4d2c26f2fafe2efa7d
nlic_typ.lib    yes        854,235     84c9ccb07f5e3a752fb89d1b1ebd7b65ee8aff923e4ad468378659a839b350e0
nlic_fast.lib   yes        857,430     dc9c7b7f1b88d33a4bc492cf25c280243cd26e7b7f59a0718e53d9a74e8cb46b
nlic_slow.spef  no         88,835,850  27ae320df0c56cb1db15e1c2ce922b97e73e68ab22d0bb9a17fbea76cf00ae67
nlic_typ.spef   no         88,835,847  c105aef795c307bc57f8180df30b67e029e984a2034173e992107e56ffaaf042
nlic_fast.spef  no         88,835,849  23b6e0657a3a92181450d90b26305585198b0e48650ccda057432b892eb098ad
nlic_func.sdc   yes        6,127       f0cfcbdb963d3a37c004e2c50b007b8d6ac2292b7e492dc39078d189f3701b62
nlic_shift.sdc  yes        4,467       9e871bbcb53a508de534b973fd575d7f83fa87249a1420c0e0322f0b82f7f99f
nlic_pins.csv   yes        12,015      56bd1cc071a30d21e443ee59f97b08221320cc4fc5f40d5dd4191d3204c55414
==============  =========  ==========  ================================================================

The GDS of the two builds differs only in its BGNLIB and BGNSTR records, which
hold dates, so its checksum changes from build to build. Every other view is
byte-identical between the two builds. The pin order file is release 1.0's, byte for byte.

Targets
~~~~~~~

Figures of the release run, in its sign-off report and own checks, except the
cancellation rows, which come from the bit-exact model
(``tests/cases/1.1/cancellation.txt``).

================================================  ==================================  =============================================
Target                                            Specification                       Release run
================================================  ==================================  =============================================
Sustained throughput                              16.6 MS/s at least                  16.622 MS/s (bench workload run)
Setup, func, slow corner, 5% OCV                  slack 0 or more at 7.519 ns         +0.165 ns
Hold, func, every corner                          0 ns or more                        +0.208 (slow), +0.106 (typ), +0.036 ns (fast)
Scan shift, both clocks 40 ns                     slack 0 or more                     setup +0.248, hold +0.052 ns
Clock skew at the port registers                  0.5 ns at most                      0.048 ns (clk), 0.005 ns (hclk)
Standard cells                                    about 31,000                        59,894 after synthesis
Starting utilization                              50%                                 50.2% at the floorplan, 54.6% routed
Outline                                           about 1.6:1, 2,333,500 um2 at most  1929.12 x 1209.6 um, unchanged
Static IR drop, VDD and VSS                       3% at most                          0.34% and 0.47%
Power, workload, typical corner                   no limit                            71.51 mW
Clock wire above the leaves on Metal4 and Metal5  95% at least                        98.48%
Padding on cells with five or more signal pins    every listed instance               14,054, none without a free site
Block wiring on reserved Metal5 tracks            none                                0 of 43,344 shapes
Cancellation from reset, 300,000 samples          order 5 15 dB, order 3 34 dB,       20.5, 39.3 and 22.0 dB
                                                  all 21 dB, at least
Cancellation from a preloaded kernel              each order within 0.5 dB of         39.1, 20.6 and 22.1 dB at STEP 0xA4004, against
                                                  release 1.0 (38.8, 20.6, 22.7 dB)   38.8, 20.6 and 22.7 dB at STEP 0x004
Order-5 coefficients after the convergence case   -1.0 dB at most                     -1.57 dB (bench workload run)
DRC and LVS                                       clean                               0 markers (main rules; main and extra in the
                                                                                      whole run), LVS pass
Coverage and mutants                              sign-off's bars                     100% and 100%, 29 of 30 and 19 of 20
================================================  ==================================  =============================================

The preloaded kernel with the reference scenario's boosts misses release 1.0's
"all" figure by 0.6 dB, more than the 0.5 dB allowed. With both boosts at 0,
release 1.1 computes exactly as release 1.0 and meets it, so software that
loads a kernel writes ``STEP`` without boosts (NLIC specification, Adaptation).

What changed
~~~~~~~~~~~~

* ``STEP`` gains ``BOOST_3`` (bits 15:12) and ``BOOST_5`` (bits 19:16), both 0
  at reset, and bits outside the fields read 0 (NLIC interface, Registers).
  The shift of each order's update is 15 + MU - BOOST, and the update's step
  and sum are 36 and 37 bits wide.
* The RTL and bench change is ``eco/nlic-1.1.patch``, applied by make to a copy
  of release 1.0's RTL and bench. The bench reads the cases in
  ``tests/cases/1.1/`` and measures the order-5 coefficients after the
  convergence case.
* The layout adds 5,198 cells and removes 1,515, and moves or resizes none.
  Sign-off counts 8,671 rerouted nets (Release 1.1 layout change).
* The release 1.0 bench gained the runs ``stream_release`` and ``ahb_pulse``,
  which pass on both releases. Release 1.0 has no erratum from them.

What stays open
~~~~~~~~~~~~~~~

* The update path of orders 3 and 5 is now the block's worst setup path, at
  +0.165 ns against release 1.0's +0.638 ns.
* The 24 leaf clock buffers of the new flip-flops are not balanced against
  the tree. Clock skew rose to 0.459 ns and shift-mode port skew to 0.344 ns,
  both within their limits.
* The boosts must suit the operating level. ``STEP`` 0xA4004 diverges in the
  model about 6 dB above the reference level, and 0xE004 diverges at it.
* Boosted coefficients reach their limits while the phase loops lock (4,633
  saturated values in the 24,000-sample reference case).
* The preloaded "all" figure with boosts, as above.
* The bench's order-5 figure shows only the start of convergence, since a run
  that the simulator can take is far shorter than the model's 300,000 samples.
* No bench run writes ``STEP`` in mid-stream with adaptation on.
* The ``ahb_pulse`` run cannot reach the slave's wait-for-acknowledge state at
  the specified clocks, so that state's outcome is not exercised.
* The ECO copied whole cones, which added about 1,340 cells more than the two
  syntheses differ by. Global route ends with 15 gcell edges over their
  adjusted capacity (release 1.0: 3), and 30 new cells moved more than 12
  rows, up to 150 um.
* Two of the 50 mutants survive the bench, as in release 1.0 (29 of 30 and
  19 of 20). Both now have a better check than the bench, and one is decided.

  - ``rtl/nlic_mixer.sv``, the cosine register loaded in every cycle: decided,
    equivalent at the ports. ``make cosine-proof`` proves with the open
    property checker, on the sequencer and mixer from reset, that in every
    frame cycle in which the register differs from the mutant's, the amplitude
    that the rotation takes with it in the same cycle is zero. The rotation's
    first stage is an AND array of its operands, so a zero amplitude gives the
    same partial products whatever the cosine, and nothing differs downstream.
    The NCO phase is cut to a free value for the proof, which only adds
    behaviour. The proof took 8 minutes, and the same check on a register that
    loads in the first half of a pair fails at step 5. The equivalence tool
    gave no answer on this mutant at the top in 987 s.
  - ``rtl/nlic_intake.sv``, ``!clear`` in the history pop held at 1: undecided.
    ``make mutant-proofs`` runs the equivalence tool on ``nlic_intake`` from
    reset, with the kit's functional model of the history SRAM and ``hold``
    held low as in functional mode. It gave no answer in 1,118 s (exit 2), and
    the target fails on it. The same job finds the bad mutant (``!clear`` held
    at 1 in the history read) not equivalent in 17 s. With ``hold`` free the
    tool finds a true difference in a test mode, where ``test_mode`` and
    ``scan_en`` are both high. ``make mutant-proofs`` also gives no answer on
    the cosine mutant, which the property check above decides.
* Carried over from release 1.0: the cell count, about twice the plan's
  estimate; the phase loops, which take 15,000 to 20,000 samples to lock; the
  SRAMs, not tested inside the block; the views of neither release have been
  read by a chip-level run.

Release 1.0
-----------

Release 1.0 hands the NLIC block to chip integration as commit ``8a3e3bc``.
That commit was built twice from a clean checkout with an empty build folder.
One build ran ``make signoff`` and then ``make views``, the whole sign-off with
the kit's main and extra DRC rules followed by the project's own checks. The
other ran ``make signoff SIGNOFF_ARGS=--release``, the sign-off command's
release bars with nothing pending, and then ``make views``. The layout is the
closure run's (Runs, Closure run), byte for byte.

=====================  ====================================================
Run                    Verdict
=====================  ====================================================
Whole sign-off         SIGNOFF PASS, 32 passed, frozen and levels not
                       applicable, in 92 minutes
Release sign-off       SIGNOFF PASS, 32 passed, frozen and levels not applicable
Own checks, each run   scan shift, four-state run, compliance and targets
                       passed
Views checks           pin order PASS and views PASS in both builds
=====================  ====================================================

The release run leaves the kit's extra DRC rules out at this size, and the
whole run ran them. Both runs plant the project's five faults (a padded cell
against its neighbour, a wire on a reserved track, the upper clock nets on
Metal2, two swapped pins and a cut scan chain) and see the own checks fail on
each, and both hold the committed views in ``views/`` equal to the ones just
built.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views/``. The integration notes
(Hand-off views) say what each one is and how it was checked. The files marked
committed are also in ``views/``. Sizes are in bytes, and the checksums are
SHA-256 of the release build.

==============  =========  ==========  ================================================================
View            Committed  Bytes       SHA-256
==============  =========  ==========  ================================================================
nlic.gds        no         83,010,174  378302d0824ad1c351a2694eea9cdb6386d9de84fbe6f9dd1ae410a54c132fd5
nlic.lef        yes        215,477     ab48fbb8905334ddcbb7db0be942c6e2df7f66085657cdfc4276c2d5ba251c33
nlic.v          no         8,101,666   b80ca385c49aa9684fdede15edcce830c3c6fd064ebfbe1b6046dfc8de3dd189
nlic_pg.v       no         10,059,742  30d37ef4efa1775a7eb3a261c3671c61c16b9e75330b9e7cc023ccadd4de11aa
nlic_slow.lib   yes        844,077     9966f6e9e06011850491e25e781e7f63ce70e69cb5af1e44dbf2c3f75779cf40
nlic_typ.lib    yes        854,150     4466194d2fb305109635d1c2a8ea8cb2351991e27f7cfd9311a19236c3a2a854
nlic_fast.lib   yes        859,325     331f7cc98573f078fb90be269f063b1f92b1739bbaf6d1884b721dc71e69ce74
nlic_slow.spef  no         80,455,459  fe832a74277ca5dd6eb7b5e6440e7477667ea2d99698ad0b70e59a49bfc4a258
nlic_typ.spef   no         80,455,456  d813ee08d011f7b03cd560dded2999b2c869d25e9ae68c80e182a8188ba0186e
nlic_fast.spef  no         80,455,458  1d458e3cd6f3c69d7509df00d52e49aea6066f553d5fd2896aedc547197c2565
nlic_func.sdc   yes        6,129       4ac878833c0838ba74046b05d2006b2737e6f83a84277fb2de6efe8e1c6cf971
nlic_shift.sdc  yes        4,469       2942955d349ce7e4078fb65c63db4485908986ad42f6a0af699b6b1778340390
nlic_pins.csv   yes        12,015      56bd1cc071a30d21e443ee59f97b08221320cc4fc5f40d5dd4191d3204c55414
==============  =========  ==========  ================================================================

The GDS of two builds differs only in the dates that its header and cell
records carry, so its checksum changes from build to build. Every other view
is byte-identical between the two builds of this release.

Targets
~~~~~~~

Figures of the release run, in its sign-off report and own checks.

================================================  ==================================  =============================================
Target                                            Specification                       Release run
================================================  ==================================  =============================================
Sustained throughput                              16.6 MS/s at least                  16.622 MS/s (bench workload run)
Setup, func, slow corner, 5% OCV                  slack 0 or more at 7.519 ns         +0.638 ns
Hold, func, every corner                          0 ns or more                        +0.208 (slow), +0.106 (typ), +0.036 ns (fast)
Scan shift, both clocks 40 ns                     slack 0 or more                     setup +0.732, hold +0.069 ns
Clock skew at the port registers                  0.5 ns at most                      0.039 ns (clk), 0.005 ns (hclk)
Standard cells                                    about 31,000                        58,510 after synthesis
Starting utilization                              50%                                 50.2% at the floorplan, 52.8% routed
Outline                                           about 1.6:1, 2,333,500 um2 at most  1929.12 x 1209.6 um, 2,333,464 um2
Static IR drop, VDD and VSS                       3% at most                          0.33% and 0.47%
Power, workload, typical corner                   no limit                            68.15 mW
Clock wire above the leaves on Metal4 and Metal5  95% at least                        98.40%
Padding on cells with five or more signal pins    every listed instance               13,682, none without a free site
Block wiring on reserved Metal5 tracks            none                                0 of 38,623 shapes
DRC and LVS                                       clean                               0 markers (main rules), LVS pass
Coverage and mutants                              sign-off's bars                     100% and 100%, 29 of 30 and 19 of 20
================================================  ==================================  =============================================

What stays open
~~~~~~~~~~~~~~~

* The block has 58,510 cells after synthesis, about twice the plan's estimate
  of 31,000. The regenerators, the mixer and the taps came out two to three
  times their estimates, mainly because the kit has no full-adder cell
  (NLIC specification, Size). No function was cut to reach a size.
* Fifth-order cancellation adapts slowly at the specified number formats:
  1.3 dB after 300,000 samples from reset, and 20.6 dB from a preloaded kernel
  (``tests/cases/cancellation.txt``).
* The phase-tracking loops take 15,000 to 20,000 samples to lock.
* Two of the 50 mutants survive the bench. Both are argued from the RTL to
  change nothing at the ports, and neither argument is a proof.

  - ``rtl/nlic_intake.sv``, ``!clear`` in the history pop held at 1. A pop during
    a clear writes the skid buffer's head into the history SRAM at the old
    write pointer, but the clear resets both pointers and the count in the same
    cycle, so that word is written again before it is ever read.
  - ``rtl/nlic_mixer.sv``, the cosine register loaded in every cycle rather
    than in the second half of a frame pair. The phase changes only in frame
    cycles, so the register holds the same value whenever the rotation reads
    it, apart from the first pair after a reset. We have not shown that this
    pair never reaches the output.

* Hold at the fast corner has 36 ps to spare, on a history SRAM's data input.
* The bench offers no stream transfer across the release of ``rst_n``, and
  every ``hresetn`` pulse is longer than the handshake's round trip, so the
  hold of the first transfer after ``hresetn`` while the acknowledge is still
  high is not exercised.
* The six SRAMs are not tested inside the block (integration notes, SRAMs).
* No chip-level run has read the views yet.
