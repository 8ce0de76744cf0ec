Protocol models
===============

Two Murphi models check the extent protocol before the dispatcher and the checked-sector buffer are built. The extent lifecycle model treats the ASIC and the FPGA as agents that exchange frames over two lossy channels. The sector path model follows the lane FIFOs, the write arbiter, the slot free list, the ready queue and the merger one ``core_clk`` cycle at a time. A third model checks the volume lookup of the application-tag check as messages between the dispatcher, the register block and the lanes. All three are checked with rumur, whose C output is compiled with ``cc -O2 -mcx16``, and ``make model`` runs them outside CI. A run fails if the verifier reports an error, runs past its time limit of 300 s, or ends without the line ``No error found``.

Extent lifecycle model
----------------------

``model/murphi/extent_lifecycle.m`` holds the ASIC, a receive channel of two frames, the FPGA and a transmit channel of one frame. The ASIC opens extents while it holds extent credits, sends DATA frames within the data credit of each extent, and follows the rules of the specification's section on credits and epochs: it checks the transmit sequence number of every frame, sends RESYNC and waits after a gap, and abandons its extents on an announce. The FPGA holds the extent table, two lanes of two extent slots, a staging FIFO of two frames in each lane, one engine per lane, the write arbiter, a ready queue of two entries and the merger.

==========================  =====================  ==================================
Quantity                    Model                  Design
==========================  =====================  ==================================
lanes, extent slots         2, 4                   6, 12
tags                        3, or 2 and 1 in runs  16 bits
DATA frames of an extent    1 or 2                 1 to 64
sectors of a DATA frame     1                      any
staging                     2 frames a lane        4 frames a lane
epoch                       4 ages                 8 bits
sequence numbers            modulo 2               modulo 256
==========================  =====================  ==================================

Epochs are held as their distance behind the FPGA's epoch register, so one state stands for every value of the register. The oldest age stands for every older epoch. This is exact as long as the 8-bit epoch cannot come round to a value of which an older copy is still held somewhere. Every epoch start needs a lost frame, a RESYNC, a reset or a loss of lock, and far fewer than 256 of them fall within the flight of one frame, so the model takes this as given.

These events can happen in any state: a receive frame lost with a CRC error, a transmit frame lost (one loss at a time, so that a gap always shows), a decode error that ends the running extent while its frame is staged, a loss of lock that loses every receive frame in flight, a soft reset of ``core_clk``, a reset of ``engine_clk`` and a hard reset. A hard reset starts on quiet channels because it lasts far longer than any frame and the ASIC's answer to it. The ASIC may or may not see the transmit link drop, and the reset epoch may or may not equal the ASIC's.

Every receive-side loss reaches the dispatcher as an event in the model. The ASIC gets no acknowledgement of a receive frame, so a lost frame that raised no event, such as the OPEN of an otherwise idle ASIC, would never be found. The receive link must therefore raise a lost-frame event for every frame that it cannot commit, including a frame whose marker is broken. The receive sequence check is kept as a second line, and no run of the model reaches it.

Invariants
~~~~~~~~~~

The ASIC asserts on every frame it receives while it runs in an epoch.

* An EXTENT_END belongs to a tag that the ASIC holds open, carries the ASIC's epoch and counts no more sectors than DATA frames sent. A status of OK comes only after the extent's last frame.
* A CREDIT belongs to a tag that the ASIC holds open and never grants beyond the extent.
* A periodic LINK_STATUS carries the ASIC's epoch.

The FPGA side asserts these.

* No OPEN arrives for a tag that holds a slot, or while no slot is free, and no DATA frame arrives beyond its credit. The model's ASIC follows the rules, so any of these would be a protocol fault.
* Every extent ends once. The staging FIFO is never promised beyond its size.
* The engine reads only frames of its running extent and discards only frames of an extent that has ended.
* At most one announce waits in the ready queue, and every extent held in the table is in a slot of its lane.
* When no frame is in flight or queued, no announce is due and the ASIC has seen every transmit frame, the ASIC's extent credits equal the free extent slots and both agents hold the same tags open.

Liveness is checked as the property that from every reachable state a state can be reached with no frame in flight, no extent open on either side and the ASIC running in the announced epoch. Rumur also reports any state whose only successor is itself.

Sector path model
-----------------

``model/murphi/sector_path.m`` fires one rule per ``core_clk`` cycle. Inside the cycle every stage reads the state that the last cycle left, so no stage sees another's result before the clock edge unless the specification states a bypass, and it states none. Two lanes share three slots. A sector is two DATA words and a trailer, which stands for the PI and STATUS words. An extent has up to two sectors, and each lane holds two extent credits, so it starts a new extent only while fewer than two of its extents wait for their end record to leave.

==============  ===========================================================================================
Stage           Work in one cycle
==============  ===========================================================================================
select          Takes one lane word, round robin over the lanes whose head is a trailer or END word, a DATA word of the lane's own partial slot, or a first DATA word while a slot is free. A first DATA word takes any free slot. A lane in reset is served first, with an end of its open extent taken from the extent table.
write           Writes a DATA word into its slot. A trailer writes the slot table and puts the slot on the ready queue. An END word or a reset end frees the lane's partial slot and puts the end record, with the count of the extent's sectors that entered the ready queue, on the ready queue.
merger          Reads one word of the slot at the ready queue head each cycle, two DATA words then the trailer, and frees the slot after the trailer. An end record leaves in one cycle. The transmit link can hold the merger between frames, and a double-bit error on a DATA word read fails the sector, whose status still leaves in the trailer.
lanes           Each lane writes its next word, ends its extent early with an END word, or enters reset, which empties its FIFO. The lane FIFO holds one word and takes a write in the cycle that the arbiter reads it. A lane leaves reset once the arbiter has ended its extents and freed its partial slot.
==============  ===========================================================================================

The model checks that every slot has exactly one owner among the free list, a lane's partial slot, the write stage, the ready queue and the merger. A lane holds at most one partial slot. A DATA word goes only into the slot handed to its own sector, and every word read out was written for the sector in the slot table. At the output, the sectors of an extent leave in index order and before the extent's end record, each extent's end record leaves once, and its count equals the sectors sent. A sector's status reports every double-bit error met while it was read out. The ready queue never overflows.

Deadlock is checked by a drain mode that can start in any state. In it the lanes finish their sectors and extents and the merger never stalls, and the path must return to idle. A drain cycle that leaves its state unchanged is reported as a deadlock. With 16 slots and six lanes a deadlock cannot arise, because a lane holds at most one partial slot and its DATA words need no free slot, so at least ten slots are always free or owned by complete sectors that the merger frees. The own-slot rule alone is enough: the model with two slots and two lanes drains with it and deadlocks without it, once both lanes hold a partial slot.

Volume lookup model
-------------------

``model/murphi/volume_lookup.m`` checks the lookup of the application-tag check (specification, section Application-tag check) before the lookup port and the hold are built. Its agents are the dispatcher, the lookup port in ``core_clk``, a request crossing and an answer crossing of one transfer each, the register side that reads the table, and each lane's command slice, answer registers and engine. No other part of the extent protocol is in it, since the extent lifecycle model covers that.

The dispatcher takes an OPEN for any free stash slot of a lane that is not in reset, with either of two volume numbers, and makes its request in the same step. It loads a lane's command slice with the lane's older waiting OPEN, or with an ABORT once every OPEN of the lane has left. The port numbers requests modulo ``NUMBERS``, keeps them oldest first, sends the oldest one not yet sent, and matches each answer against the oldest waiting request. The register side answers whenever the answer crossing is free. An OPEN leaves the slice only with the answer of its slot. The engine ends an extent that has reached it at any time, and an ABORT ends every extent of its lane that has reached it.

==============================  ===================================  ========================
Quantity                        Model                                Design
==============================  ===================================  ========================
lanes, stash slots a lane       2, 2 (2, 1 and 1, 2 in small runs)   6, 2
volumes                         2                                    65,536
waiting requests at most        4 (2 in small runs)                  12
request numbers                 4 (2 in small runs)                  16
transfers in each crossing      1                                    1
==============================  ===================================  ========================

These events can happen in any state.

==================  ==========================================================================================
Event               Model
==================  ==========================================================================================
REG_RESET           The register side is reset. The request crossing keeps its transfer, an answer in the answer
                    crossing is lost or kept, and the port sends every waiting request again, nothing before that.
PLL B lock loss     As REG_RESET, and while the lock is lost the port answers every waiting request at once with
                    TABLE_ERROR, the engines stop, and every lane enters its reset before the lock returns.
engine reset        Every lane enters its reset on its own and in any order, and a lane not yet in reset can still
                    take an OPEN. The lanes leave their resets one by one once all have entered.
lane reset          Part of the two events above. The lane's extents end, its slice and answer registers are
                    emptied, and its waiting requests leave the port.
core reset          Every extent is lost and the slices, answer registers and waiting list are cleared. The request
                    crossing keeps or loses its transfer, and the answer crossing keeps its own.
new epoch           Every lane with an extent gets an ABORT, and no OPEN is taken until every slot is free.
==================  ==========================================================================================

The model has no time, so a transfer could stay in a crossing while the dispatcher numbers any number of OPENs, which the design's timing rules out. The model therefore lets fewer than ``NUMBERS`` requests be numbered while one transfer is in a crossing, counted in a ghost field of the transfer. That field is not cleared with the counter, so a counter cleared by a reset is still caught. The specification derives the design's figure, at most five against 16, in its section Sizes and margins. Waiting requests get no such limit, because answering only the oldest keeps their numbers apart.

The model checks these properties.

* Ownership: an answer reaches only a slot whose OPEN waits for it, it is the only answer there, and it carries the entry of that OPEN's volume, a ghost field that the register side copies from the volume it read. An OPEN leaves with the answer of its own volume only.
* Data: no OPEN reaches its lane without its answer, and an OPEN takes TABLE_ERROR only if PLL B was unlocked while its lookup waited. UNCHECKED and CHECKED answers differ only in the volume number and the entry, which the register side reads by itself, so the model has one kind of answer for both. With ownership this means that a configured volume never leaves unchecked.
* Order: the older OPEN of a lane reaches it first, and no ABORT is loaded while an OPEN of its lane has not left.
* The port never holds more requests than there are extent slots.
* Deadlock: a drain mode that can start in any state stops new OPENs and every event, as in the sector path model, so a state from which idle cannot be reached shows as a deadlock. Every OPEN therefore gets its answer or is ended by a reset.

An answer for a slot with no waiting OPEN, a second answer for one slot and an OPEN command for a slot that holds no OPEN are errors too.

The model leaves out the contents of the table and its QSPI writes (an answer carries its volume as a ghost), parity errors, which change only the state that the register side returns, the BOUNDARY command, which waits in the same slice as ABORT, and the dispatcher's choice of lane, for which any free slot stands. Frames, credits and the ASIC are left to the extent lifecycle model, and a new epoch is an event. The counters and the log are left out. The two registers of the answer path are folded into one step, which the specification's rule that they are shorter than a lane reset allows, and the hard reset and the loss of PLL A lock, whose restart handshake keeps every OPEN away far longer than a lookup takes, are not modelled. A REG_RESET and a loss of PLL B lock take effect on the port in the step in which they happen, because the request crossing offers nothing to the core side until it has seen the reset end, and the port sees the lock return before any lane leaves its reset.

Left out
--------

The extent lifecycle model sends no SECTOR frames. The engine counts sectors, the EXTENT_END carries the count, and the order of sectors is checked in the sector path model. Each grant leaves at once as a CREDIT of one entry, so batching, the priority of control frames and the discarding of pending grants are not modelled. LINK_STATUS carries no lock flag, a loss of lock relocks at once after losing the frames in flight, and the ASIC may send while the link is down. The periodic LINK_STATUS is sent whenever the transmit side is idle. Malformed frames, the PI stash, payload word counts and the lane numbering of the placement rule are left out.

The full extent lifecycle model with three tags and every event ran past 75 million states without finishing, so it is checked in four runs. Three tags run without frame losses. Two tags run with receive-side losses and every reset, and two tags run with transmit losses, decode errors and soft resets. One tag runs with every event. Only the three-tag run omits liveness, which rumur checks at about eight times the cost of the state search.

The sector path model leaves out the dispatcher, the queued extent of a lane, announces, single-bit correction, errors in the lane FIFO and the ``engine_clk`` side of the lane FIFO.

Results
-------

``make model`` runs the checks below and then one run for each of rules 1 to 7 and 13 to 21 of the next section with that rule taken out, each of which must report its counterexample. The times are those of the verifiers, with 15 threads on a shared machine. The whole target took 7 min 57 s, most of the rest in compiling the 24 verifiers. The earlier run of the first two models alone, twelve verifiers on a quieter machine, took 5 min 8 s with the same state counts, and ``sector_path`` then took 96 s.

=====================  =================================================  ============  ======
Run                    Setting                                            States        Time
=====================  =================================================  ============  ======
``extent_three``       3 tags, no frame losses, safety only               10,630,076    22 s
``extent_one``         1 tag, every event                                 290,700       4 s
``extent_receive``     2 tags, every event but transmit loss              2,970,218     62 s
``extent_transmit``    2 tags, transmit loss, decode error, soft reset    2,156,324     41 s
``sector_path``        2 lanes, 3 slots                                   10,342,175    181 s
``lookup``             2 lanes of 2 slots, 4 numbers, every event         21,851,648    64 s
``lookup_lanes``       2 lanes of 1 slot, 2 numbers, every event          74,816        0 s
``lookup_slots``       1 lane of 2 slots, 2 numbers, every event          57,088        1 s
=====================  =================================================  ============  ======

No run found an error. The seven runs of the first two models with a rule taken out each stopped at their counterexample within 3,200 states. A run of ``extent_lifecycle.m`` with two tags, every event and an error placed on the receive sequence check explored 11,943,542 states without reaching it.

The runs of the volume lookup model with a rule taken out are those of ``lookup_lanes`` with one constant changed, except ``request_numbers``, which also leaves out the core reset so that its counterexample differs from that of ``numbers_kept``, and ``number_width``, which is ``lookup`` with three numbers. Each is searched on one thread, so its first error is always the same.

=====================  ======  ===============================================  =========
Run                    Rule    First error                                      States
=====================  ======  ===============================================  =========
``request_numbers``    13      answer carries the entry of another volume       1,941
``oldest_only``        14      answer carries the entry of another volume       64,663
``number_width``       15      answer carries the entry of another volume       220,403
``numbers_kept``       16      answer carries the entry of another volume       1,411
``resend``             17      deadlock                                         3,242
``error_unlocked``     18      table error without a loss of PLL B lock         570
``hold``               19      OPEN reached its lane without its answer         42
``port_cleared``       20      more requests wait than there are extent slots   4,979
``answers_cleared``    21      table error without a loss of PLL B lock         14,673
=====================  ======  ===============================================  =========

Decisions
---------

Writing the models forced these rules. Rules 1 to 7 were each found as a counterexample. Rules 1 to 5 change the protocol of the specification, and rules 6 and 7 bind the write arbiter. Rules 8 to 12 were decided while the models were written.

1. After a hard reset the FPGA sends LINK_STATUS with the restart flag and without the announce flag, drops every receive frame and starts no epoch until a RESYNC with a restart acknowledgement arrives. It then starts the next epoch and announces it. The ASIC answers every restart status with such a RESYNC, takes no epoch from it and waits for the announce. It drops an acknowledgement that it has not yet sent when an announce arrives. The announce flag alone is not enough, because the reset epoch may equal the ASIC's and an OPEN that the ASIC sends before it sees the restart is accepted.
2. An EXTENT_END leaves the merger only after the dispatcher has taken the arbiter's end report, freed the slot and discarded the tag's pending grants.
3. The periodic LINK_STATUS carries the epoch of the last announce that was sent, not of the last one queued.
4. The transmit sequence number survives a soft reset of ``core_clk``, as the epoch register does. Only a hard reset restarts it, and the restart flag tells the ASIC.
5. At most one announce waits in the ready queue. An epoch start while it waits queues no second one, and the merger fills in the current epoch when it sends it. No extent can open while an announce waits, so every end record of the older epochs is still ahead of it. This keeps the ready queue at one announce, as its size of 32 entries assumes.
6. The write arbiter records which extents of each lane it has ended. A lane reset ends only the open extents that it has not ended, because the dispatcher's extent table closes an extent only after the end record is written.
7. A DATA word for its lane's own partial slot never waits for the free list. With 16 slots and six lanes either this rule or the surplus of slots prevents the deadlock, and the design keeps both.
8. The receive link raises a lost-frame event for every frame it cannot commit.
9. A frame for a lane in reset waits in the frame FIFO until the lane is out of reset.
10. A lane ends its running extent before its queued one. A BOUNDARY command whose pointer the engine has already passed is ignored, because end reports can close a lane's two extents in either order.
11. The slot free list takes a release from the merger and one from the write arbiter in the same cycle.
12. The epoch field does not wrap while a value of it is in flight, and a hard reset lasts longer than a frame's flight and the ASIC's answer to it, so no restart acknowledgement outlives the next hard reset.

The volume lookup model added rules 13 to 21, each found as a counterexample, and rules 22 to 25, decided while it was written. Rule 20 makes precise the earlier rule that a lane or core reset clears the waiting answers of its domain: for a lane reset these include the lane's requests in the port, not only its answer registers.

13. Each request carries a 4-bit number through both crossings. Without numbers, an answer that a loss of PLL B lock left in the answer crossing, after the port had answered its request at once, is taken for the next waiting OPEN, which gets another volume's entry (finding L2 of the design review).
14. An answer whose number is not that of the oldest waiting request is dropped, not matched against the others. Matched against any waiting request, the answer of a later request is taken first after a REG_RESET has lost an earlier one. Its extent ends, its slot takes a new OPEN with the earlier request's number, and the earlier request's answer reaches the new OPEN.
15. The numbers are at least as many as the requests that can wait. With three numbers for four requests, two waiting requests share a number, and after an answer given at once the answer of the first reaches the other.
16. The request number counter keeps its value through a soft reset of ``core_clk``. Cleared by the reset, it gives the first OPEN after the reset the number of an answer still in the crossing, which that OPEN then takes.
17. After a reset of its register side the port sends every waiting request again. Without this, an answer lost in a REG_RESET leaves its OPEN waiting at the slice for ever.
18. The port answers TABLE_ERROR at once only while PLL B is unlocked. Answering at once while a REG_RESET holds the register side fails every sector of an extent whose volume is configured (finding L1).
19. An OPEN waits at its lane's command slice until its answer is there. Without the hold it reaches the lane before its answer exists.
20. A lane reset removes the lane's waiting requests from the port. With only the answer registers cleared, the requests of the reset lane still wait after the reset, and the lane's next OPEN brings the list above the number of extent slots. Given room for it, the old answer reaches the slot of the new OPEN.
21. A lane reset empties the lane's answer registers and keeps them empty until the reset ends. Otherwise an answer given at once at a loss of PLL B lock stays in its register and fails every sector of the slot's next OPEN with TABLE_ERROR.
22. After a reset of its register side the port sends nothing until it has seen the reset, so no request sent after the reset overtakes those sent again.
23. The port sees the return of PLL B lock before any lane leaves its engine reset, so that no OPEN taken after the lock returns is answered at once.
24. Fewer than 16 requests are numbered while one transfer is in a crossing (at most five in the design), and the dispatcher makes exactly one request for each OPEN command that it sends.
25. The announce of a new epoch follows the last ABORT out of the command slices. This holds because the ASIC needs the announce before it can send a new OPEN.

Counterexamples
---------------

Each counterexample is kept as a run of ``make model`` with its rule taken out, and each becomes a case of the top-level testbench.

================================  ======================================================================================================================================================
Case name                         What it does
================================  ======================================================================================================================================================
``hard_reset_open``               Pin reset while the ASIC model runs in the epoch equal to the reset value, and the ASIC model sends an OPEN with sequence number 0 before it receives the first LINK_STATUS. The FPGA must drop the OPEN, send restart statuses until the acknowledging RESYNC, announce the next epoch and end with every extent slot free.
``end_before_report``             An extent ends through a lane reset, and again through a decode error, while the dispatcher is held busy so that it takes the end report late. The EXTENT_END must not leave before the slot is freed, no CREDIT for the tag may follow it, and the ASIC model reopens the tag at once without a new epoch.
``status_after_lost_announce``    A loss of lock queues an announce, and a soft reset of ``core_clk`` empties the ready queue before the announce is sent. The next periodic LINK_STATUS must carry the epoch announced before. The same check runs with the announce still waiting behind SECTOR frames.
``core_reset_lost_frame``         The transmit link corrupts an announce, and a soft reset of ``core_clk`` follows before the next frame. The next frame must show the sequence gap, and the ASIC model must resynchronize.
``two_epochs_one_announce``       A CRC error and then a loss of lock start two epochs while SECTOR frames hold an announce in the ready queue. Exactly one announce must leave, with the second epoch.
``lane_reset_end_word``           An ``engine_clk`` reset in the cycle that the write arbiter takes a lane's END word. The extent must end with exactly one EXTENT_END.
``all_lanes_partial``             The transmit link is stalled until the ready queue holds ten sectors and all six lanes hold a partial slot. Every lane must finish its sector once the link runs again, and the buffer must drain.
``apptag_reset_burst``            Volume 3 keeps a zero entry and volume 9 compares every bit. A burst of 12 one-sector OPENs alternates the two volumes, and every volume 9 extent carries a wrong application tag. The burst runs three times, with a REG_RESET, a core soft reset and a PLL B lock loss of 10 µs, each while at least four lookups wait. After the REG_RESET every extent must end OK. The extents in flight at the core reset get no EXTENT_END and are abandoned at the announce of the new epoch, every extent that has not ended when PLL B loses its lock must end with ABORT, and the ASIC model sends each cut burst again. In every burst that is not aborted each volume 9 sector, and no volume 3 sector, must carry status bit 3.
``apptag_core_reset_lookup``      An OPEN to volume 3 on an idle image, and a core soft reset while its answer crosses, swept over the round trip. After the announce the ASIC model opens a volume 9 extent with a wrong tag in sector 0, which takes the same lane and slot. The first extent gets no EXTENT_END and is abandoned at the announce, and sector 0 of the second, and only it, must carry status bit 3.
``apptag_reg_reset_phases``       Volumes 9 and 10 are configured, 10 with mask 0x00FF, and volumes 3 and 300 are not. Four-sector extents cycle over the four volumes, with sector 1 carrying a wrong tag and sector 2 a tag that differs only outside the mask. REG_RESET takes effect before an OPEN's request crosses, while its entry is read, while its answer crosses and just after the answer is registered, and one OPEN arrives in the first ``core_clk`` cycle after the reset ends. Every extent must end OK, sector 1 of every volume 9 or 10 extent and no other sector must carry status bit 3, and no log entry of type 5 may appear.
``apptag_first_open``             An OPEN to volume 9 on an idle lane, with a wrong tag in sector 0, whose lookup a REG_RESET delays. Sector 0 must carry status bit 3, and no OPEN command may enter a lane command crossing without the answer of its slot.
``apptag_engine_reset_queue``     The ASIC model sends eleven one-sector OPENs back to back to volumes 3 and 9, so that their lookups wait at the port, and ENGINE_RESET is set while at least six of them wait and cleared one command later. A twelfth OPEN, to volume 10 with a wrong tag in sector 0, waits in the frame FIFO during the reset and is taken as the lanes leave it, and the ASIC model reopens every lane to volume 10 once the EXTENT_END records return. Every extent of the burst must end with ABORT, and sector 0 of every volume 10 extent, and only it, must carry status bit 3.
``apptag_reset_answer_waiting``   A 16-sector OPEN to volume 300, whose answer is registered while its protection fields still arrive, and then ENGINE_RESET, and in a second run a PLL B lock loss, before its OPEN command leaves. After the reset the ASIC model opens a volume 9 extent with a wrong tag in sector 0 on the same lane and slot. Sector 0 of it must carry status bit 3, and no other sector may.
``apptag_epoch_mid_lookup``       An OPEN to volume 9 and then a DATA frame with a CRC error, while a REG_RESET holds its lookup. The extent must end with exactly one EXTENT_END, with ABORT and detail 12, its OPEN must reach the lane ahead of the ABORT, and the announce must follow.
================================  ======================================================================================================================================================

Two assertions of the top-level testbench go with the ``apptag`` cases and run in every case: ``lookup_owner`` checks, against a record of the requests, that every answer written into a lane's answer register carries the entry of the volume whose OPEN waits in that slot, and ``lookup_waiting`` checks that the port never holds more than 12 requests. Both read RTL names.

The cases test rules 1 to 7 of the previous section in order. Rule 1 replaces the restart rule of the specification's section on credits and epochs, which is also the fix given for finding S3 of the design review, so ``hard_reset_open`` covers that finding too. Of the ``apptag`` cases, ``apptag_reset_burst`` tests rules 13 to 15, ``apptag_core_reset_lookup`` rule 16, ``apptag_reg_reset_phases`` rules 17 and 18, ``apptag_first_open`` rule 19, ``apptag_engine_reset_queue`` rule 20 and ``apptag_reset_answer_waiting`` rule 21, and ``apptag_epoch_mid_lookup`` checks the order of an OPEN and its ABORT with a lookup in flight. In the design a late answer after a core reset arrives while no request waits, long before the ASIC can send the next OPEN, so ``apptag_core_reset_lookup`` cannot tell a counter cleared by the reset from one that is kept. It checks that the answer is dropped, and rule 16 keeps the port safe without that timing at no cost.
