Specification
=============

The image decompresses extents that arrive from the controller ASIC, regenerates and checks the T10 protection information of every 4 KB sector, and returns checked sectors to the ASIC. It runs on an LFE5U-85F, speed grade 8, in the CABGA756 package, and uses no multipliers or DSP blocks.

Compressed extents arrive on an eight-lane LVDS link. The receive link checks each frame and passes good frames through the frame FIFO into ``core_clk``. The dispatcher assigns each extent to one of six lanes. A lane contains a staging FIFO, a protection-field stash, one LZ engine with its 16 KB window, one sector realigner and checker, and a lane FIFO. The write arbiter of the checked-sector buffer moves finished sectors from the six lane FIFOs into 16 buffer slots, and the merger sends them on the sixteen-lane transmit link in the order in which their checks completed.

Link words
----------

Both links are source synchronous at 600 Mb/s a pair with a forwarded 300 MHz clock. Each I/O cell gears four bits into one word-clock cycle, with time slot 0 received or sent first. Bit ``4*i + t`` of a link word is lane ``i`` in time slot ``t``. A receive link word has 32 bits and a transmit link word 64 bits.

The frame lane is high for every link word of a frame and low for idle words. Idle words carry ``0x3333_3333`` on the receive link and ``0x3333_3333_3333_3333`` on the transmit link, so every lane shows the pattern 1, 1, 0, 0 in time slots 0 to 3. At least two idle words separate frames on both links. While the receive link trains, the ASIC sends training words in place of idle words, which carry the same pattern on the frame lane as well (Interface, section Receive link).

Frames
------

A frame is a sequence of 64-bit frame words: a header, the payload, and a CRC word. On the receive link each frame word takes two link words, bits [31:0] first. On the transmit link each frame word is one link word.

The CRC word holds the CRC-32 of the header and payload words in bits [31:0] and zero in bits [63:32]. The CRC is the reflected CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7 reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the bytes of each word in little-endian order, byte 0 being bits [7:0]. A frame whose CRC word differs in any bit is bad. The receive link writes the header and payload words of each good frame into the frame FIFO and drops the CRC word, and a bad frame leaves nothing in the FIFO.

Every header has the same layout.

=======  ====================================================================
Bits     Field
=======  ====================================================================
63:60    frame type
59:52    sequence number
51:44    epoch
43:32    payload word count
31:16    extent tag
15:0     type-specific field
=======  ====================================================================

Receive frames
~~~~~~~~~~~~~~

=====  ==========  ================  =======================================
Type   Name        Payload words     Type-specific field
=====  ==========  ================  =======================================
1      OPEN        2 + sectors       zero
2      DATA        1 to 128          bit 0 is the last-frame flag
3      RESYNC      0                 zero
=====  ==========  ================  =======================================

OPEN payload word 0 is the start LBA. Word 1 holds the compressed length in bytes in [31:0] (1 to 65,536), the sector count in [36:32] (1 to 16), the stored flag in bit 40 and the volume number in [63:48]. Every other bit of word 1 is zero. Words 2 onwards hold the stored protection field of each sector in order.

A protection field word holds the guard in [63:48], the application tag in [47:32] and the reference tag in [31:0].

DATA payload words carry the compressed stream, byte ``k`` of a word in bits [8k+7:8k]. The payloads of an extent's DATA frames, in order, form its stream, and bytes of the last word beyond the compressed length are padding that the engine ignores. One data credit covers one DATA frame of up to 128 words (1 KB).

RESYNC asks for a new epoch. It is accepted whatever its epoch and sequence fields hold and uses no sequence number.

Transmit frames
~~~~~~~~~~~~~~~

=====  ============  ================  =======================================
Type   Name          Payload words     Type-specific field
=====  ============  ================  =======================================
1      SECTOR        514               sector index in [3:0]
2      EXTENT_END    1                 zero
3      CREDIT        1 to 4            zero
4      LINK_STATUS   1                 zero
=====  ============  ================  =======================================

SECTOR carries the 512 data words of the sector, then the stored protection field word of the sector, then the status word. Data byte ``8w + k`` of the sector is in bits [8k+7:8k] of data word ``w``. The status word holds the sector status in [7:0] and the computed guard in [31:16], and zero elsewhere. The header carries the extent tag and the epoch in which the extent was opened.

EXTENT_END holds the end status in [7:0], the detail code in [15:8] and the number of sectors delivered in [20:16]. Bit 21 and bits [47:32] are set only for an extent that lost a sector at read-out, as the interface document gives in its section Output records. Its header carries the extent tag and epoch.

Each CREDIT payload word grants data frames to one extent, with the tag in [31:16] and the number of frames granted in [7:0]. Grants add to the ASIC's data credit for that extent. The header epoch is the current epoch and the header tag is zero.

LINK_STATUS holds the epoch in [7:0], the lock flag in bit 8, the announce flag in bit 9 and the restart flag in bit 10. Its header tag is zero and its header epoch equals the payload epoch.

The transmit sequence number counts every transmit frame modulo 256 and starts at zero after a hard reset only. A soft reset of ``core_clk`` keeps it, so the frames that such a reset loses show as a gap. The receive sequence number counts every OPEN and DATA frame of an epoch modulo 256, starting at zero.

LZ format
---------

The compressed stream is a sequence of tokens. Each token is laid out in this order.

1. A token byte. Bits [7:4] are the literal length and bits [3:0] the match length code.
2. If the literal length is 15, extension bytes follow. Each adds its value to the length, and a byte of 255 means that another extension byte follows.
3. The literal bytes.
4. A two-byte little-endian distance field. Bits [13:0] hold the distance minus one and bits [15:14] must be zero.
5. If the match length code is 15, extension bytes follow as for the literal length.

The match length is the code plus four. The match copies bytes starting the given distance back in the extent's output, and a match may overlap its own output when the distance is smaller than the length. The last token of an extent ends after its literals. Its match code must be zero and it has no distance field. A token is the last one exactly when the stream has no bytes left after its literals. The output may also be completed by a match, and the stream then ends with that token. Any byte after the completed output gives detail 7, an empty token too, except a distance field after the literals that completed it, which is checked as the match of its token.

The decompressed output of an extent is exactly its sector count times 4,096 bytes. An extent with the stored flag carries its sectors as raw bytes, and its compressed length must equal that size.

The engine ends an extent with end status 1 (decode error) on the first of these faults in stream order, with the detail code given. A literal or a match is checked once its length is complete and before any of its bytes is output, so detail 3 delivers only the sectors completed before that token, and detail 4 also those that its own literals complete. Reserved distance bits are checked before the distance range, and both before the match length extension. Detail 5 is raised at the extension byte that takes the length past 65,535, the match length counting its added four. Literal bytes that arrive before a truncation are output. Detail 9 is checked when the extent starts, and no word is output. The engine emits whole words only, so a partial word at an early end is dropped. A stream whose DATA frames stop before its compressed length is judged on the bytes that arrived, and it ends with detail 6 where they run out, also at a token boundary.

======  ======================================================================
Detail  Fault
======  ======================================================================
1       distance bits [15:14] not zero
2       distance greater than the bytes already produced in the extent
3       literal that runs past the extent's last sector
4       match that runs past the extent's last sector
5       literal or match length greater than 65,535
6       stream that ends inside a token, or a last token with a nonzero match code
7       stream bytes left after the last sector is complete
8       stream that ends at a token boundary before the last sector is complete
9       stored extent whose compressed length differs from its size
======  ======================================================================

Protection information
----------------------

The guard is the CRC-16 of T10-DIF (polynomial 0x8BB7, initial value zero, no reflection, no final XOR) over the 4,096 data bytes of the sector, in byte order and most significant bit first. The expected reference tag is the lower 32 bits of the start LBA plus the sector index. Both are compared with the stored field of the sector. The stored application tag is compared with the expected tag of the extent's volume under its mask, as section Application-tag check gives. The escape values of T10 (an application tag of 0xFFFF) disable none of the three checks.

Sector status
~~~~~~~~~~~~~

The sector status is a bit mask, and zero means the sector is good.

===  ===========================================================================
Bit  Meaning
===  ===========================================================================
0    computed guard differs from the stored guard
1    expected reference tag differs from the stored reference tag
2    uncorrectable ECC error in a word of the sector, or a poisoned window byte
3    application tag differs from the expected tag under the mask, or the extent's volume table entry could not be read (APP_TAG)
===  ===========================================================================

A sector whose check did not complete is never sent. It is counted as not delivered in the EXTENT_END record.

Extent end status
~~~~~~~~~~~~~~~~~

======  ============  ====================================================================
Status  Name          Cause and detail codes
======  ============  ====================================================================
0       OK            every sector was decoded and checked
1       DECODE        a fault of the LZ format, details 1 to 9
2       ECC           uncorrectable staging word (10), poisoned window byte (11), uncorrectable lane FIFO word (14), sector lost at read-out (15)
3       ABORT         new epoch (detail 12), lane reset (13)
======  ============  ====================================================================

Lane interfaces
---------------

The lane FIFO holds 72-bit words encoded with the SECDED (72,64) code of the package ``pi_pkg`` and a 2-bit word type held beside them. The type is stored three times in its own EBR and decided by majority at the read side, because a type that read wrong would desynchronize the write arbiter.

====  ========  ============================================================================
Type  Name      Contents
====  ========  ============================================================================
0     DATA      one sector data word
1     PI        the stored protection field of the sector
2     STATUS    status [7:0], sector index [11:8], tag [31:16], computed guard [47:32], epoch [55:48]
3     END       end status [7:0], detail [15:8], tag [31:16], epoch [55:48]
====  ========  ============================================================================

A complete sector is 512 DATA words, one PI word and one STATUS word. An END word closes every extent, and follows the STATUS word of its last complete sector. An extent that ends early leaves a partial sector of DATA words, which the write arbiter discards when it reads the END word.

The dispatcher sends each lane three commands through one four-phase handshake from ``core_clk`` to ``engine_clk``.

==========  =========================================================================
Command     Meaning
==========  =========================================================================
OPEN        start an extent: descriptor ``extent_desc_t`` of ``pi_pkg``, which carries the volume table answer ``app_check_t``
BOUNDARY    the extent in the given stash slot has no more staged words after the given staging write pointer
ABORT       end every extent of the lane with status ABORT
==========  =========================================================================

A lane holds at most two extents, the running one and the queued one, each with its own stash slot. After an extent ends, for any reason, the engine waits for its BOUNDARY command and then discards staged words one a cycle up to the pointer it gives, so that the queued extent starts on its own first word. It never discards on the compressed length alone. After a normal end the BOUNDARY has usually arrived and the read pointer is already at it, so the queued extent starts without a wait. The pointers are 10 bits wide, and a BOUNDARY pointer more than 512 words ahead of the read pointer, modulo 1,024, is one that the engine has already passed, which it takes as reached. The read pointer steps one word a cycle because it crosses back to ``core_clk`` in Gray code.

The engine's output to the realigner keeps the valid and ready rule: a word once presented stays valid and unchanged until it is taken. This holds through an ABORT too, whose END record follows every word that the engine had already queued.

Credits and epochs
------------------

The ASIC holds 12 extent credits, two for each lane, and sends an OPEN only while it holds one. The dispatcher places the extent on the lowest-numbered lane that holds no extent, or else on the lowest-numbered lane that holds one. The first extent of a lane runs and the second is queued. The EXTENT_END record of an extent returns its extent credit.

Data credits are counted in DATA frames. Each grant reserves 128 staging words, and the lane's free space is 512 words less the words in its staging FIFO less 128 for every outstanding grant. The dispatcher grants a frame while the free space is at least 128 words and the extent's last frame has not arrived, the running extent of a lane first. A frame may carry fewer than 128 words, so the number of frames is not known in advance. Grants that the ASIC does not use are released when the last frame arrives. The queued extent gets grants only after the running extent's last frame has arrived or the running extent has ended. Grants are batched into CREDIT frames of up to four entries. A pending grant of a tag is discarded when the tag's EXTENT_END record is queued, and control frames leave ahead of the ready queue at every frame boundary, so no grant for a tag follows its EXTENT_END on the link.

Every signal between the dispatcher and a lane passes a register at each end, so each wire runs from flop to flop. The dispatcher allows for two added ``core_clk`` cycles in each direction, one more than the lane's registers take. A staging write then shows in the lane's write pointer and used count at most eight cycles after the dispatcher decides it. The dispatcher keeps a lane busy, and its frame reserved, until 11 cycles after the last word of a frame is decided (``WRITE_SETTLE`` is 10), so the used count includes the frame before the reservation ends, and the BOUNDARY pointer, taken when the lane stops being busy, lies after the extent's last word. A read shows in the used count late, which only understates the free space. Commands pass a register slice at each end, which keeps their order and the valid and ready rule, and the last protection field of an OPEN leaves the dispatcher at least six cycles ahead of its OPEN command, a lead that the lane's registers do not change. A lane reset must last at least six cycles at the lane, so that every write decided before the dispatcher sees the reset still meets the lane in reset. The engine and core resets of a lane last longer.

The credit loop gains at most seven cycles (47 ns): two for the used count on its way back, two for the staging writes on their way out, one in the dispatcher's frame FIFO slice, one in its CREDIT slice and one that holds a checked grant before it enters the batch. The credit round trip of 7.5 µs (see Sizes and margins) becomes 7.55 µs, and four frames every 7.55 µs allow 543 MB/s a lane. Four frames a round trip carry the 98 MB/s that a lane needs as long as the round trip stays below 4,096 B / 98 MB/s = 41.8 µs, so the margin is 34 µs.

The dispatcher registers an end notice before it uses it, so a CREDIT that names the ended tag can still enter its CREDIT slice in the cycle of the notice. The slice takes a CREDIT only while it is empty, so that CREDIT is first offered on the credit outputs in the cycle after the notice, and no later CREDIT names the tag. The merger lets every CREDIT first offered up to five cycles after the notice leave ahead of the EXTENT_END (see the interface document, section Requests that meet).

The extent table takes an end three cycles after its notice arrives, because the tag is compared in two halves before the match is joined with the lane. That is three cycles before the merger shows the EXTENT_END. The grant check waits out those cycles after every notice, so no grant is checked against an entry whose end is on its way.

A grant is chosen from the state of its lane as registered a cycle earlier. That state only moves towards granting the queued extent, except when the running extent leaves its slot, and the slot it leaves holds no extent to grant, so the older state never grants a queued extent too soon. The tag and the descriptor of a new extent are written a cycle after the allocation. The two frame words that enter the parser meanwhile are matched against the new tag as well, and the descriptor is read only after the extent's protection fields have arrived, so neither write is late.

The dispatcher accepts a frame only when its epoch field equals the current epoch. A frame of another epoch is dropped and counted as stale. The receive sequence number of an OPEN or DATA frame must equal the expected value, which is zero at the start of an epoch. The expected value steps by one, modulo 256, for every frame other than a RESYNC that carries the current epoch and the expected value, whether the frame is then accepted or dropped, so a DATA frame for a tag that is not open steps it too.

The epoch and sequence compares of a header are taken a cycle before the word moves to the decision stage, so that no compare lies in the decision's cone. Each result equals the compare with the epoch register and the expected sequence number in the cycle in which the word is decided, for these reasons. The decision stage loads the first stage in every cycle without a hold, so a word moves in the cycle after it enters unless the parser holds, and it is decided in the cycle after its move. A word that moves in the cycle after it enters takes the compares made as it entered. In that cycle the epoch register cannot move, because an epoch change holds the parser, and a header decided in that cycle can step the expected sequence number, so the word is compared with the expected number and with the number after it, and the step picks one. The word decided in the cycle of the move is the one just ahead. When that word is a header with a payload count of 0 or a damaged last payload word, it can start an epoch, and the header can step the expected number, so the parser holds in the next cycle and the word behind it is not decided then. A word that starts an epoch holds the parser from the cycle after that one until the new epoch is in place, so the hold has no gap. Behind any other word that starts an epoch, the word decided before the hold is a payload word of the same frame, which is written nowhere. A word that waits through a hold takes the compares made in the last cycle of the hold, when neither the epoch register nor the sequence number moves, and a word held in the decision stage is compared again at the refresh in that cycle. An acknowledging RESYNC clears ``restart_wait`` in the cycle of its decision and starts a hold in the same way. The dispatcher bench checks every decided header against the compares with the registers of its cycle, and that no header is decided while an epoch change is on its way. A payload word takes no decision from these compares.

A DATA frame for a tag that is not open in the current epoch is dropped and counted. This is normal after an early end, because the ASIC may still have frames of that extent in flight.

These events start a new epoch:

* a frame lost on the receive link (CRC error, length error, frame FIFO overflow or frame FIFO parity error)
* a sequence number other than the expected one
* a loss of framing or of the forwarded clock
* a reset of ``rx_word_clk`` or of ``core_clk``
* a RESYNC frame
* an OPEN for a tag that is already open, an OPEN with no free extent slot, or a malformed OPEN (a payload count other than 2 plus the sector count, a sector count of 0 or above 16, a compressed length of 0 or above 65,536, or a reserved bit set)
* a DATA frame beyond its extent's data credit, or with a payload count of 0 or above 128

A CRC error, length error or frame FIFO overflow starts the epoch without waiting for the frames ahead of the lost frame in the frame FIFO, so good frames sent before it may be dropped as stale.

A frame beyond its credit starts a new epoch rather than ending one extent, because it shows that the ASIC's credit state disagrees with the dispatcher's, and only a new epoch makes them agree again.

At a new epoch the epoch register steps by one modulo 256 and every open extent is closed, so no more frames are accepted for it. An event that arrives before the announce of that epoch has been queued starts no further epoch. It is still counted in the counter of its kind, where it has one, and NEW_EPOCHS counts the epoch once. Each lane with an open extent receives ABORT and then a BOUNDARY command for each of its extents. An extent whose OPEN command has not left the dispatcher yet is open too, so its OPEN goes to the lane ahead of the ABORT and the extent ends with exactly one EXTENT_END like the others. If the new epoch cuts its OPEN frame short, the OPEN carries the protection fields that have arrived, which no sector reads, because the ABORT follows before any data. Sectors that are already in the ready queue still leave, because their checks completed. When every extent slot is free and the receive link is locked, the dispatcher queues a LINK_STATUS with the announce flag and the new epoch. It is queued in the ready queue behind the EXTENT_END records of the old epoch, so the ASIC receives every one of them before it. An announce carries the lock state when it is sent, which can be no lock if framing is lost after it was queued. On such an announce the ASIC takes its epoch and trains.

On an announce the ASIC abandons every extent that it has no EXTENT_END for, which covers an OPEN that never arrived. It takes the announced epoch, sets its extent credits to 12 and restarts its receive sequence at zero. A pin reset or a loss of PLL A lock clears the epoch register, so the next epoch may equal the one in which the ASIC still holds extents. From such a reset the dispatcher holds ``restart_active`` high. While it is high the dispatcher drops every receive frame as stale except a RESYNC with bit 0 of its type-specific field set, opens nothing and queues no announce, and the merger sends LINK_STATUS with the restart flag set and the announce flag clear, once as ``restart_active`` rises and then with every periodic LINK_STATUS. The ASIC answers each restart status with a RESYNC with bit 0 set, takes no epoch from it and waits for the announce. It drops an acknowledgement that it has not sent yet when an announce arrives. The first acknowledging RESYNC clears ``restart_active`` and starts the next epoch, the epoch register plus one, which is announced in the normal way once the lanes are empty. While ``restart_active`` is high no event steps the epoch register, so the first announce carries epoch 1 unless another event starts an epoch before it leaves. That announce carries no restart flag. A RESYNC that arrives after ``restart_active`` has fallen is an ordinary RESYNC. The transmit sequence number restarts at zero only on such a reset, and the ASIC accepts any sequence number on a LINK_STATUS that carries the restart flag.

The merger sends a LINK_STATUS without the announce flag every 16,384 ``core_clk`` cycles. It carries the last announced epoch and the current lock state. Every transmit frame carries a sequence number and a CRC, so the ASIC finds a lost or corrupted transmit frame at the latest with the next periodic LINK_STATUS. It then sends RESYNC, abandons its open extents and sends only idle words until the next announce. While LINK_STATUS reports no lock the ASIC sends training words only.

Rules from the protocol models
------------------------------

The Murphi models of the extent lifecycle and the sector path (see the protocol models document) found rules that this protocol needs beyond the ones above. They are part of the specification, and the top-level testbench checks each of them with an assertion or a case (its README maps every rule to its check). The rules that the volume lookup model found are given in section Application-tag check.

* After a hard reset the announce flag alone is not enough, because an OPEN that the ASIC sends in the reset epoch before it sees the restart is accepted and leaks an extent slot. The FPGA must send LINK_STATUS with the restart flag and without the announce flag, drop every receive frame until a RESYNC that acknowledges the restart arrives, and only then start and announce the next epoch. RESYNC carries the acknowledgement in bit 0 of its type-specific field. The dispatcher does this with its ``restart_active`` level, described in the section on credits and epochs.
* The transmit sequence number survives a soft reset of ``core_clk``, as the epoch register does, because a restarted sequence hides a lost announce.
* An EXTENT_END leaves the merger only after the dispatcher has taken the end report, freed the slot and discarded the tag's pending grants.
* The periodic LINK_STATUS carries the epoch of the last announce sent, not the last one queued.
* At most one announce waits in the ready queue, and the merger fills in the current epoch when it sends it. The write arbiter takes and drops an announce offered while another waits, and an announce that would repeat the epoch of the last announce sent leaves as a LINK_STATUS without the announce flag.
* The write arbiter records which extents of each lane it has ended, so a lane reset never ends one twice.
* A DATA word for its lane's own partial slot never waits for the free list.
* The receive link raises a lost-frame event for every frame that it cannot commit.
* A lane ends its running extent before its queued one, and a BOUNDARY pointer that the engine has already passed is ignored.

Extent end
----------

Every extent ends with exactly one EXTENT_END record, after all of its sectors. The write arbiter queues it when it reads the lane's END word, or, for a lane in reset, when the dispatcher asks it to end the lane's extents from the extent table. In both cases the arbiter reports the end to the dispatcher, which frees the extent slot and discards the tag's pending grants.

An early end is an END word that arrives before the extent's last DATA frame. The dispatcher then closes the tag and sends the lane a BOUNDARY command with the current staging write pointer. Frames are written to staging whole, so the close takes effect between two frames. For an extent whose last frame has been written, the BOUNDARY command follows that frame.

The delivered count of an EXTENT_END is the number of the extent's sectors that entered the ready queue. A partial sector is never sent and a lane holds at most one partial slot, so the 16 slots can always take the six partial sectors and still drain.

Each lane FIFO word carries the stash slot of its extent in three copies beside the word type, decided by majority at the read side. The write arbiter keeps its own extent table, the tag and epoch of the extent in each stash slot of each lane, written from every OPEN command that a lane takes. An uncorrectable END word therefore still ends its extent and frees its slots, even when no good STATUS word of the extent came before it. The arbiter takes the tag and epoch from its table and queues the record with end status ECC, detail 14, and the sectors that entered the ready queue. The OPEN command is in the table long before the first word of its extent, which has to cross to ``engine_clk`` and back.

A lane reset reaches the write arbiter two cycles after the lane's own logic, through a register at the lane's output and one at the arbiter's input. Meanwhile the input slice of the arbiter may still hold words that the lane FIFO gave out before the reset, and the arbiter treats them as if the reset had come two cycles later. Every word whose lane the arbiter looks up after it has seen the reset is dropped at its update stage, three cycles after the look-up, so an END word either ends its extent with an end notice or is dropped, never both. An END word that is not dropped was looked up while the arbiter saw no reset, so the reset began at most four cycles before its update at the lane, and the dispatcher has the end notice at most eight cycles after the reset began. The dispatcher sees the same reset two cycles after it began and waits 16 more cycles before it asks the arbiter to end the extents that have no end notice (rule 6 of the protocol models). No extent is ended twice, and an END word that is dropped leaves its extent for that request, so none is lost. The slice is emptied while the arbiter sees the lane in reset and takes no word in the first cycle after, so no word from before a reset follows one from after it. The arbiter takes an end request while it sees the lane in reset or in the two cycles after, and the shortest lane reset, a soft reset held for one QSPI command of 1.1 µs, is far longer than the 20 cycles that this needs. It also takes one for a lane that it has seen out of reset for two cycles. An OPEN that the dispatcher took while the lanes were in reset, and that never reached its lane, is ended from the table, and that request can arrive after the lane has left its reset. The dispatcher sends the lane no OPEN until every extent lost in the reset has ended, so no END word of the lane can end the same extent. The arbiter refuses a request only in the first two cycles in which it sees the request's lane in reset, and a refused request waits.

The arbiter holds an end request in the cycle after it shows, decides a control turn for it in the next cycle in which no turn is running, and takes it in the cycle after that decision. A refusal in the cycle in which a turn is decided spoils that turn. An announce can be given a turn only in a cycle in which no end request is held, which is the first cycle of a request or a refused cycle. A lane reset lasts at least six cycles, so at most one reset of the lane starts while a request waits. The longest wait comes from a reset that the arbiter first sees two cycles after the request shows, which spoils the turn decided in that cycle, with announce turns decided in the first cycle of the request and in the second refused cycle. The request is then taken in its eighth cycle, so an end request waits at most 7 cycles. No turn is decided or taken in a cycle in which no record is free, and the arbiter decides afresh after such a cycle, so the 7 cycles are counted from the request or from the last cycle without a free record. The wait for a record has no bound of its own, because records return only as the merger sends them.

Application-tag check
---------------------

The register block holds a volume table with one entry for each volume number from 0 to 255. For every OPEN that the dispatcher takes, the lookup port of the register block reads the entry of the extent's volume, and the answer is joined to the OPEN command at the lane's command slice, so the realigner has the expected tag and mask before the first sector ends. At each sector end the realigner compares the stored application tag (protection field [47:32]) with the expected tag under the mask, beside the guard and reference tag compares.

Volume table
~~~~~~~~~~~~

The table takes words 256 to 511 of the EBR whose lower half holds the error log. Entry *v* is word 256 + *v* and has 36 bits.

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
15:0     TAG, the expected application tag
31:16    MASK, a 1 compares that bit of the tag
35:32    even parity of one byte each, bit 32 over [7:0] up to bit 35 over [31:24]
=======  ==========================================================================

The parity is generated on every QSPI write. The table has no reset. It is zero after configuration, so every volume compares nothing until software writes its entry, and it keeps its contents through every reset, because an EBR cannot be cleared in one cycle. Software reaches the entries as registers 0x1000 to 0x10FF (interface document, section Volume table).

Answer
~~~~~~

An answer is a ``pi_pkg::app_check_t``, a packed struct of ``state`` [33:32], ``mask`` [31:16] and ``tag`` [15:0].

=====  ============  ===========================================================  =========================================
State  Name          Answer for                                                   Sector status bit 3
=====  ============  ===========================================================  =========================================
0      UNCHECKED     a volume number above 255; tag and mask are not used         never set
1      CHECKED       an entry read with good parity, with its tag and mask        set when ((stored tag ^ tag) & mask) != 0
2      TABLE_ERROR   an entry that failed its parity, or any volume while PLL B   set on every sector
                     is unlocked
=====  ============  ===========================================================  =========================================

State 3 is not used. A CHECKED entry with a mask of zero compares nothing, so its sectors pass as those of an UNCHECKED extent do, but the OPEN is not counted as unchecked. An UNCHECKED extent passes its application tags on without a compare. A TABLE_ERROR extent fails every sector, because a configured volume must never leave unchecked. The port counts every UNCHECKED and TABLE_ERROR answer that it takes and logs every TABLE_ERROR answer, as the interface document gives in sections Counters and Error log.

Lookup
~~~~~~

=================  =====  ==================================================================
Signal             Width  Meaning
=================  =====  ==================================================================
``lookup_valid``   1      request, one ``core_clk`` cycle for each OPEN, with no ready
``lookup_volume``  16     volume number, OPEN word 1 [63:48]
``lookup_lane``    3      lane of the OPEN
``lookup_slot``    1      stash slot of the OPEN
``answer_valid``   1      answer, one ``core_clk`` cycle, seen by every lane
``answer_lane``    3      lane of the request
``answer_slot``    1      stash slot of the request
``answer_check``   34     ``pi_pkg::app_check_t``
=================  =====  ==================================================================

The dispatcher makes one request for every OPEN command that it will send to a lane, in OPEN order, from registers that it already holds, so its open decision gains no input and never waits. It makes none for an OPEN that it does not send, such as one decided in the cycle of an epoch change or placed on a lane in reset. The port takes a request in every cycle.

The port numbers each request with a 4-bit count, modulo 16, and keeps it in a list of waiting requests, oldest first. The list holds at most 12 requests, one for each extent slot. The port sends the oldest request not yet sent, with its number and volume, through a four-phase handshake to ``reg_clk``, as soon as the crossing is free. The register side reads the entry through the EBR's read port and returns the number and the answer through a second handshake. The core side takes an answer only if its number is that of the oldest waiting request, removes that request and broadcasts the answer with the request's lane and slot. An answer with any other number is dropped. A request leaves the list only with its answer or through one of the resets below. A lookup takes about 0.2 µs from its request to the answer register.

The answer passes a register at the port, a register of each lane's own in the middle column and one at each lane. Each lane's command slice has an answer register for each stash slot, which takes the answers of its lane and slot. An OPEN command at the slice waits until the register of its slot holds an answer, and enters the lane command crossing with the answer joined to its descriptor, which empties the register.

The register is emptied a cycle after its OPEN leaves, from a flop of the lane, so that the crossing's ready does not reach the register's enable. The hold check reads the register as it would be without that cycle, because it masks a register whose OPEN left in the cycle before. An answer taken in the cycle in which the OPEN leaves is kept, as before. The next OPEN of the same slot is taken only after the extent of the slot has ended and a new lookup has been answered, which is far later than that cycle, so the delay changes no hold decision. Commands to one lane stay in order, so an ABORT or BOUNDARY behind a waiting OPEN waits too, and an OPEN that has not left at a new epoch still reaches its lane ahead of the ABORT. The OPEN of a lane's queued extent has its answer long before the running extent ends, so the hold costs no rate. Only the first extent of an idle lane starts about 0.2 µs later.

A lookup and a QSPI write of the same entry are ordered as the interface document gives in section Requests that meet.

Resets
~~~~~~

A lane reset below is a lane's own view of a reset of ``engine_clk`` or ``core_clk``, through the lane's synchronizer.

=========================  ===================================================================================================
Reset alone                Effect on a waiting lookup
=========================  ===================================================================================================
``reg_clk`` (REG_RESET)    No extent fails. The register side of the port is reset with the register block. The request
                           crossing keeps a request that it holds, a request whose entry is being read is lost, and an answer
                           that the core side has not captured is lost. The core side sees the reset through a synchronizer,
                           sends nothing while it sees it, and then sends every waiting request again, oldest first. A request
                           sent twice is answered twice, and the second answer is dropped because its number is no longer the
                           oldest. The table keeps its contents.
PLL B lock lost            ``reg_clk`` and ``engine_clk`` stop. While the port sees PLL B unlocked, it answers every waiting
                           request at once with TABLE_ERROR, oldest first, and so every request that arrives meanwhile. Every
                           lane goes into engine reset and its extents end with ABORT, so none of their sectors leaves. A request
                           that was in a crossing is answered after the lock returns and dropped by its number. The port sees
                           the lock return before any lane leaves its engine reset, so no OPEN taken after that gets
                           TABLE_ERROR at once.
lane reset                 The port removes the lane's waiting requests, and the lane's answer registers are emptied and stay
                           empty while the lane is in reset. The port registers the lane's reset flag, marks the lane in the
                           next cycle and registers the mark into the view that its decisions read in the cycle after, so an
                           answer to a removed request can leave the port at most three cycles after the flag rises, never
                           later. A late answer to a removed request is dropped by its number. The answer path from the port
                           to an answer register is three registers. The port sees a lane reset two cycles after the lane, so
                           an answer that it gives before it sees the reset reaches the lane at most five cycles after the
                           reset starts, within the six cycles that a lane reset lasts at least. The lane's extents end with
                           ABORT.
``core_clk``               The waiting list and every answer register are cleared with the rest of ``core_clk``, and every
                           lane is reset. The request number counter keeps its value through a soft reset, as the epoch register
                           does, so an answer that the crossing delivers after the reset carries a number that is not waiting,
                           and is dropped. Only the resets that clear the epoch register (``rst_n`` pin, PLL A lock lost) clear
                           the counter, and the restart handshake that follows them keeps every OPEN away for far longer than a
                           lookup takes.
``rx_word_clk``            A new epoch starts. An OPEN that has not reached its lane still waits for its answer and goes ahead
                           of its ABORT.
=========================  ===================================================================================================

Rules from the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi model of the volume lookup (see the protocol models document) found these rules. Each was seen to fail without it, and each is covered by a top-level case named there.

* An answer is used only if its number is that of the oldest waiting request. Without numbers, an answer made late by the at-once path of a PLL B lock loss is taken for the next OPEN, which gets another volume's entry. An answer that may match any waiting number lets a later request be answered first after a REG_RESET, its extent end and its slot take a new OPEN whose number is still waiting, and the earlier request's answer then reaches the new OPEN.
* The numbers are at least as many as the requests that can wait (16 against 12), and fewer than 16 requests are numbered while one transfer is in a crossing (section Sizes and margins). With one number fewer than the waiting requests, one volume's entry reaches another volume's OPEN.
* The request number counter keeps its value through a soft reset of ``core_clk``. A counter cleared by the reset hands an answer in flight to the first OPEN after it.
* After a reset of its register side the port sends every waiting request again. Without this, an answer lost in a REG_RESET leaves its OPEN, and every command of its lane behind it, waiting forever.
* TABLE_ERROR is answered at once only while PLL B is unlocked, never for a REG_RESET alone, which would fail every sector of an extent whose volume is configured.
* An OPEN waits at its lane's command slice for its answer. Without the hold an OPEN reaches its lane unchecked.
* A lane reset removes the lane's waiting requests from the port, not only the answers in the lane's registers. Otherwise a lane that leaves its reset and takes a new OPEN brings the waiting list above 12, and the old request's answer is broadcast to the slot of the new OPEN.
* A lane reset empties the lane's answer registers and keeps them empty until it ends. Otherwise an answer given at once at a PLL B lock loss stays in its register and is joined to the next OPEN of that slot, which then fails every sector.

Checked-sector buffer
---------------------

Every decision of the write arbiter and the merger that feeds a wide enable, a block RAM or another unit is taken from registers through at most three LUT levels. A decision that would need more is taken a cycle earlier or from registered inputs, and the table gives the cycles that this adds and why they are safe.

=====================================  ==============================  ======================================================================================================
Step                                   Change                          Why it is safe
=====================================  ==============================  ======================================================================================================
lane pick                              from requests of the cycle      a request goes stale only by a lane reset, whose word then pops dead, or misses a head that arrives
                                       before                          after it, which waits a cycle
lane head                              a word passes a second entry    the second entry is requested while the head pops, so words of one lane are still two cycles apart
                                       first, one cycle
record offer                           four free records, five while   up to three picks are on their way when the offer is formed
                                       a reservation is due
lane look-up of a word                 reset seen two cycles after     see section Extent end
                                       the pop
slot candidate                         two stages                      allocations are three cycles apart, and slots only return meanwhile
slot and record returns                one to two cycles later         they only delay reuse
merger frame choice                    a cycle ahead                   queue head, records and CREDITs are seen in one snapshot, so the order of CREDIT and EXTENT_END holds
record fields of an EXTENT_END         looked up at the check stage    the lane's counts already hold every sector read out ahead of the record
bank reads                             registered at the merger        latency only, the FIFO has 32 entries, derived below
output FIFO credit                     issue, move and dropped word    the FIFO has 32 entries, derived below
                                       counted a cycle late
transmit link data term                one stage more                  latency only
=====================================  ==============================  ======================================================================================================

The transmit link takes one frame word a cycle within a frame, and a SECTOR frame of 515 words takes 518 cycles with its CRC word and two idle words. The merger issues one operation a cycle, so a sector frame takes 516 issue cycles and one idle cycle, 517 in all, and the merger stays one cycle a sector ahead of the link. An output word holds its FIFO entry from its issue until 16 cycles later when the link takes it at once, and the issue keeps two entries back, so 18 of the 32 entries carry a word a cycle and the others absorb the pause between frames.

The write arbiter takes one lane word a cycle while two lanes have words, and each lane at most every second cycle. A sector is 514 lane words, so 1,000 MB/s needs 0.84 words a cycle at the write port, and a lane at its share of 1,000 / 6 = 167 MB/s needs 0.14 words a cycle, against the half word a cycle that it may take. A record that the offer holds back only delays an END word until the merger has sent an earlier record, which never waits for the write arbiter.

ECC
---

Every RAM of the data path is protected. A single-bit error is corrected and counted for its memory class, and a double-bit error is handled as the table gives.

======================  ================  ==========================================================================================
Memory                  Code              Uncorrectable error
======================  ================  ==========================================================================================
frame FIFO              byte parity       treated as a lost frame and a loss of framing, so a new epoch starts and the receive link drops its lock and relocks
staging FIFO            SECDED (72,64)    the extent ends with ECC status, detail 10
window                  SECDED (72,64)    the bytes read are poisoned, the sector fails and the extent ends with ECC status, detail 11
PI stash                SECDED (72,64)    the sector fails with status bit 2
lane FIFO               SECDED (72,64)    a DATA or PI word fails its sector. A STATUS word fails its sector, which leaves with the status word 0x4 if an earlier sector of the extent had a good STATUS word. Otherwise neither that sector nor any later one of the extent is sent, a LANE_WORD entry names the lane, and an extent that would have ended OK ends with ECC status, detail 14. An END word ends the extent with ECC status.
lane FIFO word type     three copies      decided by majority, so one wrong copy is outvoted
checked-sector buffer   SECDED (72,64)    the sector fails with status bit 2
slot table              SECDED            the sector fails with status bit 2, or is not sent if its queue copy is bad too. A queue copy that fails its parity while the slot-table word is good is neither counted nor logged.
error log               parity            the entry is read with its parity flag set
volume table            byte parity       a lookup answers TABLE_ERROR, so every sector of the extent fails with status bit 3, and a QSPI read sets TABLE_STATUS.PARITY_ERROR
======================  ================  ==========================================================================================

A double-bit error on a window read poisons the bytes read. Every output word that receives a poisoned byte fails its sector, and the extent then ends with ECC status, because later matches could copy the bad bytes with fresh check bits. The engine completes the sector that holds the first poisoned byte, marks every word from that byte to the end of the sector, and then ends the extent with ECC status and detail 11. Output byte *k* of an extent is written to window byte address *k* modulo 16,384, so a window injection aimed at word *w* flips the next output word written whose offset in its extent, modulo 16,384, is 8 × *w*. A double-bit error in a staging word ends the extent at the first byte that the parser needs from that word. The realigner encodes each word as it writes it to the lane FIFO. The write arbiter decodes after its lane multiplexer and writes the corrected code word on, and the merger decodes again at read-out, so a single-bit error in each of two memories never adds up to one uncorrectable word.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released in its own clock. Every crossing FIFO is reset on both sides from one combined source, and refuses transfers until both sides are out of reset.

====================  ===========================================================================================
Domain reset alone    Effect
====================  ===========================================================================================
``rx_word_clk``       as a loss of framing: a new epoch starts, every open extent ends with ABORT, the link relocks
``engine_clk``        every extent of every lane ends with ABORT, written by the write arbiter from the extent table, and partial slots are freed
``core_clk``          buffered sectors are lost, the lanes are reset with it, a new epoch starts, and its announce follows once the lanes are empty; the epoch register, the transmit sequence number and the last announced epoch keep their values through a soft reset
``reg_clk``           registers return to their defaults and counters read as zero, and traffic continues. The volume table keeps its contents, and every lookup that the reset cuts off is sent again (section Application-tag check)
``rst_n`` pin         every domain is reset, and the epoch register and the transmit sequence number are cleared. Registers return to their defaults and counters read as zero. LINK_STATUS frames carry the restart flag and every receive frame is dropped until a RESYNC acknowledges the restart, after which the next epoch starts and is announced
PLL A lock lost       ``core_clk`` and the transmit clocks stop. When the lock returns, ``core_clk`` and the lanes leave reset as after the ``rst_n`` pin, with the epoch register and the transmit sequence number cleared and the same restart handshake. The register block keeps running, so registers and counters keep their values
PLL B lock lost       ``engine_clk`` and ``reg_clk`` stop and both are reset, with the effects given above for each of them. Lookups are answered with TABLE_ERROR while the lock is lost. No epoch starts and traffic continues once the lock returns
====================  ===========================================================================================

Sizes and margins
-----------------

The transmit link moves 16 lanes at 600 Mb/s, 1,200 MB/s raw, which is one 64-bit word a ``core_clk`` cycle. A SECTOR frame takes 518 word slots (header, 512 data words, PI word, status word, CRC word and two idle words), so sectors leave at 1,200 × 512 / 518 = 1,186 MB/s. Each extent also costs an EXTENT_END and its CREDIT frames, which the section Rates by extent size below counts for every size.

Six engines at 90 MHz must average 1,000 / (6 × 90) = 1.85 output bytes a cycle each. An engine spends at most one cycle on a token header and one cycle on each started 8 bytes of literal or match. The worst 2:1 token mix under that rule is two tokens of one literal and a 4-byte match for every three of one literal and a 9-byte match, which gives 2.22 B a cycle.

The receive link moves 8 lanes at 600 Mb/s, 600 MB/s raw, one 32-bit word a ``rx_word_clk`` cycle. A full DATA frame takes 262 link words (header, 256 payload link words, CRC, two idle words) for 1,024 bytes, so payload arrives at 586 MB/s. At 2:1 the output needs 500 MB/s of payload plus the OPEN frames and the partly filled DATA frames of each extent, which the section Rates by extent size counts. Stored extents at the line rate give each engine 586 / 6 = 98 MB/s, 1.09 B a cycle, against the 8 bytes a cycle of the literal path.

Rates by extent size
~~~~~~~~~~~~~~~~~~~~

An extent of S sectors and C compressed bytes, sent in F DATA frames, takes 2S + 10 receive link words for its OPEN (header, two descriptor words, S protection fields and the CRC word, two link words each, and two idle words) and 2⌈C/8⌉ + 6F for its DATA frames. On the transmit link it takes 518 slots a sector, 5 for its EXTENT_END and k + 4 for each CREDIT frame of k entries. Each link bounds the output rate at 4,096 S bytes over the extent's link words, at 150 million link words a second.

The table gives both bounds for the full-length rate cases, whose every extent goes to a configured volume. The ratio is that of the compressed stream, before framing. The transmit bound counts one single-entry CREDIT frame for each DATA frame. ``python3 -m model.rate --links`` prints these figures for any case file.

==================  ===============  ======  ===========  =============  =========  =============  =========
Stream              Sectors          Ratio   DATA frames  Receive words  Receive    Transmit       Transmit
                    an extent                an extent    an extent      bound      slots          bound
                                                                         (MB/s)     an extent      (MB/s)
==================  ===============  ======  ===========  =============  =========  =============  =========
2:1                 1                1.918   2.77         563.5          1,090      536.9          1,144
2:1                 2                1.927   4.84         1,106.8        1,110      1,065.2        1,154
2:1                 4                1.919   8.98         2,206.9        1,114      2,121.9        1,158
2:1                 8                1.925   17.06        4,384.7        1,121      4,234.3        1,161
2:1                 16               1.930   33.83        8,735.0        1,125      8,462.2        1,162
2:1                 1 to 16          1.926   17.16        4,372.4        1,121      4,224.2        1,161
4:1                 1                4.129   1.33         268.8          2,286      529.6          1,160
4:1                 2                4.034   2.44         537.3          2,287      1,053.2        1,167
4:1                 4                3.979   4.58         1,075.7        2,285      2,099.9        1,170
4:1                 8                3.968   8.60         2,143.2        2,293      4,192.0        1,173
4:1                 16               4.071   16.21        4,164.2        2,361      8,374.0        1,174
4:1                 1 to 16          3.974   9.04         2,281.0        2,299      4,470.5        1,173
token mix           1                1.935   3.00         560.0          1,097      538.0          1,142
token mix           2                1.938   5.00         1,102.0        1,115      1,066.0        1,153
token mix           4                1.938   9.00         2,186.0        1,124      2,122.0        1,158
token mix           8                1.940   17.00        4,352.0        1,129      4,234.0        1,161
token mix           16               1.940   33.00        8,686.0        1,132      8,458.0        1,162
token mix           1 to 16          1.940   15.49        3,943.6        1,129      3,835.5        1,161
stored              1                1       4            1,060          580        543            1,132
stored              2                1       8            2,110          582        1,081          1,137
stored              4                1       16           4,210          584        2,157          1,139
stored              8                1       32           8,410          584        4,309          1,141
stored              16               1       64           16,810         585        8,613          1,141
stored              1 to 16          1       33.39        8,775.2        584        4,496.1        1,141
==================  ===============  ======  ===========  =============  =========  =============  =========

The token mix of these cases opens each extent with 125 literal bytes a sector, so that it stays near 2:1 at every size. The short case ``tokens_mix`` and the 16-sector case keep a lead of 2,000 bytes, which makes a stream of 1.34:1 at one sector and 1.60:1 at two, with receive bounds of 772 and 930 MB/s.

The transmit bound holds only while CREDIT frames are few. The dispatcher grants a lane's free staging space one frame every 18 cycles until the extent's last frame arrives, so an extent gets up to F + 3 grants, each in a CREDIT frame of its own while the merger takes every batch at once. A one-sector extent at 4:1 has 1.33 DATA frames and about 3.9 CREDIT frames. An EXTENT_END at the head of the ready queue also waits until no CREDIT is on its way (interface document, section Requests that meet), so the grant stream of an extent opened meanwhile holds it and the SECTOR frames behind it. At one sector that costs about 41 idle slots an extent, and a one-sector extent takes about 584 transmit slots, which bounds the output at 4,096 × 150 / 584 = 1,052 MB/s on every stream that the receive link does not bound lower.

Each unit adds a fixed time to every extent, which overlaps with the running extent of its lane as long as the lane holds a queued extent with its data.

================================  ==========================================  =====================================
Step                              Fixed cost an extent                        Figure in a one-sector run at 4:1
================================  ==========================================  =====================================
OPEN frame at the dispatcher      S + 3 ``core_clk`` cycles, one frame word   behind any DATA frame in the frame
                                  a cycle                                     FIFO
lookup request to OPEN command    7 ``core_clk`` cycles                       47 ns
lookup request to answer          about 21 ``core_clk`` cycles                130 to 160 ns, up to 1,253 ns when
                                                                              12 OPENs arrive at once
answer to engine begin            7 ``engine_clk`` cycles                     81 ns
engine end to queued begin        2 ``engine_clk`` cycles                     22 ns
engine end to END word taken      about 11 ``core_clk`` cycles                70 to 80 ns
first grant on the link           up to one SECTOR frame                      518 slots
EXTENT_END and CREDIT frames      5 slots each                                about 25 slots an extent at one
                                                                              sector
ASIC turnaround                   see the interface document, section Link    one to two receive link words in the
                                  timing                                      testbench
================================  ==========================================  =====================================

An extent's credit returns only with its EXTENT_END, so a sector that waits in the buffer for the transmit link holds its extent credit. With one-sector extents and the transmit link as the bottleneck, about 9 of the 12 extent credits are held by sectors in the buffer, and only three lanes carry traffic.

A queued extent gets grants only after the running extent's last frame has arrived, so an extent of a few frames has little time to fill its staging FIFO before it runs. The rates therefore assume that the ASIC sends each granted frame as soon as the link is free, in the order of the grants. With the frames of its open extents sent by turns instead, each lane got one frame every 10.7 µs at two sectors on the token mix, about the time in which its engine used one, and every extent started with an empty staging FIFO.

The frame FIFO is filled at one frame word every two ``rx_word_clk`` cycles and drained at one frame word a ``core_clk`` cycle, twice the fill rate even with the two clocks 200 ppm apart.

Each staging FIFO holds 512 words, four 1 KB frames. A credit round trip is at most 3.5 µs for a grant queued behind one SECTOR frame, 2 µs of ASIC turnaround (an assumed figure), 1.75 µs for the DATA frame and under 0.2 µs through the dispatcher and the staging FIFO, 7.5 µs in all. Four frames every 7.5 µs allow 546 MB/s a lane, against the 98 MB/s that a lane needs.

A window read is issued three cycles before its bytes reach the output word register, and a completed word reaches the window two cycles after it completes. At 8 bytes a cycle a source byte closer than 8 × (3 + 2 + 1) + 8 = 56 bytes may not be in the window yet, so the history register holds the last 64 output bytes and serves every match with a distance of 64 or less.

The ready queue holds every slot (16), every EXTENT_END record (12) and one announce, 29 entries, so it is 32 entries deep and never stalls the write arbiter.

The lookup port's list of waiting requests holds at most 12 requests, one for each extent slot, because a request leaves the list with its answer or when its lane is reset. While a request waits, no extent opened after it can end, because that extent's answer comes later and the engine and core resets reach every lane, so at most 11 requests are numbered while any request waits, and the 16 numbers never give two waiting requests the same number. A transfer can still be in a crossing for a request that has left the list after a loss of PLL B lock or a lane or core reset. Such a transfer spends at most about 0.35 µs in the crossings: a REG_RESET of four ``reg_clk`` cycles, three cycles to leave it and one round trip of 0.2 µs, or the same time after the lock returns, because while PLL B is unlocked every lane is in reset and no OPEN is taken. An OPEN frame takes at least 12 link words (80 ns), so at most five requests are numbered meanwhile, far fewer than the 16 that would bring the number of that transfer round again.

The total of block RAMs is 125 EBRs against 132 estimated and 208 on the device. The volume table takes the upper half of the error log's EBR, so the application-tag check adds none.

======================  =========  =========  =====
Memory                  Instances  EBRs each  EBRs
======================  =========  =========  =====
frame FIFO              1          2          2
staging FIFO            6          2          12
window                  6          8          48
PI stash                6          2          12
lane FIFO               6          3          18
checked-sector buffer   1          32         32
error log and table     1          1          1
total                                         125
======================  =========  =========  =====
