Clock and reset plan
====================

The image has five clocks in the fabric and two edge clocks. Two PLLs on the 100 MHz board reference make the transmit clocks, the engine clock and the register clock. The receive clocks come from the forwarded clock of the ASIC and stop whenever the ASIC stops it. The reference clock itself runs only the start sequence of the transmit gearing.

Clocks
------

=================  ==========  =========================================================  ==================================================
Clock              Frequency   Source                                                     Contents
=================  ==========  =========================================================  ==================================================
``rx_edge_clk``    300 MHz     ``rx_clk`` pin (PCLKT6_1), ECLKSYNCB of bank 6              IDDRX2F of the receive lanes
``rx_word_clk``    150 MHz     CLKDIVF on the left edge, divide by 2                       receive gearing, alignment, frame check, frame FIFO write side
``tx_edge_clk``    300 MHz     PLL A CLKOP, ECLKBRIDGECS, ECLKSYNCB on the bridge          ODDRX2F of the transmit lanes
``core_clk``       150 MHz     CLKDIVF on the right edge, divide by 2                      dispatcher, lane core sides, sector buffer, merger, transmit framing, lock state machine
``engine_clk``     90 MHz      PLL B CLKOP                                                 LZ engines, realigners
``reg_clk``        50 MHz      PLL B CLKOS                                                 QSPI slave, registers, counters, error log
``ref_clk``        100 MHz     ``ref_clk`` pin                                             PLLs, transmit gearing start
=================  ==========  =========================================================  ==================================================

The transmit word clock and ``core_clk`` are the same net, so the transmit framing needs no crossing. Each link module takes its word clock and its edge clock as ports, so its gearing is timed against the clock that drives it.

=====  ==============  ==========  ========  =========  =========  ==========
PLL    Site            CLKI_DIV    CLKFB     VCO        CLKOP      CLKOS
=====  ==============  ==========  ========  =========  =========  ==========
A      EHXPLL_UR       1           3         600 MHz    300 MHz    unused
B      EHXPLL_LR       10          9         450 MHz    90 MHz     50 MHz
=====  ==============  ==========  ========  =========  =========  ==========

PLL A divides its VCO by 2 for CLKOP. PLL B divides it by 5 for CLKOP and by 9 for CLKOS. PLL A takes the reference on the dedicated input of the upper right PLL, and PLL B takes it over general routing.

The transmit gearing starts in ``ref_clk`` after PLL A locks. The edge clock is stopped at ECLKSYNCB, the CLKDIVF and every ODDRX2F are released from reset 16 reference cycles after lock, and the edge clock runs again 8 cycles later, so every output starts on the same phase of the divided clock. ``core_clk`` resets stay asserted until then.

Crossings
---------

A crossing of data or control is a dual-clock EBR FIFO with Gray-coded pointers, a two-flop synchronizer on a level that holds for at least three destination cycles, a four-phase handshake whose data is held stable from request to acknowledge, or a 3-bit Gray-coded event count that the destination follows one step a cycle. A reset crosses through a reset synchronizer, or as a level through a two-flop synchronizer. A few inputs have no launching flop, or change only while the logic that they reach is stopped or held in reset, and their rows or the text below the table give the reason. Every other crossing is bounded in the routed design by the routed delay of the net from the launching flop to its first load in the destination domain. For a Gray pointer, an event count, a synchronizer input or a reset the bound is one period of the faster of the two clocks less 0.5 ns, which keeps the skew between the bits of a pointer below one destination cycle, so a sample is never off by more than one step. Handshake data is held from the request until the acknowledge returns, and the request needs two destination cycles through its synchronizer, so the bound for handshake data is two destination periods less 0.5 ns. ``scripts/pnr.py`` takes every net of the routed timing report whose driver and load are clocked by different clocks and checks it against these bounds.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
     - Bound
   * - frame FIFO commit pointer
     - ``rx_word_clk``
     - ``core_clk``
     - Gray pointer that steps once a cycle toward the binary commit value
     - 6.2 ns
   * - frame FIFO read pointer
     - ``core_clk``
     - ``rx_word_clk``
     - Gray pointer
     - 6.2 ns
   * - clock activity
     - ``rx_word_clk``
     - ``core_clk``
     - toggle of the word clock divided by 16
     - 6.2 ns
   * - receive link training results, done and passed
     - ``rx_word_clk``
     - ``core_clk``
     - two-flop synchronizer on levels
     - 6.2 ns
   * - receive link run and training request
     - ``core_clk``
     - ``rx_word_clk``
     - two-flop synchronizer on levels
     - 6.2 ns
   * - receive link CRC error, length error, overflow and framing fault
     - ``rx_word_clk``
     - ``core_clk``
     - Gray event count, one for each event
     - 6.2 ns
   * - receive domain resets, word and clock activity
     - ``core_clk``
     - ``rx_word_clk``
     - reset synchronizers
     - 6.2 ns
   * - receive edge clock stop and gearing reset
     - ``core_clk``
     - ``rx_edge_clk``, ``rx_word_clk``
     - levels of the lock state machine, one step every eight cycles
     - none needed
   * - staging FIFO, one a lane
     - ``core_clk``
     - ``engine_clk``
     - EBR FIFO, Gray pointers both ways
     - 6.2 ns
   * - PI stash, one a lane
     - ``core_clk``
     - ``engine_clk``
     - dual-clock EBR, ordered by the command handshake
     - no fabric path
   * - lane commands, one a lane
     - ``core_clk``
     - ``engine_clk``
     - four-phase handshake
     - 6.2 ns request, 21.7 ns data
   * - lane FIFO, one a lane
     - ``engine_clk``
     - ``core_clk``
     - EBR FIFO, Gray pointers both ways
     - 6.2 ns
   * - reset of the other side, in the frame, staging, lane and error log FIFOs
     - write clock, read clock
     - read clock, write clock
     - two-flop synchronizer on a level, set by the side's own reset
     - 6.2 ns
   * - lane reset state, one a lane
     - ``core_clk``, ``engine_clk``
     - ``engine_clk``, ``core_clk``
     - reset synchronizers of the combined source, and a two-flop synchronizer on the engine side's reset for ``lane_in_reset``
     - 6.2 ns
   * - acknowledge, owed flag and side resets, in every four-phase handshake
     - destination clock, source clock
     - source clock, destination clock
     - two-flop synchronizers on the acknowledge and owed levels, reset synchronizers for the source's reset and for the reset of either side
     - 6.2 or 10.6 ns
   * - counter snapshots
     - ``core_clk``, ``engine_clk``
     - ``reg_clk``
     - four-phase handshake
     - 6.2 or 10.6 ns request, 39.5 ns data
   * - ECC alerts of the core counter set and of each lane set
     - ``core_clk``, ``engine_clk``
     - ``reg_clk``
     - four-phase handshake, which sets INT_STATUS.ECC and so drives ``fault``
     - 6.2 or 10.6 ns request, no data
   * - LINK_STATUS sample
     - ``core_clk``
     - ``reg_clk``
     - four-phase handshake offered in every cycle, without a destination register
     - 6.2 ns request, 39.5 ns data
   * - error log entries
     - ``core_clk``
     - ``reg_clk``
     - dual-clock FIFO with Gray pointers
     - 6.2 ns
   * - error log crossing resets
     - ``core_clk``, ``reg_clk``
     - ``reg_clk``, ``core_clk``
     - reset synchronizers of the combined source, the ``core_clk`` reset or the register block reset
     - 6.2 ns
   * - injection requests
     - ``reg_clk``
     - ``core_clk``, ``engine_clk``
     - four-phase handshake
     - 6.2 or 10.6 ns request, 12.8 or 21.7 ns data
   * - lookup requests
     - ``core_clk``
     - ``reg_clk``
     - four-phase handshake
     - 6.2 ns request, 39.5 ns data
   * - lookup answers
     - ``reg_clk``
     - ``core_clk``
     - four-phase handshake
     - 6.2 ns request, 12.8 ns data
   * - register block reset, for the lookup port
     - ``reg_clk``
     - ``core_clk``
     - reset synchronizer, read as a level of four ``reg_clk`` cycles or more
     - 6.2 ns
   * - PLL B lock, for the lookup port
     - PLL B lock output
     - ``core_clk``
     - two-flop synchronizer on a level
     - no clocked source, so no bound
   * - QSPI pin samplers
     - ``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` pins
     - ``reg_clk``
     - two-flop synchronizers, with the SCK edges found in the samples
     - no clocked source, so no bound
   * - RX_RESET level
     - ``reg_clk``
     - ``core_clk``
     - two-flop synchronizer on a level
     - 6.2 ns
   * - CORE_RESET and ENGINE_RESET levels
     - ``reg_clk``
     - ``core_clk``, ``engine_clk``
     - reset synchronizers
     - 6.2 or 10.6 ns
   * - ``rst_n`` pin and PLL B lock
     - pin, PLL B lock output
     - ``core_clk``, ``engine_clk``, ``reg_clk``
     - reset synchronizers
     - no clocked source, so no bound
   * - transmit gearing start
     - ``ref_clk``
     - ``core_clk``
     - reset synchronizers
     - 6.2 ns
   * - transmit edge clock stop and gearing reset
     - ``ref_clk``
     - ``tx_edge_clk``, ``core_clk``
     - levels of the start sequence
     - none needed
   * - PLL A lock, for the transmit gearing start
     - PLL A lock output
     - ``ref_clk``
     - asynchronous reset, released without a synchronizer
     - no clocked source, so no bound

The stash is written before its OPEN command enters the handshake and read only after the command arrives, at least two ``engine_clk`` cycles later, so its two ports never meet on one address.

The lock state machine lowers the run and training request levels only when it starts again, and it asserts the word reset one cycle later. A level shorter than three cycles is therefore always followed by that reset, which clears whatever the level started in ``rx_word_clk``.

The lock state machine restarts the receive clocks in four steps of eight ``core_clk`` cycles. It stops the edge clock at ECLKSYNCB, resets the CLKDIVF and every IDDRX2F, releases them and runs the edge clock again. The word reset is asserted from before the first step until after the last, so no flop of ``rx_word_clk`` acts on what it samples meanwhile, and the divider and the gearing leave reset while the edge clock is stopped. The clock activity count runs through the restart, and the lock state machine ignores it until the restart has ended. The transmit start sequence works the same way from ``ref_clk``, and ``core_clk``, which the transmit divider makes, has no edge until the transmit edge clock runs again. None of these levels needs a routed bound. The start sequence itself leaves its reset when PLL A locks, without a synchronizer. In the first ``ref_clk`` cycle after the release only bit 0 of its count can change, so a release that this flop sees a cycle late delays the whole sequence by one cycle and keeps its spacing.

RX_RESET passes a two-flop synchronizer rather than a reset synchronizer, because it resets nothing directly. The lock state machine reads it as a level, restarts the link while it is high and keeps the word reset asserted until it falls. A CONTROL bit is held from one write to the next, at least one QSPI command (1.1 µs). A write that also sets REG_RESET is the exception. The block reset that it starts clears CONTROL asynchronously a few nanoseconds after the same ``reg_clk`` edge has set the other bits, so RX_RESET, CORE_RESET or ENGINE_RESET set in that write reaches its synchronizer as a pulse far shorter than a cycle, which may or may not be seen.

The QSPI pins are sampled in ``reg_clk`` by two-flop synchronizers. A pin has no launching flop, so the routed check has no net to measure. SCK and CS_N hold each level for at least 40 ns, two ``reg_clk`` cycles, so every edge is seen. The slave takes IO from the sample in which it first sees SCK high, so the setup of 5 ns and the hold of 25 ns that the interface document gives in section QSPI hold only while SCK and IO reach their first flops within 5 ns of each other, less that flop's setup or hold time. This difference is an assumed figure and is not checked in the routed design.

Each side of a dual-clock FIFO sees the reset of the other side through a two-flop synchronizer that its own reset sets, and refuses transfers while that level is high. Both sides of every such FIFO are reset by the same events, so the level only holds a side until the other has left its reset, and no short reset of one side alone has to be caught. When the lock state machine restarts the link, the frame FIFO's read side enters its reset one cycle before the write side. The error log crossing takes the ``core_clk`` reset and the register block reset on both sides, so either reset empties both sides together.

An event count relies on two conditions. Fewer than eight events may be outstanding at the destination, because a count that runs eight steps ahead looks unchanged. The destination's clear, which is the lock state machine's word reset, must cover the time in which the source's reset moves the count by more than one step. The CRC error, length error and overflow events are pulses at a frame end, which comes at most every second ``rx_word_clk`` cycle. A framing fault ends the lock, and each of its three causes pulses once before the word reset, because a cause can pulse again only after a good frame or idle word and four more bad frames or 16 more bad words. The destination takes one step a cycle and sees a step at most four cycles after it, so no more than three events are outstanding. The source's reset is the receive word reset, whose only source is the lock state machine's word reset, itself asserted asynchronously by a reset of ``core_clk``, which also resets the destination. The count drops to zero as the reset is asserted and stays there until the reset ends, and the word reset lasts at least through the clock measurement of 8,192 cycles, far longer than the three cycles in which the synchronized count settles.

Each side of a four-phase handshake (``cdc_handshake``) is reset by its own reset. The acknowledge flag and the request synchronizer in the destination clock are reset by the source's reset, so that a reset of the destination alone leaves the state of the transfer in flight intact. A transfer is accepted when ``src_valid`` and ``src_ready`` are both high and delivered when ``dst_valid`` and ``dst_ready`` are both high. The rules are:

* ``src_ready`` is low while either side is in reset and for two source cycles after both have left it.
* A transfer is delivered exactly once, with its own data, if neither side is reset between its acceptance and the return of ``src_ready``.
* A reset of the destination alone neither loses nor repeats a transfer. A word captured but not yet taken is forgotten and captured again from the request, which is still high, and a word already taken leaves the acknowledge set, so it is not captured again.
* A reset of the source alone never repeats a transfer. A word that the destination has captured is still delivered, and the source accepts nothing new until it has been taken. A word that the destination has not yet captured, in the two or three destination cycles after acceptance, is lost.

The lookup request crossing takes the ``core_clk`` reset on its source side and the register block reset, REG_RESET or the hard ``reg_clk`` reset, on its destination side. The answer crossing takes them the other way round. A REG_RESET therefore keeps a request that the request crossing holds and loses an answer that the core side has not captured, and the core side sees the reset through its own synchronizer and sends every waiting request again (specification, section Application-tag check). The port sees PLL B lock through a synchronizer of its own rather than through the ``reg_clk`` reset, because it must see the lock return before any lane leaves its engine reset. Its synchronizer sees the lock within three ``core_clk`` cycles (20 ns), and a lane leaves the engine reset no earlier than three ``engine_clk`` edges and two ``core_clk`` cycles after the lock (46 ns), while the ``reg_clk`` reset ends only on the third ``reg_clk`` edge (60 ns).

The two ECC injection crossings take the hard ``reg_clk`` reset on their source side, which the soft reset of the register block (REG_RESET) does not assert, so a register-block reset in the middle of an injection leaves it intact. Their source is reset alone only by a loss of PLL B lock, and then only the crossing to ``core_clk``, while every register returns to its default. The counter request crossings are reset alone on their source side by the same event, and on their destination side by the soft resets of ``core_clk`` and ``engine_clk``. The source data register has no reset, so a reset never changes the data under a capture in the other clock. The crossing-library bench sweeps a reset of the source alone, the destination alone and both over every phase of a transfer, in both clock ratios, offers a new transfer in the first source cycle after each reset, and fails on any loss that the rules above do not allow. It was seen to fail (42 repeated and 42 lost words in the slow-to-fast ratio) on a copy whose acknowledge was reset by the destination's reset.

Resets
------

Each domain has a reset synchronizer that asserts asynchronously and releases on the third edge of its own clock. The ``core_clk`` reset has a fourth stage, which the floorplan fixes at the centre of the die, so it releases on the fourth edge, one cycle after the epoch register reset. The first three stages are then placed by their sources near the pins, and only the fourth drives the loads in every corner.

================  ================================================================================
Reset             Sources
================  ================================================================================
epoch register    ``rst_n`` pin, loss of PLL A lock, held until the transmit gearing has started
``core_clk``      ``rst_n`` pin, loss of PLL A lock, core soft reset, held until the transmit gearing has started
``engine_clk``    ``rst_n`` pin, loss of PLL B lock, engine soft reset
``reg_clk``       ``rst_n`` pin, loss of PLL B lock; the register soft reset acts inside the register block
``rx_word_clk``   ``core_clk`` reset, receive soft reset, the lock state machine
lookup numbers    as the epoch register, so a soft reset of ``core_clk`` keeps them
lane crossings    ``core_clk`` reset or ``engine_clk`` reset, synchronized into both clocks
================  ================================================================================

The effect of each domain's reset alone is given in the specification, section Resets.
