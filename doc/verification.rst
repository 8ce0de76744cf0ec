Verification
============

Primitive models
----------------

The testbenches simulate the ECP5 clock, PLL and I/O primitives that the design
instantiates with behavioural models in ``tb/prims``. They are written from the
primitive descriptions of the ECP5 libraries and the ECP5 high-speed I/O
technical note. Each model has the ports and parameters of the primitive, so
the RTL is simulated as written and synthesized unchanged against the cell
library of yosys. The models run under Verilator with ``--timing`` and under
Icarus with ``-g2012``, at a time unit of 1 ns and a precision of 1 ps.

The models describe function and clock edges only. Setup and hold times are
not modelled, so a sample taken exactly on a data edge may return either value,
and a testbench must place its data edges away from the sampling edges. A
feature that is not modelled stops the simulation with an error instead of
being ignored.

==============  ================================================================  ================================
Model           Behaviour                                                         Not modelled
==============  ================================================================  ================================
EHXPLLL         Measures the reference over 64 rising edges, then raises LOCK     Dynamic phase shift (error),
                and starts its outputs. The feedback output runs at               ENCLKOP to ENCLKOS3, CLKFB,
                f(CLKI) × CLKFB_DIV / CLKI_DIV, the VCO at that rate times its    loop dynamics, jitter,
                divider, and every other output at the VCO rate over its own      odd-divider duty cycle
                divider. An output is delayed by CPHASE + FPHASE / 8 VCO periods
                against the feedback output. LOCK falls with RST or STDBY high,
                after four missing reference periods, or when the reference
                period moves by more than 1%.
ECLKBRIDGECS    Selects CLK0 or CLK1 with SEL.                                    Glitch-free switching
ECLKSYNCB       Takes STOP on the falling edge of ECLKI and holds ECLKO low       Synchronizer latency
                while it is set, so the output never has a short pulse.
CLKDIVF         Divides by 2 or 4. RST holds CDIVX low, and CDIVX rises on the    DIV "3.5", ALIGNWD (error)
                first rising edge of CLKI after RST falls. CDIVX lags CLKI by
                10 ps, which fixes the order of the two edges in simulation.
DELAYF          Mode USER_DEFINED with 128 taps of 25 ps. LOADN low restores      Other modes (error),
                DEL_VALUE. Each falling edge of MOVE steps one tap up with        tap size over process
                DIRECTION low and down with DIRECTION high, saturating at 0
                and 127, and CFLAG is set at the end of the range in the
                current direction. The delay is a transport delay.
IDDRX2F         Samples D on both edges of ECLK and shows the last four samples   ALIGNWD (error)
                on Q0 to Q3 from each rising edge of SCLK, Q0 being the first
                received.
ODDRX2F         Takes D0 to D3 on the rising edge of SCLK. D0 leaves on the       Output latency of the silicon
                second rising edge of ECLK after it, which is the next word
                boundary, then D1, D2 and D3 on the following edges.
==============  ================================================================  ================================

The tap size of DELAYF is an assumed figure of the receive interface budget.
The latency of ODDRX2F is chosen so that a loop from ODDRX2F through less than
one bit time of delay into IDDRX2F returns whole words, two word clocks later.

The output frequency of every EHXPLLL instance can be offset by a number of
ppm with the plusarg ``+EHXPLLL_PPM=<value>``. The real variable
``ppm_offset`` of an instance can also be written by the testbench at any
time, and the new rate applies from the next output edge. Output edges are
placed at exact real times and only the wait to each edge is rounded to the
precision, so an offset of a few ppm holds over any run length.

Delayed nonblocking assignments are not used. Verilator drops some of them
when they overlap, so DELAYF keeps its pending edges in a queue and releases
them in order.

``tb/links/tb_prims.sv`` checks the models under both simulators: the PLL
output periods at the settings of PLL B, a 150 ppm offset, the loss and return
of LOCK, the divider and edge clock after the documented stop and reset order,
the absence of short pulses on the edge clock, whole words through the gearing
loop, and the tap steps, limits and delay of DELAYF. ``make -C tb/links run``
runs it with the link testbenches.

Netlist simulation
------------------

``make sim-netlist`` runs six cases of the top-level testbench on the netlist
that ``make synth`` writes. The testbench is built with ``NETLIST`` defined, so
it reaches no RTL names. The logic cells take the simulation models of the
installed yosys (``common_sim.vh`` and ``ccu2c_sim.vh`` in its ``ecp5`` folder,
and ``simcells.v`` for the tristate buffers), and the clock and I/O primitives
take the models of ``tb/prims``.

Each case is checked exactly as in the RTL run, by the same transmit monitor
against the same expected file of the reference model, and with the same
register and counter checks at the end. Synthesis keeps the instance names of
the two PLLs, so the netlist run sets the same clock offsets as the RTL run
and the engine and register clocks slide against the core clock there too.

=======================  ===================================================================
Case                     Coverage
=======================  ===================================================================
``ratio_2to1``           compressed extents of four sectors and one sector
``ratio_stored``         stored extents of one and two sectors
``decode_1``             a reserved distance bit (a malformed token) ends the extent with
                         DECODE status and detail 1 after one sector, and a good extent follows
``apptag_escape``        three volume table entries written and read back over QSPI, six
                         sectors failed with status bit 3, the three counters and the error log
``lanes_twelve``         fourteen one-sector extents in a row, spread over all six lanes and
                         both stash slots of each
``core_reset_sequence``  a core soft reset written to CONTROL over QSPI in mid-traffic, the
                         transmit sequence across it, and every extent opened after the
                         announce ending as expected
=======================  ===================================================================

The cases run three at a time from one binary. Each prints its verdict line
and its wall-clock time, and the target ends with the count of cases passed.
It fails if any case fails, times out or gives no verdict. The every-case
assertions that read RTL names (those marked (b) in the testbench
documentation) and the lookup checks of ``backdoor.sv`` are not built, so the
netlist run checks only what the pins and the registers show.

The scenarios that reach the image only through its pins, the ASIC model and
QSPI also build with ``NETLIST`` defined. Among them are
``drift_reset_mid_frame``, ``core_reset_sequence``,
``engine_reset_mid_traffic``, ``end_before_report``, ``hard_reset_reannounce``,
``hard_reset_open``, ``pll_a_lock_loss``, ``clock_stop_relock`` and
``tx_frame_lost``. Only ``core_reset_sequence`` is run on the netlist.

The ``ecp5/cells_sim.v`` of yosys 0.69 declares DP16KD as an empty blackbox.
Verilator holds the outputs of such a module at zero, so every block RAM of the
netlist reads zero, the frame FIFO delivers headers of epoch 0, and the
dispatcher drops every frame as stale. The netlist run therefore leaves that
file out and gives the block RAMs the model ``flow/netlist/DP16KD.v``.

=================  ==========================================================  ===================================
Feature            Behaviour of the model                                      Not modelled
=================  ==========================================================  ===================================
Widths             1, 2, 4, 9 or 18 on each port, with the word address on     36 beside another width (error)
                   AD[13:4] and AD[1:0] as byte write enables at 18. Widths
                   of 1 to 4 leave out the ninth bits. At 36 on both ports,
                   port A writes with byte enables on ADA[3:0] and port B
                   reads, the lower 18 bits on DOA.
Write modes        NORMAL holds the output of the writing port, WRITETHROUGH   Two ports on one word in one
                   shows the new word, READBEFOREWRITE the old one.            cycle (simulation order decides)
Output register    REGMODE OUTREG adds a register enabled by OCE. At 36 each
                   half takes the REGMODE of its own pins and the clock and
                   OCE of port B.
Reset              SYNC clears the output latch and register on a clock edge   ASYNC_RESET_RELEASE, GSR
                   whatever CE is, ASYNC clears them at once. The array is
                   never cleared.
Other              CSDECODE, clock inversion by CLKAMUX and CLKBMUX, and the   Any other parameter (error)
                   INITVAL rows, loaded at time zero.
=================  ==========================================================  ===================================

Three checks run before the netlist is simulated. The last ``check`` pass of
the synthesis log must report no problems, because an undriven net reads 0 in
Verilator but may take any value in synthesis.
``scripts/check_netlist_models.py`` lists the cell types that the netlist
instantiates and fails unless each has exactly one model among the files given
to the simulator, that model is not a blackbox, and its body has behaviour.
``make sim-netlist-rams`` passes ``flow/netlist/ram_shapes.v`` through
``synth_ecp5``, requires its seven block RAMs to map to DP16KD, and compares
the netlist with the RTL over 200 us of random traffic on two clocks. The
shapes are those of the design: a two-clock FIFO memory of 36 bits with an
asynchronously reset read register, a 72-bit window whose read and write may
meet on one word, a memory 4 bits wide and an instance of ``buffer_ebr``.

Engine unit bench
-----------------

``make bench-engine`` builds ``tb/unit/engine`` with Verilator and runs every
group that ``tb/unit/engine/gen.py`` writes from the reference model. The bench
drives one engine with staged words and lane commands, takes its output with a
random ``out_ready``, and checks every word, poison flag and end record against
the model. A frame of staged words starts only when the staging FIFO has room
for all of it, as the data credits guarantee, and a frame of an extent that has
already ended is dropped whole, as the dispatcher drops the frames of a closed
tag. On every cycle the bench also checks that a presented output word stays
valid and unchanged until it is taken, and it reports that check as the group
``handshake``.

These groups cover the end of an extent and the window injection.

================================  ===========================================================================
Group                             Shows that
================================  ===========================================================================
``abort_sweep``                   no word follows the END of an aborted extent, over 24 ABORTs at different
                                  phases of the output
``boundary_after_queued_words``   after an early end the engine discards staged words only up to the
                                  BOUNDARY pointer, although the compressed length reaches into the words
                                  of the queued extent
``passed_boundary``               a BOUNDARY pointer that the engine has already passed counts as reached
``window_disarm``                 a request flips exactly one write of its word
``window_replaced``               a second request replaces an armed one
``window_reset_disarm``           an engine reset disarms a request
================================  ===========================================================================

The rate groups run four 16-sector extents each with ``out_ready`` held high
and count output bytes from the first command to the last END record.

=================  ===============================================  ===============
Group              Stream                                           B a cycle
=================  ===============================================  ===============
``rate_2to1``      2:1 data                                         5.91
``rate_tokens6``   6-byte matches at distance 1,000 (review R2)     3.03
``rate_mix``       (1, 4) and (1, 9) tokens in the ratio 2:3 (R2)   2.72
``rate_stored``    stored extents                                   7.98
=================  ===============================================  ===============

``tb/engine/run.sh`` runs an older bench of the engine outside CI. It reaches
into RTL names to check that no window read meets a word that is not yet
written.

Rate runs
---------

``make sim-long`` runs the full-length rate cases on the top-level testbench,
each about 384 sectors with every volume configured, and the stored cases
``rate_stored_slow_core`` and ``rate_stored_s1_slow_core`` with the core clock
200 ppm slow. The bars and the figures that each run reports are given in the
Top-level testbench document, section Checks, and the bound of each case in the
specification, section Sizes and margins.

==============  =====================  =====================================================
Stream          16 sectors             1, 2, 4 and 8 sectors, and 1 to 16 drawn uniformly
==============  =====================  =====================================================
2:1             ``rate_2to1``          ``rate_2to1_s1`` to ``rate_2to1_mixed_sizes``
3:1             ``rate_3to1``
4:1             ``rate_4to1``          ``rate_4to1_s1`` to ``rate_4to1_mixed_sizes``
6-byte matches  ``rate_tokens6``
token mix       ``rate_tokens_mix``    ``rate_tokens_mix_s1`` to ``rate_tokens_mix_mixed_sizes``
stored          ``rate_stored``        ``rate_stored_s1`` to ``rate_stored_mixed_sizes``
==============  =====================  =====================================================

The short case ``small_extents`` checks the small-extent path in CI. It sends
24 one-sector extents and then 16 extents of one to six sectors, and the ASIC
opens twelve at once, so every lane holds a queued extent. Two volumes have
table entries, one keeps its empty entry and one is above 255, and every fifth
extent carries an application tag that only the full mask of volume 0x70 fails.
