.. ----------------------------------------------------------------------
.. specification.rst    Orbetello-TRU block specification
.. ----------------------------------------------------------------------

==========================================
Orbetello-TRU tone recovery unit (``tru``)
==========================================

1. Function
===========

The block recovers the remote-LO tone that is carried on the X lanes of one
wavelength, tracks its frequency offset and phase noise in a
proportional-integral loop, and removes the tracked phase from all four lanes
after a delay line that matches the loop's group delay. It takes four ADC
lanes of four 8-bit samples per cycle, aligns them, and delivers one 128-bit
word per core cycle to the downstream equalizer. The equalizer returns a 12-bit
residual phase error, which the block adds to the integral path of its loop.

The block is one flat level, ``tru``, in ASAP7 at a core clock of 1.125 GHz.
Ports and registers are specified in the Orbetello-TRU interface document.

1.1 Data format
---------------

Every word carries 16 signed 8-bit samples in two's complement. Lane *k*
occupies bits [32k+31:32k] and sample *s* of a lane occupies bits [8s+7:8s]
of the lane, where sample 0 is the oldest. The format is the same at the lane
inputs and at ``eq_data``. The lanes are assigned as follows.

====  =========  ================
Lane  Signal     Polarization
====  =========  ================
0     X-I        X, in phase
1     X-Q        X, quadrature
2     Y-I        Y, in phase
3     Y-Q        Y, quadrature
====  =========  ================

Phases are 24-bit unsigned numbers in units of 2^-24 turn and wrap modulo
2^24. Frequencies are 24-bit two's complement numbers in units of 2^-24 turn
per sample, unless stated per cycle. The phase error ``e`` and the residual
``r`` are 12-bit two's complement numbers in units of 2^-12 turn.

1.2 Units
---------

The units are listed below in data-flow order with their latency in core
cycles. Cycle 0 is the cycle in which a word is held in the deskew output
register.

==================  ======================  =======  =============================================
Unit                Module                  Cycles   Output register
==================  ======================  =======  =============================================
Lane capture        ``tru_lane_capture``    1 lane   capture register at the pins
Elastic buffer      ``tru_elastic_buffer``  3 to 4   read register (deskew tap 0)
Deskew              ``tru_deskew``          1 + tap  deskew output register, cycle 0
NCO mixer           ``tru_mixer``           2        complex products, cycle 2
Decimating sum      ``tru_decimator``       2        complex sum, cycle 4
Phase detector      ``tru_phase_detector``  6        phase error ``e`` and ``present``, cycle 10
Loop filter         ``tru_loop_filter``     2        proportional term and integral, cycle 12
NCO                 ``tru_nco``             1        tone phase and frequency, cycle 13
Mixer phasor table  ``tru_phasor``          2        mixer phasor, cycle 15
Delay line          ``tru_delay_line``      d        line output register, cycle 1 + d
Derotator           ``tru_derotator``       4        ``eq_data``, cycle 5 + d
==================  ======================  =======  =============================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has the clocks in the next table. Each one passes through a
``tru_clock_mux`` at its entry, which selects ``test_clk`` while ``test_mode``
is high.

==============================  ==========  ==================================================
Clock                           Period      Source and relation
==============================  ==========  ==================================================
``clk_core``                    888.9 ps    Core PLL; every unit except lane capture and AXI
``clk_axi``                     1,777.8 ps  Synchronous to ``clk_core``, 2:1, rising edges aligned
``lane_clk0`` to ``lane_clk3``  888.9 ps    Forwarded by each ADC slice, asynchronous
``test_clk``                    10 ns       Scan shift only
==============================  ==========  ==================================================

Paths between ``clk_core`` and ``clk_axi`` are synchronous and are timed over
one core period in each direction. Each lane clock crosses into ``clk_core``
only through the elastic buffer's Gray pointers, its read data, its sticky
overflow flag, the lane reset synchronizer and acknowledge, and the
clock-present toggle.

2.2 Resets
----------

Both resets are synchronous and active low. ``rst_core_n`` is timed against
``clk_core`` and ``axi_aresetn`` against ``clk_axi``.

``rst_core_n`` reaches the core through a tree of two register stages. The
first register (``reset_pin_n``) is placed beside the pin on the west edge.
Every unit with a reset takes it from a second-stage register of its own,
which is placed with the unit. Only the net of ``reset_pin_n`` crosses the
die, from a register and with a whole cycle, and no net from the pin does. The second stage holds the registers in the next table,
each loaded from ``reset_pin_n``. The mixer, the decimating sum, the phase
detector and the two phasor generators have no reset.

=========================  ====================================================
Second-stage register      Resets
=========================  ====================================================
``reset_deskew_n``         Deskew, training and its comparators
``reset_nco_n``            NCO
``reset_loop_filter_n``    Loop filter and loop hold
``reset_bandwidth_n``      Bandwidth select
``reset_residual_n``       Residual input
``reset_delay_line_n``     Delay line
``reset_derotator_n``      Derotator and ``eq_valid``
``reset_registers_n``      Register file
``reset_buffer_n``         Core side of elastic buffer *k*, one in each
                           ``g_lane[k]`` for k = 0 to 3
``lane_reset_n``           Reset synchronizer of every lane
``units_in_reset``         AXI interface, high while the units are in reset
=========================  ====================================================

In the rest of this section, edge 0 is the first ``clk_core`` edge that
samples ``rst_core_n`` low and edge *L* the first that samples it high again,
so the reset lasts *L* cycles. ``reset_pin_n`` is low in cycles 0 to L - 1
and every second-stage register in cycles 1 to L. Every core register with a
reset therefore takes its reset value at edges 2 to L + 1 and leaves reset at
edge L + 2, so all core units leave reset in the same cycle.
``units_in_reset`` is high in exactly the cycles in which the units' resets
are low. The AXI interface refuses transfers while ``rst_core_n`` is low or
``units_in_reset`` is high, so it takes no address or data at any ``clk_axi``
edge from 0 to L + 1. It samples the pin itself because it decides its ready
one ``clk_axi`` cycle ahead of the handshake, and it lies beside the pin.

Each lane domain samples ``lane_reset_n`` through a two-flop synchronizer
(``tru_sync``) and resets its capture stage and write pointer. Each lane
returns an acknowledge, the lane's in-reset flag, through a synchronizer in
the core domain. A lane reset acts only while its lane clock runs, so the lane
clocks must run for the whole of ``rst_core_n``.

``axi_aresetn`` has no tree. The AXI interface is placed beside the west pins
and its registers take the pin directly, within half a ``clk_axi`` period.
One ``clk_axi`` register of it (``reset_held_n``) passes it to the register
file, which registers it once more on ``clk_core`` before it clears the
request handshake.

The latency from each reset pin to each domain is given below. A domain of
latency *n* takes its reset at edges n to L - 1 + n, counted as above for
that reset's clock. A lane domain takes its reset at the second lane edge
that samples ``lane_reset_n`` low, which is low from cycle 1.

===============  ==========================================  ===========================================
Reset            Domain                                      Latency
===============  ==========================================  ===========================================
``rst_core_n``   Core units and register file                2 core cycles
``rst_core_n``   AXI interface, refusal of transfers         0, ending 2 core cycles after the pin
``rst_core_n``   Lane capture and write pointer              1 core cycle, then 2 lane edges
``axi_aresetn``  AXI interface                               0
``axi_aresetn``  Register file request handshake             2 core cycles
===============  ==========================================  ===========================================

While a unit is in reset:

* every configuration register returns to its reset value and every status
  bit clears;
* the AXI interface takes no address or data, and a transfer already
  accepted completes with SLVERR;
* ``eq_phase_err`` and ``eq_phase_err_valid`` are ignored;
* ``eq_valid`` is low.

The ports see the core reset as follows. A ``clk_axi`` edge is a ``clk_core``
edge of either parity, since the clocks are aligned.

* ``eq_valid`` may still be high in cycles 0 and 1 and is low from cycle 2.
  It rises again only after the buffers have started and the delay line has
  refilled (section 6).
* ``eq_phase_err`` sampled at edge 0 or later has no lasting effect. Samples
  at edges 2 to L + 1 are dropped, the integral is reset after samples at
  edges 0 and 1, and after the reset the loop holds (section 4.7), so the
  residual is used again only when ``hold`` falls.
* The AXI interface can still take an address or data at the last
  ``clk_axi`` edge before edge 0. Its ready is then high until the next
  ``clk_axi`` edge, so the last handshake is at edge 0 or 1, before the units
  take their reset at edge 2. No address or data is taken at ``clk_axi`` edges
  0 to L + 1, so no ``awready``, ``wready`` or ``arready`` is seen high at a
  ``clk_axi`` edge from edge 2 to edge L + 3.
  The missing half of a write that was started before the reset is taken
  after it, and that write completes with SLVERR.
* A transfer completes with OKAY only if the interface saw the register
  file's acknowledge at a ``clk_axi`` edge before edge 0, and with SLVERR
  otherwise. In either case every register holds its reset value after the
  reset.
* The interface starts transfers again from the first ``clk_axi`` edge at
  or after edge L + 2. A request held through the reset, with the interface
  free, gets its ready after that edge and completes at edge L + 4 or L + 5.
  An access presented in the first ``clk_axi`` cycle after edge L is accepted
  with the normal timing of the Orbetello-TRU interface document, section 2.

After the reset each elastic buffer starts on its own (section 3.2), and
``eq_valid`` rises once the delay line has refilled (section 6).

``axi_aresetn`` resets only the AXI handshake logic in ``tru_axi_slave`` and
the request handshake in ``tru_registers``. While it is low the core keeps
running with its configuration, every AXI ready and valid output is low, and no
transfer is accepted. A write that reached the register file before
``axi_aresetn`` was sampled low takes effect and its response is lost. A write
or read that had not reached the register file is dropped. Software must
treat a write interrupted by ``axi_aresetn`` as of unknown outcome. An access
in the first ``clk_axi`` cycle after ``axi_aresetn`` ends is accepted
normally. The interface adds its own input registers, so ``s_axi_awready``
and ``s_axi_arready`` are first raised two ``clk_axi`` cycles after a request
is presented.

Each reset must be held low for at least 16 cycles of its own clock. The
register tree passes a reset at its full length and adds only latency, so the
length is set by what the reset must clear:

* the lane acknowledge, which must be loaded by the buffers before they leave
  reset. ``lane_reset_n`` falls after edge 1 and reaches the lane within the
  crossing bound of 500 ps. The lane synchronizer takes it at the next lane
  edge, or one lane edge later if its first stage goes metastable, and
  passes it one lane cycle later. The in-reset flag follows one lane cycle
  after that, and the acknowledge synchronizer adds the crossing, two core
  cycles and one more for a metastable first stage. The acknowledge is
  therefore high by edge 9 and is loaded at edge 10, which needs L of at
  least 9;
* the lane capture, write pointer, overflow flag and clock-present count,
  which need one lane edge each;
* the AXI request handshake, which returns to idle within four core cycles
  of the first ``clk_axi`` edge that sees ``core_in_reset``.

Sixteen cycles cover all of these with a margin of seven cycles, and the
clock-present detector restarts its window of 64 cycles. For ``axi_aresetn``
the length covers the registered AXI inputs and outputs and the request
handshake, which takes at most four core cycles to return to idle once the
register file sees the reset.

2.3 Modes
---------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are held at
0. In ``shift``, ``test_mode`` is held at 1, every clock is taken from
``test_clk`` at 100 MHz and ``scan_en`` is free, so that scan shift and capture
paths are timed. The design has full scan in 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), which the flow inserts and stitches by location. No two
chains differ in length by more than one flop, and every chain starts and ends
on a ``clk_core`` flop. A chain changes clock tree only through a lockup latch
and never ends on a synchronizer's first stage.

Clock gates sit on the register file, the training comparators, the variance
accumulator and the derotator pipeline. Each gate's enable includes its
domain's reset, so a gated register sees the reset. ``eq_valid``, the sticky
status bits and the state machines are never behind a gate.

3. Lane capture, elastic buffers and deskew
===========================================

3.1 Lane capture
----------------

Each lane registers its 32 data bits at the pins on its lane clock and writes
them into its elastic buffer one lane cycle later. Data is taken against the
lane clock at the pin, with an input delay of 120 ps minimum and 400 ps
maximum. The lane domain holds its write pointer at zero while its
synchronized reset is low, and writes one word every lane cycle otherwise.

The lane's synchronized reset (``lane_rst_n``) is ``rst_core_n`` after two
core registers (``reset_pin_n`` and ``lane_reset_n``) and two lane registers,
and the lane's in-reset flag follows one lane cycle later. The first word is
written at the first lane edge with ``lane_rst_n`` high. A four-bit counter
in each lane domain, cleared by the lane reset, runs on the lane clock, and
its bit 3 (the lane clock divided by 16) crosses into the core through a
synchronizer. The core reports the lane clock as present
(``STATUS.CLK_PRESENT``) in cycle *n* when that bit changed in one of the
cycles n - 64 to n - 1.

``STATUS.CLK_PRESENT`` is cleared with the core units at edge 2 and first
reads 1 in cycle L + 13 at the earliest and L + 15 at the latest, with edge
*L* as in section 2.2. ``lane_reset_n`` rises at edge L + 1, and the lane
synchronizer takes it at the first lane edge that it reaches. The count
leaves reset one lane edge later, and bit 3 rises eight lane edges after
that. The toggle synchronizer takes bit 3 at the first core edge that it
reaches, and ``CLK_PRESENT`` is set two core edges later. Each of the two
synchronizers loses at most one edge to its crossing delay (at most 500 ps)
or to a metastable first stage, since both fall within one clock period.
L + 13 is reached when neither loses an edge, L + 15 when both do, which
needs crossing delays that add up to more than a period, and a lane edge
that coincides with a core edge gives L + 14. In a netlist the skew of the
two trees (up to 160 ps) can move the earliest to L + 12 where both
crossings are shorter than that skew.

3.2 Elastic buffer
------------------

Each buffer holds 8 words of 32 bits. The write pointer (lane domain) and the
read pointer (core domain) are 4-bit Gray counts, and each crosses into the
other domain through four ``tru_sync`` synchronizers. The lane domain uses
the read pointer only to detect overflow.

A buffer starts reading when all of the following hold:

* the core has seen the lane's reset acknowledge during the last core reset,
  and has seen it released since;
* the write pointer seen through the synchronizer is at least two entries
  ahead of the read pointer.

The start condition is judged on the acknowledge kept from the last cycle of
the buffer's own reset, which is the same as seeing it during the reset when
the reset meets its minimum length (section 2.2). The fill is the
synchronized write pointer less the read pointer, modulo 16. In the first cycle *c* after the reset in
which the condition holds, the first read is made, and ``started`` and the
first word appear in cycle c + 1. From then on the buffer reads one word every
core cycle into its read register, which is tap 0 of the deskew, even after
an underflow. Until the first read the read register keeps the value that it
held when the core reset began. The fill seen by the core settles at 2
entries. Counted before the read of the same edge, the buffer holds 4 words
at the start (3 after the read), and half a lane period of phase wander keeps
it at 3 to 5. The lane sees a fill of 5 against an overflow at 8.

The binary pointers are kept 8 ahead of their Gray counts, so that synthesis
can't merge a Gray bit with a binary bit and remove the launch register of a
pointer bit.

Overflow is flagged when the lane writes into a full buffer (the write pointer
is eight entries ahead of the synchronized read pointer). Underflow is flagged
when the core must read and the synchronized write pointer equals the read
pointer. Both flags are sticky until the next core reset, and either one
drops ``eq_valid``. An overflow or underflow on lane 0 or 1 also holds the
loop. The lane-domain overflow flag crosses into the core through a
synchronizer.

3.3 Deskew
----------

Each lane passes through a chain of 15 taps (0 to 14), one core cycle apart,
and the deskew output register takes the selected tap of each lane. Lane 0 is
the reference and always uses tap 7. After reset every lane uses tap 7. With
each lane up to 3 cycles early or late, two lanes can be 6 cycles apart, and
the buffers' independent starts add up to one more, so the range of 0 to 14
covers every case.

3.4 Training
------------

During training the ADC slices send PRBS-7 (x^7 + x^6 + 1) on every lane,
with 32 consecutive bits per lane word, least significant bit first, and every
slice sends the same sequence in the same cycle. The sequence is generated by
the register ``p`` with ``b = p[6] ^ p[5]`` and ``p = {p[5:0], b}``, and ``b``
is the next bit.

Training starts when software sets ``CTRL.TRAIN``. Let *s* be the first
cycle in which the deskew sees it set after a cycle with it clear. The
training status clears from cycle s + 1, and comparisons run in cycles
s + 1 to s + 1,024. In each of them, for each of lanes 1 to 3 that is neither
aligned nor failed, 15 comparators test each tap of the lane against tap 7 of
lane 0, and the results are registered and judged in the next cycle. A lane
is aligned when exactly one tap matches, and the same tap, in 8 consecutive
comparisons. If the comparisons of cycles n - 7 to n qualify, the lane is
aligned and its tap changes in cycle n + 2, and the deskew output uses the
new tap from cycle n + 3. The earliest alignment is in cycle s + 10. A lane
still pending after the comparison of cycle s + 1,024 is failed in cycle
s + 1,026 and keeps its previous tap. Training is done when every lane is
aligned or failed. ``STATUS.TRAIN_DONE`` is set in the cycle of the last
lane's status and ``EVENTS.TRAIN_ENDED`` in the next cycle. Only
``rst_core_n`` returns the taps to 7.

Clearing ``CTRL.TRAIN`` before training is done stops the comparisons. The
deskew sees ``CTRL.TRAIN`` in the cycle in which the register holds it, and a
comparison judged in a cycle with it clear aligns no lane. Lanes already
aligned keep their taps, the others are neither aligned nor failed, and
training is not done.

Two windows of a PRBS-7 sequence that are 32 to 448 bits apart are never
equal, since none of those offsets is a multiple of 127, so a single match is
unambiguous.

Training holds the loop and ``eq_valid`` low for as long as ``CTRL.TRAIN`` is
set, including after training is done. Software must stop the ADC pattern and
then clear ``CTRL.TRAIN``. The loop pipeline then flushes and the delay line
refills before the loop and ``eq_valid`` are released (sections 4.7 and 6).
Writing 1 to ``CTRL.TRAIN`` while it is already set has no effect.

4. Phase loop
=============

4.1 NCO
-------

The NCO keeps two accumulators. The tone accumulator drives the mixer and
advances by four times the full frequency word and the proportional term in
each cycle. The tracked-phase accumulator advances by four times the integral
frequency and the proportional term, so it holds only the tracked offset and
phase noise, without the seed.

With ``seed`` from the register file, ``integral`` (32 bits) and
``proportional`` (24 bits) from the loop filter, let ``I = integral[31:8]``
and let the tracked advance be ``a = 4*I + proportional`` (24 bits, per
cycle, signed). The NCO registers take the following values at every clock
edge, from the register values before the edge. Sums are modulo 2^24 except
for the 32-bit filter.

========================  ==================================================
Register                  Next value
========================  ==================================================
``frequency``             ``seed + I``
``tone_phase``            ``tone_phase + 4*(seed + I) + proportional``
``tracked_phase``         ``tracked_phase + a``
``advance_filtered``      ``advance_filtered + (((a << 8) - advance_filtered) >>> 10)``
========================  ==================================================

``advance_filtered`` is 32 bits signed, with 24 integer and 8 fraction bits,
and its upper 24 bits are the filtered advance ``A``. The difference
``(a << 8) - advance_filtered`` is formed without wrapping, and the new value
always fits in 32 bits. The tone accumulator adds ``4*seed``, ``4*I`` and the
proportional term to the phase in a single 24-bit add-and-wrap, closed in one
cycle. Every NCO register resets to 0.

4.2 Mixer phasor table and mixer
--------------------------------

The mixer phasor table is an instance of ``tru_phasor`` with an 8-bit output
and a 6-bit index. In its first cycle it forms the phase of sample *s* as
``tone_phase + s*frequency`` (s = 0 to 3), using the two registers of one
cycle, and keeps the upper 8 bits. In its second cycle it reads the quarter-wave
table and registers ``c_s`` and ``s_s``.

The table ``Q8[i] = round(127*cos((i + 0.5)*pi/128))`` for i = 0 to 63 gives
magnitudes from 127 down to 2. For the phase bits ``q = p[23:22]`` and
``i = p[21:16]``, with ``j = 63 - i``, the phasor is chosen as follows.

===  =============  =============
q    cosine         sine
===  =============  =============
0    ``Q8[i]``      ``Q8[j]``
1    ``-Q8[j]``     ``Q8[i]``
2    ``-Q8[i]``     ``-Q8[j]``
3    ``Q8[j]``      ``-Q8[i]``
===  =============  =============

The mixer multiplies each X sample by the conjugate of its phasor. With
``I`` from lane 0 and ``Q`` from lane 1, in its first cycle it registers the
four 16-bit products ``I*c``, ``Q*s``, ``Q*c`` and ``I*s`` of each sample, and
in its second cycle the 17-bit sums ``re = I*c + Q*s`` and ``im = Q*c - I*s``.

4.3 Decimating sum
------------------

The decimating sum adds the four mixed samples in two registered levels: the
18-bit pair sums ``0 + 1`` and ``2 + 3``, then their 19-bit total ``x + jy``.

4.4 Phase detector
------------------

The phase detector is a vectoring CORDIC of 11 iterations on 21-bit signed
``x`` and ``y`` and a 14-bit angle ``z`` in units of 2^-14 turn.

1. Quadrant step: if ``x >= 0``, then ``(x, y, z) = (x, y, 0)``. Otherwise, if
   ``y >= 0``, then ``(x, y, z) = (y, -x, 4096)``, else
   ``(x, y, z) = (-y, x, -4096)``.
2. Iteration i = 0 to 9: if ``y >= 0``, then ``x += y >>> i``,
   ``y -= x >>> i`` and ``z += A[i]``; otherwise ``x -= y >>> i``,
   ``y += x >>> i`` and ``z -= A[i]``. Both updates use the values from
   before the iteration.
3. Iteration 10 updates only the angle: ``z += 3`` if ``y >= 0``, else
   ``z -= 3``.
4. ``e = (z + 2) >>> 2``, taken as 12 bits.

The angles are ``A = 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5`` and 3,
which is ``round(atan(2^-i)/(2*pi)*16384)``. ``e`` is the phase of the tone
less the phase of the NCO.

With ``e`` the detector registers the tone flag ``present``. It is set
when ``e`` differs from the error of the cycle before by -1,024 to 1,024
(modulo 4,096), so that the phase moved by a quarter turn or less, and
``x`` after iteration 8 is at least 8,192. That ``x`` is the magnitude of
``x + jy`` times the CORDIC gain of 1.6468. A tone of amplitude *A* LSB on
each X lane gives a magnitude of about ``4 * 127 * A``, so ``x`` after
iteration 8 is about ``837 * A`` and the floor is a tone of about 10 LSB.
The floor rejects a zero input, which gives ``x = 0`` and a constant
``e = 1,136``, and a constant offset of less than about 10 LSB on the X
lanes, which is otherwise a tone at 0 Hz. A tracked tone moves the
phase by far less than a quarter turn in a cycle, while the phase of noise
without a tone is uniform, so noise alone sets ``present`` in half the
cycles.

The detector takes six cycles, with its iterations registered as follows.

=====  ====================================================
Cycle  Steps
=====  ====================================================
1      Quadrant step, iterations 0 and 1
2      Iterations 2 and 3
3      Iterations 4 and 5
4      Iterations 6 and 7
5      Iteration 8
6      Iterations 9 and 10, rounding to ``e``, and ``present``
=====  ====================================================

Without iteration 10 every angle is an even sum whose values nearest zero are
-4 and 4, so ``e`` could never be 0 and a loop at rest would always be pushed.
The last angle makes ``z`` odd, with -1 and 1 both rounding to ``e = 0``.

4.5 Loop filter
---------------

The loop filter has two registered stages. Its gains are shifts from the
bandwidth setting in use: ``kp`` (0 to 15), ``ki`` (0 to 31) and ``kr``
(0 to 31). ``pause`` is high while the loop is paused (section 4.7), and
``b`` is the applied residual of the residual input (section 4.6). In the
first stage, with ``e`` and ``b`` sign-extended to 32 bits:

* ``proportional_1 = pause ? 0 : (e << 12) >>> kp`` (24 bits, per cycle);
* ``error_term_1 = pause ? 0 : (e << 18) >>> ki`` (32 bits);
* ``residual_term_1 = pause ? 0 : (b >>> 1) >>> kr`` (32 bits);
* ``compensation_1``, given below (32 bits).

In the second stage,
``integral = sat32(integral + error_term_1 + residual_term_1 + compensation_1)``
and ``proportional = proportional_1``. The integral saturates at
``2^31 - 1`` and ``-2^31`` and never wraps. ``integral`` resets to 0. With
these scales the proportional gain is ``2^-kp`` and the integral gain is
``2^-ki`` per cycle, both as a phase step per cycle for a phase error. The
residual term is formed with the ``kr`` of the same cycle as ``ki``, so the
first cycle of a new setting uses both new shifts.

The balance is the error at which the integral input balances the
filtered residual, ``-f * 2^(ki - kr)`` with ``f`` counted in LSB of ``e``
(section 4.6). The loop filter forms its negation in every cycle as
``level = (f >>> 16) >>> min(15, max(0, 3 + kr - ki))`` (12 bits), which is
exact for every entry that meets the table rules of section 4.6 (``ki - kr``
of 3 at most), since ``f`` stays within 192 LSB. At setting 0 the balance
is -8 times ``f`` in LSB. ``f`` is taken rather than ``b`` because ``b``
carries 1/16 of every new residual and its noise. The shift is formed for
each table entry and selected with the gains. The registers ``level_kept``
(12 bits) and ``kp_kept`` (4 bits) take ``level`` and ``kp`` at the edge
after every cycle in which ``pause`` is low, and keep their values
otherwise. Both reset to 0. In a cycle in which ``pause`` is low and ``kp``
differs from ``kp_kept``, the first stage registers

``compensation_1 = (((-level_kept << 12) >>> kp_kept) - ((-level_kept << 12) >>> kp)) << 6``

with ``-level_kept`` sign-extended, and 0 in every other cycle.

A change of setting is bumpless. With a residual in force the error stands
at the balance, and a new ``kp`` steps the proportional term of that error
at once. The compensation moves the integral by the opposite step, in the
same cycle as the new proportional term, so that the tracked advance
``4*I + proportional`` (section 4.1) stays the same, to one LSB of ``I``,
for an error equal to the kept balance. The balance follows ``f`` in every
cycle, so it is current after a pull-in, where a mean measured on the
error would lag. The compensation covers every change of
``kp`` in use: an automatic change, a write of ``CTRL.BW_FIXED`` or
``CTRL.BW_SELECT``, and a write of the ``BW_TABLE`` entry in use. A change
made while the loop is paused is compensated in the first cycle in which it
is not, because ``kp_kept`` still holds the ``kp`` of the last cycle before
the pause. Without a residual the balance is 0 and no compensation is made,
and the loop's mean error is then 0 as well. A change of ``ki`` or ``kr``
alone makes no step in the proportional term and is not compensated.

4.6 Residual input
------------------

The residual input limits and filters the equalizer's residual before it
enters the integral path, so that no value or sequence of ``eq_phase_err``,
steps across the whole 12-bit range and gaps in ``eq_phase_err_valid``
included, can move the loop's balance out of the range of the phase error.

``eq_phase_err`` and ``eq_phase_err_valid`` are registered at the pins as
``r`` and ``v``. Behind them, residuals are carried in units of 2^-31 turn,
19 bits below the LSB of ``r``, in the 28-bit signed registers ``t``
(target), ``f`` (filtered residual), ``b`` (applied residual) and ``s``
(step), and in the bit ``u`` (step valid). ``t``, ``f``, ``b`` and ``u``
reset to 0. Within a cycle, let ``m = v and not pause``, let
``c = max(-192, min(192, r))`` and let ``x = m ? c << 19 : t``. At every
clock edge the registers take the values in the next table, computed from
the values of the cycle before the edge, with ``g`` chosen from ``kr`` as
given further below.

========  ===========================================================
Register  Next value
========  ===========================================================
``t``     ``x``
``u``     ``m``
``s``     ``(x - f) >>> g``
``b``     ``f + ((x - f) >>> 4)``
``f``     ``(u and not pause) ? (s is 0 or -1 ? t : f + s) : f``
========  ===========================================================

The difference ``x - f`` is formed in 29 bits, which hold it without
wrapping because both operands lie within ``192 * 2^19``. ``b`` lies between
``f`` and ``x``, so it stays within the limit too. A move of ``f`` takes
``2^-g`` of its distance to the target, and where that step is 0 or -1 (less
than half an LSB from the target) ``f`` lands on the target, so that it
reaches a constant residual exactly. ``b`` adds ``1/16`` of the distance at
once. ``f`` moves only at an edge at which ``u`` is high and ``pause`` is
low, so the filter counts only cycles with a valid residual and the loop not
paused, and a gap in ``eq_phase_err_valid`` stretches its response in time.

A cycle without a valid residual, or with the loop paused, takes no new
target, and ``f`` stops after at most one more move, so ``b`` keeps the
residual in force in the integral path through a gap and no step arises
when residuals return. From the second cycle after the pin register ``v``
falls, ``b`` is constant. The loop filter drops the residual term in a
paused cycle (section 4.5) and forms it again from the kept ``b`` after the
pause.

The residual enters the integral path only, through the term
``(b >>> 1) >>> kr`` of section 4.5. A residual in the pin registers in cycle
*n* changes ``b`` in cycle n + 1, ``residual_term_1`` in cycle n + 2 and the
integral in cycle n + 3, and this latency is not part of the loop budget.
``s`` takes the ``g`` of the cycle in which it is loaded, and ``f`` keeps its
value across a change of setting. A positive residual means that ``eq_data``
still carries a positive rotation.

The filter shift ``g`` follows ``kr`` as the next table gives.

=========  =====
``kr``     ``g``
=========  =====
0 to 11    14
12 to 15   15
16 to 19   16
20 and 21  17
22 to 31   18
=========  =====

At equilibrium ``f = b = t``. A constant residual ``r0`` then leaves
``r0 / (1 + 2^(ki - kr))`` at the equalizer while the loop's share stays
within the limit, which by default means ``|r0| <= 1,728``. Of a larger
residual the loop takes ``192 * 2^(ki - kr)`` (1,536 by default) and the
equalizer keeps the rest. For a residual ``r`` that stays constant within
192 LSB, once ``f`` holds it in a cycle *k* (``f = t = r << 19``), ``b`` is
``r << 19`` from cycle k + 1 on. The residual term formed from it is
``(r << 18) >>> kr`` in every cycle from k + 1 on in which the loop is not
paused, with or without a valid residual, and enters ``residual_term_1``
one cycle later.

The integral input balances at ``e = -b * 2^(ki - kr)``, but it drops the
bits of ``e`` below ``2^(ki - 18)``, and the residual term drops those of
``b`` below ``2^(kr - 18)`` LSB. For ``kr`` of 24 or less, where
``192 * 2^18`` is a multiple of ``2^kr``, the balance therefore lies within

``|e| < 192 * 2^(ki - kr) + max(1, 2^(ki - 18))``

for any residual at all. With the default table this is 1,537 LSB at settings
0 to 3 and 1,540, 1,552, 1,600 and 1,792 at settings 4 to 7, which leaves at
least 255 LSB of the range for noise and transients. 192 is the largest
limit for which the bound at setting 7 stays 64 LSB inside the range. At
227 LSB, for example, the term at setting 7 is -8 and the balance would need
``e`` of 2,048 or more.

The filter and the equalizer form a loop. ``f`` moves towards ``r0 + e``,
while ``e`` follows ``-8 * b`` through the phase loop and reaches the
equalizer's reading ``T`` cycles later, with
``T = d + L + 2^(ki - kp) + 16``. ``T`` counts the delay ``d``, the
equalizer's latency ``L`` (at most 64 cycles, Orbetello-TRU interface
document, section 1.2), the lag of the phase loop behind a ramp and 16 cycles of
pipeline outside the delay line. The loop gain is ``9 * 2^-g`` at low
frequency, eight ninths of it delayed by ``T``, so the phase margin is about
90 degrees less ``8 * T / 2^g`` radians. ``g`` is the smallest shift that
meets ``2^g >= 12 * T`` (about 50 degrees) at ``d = 1,024`` and ``L = 64``.
Without the share of ``1/16`` the filtered residual hunted at setting 7,
where ``e`` moves in steps of 256 LSB in the integral input, and the share
gives the loop the proportional path that settles it. A move changes ``f``
by at most ``384 * 2^-g`` LSB, which also bounds the rate at which the
loop's share of a residual changes.

The next table gives the derivation for each default setting at
``d = 1,024`` and ``L = 64``, with the bound on ``|e|`` from above and the
peak ``|e|`` of the reference model after full-scale steps of 2,047 and
-2,048. The model ran with a tone of amplitude 100 and 2 LSB of noise and an
equalizer that answers 64 cycles late. The last column is the time that
``f`` takes to reach two thirds of the limit (128 LSB) after a full-scale
step.

=======  ==  ==  ==  ==========  ==  =========  =====  ============  ============
Setting  KP  KI  KR  T (cycles)  g   2^g / T    Bound  Peak ``|e|``  128 LSB (us)
=======  ==  ==  ==  ==========  ==  =========  =====  ============  ============
0        5   12  9   1,232       14  13.3       1,537  1,561         16
1        6   14  11  1,360       14  12.0       1,537  1,561         16
2        7   16  13  1,616       15  20.3       1,537  1,560         32
3        8   18  15  2,128       15  15.4       1,537  1,559         32
4        9   20  17  3,152       16  20.8       1,540  1,564         64
5        10  22  19  5,200       16  12.6       1,552  1,571         64
6        11  24  21  9,296       17  14.1       1,600  1,590         128
7        12  26  23  17,488      18  15.0       1,792  1,635         257
=======  ==  ==  ==  ==========  ==  =========  =====  ============  ============

The peaks pass the bound by up to 24 LSB at settings 0 to 5 because the
model's detector noise adds to the balance, and no run slips.

The derivation holds for the default table. For a table written by software,
every entry that can be in use must meet ``kr <= 24``,
``192 * 2^(ki - kr) + max(1, 2^(ki - 18)) <= 1,983`` and
``2^g >= 12 * (DELAY + 80 + 2^(ki - kp))``, with the largest ``DELAY`` that
software writes while the entry can be in use. The block does not check
these rules, so the software that writes ``BW_TABLE`` and ``DELAY`` must. The
equalizer need not ramp its corrections, and a change of setting with a
residual held is bumpless (section 4.5).

4.7 Loop hold and pause
-----------------------

``loop_ok`` is true when lanes 0 and 1 have started, neither has an overflow
or underflow, and ``CTRL.TRAIN`` is clear. ``hold`` is low in cycle *n* only if
``loop_ok`` was true in each of the cycles n - 32 to n - 1, and high
otherwise. The 32 cycles cover the deskew taps and the mixer, sum and
detector pipeline, so that no stale or training word reaches the integral.
The error used in cycle *n* comes from a word held in a buffer's read
register in cycle n - 25 at the earliest (14 deskew taps, the deskew output
register, and 2 mixer, 2 sum and 6 detector cycles), which leaves 7 cycles in
hand.

The tone counts as present in a cycle only when ``present`` (section 4.4) is
set with the error of that cycle and with each of the 47 errors before it,
and as absent otherwise. The run is counted whether ``hold`` is high or not.
Noise without a tone sets ``present`` in half the cycles, so 48 in a row
occur in about 3.6e-15 of the cycles, at any noise level. A tone above the
floor counts as present unless its noise moves the phase by more than a
quarter turn between two errors, which at a tone of 100 LSB with 40 LSB rms
of noise on each X lane happens in about 2.5e-6 of the errors. A step of the tone's phase by more than a
quarter turn pauses the loop for 48 cycles.

The loop is paused (``pause`` high) in a cycle in which ``hold`` is high or
the tone is absent. While the loop is paused:

* the integral keeps its value, and the proportional and residual terms are
  zero (section 4.5);
* the residual input takes no new target and its filter does not move
  (section 4.6);
* ``level_kept`` and ``kp_kept`` keep their values, so a change of ``kp``
  made during the pause is compensated when it ends (section 4.5);
* the variance window is frozen, so no window ends and the automatic setting
  cannot change (section 4.9).

The NCO and the derotator keep running. An absent tone leaves ``hold``,
``eq_valid`` and ``STATUS`` as they are. When the tone returns, the pause
ends with the 48th present error. With the first present error in
cycle *k* and ``hold`` low, the loop is paused up to cycle k + 46 and not in
cycle k + 47, and the input of cycle k + 47 reaches the integral in cycle
k + 49. The loop resumes from the integral, setting and residual that it
held, so it relocks from the frequency that it tracked before the loss, less
the errors that still carried the tone when noise replaced it (about one on
average, each up to about 137 kHz at setting 0), and it re-acquires the
phase as after a phase step.

A tone near the floor of 10 LSB passes it in some cycles and not in
others, and each pause zeroes the proportional term of a standing error,
which adds phase jitter while a residual is held. The tone is therefore
expected above about 15 LSB.

4.8 Loop latency
----------------

The loop latency runs from the deskew output register, through the mixer,
the sum, the detector and the filter, to the NCO phase register, and then
through the mixer phasor table to the cycle in which the new phase mixes the
next samples. It must be at most 16 core cycles.

===============================================  ======
Stage                                            Cycles
===============================================  ======
Mixer multiply and complex add                   2
Decimating sum                                   2
Phase detector                                   6
Loop filter                                      2
NCO accumulator                                  1
Mixer phasor table                               2
Total                                            15
===============================================  ======

A word in the deskew output register in cycle 0 changes the error in cycle
10, the integral and proportional term in cycle 12, the tone phase in cycle
13, and the phasor that mixes the word in the deskew output register in cycle
15. One cycle of the budget is spare.

4.9 Bandwidth select
--------------------

The bandwidth select measures the variance of ``e`` over windows of 1,024
errors, counting only the cycles in which the loop is not paused (section
4.7). At the end of a window it computes ``mean = sum_e >>> 10``,
``mean_square = sum_e2 >> 10`` and ``variance = max(mean_square - mean^2, 0)``
(22 bits, in units of 2^-24 turn^2). The candidate is the lowest setting *k*
whose ``BW_TABLE[k].LIMIT`` is at least ``min(variance, 65535)``, or 7 if
there is none.

The automatic setting changes to the candidate only when the candidate
differs from the automatic setting, equals the previous window's candidate,
and at least four windows have ended since the last change, the one that
ends included. After reset the automatic setting is 0 and a change is
allowed after two agreeing windows. ``EVENTS.BW_CHANGED`` is set on every
automatic change. The setting in use is ``CTRL.BW_SELECT`` while
``CTRL.BW_FIXED`` is set, and the automatic setting otherwise. The automatic
selection runs in both cases.

The results of a window appear in the cycles of the next table, counted from
the cycle *w* of its last error.

=======  ==================================================================
Cycle    Result
=======  ==================================================================
w + 4    Candidate taken with the ``LIMIT`` fields of this cycle
w + 5    ``VARIANCE`` and ``CANDIDATE`` hold the new values
w + 8    New automatic setting and ``EVENTS.BW_CHANGED`` set, on a change
=======  ==================================================================

A new setting takes effect for the errors that enter the loop filter from
cycle w + 8. The integral carries over a change, with the compensation of
section 4.5. The delay line keeps its delay, because a change of delay would
break the sustained stream.

4.10 Group delay of each setting
--------------------------------

The group delay of the loop's phase response at each default setting is
tabulated below, so that software can set the delay for the range it
expects, or fix the setting where the match must be exact.

The next table gives, for each default setting, the closed-loop bandwidth
at the 1.125 GHz core clock and the group delay of the tracked phase of cycle
n - 2 against the tone phase of the word in the deskew output register in
cycle n. They come from the linearised loop with its 15-cycle latency
(``model/group_delay.py``). The group delay is zero at DC because the loop is
of type 2, so the delay line matches the loop only for phase noise inside its
bandwidth, where the delay at one tenth of the bandwidth is a good choice.

=======  ==  ==  ===============  ================================
Setting  KP  KI  Bandwidth (MHz)  Group delay at 1/10 bandwidth
=======  ==  ==  ===============  ================================
0        5   12  12.79            33 cycles
1        6   14  4.58             49 cycles
2        7   16  1.97             83 cycles
3        8   18  0.92             154 cycles
4        9   20  0.45             296 cycles
5        10  22  0.22             582 cycles
6        11  24  0.11             1,154 cycles
7        12  26  0.054            2,299 cycles
=======  ==  ==  ===============  ================================

Setting 0 shows 2.1 dB of peaking because of the loop latency. The two
narrowest settings need more delay than the line holds.

5. Delay line and derotator
===========================

5.1 Delay line
--------------

The delay line holds every word for ``d`` cycles, from its input register
(cycle 1) to its output register (cycle 1 + d), with ``d`` from ``DELAY``
between 8 and 1,024. It has two banks of four ``tru_sram_256x64`` wrappers
around ``fakeram_256x64``. SRAM *k* of a bank holds lane *k*'s 32 bits of two
consecutive words, so a bank row is 256 bits and holds a pair of words. Pairs
are written on even cycles and read on odd cycles, so no SRAM sees two
accesses in one cycle. Staging registers hold one word before each write and
up to three words after each read, which aligns any delay, odd or even.
Because a bank holds 512 words, a delay of 1,024 reads each pair five cycles
before its row is written again. In each cycle the delay line enables either
no SRAM or the four SRAMs of one bank, with one write enable and one address,
so an SRAM is enabled only in the cycle of its own write or read.

The words read while the line refills are not defined. ``eq_valid`` covers
them (section 6).

5.2 Derotation phase
--------------------

The word in the deskew output register in cycle 0 was mixed by the phasor of
cycle 0, which came from the tone phase of cycle -2. The derotator must
therefore rotate it by the tracked phase of cycle -2, which it receives
``d`` cycles later. The NCO computes the derotation phase as the tracked
phase less the filtered advance times the delay:

========================  ==================================================
Register                  Next value
========================  ==================================================
``tracked_1``             ``tracked_phase``
``product_a``             ``DELAY`` and ``A``
``product_b``             partial products of ``product_a``
``correction``            ``d * A`` modulo 2^24, from ``product_b``
``step_a`` to ``step_c``  ``A >>> 2``, delayed alongside the product
``derotation_phase``      ``tracked_1 - correction``
``derotation_step``       ``step_c``
========================  ==================================================

So ``derotation_phase`` in cycle n + 2 is the tracked phase of cycle n less
``d * A`` with ``d`` and ``A`` from cycle n - 2, and ``derotation_step`` in
the same cycle is ``A >>> 2`` from cycle n - 2, the tracked frequency per
sample. Intermediate registers may be arranged differently as long as these
two outputs keep these values and latencies.

The phasor generator (``tru_phasor`` with ``WIDTH = PHASOR_WIDTH`` and an
8-bit index) then forms ``derotation_phase + s*derotation_step`` in one cycle
and reads its table in the next. The phasor of cycle n + 4 therefore comes
from the tracked phase of cycle n and meets, at the derotator's input
register, the word that was in the deskew output register in cycle
n + 2 - d. The filtered advance includes the proportional term, so a residual
that the loop holds as a static phase error moves the derotation phase in the
right direction at every delay.

The correction is exact for a constant frequency offset. Phase noise slower
than the filter's time constant of 1,024 cycles is also taken into ``A``, so
at long delays the correction removes part of the tracked phase noise as well
(the model shows an output phase noise of 0.90 of that without a delay line
at setting 6 and d = 1,024, and 0.55 at setting 4 and d = 256). After a step
in frequency the correction settles with the same time constant, so the first
words after lock can carry a rotation of ``d`` times the change in ``A``.

For ``W = PHASOR_WIDTH``, the table is
``QW[i] = round((2^(W-1) - 1)*cos((i + 0.5)*pi/512))`` for i = 0 to 255, with
``q = p[23:22]``, ``i = p[21:14]`` and ``j = 255 - i`` in the quadrant table
of section 4.2.

5.3 Derotator
-------------

The derotator computes ``(I + jQ)(c - js)`` for both polarizations and four
samples, with ``I`` and ``Q`` from lanes 0 and 1 for X and lanes 2 and 3 for Y.
This is 32 real multipliers of 8 by ``PHASOR_WIDTH`` bits. Its registers are:
the input word (cycle 2 + d), the products as two carry-save rows for each
sum, with the rounding constant folded in (cycle 3 + d), the sums
``I*c + Q*s`` and ``Q*c - I*s`` (cycle 4 + d), and ``eq_data``, which is each
sum rounded as ``(sum + 2^(W-2)) >>> (W-1)`` and saturated to -128 and 127
(cycle 5 + d). The latency from the deskew output register to ``eq_data`` is
therefore ``d + 5`` cycles.

6. Output valid
===============

The stream is valid in a cycle when every buffer has started, no lane has an
overflow or underflow, and ``CTRL.TRAIN`` is clear. ``eq_valid`` is high in
cycle *n* exactly when the stream was valid, and ``DELAY`` was not written,
in each of the cycles n - d - 24 to n - 1. It therefore rises ``d + 24``
cycles after the first cycle of a valid stream, which is ``d + 25`` cycles
after the cycle in which a write to ``DELAY`` takes effect, and falls one
cycle after the stream stops being valid or the delay is written. A write
to ``DELAY`` during a refill starts the refill again at the new delay. While
``eq_valid`` is high the block delivers one word in every core cycle.

7. Floorplan and clocking
=========================

7.1 Size
--------

``PHASOR_WIDTH`` was set after the first synthesis of the full RTL, as the
width within 8 to 12 that comes nearest 50,000 placed instances. The counts
are below. Both widths give more cells than the estimate, so the narrowest
allowed width was chosen, and no function was cut.

==================  ===========  ===================  =================
``PHASOR_WIDTH``    Synthesis    Area of cells (um2)  Placed instances
==================  ===========  ===================  =================
10                  66,108       8,140                69,398
8                   62,341       7,694                66,092 (run full-3)
==================  ===========  ===================  =================

The deskew (8,202 cells with its 45 whole-word comparators) and the derotator
(15,860 at width 10) are the largest units.

7.2 Outline
-----------

The outline is a 2:1 rectangle with the long edges north and south, sized for
53% starting utilization of cells and SRAMs over the core. With 7,694 um2 of
cells and 5,618 um2 of SRAM (eight 16.72 by 42.0 um macros), the core is
25,108 um2 and the die is 230.58 by 115.29 um, with a core margin of 2.16 um.
The SRAM row needs 173.76 um, so the core leaves 26.25 um at each end.

7.3 SRAM row and bands
----------------------

The SRAMs form one row across the middle of the die. Each lane has a pair, its
bank 0 and bank 1 SRAMs, and bank 0 is mirrored so that both pin edges, which
are on the macro's left side on M4, face a 10 um channel between them. The
pairs sit in lane order from west to east, and the backs of neighbouring pairs
abut, so the row is 173.76 um wide. The row's origin snaps to 2.16 um, a
common multiple of the row height and the M4 track pitch. The channels hold
the write staging and read registers of their lane, and signals cross the row
on M5 to M7 above the SRAMs, whose obstructions stop at M4.

Two kinds of region are drawn. Each lane capture island holds its capture
stage, elastic buffer and synchronizers under the lane's pins on the south
edge, and a 5 um region at the west edge holds ``reset_pin_n`` beside
``rst_core_n``. Every other unit is placed freely, and lands as follows in the
placement of run full-4, the RTL with the reset tree and the six-cycle phase
detector. The phasor generator named here is the derotator's. The mixer's
phasor table is part of the mixer.

=====================  ==============================================================
Band                   Units, by the centre of their cell area
=====================  ==============================================================
South                  Lane islands, deskew (east), phase detector (centre)
SRAM row               Delay line staging and read registers and the clock muxes in
                       the channels, decimating sum
North                  Derotator (east), phasor generator (centre), NCO (west)
West end               Register file, AXI interface, bandwidth select, loop filter,
                       residual input
Across the row         Mixer, over the west half north and south of the row
=====================  ==============================================================

The bands that the data flow suggests, with the whole loop in the south band
beside the X lanes, do not fit. Above the islands the south band offers about
4,840 um2, and the deskew (1,260 um2) with the loop's units (2,640 um2) would
fill it to a density of 0.80 against the placement density of 0.62. The
north band holds only about 2,100 um2 of derotator and its phasor generator
in 7,560 um2, so the placer uses its spare area for the mixer and the NCO,
and the loop filter, bandwidth select and residual input sit at the west
end. A loop-only region across the south band (0.55) would send the deskew
to the east end, whose column beside the SRAM row (1,120 um2) is too small
for it at 0.62, and whose north part holds the derotator's Y half. Regions of several boxes that would hold
the loop and the deskew below 0.62 are taken by global placement as their
bounding box, which covers the SRAM row, and legalization then failed.

The free placement's misses are logic depth, not wire. In run full-3 the
worst loop path was 23 gates inside one CORDIC stage, every path between two
loop units was within 41 ps of meeting setup before repair, and the
``eq_data`` and ``eq_phase_err`` paths had 45.5 ps and 158.3 ps of slack.

7.4 Pins
--------

The lanes enter on the south edge from west to east, each clock in the middle
of its data pins. ``eq_data`` leaves on the north edge with lane 0 at the west
end, and ``eq_valid``, ``eq_phase_err``, ``eq_phase_err_valid``, ``clk_core``
and ``clk_axi`` are at the centre of the north edge. Resets, test and AXI
are on the west edge and the scan ports on the east edge.

7.5 Power grid
--------------

Rails run on M1 and M2. Straps on M5 (5.4 um pitch), M6 (5.4 um) and M7
(10.8 um) rise to M8 and M9 (21.6 um, 1.6 um wide), which carry only power,
and the block's supply pins are its M9 straps. Each SRAM's M4 supply pins
are strapped on M5 at a 2.7 um pitch by a macro grid. The vias from M6 to M7
and from M8 to M9 use the cut pitches that the kit's spacing rules need.

7.6 Clocks and scan
-------------------

``clk_core`` and ``clk_axi`` enter together at the middle of the north edge,
so their trees start at one point and the farthest register is about 200 um
away. Each lane clock enters in the middle of its lane's pins and drives only
its island. The tree builder puts up to 30 registers within 80 um under each
leaf buffer and a buffer at least every 40 um along a branch. Branch points
that fall on the SRAM row stay there and are legalized into the row's
channels, because moved off the row they drove wires across it whose slew
broke the limit of section 7.8. Each SRAM clock pin has a leaf buffer of its
own, driven by the same net as the leaf of the nearest delay line register, so
the SRAMs are clocked with the registers that they exchange data with. The
roots of each tree are placed beside its clock mux, so that the mux (an
AO22x2, the weakest cell of the tree) drives only pins within a few microns.
Placed by the tree builder, the root of the core register tree lay 36 um from
the mux, and the mux stage took 57 ps at SS with 67 ps of transition (run
full-9). Beside the mux, it takes 42 ps with 37 ps of transition (run
full-11).

The nets between clock buffers of ``clk_core`` and ``clk_axi``, from the clock
mux to the level above the leaves (the trunk), take a rule of double spacing on
M4 to M7, so that the trunk picks up less coupling from its neighbours. The
plan also gave the trunk double width on M6 and M7. That rule left 96
rect-only violations at the trunk's vias on M4 and M5, which detailed routing
did not clear in 25 iterations (run full-2), and the router chooses the
trunk's layers within M4 to M7 in any case. Double width would chiefly lower
the trunk's resistance, which matters little here, because the trunk is
short. In run full-9 the wires from the mux to the core's clock gates added
14.1 ps of the latest register's 348.9 ps at SS, so halving their resistance
would gain a few picoseconds at most. With double spacing alone, the
``clk_core`` tree of release 1.4 (run full-15) reaches 311.7 ps with 51.9 ps
of skew and at most 73.6 ps of transition at any tree pin, against 350 ps,
80 ps and 80 ps. The trunk therefore keeps double spacing only.

The ``clk_axi`` tree has only 110 registers and is about 130 ps shorter than
the core tree. A chain of BUFx2 delay buffers at the functional input of its
clock mux brings its mean insertion delay to that of ``clk_core``. In shift
mode ``test_clk`` drives all six trees, and chains at the test inputs of the
AXI and lane clock muxes bring each tree to the core tree's mean arrival, so
that paths between trees do not need hold buffers. ``test_clk`` reaches each
mux's test input through a chain of its own of BUFx4f from its port buffer,
with at most 40 um between buffers, in place of the data buffers that
placement gives it as an input of the functional constraints. These chains lie ahead of
the muxes and leave the functional trees unchanged. Their lengths are set by
the flow after the trees are built, from the measured arrivals.

Scan replaces every flop but the synchronizers' first stages with SDFH, and
the 16 chains are stitched by location as in the next table.

=========  ======================================================
Chains     Flops
=========  ======================================================
0 to 3     Lane 0 to 3, between the core flops nearest to it
4          AXI interface, between the core flops nearest to it
5 to 15    Remaining core flops, in bands from south to north
=========  ======================================================

Each of chains 0 to 4 changes clock tree twice. At each change a lockup latch
(DLLx1) is placed beside the launching flop and clocked from its tree.
``scan_en`` and ``test_mode`` are buffered at placement, because both are
constant in each mode and timing repair would otherwise leave them alone.

7.7 RTL freeze
--------------

The RTL is frozen at the state of the phase detector's last restructuring
(commit ccc1332), which runs full-1 to full-3 implemented. The outline is
fixed with it, from 53% starting utilization on a 2:1 rectangle:

================  ==========================================
Item              Value
================  ==========================================
Die               230.58 um by 115.29 um
Core              2.16 um to 228.42 um by 2.16 um to 113.13 um
Cells and SRAMs   13,312 um2 at synthesis (53.0% of the core)
================  ==========================================

From the freeze on, every RTL change names in its commit the report, review
item or failing test that calls for it.

7.8 Clock transition limit
--------------------------

The transition at every pin of every clock tree is at most 80 ps, in both
modes and at both corners. The limit covers the clock ports and clock muxes,
the buffers, inverters and delay chains, the clock gates, and the clock pins
of the flops, lockup latches and SRAMs. Each mode's constraints set it with
``set_max_transition -clock_path``, and the trees are built to meet it at SS.

The limit is derived from the skew budget. A slow edge makes the cell that it
enters late, so a branch with slow edges arrives late against one with sharp
edges, by more than the tree builder's wire estimate shows. The next table
gives, from the kit's LVT Liberty at SS, the delay of the tree's leaf buffer
(BUFx24 at 20 fF), the clock-to-output delay of the scan flop (SDFHx1 at
1.5 fF) and two constraints that grow with the transition at the clock input.

===================================  =====  =====  =====  =====
Transition at the clock input (ps)      20     40     80    160
===================================  =====  =====  =====  =====
BUFx24, A to Y rising (ps)            32.4   37.9   45.8   56.1
SDFHx1, CLK to QN rising (ps)         63.5   68.1   74.1   82.0
SDFHx1, hold of D falling (ps)         3.4    9.0   12.8   21.6
ICGx2, setup of ENA rising (ps)       49.2   51.7   56.8   72.3
===================================  =====  =====  =====  =====

The sharp case is a leaf buffer and its flops at 20 ps, close to the 24 ps
that a BUFx24 gives its own 20 fF load. Where both see 80 ps instead, the
branch arrives 24.0 ps later (13.4 ps in the buffer and 10.6 ps in the flop),
or 25.2 ps with the 5% OCV derate. That is under a third of the 80 ps skew
budget and leaves the rest to the wire and load imbalance between branches.
At 160 ps the same two stages would take 44.3 ps, over half of the budget, so
80 ps is the largest point of the tables that keeps the share under a third.
At 80 ps the scan flop's hold grows by 9.4 ps and the clock gate's enable
setup by 7.6 ps, against 18.2 ps and 23.1 ps at 160 ps. The limit is 9% of
the 888.9 ps period, and it lies in the part of the tables' range (5 to
320 ps) whose points are at most 40 ps apart.

A net whose transition is set by its wire rather than its driver keeps it at
FF, where the pin loads are larger, so the limit is checked at both corners.

In shift mode ``test_clk`` drives the same six trees through the muxes' test
inputs. The derivation above rests on the skew between branches and on hold,
not on the period, and shift mode is bound by hold between flops of these
same trees, so the same 80 ps applies. It also covers the part that only
shift mode uses, from the ``test_clk`` port through its buffers and the delay
chains to the muxes' test inputs.

7.9 Hold margin
---------------

Hold is aimed to close with at least 5 ps of slack at sign-off, beyond the
10 ps hold uncertainty of the constraints, in both modes and at SS, TT and
FF. A top that times the block flat or from its views reads hold inside the
block with its own clock slews, OCV and clock reconvergence, so a path can
read a few picoseconds worse there than in the block alone. The largest
single term is the hold time of the scan flop, which follows the transition
at its clock pin. Between 20 and 40 ps it grows from 3.4 to 9.0 ps (table of
section 7.8), so a top that sees the clock pins of a path's capture flop
20 ps slower than the block does loses up to 5.6 ps. The margin is that
figure rounded down to 5 ps, since the block's register clock pins stay
near 50 ps (46.7 ps at SS in run full-15), about the range of that step.

The margin is sought after the routed repair, on the extracted wires that
sign-off reads, not by a larger margin in the repair, whose full reroute
moves hold by up to 9 ps either way. The threshold swap step times each mode
at each corner in a session of its own, as sign-off does, and gives one cell
of each path short of 6 ps its slower twin (SLVT to LVT, LVT to RVT): the
cell with the most functional setup slack at SS, and only where that slack
is at least 60 ps. The twins share their layout, so no wire changes. RVT
cells are loaded in every stage but kept from synthesis and repair, so they
appear only where this step puts them.

Release 1.4 (run full-15) meets setup and hold in both modes at SS, TT and
FF, and its worst hold, 6.0 ps, meets the margin. Its worst slacks at
sign-off, from the slack items of the sign-off report, are listed below.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +16.1       +17.6
func   TT      +93.6       +11.2
func   FF      +129.9      +6.7
shift  SS      +3,172.5    +7.7
shift  TT      +3,559.6    +6.9
shift  FF      +3,767.7    +6.0
=====  ======  ==========  =========

The swap step slowed 47 cells for hold, and its final check read the same
+16.1 ps of functional setup at SS as sign-off. Paths between the block's own
registers and SRAMs close by at least 6.7 ps. The worst hold lies on one of
the shift-mode paths from the input ports to their first registers, which
were short of the margin in release 1.1 (``lane1_data[26]`` at FF,
integration notes, section 13).
