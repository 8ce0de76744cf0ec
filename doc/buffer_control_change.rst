Buffer control-state change, specified and not yet built
=========================================================

The write arbiter and the merger of the checked-sector buffer keep control state beside the buffer's RAMs. With this change, a single upset in any one flop or stored bit of that state must never make a sector leave under a wrong header or twice, drop a sector that its EXTENT_END counts as delivered, or leave an extent without its EXTENT_END. Two kinds of protection meet this. State that lasts, and whose loss would do one of these things, is held in three copies or carries a code. State that only passes through the pipelines is covered by read-out checks, which find a wrong slot, record, word address or field wherever it arose and turn it into one of the safe outcomes given under Detected errors.

The change has been specified and reviewed but is not built, so the specification and the interface document describe the buffer without it (section Status). Each section below names the part of those documents that it replaces or amends when the change is built.

Control state
-------------

=============================  ==============================================================  ============  ====================================
State                          Contents                                                        Code          Checked
=============================  ==============================================================  ============  ====================================
ready queue entry              kind, failed flag, slot number or record number                 three copies  at the queue head, before the pop
ready queue head register      kind, failed flag, slot or record number of the head entry      three copies  every cycle
ready queue header copy        tag, epoch, sector index, lane, slot or record number, status,  parity        when the merger uses the copy
                               detail, delivered count, announce flag
queue pointers                 write, visible and read pointers, visibility delay              three copies  every cycle
slot table                     status word, PI word                                            SECDED        at read-out
per-slot lane                  lane of each queued sector (``slot_lane``)                      three copies  every cycle
record word                    EXTENT_END or announce record                                   SECDED        at read-out
record identity                announce flag, lane, tag and epoch of each record               parity        at read-out, with the record word
record state                   record write pointer, free record count, announce waiting,      three copies  every cycle
                               reservation, late reservation, release and return flags
free map                       free buffer slots                                               three copies  every cycle
extent table                   tag and epoch of each stash slot of each lane                   three copies  every cycle
lane ended flags               extents of each lane that the arbiter has ended (rule 6)        three copies  every cycle
lane reset tracking            filtered reset level, reset seen, steady and settled flags      three copies  every cycle
lane pick order                round-robin order of the lane pick                              three copies  every cycle
word type and stash slot       of every word in the lane's output register, the arbiter's      three copies  at the pop
                               input slice and the lane heads, as in the lane FIFO
word lane and stash slot       of every word from the pop to the queue and record writes       three copies  at each use
lane slot state                has_slot, slot number and slot mask of each lane                three copies  every cycle
lane word count                word count and PI flag of each lane's partial sector            two copies    a cycle after each update
lane end state                 sector failed, suppressed, tracked index and flag, delivered    three copies  every cycle
                               count and reset generation of each lane
merger lane state              sent mask, sent count, lost count and lost flag of each lane    three copies  every cycle
merger frame state             operation code, frame slot, failed flag, data index and last    three copies  every cycle
                               flag, header copy ring pointers
merger frame fields            lane, tag, epoch, index, status and guard of a sector, and      three copies  every cycle
                               lane, tag, epoch, status, detail, delivered count, sent mask
                               and lost count of a record, from the fetch to the last push
merger credit order            CREDIT frames passed since a record reached the head, the full  three copies  every cycle
                               flag and the flags of a CREDIT on its way
last announced epoch           epoch of the last announce sent                                 three copies  every cycle
output FIFO                    32 words with their frame end flags                             parity and    at the transmit link
                                                                                               lap bit
output FIFO pointers           write and read pointers, fill and credit counts                 three copies  every cycle
=============================  ==============================================================  ============  ====================================

Each use of a value held in three copies forms the majority in its first LUT level, and the limit of three LUT levels of the specification, section Checked-sector buffer, includes that level. A majority whose decision needs more than two further levels is registered a cycle ahead as a flag of its own, held in three copies, and the step table gives each such flag (ready queue available, lane word count compare). Every copy of a flop is loaded from the majority in every cycle, so an upset copy of a flop is rewritten one cycle later and never used. A copy that differs from the majority steps BUFFER_CORRECTED, and nothing changes on the link. The counter takes one event a cycle, so copies outvoted in the same cycle, in one group or in several, step it once, and so does an outvote in the cycle of a corrected buffer word.

The three copies of a ready queue entry are stored in the queue RAM and cannot be rewritten, so an upset copy stays until the entry is popped. The copies at the voted read pointer are registered as read, and their majority is registered in the head register a cycle later, so the head shows the entry behind a popped one three cycles after the pop. A disagreement steps BUFFER_CORRECTED once. The head register is held in three copies and feeds the frame slot directly. An entry becomes visible four cycles after its queue write, so an entry that becomes visible in an empty queue is already in the head register.

A record frame reads its record word and identity at the record number held in its ready queue entry, so the merger keeps no record pointer of its own. The frame slot of the merger frame state holds the slot of a SECTOR frame or the record number of a record frame.

A header copy carries, beside the fields of release 1.1, the lane of a sector, and the slot number of a sector or the record number of a record in bits [62:59]. Its parity covers every field of the copy but not the entry, whose copies are outvoted on their own. The merger keeps the parity with the copy in its ring and checks it when it uses the copy, so an upset in the ring is found too. A copy that fails its parity is not used.

The record identity is written from the extent table entry of the END word's lane and stash slot. Its fields are carried in three copies from the table to the stage that forms its parity, and the word's lane and stash slot travel in three copies from the pop, so the identity does not share a register with the record word or its header copy. The identity is therefore the reference for the tag, epoch, lane and announce flag of a record at read-out.

The two copies of a lane's word count and PI flag are compared in the cycle after every update, and the result is registered, so the lane look-up of the next word reads one flop. Words of one lane are at least two cycles apart, so the compare always describes the state that the next word uses. If the copies differ, the word is not written, and the lane's sector is marked failed and leaves with status bit 2 when its STATUS word arrives. Both copies and the difference are cleared at the sector's STATUS or END word, at the next slot allocation of the lane, and while the arbiter sees the lane in reset, so a difference never reaches the next sector or the next extent. The extent's end status is not changed, as for an uncorrectable lane FIFO DATA word.

The ECC table of the specification, section ECC, changes as follows. Its opening sentence also names the buffer's control state, and its row for the slot table is replaced by the rows below.

======================  ================  ==========================================================================================
Memory                  Code              Uncorrectable error
======================  ================  ==========================================================================================
slot table status word  SECDED            the header copy in the ready queue stands in, or the sector is not sent if the copy is bad too
slot table PI word      SECDED            the sector fails with status bit 2
ready queue entry       three copies      kind, failed flag and slot or record number, decided by majority at the queue head
ready queue header      parity            the header copy is not used, and the slot table word or record word alone decides
record word             SECDED            the header copy stands in, or the record identity if the copy is bad too
record identity         parity            the record word and its header copy decide alone, and the record is not sent if they are bad or differ
buffer control flops    three copies      decided by majority at every use, each copy reloaded from the majority every cycle
lane word count         two copies        the sector fails with status bit 2
output FIFO             parity, lap bit   the frame leaves with its CRC word inverted
======================  ================  ==========================================================================================

Read-out checks
---------------

The checks below compare values that reach one point along independent paths. Each of them covers every register on those paths, so the pipeline stages between the majorities and the RAMs need no copies of their own.

==================  ===========================================  ==================================================================  ======================================================
Check               Where                                        Compares                                                            Covers
==================  ===========================================  ==================================================================  ======================================================
sector identity     merger, at the status word fetch             the slot read against the slot of the header copy when the copy     the queue head, the frame slot and the status read
                                                                 passes its parity, and the tag, epoch and index of the status word  address, and a status word written into another slot
                                                                 against the copy when the status word is correctable too
record identity     merger, at the record fetch                  the record number read against that of the header copy, and the     the record write pointer, the record number of the
                                                                 tag, epoch, lane and announce flag of the record word and of the    entry, the record read and write addresses, and the
                                                                 copy against the identity, each when it passes its code             registers that carry the END word's fields to the
                                                                                                                                     record and the copy
delivered count     merger, at the record header                 the delivered count of an EXTENT_END against the sectors sent and   the arbiter's registers of the delivered count, and
                                                                 lost at read-out for its lane since the lane's previous EXTENT_END  every sector that the merger dropped
sector guard        merger, over the data words read out         the CRC-16 guard of the 512 data words as read against the          every register that carries a data word's slot or
                                                                 computed guard of the status word, and, when status bit 0 is        index, from the lane look-up to the buffer write and
                                                                 clear, the guard of the PI word against it                          from the read address to the formatter
output word         transmit link, before the frame CRC          the parity of each output word, formed from the checked fields or   the formatter's registers, the output FIFO and the
                                                                 the decoded word in the stage that checked them, and a lap bit      link's input stages
                                                                 that names the FIFO pass that wrote the entry
operation code      merger formatter                             the operation code of each read, carried one-hot through the read   the code of every word in the read pipeline
                                                                 pipeline
slot candidate      write arbiter, a cycle before allocation     the free flag of the candidate in the voted free map                the two candidate stages
lane reset level    write arbiter input                          two samples of the lane's reset level in a row                      the lane's output register and the arbiter's input
                                                                                                                                     register of the reset
==================  ===========================================  ==================================================================  ======================================================

A sector whose identity differs is not sent, because its slot may hold another queued sector. The merger counts it on no lane, so the delivered count check of its EXTENT_END finds it and reports the sectors that were sent. The slot read and the slot of the copy are both kept from the free map until the next reset of ``core_clk``, because either may belong to a sector that is still queued or being filled. An upset therefore costs at most two slots until that reset, and the buffer drains as long as one slot is left, only more slowly.

A record whose word or copy differs from a good identity, or whose delivered count differs, leaves as an EXTENT_END with the identity's tag and epoch, end status ECC (2), detail 16, bit 21 set, the lane's sent mask in [47:32] and its sent count in [20:16]. Its own status and counts are not used, because the upset may lie in them. When the identity fails its parity and the record word and copy are both good, they decide alone, as in release 1.1. When they differ from each other as well, the record is handled as one that cannot be attributed. Records are read at the record number of their own queue entry, so a wrong record number costs one record and not the ones behind it.

The guard is formed one word a cycle. The data part of each word is formed a stage ahead, so the feedback adds at most 16 bits to it, and the compare is registered at the PI word and used at the status word two cycles later. A sector whose guard differs leaves with status bit 2 in its status word, and so does every sector that a misplaced word reached, so nothing that differs from what the realigner checked leaves as good. The PI word compare finds a PI word written into another slot.

An output word whose parity or lap bit is wrong, and a code that is not one-hot, make the transmit link invert the CRC word of the frame that holds the word. The ASIC drops the frame as for any CRC error, sends RESYNC and abandons its open extents, and the dispatcher starts a new epoch, so the upset costs the extents in flight and nothing wrong is taken as good.

A slot candidate that the voted free map shows in use is not allocated, and the lane asks again at its next turn. A lane's reset level at the arbiter changes only when two samples in a row agree, so a one-cycle upset in either register on its way never drops a word or takes an end request.

Timing steps
~~~~~~~~~~~~

The checks and the voted flags add these rows to the step table of the specification, section Checked-sector buffer. The row for the slot candidate stays, and the others are new.

=====================================  ==============================  ======================================================================================================
Step                                   Change                          Why it is safe
=====================================  ==============================  ======================================================================================================
lane reset level                       changes after two equal         see section Extent end below
                                       samples, a cycle later
slot candidate check                   free flag read from the voted   allocations are three cycles apart, so the map read already shows the allocation before, and a slot
                                       free map a cycle before the     that returns meanwhile only waits for the next allocation
                                       allocation
lane word count compare                registered a cycle after each   words of one lane are at least two cycles apart, so the look-up of the next word reads the compare of
                                       update                          the state that it uses
queue head                             entry copies registered as      the head shows three cycles after a pop, and the next pop comes at least four cycles after it, because
                                       read and their majority a       a record frame issues three operations after its pop cycle, so no frame starts later than in
                                       cycle later, in three copies    release 1.1
ready queue available                  flag registered a cycle ahead   the frame choice sees a pop one cycle later than in release 1.1, four cycles after it, and the shortest
                                       from the voted pointers, in     frame from the ready queue (a record) issues in four cycles, so the flag is current at the next choice
                                       three copies
read-out identity                      compared at the check stage,    no cycle is added, because the drop decision is taken at the status word fetch as in release 1.1
                                       registered with the word
delivered count compare                sent count kept for each lane,  a record is fetched at least two cycles after the status word of the sector ahead of it
                                       compared a cycle ahead of the
                                       record header
read-out guard                         data term a stage ahead,        the status word follows the last data word by two cycles, so the result is in time
                                       compare registered at the PI
                                       word
output word check                      parity formed where the fields  the CRC word follows the last word of its frame, so an inversion decided at any word of the frame
                                       are checked, checked at the     is in time
                                       transmit link's input register
=====================================  ==============================  ======================================================================================================

Frames from the ready queue follow one another as in release 1.1, so a SECTOR frame still takes 517 merger cycles against the link's 518.

Extent end
~~~~~~~~~~

The reset filter moves the lane reset one cycle later at the arbiter. The paragraph of the specification, section Extent end, that begins "A lane reset reaches the write arbiter" changes as follows.

A lane reset reaches the write arbiter three cycles after the lane's own logic, through a register at the lane's output, one at the arbiter's input and the two-sample filter. The end of the reset is seen three cycles late in the same way, and the arbiter treats the words still in its input slice as if the reset had come three cycles later. An END word that is not dropped was looked up while the arbiter saw no reset, so the reset began at most five cycles before its update at the lane, and the dispatcher has the end notice at most nine cycles after the reset began. The dispatcher still sees the reset two cycles after it began and waits 16 more cycles before it asks the arbiter to end the extents that have no end notice, so no extent is ended twice. The end request needs 21 cycles of lane reset, which the shortest lane reset of 1.1 µs far exceeds. The rest of the paragraph is unchanged.

Detected errors
---------------

Every error that a code or a check finds is counted and, unless the table says otherwise, logged. EXTENTS_ENDED counts every EXTENT_END record sent, once, when its payload leaves, and EXTENT_ERRORS those with an end status other than OK. A record that is not sent counts in neither. A BUFFER log entry names its source in its STATUS field.

=================================================  ================================================  ================================================  ==========================
Event                                              On the link                                       Counters                                          Log
=================================================  ================================================  ================================================  ==========================
a copy outvoted, in a flop or a queue entry        unchanged                                         BUFFER_CORRECTED, once a cycle                    none
slot candidate refused                             unchanged                                         BUFFER_CORRECTED                                  none
header copy or record identity fails its parity,   unchanged                                         BUFFER_UNCORRECTABLE                              BUFFER, source 3
with its word good
status word uncorrectable, copy good               sector with status bit 2 alone                    BUFFER_UNCORRECTABLE, SECTORS_FAILED              BUFFER 0, SECTOR
status word uncorrectable and copy bad             sector not sent, EXTENT_END with detail 15        BUFFER_UNCORRECTABLE                              BUFFER 0
sector identity differs                            sector not sent, EXTENT_END with detail 16        BUFFER_UNCORRECTABLE                              BUFFER 4
data or PI word uncorrectable, guard differs       sector with status bit 2                          BUFFER_UNCORRECTABLE, SECTORS_FAILED              SECTOR, and BUFFER 5 for
                                                                                                                                                       the guard
lane word count copies differ                      sector with status bit 2                          BUFFER_UNCORRECTABLE, SECTORS_FAILED              BUFFER 1, SECTOR
record word uncorrectable, copy good               EXTENT_END with the copy's fields                 BUFFER_UNCORRECTABLE                              BUFFER 0
record word and copy bad, identity good            EXTENT_END with detail 16                         BUFFER_UNCORRECTABLE                              BUFFER 0
record identity or delivered count differs         EXTENT_END with detail 16                         BUFFER_UNCORRECTABLE                              BUFFER 4
the same for an announce record                    LINK_STATUS with the announce flag                BUFFER_UNCORRECTABLE                              BUFFER 0 or 4
record that cannot be attributed                   not sent, new epoch                               BUFFER_UNCORRECTABLE, NEW_EPOCHS                  BUFFER 2
output word or operation code wrong                frame with its CRC word inverted, new epoch       BUFFER_UNCORRECTABLE                              BUFFER 6
=================================================  ================================================  ================================================  ==========================

An EXTENT_END with detail 15 or 16 is also counted in EXTENTS_ENDED and EXTENT_ERRORS and logged as an EXTENT entry after the BUFFER entry, as any other. The sent mask holds every sector of the lane sent since the lane's previous EXTENT_END left, and the ready queue keeps the entries of one lane in extent order, so it belongs to the record's extent. The extent's own end status and delivered count are lost with detail 16, but every sector that the mask names left with its own status, so nothing unchecked is passed on as good.

An announce record whose word and copy are bad, or that differs from its identity, still leaves as a LINK_STATUS with the announce flag, because the merger fills in its epoch. A record that cannot be attributed (its word, copy and identity all bad, or its identity bad and its word and copy different) is not sent. It clears the announce waiting flag, as an announce that leaves does, so a later announce is not dropped. The merger raises a lost-record event, which the dispatcher takes as it takes a lost frame, so a new epoch starts, and the ASIC abandons the extent at its announce.

A record that is not sent does not clear its lane's sent mask. The new epoch ends every later extent of the lane, and a later EXTENT_END of the lane that carries the sent mask can also name sectors of the lost extent.

Frames and status codes
~~~~~~~~~~~~~~~~~~~~~~~

The change amends the specification in four places:

* Transmit frames. Bit 21 of an EXTENT_END payload is set, and bits [47:32] hold the sectors sent, only when the checked-sector buffer formed the payload from the sectors that it sent (details 15 and 16).
* Extent end status. ECC (2) gains detail 16, end record lost at read-out.
* Credits and epochs. An EXTENT_END record that the checked-sector buffer cannot attribute to an extent starts a new epoch, beside the events listed there.
* Step table and Extent end, as given above under Read-out checks.

Output records
~~~~~~~~~~~~~~

The table of the interface document, section Output records, is replaced by the one below. It now describes every payload formed from the sectors sent, and the fields are zero in every other EXTENT_END.

=======  ==================  ====================================================================
Bits     Field               Value when the payload is formed from the sectors sent
=======  ==================  ====================================================================
7:0      end status          detail 15: ECC (2) if the extent would have ended OK, else unchanged;
                             detail 16: ECC (2)
15:8     detail              15 or 16 if the status is ECC for this reason, else unchanged
20:16    sectors delivered   the SECTOR records sent for the extent
21       sent mask valid     one, bits [47:32] and [20:16] come from the sectors sent
47:32    sectors sent        bit *i* set for every sector index *i* whose SECTOR record was sent
=======  ==================  ====================================================================

The sentence of that section that an EXTENT_END record and its queue copy that are both bad give no EXTENT_END is replaced by the following. An EXTENT_END record whose stored word is uncorrectable leaves with the fields of its parity-checked queue copy. It leaves with the tag and epoch of the record identity, end status ECC (2), detail 16 and the fields of the table above when its word and copy are both bad, when either differs from the identity, or when its delivered count differs from the sectors that the buffer sent and lost for the extent. A sector whose slot-table entry does not match its queue copy is not sent, and its extent's EXTENT_END reports it in the same way. Only a record that cannot be attributed to an extent is not sent, and a new epoch then starts, so the ASIC abandons its extent at the announce. A transmit frame in which the buffer finds a wrong output word leaves with its CRC word inverted, and the ASIC drops it as any frame with a CRC error.

Counters and error log
~~~~~~~~~~~~~~~~~~~~~~

These rows replace those of the same counters in the interface document, section Counters.

=======  ======  =========================  ===================================================================================================
Address  Source  Name                       Event
=======  ======  =========================  ===================================================================================================
0x010F   core    EXTENTS_ENDED              EXTENT_END record sent
0x0110   core    EXTENT_ERRORS              EXTENT_END record sent with a status other than OK
0x0113   core    BUFFER_CORRECTED           single-bit error corrected in a sector buffer word, a copy outvoted in the buffer's control state, or
                                            a slot candidate refused
0x0114   core    BUFFER_UNCORRECTABLE       uncorrectable sector buffer, slot table or record word, a parity error of a header copy or record
                                            identity, a lane word count whose copies differ, or a read-out check that fails, alert
=======  ======  =========================  ===================================================================================================

The BUFFER entry of the interface document, section Error log, is written for an error in the buffer's slot table, records or control state that the table of sources below gives. Its STATUS field gives the source, and its DETAIL field the slot, 16 plus the record number, or the lane, so that a record cannot be taken for a slot. Source 0 is the only one of release 1.1.

======  ===============================================================================  ==============
Source  Written for                                                                      DETAIL
======  ===============================================================================  ==============
0       an uncorrectable slot-table status word or record word at read-out               slot or
                                                                                         16 + record
1       a lane word count whose two copies differ, once for the sector                   lane
2       a record that cannot be attributed to an extent, which is not sent               16 + record
3       a header copy or record identity that fails its parity while its word is good    slot or
                                                                                         16 + record
4       a sector or record whose identity check fails, or a record whose delivered       slot read or
        count differs                                                                    16 + record
5       a sector whose guard compare fails                                               slot
6       an output word or operation code that fails its check, so the frame's CRC word   zero
        is inverted
======  ===============================================================================  ==============

ECC injection
-------------

Every code and check of this change can be aimed at by ECC_INJECT, except the word-type copies in the lane heads, the slot candidate, the lane reset level and the operation code of the read pipeline, which have no injection and are shown by forcing them in the top-level testbench. The interface document, section ECC injection, changes as follows.

=======  ===========  ======  ==============================================================================
Bits     Field        Access  Contents
=======  ===========  ======  ==============================================================================
17       ALL          RW      CONTROL only: 1 flips every copy of the bit
22:20    LANE         RW      lane 0 to 5 of a per-lane memory, ignored for BUFFER, SLOT, TABLE and CONTROL
=======  ===========  ======  ==============================================================================

====  =========  ======================  ==============  ============================================
Code  Name       Memory                  Clock           ADDRESS
====  =========  ======================  ==============  ============================================
5     SLOT       slot table              ``core_clk``    slot number, 0 to 47, see below
7     CONTROL    buffer control state    ``core_clk``    group, bit and index, see below
====  =========  ======================  ==============  ============================================

A SLOT request flips the status word of the entry, as before. With ADDRESS[5:4] equal to 1 it flips the parity bit of the ready queue copy of the entry of slot ADDRESS[3:0] instead, and with ADDRESS[5:4] equal to 2 it flips bit 0 (single) or bits 0 and 1 (double) of the PI word of the entry at its next write. The three targets are armed apart, so that requests for one slot can make any of them bad together. A word that the write arbiter discards because its lane was reset is not a write, and the request stays armed.

A CONTROL request aims at the state of section Control state. ADDRESS[13:10] names the group, ADDRESS[9:5] a bit of the value and ADDRESS[4:0] the entry, slot, record, lane or pointer. The request fires at the event that the last column of the table names, whatever value that event writes. The reload of a copy from the majority in every cycle is never such an event. It flips copy 0 of the bit (single), copy 0 of the bit and copy 1 of the next bit up (DOUBLE), so that each flip is outvoted, or every copy of the bit (ALL), so that the majority is wrong and the check behind it can be shown. In a group coded with parity it flips the parity bit, and in the record word group it flips bit 0 or bits 0 and 1 of the stored 72-bit code word. In the lane word count group it flips the bit in the first of the two copies, a double request flips the next bit up in the same copy, and ALL flips the bit in both copies. A record is numbered by the records (EXTENT_END and announce) queued since the last reset of ``core_clk``, modulo 16. A ready queue entry is named by its slot for a sector and by 16 plus its record number for a record.

=====  ===============  ============  ===================================================================  ==============================================
Group  Name             Entry         Bits of the value                                                    Event that the request flips
=====  ===============  ============  ===================================================================  ==============================================
0      ENTRY            0 to 31       slot or record number [3:0], failed [4], record [5]                  queue write of the entry
1      ENTRY_COPY       16 to 31      parity bit of the header copy of a record                            queue write of the entry
2      RECORD_WORD      record        stored code word                                                     record write
3      RECORD_IDENTITY  record        parity bit of the identity                                           record write
4      EXTENT_TABLE     2 × lane      tag [15:0], epoch [23:16]                                            OPEN command that the lane takes for that slot
                        + slot
5      SLOT_LANE        slot          lane [2:0]                                                           queue write of a sector of the slot
6      FREE_MAP         0             free flag of slot *n* at bit *n*                                     next slot allocation
7      LANE_SLOT        lane          has_slot [0], slot number [4:1], slot mask [20:5]                    next slot allocation for the lane
8      LANE_COUNT       lane          word count [9:0], PI flag [10]                                       next slot allocation for the lane
9      LANE_END         lane          failed [0], suppressed [1], tracked [2], index [6:3],                next STATUS or END word of the lane that
                                      delivered [11:7], generation [13:12]                                 updates the lane
10     LANE_SENT        lane          sent mask [15:0], lost count [20:16], lost flag [21], sent count     next SECTOR record of the lane that leaves or
                                      [26:22]                                                              is lost
11     POINTER          0 to 5        see the table below                                                  next step of the pointer
12     RECORD_STATE     0 to 3        see the table below                                                  next change of the value
13     FRAME            0             operation code [11:0], frame slot [15:12], failed [16], data         start of the next SECTOR frame
                                      index [25:17], last flag [26]
14     ARBITER          0 to 8        see the table below                                                  see the table below
15     MERGER           0 to 11       see the table below                                                  see the table below
=====  ===============  ============  ===================================================================  ==============================================

=====  =====  ================================================================  ===========================================================
Group  Entry  Bits of the value                                                 Event that the request flips
=====  =====  ================================================================  ===========================================================
11     0      queue write pointer [5:0]                                         next step of the pointer
11     1      queue visible pointer [5:0]                                       next step of the pointer
11     2      queue read pointer [5:0]                                          next step of the pointer
11     3      visibility delay line [3:0]                                       next queue write
11     4      write pointer of the merger's header copy ring [1:0]              next step of the pointer
11     5      read pointer of the merger's header copy ring [1:0]               next step of the pointer
12     0      record write pointer [3:0]                                        next record write
12     1      free record count [4:0]                                           next change of the count
12     2      announce waiting [0]                                              next announce taken or sent
12     3      reservation [0], late reservation [1], release [2], return [3]    next record pick
14     0–5    ended flag of stash slot 0 [0] and 1 [1], filtered reset level    next END word, end request or reset change of the lane
              [2], reset seen [3], steady [4], settled [5] of the lane
14     6      lane pick order [14:0], one bit for each pair of lanes            next grant
14     7      word lane [2:0] and stash slot [3] carried from the pop           next word popped
14     8      ready queue available [0]                                         next change of the flag
15     0      queue head register: slot or record number [3:0], failed [4],     next load of the head register
              record [5]
15     1      sector fields: tag [15:0], epoch [23:16], index [27:24]           next status word fetch
15     2      sector fields: status [7:0], guard [23:8], lane [26:24]           next status word fetch
15     3      record fields: tag [15:0], epoch [23:16], lane [26:24]            next record fetch
15     4      record fields: status [7:0], detail [15:8], delivered [20:16]     next record fetch
15     5      CREDIT frames passed [2:0], full [3], CREDIT on its way [5:4]     next change of the value
15     6      last announced epoch [7:0]                                        next announce sent
15     7      output FIFO write pointer [5:0]                                   next push
15     8      output FIFO read pointer [5:0]                                    next word taken by the transmit link
15     9      output FIFO fill [31:0]                                           next change of the fill
15     10     output FIFO credit [31:0]                                         next change of the credit
15     11     parity bit of an output word [0]                                  next word pushed, no copies, ignores DOUBLE and ALL
=====  =====  ================================================================  ===========================================================

Each group is armed apart, and a new request for a group replaces the armed one of that group. A request for an entry that is already stored, such as a ready queue entry waiting in the queue, never changes it and waits for the next event of that entry. The parity of a sector entry's header copy is reached through SLOT with ADDRESS[5:4] equal to 1, so group 1 takes only the entries of records, and no queue write is the event of both.

A write is refused if LANE is above 5 for a per-lane memory, if ADDRESS is beyond the memory, if a SLOT request has ADDRESS[5:4] equal to 3, or if the crossing of the memory is busy. A CONTROL request is refused if it names a group or an entry that the tables do not list, a bit beyond its entry's value (bit 4 and up of the visibility delay line, for example), a bit other than 0 in a group coded with parity or in entry 11 of group 15, DOUBLE on the top bit of its entry's value, or DOUBLE and ALL together. ALL is refused for every memory other than CONTROL and for a group coded with parity. These rules replace the sentence of the interface document that refuses memory code 7, and the rest of its refusal paragraph is unchanged.

The interface document's rows of Requests that meet change as follows. The row for an injection request for the sector buffer or the slot table is replaced by the first row below, and the others are new.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An ECC injection request for the sector buffer, or for one of the three SLOT targets, while one of the same target is armed
     - The new request replaces the armed one. A request that arrives in the cycle of the armed one's write also replaces it, and that write is not changed. Requests for different SLOT targets are armed apart.
   * - An ECC injection request for the buffer control state while one of the same group is armed
     - The new request replaces the armed one. A request that arrives in the cycle of the armed one's load also replaces it, and that load is not changed. Requests of different groups, and the three SLOT targets, are armed apart and can fire in one cycle.
   * - An ECC injection request for a ready queue entry, record or slot-table entry that is already stored
     - The stored entry is not changed. The request waits for the next write of that entry, which for a ready queue entry is the next sector queued from that slot or the next record with that number.
   * - An ECC injection request for lane state while the lane is in reset
     - The request stays armed through the lane reset and fires at the lane's next load after it. A reset of ``core_clk`` disarms it.
   * - An ECC injection request for the buffer control state whose flip is outvoted
     - A flipped copy of a flop is loaded from the majority in the next cycle, so it lasts one cycle. A flipped copy of a ready queue entry stays in the queue until the entry is popped, and is outvoted when the head register takes the entry. A flipped copy of a lane word count stays until the sector's end and fails the sector. BUFFER_CORRECTED steps once for an outvoted flip, and the link is unchanged. A double request steps it once as well.
   * - Copies outvoted in the same cycle, in one group or in several
     - BUFFER_CORRECTED steps once.
   * - An ECC injection request with ALL set for the buffer control state
     - Every copy of the bit is flipped, so the majority is wrong, and the outcome is that of the check that finds it (sections Read-out checks and Detected errors).

Residual upsets
---------------

These single upsets can still break the aim of the change. Each is accepted for the reason given.

* A mix-up of data words, or a PI word written into another slot, whose guard equals that of the sector it replaced passes the guard compare, about once in 65,536 such upsets. The compare stays because it closes every other case of a misplaced word at the cost of one CRC-16 generator.
* The end notice to the dispatcher (lane and tag) passes one register at each end uncoded. A flipped tag bit frees no extent in the dispatcher, or the lane's other extent when its tag is one bit away, and the extent that stays open holds its slot until the ASIC reopens its tag, which the dispatcher takes as an OPEN for an open tag and answers with a new epoch. Copies there would add a LUT level to the dispatcher's end compare, one of its paths with the least slack.
* The contents of a CREDIT frame (tags and frame counts) come from the dispatcher without a code. A flipped bit grants frames to the wrong extent or a wrong number of them. It sends no sector wrongly and leaves every extent with its EXTENT_END, but the ASIC and the dispatcher disagree on credit until a DATA frame beyond credit starts a new epoch.

Upsets in these places are found by the link itself and cost a new epoch: the transmit sequence number (the ASIC sees a gap), and the transmit link after its CRC input (the ASIC sees a CRC error). The per-lane flag that a word count difference of the current sector was logged is a plain flop, cleared with the lane end state at a STATUS or END word and at a lane reset, and an upset in it only repeats or drops the BUFFER entry with source 1. Two upsets in two copies of one bit in the same cycle give a wrong majority, and two upsets in one parity-coded word pass its parity. Both are outside the single-upset case.

Cost
----

The state of release 1.1 that is held in three copies has about 750 bits and the new state about 330 bits, and the two added copies of each give about 2,200 flip-flops. The word-type copies in the lane heads, the parity and lap bits of the output FIFO and the guard generator add about 300 more. Each voted bit needs its majority, a reload multiplexer or next-state LUT for each of its three copies, the injection flip of two copies and its share of the outvote detection. The first pass described under Status, which holds the copies of the release 1.1 state and none of the new state or checks, added 5,081 LUT4 and 2,241 flip-flops to the buffer out of context, about seven LUT4 a voted bit. Its whole-design synthesis gave 51,918 LUT4 and 50,350 flip-flops against 46,769 and 48,109 for release 1.1.

At that rate the 330 new bits take about 2,300 LUT4 and the checks about 600, half of them in the guard generator. The buffer is therefore expected to grow by about 8,000 LUT4 and 3,200 flip-flops over release 1.1, to about 12,000 LUT4, and the image to place about 67,000 of the 83,640 LUT sites (80%). These estimates are to be replaced by the figures of the built change.

Status
------

The change is not built in the RTL of release 1.1, and the specification and the interface document describe that RTL. The cases that its review names (design review, section Findings on the buffer control-state change) do not exist yet.

A first pass built the control state as specified before the review, without the head register copies, the lane ended flags, reset tracking, pick order, word lane copies, merger frame fields, credit order, last announced epoch, record offer flags and output FIFO pointers, and without the read-out checks. It was synthesized and timed out of context in a trial that did not land, and no full-size place and route or release run was made.

=============================================  ===================  ==============================
Figure, buffer out of context                  Release 1.1          First pass
=============================================  ===================  ==============================
LUT4 (synthesis)                               4,067                9,148
flip-flops                                     6,132                8,373
DP16KD                                         32                   32
core_clk on seeds 1 to 4, aim 200 MHz          226.7 to 243.5 MHz   196.31, 172.21, 170.82 and
                                                                    190.15 MHz
=============================================  ===================  ==============================

The aim of 200 MHz was not met on any seed. The worst paths were 3.8 to 4.7 ns of routing and 1.1 to 1.3 ns of logic, from the lane end state through the check stage's lane look-up, and from the copies of ``slot_lane`` into the injection logic. The buffer unit bench and the register bench passed on the first pass, with 18 of the bench's 19 planted mutants caught, and the 97 short top-level cases on an earlier state of it. The netlist smoke test, coverage and the four-state run were not made.

The build of the change must still add:

* the state rows that the first pass does not have, listed above, and the sent count of the merger lane state
* the slot or record number in the header copy, and the read-out checks with their step-table rows
* the word count compare a cycle after each update, cleared while the arbiter sees the lane reset, and the two-sample lane reset filter with the new timing of section Extent end
* EXTENTS_ENDED and EXTENT_ERRORS counted when a record is sent, bit 21 as the sent-mask flag, BUFFER sources 3 to 6, and the clearing of the announce waiting flag by a record that cannot be attributed
* the ALL bit, groups 14 and 15, injection that fires at its event whatever the value, group 1 limited to record entries, and the refusals of DOUBLE on a top bit and of a bit other than 0 in a parity group
* the top-level cases named in the review, and the out-of-context timing of the buffer at 200 MHz or better
