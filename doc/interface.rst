NLIC interface
==============

This document gives what is seen at the ports and in the registers of ``nlic``,
fully enough to verify the block from. The arithmetic is in the NLIC
specification.

Ports
-----

========================  ===  =====  ======  ==================================================
Port                      Dir  Bits   Clock   Function
========================  ===  =====  ======  ==================================================
``clk``                   in   1              Core clock, 150 MHz
``rst_n``                 in   1              Core reset, active low, asynchronous assertion
``comp_valid``            in   1      clk     Composite sample offered
``comp_ready``            out  1      clk     Composite sample accepted when both are high
``comp_mark``             in   1      clk     Sample index is a multiple of 2048
``comp_i``, ``comp_q``    in   12     clk     Received composite, signed
``decC_valid``            in   1      clk     Decision offered, carrier C = 0 to 3
``decC_ready``            out  1      clk     Decision accepted when both are high
``decC_symbol``           in   5      clk     Symbol code
``decC_phase``            in   17     clk     Symbol centre, 1/64 sample modulo 2048 samples
``clean_valid``           out  1      clk     Cleaned sample offered
``clean_ready``           in   1      clk     Cleaned sample taken when both are high
``clean_i``, ``clean_q``  out  12     clk     Cleaned composite, signed
``hclk``                  in   1              AHB-Lite clock, 50 MHz, asynchronous to ``clk``
``hresetn``               in   1      hclk    AHB-Lite reset, active low, released on ``hclk``
``ahb_hsel``              in   1      hclk    Slave select
``ahb_haddr``             in   12     hclk    Byte address
``ahb_htrans``            in   2      hclk    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``            in   1      hclk    Write
``ahb_hsize``             in   3      hclk    Transfer size, only word (2) is served
``ahb_hwdata``            in   32     hclk    Write data
``ahb_hready``            in   1      hclk    Previous transfer done
``ahb_hreadyout``         out  1      hclk    Transfer done
``ahb_hrdata``            out  32     hclk    Read data
``ahb_hresp``             out  1      hclk    ERROR when high
``scan_en``               in   1              Scan shift enable
``test_mode``             in   1              Test mode
``scan_in``               in   8              Scan chain inputs, chain 7 on ``hclk``
``scan_out``              out  8              Scan chain outputs, low in ``func``
========================  ===  =====  ======  ==================================================

Every output comes straight from a flip-flop. Every stream input goes straight
into a two-entry skid buffer, so each ready is a flip-flop too. While the core is
in reset every ready and ``clean_valid`` is low.

Pin order
~~~~~~~~~

The composite ports and the four decision streams sit on the south edge, west
to east in this order: ``clean_``, ``comp_``, ``clk`` and ``rst_n``, then
``dec0_`` to ``dec3_``. Inside a group the order is that of the port list above,
bus bits from 0 upwards. AHB-Lite and scan ports sit on the west edge, south to
north, in the order of the port list. South pins are on Metal4 and west pins on
Metal3.

Streams
-------

The three streams follow the usual valid/ready rules: a transfer happens in a
cycle where both are high, and once valid is high the data and valid hold until
the transfer. The block's ready does not depend on its valid in the same cycle.

* Composite samples are accepted and discarded until the first marker after a
  restart (core reset, a write to ``DELAY`` or the end of a memory test). The first sample accepted with
  ``comp_mark`` high after a restart is block sample 0, the first one processed,
  and ``ALIGNED`` rises in the next cycle.
* Decisions accepted in the cycle of that sample or earlier are discarded, and
  decisions accepted in any later cycle are kept. A carrier enabled by a
  ``CONTROL`` write keeps the decisions accepted after the write has completed on
  the bus.
* A carrier's anchor, the first decision it keeps after an enable or a
  restart, must be centred within 1024 samples of the position being
  regenerated, because positions are compared modulo 2048 samples. An anchor
  further back is taken for a future symbol.
* A carrier's decisions are accepted and discarded while the carrier is
  disabled, and before the marker. Otherwise they go to the history, and
  ``decC_ready`` falls only while the skid buffer is full. That happens while
  the history (256 entries) is full, and for one cycle after decisions are
  accepted in slots 6 and 7 of one period, because the history takes no write
  in slot 7. No accepted decision is lost.
* The cleaned stream starts with the cleaned marked sample once ``D`` + 6 more
  samples have been accepted, and has one sample for each accepted sample after
  that, in order. The last few samples stay in the pipeline until more samples
  arrive.

AHB-Lite slave
--------------

Only word transfers are served. Each NONSEQ or SEQ transfer to a mapped address
with ``ahb_hsize = 2`` is passed to the core and completes with OKAY once the
core has acknowledged it, after a few wait states. IDLE and BUSY transfers get a
zero-wait OKAY. The two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) with no effect is given to a NONSEQ or SEQ
transfer when

* its address is not mapped, or lies in the coefficient range above tap ``M-1``,
* its size is not a word,
* core-ready is low (the core is in reset or left it less than 24 ``clk``
  cycles before, or has not yet seen the request of an earlier transfer fall),
* it writes ``CONTROL`` or ``DELAY`` while a memory test runs. This ERROR comes
  after the wait states, once the core has answered.

A transfer that is passed to the core raises the request at the ``hclk`` edge
that ends the first cycle of its data phase. It is later while the slave waits
for the acknowledge of an earlier transfer to fall, or for its synchronizers
to refill after ``hresetn``. The request crosses to ``clk`` through two
flip-flops, and a register write reaches its register at the third ``clk``
edge after that ``hclk`` edge, when the request rises clear of a ``clk`` edge.

Writes to read-only registers are ignored and complete with OKAY. Address bits
1 and 0 are ignored. Bits outside a register's fields read as 0 and are to be
written as 0. Release 1.1 keeps release 1.0's ``ID``, so software tells
them apart by writing a boost field of ``STEP`` and reading it back. Release
2.1 has its own ``ID`` and the memory test registers, and release 2.2 its own
``ID`` and ``SAT``.

Registers
---------

=========  =================  ====  ===========  ==========================================
Address    Name               Type  Reset        Fields
=========  =================  ====  ===========  ==========================================
0x000      ``ID``             RO    0x4E4C0003   Block identifier (0x4E4C0002 in
                                                 release 2.1, 0x4E4C0001 before)
0x004      ``CONFIG``         RO    M            [2:0] ``MEMORY_TAPS``
0x008      ``CONTROL``        RW    0            [3:0] ``EN`` carrier enable,
                                                 [7:4] ``TRACK`` tracking enable,
                                                 [8] ``ADAPT`` adaptation on
0x00C      ``STATUS``         RO    0            [3:0] ``WAIT``, [7:4] ``LOST``,
                                                 [11:8] ``FULL``, [12] ``ALIGNED``,
                                                 [13] ``FILLED``, [14] ``MARK_ERR``
                                                 (write 1 to clear), [15] ``SAT``
                                                 (write 1 to clear, release 2.2)
0x010      ``STEP``           RW    0x0CA8       [3:0] ``MU_1``, [7:4] ``MU_3``,
                                                 [11:8] ``MU_5``, [15:12] ``BOOST_3``,
                                                 [19:16] ``BOOST_5`` (release 1.1; 1.0
                                                 ignores and reads 0 in these bits)
0x014      ``DELAY``          RW    600          [9:0] ``D``, composite delay in samples,
                                                 writes clamped to 16 to 1000
0x018      ``TIMEOUT``        RW    0            [15:0] periods before a carrier is lost
0x01C      ``LOOP``           RW    0x1810       [4:0] ``KP``, [12:8] ``KI``
0x020      ``SAMPLES``        RO    0            Composite samples processed since restart
0x024      ``CLEANED``        RO    0            Cleaned samples sent since restart
0x028      ``MBIST_CONTROL``  RW    0            [0] ``START``, write 1 to start a
                                                 memory test, reads 0
0x02C      ``MBIST_STATUS``   RO    0            [0] ``BUSY``, [1] ``DONE``,
                                                 [2] ``REFUSED``, [8:3] ``FAIL``
                                                 per macro, [16:9] first failing
                                                 address, [19:17] first failing
                                                 macro
0x040+16C  ``FREQ_C``         RW    0            [31:0] NCO increment per sample
0x044+16C  ``RATE_C``         RW    0            [15:0] symbol rate over sample rate, times 2^16
0x048+16C  ``PERIOD_C``       RW    0            [13:0] symbol period, 1/64 sample
0x04C+16C  ``SHAPE_C``        RW    0x800        [11:0] ``AMP``, [13:12] ``MOD``
0x100+     ``COEF``           RW    see below    Coefficient ``a(k,m)``, 18 bits, sign-extended
=========  =================  ====  ===========  ==========================================

The coefficient of order index ``o`` (0, 1, 2 for orders 1, 3, 5) and tap ``m``
has its real part at ``0x100 + 32 m + 8 o`` and its imaginary part 4 bytes
higher. Offsets 0x18 and 0x1C of each tap's 32 bytes are not mapped. At reset
the real part of ``a(1,0)`` is 32768 and all others are 0.

Status bits
~~~~~~~~~~~

* ``WAIT[c]`` shows, from slot 1 of each period, whether that period waits for
  carrier ``c``: a composite sample waits, the output buffer has room and
  carrier ``c``, enabled and not lost, does not have its window in place.
* ``LOST[c]`` is set when carrier ``c`` times out (NLIC specification, Carrier
  loss), and cleared by disabling it.
* ``FULL[c]`` is high while carrier ``c``'s history holds 256 entries.
* ``ALIGNED`` is high once the marker has been seen since the last restart.
* ``FILLED`` is high once ``D`` samples have been written since the marker.
* ``MARK_ERR`` is set by a marker on a sample whose index is not 0.
* ``SAT`` is set by a coefficient update whose add saturates the real or
  imaginary part of any coefficient (NLIC specification, Saturation flag). It
  reads 1 from the second ``clk`` cycle after that add. Writing 1 to bit 15
  clears it, whatever bit 14 holds, and writing 0 there leaves it. It holds
  through restarts.

Memory test
~~~~~~~~~~~

The memory test checks the six SRAMs with March C- in about 39 us (NLIC
specification, Memory built-in self-test). Software stops the block, starts
the test, waits for it and restarts the stream:

1. Write ``CONTROL`` to 0. Cleaned samples already in the output buffer can
   still be taken.
2. Write 1 to ``MBIST_CONTROL``.
3. Read ``MBIST_STATUS`` until ``DONE`` is 1. ``FAIL`` 0 means every macro
   passed.
4. Write ``CONTROL`` back. The stream resumes at the next marker and the
   output ``D`` + 6 samples after it, as after a ``DELAY`` write.

* ``BUSY`` is high while a test runs, 5,125 to 5,133 ``clk`` cycles from the
  start. Software that reads ``MBIST_STATUS`` back to back sees ``DONE`` at
  most 5,200 ``clk`` cycles (39.1 us) after its start write has completed.
* ``DONE`` is set when a test ends.
* ``REFUSED`` is set by a start while ``CONTROL`` is not 0 or a test runs.
  The start has no other effect.
* ``FAIL`` has one bit per macro: bit 3 for the delay line's bank 0, bit 4 for
  bank 1, bits 5 to 8 for the histories of carriers 0 to 3.
* The first failing address and macro (code 0 to 5 in the order of ``FAIL``)
  are those of the test's first failing compare, 0 while none has failed.
* An accepted start clears ``DONE``, ``REFUSED`` and the fail fields, and so
  does a core reset. Otherwise they hold.

Where requests meet
-------------------

===================================  ============================================================
Case                                 Outcome
===================================  ============================================================
Coefficient access against a         Accesses are made in slot 3 of any period, frame or not, so
pending update                       they never wait for traffic. An access is made in the first
                                     slot-3 cycle that starts at or after the ``clk`` edge at
                                     which a register write would reach its register. An update
                                     issued after a write is added to the written value. A read
                                     returns the value after every update issued before the
                                     access slot.
Coefficient access wait              At most 8 ``clk`` cycles from the request reaching the core
Decision write against the history   Writes wait for a slot other than 7, and no accepted
read slot                            decision is lost (``decC_ready`` under Streams).
Write to ``STEP`` while adapting     Orders 1, 3 and 5 take their step from ``STEP`` as held in
                                     slot 6, slot 7 and the next period's slot 0, every tap
                                     alike, so one sample's orders can straddle the write,
                                     order 1 first.
Write to ``DELAY`` while streaming   A restart. Frames go on under the old delay until the
                                     first period that begins after the cycle in which the core
                                     takes the write and starts no frame, and the restart is
                                     made in slot 2 of that period. At most two frames start
                                     after that cycle (three when it is slot 7), and none while
                                     the output buffer is full. Each runs on whatever sample the
                                     composite skid buffer holds as it starts, one accepted
                                     after the write included. A sample still in the buffer at
                                     the restart is dropped. The stream then waits for the next
                                     marker and the output restarts ``D`` + 6 samples after it.
                                     Coefficients stay.
Write to ``CONTROL.EN`` while        Takes effect at the next period boundary. A carrier's
streaming                            contribution to sample ``n`` follows its enable in frame
                                     ``n + D``.
Memory test start while ``CONTROL``  ``REFUSED`` is set, with no other effect. The write
is not 0, or while a test runs       completes with OKAY.
Write to ``CONTROL`` or ``DELAY``    ERROR, after the core has answered, and no effect.
during a test
Other register writes, register      Served as when no test runs. Coefficient accesses
reads and coefficient accesses       still take slot 3 of a period.
during a test
Composite and decision transfers     Accepted and dropped. The readies stay high.
during a test
Output during a test                 No frame runs, so nothing new enters the output
                                     buffer. A sample already offered on ``clean_valid``
                                     holds until it is taken, and the rest of the buffer
                                     follows as usual.
End of a test                        The restart that a ``DELAY`` write makes, with every
                                     carrier's history empty. ``SAMPLES`` and ``CLEANED``
                                     read 0. The stream then waits for the next marker and
                                     the output restarts ``D`` + 6 samples after it.
                                     Coefficients and registers keep their values. A
                                     transfer in the first cycle after ``BUSY`` falls is
                                     taken as after any restart.
Saturation and a ``SAT`` clear in    ``SAT`` stays set, and the clear has no effect on it
the same cycle                       in that cycle.
Marker error and a ``MARK_ERR``      ``MARK_ERR`` stays set. The clear acts in the cycle after
clear in the same cycle              the core serves the write.
Coefficient write over the bus       Never sets ``SAT``, even at a limit. An update that
                                     later saturates the written value sets it.
``STATUS`` write of 0x8000, 0x4000   0x8000 clears ``SAT`` alone, 0x4000 ``MARK_ERR``
or 0xC000                            alone, 0xC000 both. Bits 0 to 13 are ignored.
Restart (``DELAY`` write or the end  ``SAT`` keeps its value.
of a memory test)
Both resets together                 Both sides reset. A transfer in the first fifteen ``hclk``
                                     cycles after ``hresetn`` waits for core-ready, and a later
                                     one gets ERROR while core-ready is low.
===================================  ============================================================

Resets
------

A core reset (``rst_n``) alone, with the AHB side running:

* Every ready and ``clean_valid`` falls within two ``clk`` cycles of assertion
  and stays low until the reset synchronizer releases. When ``rst_n`` rises
  clear of a ``clk`` edge, the core leaves reset at the second ``clk`` edge
  after it and the readies rise at the third, so a transfer offered through
  the release is taken at the fourth. The cycle that follows that second edge
  is slot 0 of a period (NLIC specification, Sample frame), and the slot
  counter runs on freely from there, through restarts and memory tests.
  Registers, coefficients, counters and the pipeline return to their reset
  values (``SAT`` to 0), and the block then waits for a marker.
* Core-ready falls. A NONSEQ or SEQ transfer whose acknowledge has not been seen
  by the slave ends with ERROR and no effect, and so does every transfer until
  core-ready is high again. A transfer whose acknowledge was seen ends with OKAY,
  and a read returns the data read before the reset, since the read-data register
  has no reset.
* The first access after ``rst_n`` is released gets ERROR until core-ready has
  crossed. Core-ready stays low for 24 ``clk`` cycles after the core has left
  reset, so that the slave sees even a short core reset and drops a request
  that it raised on its old copy of core-ready, at any ``hclk`` period of at
  most five ``clk`` periods. Core-ready then rises once the core has seen the
  request low, and crosses in at most three ``hclk`` cycles.
* A memory test in progress ends at once. The SRAMs return to the datapath,
  and ``MBIST_STATUS`` reads 0.

An AHB reset (``hresetn``) alone, with the core streaming:

* The core keeps streaming and its registers, ``SAT`` included, keep their
  values, except for the effect of a write that was in flight. A memory test in progress runs on to
  its end. That write is made in full, with its own
  address and data, or not at all, because the payload registers have no reset.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY during the reset. A NONSEQ
  transfer in the first cycle after release is accepted, and held in wait states
  until the core has dropped the acknowledge of any earlier transfer, then made
  as usual.
