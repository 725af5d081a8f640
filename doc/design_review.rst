Design review
=============

Before any design work the architecture plan was read against concrete cases,
worked step by step: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the design's
own hazards. Only faults that could be shown with a failing case were kept.
The plan was fixed before the specification was written, and the changes made
while the specification was written were read again in the same way. Each row
below gives the failing case, its severity, the fix and the bench run or
sign-off check that covers it. Bench runs are named by their ``+test``
argument, and sign-off checks by their name in the sign-off report.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With three taps the update of sample ``n`` in frame ``n+1`` needs
       ``phi(n-2)`` for tap 2, but a history of M samples has already dropped
       it. The LMS then correlates the error with the wrong sample and settles
       on wrong coefficients or diverges.
     - Serious
     - The basis history holds M+1 samples of each function, and the update of
       tap ``m`` reads stage ``m+1``.
     - ``workload``, bit-exact against the model with adaptation on and an
       amplifier whose memory makes the last tap's coefficients nonzero
   * - R2
     - A coefficient access was served only in slot 3 of a running frame.
       Before the first composite sample, or while ``clean_ready`` is held
       low, the access never gets a slot and ``ahb_hreadyout`` stays low, which
       hangs the fabric.
     - Serious
     - The slot counter runs freely and slot 3 serves the register file in
       every period, frame or not. The specification orders such a write
       against a pending update.
     - ``ahb``, with coefficient reads and writes while no composite arrives
       and while the output is stalled, and a bound on wait states
   * - R3
     - Only request and acknowledge crossed, so a transfer made while the core
       is in reset never completes, and after release the core carries out the
       stale request with OKAY. The held address and data were not listed as
       crossings.
     - Serious
     - A third synchronized level, core-ready, is low in core reset and rises
       only after the core has seen the request low. The slave answers ERROR
       while it is low and ends a transfer in flight with ERROR. Address and
       data are qualified crossings.
     - ``core_reset``, with ``rst_n`` alone in mid-traffic and an access in the
       first cycle after release, and the sign-off ``crossings`` check
   * - R4
     - An AHB-Lite master may start a transfer in the first ``hclk`` cycle
       after ``hresetn`` rises. Behind a two-flop synchronizer the slave is
       still in reset then, answers OKAY, and the write is lost or the read
       returns 0.
     - Serious
     - ``hresetn`` resets the slave directly and is timed as an ``hclk`` input
       within the AHB budget.
     - ``ahb_reset`` and ``ahb_pulse``, with a write and a read in the first
       cycle after release, and recovery and removal in the sign-off
       ``slack`` check
   * - R5
     - With a delay of 600 samples the first 600 frames read delay-line words
       that were never written. The unknown value reaches the error, and every
       coefficient becomes unknown and stays so.
     - Serious
     - A fill count holds ``clean_valid`` and the updates off until the delay
       line and the basis history have been written since the restart.
     - ``restart`` and ``core_reset``, bit-exact, and the sign-off ``gatesim``
       check, from random and all-ones starts
   * - R6
     - At 0.25 Mbaud a symbol lasts 66.5 samples, so unwrapping the phase
       modulo 32 samples places every symbol 32 samples early and the
       regenerated carrier drifts off the composite.
     - Serious
     - Each symbol is placed nearest the position predicted from the one before
       and the carrier's symbol period register. The specification states the
       range as 0.25 to 1.5 Mbaud.
     - ``rates``, at 0.25 and 1.5 Mbaud
   * - R7
     - A TopVia1 needs a 0.62 um Metal5 pad, which a track-wide strap cannot
       carry. On the platform's 0.48 um Metal5 tracks the rails fall at eight
       offsets from the reserved tracks, and six of eight via stacks come
       within spacing of a reserved wire.
     - Serious
     - Metal5 tracks on a 0.42 um pitch offset 0.21 um from the rows, so every
       rail lies midway between two tracks. Each via stack uses one TopVia1 on
       a centred 0.62 um pad, and SRAM straps are at most 0.58 um wide between
       reserved tracks.
     - The rule compliance report on the routed database (``make
       compliance``, spacing as well as overlap), and the sign-off ``drc``,
       ``grid`` and ``ir`` checks
   * - R8
     - If every AHB input is registered at the boundary, ``ahb_hreadyout`` in
       the first data-phase cycle comes from state older than the transfer. A
       read then completes before the core is asked, an IDLE gets a wait
       state, and the first ERROR cycle cannot be formed.
     - Serious
     - Address-phase inputs may pass through decode into the ``ahb_hreadyout``
       and ``ahb_hresp`` flip-flops, which have 9.4 ns. Every output still
       comes from a flip-flop.
     - ``ahb``, with back-to-back, IDLE-interleaved and erroring transfers
       under the bench's AHB-Lite protocol checker, and the sign-off port
       budgets
   * - R9
     - A gap before frame ``n+1`` delays the update of sample ``n``, so the
       adaptation loop exceeds 24 cycles whenever the input pauses, although it
       stays two samples long.
     - Minor
     - The bound is stated as two frames, which is 16 cycles at the sustained
       rate. The step shift and coefficient add fit the cycle after the final
       add.
     - ``workload`` and ``stalls``, bit-exact
   * - R10
     - Answering every transfer with ERROR during core reset breaks AHB-Lite,
       which needs a zero-wait OKAY to IDLE and BUSY and a two-cycle ERROR.
     - Minor
     - ERROR is given to NONSEQ and SEQ transfers only, in two cycles.
     - ``ahb`` and ``core_reset``, under the protocol checker
   * - R11
     - A carrier whose decisions resume after a gap unwraps its first new
       symbol against the last one before the gap and stays misplaced.
     - Minor
     - A status bit shows which carrier a waiting frame needs, and software
       re-anchors the carrier by disabling and enabling it.
     - ``reenable``, which pauses a carrier, then disables and enables it
   * - R12
     - The kit has no full-adder cell, so each full adder takes three cells and
       a tap comes to 5,000 to 5,700 cells. Three taps may then reach 35,000
       cells against the planned 31,000.
     - Minor
     - The first synthesis sets the number of taps and sizes the outline.
     - The cell count per unit (``make synth-units``, NLIC specification,
       Size), and the sign-off ``size`` check
   * - R13
     - With track-wide Metal5 on two tracks in three, the block cannot reach
       the kit's Metal5 minimum density.
     - Minor
     - The block is not filled on Metal5. Wide straps are used where the rules
       allow, and the integration notes leave Metal5 density to the chip's
       fill.
     - None in the block, because density is judged on the chip. The
       integration notes state it.

Second review
-------------

The changes made while the specification was written (phase tracking, the
stream marker, the wider phase field, the crossing payload and carrier loss)
were read against cases in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each carrier reaches the composite with its own carrier phase and a
       small frequency error, while the decisions carry no phase. The
       regenerated carriers are then rotated against the received ones by a
       different angle each, which no common coefficient set can match, and the
       cancellation is lost.
     - Serious
     - A second-order phase-tracking loop per carrier corrects its NCO against
       the received composite (NLIC specification, Phase tracking).
     - ``workload``, bit-exact with tracking on
   * - S2
     - After a core reset in mid-stream the block counts samples from 0 while
       the demodulator's count goes on. The phase field, relative to the
       demodulator's count modulo 32 samples, then places every symbol up to
       31 samples away from its true position.
     - Serious
     - The ``comp_mark`` marker on every 2048th sample aligns the block's
       sample index. Samples and decisions are discarded until it is seen.
     - ``core_reset`` and ``restart``, bit-exact after the restart, and
       ``stream_release``, in which every stream port holds a transfer
       through the release of ``rst_n``
   * - S3
     - A carrier enabled while streaming anchors its first symbol to the
       32-sample window that its alignment delay names. If its decision
       latency differs from that by more than 16 samples, the anchor lands one
       window off and every later symbol follows it, 32 samples out of place.
     - Serious
     - ``decC_phase`` is widened to 17 bits, modulo 2048 samples, and the anchor
       takes its full value.
     - ``reenable``, with a carrier enabled in mid-stream
   * - S4
     - An ``hresetn`` while the core samples a write clears the slave's
       address and data, so the core writes a wrong register. A ``rst_n``
       during a read clears the read data while the slave still returns it.
       After ``hresetn`` a new request could also rise while the core still
       holds the acknowledge of the previous one.
     - Serious
     - The four payload registers have no functional reset. The first transfer
       after ``hresetn`` is held in wait states until the acknowledge is low.
     - ``ahb_reset`` and ``core_reset``, each reset alone in mid-traffic, and
       the sign-off ``crossings`` check. ``ahb_pulse`` releases ``hresetn``
       while the acknowledge of a coefficient read is still high, but at the
       specified clocks it falls before the slave first samples it, so the
       wait for it is not entered there.
   * - S5
     - When the demodulator loses lock on one carrier its decisions stop, and
       every frame waits for that carrier's window. The cleaned stream of all
       four carriers stops and the composite input backs up.
     - Serious
     - A ``TIMEOUT`` register bounds the wait. The carrier is then marked lost
       and stops contributing, adaptation is frozen while any carrier is lost,
       and the output continues.
     - ``history``, with one carrier's decisions stopped and ``TIMEOUT`` set

Release 1.1 change
------------------

The step boosts of release 1.1 (NLIC specification, Adaptation) were read
before their RTL was integrated, by a reader who had only the statement of
work, the specification and interface with the change, and the change itself.
The reader proved the new step path equal to the specification's formula for
every shift from 0 to 30, and equal to release 1.0's with both boosts at 0,
with a SAT solver on a slice of the patched RTL. That slice is the reader's own
and is not kept. Limits, saturation, a core reset in mid-update and a
coefficient access against an update gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The wider step range has no stated stability bound. With ``MU_3 = 0``,
       ``BOOST_3`` of 14 gives order 3 a loop gain of 1.7 at the reference
       level, and the coefficients run to their limits. ``STEP`` = 0xE004
       leaves the whole nonlinear part 20 dB worse than no cancellation.
       By the same loop gain, 0xA4004 diverges about 6 dB above the
       reference level.
     - Serious
     - The specification gives the bound, the unsafe ``BOOST_3`` values at
       the reference level, and says that the boosts must suit the
       operating level. The hardware keeps every legal value.
     - ``python3 model/scenario.py --length 100000 --measure 30000 --taps 2
       --step 0xE004`` shows the divergence. No run above the reference
       level was made.
   * - E2
     - A ``STEP`` write in mid-stream: the specification said the write took
       effect at the step shift, one cycle later than the RTL latches it for
       order 1, and said nothing of taps or of the order in which the orders
       switch.
     - Minor
     - The specification and the interface state the RTL's rule: orders 1, 3
       and 5 take ``STEP`` as held in slots 6, 7 and the next period's slot
       0, every tap alike. The RTL is kept, as in release 1.0.
     - No bench run writes ``STEP`` in mid-stream with adaptation on. Listed
       as open in NLIC releases, Release 1.1.
   * - E3
     - Bits outside the fields were not defined. A release 1.0 driver writing
       ones to ``STEP`` sets both boosts to 15 in release 1.1, and ``ID`` does
       not tell the releases apart.
     - Minor
     - The interface says that such bits read 0 and are written 0, and how
       software tells release 1.1 by reading a boost field back. ``ID`` is
       kept.
     - ``ahb`` of the release 1.1 bench writes ones to ``STEP`` and expects
       0x000FFFFF back
   * - E4
     - The specification derived a ``phi_5`` of 21 LSB from the mean level,
       which gives 4.7 LSB. The 21 LSB is set by the envelope's peaks.
     - Minor
     - The text gives the measured figure and its cause.
     - ``model/adaptation.py``
   * - E5
     - A claim about fractional coefficient bits rested on a run that was not
       kept.
     - Minor
     - The figure is gone, and the text says only why they are not the
       remedy.
     - Specification text

Release 2.0 plan
----------------

The plan for release 2.0, area recovery of the release 1.1 function from RTL
in a smaller outline, was read by one reader who had only the statement of
work, the architecture plan and the change. The reader worked the landing
order, the rebuild of the earlier releases, the targets and the size that the
options can reach.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The locked bench expects ``STEP`` to read back 20 bits and the release
       1.1 cases, so it fails on the release 1.0 RTL. Once release 1.1 is
       folded into ``rtl/`` and ``tb/``, the ECO build, which patches a copy of
       them, fails because the patch is already applied. Landing the lock and
       the fold in either order breaks CI.
     - Serious
     - The lock, the fold and the removal of the ECO build from this tree's
       ``make signoff`` and CI are one commit (``9d5978a``).
     - CI on that commit's landing: the bench's sixteen items pass on the
       folded RTL
   * - A2
     - This tree's targets for release 1.0 and 1.1 would judge release 2.0's
       layout against release 1.0's committed views, and patch release 2.0's
       RTL against a ``[frozen]`` table of release 1.0 cells.
     - Serious
     - Both releases are rebuilt from clean checkouts of their own commits,
       which the README describes, and release 2.0's views go beside theirs
       in ``views/2.0/``.
     - The rebuild of release 1.1 from a clean checkout of ``cb4a05b`` (NLIC
       releases, Release 2.0)
   * - A3
     - The locked size bar (1.5 times 62,000 cells) and die-area goal pass at
       release 1.1's size, so the sign-off alone would not show a recovery.
     - Serious
     - The sign-off configuration carries goals on synthesized cells and on
       routed standard-cell area, each 15% below release 1.1, release 1.1's
       goal on fifth-order convergence, and a goal on the die area at release
       2.0's RTL freeze. The locked limits stay as the specification gives
       them.
     - The goals of the release 2.0 release run
   * - A4
     - The locked open list has the one row ``*``, so any item could be
       listed while the bench is locked.
     - Minor
     - No bench, lock, design or equivalence item is listed while the
       function must stay bit-exact. The open list holds the project's own
       items.
     - The release 2.0 release run, which allows nothing pending
   * - A5
     - A 20% target is likely out of reach. Scan flip-flops are about 46% of
       the area, recoding without full-adder cells saves about a third of each
       array, and resolving the carry-save pairs saves at most about 640
       flip-flops.
     - Minor
     - The target is 15% on cells and on area, set after the measurement by
       unit and kind. Removing pipeline stages is among the options, and setup
       is judged on placed timing.
     - The tables of the specification's Size section and the run record
       Release 2.0 area recovery

Release 2.1 plan
----------------

The plan for release 2.1, a memory built-in self-test and spare cells, was
read by one reader who had only the statement of work, the specification and
the change. The reader worked the test's access to the macros, the output
stream around a test, the scan chains with spare flip-flops and the data
background.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With ``CONTROL`` at 0 the block still streams the delayed composite.
       A start taken while ``clean_valid`` is high and ``clean_ready`` low
       forced ``clean_valid`` low, withdrawing the sample before its
       transfer, and the restart does not clear the output buffer.
     - Serious
     - No frame runs during a test and ``clean_valid`` stays with the output
       buffer, so an offered sample holds until it is taken, as after a
       ``DELAY`` write.
     - Bench run ``mbist_output``
   * - B2
     - Through the macro's BIST port the test never touches the functional
       pins. ``A_BIST_EN`` switches address, data, enables and clock to the
       BIST pins, so a stuck ``A_ADDR`` bit of a delay SRAM, or a fault in
       the address logic that feeds only the SRAM, passes both the test and
       scan, and the delay line reads wrong words.
     - Serious
     - The test drives each macro's functional port through a 2:1
       multiplexer in its wrapper, and the BIST pins stay tied off. The
       multiplexer's datapath leg, which neither reaches, is stated in the
       specification.
     - Bench run ``mbist_faults``, with a stuck functional address line in
       each macro
   * - B3
     - A spare scan flip-flop with its clock and scan pins tied stops scan
       stitching, or, added after it, fails the floorplan and scan check in
       CI and the scan shift at sign-off.
     - Serious
     - Spare flip-flops go in before stitching, clocked from a ``clk`` leaf
       with scan enable on ``scan_en`` and D tied, so they are on the
       chains. Combinational spares go in after global placement.
     - CI's floorplan and scan check, and the scan shift through every chain
       in the sign-off's own checks
   * - B4
     - The second background was column stripes. With the column
       multiplexer of 2, ``A_ADDR[0]`` picks the column, so inverting on odd
       addresses gives every row of a column the same value and no vertical
       neighbours differ.
     - Minor
     - The checkerboard is built from the row and column parity of the
       datasheet's address map, ``A[0] xor A[1]``.
     - The specification's background table and bench run
       ``mbist_pattern``, which reads two vertically adjacent words
   * - B5
     - In BIST mode the macro runs on ``A_BIST_CLK``, but its timing model
       times ``A_DOUT`` only from ``A_CLK``, a separate clock sink that the
       tree builder may place 0.5 ns away, so no report would see the real
       read.
     - Minor
     - Removed with B2: the BIST pins stay tied off, so every read is made
       and timed on ``A_CLK``.
     - Bench run ``mbist_faults`` and the clock tree report, where the
       SRAMs' only clock sinks are ``A_CLK``

Release 2.2 plan
----------------

The plan for release 2.2, a saturation flag and a new ``ID`` made in metal
only with the spare cells of release 2.1, was read by one reader who had only
the statement of work, the specification and the change. The reader worked
the clear of the flag through the register file, the incremental route
against the reserved tracks, the bench runs the flag can go into, the antenna
rule on long new nets and the flag's compare at the limits.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Software writes 0x00008000 to ``STATUS`` to clear ``SAT``. The only
       existing strobe is the registered ``mark_err_clear``, already ANDed
       with write data bit 14, so a clear built on it works only when bits 14
       and 15 are both 1, and the patched logic no longer equals the 2.2 RTL.
       No existing net selects ``ID`` alone either.
     - Serious
     - The clear is built from spares as the register load AND the
       ``STATUS`` address decode AND the write direction AND write data bit
       15, under the write data's existing qualified crossing. ``ID`` bit 0
       comes from the address decode and the register load.
     - The ``equiv`` and ``rtl`` checks of the release 2.2 sign-off, and
       bench run ``stalls``, in which 0x8000 clears ``SAT`` while
       ``MARK_ERR`` stays
   * - C2
     - The incremental route moves neighbouring wires too, and its
       north-south Metal5 jogs cross reserved tracks, because the blockages
       exist only in the global route session and the routed DEF is written
       without them.
     - Serious
     - The ECO stage removes the routed database's blockages, sources the
       global route stage's own settings (layers, clock layers, blockages)
       before it routes, and writes its DEF without the blockages.
     - The rule compliance report on the ECO's routed DEF, in the own checks
       of the release 2.2 sign-off
   * - C3
     - The sign-off bench already has its twelve runs, the model works per
       sample and cannot name a cycle, and the bus cannot show a set and a
       clear in one cycle, so a mutant in which the clear wins would survive.
     - Serious
     - The ``SAT`` and ``ID`` checks go into existing sign-off runs, read
       per sample from the bus with the streams held. The set cycle and a
       set and a clear in one cycle go into the probe run ``sat_probe`` of
       make bench, which the sign-off's probe bench also runs.
     - Bench runs ``stalls``, ``ahb_pulse:mbist_bus``, ``core_reset``,
       ``restart``, ``ahb_reset`` and ``sat_probe``, and the release 2.2
       mutant check with the probe bench
   * - C4
     - A new net a few hundred um long into a ``sg13g2_nand2_1`` input can
       exceed the cumulative antenna ratio, and the flow's repair inserts
       diodes, which are new base-layer cells and fail the frozen check.
     - Serious
     - The ECO's detailed route cures antennas with metal bridges alone, and
       the stage checks antennas and the base layers before it writes the
       database.
     - The ``antenna`` and ``frozen`` checks of the release 2.2 sign-off
   * - C5
     - With a coefficient at -131072, an overflowing step clamps to +262143
       and the sum is exactly 131071, so the add's compare does not fire,
       while a model written from the formula's ``sat18`` would set
       ``SAT``.
     - Minor
     - The specification defines ``SAT`` by the coefficient add as built and
       states the case. The model computes it the same way.
     - The model's own check (``model/check_model.py``), and the boosted
       bench run ``stalls`` against the model

Release 3.0 plan
----------------

The plan for release 3.0, a power recovery of release 2.2's function from RTL
in release 2.1's outline, was read by one reader who had only the statement
of work, the specification and the change. The reader worked coefficient
reads through the held operands, the new enables through the mutant check,
a power-driven clock tree through the clock-layer rule, and a refused memory
test start through a gated controller.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The bus reads a coefficient from the tap's operand register, which the
       slot-3 access loads. With the operands held in every period without a
       frame, the workload run's closing read of all twelve coefficients
       (after the stream stops), a read before the marker, during a memory
       test or with ``clean_ready`` low would return the last update operand.
     - Serious
     - An access loads the operand registers in slot 3 whether a frame runs
       or not. The operand gate's enable holds the access term beside the
       frame's slots.
     - Bench runs ``workload`` (its closing coefficient check), ``ahb`` and
       ``ahb_pulse:mbist_bus``, and make bench's memory test runs
   * - D2
     - Each new operand or clock-gate enable has a stuck-on mutant that
       changes no output. The locked bench cannot catch it, and if the
       sign-off's proof does not decide it in about a minute it counts as a
       survivor, so two such draws fail the release's mutant bar.
     - Serious
     - Every register keeps its own load condition beside its gate, and each
       new enable's extra loads stop at the next register, which loads only
       when its value is used. The mutant check runs in CI from the first RTL
       change.
     - The sign-off's mutant check in CI and in the release run
   * - D3
     - Smaller buffers and one cluster per gate give short hops and many
       gate-to-buffer nets above the leaves, whose pin access on Metal2 and
       Metal3 eats the 5% allowance (94.81% with a 160 um buffer distance).
     - Serious
     - The trunk keeps release 2.1's 400 um buffer distance and its buffers,
       only the leaves get the two smallest buffers, and the clock-layer
       share is estimated on the clock-tree database before routing.
     - make cts's clock-layer report, and the rule compliance report on the
       routed DEF in the release run's own checks
   * - D4
     - With ``CONTROL`` at 0x00F a write of 1 to ``MBIST_CONTROL`` must set
       ``REFUSED``, but a controller clocked only while a test starts or runs
       never sees that edge.
     - Serious
     - The controller's gate opens in the cycle of every start write to
       ``MBIST_CONTROL``, refused or not, and while ``BUSY`` is high.
     - Bench run ``ahb_pulse:mbist_bus`` (the refused start) and make
       bench's ``mbist_refused``

Release 3.1 plan
----------------

The plan for release 3.1, observation of the SRAM inputs in scan and the
bench's carrier-disable run on release 3.0's RTL, was read by one reader who
had only the statement of work, the specification and the change. The reader
worked single stuck-at faults on the write leg through the trees' parity,
pattern faults through the SRAM arrays into the read-data registers, and the
repairs after the clock tree through the taps' nets. The cell goal,
equivalence, capture timing, the clock-layer share and the bench's run limit
were read and left as they stand.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each wrapper drives ``A_WEN`` from its write select and ``A_REN`` from
       its inverse. A stuck-at fault on the write leg flips both pins in a
       capture, so a tree that holds both keeps its parity and the fault is
       never seen, while the memory test drives the other leg.
     - Serious
     - The three enables go to three different trees, and every tree takes
       an odd number of data pins, since the collar writes one value to
       every bit. A fault missed through a tree's parity fails the fault
       check as a defect of the trees and is never listed as redundant.
     - The shadow-logic fault check in ``make signoff``, whose list holds
       the write leg's faults
   * - E2
     - The SRAMs are enabled in capture and the read-data registers load
       ``A_DOUT`` in every cycle, so an address or enable fault reaches a
       scan output one pattern later through the array, with no observe
       flip-flop involved. A tester masks those bits, and a netlist with its
       taps cut would not show the hole.
     - Serious
     - A fault counts only when an observe flip-flop's captured bit differs
       from the fault-free run, and the check must fail on a netlist with
       its taps cut and on one with a single tap moved one cell back from
       its pin.
     - The shadow-logic fault check and its two bad netlists
   * - E3
     - The taps go in with scan, before the clock tree. Hold repair after
       the tree (0.1 ns margin into the SRAM inputs) and electrical repair
       buffer the failing load, the macro pin, and leave the tap on the
       original net, so the new buffer sits on the leg unobserved.
     - Serious
     - Each tapped pin gets a driver of its own at the pin edge, the short
       net from it to the pin and its tap is kept from repair, and hold into
       the SRAM inputs is mended on the net ahead of the driver. A flow
       check fails when any cell lies between a tap and its pin.
     - ``make taps`` on the routed netlist in ``make signoff``, ``make
       check-flow`` on the placed netlist in CI, and the fault check

Release 4.0 plan
----------------

The plan for a 150 MHz grade, in two jobs (a bench for any clock ratio with
a placed study of release 3.1's RTL at 6.667 ns, then release 4.0 built from
RTL), was read by one reader who had only the statement of work, the
specification and the change. The reader worked the slot schedule with the
update stages moved, the bench's phase searches at a clock ratio of exactly
three, the clock gates' enable paths at the shorter period, the sign-off
configuration's goals, and the port budgets with the uncertainty taken
first.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Moving the coefficient access from slot 3 to slot 7 and issuing the
       updates in slots 3 to 5 lands the order-3 update at the end of slot
       7, in the access cycle. With one more stage, orders 3 and 5 are in
       flight across slot 7 and land in slots 0 and 1, so a bus write to
       one of their coefficients in slot 7 is overwritten by an update
       computed from the old value, and a read misses updates issued before
       it. No update is in flight in slot 3 today.
     - Serious
     - The study prefers a write-to-read bypass into the kernel operand
       multiplexer, which keeps the slot plan and the access in slot 3. A
       moved slot is checked row by row against the interface's rules for
       a coefficient access against a pending update and for the ``STEP``
       write.
     - The run record Loop and schedule at 150 MHz: the moved slot checked
       row by row, and two bypass schedules that passed the bench
       bit-exactly. Then release 4.0's locked bench.
   * - F2
     - At 6.667 ns three ``clk`` periods are 20.001 ns, so in simulation
       ``clk`` and ``hclk`` keep one phase and a run that waits on later
       ``hclk`` edges reaches no new one. The re-enable run's write finds
       no landing in slots 2 to 4 for start-offset seed classes 0, 5 and 6
       modulo 7, and ``ahb_pulse``'s premise (a pulse of one ``hclk``
       period plus 0.5 ns that ends before three ``clk`` periods) fails at
       every phase once ``clk`` is faster than 6.83 ns.
     - Serious
     - The bench steps the ``hclk`` phase itself between attempts, passes
       at 6.667 and 7.519 ns for every seed class, and ``ahb_pulse``
       reaches its state by an asynchronous ``hresetn`` assertion.
     - The run record Bench at any clock ratio: the twelve sign-off runs
       at ``clk`` 7.519 and 6.667 ns with ``hclk`` at 19.8, 20.0 and
       20.2 ns, every start-offset class at both periods, and make
       bench-faults.
   * - F3
     - The clock gates' enables are timed against the gates' early clock,
       +0.394 ns at release 3.1 by the flow's timer, which is about
       -0.46 ns at 6.667 ns, and the longest enable crosses about 1.9 mm.
       Computing an enable a cycle earlier is an RTL change whose mutants
       the sign-off must decide.
     - Serious
     - The study's table carries the gate enables as a class, and release
       4.0 keeps their slack at 0 or more.
     - The run record Placed timing study at 150 MHz, whose classes split
       the gates' functional enables (+0.746 ns at 6.667 ns on global
       routes) from their scan enables (-0.209 ns). The flow's +0.394 ns
       at release 3.1 was a scan enable, which sign-off times only in
       ``shift``. Then the flow's gate-enable report at release 4.0.
   * - F4
     - The sign-off configuration holds goals on synthesized cells, routed
       cell area, standard-cell area, die, memory test cycles, convergence
       and power. The plan raised two of them and named none of the others,
       so carrying them forward would void the allowance and dropping them
       would lose the bench's goals.
     - Serious
     - Release 4.0's configuration writes out every goal, keeps die, memory
       test, convergence and the fault bar, and replaces cells, cell area,
       standard-cell area and power, each with its written reason.
     - The goals check of release 4.0's runs: 9 of 9 in its sign-off
       record run and its release run.
   * - F5
     - The plan gave 3.27 to 3.67 ns inside the block for the ports. The
       specification's budget table takes the uncertainty first, so at
       6.667 ns the decisions keep 3.04 ns and the composite, clean and
       ready ports 3.44 ns, and an SRAM read about 0.7 ns after its
       clock-to-output.
     - Minor
     - The plan states 3.04 and 3.44 ns.
     - The port rows of the run record Placed timing study at 150 MHz
       (2.81 of 3.04 ns and 3.13 of 3.44 ns used on global routes at
       6.667 ns), then the sign-off's port timing at release 4.0.

Release 4.0 plan on the study's figures
---------------------------------------

The plan for release 4.0 itself, written on the study's figures, was read by
one reader who had only the statement of work, the specification and the
change. The reader worked the tap's product with saturated bases, the modes
that time ``scan_en``, a step-shift copy that follows the register file, the
size goals' bases and the deeper multiplier's effect on the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tap chose the basis sum or difference by ``conjugate`` but also
       negated an operand under it in the product stage, so registering only
       the two 17-bit sums kept a 19-bit negation and its multiplexer ahead
       of the partial products. Folding the sign into a 17-bit factor wraps
       ``-(re+im)`` to -65,536 for a basis saturated at -32,768 in both parts.
     - Serious
     - The tap registers ``-(re+im)`` and ``im-re`` as 18-bit factors chosen
       by ``slot[2]`` at the basis load, so the operand enters the products
       unnegated and ``conjugate`` left the stage (``1e75348``).
     - ``make unit-proofs``: the factors' product identity for every basis
       (4 checks unsat, the planted copy sat), the tap of release 3.1
       simulated against the new one for 1.2 million cycles, and the tap
       with the slot decode equal to the tap of ``1e75348``. A direct
       equivalence run gave no answer (open item ``tap_factor_move``). The
       locked bench and ``make bench`` at 6.667 and 7.519 ns, and
       ``make timing-mutants`` (each factor with the wrong sign, folded to
       17 bits or with its selection stuck).
   * - G2
     - ``func`` holds ``scan_en`` at 0 and ``shift`` at 1, so the switch
       between shift and capture, the observe flip-flops' capture and, once
       the flow follows ``func``, the chain hops' hold were timed nowhere.
     - Serious
     - A ``capture`` mode (``test_mode`` 1, ``scan_en`` free, 40 ns clocks)
       in the sign-off configuration and the flow, which repairs in ``func``
       and ``capture``; the gate report gives the functional enables in
       ``func`` and the scan enables in ``capture``.
     - Run 43 (record Capture mode and the flow's repairs by mode), and the
       release run's timing checks in all three modes.
   * - G3
     - A per-tap copy of ``MU`` and ``BOOST`` that follows the register file
       a cycle late moves orders 1, 3 and 5 to ``STEP`` slots 7, 0 and 1,
       which no locked run sees.
     - Serious
     - The register file forms ``15 + MU - BOOST`` of each order in
       registers loaded by the ``STEP`` write itself (``3e21969``).
     - ``make unit-proofs``: the register file equal to release 3.1's with
       each shift equal to ``15 + MU - BOOST`` in every cycle. ``make
       timing-mutants``: each order's shift a cycle late, proved different
       in the register file with a tap.
   * - G4
     - The standard-cell goal of 690,800 um2 was the old goal plus 10%, and
       with the SRAMs taken off a second time it could never bind beside
       911,300 um2.
     - Minor
     - 631,600 um2 (574,251 plus 10%), each goal's basis stated in the
       configuration.
     - The goals check of the release run.
   * - G5
     - The study's deeper multiplier moves ``SAT``'s slots, ``clean_valid``'s
       cycle and frame starts under stalls, though the locked bench passes.
     - Serious
     - Not an attempt of this release. The first attempt, the tap's cross
       factors, closed the tap product, so the pending register and a
       recoded product were not needed either.
     - The run record Release 4.0 at 150 MHz.


Release 4.1 change
------------------

The two mends of release 4.1, the carrier timeout's compare of at least
``TIMEOUT`` with a count that stops at 65,535, and core-ready's wait of 24
``clk`` cycles after a core reset, were read by one reader who had only the
statement of work, the specification, the interface and the change. The
reader worked ``rst_n`` pulses of any length and phase with metastable
samples, two core resets close together, a core reset in each state of the
slave, ``hresetn`` alone and with ``rst_n`` in either order, the bound on the
``hclk`` period, and ``TIMEOUT`` written to 0, to 1, lowered, raised and
written while the count stands at 65,535. No fault was found in the RTL. The
reader's bound on the ``hclk`` period is ten ``clk`` periods, or 6.7 with the
slave's request registered, against the five that the interface states.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The interface still said that core-ready crosses at most four
       ``hclk`` cycles after the core leaves reset, and the specification
       and the interface's list of ERROR causes left out the wait. A read
       of ``ID`` in the sixth ``hclk`` cycle after the core leaves reset
       gets ERROR every time, where the interface said it is served.
     - Moderate
     - The interface (Resets, and the ERROR causes) and the specification
       (Clocks, resets and modes) give the 24-cycle wait and the crossing
       after it.
     - ``core_reset`` and ``stream_release``, whose bound on core-ready's
       return follows the interface, and ``reset_cut``.
