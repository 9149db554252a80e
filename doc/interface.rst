Focsani-SDC interface
=====================

This document gives every port and register of ``focsani`` and what you see
at them.
The function behind them is in the Focsani-SDC specification.

Ports
-----

=====================  =====  ======  ============================================
Port                   Dir    Width   Use
=====================  =====  ======  ============================================
``clk``                in     1       Core clock, 904 ps
``rst_n``              in     1       Core reset, active low
``aclk``               in     1       AXI4-Lite clock, 1,808 ps, aligned to ``clk``
``aresetn``            in     1       AXI4-Lite reset, active low
``tone_valid``         in     1       Tone offered
``tone_ready``         out    1       Tone taken at a rising ``clk`` edge with
                                      ``tone_valid``
``tone_i``             in     16      In-phase part, Q1.15
``tone_q``             in     16      Quadrature part, Q1.15
``tone_symbol``        in     3       Comb symbol s, 0 to K-1
``tone_index``         in     12      Position m in the symbol, 0 to M-1
``tone_last``          in     1       Last tone of the antenna
``grid_valid``         out    1       Beat offered
``grid_ready``         in     1       Beat taken at a rising ``clk`` edge with
                                      ``grid_valid``
``grid_data``          out    64      ``{q1, i1, q0, i0}``: tone 2b in the low half
``grid_first``         out    1       First beat of an antenna
``grid_last``          out    1       Last beat of an antenna
``grid_error``         out    1       The antenna's input was broken
``grid_cfo``           out    16      The antenna's frequency offset
``s_axi_awvalid``      in     1       Write address valid
``s_axi_awready``      out    1       Write address ready
``s_axi_awaddr``       in     12      Byte address
``s_axi_wvalid``       in     1       Write data valid
``s_axi_wready``       out    1       Write data ready
``s_axi_wdata``        in     32      Write data
``s_axi_wstrb``        in     4       Byte strobes
``s_axi_bvalid``       out    1       Write response valid
``s_axi_bready``       in     1       Write response ready
``s_axi_bresp``        out    2       OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in     1       Read address valid
``s_axi_arready``      out    1       Read address ready
``s_axi_araddr``       in     12      Byte address
``s_axi_rvalid``       out    1       Read data valid
``s_axi_rready``       in     1       Read data ready
``s_axi_rdata``        out    32      Read data
``s_axi_rresp``        out    2       OKAY (0) or SLVERR (2)
``scan_en``            in     1       Scan shift enable
``scan_mode``          in     1       Test mode
``scan_in``            in     16      Scan chain inputs
``scan_out``           out    16      Scan chain outputs, 0 unless ``scan_mode``
=====================  =====  ======  ============================================

Every output is driven from a register, and every input goes to registers
without logic that depends on an output, so no path runs from an input to an
output inside a cycle.

Tone input
~~~~~~~~~~

The tone port is a valid and ready stream.
``tone_valid`` must stay high, with stable data, until the tone is taken.
``tone_ready`` can be high before ``tone_valid``.
``tone_ready`` is low while the core is in reset.
Between antennas it is also low while ``CONTROL.ENABLE`` is 0, before any
set is committed and while no bank is free for a new antenna.
Within an antenna it is low only for the antenna's last tone by the
configured count, while the last-tone rule of the specification holds it
back.
While the block waits for the start of an antenna (symbol 0, index 0), it
takes and discards every other tone and sets ``EVENTS.DISCARD``.

``tone_ready`` is a register, decided a cycle ahead from the tones that the
block's two-entry input buffer holds.
So up to two tones can be taken after the cause that holds it low arises,
whatever that cause is: an early ``tone_last`` with no bank free, or a
write that clears ``ENABLE``.
A start tone among them takes the set that was committed when it was taken,
and waits, holding that set in use, until ``ENABLE`` is 1 and a bank is
free.
Its antenna then starts.

Grid output
~~~~~~~~~~~

``grid_valid`` stays high with stable data until the beat is taken.
Antennas leave in the order in which their first tones were taken.
``grid_first``, ``grid_last``, ``grid_error`` and ``grid_cfo`` are valid
with ``grid_valid``.
A beat is never withdrawn, except by ``rst_n``.

AXI4-Lite
~~~~~~~~~

The port has no ``PROT`` signals and answers OKAY or SLVERR.
Each of the AW, W and AR channels has a one-entry holding register, and its
ready is high while that register is empty and the port is open.
The port is closed while ``aresetn`` is active and while ``rst_n`` is
active, as the specification's reset section gives.

A write is performed once both its address and data are held, and a read
once its address is held and no write address or data is held.
So when a read and a write are accepted in the same cycle, or a read arrives
while a write is partly accepted, the write takes effect first.
An access is performed one ``aclk`` cycle after its last part is accepted,
or later while another access is in progress, so an access alone is
answered three ``aclk`` cycles after its last part is accepted.
One access is performed at a time, and responses come in the order performed.
A write is not performed while a write response waits to be taken, nor a
read while read data waits.
``bvalid`` and ``rvalid`` stay high until taken.
An access takes effect in the register file one ``aclk`` cycle after it is
performed, and its response is offered one ``aclk`` cycle later.

An access answers SLVERR, with no effect and read data 0, when:

* the address is not 4-byte aligned or not in the register map,
* a write has ``s_axi_wstrb`` other than ``4'hF``,
* a write to a configuration set is made while that set is in use
  (``EVENTS.REJECTED`` is set too, as given below),
* a write holds a reserved field value (``COMB`` of 3, a ``BANDWIDTH`` that is
  not a multiple of 4 from 4 to 272),
* the core was in reset at any time between the access being accepted and
  its response.

Any aligned write to ``COMB`` to ``ZC_DELTA_HI`` or ``WEIGHT[0]`` to
``WEIGHT[62]`` of a set in use sets ``EVENTS.REJECTED``, whatever its strobes
or value.
An unaligned address or an unmapped offset of a set never sets it.

Register map
------------

Addresses are byte offsets.
Unnamed bits read 0 and are ignored on write.

==========  =================  ======  ===========  ================================
Offset      Register           Access  Reset        Use
==========  =================  ======  ===========  ================================
0x000       ``ID``             RO      0x53444331   Block identifier
0x004       ``CONTROL``        RW      0x00000000   Bit 0 ``ENABLE``
0x008       ``COMMIT``         WO      0            Write 1 to bit 0 to commit
0x00C       ``SET_STATUS``     RO      0x00000000   Committed set and sets in use
0x010       ``EVENTS``         W1C     0x00000000   Sticky events
0x014       ``ANTENNA_COUNT``  RO      0x00000000   Antennas sent
0x018       ``LAST_CFO``       RO      0x00000000   Offset of the last antenna sent
0x400       Set 0              RW                   Configuration set 0
0x800       Set 1              RW                   Configuration set 1
==========  =================  ======  ===========  ================================

``CONTROL``
  Bit 0 ``ENABLE``: at 0 it stops new antennas only.
  The rest of an antenna that has started is still taken and finished.
  ``tone_ready`` can stay high for two ``clk`` cycles after the cycle in
  which a write clears ``ENABLE``.

``COMMIT``
  Writing 1 to bit 0 makes the other set the committed one
  (``SET_STATUS.COMMITTED`` flips, and ``SET_STATUS.VALID`` is set).
  Writing 0 does nothing.
  Reads give 0.

``SET_STATUS``
  Bit 0 ``COMMITTED``: the committed set.
  Bit 1 ``VALID``: a set has been committed since reset.
  Bits 2 and 3 ``IN_USE``: set 0 and set 1 are in use.
  A set is in use while it is committed (``VALID`` set), while a start tone
  that took it waits in the input buffer, and while an antenna that took it
  runs, to the end of its last beat's cycle.

``EVENTS``
  Each bit is set by its event and cleared by writing 1 to it.
  An event in the same cycle as the clearing write leaves the bit set.
  Bit 0 ``DONE``: an antenna's last beat was sent.
  Bit 1 ``ERROR``: a broken antenna's last beat was sent.
  Bit 2 ``DISCARD``: a tone was discarded while waiting for an antenna start.
  It is set two ``clk`` cycles after the discarded tone is taken, or later if
  a waiting start tone is ahead of it in the input buffer.
  Bit 3 ``REJECTED``: a write to a set in use was refused.
  Bit 4 ``CLIPPED``: the last beat was sent of an antenna that had a tone
  part at full scale (+32,767 or -32,768) at the descrambler's output, or in
  a tone that it sent.

  ``CLIPPED`` is set in the same cycle as ``DONE`` and belongs to the antenna
  whose last beat sets ``DONE``, as ``ERROR`` does.
  Every saturation gives full scale.
  The next antenna's tones never count either, although at full load about
  97% of them have passed the descrambler when ``DONE`` is set.
  To learn the bit of every antenna, read ``EVENTS`` at each ``DONE`` and
  write 1 to ``CLIPPED`` before the next antenna's last beat.
  The specification's clipping section gives the rule in full.
  Bit 5 ``OVERRUN``: an antenna's last beat was sent while ``DONE`` was
  already set, and the write in that cycle did not clear ``DONE``.

  A write takes effect in the ``clk`` cycle that ends on the ``aclk`` edge
  that completes it; "in that cycle" means that ``clk`` cycle.
  A last beat acts on ``EVENTS``, ``ANTENNA_COUNT``, ``LAST_CFO`` and
  ``SET_STATUS`` in the ``clk`` cycle after the one in which it is taken.
  That later cycle is the last beat's cycle in Requests that meet, and the
  set is still in use in it.
  With ``OVERRUN`` clear, ``ERROR``, ``CLIPPED`` and ``LAST_CFO`` belong to
  the antenna whose last beat set ``DONE``.
  With ``OVERRUN`` set, at least two antennas have ended since ``DONE`` was
  last cleared: ``ERROR`` and ``CLIPPED`` are set if any of them set them,
  and ``LAST_CFO`` is the latest one's.
  ``rst_n`` clears ``OVERRUN``; ``aresetn`` alone keeps it, as it keeps the
  other bits.
  Release 2.0 has no bit 5: it reads 0 there.

Reading the events
~~~~~~~~~~~~~~~~~~

At ``DONE`` (an interrupt or a poll), read as follows:

1. Read ``EVENTS``.
2. Read ``LAST_CFO``, unless ``ERROR`` is set: a broken antenna's offset is
   0 and measures nothing.
3. Write 1 to exactly the bits that step 1 read as set, so that an event
   after step 1 is not cleared unseen.
4. Read ``EVENTS`` again.

Then judge the values:

=======================  =======================  ==============================================
Step 1                   Step 4                   The values of steps 1 and 2
=======================  =======================  ==============================================
``OVERRUN`` clear        ``DONE`` and             One antenna's: ``ERROR``, ``CLIPPED`` and
                         ``OVERRUN`` clear        ``LAST_CFO`` belong to it
``OVERRUN`` set          any                      Two or more antennas' since the last clear;
                                                  ``LAST_CFO`` is the latest one's, and with
                                                  ``ERROR`` set it may be a broken one's 0
any                      ``OVERRUN`` set          An antenna ended between steps 1 and 3 while
                                                  ``DONE`` was set: the values may belong to
                                                  either antenna
any                      ``DONE`` set             An antenna ended after step 1: start again at
                                                  step 1 for it
=======================  =======================  ==============================================

``ANTENNA_COUNT``
  Counts last beats sent, modulo 2^32.

``LAST_CFO``
  Bits 15 to 0: ``grid_cfo`` of the last antenna sent, sign-extended to
  32 bits.

Configuration set
~~~~~~~~~~~~~~~~~

Set n starts at ``0x400 (n + 1)``.
The same offsets apply to both sets.

==========  ==================  ===========  ============================================
Offset      Register            Reset        Use
==========  ==================  ===========  ============================================
0x000       ``COMB``            0x00000002   Bits 1 to 0: 0 comb 2, 1 comb 4, 2 comb 8
0x004       ``BANDWIDTH``       0x00000110   Bits 8 to 0: resource blocks (272)
0x008       ``OFFSETS``         0x00FAC688   Bits 3s+2 to 3s: comb offset of symbol s
0x010       ``ZC_PHASE_LO``     0            Start phase, bits 31 to 0
0x014       ``ZC_PHASE_HI``     0            Start phase, bits 39 to 32 (in bits 7 to 0)
0x018       ``ZC_STEP_LO``      0            Start step, bits 31 to 0
0x01C       ``ZC_STEP_HI``      0            Start step, bits 39 to 32
0x020       ``ZC_DELTA_LO``     0            Step increment, bits 31 to 0
0x024       ``ZC_DELTA_HI``     0            Step increment, bits 39 to 32
0x100+4i    ``WEIGHT[i]``       0            i = 0 to 62: bits 15 to 0, Q3.12;
                                             reads give the value sign-extended
0x1FC       (reserved)          0            Reads 0. Writes are ignored with
                                             OKAY, even while the set is in use,
                                             and set no ``REJECTED``
==========  ==================  ===========  ============================================

``WEIGHT[7 s + j - 1]`` is the weight W(s, j) of angle j in phase(s), and
``WEIGHT[56 + j - 1]`` the weight V(j) of angle j in the frequency offset,
for j = 1 to 7.
Weights that a comb smaller than 8 does not use are ignored.
The reset value of ``OFFSETS`` gives symbol s the offset s.

Firmware fills the set that is not committed and writes ``COMMIT``.
The next antenna to start takes the committed set.
A write to a set that is in use is refused with SLVERR, so a set never
changes under an antenna.

Requests that meet
------------------

===========================================  ========================================
Case                                         Outcome
===========================================  ========================================
Read and write accepted in one cycle         The write takes effect first
Read of a register while its value changes   The value that the register holds
                                             during the cycle in which the read
                                             takes effect, before that cycle's own
                                             events and writes land
Event and clearing write in one cycle        The bit stays set
Clipped antenna's last beat and a clearing   ``CLIPPED`` stays set, and so does
write of ``CLIPPED`` in one cycle            ``DONE`` if the write clears it too
Last beats of two antennas before            ``CLIPPED`` is set if either antenna
``CLIPPED`` is read                          clipped, and does not say which
``rst_n`` while ``CLIPPED`` is set           ``CLIPPED`` reads 0 once the core is
                                             out of reset, and a clip of an
                                             antenna in flight is lost with it
``aresetn`` alone while ``CLIPPED`` is set   ``CLIPPED`` stays set
Last beat while ``DONE`` is set              ``OVERRUN`` is set, and ``DONE`` stays
                                             set
Last beat in the cycle of a write that       ``DONE`` stays set and ``OVERRUN`` is
clears ``DONE``                              not set: the antenna is the only one
                                             since the clear
Last beat in the cycle of a write to         ``OVERRUN`` is set
``EVENTS`` that leaves ``DONE`` set
Overrun in the cycle of ``OVERRUN``'s        ``OVERRUN`` stays set
clearing write
``rst_n`` alone while ``OVERRUN`` is set     ``OVERRUN`` reads 0 once the core is
                                             out of reset
``aresetn`` alone while ``OVERRUN`` is set   ``OVERRUN`` stays set
Last beat between the two ``EVENTS`` reads   Before the clearing write: the second
of the read sequence                         read shows ``OVERRUN`` without
                                             ``DONE``, and the values may belong
                                             to either antenna. In or after the
                                             write's cycle: it shows ``DONE``
                                             without ``OVERRUN``, and the
                                             sequence starts again for the new
                                             antenna
``COMMIT`` and a start tone taken in one     The antenna takes the set that was
cycle                                        committed before the write
Write to a set as it becomes free            Refused if the set is in use in the
                                             cycle the write takes effect
Tone start while both banks are busy         ``tone_ready`` stays low, but for up
                                             to two tones taken as it falls
Beat and ``rst_n``                           The beat is withdrawn with ``grid_valid``
===========================================  ========================================
