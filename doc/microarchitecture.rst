Focsani-SDC microarchitecture
=============================

This document names the units of ``focsani`` and the signals between them.
The function that they implement is the specification's
(doc/specification.rst).
Every unit is in ``clk`` unless its table says otherwise, every reset is
active low, and every stream is qualified by its ``valid``.
Shared types, sizes and the storage map are in the package ``focsani_pkg``.

Units
-----

====================  ======================  ==============================================
Instance              Module                  Work
====================  ======================  ==============================================
``u_reset``           ``reset_control``       Reset synchronizers, core reset, phase flag
``u_axi``             ``axi_lite_slave``      AXI4-Lite protocol in ``aclk``
``u_csr``             ``csr``                 Register file, configuration sets, events
``u_sequencer``       ``sequencer``           Bank states, antenna order, last-tone rule
``u_ingress``         ``tone_ingress``        Skid buffer, start and sequence check
``u_reference``       ``zc_generator``        Reference phase and table lookup
``u_descrambler``     ``descrambler``         Conjugate product with the reference
``u_writer``          ``bank_writer``         Packs four tones a word, writes the bank
``u_buffer``          ``tone_buffer``         Eight SRAMs, address and capture registers
``u_correlator``      ``correlator``          Pair sums, ``LANES`` tones a cycle
``u_cordic``          ``cordic``              Angle of each pair's sums
``u_fitter``          ``phase_fitter``        Phases and offset of each bank's antenna
``u_derotator``       ``derotator``           Per-symbol table entries, two products a cycle
``u_interleaver``     ``interleaver``         Output reads, tone order, grid port
====================  ======================  ==============================================

Leaf modules: ``clock_gate`` (the ICG cell), ``reset_sync`` (two-stage,
asynchronous assertion), ``bit_sync`` (two plain stages), ``sram_256x128``
(the SRAM), ``sine_table`` (the 1,024-step table, from its quarter wave) and
``conjugate_multiply`` (the conjugate product with its rounding).

Every unit has a ``clock_gate`` at its clock root, open while the unit holds
work or its input is valid, with ``scan_en`` on the gate's test enable.
Registers with enables are left for synthesis to gate.
``u_axi`` has no root gate: its handshake flags run on ``aclk``, and its
address, write data, request and read data registers each sit behind a
gate opened by their load enable, with ``scan_en`` on the test enable.

Resets and the phase flag
-------------------------

=================  ======  ====================================================
Signal             Domain  Meaning
=================  ======  ====================================================
``core_rst_n``     clk     Core reset, asserted and released by a ``clk``
                           register, inactive in ``scan_mode``
``axi_rst_n``      aclk    ``aresetn`` through ``reset_sync``, inactive in
                           ``scan_mode``. Clears the copies of the readies
                           and valids that drive the AXI pins, which no
                           register reads
``axi_clear``      aclk    ``aresetn`` through ``bit_sync``. Synchronous clear
                           of the requests and of the phase toggle, which the
                           front end holds one ``aclk`` cycle longer for its
                           other registers
``core_open``      aclk    The front end may accept accesses
``phase``          clk     High in the ``clk`` cycle that ends on an ``aclk``
                           edge
=================  ======  ====================================================

``rst_n`` passes two ``aclk`` stages (``a2``), then a third (``a3``).
``core_open`` is ``a2 and a3``, and ``core_rst_n`` is a ``clk`` register
loaded from ``a3``.
The toggle flips on every ``aclk`` edge unless ``axi_clear`` holds it at 0,
a ``clk`` register samples it, and ``phase`` is high while the two are equal.

Register interface
------------------

The front end drives a request for exactly one ``aclk`` cycle:
``req_valid``, ``req_write``, ``req_addr[11:0]``, ``req_wdata[31:0]``,
``req_wstrb[3:0]``.
The register file acts on it at the end of that cycle (a phase cycle) and
loads ``resp_rdata[31:0]`` and ``resp_error`` there.
They hold until the next phase cycle ends, and the front end takes them at
the next ``aclk`` edge.
The ``clk`` cycle before the phase cycle is free, so the register file
registers the whole decode of the request there (27 flops behind a gate
opened by ``req_valid``): legal read, legal write, set, weight number and a
one-hot select for each register.
The phase cycle combines that decode with the live terms alone: the sets in
use, ``EVENTS`` and the event inputs, and the values read.
Every access keeps the cycles that it had before the decode was registered.

The register file gives every unit both configuration sets as packed arrays
indexed by set, which never change while a unit uses them:
``cfg_comb[1:0][1:0]``, ``cfg_bandwidth[1:0][8:0]``,
``cfg_offsets[1:0][23:0]``, ``cfg_zc_phase[1:0][39:0]``,
``cfg_zc_step[1:0][39:0]``, ``cfg_zc_delta[1:0][39:0]``, and one weight
read port (``weight_set``, ``weight_index[5:0]`` in, ``weight_value[15:0]``
out, without a register).
It also gives ``enable``, ``set_valid`` and ``committed_set``, and takes
``set_busy[1:0]`` (the sets that a bank holds, and those that a start tone
waiting in the ingress's two entries took) and the events ``event_done``,
``event_error``, ``event_cfo[15:0]`` (with ``event_done``) and
``event_discard``, each a one-cycle pulse.

Antenna control
---------------

The sequencer keeps a state for each bank:

=========  ============================================================
State      Meaning
=========  ============================================================
FREE       Holds no antenna
FILL       Receiving an antenna
FULL       Received, waiting for the correlator
CORR       Correlation, CORDIC and fit
READY      Fitted (or broken), waiting for the output
OUT        Output pass
=========  ============================================================

Each bank also holds its antenna's set and error flag.
Banks fill alternately, and the correlator and output take them in the
order filled.
A broken antenna goes from FULL to READY without correlation.

=====================  ==================  ==============================================
Signal                 From, to            Meaning
=====================  ==================  ==============================================
``start_allowed``      sequencer, ingress  A new antenna may start: enabled, a set
                                           committed, the next bank FREE
``last_allowed``       sequencer, ingress  The other bank is FREE, or OUT with at most
                                           1,800 beats left
``antenna_start``      ingress, sequencer  Antenna starts; the bank takes
                                           ``start_set``, the set committed when
                                           its first tone was taken
``fill_bank``          sequencer           Bank being filled, and ``fill_set``
``fill_done``          writer, sequencer   Last word written, with ``fill_error``
``corr_start``         sequencer           Pulse with ``corr_bank`` and ``corr_set``
``fit_done``           fitter, sequencer   Phases and offset of ``corr_bank`` stored
``out_start``          sequencer           Pulse with ``out_bank``, ``out_set``,
                                           ``out_error``
``out_remaining``      interleaver         Beats still to send, 11 bits
``out_done``           interleaver         Last beat taken
=====================  ==================  ==============================================

``corr_start`` needs the bank FULL and no bank in CORR.
``out_start`` needs the bank READY and the interleaver idle.

Tone stream
-----------

The ingress, reference generator, descrambler and writer pass one stream,
with no backpressure, because an antenna starts only with a free bank:

=====================  ======  =================================================
Field                  Bits    Meaning
=====================  ======  =================================================
``valid``              1       A tone of the antenna
``i``, ``q``           16, 16  Tone
``symbol``             3       Expected symbol s
``position``           11      Expected position m
``symbol_first``       1       m is 0
``symbol_last``        1       m is M-1, or the antenna ends here
``antenna_last``       1       The antenna ends on this tone
``error``              1       With ``antenna_last``: the antenna is broken
=====================  ======  =================================================

The ingress takes its set's comb and bandwidth when it starts an antenna.
The reference generator restarts on ``symbol_first``.

Tone buffer ports
-----------------

========================  ===========  ============================================
Port                      User         Fields
========================  ===========  ============================================
Write                     writer       ``bank``, ``sram[1:0]``, ``address[7:0]``,
                                       ``data[127:0]``
Pair read                 correlator   ``bank``, two of (``sram``, ``address``),
                                       two words back
Output read               interleaver  ``bank``, ``sram``, ``address``, one word
========================  ===========  ============================================

Read data is valid exactly ``READ_LATENCY`` (3) cycles after the request:
the request is registered in the channel, the SRAM reads at the next edge,
and a clock-gated register beside the SRAM captures ``rd_out`` at the edge
after.
The sequencer keeps users apart: the writer and the correlator never use one
bank at once, nor do the correlator and the interleaver.

Pairs, angles and phases
------------------------

=====================  ==================  ==============================================
Signal                 From, to            Meaning
=====================  ==================  ==============================================
``pair_valid``         correlator, CORDIC  Pair sums held, with ``pair_re[39:0]``,
                                           ``pair_im[39:0]``, ``pair_index[2:0]`` (s)
``pair_ready``         CORDIC, correlator  CORDIC takes the sums this cycle
``angle_valid``        CORDIC, fitter      ``angle[15:0]`` of pair ``angle_index``
``phases``             fitter              Per bank, 8 x 16 bits; ``cfo`` per bank
=====================  ==================  ==============================================

The fitter starts when it holds the K-1 angles of its antenna, and signals
``fit_done`` once it has stored the antenna's phases and offset for
``corr_bank``.
