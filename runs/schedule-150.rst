Loop and schedule at 150 MHz
============================

At 150 MHz (6.667 ns) every part of the adaptation loop has 0.85 ns less than
at 133 MHz. The question here is where register stages can go to give that
time back without moving a frame point (F0 to F7) or the two-sample update
delay (NLIC specification, Frame pipeline), and how each option squares with
the bus's coefficient access and the ``STEP`` write (NLIC interface, Where
requests meet). We read the schedule off release 3.1's RTL, built two scratch
schedules that each add a stage with a write-to-read bypass, and ran the
locked bench on both. Both keep release 3.1's function bit for bit. Which
paths actually fail at 6.667 ns is a question for placed timing, which this
record does not cover.

The loop in release 3.1
-----------------------

Cycle 0 is slot 0 of the frame that runs the kernel of sample ``n`` (its F6
frame). The same frame runs the update of sample ``n-1`` (its F7), and the
next frame runs the kernel of ``n+1`` and the update of ``n``. ``K3(n)`` is
the kernel product of order 3 for sample ``n`` and ``U3(n)`` the update
product of order 3. Each entry names the work of that cycle, whose result is
registered at the end of it. The table is read from ``rtl/nlic_tap.sv`` and
``rtl/nlic_output.sv`` at ``1d6dc75``.

=====  ====  ======================  =============  ==================  ==========================  ===================
Cycle  Slot  Operand stage           Products       Term or step        Output                      Coefficient add
=====  ====  ======================  =============  ==================  ==========================  ===================
0      0     K1(n) reads a1                         U5(n-2) step                                    U3(n-2), a3 written
1      1     K3(n) reads a3          K1(n)                                                          U5(n-2), a5 written
2      2     K5(n) reads a5          K3(n)          K1(n) term
3      3     bus access              K5(n)          K3(n) term          K1 sum into the error
4      4     U1(n-1), e(n-1) loaded                 K5(n) term          K3 sum into both
5      5     U3(n-1)                 U1(n-1)                            K5 sum into both
6      6     U5(n-1)                 U3(n-1)        U1(n-1) step        e(n) held, clean(n) pushed
7      7     held                    U5(n-1)        U3(n-1) step        16 d(n+1) loaded            U1(n-1), a1 written
8      0     K1(n+1) reads a1                       U5(n-1) step                                    U3(n-1), a3 written
9      1     K3(n+1) reads a3        K1(n+1)                                                        U5(n-1), a5 written
10     2     K5(n+1) reads a5        K3(n+1)        K1(n+1) term
11     3     bus access              K5(n+1)        K3(n+1) term        K1 sum into the error
12     4     U1(n), e(n) loaded                     K5(n+1) term        K3 sum into both
13     5     U3(n)                   U1(n)                              K5 sum into both
14     6     U5(n)                   U3(n)          U1(n) step          e(n+1) held, clean(n+1)
15     7     held                    U5(n)          U3(n) step          16 d(n+2) loaded            U1(n), a1 written
16     0     K1(n+2) reads a1                       U5(n) step                                      U3(n), a3 written
17     1     K3(n+2) reads a3        K1(n+2)                                                        U5(n), a5 written
18     2     K5(n+2) reads a5        K3(n+2)        K1(n+2) term
=====  ====  ======================  =============  ==================  ==========================  ===================

Each step takes ``STEP`` as the register file holds it in that cycle, so
orders 1, 3 and 5 read it in slots 6, 7 and 0. The saturation flag beside
each tap takes the compare at the end of the add's cycle and ``SAT`` takes
the OR at the end of the next, so ``SAT`` reads 1 from slot 1, 2 or 3. A bus
access loads the operand register in slot 3 and the register file takes the
read data from it in slot 4.

We checked the table against the specification's text, statement by
statement, and every statement agrees with it. The update issued in slot
``4+k`` is written at the end of cycle ``7+k``, one cycle before the kernel
read of the same coefficient in the next frame and before the next access
slot. A coefficient read in slot ``k`` is rewritten at the end of cycle
``15+k``, 16 cycles later. The output sums the orders in slots 3 to 5 and
saturates in slot 6, and the ``STEP`` slots, the ``SAT`` cycles and the
operand holds are as stated. The one disagreement is in a comment. The header
of ``rtl/nlic_tap.sv`` says that the tap runs the kernel of "the frame's F4
sample" and the update of "its F5 sample", and its error port says F5, where
the specification and the sequencer's flags (``live[6]``, ``live[7]``) make
them F6 and F7. The logic follows the specification.

Stage budget
------------

The loop has one binding constraint. The kernel of ``n+2`` reads order ``k``
in cycle ``16+k``, and the update of ``n`` cannot be issued before slot 4 of
its F7 frame (cycle ``12+k``), because slots 0 to 2 carry the kernel of
``n+1`` and slot 3 carries the bus access. That leaves exactly four stages
(operand, products, step, add) from issue to use, which release 3.1 fills.
A bypass into the kernel operand mux lets the value be used in the cycle in
which it is written, which gives the update side one more stage and no
more. The kernel side ends at the cleaned sample, which F6 pushes in the
kernel's own frame, so it can grow by one stage into slot 7. The error alone
is needed only in slot 4 of the next frame.

=================================  ==================  ==================  ==========================  ========
Part of the loop                   Release 3.1         Extra stages        Spare cycles                Bypass
=================================  ==================  ==================  ==========================  ========
Coefficient to kernel operand mux  slots 0 to 2        1, shared with the  none                        yes
                                                       update side
Products (multiplier stage 1)      slots 1 to 3, 5     1, counts on both   stage idle in slots 0, 4    yes
                                   to 7                sides
Term or step (stage 2)             slots 2 to 4, 6     1, counts on both   stage idle in slots 1, 5    yes
                                   to 0                sides
Order and tap sums, accumulate     slots 3 to 5        1, shared with the  slot 7 of the F6 frame      no
                                                       products
Error subtraction and saturation   slot 6              5 for the error     slot 7 to slot 3 of the     no
                                                       alone, 1 with the   next frame
                                                       cleaned sample
Update operand mux                 slots 4 to 6        1, shared           none                        yes
Step shift and clamp               slots 6, 7, 0       1, shared           none                        yes
Coefficient add                    slots 7, 0, 1       1, shared           none                        yes
=================================  ==================  ==================  ==========================  ========

"Shared" means that the one extra stage of the update side can go into any
one of those parts. A deeper multiplier takes the extra stage of both sides
at once, so after it no part of the loop has a spare cycle but the error,
which keeps 4. The operand register itself is free only in slot 7 (and in
slot 3 when no access comes), so no operand load can move earlier without
moving a slot. Counted from a kernel read to the rewrite, the loop becomes
17 cycles with the extra stage, under the specified 24. A second update
stage would land after the kernel of ``n+2`` and make the delay three
samples.

Two bypass schedules
--------------------

Both schedules are scratch changes of release 3.1's RTL that do not land.
Their RTL changes from ``1d6dc75`` are ``runs/study-150/pending-bypass.patch``
and ``runs/study-150/deeper-multiplier.patch``.

**Pending register.** The coefficient adder's sum goes into a pending
register at the end of cycle ``7+k`` and into the coefficient word at the end
of ``8+k``. The kernel read of cycle ``8+k`` takes the pending sum in place of
the stale word. A sum is pending only in slots 0 to 2 and always of the order
that the slot reads, so the bypass select is the pending flag alone. The
saturation compare stays in the add's cycle, so ``SAT`` keeps its cycles, the
step shift keeps its ``STEP`` slots, and the updates land in slots 0, 1 and 2,
still before the access in slot 3. The coefficient gates' update enables now
come from the pending flags, a cycle earlier than before. The stage itself
buys time only for the write mux and the gate enables, but it makes room for
the stage to move up the update path.

**Deeper multiplier.** A second product register (``resolve_*``) follows the
three real products, for the kernel and the update alike, and stands for a
multiplier one stage deeper. Kernel terms are registered in slots 3 to 5, the
output sums them in slots 4 to 6, and slot 7 saturates the error and pushes
the cleaned sample, still inside the F6 frame. The update's coefficient add
moves to cycle ``8+k`` and its result is forwarded into the kernel operand mux
of that cycle. The step shift is taken from ``STEP`` in the new stage and
held, so each order still reads ``STEP`` in slot 6, 7 or 0. ``SAT`` is still set
in the second cycle after the add, as the interface states, which is now slot
2, 3 or 4. The specification's sentence that names slots 1 to 3 would change,
while its count in samples ("once the period after the last frame has reached
slot 4") still holds, with no cycle to spare. The cleaned sample now reaches
``clean_valid`` one cycle later within the period. The interface gives that no
cycle, and the stream is unchanged.

In both schedules the order-5 write lands in slot 2 of the period after the
last frame, the cycle of the restart pulse that a ``DELAY`` write or the end
of a memory test makes. A restart leaves coefficients alone, so nothing
changes, but the sequencer's comment that the updates have landed "by then"
would need the new cycle.

Bench runs
~~~~~~~~~~

Every run is the locked bench of ``1d6dc75`` (``tb/``, ``tests/cases/``),
built by make at 3 threads. For a patch::

    mkdir -p build/study && cp -r rtl build/study/
    patch -s -d build/study -p1 < runs/study-150/pending-bypass.patch
    make bench THREADS=3 BENCH_DIR=build/study/tb BENCH_RTL="$(echo build/study/rtl/*.sv)"
    make bench BENCH_DIR=build/study/tb BENCH_RTL="$(echo build/study/rtl/*.sv)" \
      BENCH_PERIOD_NS=6.667 -o build/study/tb/obj/nlic_tb

Both patches were applied this way to release 3.1's RTL and gave the RTL
that was simulated, and make bench passed all 24 runs on each. The sign-off's
own bench ran on a checkout with the patch applied to ``rtl/``::

    signoff run signoff/nlic.toml --only design,bench -j 3 --out build/signoff-study

====================================  ==============  ==============  ==============
Run                                   Release 3.1     Pending         Deeper
                                                      register        multiplier
====================================  ==============  ==============  ==============
make bench, 24 runs, 7.519 ns         24 passed       24 passed       24 passed
make bench, 24 runs, 6.667 ns         23 passed       23 passed       23 passed
Sign-off ``design,bench``, 7.519 ns   passed in the   PASS, 16 of 16  PASS, 16 of 16
                                      release run
``bench_msps``, 7.519 and 6.667 ns    16.622, 18.746  16.622, 18.746  16.622, 18.746
Order-5 figure and memory test        -1.57 dB, 5134  -1.57 dB, 5134  -1.57 dB, 5134
cycles, 7.519 ns
====================================  ==============  ==============  ==============

The one failure at 6.667 ns is ``ahb_pulse:mbist_bus`` in all three ("no
transfer ended at a clk phase that lets the pulse end with the acknowledge
high"), the locked bench's known premise at a clk faster than 6.83 ns. It
fails the same way on release 3.1's RTL, and it is a fault of the bench, not
of either schedule. The probe runs that reach the taps (``step`` and
``sat_probe``, which checks ``SAT`` against the cycle of each add) pass in
both. No other run failed.

A check bound into every tap (``runs/study-150/nlic_tap_bypass_check.sv``,
with ``nlic_tap_bypass_bind.sv`` for the pending register and
``nlic_tap_bypass_bind_adder.sv`` for the deeper multiplier, compiled with the
bench by adding both files to ``BENCH_SOURCES`` on the make command) counted the
bypassed kernel reads and failed on a pending sum in any slot but its own or
on a bus access that took it. It failed as it should on a copy whose select
also fired in the access slot (``bypass = pending_update | access_here``),
at 4670 ns of the ``ahb`` run. On the real schedules it found no error:

=============================  ===========  ===============  ==========
Run, 7.519 ns, both taps       Kernel       Of them, value   Accesses
                               reads        changed by the
                               bypassed     bypass
=============================  ===========  ===============  ==========
workload                       140,352      102,824          12
stalls, seed 1, passes 2       88,458       81,231           0
ahb                            5,244        0                372
core_reset                     22,350       20,572           5
stream_release                 16,738       15,441           0
ahb_reset                      26,352       24,228           0
ahb_pulse:mbist_bus            140,352      83,610           48
restart                        45,528       41,984           0
rates                          41,952       38,302           12
history                        68,034       62,217           48
reenable                       64,680       59,254           0
saturation                     17,856       12,745           8
step                           44,328       31,871           0
sat_probe                      17,856       12,745           8
=============================  ===========  ===============  ==========

These are the pending register's counts. The deeper multiplier's are the
same but in the stall runs (``stalls`` 88,272, ``core_reset`` 22,348,
``stream_release`` 16,746), where the later push moves frame starts under
``clean_ready`` stalls. The memory test runs other than ``mbist_refused``,
``mbist_resets`` and ``mbist_restart`` run no kernel. No access took a pending
sum, so a bus read returns what it returns in release 3.1 in every slot.

Mutants of the bypass
~~~~~~~~~~~~~~~~~~~~~

Each was planted by hand in a copy of the scratch RTL and run through all 24
runs of make bench.

=====================================  ===========  =============  ========================================
Mutant                                 Schedule     Sign-off runs  Other runs of make bench that fail
                                                    that fail
=====================================  ===========  =============  ========================================
Select stuck at 0 (stale word)         pending      11 of 12       step, sat_probe, mbist_refused,
                                                    (ahb passes)   mbist_resets, mbist_restart
Select stuck at 1                      pending      12 of 12       step, sat_probe, mbist_pass,
                                                                   mbist_refused, mbist_writes,
                                                                   mbist_resets, mbist_restart
Order compare stuck true               pending,     0 of 12        none
                                       first form
Pending flag stuck at 1 in the select  pending,     12 of 12       as for select stuck at 1
                                       first form
Select stuck at 0 (stale word)         deeper       11 of 12       step, sat_probe, mbist_refused,
                                                    (ahb passes)   mbist_resets, mbist_restart
Select stuck at 1                      deeper       7 of 12        step, mbist_pass, mbist_refused,
                                                                   mbist_writes, mbist_restart
Step shift of the next order           deeper       11 of 12       step, sat_probe, mbist_refused,
                                                    (ahb passes)   mbist_resets, mbist_restart
``STEP`` read in slots 7, 0 and 1      deeper       0 of 12        none
=====================================  ===========  =============  ========================================

The sign-off runs are the twelve that ``design.json`` gives the sign-off.
A stale-word mutant shows wherever an update changes the coefficient that the
next kernel reads, which is in most adapting frames, so every run that adapts
catches it. The ``ahb`` run adapts too, but 0 of its 5,244 bypassed reads
changed a value, because its updates all round to zero. The first form of the
pending select compared the pending order with the slot's order. That compare
always holds, so its stuck mutant changes no output and survived every run.
We dropped the compare from the schedule. In the deeper multiplier, a
select stuck at 1 adds the step register's last value to every kernel read,
which shows only where a stale step is not zero, after a period without a
frame, and five sign-off runs miss it.

The last row is what a deeper multiplier would do if the shift simply read
``STEP`` in the step stage, one slot later than the interface states. It
passed all 24 runs, the ``step`` run included, because no run lets a ``STEP``
write land between slot 6 of an updating frame and slot 0 of the next
period. The locked bench therefore does not check the ``STEP`` row at the
level of slots, in release 3.1 or in either schedule, and a mutant that moves
it would survive there. The deeper multiplier keeps the row by holding the
shift, which rests on this reading of the RTL alone.

The equivalent mutants that remain are each new clock gate's enable stuck on
and a lost reset on the new data registers. Each gate's extra loads
stop at the next register, which loads only when its value is used, so the
sign-off's proof should stay small. We did not run the sign-off's mutant
check on either schedule.

Stage timing in synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

To see which stage of the loop each schedule makes the tightest, we
synthesized release 3.1's RTL and both schedules at 6.667 ns (the project's
synthesis script with its usual inputs and a copy of ``constraints/func.sdc``
whose only change is the ``clk`` period) and timed each netlist with OpenSTA
at the slow corner, with the constraints' derate and uncertainty and without
wires (``runs/study-150/tap_stages.tcl``). The figures are the
worst setup slack of each group of endpoints. They order the stages and say
nothing absolute. Release 3.1's own synthesis at 7.519 ns reads +1.610 ns this
way on the products, where the placed and routed release run reads +0.219 ns,
so placement and wires cost the products about 1.4 ns.

==================================  ===========  ========  ==========
Endpoints, slack in ns at 6.667 ns  Release 3.1  Pending   Deeper
without wires                                    register  multiplier
==================================  ===========  ========  ==========
Products (multiplier stage 1)       +1.379       +1.450    +1.407
Output accumulators                 +1.608       +1.679    +1.522
Output cleaned accumulators         +1.628       +1.511    +1.478
Coefficient words                   +1.651       +3.367    +3.141
Pending sum                         none         +1.552    none
Step registers                      +1.781       +1.791    +1.639
Saturation flags                    +1.765       +1.687    +3.193
Operand registers, worst            +1.933       +2.444    +1.641
Operand registers, from the words   +3.081       +3.464    +2.005
Operand registers, from the bypass  none         +2.907    +1.641
Second product register             none         none      +3.545
Kernel terms                        +2.873       +2.941    +2.819
Basis operands                      +3.290       +3.298    +3.387
Error register                      +3.311       +3.896    +3.362
Synthesized cells                   51,394       51,757    52,234
==================================  ===========  ========  ==========

The products stay the tightest stage of the loop in all three. The pending
register gives the coefficient words a whole cycle from a register (+1.65 to
+3.37 ns) at the cost of about 0.5 ns on the operand path, which has time to
spare. In the deeper multiplier the forwarded add ends at the operand sum
with +1.64 ns, level with the step stage and 0.23 ns better than the
products. Its second product register only delays the product here, so its
own stage is nearly empty. A real split of the multiplier would move part of
the products' 4.8 ns into it. Synthesis at 6.667 ns adds 1,040 to 1,190
cells against the same RTL at 7.519 ns.

A moved slot
------------

The other way to gain an update stage is to issue the updates earlier. The
only slots free for the operand register are 3 and 7, so the updates would
take slots 3 to 5 and the bus access would move to slot 7. We checked the
rows of the interface and the specification that concern a coefficient
access against a pending update, and the ``STEP`` write, for that schedule at
today's depth (M1, writes at the end of slots 6, 7, 0) and with one more
update stage (M2, slots 7, 0, 1). M1 and M2 were analysed only, not
simulated.

================================================  =======  =======  =======  =======  =========
Rule                                              3.1      Pending  Deeper   M1       M2
================================================  =======  =======  =======  =======  =========
An access never meets an update write in one      kept     kept     kept     broken   broken
cycle (NLIC specification, Slot schedule)
A read returns the value after every update       kept     kept     kept     broken   broken
issued before the access slot
An update issued after a write is added to the    kept     kept     kept     kept     kept
written value
No update issued before a write is added to it    kept     kept     kept     broken   broken
Access wait at most 8 clk cycles                  kept     kept     kept     kept     kept
``STEP`` held in slots 6, 7, 0 (orders 1, 3, 5)   kept     kept     kept     broken   kept if
                                                                                      the stage
                                                                                      precedes
                                                                                      the shift
``SAT`` from the second cycle after the add       kept     kept     kept     kept     kept
Kernel of ``n+2`` after the update of ``n``       kept     bypass   bypass   1 spare  kept
================================================  =======  =======  =======  =======  =========

In M1 the order-3 update lands at the end of slot 7, the access cycle, so a
bus write there and the update meet and one is lost. The order-5 update,
issued in slot 5, lands at the end of slot 0, so a read in slot 7 misses it,
and after a write in slot 7 it adds a step computed from the old error to
the written value. Its step shift also moves to slot 7, and order 1's to
slot 5, so a ``STEP`` write would reach the orders a slot earlier than the
interface states. In M2 all three updates are in flight across slot 7, which
is the case in which a bus write is overwritten by an update computed from
the old value. No slot of M1 or M2 is free of updates in flight and free
for the operand register. A moved slot would need interlocks that hold a
bus write until the in-flight updates of its word have landed, and that
return read data only after them. Their mutants would change what the bus
sees in a single cycle, which no locked run can time against an update over
the asynchronous bus. The bypass keeps every row without them.

Options
-------

Cells and area for the two schedules are measured. We synthesized each with
the project's synthesis at the default 7.519 ns, flat (``make synth``) and by
unit (``make synth-units``, ``make size-table``), with ``RTL`` and
``SYNTH_DIR`` pointing at a copy. The other options are estimated from those
runs and from the unit figures of the area recovery (Release 2.0 area
recovery). The routed cell area is projected by release 3.1's ratio of routed
standard-cell area to unit-synthesis area with flip-flops at the scan flip-
flop's size (828,459 over 768,444 um2, 1.078). Power is release 3.1's 40.04 mW
on the workload at 7.519 ns taken at the same energy per cycle, 45.16 mW at
6.667 ns, plus the new registers. Each new register is costed at the per-bit
power of the release 3.0 register whose loads it copies
(``runs/power-3.0/registers.tsv``, tap 0: the step register 2.7 uW a bit for
the pending sum, the product registers 6.4 to 7.1 uW a bit for the second
product register, the order and update flags 7 uW a bit), plus 1 uW a flip-
flop for the clock tree and 0.42 uW a logic cell (release 3.1's tap logic
power over its logic cells), all scaled by 7.519/6.667. The
``sg13g2_sdfrbpq_1`` scan flip-flop is 63.504 um2 in the kit's slow Liberty.

=========================================  ==========  ==========  ==============  ==================================  ===========  ==============  ===========
Option                                     Stages in   Loop,       Frame points    New mutants, and whether the        Cells        Area added,     Power
                                           the loop    cycles                      sign-off's bench catches them       added        um2             added, mW
=========================================  ==========  ==========  ==============  ==================================  ===========  ==============  ===========
Pending register and bypass                1, update   17          none            select stuck at 0 and 1 (11 and     +364         +7,488 unit,    +0.5
(simulated)                                side                                    12 of 12 runs), pending flag,                    about +8,100
                                                                                   order and data (wrong writes,                    routed
                                                                                   caught), gate stuck on and data
                                                                                   resets (equivalent, proof)
Deeper multiplier, adder's result          1 on each   17          none, push      select stuck at 0 and 1 (11 and     +985         +20,022 unit,   +2.1
bypassed (simulated)                       side                    in slot 7       7 of 12), output slot constants                  about +21,600
                                                                   of F6           (caught), gate stuck on and data                 routed
                                                                                   resets (equivalent, proof)
Radix-4 recoding written out               0           16          none            datapath only, caught by every      about        about           about +0.2
(estimate)                                                                         adapting run                        +600         +5,900
Carry-save product registers, final        0           16          none            datapath only, caught by every      about        about           about +2.3
add moved into stage 2 (estimate)                                                  adapting run                        +600         +18,400
Basis sums formed in the basis stage       0           16          none            datapath only, caught by every      about +40    about +2,200    about +0.3
(estimate)                                                                         adapting run
Moved slot, updates in slots 3 to 5        0 or 1      16 or 17    none, but 3     interlock logic whose               not          not costed      not costed
(analysed)                                                         or 4            single-cycle mutants no locked      costed
                                                                   interface       run can time
                                                                   rows broken
Gate enables computed a cycle earlier      0           16          none            stuck on is equivalent (proof),     about +3     about +80       about +0.01
(estimate, per gate)                                                               stuck off is caught
Moved SRAM read, two-cycle path to the     0, not in   16          none, d         slot constant (caught), and a       about 0      about 0         about 0
pin registers (estimate)                   the loop                still used      multicycle path that needs a
                                                                   in slot 7       proof or an assertion
=========================================  ==========  ==========  ==============  ==================================  ===========  ==============  ===========

Against the grade's allowance of 55,200 synthesized cells, 911,300 um2 of
routed cell area and 54.6 mW on the workload, the two simulated schedules
come to:

======================================  ===========  =============  =============
Figure                                  Release 3.1  Pending        Deeper
                                                     register       multiplier
======================================  ===========  =============  =============
Cells, flat synthesis at 7.519 ns       50,207       50,571         51,192
Registers                               5,442        5,520          5,640
Kernel taps (2), unit synthesis         13,441       13,772         14,316
Block area, unit synthesis, um2         768,444      775,932        788,466
Slack estimate of the synthesis         +0.15 ns     +0.15 ns       +0.21 ns
at 7.52 ns
Routed cell area, um2 (3.1 measured,    828,459      about 836,500  about 850,000
the others projected)
Power at 6.667 ns, workload, mW (3.1    45.16        about 45.7     about 47.3
scaled, the others estimated)
======================================  ===========  =============  =============

The sign-off counts release 3.1 at 50,201 cells where the synthesis log says
50,207, so the deeper multiplier would be about 51,180 on the sign-off's count,
4,000 under the allowance. Timing-driven repair at 6.667 ns will add cells
and area that neither figure holds.

Notes on the estimates. Radix-4 recoding written out was 6% larger than the
synthesis's own product for a 17x16 multiplier in release 2.0 (14,688 against
13,838 um2), and we took the same 6% of the taps' six products, about 16,500
um2 and 1,800 cells each. Whether it is faster than the synthesis's own array
at 6.667 ns was not measured. Release 3.1's worst path (``basis_im[7]`` to
``product_high_re[7]`` in tap 1, +0.219 ns) runs through the 17-bit basis sum
or difference ahead of the array, which the basis stage could form as the
operand stage already forms the operand sum. That replaces ``basis_im`` and
``conjugate`` with two 17-bit sums, 17 more flip-flops a tap. The carry-save
option widens the three product registers of each tap from 91 to about 210
bits and puts a compressor and the final add into the stage that already holds
the step shift and clamp on the update side, which release 2.0 found to be the
tap's tightest stage beside the products.

Bit for bit at 150 MHz
----------------------

Release 3.1's function can be kept bit for bit at 150 MHz as far as the
schedule goes. One extra stage fits on the update side with a bypass, one on
the kernel side inside the F6 frame, and a multiplier one stage deeper takes
both. Both scratch schedules passed the locked bench bit-exactly with every
frame point, the two-sample delay, the slot-3 access and the ``STEP`` slots
kept. What this does not show is that the stages meet 6.667 ns once placed.
The deeper multiplier's bypass puts the coefficient add, its saturation,
two muxes and the 19-bit operand sum into one cycle ahead of the operand
register, and the pending register's bypass adds one mux level to the
coefficient's path into the operand stage. Timed without wires at 6.667 ns
the forwarded path has +1.64 ns against the products' +1.41 ns, which does
not say how either fares once placed.

If the update side needs a second stage, the least change of function is a
three-sample update delay, in which the kernel of ``n`` takes the updates up
to ``n-3``. That moves the F7 statement of the specification and changes every
adapting case, so the locked bench would fail. The loop could then take up to
24 cycles at the sustained rate. We ran the model with its update one frame
later (``STAGE_UPDATE`` 8 and one more basis sample kept,
``runs/study-150/model-three-sample.patch`` applied to a copy of ``model/``)
on the reference scenario, two taps, from reset, 300,000 cleaned samples
measured over the last 100,000, at 1 thread, about 25 s a run. The two-sample
runs reproduce the specification's table exactly::

    cp -r model build/model-delay3
    patch -d build/model-delay3 -p2 < runs/study-150/model-three-sample.patch
    python3 runs/study-150/model_delay.py model 300000 100000
    python3 runs/study-150/model_delay.py build/model-delay3 300000 100000

=====================================  =======  =======  =====  ===================
Cancellation (dB), last 100,000 of     Order 3  Order 5  All    Saturated samples
300,000, from reset
=====================================  =======  =======  =====  ===================
Two samples (3.1), ``STEP`` 0xA4004    39.3     20.5     22.0   3,151
Three samples, ``STEP`` 0xA4004        39.4     20.5     22.0   3,132
Two samples (3.1), ``STEP`` 0x004      34.3     1.3      17.4   0
Three samples, ``STEP`` 0x004          34.4     1.3      17.4   0
=====================================  =======  =======  =====  ===================

At the reference level the extra sample costs nothing, because the loop gains
there are far below the limits. It narrows the margin above that level. For
one coefficient, ``b(n+3) = b(n+2) - g b(n)`` is stable only for ``g`` below
0.618, against 1 with two samples, and rings from 0.148, against 0.25. With
order 5's gain growing as the tenth power of the level, ``STEP`` 0xA4004 would
diverge about 0.4 dB lower in level than today, near 5.6 dB above the
reference where it now diverges near 6 dB. That figure is derived from the
specification's single-coefficient rule and was not run.

What was not run
----------------

* No placed timing of either schedule. The stage figures at 6.667 ns are of
  synthesized netlists timed without wires.
* The sign-off's coverage, mutant and gate-level checks on the scratch RTL.
  Its ``design`` and ``bench`` checks ran and passed.
* The locked bench with ``hclk`` 1% either side of 20 ns, or other seeds.
* The moved slot (M1, M2), radix-4 recoding, carry-save registers, basis sums
  in the basis stage, earlier gate enables and the moved SRAM read. They were
  analysed or estimated, not built.
* Power of either schedule. Both figures are estimates by the method above.
* The model's preloaded-kernel cases and any level above the reference with
  the three-sample delay.
