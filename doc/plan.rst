NLIC specification
==================

The nonlinear intermodulation canceller (NLIC) sits between the two passes of a
four-carrier satellite demodulator. It rebuilds each carrier from the first
pass's decisions, sums them into an estimate ``x`` of the transponder input,
passes ``x`` through an adaptive memory polynomial of orders 1, 3 and 5, and
subtracts the modelled third- and fifth-order terms from the delayed received
composite. The block is one flat level, ``nlic``, on IHP SG13G2 with the kit's
stock cells and six kit SRAMs, clocked at 150 MHz (from release 4.0; 133 MHz
up to release 3.1).

Ports and registers are listed in the interface document (NLIC interface). This
document gives the frame schedule, the number formats and every arithmetic step,
so that the reference model (``model/``) and the RTL give identical results.

Sample frame
------------

The core runs on a frame of eight ``clk`` cycles. A free-running slot counter
numbers the cycles 0 to 7, and a period is one turn of it. A frame starts in slot
0 of a period only when all of these hold:

* the composite skid buffer holds a sample,
* the output buffer, which holds two samples, has room for one more,
* every enabled carrier that is not lost has its symbol window in place for the
  frame's position (see Regeneration).

Otherwise the period passes without a frame. One frame accepts one composite
sample and advances every pipeline stage by one sample. Pipeline registers that
hold samples change only in periods that run a frame, so the output depends on
the sequences of samples and decisions, never on their timing. At 6.667 ns the
sustained rate is 18.749 MS/s (16.625 MS/s at release 3.1's 7.519 ns).

Frame pipeline
~~~~~~~~~~~~~~

Sample ``n`` passes through eight frame stages. Stage F\ *k* of sample ``n``
runs in the frame that accepts composite sample ``j = n + D + k``, where ``D`` is
the composite delay register.

======  ====================================================================
Stage   Work for sample ``n``
======  ====================================================================
F0      Regenerator taps 0 to 7 (slots 0 to 7) over the symbol window
F1      Regenerator accumulation ends, ``b_c(n)`` registered
F2      Amplitude products, rotation begins
F3      Rotation ends, ``s_c(n)`` and ``x(n)`` registered
F4      Basis products begin. Phase detector ``eps_c(n)`` from ``d(n)``
        and ``s_c(n)``
F5      Basis ``phi_k(n)`` complete, basis history shifts at the end of
        the frame
F6      Kernel products (slots 0 to 2), ``y(n)``, error ``e(n)``, cleaned
        output ``clean(n)`` pushed to the output buffer
F7      Update products for sample ``n`` (slots 4 to 6), coefficients written
======  ====================================================================

The RTL may spread the work of F0 to F5 differently inside those frames, but
these points are fixed because the model and the testbench depend on them. The
kernel of sample ``n`` uses coefficients that hold every update up to sample
``n-2`` and none later. The phase detector output of sample ``i`` first enters
the NCO phase of sample ``i+4``. The composite sample ``d(n)`` used for sample
``n`` is the composite sample with block index ``n``. ``clean(n)`` is pushed in
frame ``n + D + 6`` and the update of sample ``n`` is made in frame
``n + D + 7``. After ``J`` frames (numbered from 0) exactly ``J - D - 6``
cleaned samples have been pushed and the updates of samples up to
``J - D - 8`` have been made.

Each register is taken in the frame of the stage that uses it: ``EN`` in F0,
``RATE`` and ``MOD`` in F0 for every symbol in the window, ``FREQ``, ``KP`` and
``KI`` in F1 of the sample whose phase they advance, ``AMP`` in F2, ``TRACK`` in
F4 and ``ADAPT`` in F7 (``STEP`` is given under Adaptation). A ``MOD`` write
therefore remaps the symbols already in the window. The model makes each write
between two frames. A write that lands in the frame that takes it, or for
``RATE`` and ``MOD`` up to three cycles after that frame, can give that one
sample a mix of the old and the new value. ``PERIOD`` is taken when a symbol is
read from the history, so which symbol first uses a new ``PERIOD`` depends on
timing.

Slot schedule
~~~~~~~~~~~~~

=========  ================================  ==========================================
Slot       Tap multipliers                   SRAMs
=========  ================================  ==========================================
0, 1, 2    Kernel products, orders 1, 3, 5   Delay line write (every second frame)
3          Coefficient access for the        Decision writes
           register file, in every period
4, 5, 6    Update products, orders 1, 3, 5   Delay line read (every second frame)
7          Free                              History reads for the regenerators
=========  ================================  ==========================================

Decision writes to a history SRAM are made in any slot but 7. An update issued
in slot ``4+k`` is written at the end of cycle ``7+k``, which is one cycle before
the kernel read of the same coefficient in the next frame and always before the
next coefficient access slot. A coefficient access therefore never meets an
update in the same cycle. A write from the register file that lands while
adaptation runs is followed by any update issued after it, and that update is
added to the written value.

The adaptation loop runs from a coefficient register through the operand mux,
the two-stage multiplier, the order and tap adder tree, the error subtraction,
the update operand mux, the second pass through the multiplier and the
coefficient adder back to the register. Counted in samples it is always two
frames. At the sustained rate a coefficient read in slot ``k`` is rewritten at
the end of cycle ``15+k``, 16 cycles later, inside the specified limit of 24
cycles. A period without a frame stretches the loop in cycles only.
Every multiplier has a registered operand mux. In the taps, the cycle after
the operand stage forms the complex product as three real products, the next
adds them into the kernel term and into the update's shifted, rounded and
clamped step, and the coefficient add and saturation take the cycle after
that. Each multiply-add of the mixer registers its whole product one cycle
after its operands and adds it in the next, and each basis multiplier
registers its whole product one cycle after its operands. In the regenerators
the timing product takes its rounding constant inside its own tree, and each
shaping product is formed and added to its sum in the same cycle. No
multicycle path is used.

Release 4.0 runs this schedule at 6.667 ns with three changes at the causes
that the placed timing study at 150 MHz found. None of them moves a slot or a
frame point.

* Each tap forms the two cross factors of its complex product when it loads
  the basis register, with the conjugate's sign folded in: ``-(pRe + pIm)``
  and ``pIm - pRe`` for the kernel, ``pIm - pRe`` and ``-(pRe + pIm)`` for the
  update. They are 18 bits wide, because ``-(pRe + pIm)`` of a basis saturated
  at -32,768 in both parts is +65,536. The product stage then starts from
  registers, and the operand enters it unnegated.
* Every unit that compares the slot counter keeps registered copies of its
  compares, loaded from the compare of the next slot, and a local copy of the
  slot where it indexes by it. The counter runs freely from 0 after a core
  reset, so each copy equals its compare in every cycle, stalls, skipped
  frames and restarts included, and the counter's buffer tree ends at those
  registers instead of on the arithmetic paths.
* The register file keeps each order's step shift ``s`` beside ``MU`` and
  ``BOOST``, written by the ``STEP`` write itself, and the taps take ``s``
  without an adder. The slots in which each order takes its step (Adaptation)
  stay as they were.

Stream alignment and restart
----------------------------

The demodulator numbers its composite samples, and every decision's phase field
gives the symbol centre against that count, modulo 2048 samples. The composite
stream carries a marker bit, ``comp_mark``, which the demodulator sets on every
sample whose index is a multiple of 2048.

After a core reset, after a write to the composite delay register and at the
end of a memory test (a *restart*), the block waits for a marker. Until it arrives, composite samples and
decisions are accepted and discarded. The marked sample is block sample ``j = 0``
and gets index 0, and from then on the block's index is ``j`` modulo 2048. A
later marker on a sample whose index is not 0 sets the sticky status bit
``MARK_ERR`` and is otherwise ignored.

A restart clears the delay line's fill count, the pipeline, the basis history,
the regenerators' windows, the history buffers, the NCO phases and the tracking
integrators. Registers and coefficients keep their values. A core reset also
returns the registers and coefficients to their reset values.

The regenerators work on position ``q(j) = (j - D) mod 2048`` in frame ``j``, so
sample ``n = j - D`` is regenerated in that frame. Frames with ``n < 0`` fill the
delay line and the basis history. They push no output, make no update and feed
no phase detector. The first cleaned sample is ``clean(0)``, which is the cleaned
version of the marked composite sample. The output stream is therefore ``D``
samples shorter than the input, as for any delay line, and the delay line is
never read before it has been written since the restart.

Number formats
--------------

All values are two's complement integers unless marked unsigned. ``a >>> s``
is an arithmetic right shift (floor division by ``2^s``). ``satN(v)`` clips
``v`` to the ``N``-bit signed range ``[-2^(N-1), 2^(N-1)-1]``, and ``usatN(v)``
clips a non-negative ``v`` to ``[0, 2^N - 1]``. ``wrapN(v)`` is
``((v + 2^(N-1)) mod 2^N) - 2^(N-1)``. Sums inside one formula are exact, with
no intermediate saturation.

==========================  ========  ==========================================
Quantity                    Bits      Meaning
==========================  ========  ==========================================
``comp``, ``d``             12        Received composite, full scale 2048
``pos``                     17 (u)    Symbol centre, 1/64 sample, modulo 2048
``sym``                     10        Constellation point, outer ring at 480
``h``                       12        Shaping tap, centre tap 2047
``b_c``                     14        Shaped baseband carrier
``AMP``                     12 (u)    Carrier amplitude, 2048 = 1.0
``cos``, ``sin``            12        Mixer table, peak 2047
``s_c``                     16        Carrier after mixer
``x``, ``phi_1``            16        Composite estimate, full scale 32768
``m2``, ``m4``              16 (u)    ``|x|^2`` and ``|x|^4``, 32768 = 1.0
``phi_3``, ``phi_5``        16        Basis functions
``a``                       18        Coefficient, 32768 = 1.0
``e``                       18        Error
``theta``, ``FREQ``, ``f``  32        Phase, 2^32 = one turn
``eps``                     32        Phase detector output
``clean``                   12        Cleaned composite
==========================  ========  ==========================================

Regeneration
------------

Decisions and the history
~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier ``c`` has a decision stream of ``(symbol[4:0], phase[16:0])``, where
``phase`` is the symbol centre in 1/64 sample modulo 2048 samples. Each decision
is written to the carrier's 256-entry history SRAM as a 16-bit word holding the
symbol and ``phase[10:0]``. The first decision written after the carrier is
enabled, or after a restart, is the carrier's *anchor*, and its ``phase[16:11]``
is kept in a register beside the SRAM.

A disabled carrier, and any carrier before the marker, accepts and discards its
decisions. Disabling a carrier empties its history and its window. The history
SRAM is written only with decisions that the carrier keeps, so it takes no
write while the carrier is disabled or in the cycle of a restart, even for a
decision that was waiting in the skid buffer. When the
history holds 256 entries the carrier's skid buffer fills and ``decC_ready``
falls, so no decision is ever dropped once accepted.

Symbol positions
~~~~~~~~~~~~~~~~

The anchor's position is its full phase, ``pos = phase[16:0]``. Each later symbol
is placed nearest the position predicted from the one before it, using the
carrier's symbol period register ``PERIOD`` (1/64 sample)::

    pred = (pos_prev + PERIOD) mod 2^17
    pos  = (pred + wrap11(phase[10:0] - pred[10:0])) mod 2^17

so only the timing deviation from the prediction, under 16 samples, has to fit
the stored field. This holds for 0.25 to 1.5 Mbaud, where four symbol periods
and the decision latency still fit the delay line.

The symbol window
~~~~~~~~~~~~~~~~~

Each regenerator holds eight consecutive symbols ``w[0]`` (oldest) to ``w[7]``.
Each slot is empty or holds a position and a constellation point. After a
restart or an enable all eight are empty. A *shift* moves ``w[k+1]`` into
``w[k]`` and loads the next history symbol into ``w[7]``.

For frame position ``q``, the window *needs a shift* when ``w[4]`` is empty or
``wrap17(pos(w[4]) - 64 q) <= 0``. The window is *in place* for ``q`` when it
does not need a shift. Shifts happen only at period boundaries, at most one per
period, and only while the window needs one for the position of the next frame
to start. The window seen by frame ``q`` is therefore exactly the one reached by
shifting history symbols in, in order, from eight empty slots, until ``w[4]``
holds the first symbol whose centre lies after ``q``. A history symbol is
prefetched into a register beside the window, so that one shift a period costs no
frame.

Shaping
~~~~~~~

For each slot ``k`` of the window at position ``q``::

    dt_k   = wrap17(64 q - pos(w[k]))                 (1/64 sample)
    tidx_k = (dt_k * RATE + 2^16) >>> 17              (1/32 symbol)
    h_k    = H[|tidx_k|] if |tidx_k| <= 127 and w[k] holds a symbol, else 0
    b_c    = sat14((sum over k of h_k * sym(w[k])) >>> 9)    (I and Q alike)

``RATE`` is the carrier's symbol rate as a fraction of the sample rate, times
2^16 (unsigned 16 bits). ``H`` is the half of a root-raised-cosine pulse of
roll-off 0.25, eight symbols long at 32 phases a symbol, so ``H[i]`` is the pulse
at ``i/32`` symbol, scaled so that ``H[0] = 2047`` and rounded to the nearest
integer (halves away from zero). The point ``i = 32`` uses the pulse's limit.

Constellations
~~~~~~~~~~~~~~

``MOD`` selects QPSK (0), 8PSK (1), 16APSK (2) or 32APSK (3). Symbol codes above
the constellation's size use their low bits. Points lie on rings of radius
``R r_ring / r_outer`` with ``R = 480``, at the angles below, rounded to the
nearest integer (halves away from zero).

=========  ======  ======  ==================  ==============================
MOD        Codes   Ring    Radius              Angle of code ``k``
=========  ======  ======  ==================  ==============================
QPSK       0-3     1       1                   pi/4 + k pi/2
8PSK       0-7     1       1                   k pi/4
16APSK     0-3     inner   1                   pi/4 + k pi/2
16APSK     4-15    outer   2.85                pi/12 + (k-4) pi/6
32APSK     0-3     inner   1                   pi/4 + k pi/2
32APSK     4-15    middle  2.84                pi/12 + (k-4) pi/6
32APSK     16-31   outer   5.27                (k-16) pi/8
=========  ======  ======  ==================  ==============================

Mixer and NCO
~~~~~~~~~~~~~

::

    aI = sat14((bI * AMP) >>> 11)                  aQ likewise
    p  = theta[31:22]                              (10 bits)
    sin(p) = S[p[7:0]], S[255 - p[7:0]], -S[p[7:0]], -S[255 - p[7:0]]
             for quadrant p[9:8] = 0, 1, 2, 3
    cos(p) = sin(p + 256)
    sI = sat16((aI cos - aQ sin) >>> 11)
    sQ = sat16((aI sin + aQ cos) >>> 11)
    x  = sat16(sum of s_c over carriers that contribute)

``S[i] = round(2047 sin(pi/2 (i + 0.5)/256))``, halves away from zero. A carrier
contributes to ``x(n)`` when it is enabled and not lost in frame ``n + D``, the
frame of its F0 stage.

The NCO phase runs for every carrier, enabled or not. ``theta_c(-D) = 0`` and
``f_c(-D) = 0`` at the first frame after a restart, and for each later sample::

    f_c(n)     = f_c(n-1) + (eps_c(n-4) >>> KI)          (mod 2^32)
    theta_c(n) = theta_c(n-1) + FREQ_c + f_c(n) + (eps_c(n-4) >>> KP)   (mod 2^32)

where ``eps_c(i)`` counts as 0 when ``i < 0`` or when tracking of carrier ``c``
is off.

Phase tracking
~~~~~~~~~~~~~~

The decisions carry no carrier phase, and each carrier arrives with its own
phase and a small frequency error. A second-order loop per carrier corrects its
NCO against the received composite::

    eps_c(n) = dQ(n) sI_c(n) - dI(n) sQ_c(n)      (29 bits, sign-extended to 32)

The two products for each carrier share one multiplier over the frame. ``KP``
and ``KI`` are the loop's proportional and integral shifts from the ``TRACK``
register. ``eps_c`` is 0 for a carrier that does not contribute.

Basis
-----

::

    p2   = xI^2 + xQ^2
    m2   = usat16(p2 >> 15)
    m4   = usat16((m2 * m2) >> 15)
    phi_1 = x
    phi_3 = sat16((xI * m2) >>> 15), sat16((xQ * m2) >>> 15)
    phi_5 = sat16((xI * m4) >>> 15), sat16((xQ * m4) >>> 15)

The basis history keeps ``phi_k(n)`` to ``phi_k(n-M)``, ``M+1`` samples of each
function, because the kernel of sample ``n+1`` (``phi(n+1)`` back to
``phi(n+2-M)``) and the update of sample ``n`` (``phi(n)`` back to
``phi(n+1-M)``) run in the same frame. Tap ``m``'s update reads stage ``m+1``.

Kernel, error and output
------------------------

``M`` is the parameter ``MEMORY_TAPS``. For order ``k`` in {1, 3, 5} and tap
``m < M``, with ``a = a(k,m)`` and ``p = phi_k(n-m)``::

    tRe = (aRe pRe - aIm pIm) >>> 15
    tIm = (aRe pIm + aIm pRe) >>> 15
    y   = sum of t over all k and m
    nl  = sum of t over k in {3, 5} and all m
    d16 = 16 d(n)
    e   = sat18(d16 - y)                                  (I and Q alike)
    clean = sat12((d16 - nl + 8) >>> 4)

The stream out is ``clean(n)``, the delayed composite minus the nonlinear part.

Adaptation
----------

With adaptation on, no carrier lost, and ``n >= 0``, the update of sample ``n``
is, for every ``k`` and ``m``, with ``p = phi_k(n-m)`` and
``s = 15 + MU_k - BOOST_k``::

    uRe = eRe pRe + eIm pIm
    uIm = eIm pRe - eRe pIm
    aRe = sat18(aRe + ((uRe + 2^(s-1)) >>> s))        (s > 0)
    aIm = sat18(aIm + ((uIm + 2^(s-1)) >>> s))
    aRe = sat18(aRe + uRe), aIm = sat18(aIm + uIm)    (s = 0)

The update is ``a += 2^(BOOST_k - MU_k) e conj(phi_k)``, with a per-order step
shift and rounding so that small errors do not bias the coefficients.
``BOOST_1`` is always 0, and ``BOOST_3`` and ``BOOST_5`` are fields of ``STEP``
whose reset value 0 gives release 1.0's update, bit for bit. Since ``MU_k`` and
``BOOST_k`` are both 0 to 15, ``s`` runs from 0 to 30. The update is applied
after the kernel of sample ``n+1`` and before the kernel of sample ``n+2``. At
reset ``a(1,0) = 32768`` (1.0) and every other coefficient is 0, so the block
starts as a straight delay line.

Each order takes its step shift from ``STEP`` as the register holds it at the
end of the slot before its product reaches the step shift: order 1 in slot 6,
order 3 in slot 7 and order 5 in slot 0 of the next period, every tap alike,
as in release 1.0. A ``STEP`` write in mid-stream can therefore give the three
orders of one sample steps from either side of the write, always order 1 first.

Why the boosts exist
~~~~~~~~~~~~~~~~~~~~

In release 1.0 the fifth-order terms barely move from reset. On the reference
scenario (MEMORY_TAPS = 2, ``STEP`` = 0x004, which is the largest step that
``MU_3`` and ``MU_5`` allow) they cancel 1.3 dB after 300,000 cleaned samples,
against 20.6 dB from a kernel preloaded with a least-squares fit. The model
(``model/adaptation.py``, over the last 100,000 of 300,000 samples, written to
``tests/cases/1.1/adaptation.txt``) shows why:

=====  =====================  ===========================  ======================
Order  ``phi_k`` rms (LSB)    Updates that round to zero   Loop gain per sample
=====  =====================  ===========================  ======================
1      3,950                  26.5%                        1.8e-3
3      237                    62.0%                        1.0e-4
5      21.4                   98.8%                        8.5e-7
=====  =====================  ===========================  ======================

The error is about 100 LSB rms. At the reference level ``x`` is 0.17 of full
scale, and ``phi_5`` measures about 21 LSB rms, most of it from the envelope's
peaks. An increment ``e phi_5 / 2^15`` is then a few hundredths of an LSB, and
98.8% of them round to zero. Rounding is only the visible part, though: the loop gain of
an order, ``2 phi_k^2 / 2^(30 + s - 15)`` for a single tap, is 2,100 times lower
for order 5 than for order 1 even at ``MU_5 = 0``. On top of that, ``phi_3`` and
``phi_5`` are strongly correlated, so the slowest mode, the part of ``phi_5``
that ``phi_3`` does not already explain, adapts slower again. The basis
covariance has an eigenvalue spread of 1.8e6, and 471 with every function scaled
to unit power. The slowest mode's time constant at ``STEP`` = 0x004 is about
3.3e7 samples. Fractional coefficient bits would stop the increments rounding
to zero, but they leave the gain as low, so they are not the remedy.

The remedy is more gain for orders 3 and 5, which the 4-bit ``MU`` fields cannot
give. ``BOOST_3`` and ``BOOST_5`` raise those steps by up to ``2^15``. With
``BOOST_3 = 4`` and ``BOOST_5 = 10`` (``STEP`` = 0xA4004) the three orders have
loop gains of 1.8e-3, 1.7e-3 and 8.7e-4, and the slowest mode's time constant
falls to about 7e4 samples. The long runs of the reference scenario
(``tests/cases/1.1/cancellation.txt``) give:

======================================  =======  =======  =====
Run, 300,000 samples, last 100,000      Order 3  Order 5  All
======================================  =======  =======  =====
1.0, from reset, 0x004                  34.3     1.3      17.4
1.1, from reset, 0xA4004                39.3     20.5     22.0
1.0, preloaded kernel, 0x004            38.8     20.6     22.7
1.1, preloaded kernel, 0xA4004          39.1     20.6     22.1
1.1, preloaded kernel, 0x004            38.8     20.6     22.7
======================================  =======  =======  =====

The larger steps cost misadjustment: from a preloaded kernel, 0xA4004 leaves
0.6 dB more in "all" than 0x004. Software that has preloaded or already
converged a kernel should therefore track with ``BOOST_3 = BOOST_5 = 0``, which
is release 1.0's update exactly. While the phase loops lock, in the first
20,000 or so samples from reset, the boosted orders swing far, and coefficients
reach the 18-bit limits in up to 4,600 of the first 24,000 samples of the
reference case. The saturation keeps them bounded, and the run converges as
shown. Software that wants to avoid the swing can set ``ADAPT`` once the loops
have locked.

The boosts must suit the operating level. The update reaches sample ``n+2``, so
one coefficient's error follows ``b(n+2) = b(n+1) - g b(n)``, which is stable
only for a loop gain ``g`` below 1 and rings above 0.25. The sum of the gains
over orders and taps must therefore stay well below 1. At the reference level
order 3 reaches ``g`` = 0.43 at ``s_3 = 3`` and 3.4 at ``s_3 = 0``, so a
``BOOST_3`` of ``12 + MU_3`` or more is unsafe there. Order 5's gain grows with the
tenth power of the level, so 0xA4004 rings from about 5 dB above the reference
level and diverges from about 6 dB. Release 1.0's largest steps reached ``g =
1`` only 12 dB or more above it.

Saturation flag
~~~~~~~~~~~~~~~

Release 2.2 adds ``SAT`` (``STATUS[15]``), a sticky flag that is set when an
update drives a coefficient into its 18-bit limit. The boosts above make this
happen while the phase loops lock, and the flag tells software when to lower
them. It shows the saturation and does not prevent it.

The flag follows the coefficient add as the taps build it. With
``v = (2u) >>> s``, the rounded step is ``(v >>> 1) + v[0]``. The taps clamp
``v >>> 1`` to 19 bits, giving ``t`` in -262144 to 262143, and bring ``r =
v[0]`` in as the add's carry::

    sum = a + t + r                      (20 bits, real and imaginary alike)
    a   = sat18(sum)
    SAT is set if sum < -131072 or sum > 131071

The coefficient written is the one that the formulas under Adaptation give, in
every case, because a step that needs more than 19 bits takes the sum past a
limit whatever ``a`` is. The flag can differ from a compare on the unclamped
step in one case only. When a step is clamped and the sum lands exactly on the
other limit, as with ``a = -131072``, ``t = 262143`` and ``r = 0`` (sum
131071), or ``a = 131071``, ``t = -262144`` and ``r = 1`` (sum -131072), the
coefficient jumps from one limit to the other, the add does not saturate, and
``SAT`` stays clear.

Any update of any order and tap, real or imaginary part, sets the flag. The
add of an update issued in slot ``4+k`` takes cycle ``7+k``, a flag register
beside each tap takes the compare at the end of that cycle, and ``SAT`` takes
the OR of the two taps' flags at the end of the next. ``SAT`` therefore reads
1 from cycle ``9+k``, the second cycle after the add, which is slot 1, 2 or 3
of the next period. Counted in samples: once ``J`` frames have run and the
period after the last of them has reached slot 4, ``SAT`` holds the OR over the
updates of samples up to ``J - D - 8``, and no later update has been made.

``SAT`` is cleared by a register write of ``STATUS`` with bit 15 set, in the
cycle in which the core serves the write, and by a core reset. Bit 14 clears
``MARK_ERR`` on its own, so 0x8000 clears ``SAT`` alone and 0x4000
``MARK_ERR`` alone. A set and a clear in the same cycle leave ``SAT`` set, so
that no saturation goes unseen. A restart (a ``DELAY`` write or the end of a
memory test) and an AHB reset leave it as it is. Coefficient writes over the
bus never set it, since they do not pass through the add, although an update
that starts from a written value can.

Carrier loss
------------

``TIMEOUT`` counts the consecutive periods in which a frame waits for one
carrier's window, which are the periods that set its ``WAIT`` bit (NLIC
interface, Status bits). A period that does not wait for the carrier starts the
count again, and the count stops at 65,535. In the period in which the count
reaches ``TIMEOUT`` or more, the carrier is marked lost: its ``LOST`` status bit
is set, it stops contributing, it no longer holds up frames, and adaptation
stops while any carrier is lost. A ``TIMEOUT`` written or lowered while a frame
already waits longer therefore marks the carrier lost in the next waiting
period. The other carriers keep their output flowing. Software re-anchors a lost
carrier by disabling and enabling it, which clears the bit. ``TIMEOUT = 0``
waits for ever, and the bit-exact comparisons run that way, since a timeout
depends on timing.

A window that starts empty fills at one shift a period (The symbol window), and
those periods wait. With its decisions offered from the start, a carrier waits
up to six periods after its enable and up to five after the marker that follows
a restart, and one more for each symbol whose centre lies at or before the
frame's position. ``TIMEOUT`` is therefore set above that, or written once the
windows are in place.

A lost carrier's window still follows the frame position, so the decisions that
it still receives are read from its history as before, and ``decC_ready``
behaves as for a carrier that is not lost.

Memory built-in self-test
-------------------------

Scan reaches the flip-flops around the six SRAMs, but neither their arrays nor
the wires into them, so the block tests its SRAMs itself. Software starts the
test and reads its result over AHB-Lite (``MBIST_CONTROL`` and
``MBIST_STATUS`` in the NLIC interface). One controller, ``nlic_mbist``, runs
March C- on all six macros at once, and a collar at each macro,
``nlic_mbist_collar``, forms the write data and checks the read data. The
controller broadcasts only the address, the operation and the data
background, and each collar returns one fail bit.

The test reaches each macro through its functional port. In each SRAM wrapper
a 2:1 multiplexer sits ahead of ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and
``A_REN`` and selects between the datapath and the collar. Its select is a
register that changes only in a cycle in which neither side enables the macro.
The wires and pins that operation uses are therefore the ones tested. The
macro's BIST pins stay tied off as in release 2.0, so its internal clock and
input select never switch. In ``shift`` the hold gate after the multiplexer
keeps every macro enable low, whatever the select.

Algorithm
~~~~~~~~~

The test runs March C- twice, first over a solid background and then over a
checkerboard, on every address of all six macros in lock step.

=======  =========  ==========  ===========================
Element  Order      Operations  Addresses
=======  =========  ==========  ===========================
M0       up         w0          0 to 255
M1       up         r0, w1      0 to 255
M2       up         r1, w0      0 to 255
M3       down       r0, w1      255 to 0
M4       down       r1, w0      255 to 0
M5       up         r0          0 to 255
=======  =========  ==========  ===========================

M0 and M5 may run in either order in March C-, and here both run up. Each
address takes 10 operations in a background, so one background is 2,560
operations and the test 5,120, one in each cycle with no gap between
elements or backgrounds. A read and the write after it at the same address
come in consecutive cycles.

``w0`` writes the background's word and ``w1`` its complement, and ``r0`` and
``r1`` expect them. Every bit of a word has the same value.

==============  =========  ============================================
Background      ``w0`` at  Bit value
                address A
==============  =========  ============================================
Solid           all 0      0
Checkerboard    pattern    ``A[0] xor A[1]``
==============  =========  ============================================

The checkerboard follows the macros' physical map. Both macros have a column
multiplexer of 2, so ``A_ADDR[0]`` picks one of each data bit's two adjacent
columns and ``A_ADDR[7:1]`` one of 128 rows. The datasheet scrambles the row
address by inversion, which keeps neighbouring rows neighbours, and mirrors the
left and right sub-arrays, which keeps each bit's two columns side by side
next to the columns of the neighbouring bits. A value of ``A[0] xor A[1]`` in
every bit therefore differs from each of a cell's four neighbours. Words at
addresses ``A`` and ``A xor 2`` share a column in neighbouring rows, so, for
example, the words at 0x10 and 0x12 hold 0 and all ones after M0.
The datasheet's text on the address map gives six row and two column address
bits for every macro size, which fits neither macro, so we take the column
multiplexer of 2 that its header states, as above.

The test detects, in each macro, every stuck-at, transition and address
decoder fault, and every inversion, idempotent and state coupling fault
between two cells. The checkerboard adds the coupling between physical
neighbours that a solid background leaves in one state. Through the
functional port, a stuck or bridged address, data-in, enable or data-out line
between the multiplexer and the read data register shows up as one of these.
The test does not detect data retention faults, faults that need a pause or
repeated reads, or faults of write-through, which the block never uses.

Schedule
~~~~~~~~

Cycle 0 is the ``clk`` cycle in which the register file takes a write of 1 to
``MBIST_CONTROL.START`` that it accepts (``CONTROL`` is 0 and no test runs).

==================  ============================================================
Cycle               Event
==================  ============================================================
1                   ``BUSY`` reads 1. No frame starts from here on, and
                    composite and decision transfers are accepted and
                    dropped. Composite samples that wait in the skid
                    buffer at the end of cycle 0 are dropped too.
``R``               The restart, in slot 2 of the period of cycle 0 when
                    cycle 0 is that period's slot 0 and starts no frame,
                    and otherwise in slot 2 of the next period. ``R`` is
                    2 to 10. The select registers take the test side at
                    the end of this cycle.
``R + 2``           First operation (M0 at address 0, solid background)
``R + 5121``        Last operation (M5 at address 255, checkerboard)
``R + 5123``        Last comparison, and a second restart. The select
                    registers take the datapath side at the end of
                    ``R + 5122``.
``R + 5124``        ``BUSY`` reads 0 and ``DONE`` 1. Composite and decision
                    transfers are taken as after any restart.
==================  ============================================================

``BUSY`` is therefore high for ``5123 + R`` cycles, 5,125 to 5,133, which
is 38.6 us at most. Each collar compares the read data register, never the
macro's output, two cycles after the read, when that register holds the
word read. A frame in progress at cycle 0 runs to its end, and its output
joins the output buffer as usual.

Result
~~~~~~

Each compare that finds the read data register different from the expected
word sets the macro's ``FAIL`` bit. The first failing compare of the test also
records its address and its macro. Where several macros fail in the same
compare, the lowest macro code is recorded.

=====  ====================  =======================
Code   Macro                 ``FAIL`` bit
=====  ====================  =======================
0      Delay line, bank 0    ``MBIST_STATUS[3]``
1      Delay line, bank 1    ``MBIST_STATUS[4]``
2      History, carrier 0    ``MBIST_STATUS[5]``
3      History, carrier 1    ``MBIST_STATUS[6]``
4      History, carrier 2    ``MBIST_STATUS[7]``
5      History, carrier 3    ``MBIST_STATUS[8]``
=====  ====================  =======================

The test always runs to its end, so ``FAIL`` shows every macro that failed.
``DONE``, ``REFUSED`` and the fail fields hold until the next accepted start
or a core reset.

Around the test
~~~~~~~~~~~~~~~

Only a test started with the block stopped is accepted: ``CONTROL`` must be 0
(no carrier enabled, no tracking, no adaptation) and no test may be running.
Any other start sets ``REFUSED`` and does nothing else. While the test runs,
no frame runs, so nothing new enters the output buffer, and ``clean_valid``
stays with the buffer: a sample already offered holds until it is taken, as
after a ``DELAY`` write. Register reads and coefficient accesses are served
as before, and writes to ``CONTROL`` and ``DELAY`` get the ERROR response and
have no effect. The interface document gives each of these outcomes.

The restarts at both ends clear what any restart clears, so every carrier's
history is empty when the test ends, and ``SAMPLES`` and ``CLEANED`` read 0.
Coefficients and registers keep their values. A core reset during the test
ends it at once, returns the select registers to the datapath and clears the
status. An AHB reset alone does not touch it.

The test drives only the collar's leg of each multiplexer. The datapath leg,
from the datapath's last flip-flop or gate to the macro's pin, is observed by
scan instead, through taps at the macro's pins (Observation of the SRAM
inputs). The tied-off pins (``A_BM``, ``A_DLY`` and the BIST pins) are tested
by neither.

Clocks, resets and modes
------------------------

=========  =====  ================================  =========  =========
Clock      Port   func                              shift      capture
=========  =====  ================================  =========  =========
``clk``    clk    6.667 ns, setup uncertainty       40 ns      40 ns
                  0.23 ns
``hclk``   hclk   20 ns, setup uncertainty 0.6 ns   40 ns      40 ns
=========  =====  ================================  =========  =========

Hold uncertainty is 50 ps everywhere, and the two clocks are asynchronous.

The ``clk`` period in ``func`` is one parameter of the build
(``make CLK_PERIOD_NS``), 6.667 ns unless it is given. Every mode's
constraints default to the period in design.json, which is the period that
sign-off reads, and a build at another period stops before sign-off. Every
time that follows the period is derived from it in whole picoseconds: the
``set_max_delay`` of each crossing and of ``rst_n`` is one period rounded down
to 0.1 ns (7.5 ns at 7.519 ns, 6.6 ns at 6.667 ns), and the ``clk``-side delay
of ``scan_en``, ``test_mode``, ``scan_in[6:0]`` and ``scan_out[6:0]`` in
``func`` is half a period rounded up to 1 ps (3.334 ns at 6.667 ns, 3.760 ns
at 7.519 ns). The port
delays, the uncertainties and the derates are absolute times and stay as they
are at any period.

The AHB-Lite slave turns each transfer into a four-phase handshake with the core
register file. Three levels cross, each through a two-flop synchronizer: the
request (``hclk`` to ``clk``), the acknowledge (``clk`` to ``hclk``) and
core-ready (``clk`` to ``hclk``). Core-ready is low while the core is in reset
and for 24 ``clk`` cycles after, and then rises once the core has seen the
request low (NLIC interface, Resets). The address, write and write-data
registers of the slave are held while the request is high, and the core's
read-data register is held while the acknowledge is high. None of these four
payload registers has a functional reset, so that neither reset can change a
payload that the other domain may still read. They are the qualified crossings.
Each crossing is bounded by a ``set_max_delay`` of one ``clk`` period at most.

``rst_n`` resets the core through a reset synchronizer (asynchronous assertion,
synchronous release). ``hresetn`` resets the slave directly, since AHB-Lite
releases it synchronously to ``hclk`` and may start a transfer in the very next
cycle, so it is timed as an ``hclk`` input.

=========  =======  ===========  ==============================================
Mode       scan_en  test_mode    Purpose
=========  =======  ===========  ==============================================
func       0        0            Normal operation
shift      1        1            Scan shift at 25 MHz on both clock ports
capture    free     1            The switch from shift to capture and back,
                                 and the capture edge, at the shift clock
=========  =======  ===========  ==============================================

Scan is full: every flip-flop except the synchronizer stages is a scan flip-flop
(``sg13g2_sdfrbpq_1``), in eight chains, seven on ``clk`` and one on ``hclk``.
``test_mode`` bypasses the core reset synchronizer, holds the SRAM enables low
while ``scan_en`` is high, and gates ``scan_out`` so that it is constant in
``func``. Clock gates are ``sg13g2_slgcp_1`` behind ``nlic_clock_gate``, with
their test enable on ``scan_en``, so every gate is open in ``shift``.

Neither ``func`` nor ``shift`` times ``scan_en`` itself, because each holds it
at one value. The ``capture`` mode leaves it free with ``test_mode`` high, at
the shift clock of 40 ns on both ports and with every port at half that
period, as in ``shift``. It times ``scan_en`` into every scan flip-flop's and
clock gate's test enable and, through the SRAM hold, into the macro enables,
for both of its edges. It also times the chain hops' hold, the capture of the
observe flip-flops (below) and the raw ``rst_n`` that ``test_mode`` routes to
the core. The crossings keep their bound of one functional ``clk`` period and
have no hold check, as in the other modes, so a capture must pulse ``clk``
and ``hclk`` apart. The layout flow repairs setup in ``func`` and hold in
``func`` and ``capture``, in one session with both modes' constraints.

Observation of the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan also observes every SRAM input that the memory test's multiplexer drives,
so that both of its legs are tested. Each of these pins is tapped on the net
that reaches it, and the taps of one macro feed XOR trees that end in observe
flip-flops. The layout adds this logic at the scan stage, as it adds the
chains, so the RTL does not contain it and the sign-off compares the block in
``func``, where the observation has no effect.

=========================  ====================================  =====  ===============
Macro                      Tapped pins                           Trees  Observe flops
=========================  ====================================  =====  ===============
History (each of 4)        27: ``A_MEN``, ``A_WEN``, ``A_REN``,  4      4
                           ``A_ADDR[7:0]``, ``A_DIN[15:0]``
Delay bank (each of 2)     59: the same with ``A_DIN[47:0]``     8      8
Block                      226                                   32     32
=========================  ====================================  =====  ===============

A stuck-at fault that changes an even number of pins of one tree leaves that
tree's parity alone, so the trees are cut to avoid it. ``A_WEN`` comes from the
write select and ``A_REN`` from its inverse, so a fault on the write leg
changes both: the three enables therefore go to three different trees. The
collar writes one value to every bit of a word, so each tree takes an odd
number of ``A_DIN`` pins. The first three trees of a macro hold one enable
each, with the address bits and the data pins nearest the enables, and the
rest hold runs of data pins along the macro's edge, nine at most. A tree is
four levels of ``sg13g2_xor2_1`` at most, 194 cells in all.

Each tapped pin has a buffer of its own at the macro's pin edge, which drives
the pin and the tap over a short net. That net is kept from timing and
electrical repair, so no cell can come between a tap and its pin, and the
repairs (hold into the SRAM inputs among them) act on the net ahead of the
buffer. The trees, buffers and observe flip-flops are placed in the memory
test's guide below each macro.

The observe flip-flops are scan flip-flops with their reset tied inactive, in
the seven ``clk`` chains. Each macro's observe flip-flops hang on one clock gate
of the same cell as ``nlic_clock_gate``, with its enable on ``test_mode`` and its
test enable on ``scan_en``, so in ``func`` the gate stays shut and the
flip-flops draw no clock power.

A pattern is shifted in with ``scan_en`` and ``test_mode`` high, captured by one
``clk`` edge with ``test_mode`` high and ``scan_en`` low, and shifted out. In
that capture the SRAMs' hold is off (it is ``test_mode`` and ``scan_en``), so
each macro sees what its multiplexer selects, and each observe flip-flop takes
the parity of its tree's pins. The clock gates of the datapath follow their
functional enables, and the read-data registers behind the SRAMs take
``A_DOUT``, whose value the pattern cannot know, so a tester masks those bits.
The capture runs at the shift clock (40 ns). Sign-off's ``func`` mode holds
``test_mode`` low, which shuts the observe flip-flops' clock gates, and its
``shift`` mode selects the scan data, so the trees are timed in ``capture``,
for setup at 40 ns and for hold, with no exception.

Scan does not observe the tied pins (``A_BM``, ``A_DLY`` and the macros' own
BIST pins), the arrays, or the macros' outputs in the capture. A fault inside
a macro beyond its input pin is the macro's own and lies past the tap. The
project's fault check of the legs, its fault list and its figure are in the
integration notes (Test).

Clock gating
~~~~~~~~~~~~

Release 3.0 has 92 clock gates, where release 2.2 had 21 on the coefficient,
window, register-file and idle-carrier groups. A register group gets a gate
when it loads in fewer than about one cycle in four on the workload and has
enough flip-flops to pay for the gate, and the tap operands get one for the
operand hold below. Every gated register keeps its own load condition, and
its gate's enable is that condition or a superset of it, ORed with the core
reset, so that a gate held open changes no value. Registers that load in
every slot stay on the free clock.

==========================  =====  ==============================================
Unit                        Gates  Groups behind gates (enable)
==========================  =====  ==============================================
Kernel tap, each            11     operands (slots 0 to 2 of a frame, an access
                                   in slot 3, the error in slot 4), basis
                                   operands, products (slots 1 to 3 and 5 to 7),
                                   terms, steps, and the six coefficient words
Combiner and basis          5      history (a shift or a restart), phi1 and phi3
                                   results (slot 7), phi5 result, the two
                                   multipliers' operands and products (their
                                   four slots)
Output                      2      copy of d (slot 7), error and the buffer's
                                   second entry (slot 6)
Composite delay             3      word assembly, line indices and d, read skid
Sequencer                   3      wait counts and flags (slot 0), frame counts
                                   and enables (slots 7 and 0), sample count
Mixer and NCO               16     frame stages (running frames), the
                                   combiner's x (slot 7), each carrier's output
                                   (slot 2c), detectors, integrators and NCO
                                   phases (each carrier's slot)
Regenerator, each           8      window and datapath (as before), b, pending
                                   result, frame position, unwrap, prediction,
                                   prefetch
Intake, each                1      skid entries, anchor and history pointers
                                   (a take, pop, read or clear)
Registers                   4      register file (as before), access fields and
                                   read data, ``SAMPLES``, ``CLEANED``
Memory test                 1      controller (every start write to
                                   ``MBIST_CONTROL`` and while ``BUSY`` is high)
==========================  =====  ==============================================

The tap multipliers' operands load only in slots whose product or value is
used. In slot 3 without a coefficient access, in slot 7 and in every period
without a frame they hold their values, and the product registers after the
arrays load only in the slots whose product is used, so a held operand
reaches no accumulator, coefficient or output. A coefficient access loads the
operands in slot 3 whether a frame runs or not, because the bus reads a
coefficient from the operand register. The error is loaded once in slot 4 for
the three update products. No internal latency moved, and every value is
loaded in the same cycle as in release 2.2.

Units
-----

==========================  ====================================================
Module                      Function
==========================  ====================================================
``nlic``                    Top: ports, wiring, scan ports
``nlic_sequencer``          Slot counter, frame start, marker alignment,
                            restart, fill count, sample-valid flags, timeout
``nlic_intake`` (4)         Decision skid buffer, history SRAM write and read,
                            anchor register
``nlic_regen`` (4)          Window, prefetch, unwrap, shaping taps, ``b_c``
``nlic_mixer``              Amplitude and mixer products on three shared
                            multipliers, four NCOs, phase detectors, ``x``
``nlic_delay``              Composite skid buffer, 1024-sample delay line in the
                            two 256x48 SRAMs, ``d(n)``
``nlic_basis``              ``phi_1``, ``phi_3``, ``phi_5`` and their history
``nlic_tap`` (M)            Six coefficients of tap ``m`` and one pipelined
                            complex multiplier shared by kernel and update
``nlic_output``             Tap adder tree, ``y``, ``e``, ``clean``, output buffer
``nlic_regs``               Core register file, coefficient access, status,
                            counters, AHB handshake on the core side
``nlic_ahb``                AHB-Lite slave in the ``hclk`` domain
``nlic_mbist``              Memory test controller: March C- sequence, status,
                            the select of the SRAM multiplexers
``nlic_mbist_collar`` (6)   Write data, expected word and compare at one SRAM
``nlic_rrc_rom``,           Fixed tables, written by ``model/tables.py``
``nlic_sine_rom``,
``nlic_constellation_rom``
Wrappers                    ``nlic_sram_256x16``, ``nlic_sram_256x48`` (with
                            the test multiplexer),
                            ``nlic_clock_gate``, ``nlic_sync``,
                            ``nlic_reset_sync``
==========================  ====================================================

Timing budgets
--------------

The figures below are for the slow corner (1.08 V, 125 C) with the 5% derate
and the specification's uncertainties, and they set where the RTL needs a
register.

=============================  =============  ===========================================
Path                           Budget         Derivation
=============================  =============  ===========================================
Core register to register      6.437 ns       6.667 ns less 0.23 ns uncertainty
SRAM read to capture flop      about 0.8 ns   6.437 ns less 5.3 to 5.6 ns clock to output
                                              of the 256x48 with derate, less setup. The
                                              output goes straight into flip-flops
                                              placed at the pins.
Composite and clean ports      3.44 ns        6.437 ns less the 3.0 ns port delay, in and
                                              out (the ready outputs too)
Decision ports                 3.04 ns        6.437 ns less 3.4 ns
AHB-Lite ports                 9.4 ns         20 ns less 10 ns port delay and 0.6 ns.
                                              Address-phase decode may feed the
                                              ``ahb_hreadyout`` and ``ahb_hresp``
                                              flip-flops, since AHB-Lite needs a
                                              zero-wait OKAY to IDLE and the first ERROR
                                              cycle right after the address phase.
Clock-domain crossings         6.6 ns         ``set_max_delay`` of one ``clk`` period
                                              rounded down to 0.1 ns, from the launching
                                              register to the first synchronizer stage
                                              or the capturing register of held data
Scan and test ports, ``clk``   3.334 ns       Half a ``clk`` period rounded up to 1 ps,
side, in ``func``                             from the mean clock arrival. ``func``
                                              holds ``scan_en`` and ``test_mode`` at 0,
                                              so this binds the scan data ports; the
                                              paths of ``scan_en`` itself are timed in
                                              ``capture`` at the 40 ns scan clock.
Adaptation loop                16 cycles      Two frames at the sustained rate, under
                                              the specified limit of 24 cycles
=============================  =============  ===========================================

At the slow corner an unpipelined 16x18 product with its operand mux does not
fit 6.437 ns, so every multiplier registers its operand mux. A product alone,
resolved, fits one cycle after its operand register once placed, which release
2.0 uses in place of release 1.1's partial products and carry-save registers
(Area recovery).

Size
----

The first synthesis of the whole block (commit ``cd8601b``, ``make synth``)
gave 58,516 cells, 6,450 of them registers, and 795,000 um2 of standard cells
with ``MEMORY_TAPS = 2``. The plan's estimate was about 31,000 cells. The
regenerators (about 5,800 cells each), the mixer (about 10,700) and each tap
(about 7,000 to 8,900) are two to three times their estimates, mainly because
the kit has no full-adder cell and each multiplier's two register stages hold
carry-save vectors. A third tap adds about 9,000 cells, so two taps come
nearest the planned size, and no value of ``MEMORY_TAPS`` comes near 31,000.
The function was neither padded nor cut to reach a size.

Area recovery
~~~~~~~~~~~~~

Release 1.1 synthesizes to 59,894 cells. Release 2.0 keeps its function bit
for bit and recovers area in the arithmetic and the registers. Before any RTL
changed, the release 1.1 RTL (commit ``9d5978a``, the release 1.1 patch
folded in) was synthesized with release 1.0's settings, once flat
(``make synth``) and once with the modules kept apart (``make size-table``).
The flat netlist has 59,894 cells, 6,548 of them flip-flops, and 811,720 um2
of standard cells. Every flip-flop becomes a scan flip-flop (63.5 um2 in
place of 49.0), so the standard-cell area that the layout starts from is
about 906,800 um2. The build with modules apart has 561 more cells, because
no logic is shared across a module's edge. Its figures, with every flip-flop
counted at the scan flip-flop's area, are these.

==========================  ======  ==========  ========  =====
Unit                        Cells   Flip-flops  um2       Share
==========================  ======  ==========  ========  =====
Regenerators (4)            21,732  2,524       339,406   37.1%
Kernel taps (2)             15,055  778         184,546   20.2%
Mixer and NCO               11,364  1,079       162,069   17.7%
Combiner and basis          4,519   624         75,185    8.2%
Registers                   2,873   500         53,726    5.9%
Intake (4)                  1,476   352         31,932    3.5%
Output                      1,346   206         23,766    2.6%
Composite delay             827     264         21,402    2.3%
Sequencer                   771     131         14,463    1.6%
AHB-Lite slave              306     88          7,426     0.8%
Other                       186     2           1,698     0.2%
Total                       60,455  6,548       915,618
==========================  ======  ==========  ========  =====

By kind, flip-flops are classed by their register's name and logic by the
module that holds it. The taps write their products in line, so their
multiplier logic falls under other logic.

====================================  ======  ========  =====
Kind                                  Cells   um2       Share
====================================  ======  ========  =====
Other logic (taps' multipliers too)   29,841  274,901   30.0%
Multiplier arrays and reduction       21,625  203,355   22.2%
Control and other registers           1,970   125,103   13.7%
History and window registers          1,864   118,371   12.9%
Carry-save registers                  1,184   75,189    8.2%
Operand registers                     755     47,946    5.2%
Multiplier result registers           559     35,499    3.9%
ROMs                                  2,402   20,759    2.3%
Coefficient registers                 216     13,717    1.5%
Clock gates and ties                  39      778       0.1%
====================================  ======  ========  =====

Flip-flops are 46% of the area, and the multipliers with their registers
about 45%. The options were estimated from these tables before the RTL
changed.

* One resolved product register in place of each carry-save pair. Of the
  1,184 carry-save flip-flops about 600 go, 38,000 um2 (4%), and each
  three-input final add becomes a two-input one. The product is then formed
  in one cycle, which placed timing must allow.
* Products written as products, so that synthesis builds its own recoded
  and reduced arrays in place of the AND arrays and carry-save trees written
  out in the RTL. The arrays are 203,000 um2, and radix-4 recoding halves
  their rows, so 20 to 30% of them, 40,000 to 60,000 um2, was expected.
* The taps' byte-split partial products (222 flip-flops and four partial
  adds per component) as one product per component: about 80 flip-flops and
  two carry-propagate adders a tap.
* Shared tables (the mixer's sine and cosine tables), registers that copy
  another or hold a constant, and pipeline stages removed where placed slack
  allows: a few hundred cells at most.

Together these come to about 15% of cells and of area, the target, with
little to spare, so every option was tried. The options as tried, with
their figures, are in the run record Release 2.0 area recovery (``runs/``).

Power
-----

Power is the sign-off's ``power_mw`` on the ``workload`` bench run, which
streams the convergence case at the full rate with adaptation on. It covers
the whole run (193,217 ``clk`` cycles, 1.453 ms) in ``func`` mode at the
typical corner, with ``clk`` at 6.667 ns (7.519 ns up to release 3.1). The
sign-off takes the activity of
every pin from a simulation of the routed netlist without cell delays, so
glitches are not in the figure, and a change that only removes glitches is
neither counted nor claimed. ``workload_energy_nj``, the power over the run's
length, is reported beside it.

The figures for release 2.2 below come from its release run: commit
``ee2b5ec`` built from a clean checkout with an empty build folder by
``make signoff SIGNOFF_ARGS=--release``, sign-off ``nlic_eco`` (SIGNOFF
PASS). A second release run of ``ee2b5ec`` from another clean checkout gave
the same ``power_mw`` and a byte-identical per-instance power file, and
``make power-table`` gives identical tables from both.

======================  ==========  =====
Release 2.2             mW          Share
======================  ==========  =====
Internal                37.955      66.6%
Switching               18.991      33.3%
Leakage                 0.011       0.0%
Clock network           10.889      19.1%
Sequential              26.938      47.3%
Combinational           18.110      31.8%
Macros (SRAMs)          1.021       1.8%
``power_mw``            56.957
``workload_energy_nj``  82,758 nJ
======================  ==========  =====

The sign-off's clock network is the 974 clock buffers and the 21 clock gates,
with the clock wire. Sequential power is that of the 5,484 flip-flops, the
internal power of their clock pins included.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-table`` sums the sign-off's per-instance power
(``power/instances.tsv`` of the sign-off folder) by unit and by kind, reading
the routed netlist that the sign-off wrote from the same database
(``layout/final.v``), its activity file and the Liberty files. It fails when
an instance of the netlist has no power, a row of the power file is not
parsed, a cell cannot be given a unit, a register name of the kind rules
matches no register of the netlist, or the table's total differs from
``power_mw`` by more than 0.1%. ``make power-table-faults`` feeds it a report
whose ``power_mw`` is 1% high and a netlist whose NCO words carry release
2.2's names, and passes only when both are refused. The table reads this
tree's sign-off folder (``build/signoff/nlic``) unless ``POWER_SIGNOFF`` names
another. The tables of release 2.2 are committed in ``runs/power-2.2/``: by
unit and kind (``units.tsv``), flip-flops by unit and gating (``flops.tsv``),
clock buffers by the unit of their sinks (``clock.tsv``) and power by role
and cell (``cells.tsv``). Release 3.0's in ``runs/power-3.0/`` add the kind of
every register group and clock gate (``kinds.tsv``).

Cells are given a unit and a kind by these rules.

* Flip-flops, clock gates and SRAMs carry hierarchical names, and their unit
  is the top-level instance in the name (``g_carrier[c].u_intake``,
  ``g_carrier[c].u_regen``, ``g_tap[m]``, ``u_mixer`` and so on). The memory
  test controller, the collars and the SRAM wrappers' ``test_side`` flip-flops
  form the memory test unit. Spare cells are the spares unit. The
  observation logic that release 3.1's flow inserts at the SRAM inputs
  (instances ``shadow_*``: observe flip-flops, XOR trees and their clock
  gates) is a unit and a kind of its own, and its taps are not followed when
  the logic in front of a macro pin is traced.
* Clock buffers are found by tracing from ``clk`` and ``hclk`` through
  buffers and clock gates, and form the clock tree. Each flip-flop's clock pin
  is traced back the same way to a gate or to the root, which tells gated
  flip-flops from the rest.
* A combinational cell, named ``_NNNN_`` in the flat netlist, is traced forward
  through logic to the flip-flop, SRAM and gate-enable pins that its output
  reaches. When these belong to one unit, the cell is that unit's. When they
  belong to several, it is the unit among them that also feeds the cell, if
  exactly one does, and otherwise the unit of the nearest register reached,
  counted in cells. Logic that reaches only output ports takes the unit of
  the registers feeding it by the same rule. In release 2.2 the first rule
  decides 45,026 cells and 17.12 of the 18.11 mW of combinational power.
* The kind of a combinational cell comes from the registers that it reaches,
  by their names in release 3.0's RTL: product registers (multiplier arrays,
  the regenerators' shaping accumulators included), operand registers
  (operand multiplexers), term, step, coefficient, error, result, NCO phase
  and loop-filter registers (adders), shaping-tap, constellation-point, sine
  and cosine registers (ROMs), scan data, scan enable and reset pins (scan
  enable and reset trees), and everything else (control). A clock gate's
  enable pin takes the kind of the flip-flops behind the gate, or of most of
  them where they are of several kinds, so that enable and operand-hold logic
  counts with the registers it gates. Where a cell reaches several kinds, the
  nearest register or gate decides.
* Flip-flop power is split by gating and by whether the flip-flop's D, Q and
  scan data toggle at all in the run. A clock gate's internal power counts as
  clock gates and the switching of its output net as clock wire.

=============================  ==========  ======  =====
Unit, release 2.2              Flip-flops  mW      Share
=============================  ==========  ======  =====
Regenerators (4)               1,756       13.54   23.8%
Kernel taps (2)                750         11.36   20.0%
Clock tree                                 10.81   19.0%
Mixer and NCO                  892         9.29    16.3%
Combiner and basis             500         3.83    6.7%
Composite delay                216         1.93    3.4%
Intake (4)                     320         1.86    3.3%
Output                         202         1.66    2.9%
Sequencer                      131         0.91    1.6%
Registers                      501         0.75    1.3%
Memory test and collars        81          0.47    0.8%
Spares                         45          0.28    0.5%
AHB-Lite slave                 88          0.23    0.4%
Reset synchronizer             2           0.02    0.0%
Total                          5,484       56.96
=============================  ==========  ======  =====

The regenerators range from 3.29 to 3.50 mW each, the taps are 5.75 and
5.61 mW, and each intake is 0.45 to 0.48 mW.

=====================================  ======  =====
Kind, release 2.2                      mW      Share
=====================================  ======  =====
Flip-flops not gated, data toggling    17.90   31.4%
Clock buffers and clock wire           10.82   19.0%
Multiplier arrays                      9.39    16.5%
Flip-flops gated, data toggling        6.25    11.0%
Control and other logic                3.35    5.9%
Adders and accumulators                2.84    5.0%
Flip-flops not gated, data idle        2.00    3.5%
ROMs                                   1.16    2.0%
Operand multiplexers                   1.09    1.9%
SRAMs                                  1.02    1.8%
Memory test                            0.47    0.8%
Spares                                 0.28    0.5%
Scan enable and reset trees            0.28    0.5%
Clock gates                            0.07    0.1%
Flip-flops gated, data idle            0.05    0.1%
=====================================  ======  =====

Of the 5,484 flip-flops, 2,065 sit behind the 21 gates: the regenerators'
window and datapath (1,480, whose datapath gates are open in 99.75% of
cycles), the coefficient words (216, open in 12.1%) and the register file
(369, almost never open). The other 3,419, the memory test and the spares
included, are clocked in every cycle.

The clock tree's 10.81 mW is 3.49 mW in the 208 buffers of the trunk and
7.32 mW in the 766 leaf buffers, which drive 5,498 sinks, 1.33 uW a sink on
average. Leaves whose sinks all lie in one unit draw 1.20 mW in the mixer,
0.60 mW in the basis, 1.51 mW in the regenerators and 0.52 mW in the taps,
and 2.41 mW is in leaves shared between units. Leaves of units without gates
draw 1.5 to 2.0 uW a sink (1.67 uW in the mixer), and the register file's
leaves, behind a gate that is almost never open, 0.3 uW.

The sign-off's power model charges a flip-flop's clock by the state of D and Q,
not by how often they toggle. Over the 3,210 ungated ``sg13g2_sdfrbpq_1`` on
``clk``, the internal power fits 2.91 uW + 2.82 uW x P(D = Q) + 0.045 pJ per Q
transition with an rms error of 0.02 uW, where P(D = Q) is formed from the
duties of D and Q as if they were independent. A flip-flop held at 0 costs
5.73 uW, and one whose D and Q are each high half the time about 4.3 uW,
whether it loads a new value once a frame or in every cycle. The per-instance
file therefore gives no honest split of a flip-flop's power into clock pin
and data, and the table gives flip-flops by gating and data activity instead.
Because nearly all of a flip-flop's power is clock power, a closed gate saves
about the flip-flop's whole internal power.

Register activity
~~~~~~~~~~~~~~~~~

``make register-activity`` measures how often each register group changes in
the same run. A register group is an RTL register vector or array, named as
in the flip-flop instance names without the bit index. The script writes a
counter module from the routed netlist's flip-flop names, the simulator
compiles it with the locked bench and the tree's RTL, and the bench runs its
``+test=workload`` run (``BENCH PASS``). In every cycle of its own clock the
module notes whether any bit of each group differs from the cycle before, by
slot for the ``clk`` groups, and for each clock gate whether its enable is
high. The figures below come from the RTL of commit ``7b04193``, whose
function is release 2.2's, with the flip-flop power of release 2.2's release
run.

The run has 193,217 ``clk`` and 72,650 ``hclk`` cycles. A frame runs in 99.37%
of periods, an update in 96.86%, and each tap sees its coefficient accessed
in 6 cycles. A gated group loads only when its gate is open, and for these
the clocked share is the share of cycles with the enable high. An ungated
flip-flop loads in every cycle, so for it a new value is loaded exactly when
the value changes. As a cross-check, the largest toggle rate of any one bit
in the sign-off's activity never exceeds its group's change share.

=========================================================  ==========  ====  ==============  ==============
Group, release 2.2                                         Flip-flops  mW    Changes         Clocked
=========================================================  ==========  ====  ==============  ==============
``g_carrier[c].u_regen.sum_i``, ``sum_q``                  192         1.56  0.76 to 0.99    0.998
``u_basis.history_re``, ``history_im``                     288         1.39  0.124           1
``g_carrier[c].u_regen`` ``b_*``, ``pending_*``            224         1.08  0.07 to 0.12    1
``g_tap[m].u_tap.product_high_*``                          114         0.99  0.72 to 0.77    1
``g_tap[m].u_tap.operand_*``                               110         0.93  0.737           1
``u_mixer.integral``                                       128         0.74  0               1
``g_tap[m].u_tap.term_re``, ``term_im``                    80          0.68  0.78 to 0.82    1
``g_tap[m].u_tap.g_order[o].word_*``                       216         0.66  0.05 to 0.09    0.121
``u_mixer.theta``                                          128         0.64  0.497           1
``g_tap[m].u_tap.step_re``, ``step_im``                    76          0.64  0.88 to 0.90    1
``u_mixer.s_i``, ``s_q``                                   120         0.61  0.496           1
``g_carrier[c].u_regen.predicted``, ``prefetch_position``  136         0.60  0.002 to 0.011  0.998
``g_carrier[c].u_regen.tap_magnitude``                     68          0.56  0.996           0.998
``g_carrier[c].u_regen.tap_h``                             48          0.48  0.986           0.998
``u_delay`` ``head``, ``tail``, ``previous``, ``d_*``      96          0.48  0.12 to 0.13    1
``u_delay.g_bank[b].u_sram.read_data``                     96          0.44  0.030           1
``u_output`` ``tail``, ``copy_*``, ``e_*``                 84          0.42  0.12            1
``g_carrier[c].u_intake.skid_phase``                       88          0.41  0.003 to 0.022  1
``u_sequencer.wait_count``                                 64          0.37  0               1
``u_regs.cleaned``, ``samples``                            64          0.33  0.12            1
``u_mixer.eps``                                            54          0.31  0               1
``g_carrier[c].u_intake.u_history.read_data``              64          0.29  0.002 to 0.011  1
``u_regs.read_data``                                       32          0.18  0.0002          1
``g_carrier[c].u_regen.position``                          544         0.04  0.002 to 0.011  0.002 to 0.011
=========================================================  ==========  ====  ==============  ==============

The table is sorted by flip-flop power. Changes and Clocked are shares of the
group's own clock cycles. The phase loop's registers (``integral``, ``eps``,
the step and detector registers) do not change in this run, because the
workload leaves ``track_enable`` at 0. Per slot, the taps' operand registers
take a new value in slots 0 to 5 and hold through slots 6 and 7, and the basis
history loads only in slot 0. The full lists are ``registers.tsv`` and
``slots.tsv`` in ``runs/power-2.2/``.

Options
~~~~~~~

Release 3.0 must remove 8.55 mW. Each option below was estimated from these
tables before any RTL change. A gate on a group saves the group's flip-flop
internal power times the share of cycles in which the gate is closed, and
the leaf buffers behind it stop too if the group gets leaf buffers of its own,
taken at the average 1.33 uW a sink, which is low for ungated units. The
closed share is taken as one minus the change share, since a gate must open
at least whenever the value changes, so each gating figure is an upper bound.
For each group of ``registers.tsv`` this is ``flop_internal_uw`` x (1 -
``change_share``) + ``flops`` x 1.33 uW x (1 - ``change_share``), summed over
the groups of the option. The gates themselves (2 to 7 uW each, as measured
on the existing ones) and their enable logic are not subtracted.

=====================================  =====  ====================================
Option                                 mW     Basis
=====================================  =====  ====================================
Gate the basis history                 1.5    288 flip-flops, 1.37 mW, closed
                                              87.6%, plus leaves
Gate the phase loop (``integral``,     2.1    302 flip-flops, 1.75 mW, closed
``eps``, step and detector                    always in this run, plus leaves
registers)
Gate the mixer's ``x_i``, ``x_q``      0.2    32 flip-flops, closed 87.6%
Gate the output stage's tail, copy     0.5    85 flip-flops, 0.41 mW, closed 88%
and error copies
Gate the delay-line packer and the     1.2    215 flip-flops, 0.99 mW, closed 87
SRAM read capture                             to 97% (one flag 75%)
Gate the intake pointers, skid         2.0    320 flip-flops, 1.56 mW, closed
buffers and history read capture              98% or more
Gate the sequencer counters other      0.9    128 flip-flops, 0.72 mW, closed
than the slot counter                         88% or more
Gate the memory test controller and    0.6    81 flip-flops, 0.46 mW, closed
collars                                       always in this run
Sum of the gating candidates above     8.9    upper bound
Tap operand hold in slot 3 and in      1.0    one of six operand changes a
periods without a frame (rough)               frame, times the taps' arrays,
                                              operand multiplexers and adders
                                              (6.0 mW); periods without a frame
                                              are 0.63% and add under 0.05 mW
Regenerator and mixer operand hold     0.05   no idle slot in this run, so only
in idle slots                                 the 0.63% of periods without a
                                              frame count, times their arrays,
                                              ROMs and operands (7.4 mW)
Leaf clock buffer sizing (rough)       1.0    195 ``buf_8`` and 18 ``buf_16``
                                              leaves drive 7 to 8 sinks, as the
                                              514 ``buf_4`` leaves do, at 8.2
                                              and 12.0 against 3.5 uW of
                                              internal power each
Post-route downsizing (rough)          0.3    cells above drive 1 draw 1.28 mW,
                                              0.32 mW of it internal, and the
                                              ``fanout`` and ``rebuffer`` cells
                                              of timing repair 2.1 mW
=====================================  =====  ====================================

The measurement also shows groups outside the plan's list that change in
fewer than one cycle in four and are clocked in nearly every cycle. These are
the regenerators' output registers ``b_*`` and ``pending_*`` (224
flip-flops, 1.2 mW by the same basis), the regenerators' prediction
registers, whose datapath gate is open in 99.75% of cycles while they change
in 0.2 to 1.1% (136 flip-flops, about 0.6 mW), and the register file's
counters and read data (114 flip-flops, 0.7 mW). The mixer's NCO phase and
results (``theta``, ``s_i``, ``s_q``, ``partial_phase``, ``phase``,
``sine``, ``cosine``) load in every second slot, so a gate on them would be
closed half the time and save about 1.1 mW. The SRAMs draw 1.02 mW in all (0.77 mW in
the delay line), and which reads go unused was not measured, so no saving is
claimed for them.

The gating figures rest on measured flip-flop power and change shares and are
upper bounds. The operand hold assumes that switching in the arrays follows
the number of operand changes, and leaf sizing and downsizing depend on the
transition, skew and timing budgets, so those three are rough. With the plan's
gates near their bound, the operand hold and leaf sizing, the estimates reach
about 11 mW against the 8.55 mW needed.

Release 3.0
~~~~~~~~~~~

Release 3.0 draws 40.60 mW on the same run, 28.7% below release 2.2, and
``workload_energy_nj`` is 58,995 against 82,758. The figures come from the
sign-off's power check on release 3.0's routed database (run record Release
3.0 power recovery, in ``runs/``), and ``make power-table`` splits them as
it split release 2.2's (``runs/power-3.0/``).

=====================  ========  ===========
Split (mW)             2.2       3.0
=====================  ========  ===========
Internal               37.955    24.270
Switching              18.991    16.322
Leakage                0.011     0.011
Clock network          10.889    6.361
Sequential             26.938    16.100
Combinational          18.110    17.121
Macros (SRAMs)         1.021     1.020
``power_mw``           56.957    40.602
=====================  ========  ===========

=============================  ======  ======  =======
Unit (mW)                      2.2     3.0     Change
=============================  ======  ======  =======
Regenerators (4)               13.54   11.80   -12.9%
Kernel taps (2)                11.36   8.69    -23.5%
Clock tree                     10.81   6.01    -44.5%
Mixer and NCO                  9.29    7.52    -19.1%
Combiner and basis             3.83    1.84    -51.9%
Composite delay                1.93    1.53    -20.5%
Intake (4)                     1.86    0.81    -56.5%
Output                         1.66    1.18    -28.8%
Sequencer                      0.91    0.36    -60.8%
Registers                      0.75    0.18    -75.9%
Memory test and collars        0.47    0.18    -61.6%
Spares                         0.28    0.27    -3.2%
AHB-Lite slave                 0.23    0.23    -3.8%
Total                          56.96   40.60   -28.7%
=============================  ======  ======  =======

=====================================  ======  ======
Kind (mW)                              2.2     3.0
=====================================  ======  ======
Flip-flops not gated, data toggling    17.90   2.60
Flip-flops not gated, data idle        2.00    0.33
Flip-flops gated, data toggling        6.25    12.12
Flip-flops gated, data idle            0.05    0.59
Clock buffers and clock wire           10.82   6.04
Clock gates                            0.07    0.32
Multiplier arrays                      9.39    8.45
Operand multiplexers                   1.09    1.21
Adders and accumulators                2.84    2.52
ROMs                                   1.16    1.14
Control and other logic                3.35    3.44
Scan enable and reset trees            0.28    0.36
SRAMs                                  1.02    1.02
Memory test                            0.47    0.18
Spares                                 0.28    0.27
=====================================  ======  ======

Most of the saving is flip-flop clock power: 81% of the flip-flop power now
sits behind gates, against 24% in release 2.2, and the flip-flops draw 15.64
against 26.20 mW. The clock tree saves 4.8 mW, from the gates that stop
their leaves and from leaves of the two smallest buffers. The multiplier
arrays save 0.93 mW, which is the tap operand hold, close to its 1.0 mW
estimate. The 92 gates draw 0.25 mW more than release 2.2's 21, and control
and other logic is 0.09 mW above release 2.2.

Release 3.0's kinds follow its own register names, and each gate's enable
logic counts with the flip-flops behind the gate (``kinds.tsv``). Logic that
reaches gate enables and nothing else is only 115 cells and 0.06 mW (as
``make power-table`` prints it), because
most load conditions also drive the hold multiplexers in front of the gated
flip-flops and so already counted with those registers. An earlier table of
the same run took its names from release 2.2, whose mixer NCO registers
(``theta``, ``integral``) are ``g_nco[c].theta_word`` and ``integral_word``
in release 3.0, and had no rule for the basis ``fifth_re`` and ``fifth_im``.
Their logic fell under control, which read 3.87 mW, and the adders read
2.12 mW. Release 2.2's column is its committed table, in which the enable
logic of its 21 gates counts as control.

Floorplan
---------

The outline is about 1.6:1 with the long edge south, sized by
``flow/floorplan.py`` from the synthesized netlist for 50% starting
utilization, counting every flip-flop as the scan flip-flop it becomes. For
the first synthesis this gives 888,670 um2 of cells and 254,208 um2 of SRAM,
a core of 1913.76 by 1194.48 um and a die of 1929.12 by 1209.6 um. The outline
is frozen at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``035284c``, after the first full pass to GDS and
sign-off called for no RTL change. From here on an RTL change needs a reason
from a report, a review or a failing test. The frozen outline is

=====================  ==========================
Die                    1929.12 by 1209.6 um
Die area               2,333,464 um2
Core                   1913.76 by 1194.48 um
Core area              2,285,948 um2
Starting utilization   50.2% (floorplan with scan
                       flip-flops, before repair)
=====================  ==========================

The starting utilization was measured by ``make check-targets`` on the
floorplan of that commit. The placed design reads 52.6% once electrical repair
has added its buffers.

Release 2.0 is frozen at commit ``890bdb3``, once the area recovery had
passed every bench run, the coverage and mutant bars and placed timing. Its
outline is derived by the same script from that commit's netlist, 47,457
cells with 5,357 flip-flops, 729,636 um2 of cells counted as scan flip-flops
and 254,208 um2 of SRAM.

=====================  ==========================
Die                    1792.32 by 1122.66 um
Die area               2,012,166 um2
Core                   1776.96 by 1107.54 um
Core area              1,968,054 um2
Starting utilization   50.0% (floorplan with scan
                       flip-flops, before repair)
=====================  ==========================

The SRAMs keep release 1.0's arrangement, placed again for the smaller core.
The delay SRAMs stand side by side from the core's north-west corner and take
1,197 um of the 1,777 um north edge, and the history column stands on the east
edge with its 45 um channels and 610 um tall, so 497 um of core remain below
it for the decisions' logic. The output stage still lies under the delay
SRAMs' pins, and the data flow from the south-east inputs through the centre
to the south-west output is unchanged. Global routing of the frozen netlist
ends with no gcell edge short of tracks.

Release 2.1 is frozen at commit ``1acb400``, the memory test's RTL, once every
bench run passed on it and placed timing showed the new paths with slack to
spare. Its netlist has 48,483 cells with 5,439 flip-flops, 743,381 um2 of
cells counted as scan flip-flops and 254,208 um2 of SRAM. The outline counts
the 45 spare groups that the flow adds for this netlist (8,165 um2,
Floorplan).

=====================  ==========================
Die                    1807.2 by 1137.78 um
Die area               2,056,196 um2
Core                   1791.84 by 1122.66 um
Core area              2,011,627 um2
Starting utilization   50.0% (floorplan with scan
                       flip-flops and spares,
                       before repair)
=====================  ==========================

The SRAMs keep their places relative to the core's corners. The memory test
controller is held in a region between the delay SRAMs' pins and the history
column, and each collar's registers and its select register in a 30 um band
below their macro's pins, so the read data registers, the compare and the
multiplexers sit together at each macro.

Release 3.0 keeps release 2.1's outline, pins and abstract, so that the chip
can take it in place of release 2.2. ``flow/floorplan.py`` no longer sizes the
core from the netlist but holds it at 2.1's 297 rows of 3,733 sites, and the
flow places 2.1's 45 spare groups on the same grid. Its output then equals
2.1's line for line, SRAM places, pins and grid included. Release 3.0's
netlist (50,207 cells, 767,065 um2 of cells counted as scan flip-flops, with
the spares) starts at 50.8% utilization in that core. Sized from this netlist,
as earlier releases were, the die would have grown to 1823.04 by 1145.34 um.

Data flow sets the placement. Decisions enter on the south edge under the
history column, which stands on the east edge from the north corner down, so
the regenerators sit west of it. The combiner, basis and taps fill the centre,
and the output stage lies under the delay SRAMs, which stand side by side on
the north edge in the west part. The cleaned composite leaves at the west end
of the south edge. Every SRAM is upright, so its pins on the lower edge face
south into the logic and the 45 um channels. The register file and the AHB
slave sit near the middle of the west edge, beside their pins. The grid, the
reserved Metal5 tracks and the pin positions are given in the NLIC integration
notes.

Yield rules
-----------

Three rules from the previous product's yield review tighten the kit. One
script, ``flow/rules.tcl``, applies them to a run-time copy of the kit's
settings at build time.

=================================================  ==========================================
Rule                                               How it is applied
=================================================  ==========================================
Clock nets above the leaf buffers on Metal4        A clock layer range for the router, which
and Metal5                                         applies to clock nets that reach no
                                                   register or macro clock pin
One site of padding on each side of every          Placement padding on every cell master
cell with five or more signal pins                 with five or more signal pins, found by
                                                   querying the library, in every stage
                                                   that places cells
One Metal5 track in three free for the chip        The router's Metal5 tracks are made
                                                   without the reserved ones, and the grid
                                                   keeps its Metal5 shapes off them
=================================================  ==========================================

The compliance report measures all three on the routed database.
