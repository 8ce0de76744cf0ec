Interface
=========

The image has three external interfaces: the receive link from the controller ASIC, the transmit link back to it, and the QSPI port of the management processor. The frame formats of both links are given in the specification, section Frames, and the pin of every port in the pin and bank plan.

Ports
-----

=============  =====  =====  =========================================================================
Port           Dir    Width  Function
=============  =====  =====  =========================================================================
``rx_clk``     in     1      forwarded receive clock, 300 MHz, LVDS with 100 Ω on-chip termination
``rx_frame``   in     1      receive frame lane, high for every link word of a frame
``rx_data``    in     8      receive data lanes, 600 Mb/s each
``tx_clk``     out    1      forwarded transmit clock, 300 MHz, edge aligned with the data, LVDS
``tx_frame``   out    1      transmit frame lane
``tx_data``    out    16     transmit data lanes, 600 Mb/s each
``ref_clk``    in     1      100 MHz board reference, LVCMOS33
``qspi_sck``   in     1      QSPI clock, at most 12.5 MHz
``qspi_cs_n``  in     1      QSPI select, low active
``qspi_io``    inout  4      QSPI data
``rst_n``      in     1      reset, low active, asynchronous
``irq_n``      out    1      interrupt, low while an enabled cause is pending
``link_up``    out    1      high while the receive link is locked
``fault``      out    1      high after an uncorrectable ECC error or a link loss, until cleared
=============  =====  =====  =========================================================================

Receive link
------------

Training
~~~~~~~~

The receive link trains every lane, the frame lane included, on training words. A training word carries the idle word ``0x3333_3333`` on the data lanes and the same pattern 1, 1, 0, 0 in time slots 0 to 3 on the frame lane, so all nine lanes toggle alike. The ASIC sends training words in place of idle words from its reset until it receives a LINK_STATUS that reports lock, and again from every LINK_STATUS that reports no lock until one reports lock. It sends no frames while it sends training words, and at least two idle words separate a training word from a frame, as they separate frames. At every other time idle words keep the frame lane low, as the specification gives in section Link words.

The link tells a training word apart by its frame lane alone. At any sampling phase every nibble of a training word holds both levels on the frame lane, whereas a frame holds it high and an idle gap holds it low for at least eight bit times. Training takes a link word only when the frame lane shows both levels in that word's two nibbles and in the two nibbles before them, and ignores every other word, so frames still in flight when training starts do no harm. Training waits for such words without a limit of its own. The lock state machine abandons a training that has not ended within 262,143 ``core_clk`` cycles (1.75 ms) and starts again with the clock measurement.

Training runs the three steps below on all nine lanes at once. The sweep moves every DELAYF tap together, and each lane keeps its own result.

==============  ======================  ===========================================================================================
Step            Training words          Rule
==============  ======================  ===========================================================================================
tap sweep       256 at each of 128      A lane fails a tap on any nibble that is not a rotation of 1, 1, 0, 0 or differs from the
                taps                    nibble before it. Each lane takes the centre of the passing run of at least 8 taps whose
                                        centre is closest to tap 64.
word alignment  64                      Each lane must show the pattern at one bit position throughout. A lane one bit ahead of or
                                        behind ``rx_data[0]`` is shifted by one bit, and a lane two bits away fails.
check           256                     The aligned words must read ``0x3333_3333`` on the data lanes and 1, 1, 0, 0 on the frame lane.
==============  ======================  ===========================================================================================

Training fails if a lane has no passing run or if the alignment or the check fails, and the lock state machine then starts again. The tap sweep waits 16 cycles after every tap step, so a training takes about 37,000 ``rx_word_clk`` cycles (247 µs) once training words arrive. Every lane, the frame lane included, may be skewed against ``rx_data[0]`` by less than one UI either way. The 128 taps of 25 ps (a) span 3.2 ns, almost two UI, so every lane finds an eye whatever its skew.

Framing loss
~~~~~~~~~~~~

While the link is locked, the framer checks the frame lane in every link word against the rules below. A training word counts as an idle word, because the ASIC keeps sending them until it learns of the lock.

==========================================================================  ======================  ==========================================
Fault                                                                       Framing lost after      Time
==========================================================================  ======================  ==========================================
frame lane neither low, high nor 1, 1, 0, 0 in a word, or an idle or        16 such words in a row  16 link words (107 ns)
training word whose data lanes differ from ``0x3333_3333``
frame with a length or CRC error                                            4 such frames in a row  4 frames
frame lane high for 16 link words after the CRC word of a frame             the 16th word           rest of the frame and 16 link words
==========================================================================  ======================  ==========================================

A frame lane stuck low while the ASIC sends frames turns frame words into idle words with wrong data, so framing is lost 16 link words into the first frame. While the ASIC sends no frames such a lane cannot be told from idle words, and nothing is lost. A frame lane stuck high turns the idle words after a frame into an overrun, and a lane that sticks high in an idle gap starts a frame whose header reads as idle words with a payload count of 819, so framing is lost after 1,656 link words (11.0 µs). The longest case is a count of 4,095, which gives 8,210 link words (54.7 µs). A frame lane that slips by one or more bits shows both levels at every frame start and end, so every frame has a length error and framing is lost at the fourth frame.

On a loss the lock state machine resets the receive word domain and the frame FIFO and raises the framing-lost event, on which the dispatcher starts a new epoch and ends every open extent with ABORT. It then measures the forwarded clock for 8,192 ``core_clk`` cycles (54.6 µs), restarts the edge clock and trains. The next LINK_STATUS reports no lock, the ASIC answers with training words, and the link locks again without a register access once the frame lane carries its pattern.

Link timing
-----------

Both links run at 600 Mb/s a lane, a unit interval (UI) of 1.667 ns. Figures marked (a) are assumed and must be confirmed by the board and the ASIC.

The IDDRX2F of every receive lane samples on both edges of the 300 MHz ``rx_edge_clk``, so each edge has one UI. Every lane, the frame lane included, trains its own DELAYF tap and word alignment on training words before each lock (section Receive link). The taps absorb static skew, including the skew of the frame lane against the data lanes, so the budget holds only the dynamic terms, and it is the same for all nine lanes. One tap serves both edges, so the duty-cycle distortion of the edge clock narrows the eye that the sweep finds.

=================================================================  ========
Receive term                                                       ps
=================================================================  ========
unit interval, half a period of ``rx_edge_clk``                    1,667
ASIC output jitter, peak to peak (a)                               300
duty-cycle distortion of ``rx_clk`` through ECLKSYNCB (a)          100
IDDRX2F setup and hold window (a)                                  400
drift of a lane against ``rx_edge_clk`` after training (a)         150
tap centre error, half a 25 ps tap on each eye edge (a)            25
margin                                                             692
=================================================================  ========

The transmit clock is forwarded edge aligned, so the ASIC samples each lane a quarter of the clock period (833 ps) after each clock edge.

=================================================================  ========
Transmit term                                                      ps
=================================================================  ========
half unit interval on each side of the sampling point              833
ODDRX2F output skew between pins of banks 2 and 3 (a)              200
board skew between pairs (a)                                       100
ASIC setup or hold requirement (a)                                 300
margin on each side                                                233
=================================================================  ========

The ASIC's turnaround runs from the CRC word of a transmit record to the first receive link word of the frame that the record allows. The credit round trip of the specification (section Sizes and margins) allows 2 µs. The rates of the full-length runs rest on the testbench's ASIC, whose figures are below. It acts on a record at the idle word after the CRC word, 0.8 ns into that word, and starts the frame at its next receive word boundary. It sends an OPEN first whenever it holds an extent credit, then one DATA frame for each grant in the order in which the grants arrived, with exactly two idle words after every frame.

================================  ==============================  ===========================
Record                            Frame that it allows            Turnaround
================================  ==============================  ===========================
CREDIT                            DATA of the granted extent      7.5 to 14.2 ns (a)
EXTENT_END                        OPEN of the next extent         7.5 to 14.2 ns (a)
LINK_STATUS with announce flag    OPEN                            7.5 to 14.2 ns (a)
================================  ==============================  ===========================

A frame that the ASIC is sending when the record arrives finishes first, so a CREDIT that arrives during a full DATA frame waits up to 262 receive link words (1.75 µs).

Output records
--------------

Every transmit frame is one record. SECTOR records of an extent leave in sector index order and its EXTENT_END record leaves after them. Records of different extents interleave in the order in which their checks completed, so extents may return out of order. CREDIT and LINK_STATUS records can leave between any two other records. The fields of each record are given in the specification, section Transmit frames.

A sector whose PI stash word is uncorrectable fails with status bit 2 and carries the stored field exactly as it was read, flipped bits included, and its guard and reference tag are checked against that field.

Status bit 3 (APP_TAG) marks a sector of a CHECKED extent whose stored application tag differs from the volume's tag under its mask, and every sector of a TABLE_ERROR extent (specification, section Application-tag check). Such a sector is counted in SECTORS_FAILED and APP_TAG_MISMATCHES and logged as a failed sector, like any other.

The merger reads each sector's status word from the slot table and falls back on the parity-checked copy that the ready queue keeps of its header fields. The copy holds no status or guard, so when only the slot-table status word is uncorrectable the sector leaves with the status word 0x0000_0000_0000_0004, status bit 2 alone. If both are bad, the tag and index of the sector are unknown and its SECTOR record is not sent. The extent's EXTENT_END then says exactly which sectors were sent, in the fields below, which are zero in every other EXTENT_END. The lane of the lost sector is held in flip-flops for each buffer slot, and the ready queue keeps the records of one lane in extent order, so the merger finds that EXTENT_END without the lost fields.

=======  ==================  ====================================================================
Bits     Field               Value after a sector was lost at read-out
=======  ==================  ====================================================================
7:0      end status          ECC (2) if the extent would have ended OK, else unchanged
15:8     detail              15 if the status was changed to ECC, else unchanged
20:16    sectors delivered   the SECTOR records sent for the extent
21       sectors lost        one
47:32    sectors sent        bit *i* set for every sector index *i* whose SECTOR record was sent
=======  ==================  ====================================================================

The record is also counted in EXTENT_ERRORS and logged. If an EXTENT_END record and its queue copy are both bad, the record is not sent and its extent gets no EXTENT_END.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes finish sectors in the same cycle
     - The write arbiter takes one lane word a cycle in round robin, so both sectors enter the ready queue, in the order in which their STATUS words are taken. The order between lanes is free.
   * - A CREDIT grant and the EXTENT_END of one tag
     - A grant still pending when the end is queued is discarded. A record at the head of the ready queue leaves only when no CREDIT is on its way from the dispatcher, in the dispatcher's output slice, the buffer's input slice or the merger, or once five CREDIT frames have left since it reached the head, which is all that those three places can hold. Control frames go first at every frame boundary. An EXTENT_END becomes visible to the merger six cycles after its ``end_notice_valid``, so every CREDIT that the dispatcher first offers up to five cycles after that notice leaves ahead of it. The dispatcher must offer no grant for the tag later than that. No grant for a tag follows its EXTENT_END.
   * - An ECC injection request for the sector buffer or the slot table while one of the same memory is armed
     - The new request replaces the armed one. A request that arrives in the cycle of the armed one's write also replaces it, and that write is not changed.
   * - An ECC injection request for a staging FIFO or a PI stash while one of the same memory is armed
     - The new request replaces the armed one. The lane decides a hit in the cycle before the write. A request that arrives in that cycle replaces the armed one and neither changes the write, and a request that arrives in the cycle of the write replaces the armed one after it has changed the write.
   * - A frame arrives in the first cycle after a reset of ``core_clk`` ends
     - The epoch register keeps its value through a soft core reset and the reset starts a new epoch, so a frame of the old epoch is dropped as stale. The same holds for a frame at the frame FIFO port after a reset of ``rx_word_clk``, which also starts a new epoch, even while the link is still training. After a hard reset the frame FIFO refuses transfers until both of its sides are out of reset.
   * - A QSPI read of a counter while it counts
     - The read returns the value of the last snapshot. An event in the same cycle as the snapshot is counted in the next one.
   * - The error log is full
     - A new entry is dropped and the drop counter steps. The entries already held are kept.
   * - An ECC injection request while the crossing of its memory is busy
     - The request is refused and sends nothing, and ECC_INJECT.REFUSED is set.
   * - OPEN and DATA frames of many extents at once
     - The dispatcher handles one frame word a cycle in arrival order. Frames of different extents are independent.
   * - Two window reads of one word
     - Both are counted, so the window corrected count can step more than once for one stored error.
   * - A QSPI WRITE of a volume table entry and lookups of that entry
     - The write takes effect in the ``reg_clk`` cycle in which the slave sees clock 14. A lookup that reads the EBR after that cycle returns the new entry, and one that reads it earlier the old one. A lookup reads the EBR at least two ``reg_clk`` cycles after its OPEN is taken, so every OPEN that the dispatcher takes after the write has taken effect uses the new entry, and an OPEN taken earlier may use either. Lookups and writes are not otherwise ordered, and a REG_RESET makes a waiting lookup read its entry again, so software quiesces a volume's extents around a change of its entry when the old and new values must not mix.
   * - A lookup, a QSPI READ of a volume table entry and a read for the error log at the EBR's read port in one cycle
     - They are served one after another, each with its own word. The log's read output is registered apart from that of lookups and table reads, and LOG_HEAD loads only from a log read, so a lookup or a table read never shows in LOG_HEAD or LOG_POP, and a READ of LOG_POP pops the entry that LOG_HEAD described.
   * - A QSPI WRITE of a volume table entry and an error log entry at the EBR's write port in one cycle
     - Both are written, one a cycle after the other. The order is free.
   * - An ECC injection request for the volume table while one is armed
     - The new request replaces the armed one. The request and the WRITE that it aims at are QSPI commands, at least one command apart, so they never meet in one cycle.
   * - An OPEN in the first cycle after a reset of ``reg_clk`` ends
     - Its lookup is sent once the port has seen the reset end and is answered from the table, which keeps its contents through the reset. The OPEN waits at its lane's command slice until then, and no sector fails.

QSPI
----

The management processor reaches the registers through a QSPI slave in the register block. SCK, CS_N and IO0 to IO3 are sampled in ``reg_clk`` (50 MHz) through two-flop synchronizers, and the slave acts on the SCK edges that it finds in the samples, so it has no clock of its own. The bus runs in SPI mode 0. SCK idles low, the master changes IO after falling edges, and both sides sample on rising edges.

Every phase of a command is quad. Each clock carries one nibble, most significant nibble first, and IO3 carries bit 3 of the nibble. Clock *n* below is the *n*-th rising edge of SCK after CS_N falls.

=======  ====  ======  =====================================================
Command  Code  Clocks  Phases
=======  ====  ======  =====================================================
READ     0x0B  16      command, address, two dummy clocks, data from slave
WRITE    0x02  14      command, address, data from master
=======  ====  ======  =====================================================

=======  ===============================  ===============================
Clocks   READ                             WRITE
=======  ===============================  ===============================
1, 2     command bits 7:4, 3:0            command bits 7:4, 3:0
3 to 6   address bits 15:12 to 3:0        address bits 15:12 to 3:0
7, 8     dummy, IO driven by neither      data bits 31:28, 27:24
9 to 14  data bits 31:28 to 11:8          data bits 23:20 to 3:0
15, 16   data bits 7:4, 3:0               none
=======  ===============================  ===============================

In a READ the master stops driving IO at the falling edge after clock 6. The slave drives all four IO lines from its response to clock 8 until its response to clock 16, and presents each nibble after the rising edge that sampled the one before, so the master samples data nibbles at clocks 9 to 16.

A WRITE takes effect when the slave sees clock 14. A READ takes the register value when the slave sees clock 6, and a read side effect (the pop of ``LOG_POP``) takes place only when it sees clock 16. If CS_N rises before that clock, the command is dropped and no register changes. Such a command is counted in ``COMMANDS_ABORTED`` if at least one clock was seen. An unknown command code is counted in ``COMMANDS_UNKNOWN`` and the rest of the command is ignored. Clocks after the last clock of a command are ignored until CS_N rises.

A command starts only on a falling edge of CS_N that the slave sees after the end of a register block reset. The pin samplers keep running through that reset, so a command whose CS_N falls in the first ``reg_clk`` cycle after the reset is served. A command in progress when the reset starts is dropped. CS_N must be high when the hard reset of ``reg_clk`` ends, because the samplers start from a deselected bus.

Timing
~~~~~~

The slave sees a rising edge of SCK 20 to 40 ns after it reaches the sampler, and changes IO one ``reg_clk`` cycle later. The figures below follow from that and from the assumed figures marked (a).

=============================================  ========  ========
Parameter                                      Min       Max
=============================================  ========  ========
SCK frequency (a)                                        12.5 MHz
SCK high time, SCK low time                    40 ns
CS_N fall to clock 1                           40 ns
SCK fall after the last clock to CS_N rise     0 ns
CS_N high time                                 40 ns
IO setup to SCK rise, master to slave          5 ns
IO hold after SCK rise, master to slave        25 ns
IO valid after SCK rise at the FPGA pin                  72 ns
IO hold after SCK rise at the FPGA pin         40 ns
=============================================  ========  ========

The read path sets the clock limit. At 12.5 MHz it leaves 2 ns.

==============================================================  =====
Read data budget at 12.5 MHz                                    ns
==============================================================  =====
SCK pin to first sampling flop (a)                              4
rising edge seen, two synchronizer cycles                       40
output register update, one cycle                               20
output register to IO pin (a)                                   8
board, FPGA to master (a)                                       1
master setup (a)                                                   5
total against the 80 ns period                                  78
==============================================================  =====

The write path has 15 ns of margin at the same frequency if the master changes IO within 10 ns of each falling edge (a), because the slave samples IO in the same cycle as SCK and needs IO stable from 5 ns before to 25 ns after the rising edge. A master that needs more than 5 ns of setup on reads runs SCK at 10 MHz or less.

Registers
---------

Registers are 32 bits wide and addressed by word with the 16-bit address of a command. Bits that a table does not name read as zero. An address that the map does not name reads as zero and ignores writes, and a write to a read-only register is ignored.

=============  ====================  ======  ============  ==============================================
Address        Name                  Access  Reset         Contents
=============  ====================  ======  ============  ==============================================
0x0000         ID                    RO      0x5049_5244   identification
0x0001         VERSION               RO      0x0001_0001   major version in [31:16], minor in [15:0]
0x0002         SCRATCH               RW      0             no function
0x0004         CONTROL               RW      0             soft resets
0x0005         LINK_STATUS           RO      sampled       receive link state and epochs
0x0008         INT_STATUS            RO/W1C  0             pending interrupt causes
0x0009         INT_ENABLE            RW      0             enabled causes, bits as in INT_STATUS
0x000C         ECC_INJECT            RW      0             error injection request and the outcome of the last write
0x0010         COUNTER_CONTROL       RO/WO   0             write: snapshot and clear, read: busy sources
0x0014         LOG_STATUS            RO      0             number of log entries in [8:0], 0 to 256
0x0015         LOG_HEAD              RO      0             state of the oldest log entry
0x0016         LOG_POP               RO      0             oldest log entry, popped by the read
0x0017         TABLE_STATUS          RO      0             parity of the last volume table read
0x0100–0x0119  core counters         RO      0             see Counters
0x0200–0x0255  lane counters         RO      0             0x0200 + 16 × lane + counter
0x0300–0x0302  local counters        RO      0             see Counters
0x1000–0x10FF  volume table          RW      none          expected application tag and mask of volumes 0 to 255
=============  ====================  ======  ============  ==============================================


Soft resets
~~~~~~~~~~~

===  ============  ====================================================================
Bit  Field         Function
===  ============  ====================================================================
0    RX_RESET      holds ``rx_word_clk`` in reset while set
1    ENGINE_RESET  holds ``engine_clk`` in reset while set
2    CORE_RESET    holds ``core_clk`` in reset while set
3    REG_RESET     writing 1 resets the register block, reads as zero
===  ============  ====================================================================

RX_RESET, ENGINE_RESET and CORE_RESET are levels to the reset logic of each domain. A write of REG_RESET resets the register block for four ``reg_clk`` cycles. Every register then returns to its reset value, so the three other bits of CONTROL clear too and release their domains. A write that sets REG_RESET together with another bit of CONTROL may or may not start that bit's reset, because the block reset clears the bit a few nanoseconds after the write set it (clock and reset plan, section Crossings), so software sets REG_RESET alone. Every counter reads as zero afterwards, and the error log is emptied. The volume table keeps its contents, and every lookup that the reset cuts off is sent again, so traffic is not interrupted and no extent fails. LINK_STATUS is kept, because it is sampled from ``core_clk`` by logic that only the hard reset clears.

Volume table
~~~~~~~~~~~~

Register 0x1000 + *v* holds the entry of volume *v*, for *v* from 0 to 255. The entries are kept with four parity bits in the upper half of the error log's EBR (specification, section Application-tag check).

=======  ======  ======  ==========================================================
Bits     Field   Access  Contents
=======  ======  ======  ==========================================================
15:0     TAG     RW      expected application tag
31:16    MASK    RW      1 for each bit of the tag that is compared
=======  ======  ======  ==========================================================

A WRITE stores the entry and its parity in the ``reg_clk`` cycle in which the slave sees clock 14. A READ returns TAG and MASK as stored, flipped bits included, and checks their parity. The entries have no reset: they are zero after configuration and keep their contents through every reset, REG_RESET and the ``rst_n`` pin included.

=====  ============  ====================================================================
Bit    Field         TABLE_STATUS
=====  ============  ====================================================================
0      PARITY_ERROR  the last READ of a volume table entry failed its parity check
=====  ============  ====================================================================

TABLE_STATUS is set or cleared by every READ of an entry, and REG_RESET clears it. A lookup does not change it.

A lookup of an entry that fails its parity answers TABLE_ERROR, so every sector of the extent fails with status bit 3, the TABLE_ERRORS counter steps and a log entry of type 5 names the volume. The stored entry stays bad until it is written again, so every later extent of that volume fails the same way. Software must rewrite the entry, which stores a fresh parity, and can read it back to see TABLE_STATUS clear. A loss of PLL B lock also gives TABLE_ERROR answers, to OPENs whose extents then end with ABORT. Those need no rewrite, and their log entries meet a register block in reset, so the crossing refuses them and counts them in LOG_ENTRIES_LOST.

Link status
~~~~~~~~~~~

=======  ===============  ===========================================================
Bits     Field            Contents
=======  ===============  ===========================================================
0        LOCKED           the receive link is locked
1        CLOCK_PRESENT    the forwarded clock is running
15:8     EPOCH            current epoch of the dispatcher
23:16    ANNOUNCED_EPOCH  epoch of the last LINK_STATUS frame sent with the announce flag
=======  ===============  ===========================================================

The fields are sampled together in ``core_clk`` and replace the register at least every 200 ns while ``core_clk`` is out of reset. A loss of lock between two samples is kept for the next sample, so INT_STATUS.LINK sees it even when LOCKED never reads low.

Interrupt and fault
~~~~~~~~~~~~~~~~~~~

===  =====  ================================================================================
Bit  Cause  Set
===  =====  ================================================================================
0    LOG    while the error log holds an entry, read-only
1    ECC    by an uncorrectable error counted in any source (the counters marked alert below)
2    LINK   by every link sample that reports a loss of lock
===  =====  ================================================================================

``irq_n`` is driven low while INT_STATUS AND INT_ENABLE is not zero. ``fault`` is driven high while ECC or LINK is set, whatever INT_ENABLE holds, so it means an uncorrectable error or a link loss since the last clear. Both pins follow INT_STATUS one ``reg_clk`` cycle later. Writing 1 to ECC or LINK clears it. A cause that arrives in the cycle of its clear keeps the bit set. LINK is set again by the next sample while the link is down, so it can be cleared only once the link is locked. After power-up ``fault`` therefore stays high until software clears LINK once the link has locked. ECC is set at most 0.5 µs after the event in its source domain.

ECC injection
~~~~~~~~~~~~~

A write to ECC_INJECT asks for an error in one word of one memory. It names the memory, the lane for a memory that each lane has, a single-bit or double-bit error and the word address, and the register block sends it as exactly one request (``inject_valid`` for one ``reg_clk`` cycle with a ``pi_pkg::inject_t``). The request reaches the clock of its memory through one of two injection crossings, one to ``core_clk`` and one to ``engine_clk``, except a request for the volume table, which stays in ``reg_clk``. A lane takes a ``core_clk`` request one cycle after the buffer, through a relay register of its own. The unit that holds the memory arms on a request that names it. At the next write to exactly that word address it flips bit 0 (single) or bits 0 and 1 (double) of the stored 72-bit code word, whose bits [63:0] hold the data and [71:64] the check bits, and then disarms. A new request for the same memory replaces an armed one, and a soft or hard reset of the unit's domain disarms it. A TABLE request flips bit 0 (single) or bits 0 and 8 (double) of the 36-bit stored entry at the next QSPI WRITE of that entry, so that either gives a parity error at the next lookup or READ of it. REG_RESET disarms it.

=======  ===========  ======  ==============================================================================
Bits     Field        Access  Contents
=======  ===========  ======  ==============================================================================
13:0     ADDRESS      RW      word address in the memory
16       DOUBLE       RW      1 for a double-bit error, 0 for a single-bit error
22:20    LANE         RW      lane 0 to 5 of a per-lane memory, ignored for BUFFER, SLOT and TABLE
26:24    MEMORY       RW      memory code, from the table below
28       CORE_BUSY    RO      the ``core_clk`` crossing cannot take a request
29       ENGINE_BUSY  RO      the ``engine_clk`` crossing cannot take a request
31       REFUSED      RO      the last write to ECC_INJECT sent no request
=======  ===========  ======  ==============================================================================

====  =========  ======================  ==============  ============================================
Code  Name       Memory                  Clock           ADDRESS
====  =========  ======================  ==============  ============================================
0     STAGE      staging FIFO            ``core_clk``    write address, 0 to 511
1     WINDOW     window                  ``engine_clk``  byte address divided by 8, 0 to 2,047
2     STASH      PI stash                ``core_clk``    16 × stash slot + sector index, 0 to 31
3     LANE_FIFO  lane FIFO               ``engine_clk``  write address, 0 to 511
4     BUFFER     checked-sector buffer   ``core_clk``    buffer word address, 0 to 8,191
5     SLOT       slot table              ``core_clk``    slot number, 0 to 31
6     TABLE      volume table            ``reg_clk``     volume number, 0 to 255
====  =========  ======================  ==============  ============================================

Data word *w* of buffer slot *s* has the buffer word address 512 × *s* + *w*, and slots 4 × *b* to 4 × *b* + 3 make up bank *b*. A SLOT request flips the status word of the entry, the code word that holds the tag, index, status and guard of the sector. With ADDRESS bit 4 set it flips the parity bit of the ready queue copy of the entry of slot ADDRESS[3:0] instead, and it is armed apart from a request for the entry itself, so that two requests make both bad. A word that the write arbiter discards because its lane was reset is not a write, and the request stays armed.

A write is refused if MEMORY is 7, if LANE is above 5 for a per-lane memory, if ADDRESS is beyond the memory, or if the crossing of the memory is busy. A refused write sends nothing. Every write to ECC_INJECT sets or clears REFUSED, and a read returns the fields of the last write. A crossing is busy from a request until its acknowledge returns, which takes less than 0.5 µs, and while the domain of its memory or ``reg_clk`` is in reset. Writes to ECC_INJECT are at least one command (1.1 µs) apart, so a write refused as busy means that the domain of its memory is in reset. A request that a reset of its memory's domain cuts off in the crossing still reaches its memory once, and one that a loss of PLL B lock cuts off on the ``reg_clk`` side reaches it once or not at all, never twice (clock and reset plan, section Crossings). A TABLE request uses no crossing and is never refused as busy. The frame FIFO and the error log have no injection.

The FIFO addresses count words from the reset of the FIFO, modulo 512, so the staging FIFO address of a lane is the number of staged words since the lane's last reset and the lane FIFO address the number of lane words. A sector takes the lowest-numbered free buffer slot when its first DATA word is written, and an extent takes the lowest-numbered lane that holds no extent. An extent placed on a lane that holds no extent takes stash slot 0, and one placed beside another extent the other slot. After a reset, tests can therefore aim a fault at a chosen word of a chosen sector.

Counters
~~~~~~~~

Every counter is 32 bits wide and stops at 0xFFFF_FFFF. The counters live in the clock domain of their events, in one set for ``core_clk``, one set for each lane in ``engine_clk`` and one local set in ``reg_clk``. A register read returns the snapshot of its set, which is taken on request. A set keeps counting through a reset of its own domain, and only a clear request zeroes it.

A write to COUNTER_CONTROL sends a request to every set. Bit 0 (COPY) copies every counter of a set into its snapshot in one cycle of its domain. Bit 1 (CLEAR) zeroes the counters in the same cycle, and without COPY it zeroes the snapshot too. Writing both reads and clears a set with no event lost. An event in the cycle of the copy is not in the snapshot and is counted in the next one, and an event in the cycle of the clear is the first count after it. A read never sees an increment directly, so a read that meets an increment returns the value of the last snapshot.

Reading COUNTER_CONTROL gives one busy bit a set. Bit 0 is the core set, bits 1 to 6 are lanes 0 to 5, and bit 7 is the local set. A set is busy from the write until its snapshot is in place, which takes less than 0.5 µs while its domain is out of reset, and for as long as its domain is held in reset. The sets are copied independently, each in one cycle of its own domain. While a set is busy its counters read as zero, and a new COUNTER_CONTROL write is ignored by that set. A request that a reset of the set's domain cuts off is carried out once or not at all, so software repeats a copy or clear that it needs after such a reset. After a register block reset every set is sent a clear and reads as zero.

=======  ======  =========================  ================================================================
Address  Source  Name                       Event
=======  ======  =========================  ================================================================
0x0100   core    FRAMES_ACCEPTED            OPEN that opens an extent, or DATA frame taken for staging
0x0101   core    STALE_FRAMES               frame of another epoch dropped
0x0102   core    UNKNOWN_TAGS               DATA frame for a tag not open
0x0103   core    SEQUENCE_ERRORS            unexpected receive sequence number
0x0104   core    BEYOND_CREDIT              DATA frame beyond the credit of its extent, or with a payload count of 0 or above 128
0x0105   core    PROTOCOL_VIOLATIONS        malformed or conflicting OPEN
0x0106   core    NEW_EPOCHS                 new epoch started
0x0107   core    RESYNCS                    RESYNC frame received
0x0108   core    CRC_ERRORS                 receive frame with a bad CRC word
0x0109   core    LENGTH_ERRORS              receive frame whose count disagrees with the frame lane
0x010A   core    OVERFLOWS                  receive frame lost to a full frame FIFO
0x010B   core    FRAMING_LOSSES             loss of lock by a framing fault, a frame FIFO parity error or a receive soft reset, but not by a stopped forwarded clock
0x010C   core    RELOCKS                    every lock of the receive link except the first after a reset of ``core_clk``
0x010D   core    SECTORS_SENT               SECTOR frame sent
0x010E   core    SECTORS_FAILED             SECTOR frame sent with a nonzero status
0x010F   core    EXTENTS_ENDED              EXTENT_END record queued
0x0110   core    EXTENT_ERRORS              EXTENT_END record with a status other than OK
0x0111   core    LANE_FIFO_CORRECTED        single-bit error corrected in a lane FIFO word
0x0112   core    LANE_FIFO_UNCORRECTABLE    uncorrectable lane FIFO word, alert
0x0113   core    BUFFER_CORRECTED           single-bit error corrected in a sector buffer, slot-table or record word
0x0114   core    BUFFER_UNCORRECTABLE       uncorrectable sector buffer, slot-table or record word, alert
0x0115   core    FRAME_PARITY_ERRORS        frame FIFO word read with a parity error, alert
0x0116   core    LOG_ENTRIES_LOST           error log entry refused by the log crossing
0x0117   core    APP_TAG_MISMATCHES         SECTOR frame sent with status bit 3
0x0118   core    UNCHECKED_OPENS            lookup answered UNCHECKED (volume number above 255)
0x0119   core    TABLE_ERRORS               lookup answered TABLE_ERROR
+0x0     lane    STAGE_CORRECTED            single-bit error corrected in a staging word
+0x1     lane    STAGE_UNCORRECTABLE        uncorrectable staging word, alert
+0x2     lane    WINDOW_CORRECTED           single-bit error corrected in a window word
+0x3     lane    WINDOW_UNCORRECTABLE       uncorrectable window word, alert
+0x4     lane    STASH_CORRECTED            single-bit error corrected in a stash word
+0x5     lane    STASH_UNCORRECTABLE        uncorrectable stash word, alert
0x0300   local   LOG_ENTRIES_DROPPED        error log entry dropped because the log was full
0x0301   local   COMMANDS_ABORTED           QSPI command dropped by CS_N rising early
0x0302   local   COMMANDS_UNKNOWN           QSPI command with an unknown code
=======  ======  =========================  ================================================================

Lane counter addresses are offsets from 0x0200 + 16 × lane. Each event is a one-cycle pulse in its domain, and pulses in consecutive cycles each count. The frame FIFO has byte parity only, so its memory class has an error count and no corrected count.

Error log
~~~~~~~~~

The error log is a FIFO of 256 entries in the lower half of one EBR. The sector buffer writes one entry for every EXTENT_END record with a status other than OK and for every failed sector, and the lookup port one for every TABLE_ERROR answer that it takes. An entry of the lookup port that meets one of the sector buffer in the same cycle follows it one cycle later. Entries cross from ``core_clk`` through a 32-entry crossing, which the register block drains one entry a ``reg_clk`` cycle. An entry that the crossing refuses is counted in LOG_ENTRIES_LOST, and an entry that arrives while the log holds 256 entries is dropped and counted in LOG_ENTRIES_DROPPED, even if the oldest entry is popped in that cycle. The crossing refuses entries while the register block or ``core_clk`` is in reset, and entries still in the crossing when either reset starts are lost without a count.

Each entry is stored with even parity over its 35 stored bits, formed before the crossing, so the parity covers both memories. Bit 3 of the entry type is not stored and reads as zero.

====  ============  =================================================================  ==============  ============  ====================
Type  Name          Written for                                                        STATUS          TAG           DETAIL
====  ============  =================================================================  ==============  ============  ====================
1     SECTOR        a SECTOR frame sent with a nonzero status                          sector status   extent tag    sector index
2     EXTENT        an EXTENT_END record with a status other than OK                   end status      extent tag    detail code
3     BUFFER        an uncorrectable slot-table status word or record at read-out      zero            zero          slot or record
4     LANE_WORD     an uncorrectable lane STATUS word whose sector is then not sent    zero            zero          lane
5     TABLE_ERROR   a lookup answered TABLE_ERROR                                      zero            volume        2 × lane + slot
====  ============  =================================================================  ==============  ============  ====================

=======  ============  ======================================================================
Bits     Field         LOG_HEAD
=======  ============  ======================================================================
31       VALID         the log holds an entry, and the other fields describe the oldest one
30       PARITY_ERROR  the oldest entry fails its parity check
2:0      TYPE          entry type
=======  ============  ======================================================================

=======  ============  ======================================================================
Bits     Field         LOG_POP
=======  ============  ======================================================================
31:24    STATUS        sector status or end status
23:8     TAG           extent tag
7:0      DETAIL        sector index or detail code
=======  ============  ======================================================================

To read an entry, software reads LOG_HEAD and, if VALID is set, LOG_POP. The oldest entry changes only when a READ of LOG_POP completes, so the two reads describe the same entry. A READ of LOG_POP on an empty log returns zero and pops nothing, and a READ of LOG_POP dropped before clock 16 leaves the entry in place. A new entry is visible in LOG_STATUS and LOG_HEAD one ``reg_clk`` cycle after it is written.
