.. ----------------------------------------------------------------------
.. interface.rst    Orbetello-TRU ports and registers
.. ----------------------------------------------------------------------

=====================================
Orbetello-TRU ports and registers
=====================================

1. Ports
========

The ports are grouped by the die edge on which they are placed. Directions are
seen from the block. Every input is timed as driven by a BUFx4_ASAP7_75t_L, and
every output is loaded with 4 fF, except ``eq_data`` and ``eq_valid``, which
carry 10 fF because the equalizer broadcasts from its pins to its taps.

1.1 South edge
--------------

The lanes are placed from west to east, each clock in the middle of its data
pins.

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
``lane_clk0``       in   1      X-I lane clock, 1.125 GHz, from the ADC slice
``lane0_data``      in   32     X-I samples, valid 120 to 400 ps after the clock
``lane_clk1``       in   1      X-Q lane clock
``lane1_data``      in   32     X-Q samples
``lane_clk2``       in   1      Y-I lane clock
``lane2_data``      in   32     Y-I samples
``lane_clk3``       in   1      Y-Q lane clock
``lane3_data``      in   32     Y-Q samples
==================  ===  =====  ============================================

1.2 North edge
--------------

``eq_data`` is placed with lane 0's bits at the west end, in bit order.
``eq_phase_err``, ``eq_phase_err_valid``, ``clk_core`` and ``clk_axi`` are at
the centre.

======================  ===  =====  ========================================
Port                    Dir  Width  Description
======================  ===  =====  ========================================
``eq_data``             out  128    Derotated word, format of the lanes
``eq_valid``            out  1      ``eq_data`` holds a valid word
``eq_phase_err``        in   12     Residual phase error, 2^-12 turn
``eq_phase_err_valid``  in   1      ``eq_phase_err`` is valid in this cycle
``clk_core``            in   1      Core clock, 1.125 GHz
``clk_axi``             in   1      AXI clock, 562.5 MHz, synchronous 2:1
======================  ===  =====  ========================================

The equalizer link has an output delay of 578 ps and an input delay of 578 ps
against ``clk_core``. ``eq_valid`` has no handshake, and the equalizer must take
a word in every cycle in which it is high.

The equalizer must return the residual measured on a word within 64 cycles.
The latency counts from the ``clk_core`` cycle in which the word is on the
``eq_data`` pins, with ``eq_valid`` high, to the cycle in which its residual
is on the ``eq_phase_err`` pins with ``eq_phase_err_valid`` high. A longer
latency adds to ``T`` in the Orbetello-TRU block specification, section 4.6,
and can make the residual filter oscillate. A residual is taken in each cycle
in which ``eq_phase_err_valid`` is high, and a cycle in which it is low leaves
the residual in force unchanged. Release 1.1 used a residual once for each
cycle in which ``eq_phase_err_valid`` was high.

1.3 West edge
-------------

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
``rst_core_n``      in   1      Core reset, synchronous to ``clk_core``
``axi_aresetn``     in   1      AXI reset, synchronous to ``clk_axi``
``test_clk``        in   1      Scan shift clock, 100 MHz
``test_mode``       in   1      Selects ``test_clk`` for every clock
``scan_en``         in   1      Scan enable
``s_axi_*``         \--  \--    AXI4-Lite slave, 12-bit address, 32-bit data
==================  ===  =====  ============================================

The AXI4-Lite port has the channels AW (``awaddr``, ``awvalid``,
``awready``), W (``wdata``, ``wstrb``, ``wvalid``, ``wready``), B (``bresp``,
``bvalid``, ``bready``), AR (``araddr``, ``arvalid``, ``arready``) and R
(``rdata``, ``rresp``, ``rvalid``, ``rready``), without PROT. Every input is
registered and every output is launched by a ``clk_axi`` register, so no path
runs from one AXI port to another. The AXI budgets are 889 ps on inputs and
outputs.

1.4 East edge
-------------

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
``scan_in``         in   16     Scan chain inputs
``scan_out``        out  16     Scan chain outputs, low in the RTL
==================  ===  =====  ============================================

2. AXI4-Lite behaviour
======================

The interface serves one transfer at a time. It raises ``awready`` and
``wready`` for one cycle each once it has seen the address or data presented,
and it may take the address and the data in either order or together. When
both have been taken, the write is passed to the register file, which is
clocked by ``clk_core``, through a four-phase request and acknowledge.
``bvalid`` rises only after the register has been written, so a read that
follows a write response returns the new value. Reads work in the same way,
and ``rdata`` holds the value that the register had in the core cycle in
which the request was served.

The responses are OKAY for every defined register and SLVERR for an address
outside the map. The interface takes no address or data from the first
``clk_core`` edge that samples ``rst_core_n`` low until the register file
leaves reset, two core cycles after ``rst_core_n`` rises. A transfer started
before then answers OKAY if its acknowledge came back first, and SLVERR
otherwise. The missing half of a write started before the reset is taken
after it. Either way the reset returns every register to its reset value. The cycle of
each event around a reset is given in the Orbetello-TRU block specification,
section 2.2. A write to a read-only register or field is ignored
and answered OKAY. Address bits [1:0] are ignored. ``wstrb`` selects the
bytes written in every read-write register.

The timing of one transfer is given below in clk_axi cycles, counted from the
first cycle in which the master holds a valid high with the interface free.
A master that takes each response at once completes a transfer every four
cycles, and one that holds valid high for the next transfer every three.

==========================================  ===========================
Event                                       Cycle
==========================================  ===========================
``awready``, ``wready`` or ``arready``      2
Request served by the register file         2, first core cycle
Written value held by the register          2, second core cycle
``bvalid`` or ``rvalid``                    3
==========================================  ===========================

A read returns the value of the core cycle in which it is served. A write
takes effect in the next core cycle, the first in which the register holds
the new value. For ``DELAY`` this is the cycle from which the Orbetello-TRU
block specification, section 6, counts the rise of ``eq_valid``.

When the address and the data of a write arrive apart, each ready comes two
cycles after its own valid and ``bvalid`` one cycle after the later ready.
Once either half of a write has been taken, the interface is committed to
that write, and a read that arrives later waits for it.

A read and a write that wait together, with the interface free, are taken in
turn. After a read the write goes first, and after a write, or after the AXI
reset, the read goes first. A write counts as taken when its first half is.
A waiting write is therefore taken after at most one read, and a waiting read
after at most one write. The second transfer starts once the response of the
first has been taken, with the timing of the table.

2.1 Requests that meet
----------------------

The outcome where requests meet on one register or resource is as follows.

=======================================================  ==================================================
Case                                                     Outcome
=======================================================  ==================================================
Read and write pending in the same cycle                 Served in turn (section 2), the read with the old
                                                         value if it goes first and the new value if second
Read of a register that hardware updates in that cycle   The value from before the update
Hardware sets an ``EVENTS`` bit while software clears    The bit stays set
New address while a transfer is in progress              Not accepted until the response has been taken
``CTRL.TRAIN`` written to 1 during training              No effect; training continues
``CTRL.TRAIN`` cleared during training                   Training stops, taps already aligned are kept
``DELAY`` written during a refill                        The refill restarts at the new delay
``DELAY`` written with its current value                 The refill restarts
``NCO_SEED`` written                                     Used by the NCO from the next cycle
``BW_TABLE`` written while that setting is in use        Gains change from the next cycle
``CTRL.BW_FIXED`` cleared                                The automatic setting is used from the next cycle
``rst_core_n`` low during a transfer                     SLVERR, no effect
``axi_aresetn`` low during a transfer                    Response lost, write of unknown outcome
=======================================================  ==================================================

3. Registers
============

Every register is 32 bits wide, at a word address. Reset values are those
after ``rst_core_n``. Unlisted bits read 0. RO is read-only, RW read-write and
W1C write-one-to-clear.

========  ============  ====  ==============================================
Offset    Name          Type  Description
========  ============  ====  ==============================================
0x000     ``ID``        RO    Block identifier and phasor width
0x004     ``CTRL``      RW    Training and bandwidth control
0x008     ``DELAY``     RW    Delay line length in cycles
0x00C     ``NCO_SEED``  RW    Seed frequency of the tone
0x010     ``STATUS``    RO    Lane, training and loop status
0x014     ``EVENTS``    W1C   Events since last cleared
0x018     ``TAPS``      RO    Deskew tap of each lane
0x01C     ``VARIANCE``  RO    Last window's variance and candidate
0x020     ``INTEGRAL``  RO    Loop integral state
0x024     ``ADVANCE``   RO    Filtered tracked advance
0x040     ``BW_TABLE``  RW    Eight bandwidth settings, 0x040 to 0x05C
========  ============  ====  ==============================================

3.1 ID (0x000)
--------------

=======  ==============  =============================================
Bits     Field           Description
=======  ==============  =============================================
31:8     ``MAGIC``       0x545255
7:0      ``WIDTH``       ``PHASOR_WIDTH``
=======  ==============  =============================================

3.2 CTRL (0x004)
----------------

=======  ==============  =====  ============================================
Bits     Field           Reset  Description
=======  ==============  =====  ============================================
0        ``TRAIN``       0      Training and training hold (3.4 of the spec)
1        ``BW_FIXED``    0      Use ``BW_SELECT`` in place of the automatic setting
6:4      ``BW_SELECT``   0      Setting used while ``BW_FIXED`` is set
=======  ==============  =====  ============================================

3.3 DELAY (0x008)
-----------------

=======  ==============  =====  ============================================
Bits     Field           Reset  Description
=======  ==============  =====  ============================================
10:0     ``DELAY``       256    Cycles from line input to line output
=======  ==============  =====  ============================================

The block clamps the whole 32-bit word that the strobed bytes form with the
stored value. A value below 8 is stored as 8, and a value above 1,024,
including one with bits set above bit 10, is stored as 1,024. The register
reads back the stored value. Every write with at least one byte strobe set
restarts the refill, even with an unchanged value. A write with no strobe set
changes nothing.

3.4 NCO_SEED (0x00C)
--------------------

=======  ==============  =====  ============================================
Bits     Field           Reset  Description
=======  ==============  =====  ============================================
23:0     ``SEED``        0      Tone frequency, 2^-24 turn per sample, signed
=======  ==============  =====  ============================================

3.5 STATUS (0x010)
------------------

=======  =================  ===============================================
Bits     Field              Description
=======  =================  ===============================================
0        ``TRAIN_DONE``     Every lane is aligned or failed
3:1      ``ALIGNED``        Lanes 1 to 3 aligned by the last training
6:4      ``FAILED``         Lanes 1 to 3 failed in the last training
7        ``LOOP_HOLD``      The loop is held
8        ``EQ_VALID``       Value of ``eq_valid``
11:9     ``BW_SETTING``     Bandwidth setting in use
15:12    ``CLK_PRESENT``    Lane clock 0 to 3 seen in the last 64 cycles
19:16    ``STARTED``        Buffer 0 to 3 is reading
23:20    ``OVERFLOW``       Buffer 0 to 3 overflowed, sticky until reset
27:24    ``UNDERFLOW``      Buffer 0 to 3 underflowed, sticky until reset
=======  =================  ===============================================

3.6 EVENTS (0x014)
------------------

=======  =================  ===============================================
Bits     Field              Description
=======  =================  ===============================================
0        ``BW_CHANGED``     The automatic setting changed
1        ``TRAIN_ENDED``    Training became done
=======  =================  ===============================================

A write clears the bits that it sets to 1, when ``wstrb[0]`` is set.

3.7 TAPS (0x018)
----------------

Bits [4k+3:4k] hold the tap of lane *k*. Lane 0 always reads 7.

3.8 VARIANCE (0x01C)
--------------------

=======  =================  ===============================================
Bits     Field              Description
=======  =================  ===============================================
21:0     ``VARIANCE``       Variance of the last complete window
26:24    ``CANDIDATE``      Candidate setting of the last complete window
=======  =================  ===============================================

3.9 INTEGRAL (0x020) and ADVANCE (0x024)
----------------------------------------

``INTEGRAL`` reads the 32-bit integral state. ``ADVANCE`` reads the filtered
advance ``A`` in bits [23:0], sign-extended to 32 bits.

3.10 BW_TABLE (0x040 + 4k)
--------------------------

Entry *k* (0 to 7) holds the gains and variance limit of setting *k*.

=======  =================  ==============================================
Bits     Field              Description
=======  =================  ==============================================
3:0      ``KP``             Proportional shift
8:4      ``KI``             Integral shift
13:9     ``KR``             Residual shift
31:16    ``LIMIT``          Highest variance for this setting
=======  =================  ==============================================

The reset values follow from *k*.

=======  ====  ====  ====  ======
Entry    KP    KI    KR    LIMIT
=======  ====  ====  ====  ======
0        5     12    9     64
1        6     14    11    128
2        7     16    13    256
3        8     18    15    512
4        9     20    17    1024
5        10    22    19    2048
6        11    24    21    4096
7        12    26    23    65535
=======  ====  ====  ====  ======
