Design review
=============

The architecture was reviewed against the requirements before design work started, by working concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Every fault below was shown with a failing case. The fix is part of the specification, and the last column names the test or run that covers it. A name in the last column that is not yet implemented is listed under known issues in the README.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A 257-word frame commits and the Gray commit pointer of the frame FIFO jumps by 257, so a sample in ``core_clk`` that catches only some bits reads an unchecked frame as committed.
     - The Gray commit pointer follows the binary commit value one step a cycle. Both sides of every crossing FIFO reset from one combined source, and the reader stops before the writer clears.
     - top testbench ``drift_reset_mid_frame``, receive link bench with drifting clocks; a randomized synchronizer delay is not modelled
   * - R2
     - high
     - Tokens of no literal and a 6-byte match at distance 1,000 give 1.5 B a cycle without read-ahead, below the 1.85 B a cycle that six engines at 90 MHz need for 1,000 MB/s.
     - The parser runs ahead of the copy unit through a token queue, and window reads are issued from it ahead of use.
     - engine bench rate runs on ``tokens6`` and ``tokens_mix``, full-length rate runs
   * - R3
     - high
     - A CRC failure drops the DATA frame with the last-frame flag. The engine waits forever and both extent credits of the lane are lost. A dropped OPEN or a stale OPEN after a core reset fails the same way.
     - Every frame carries an epoch and a sequence number. A lost frame starts a new epoch, which aborts every open extent, and the announce restores the ASIC's credits. The epoch survives a soft core reset.
     - Murphi extent lifecycle model, top cases ``crc_last_data``, ``crc_open``, ``stale_after_core_reset``
   * - R4
     - high
     - A match reads a window word with a double-bit error written three sectors earlier. Failing the sector that holds the word misses the sector that copies the bad bytes.
     - Bytes of an uncorrectable window read are poisoned. Every output word that receives one fails its sector, and the extent ends with an ECC status.
     - top case ``window_double``, engine unit test
   * - R5
     - medium
     - ECC decoded only at read-out turns two single-bit errors in two memories into one uncorrectable word and leaves end markers and status words without protection.
     - Words are corrected and counted after the lane multiplexer and again at read-out. Trailer and end words carry the code.
     - top case ``single_bits_lane_and_buffer``
   * - R6
     - medium
     - A grant for a tag waits in the CREDIT batch while its EXTENT_END leaves. The ASIC reopens the tag and applies the stale grant.
     - Pending grants of a tag are discarded when its end is queued, and control frames leave ahead of the ready queue.
     - Murphi extent lifecycle model, top case ``tag_reuse``
   * - R7
     - medium
     - A slot of 512 words has no room for the stored field and status.
     - A 16-entry slot table in distributed RAM with SECDED holds them.
     - top case ``pi_mismatch`` and the trailer check of every exact case
   * - R8
     - medium
     - Stored extents at line rate leave under three spare core cycles a frame with the core clock 200 ppm slow, so three cycles of dispatcher work a frame overflow the frame FIFO.
     - The frame FIFO is read one frame word (64 bits) a cycle, twice the fill rate.
     - full-length run ``rate_stored`` with the core clock 200 ppm slow
   * - R9
     - medium
     - Two queued 16-sector extents need 36 stash words.
     - Each lane's stash is two EBRs of 512 x 72.
     - top case ``queued_sixteen``
   * - R10
     - medium
     - The later application-tag table needs a second EBR in the register block, far above its growth of a tenth.
     - The error log and the later volume table share the block's EBR.
     - resource report of the later release
   * - R11
     - medium
     - The frame FIFO keeps no frame marker and the header no length, so the dispatcher cannot find the end of a DATA frame.
     - The header carries the payload word count, and the receive link checks it against the frame lane before it commits the frame.
     - top case ``frame_sizes``, rx link bench
   * - R12
     - medium
     - Each write-data bit of the sector buffer drives 16 EBRs in two EBR rows.
     - The write data, address and enable registers are duplicated for each EBR row.
     - full-size place and route record

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A CREDIT frame takes a bit error on the transmit link and the ASIC discards it. The dispatcher counts the space as granted, so the running extent and the one queued behind it wait forever. A lost LINK_STATUS leaves the ASIC in the old epoch.
     - Every transmit frame carries a CRC and a sequence number. On a CRC error or a gap the ASIC sends RESYNC and abandons its open extents, and the dispatcher starts a new epoch. LINK_STATUS is repeated every 16,384 core cycles, so the loss of a last frame is found too.
     - Murphi extent lifecycle model, top case ``tx_frame_lost``
   * - S2
     - high
     - The 72 bits of a lane FIFO word are all used by the code, so an end marker after a partial sector is stored as sector data and user data later supplies a sector status.
     - Each lane FIFO has a third EBR that holds the word type three times, decided by majority. The write arbiter frees the partial slot when it reads the END word. The total is 125 EBRs.
     - top case ``decode_error_mid_sector``, sector buffer bench
   * - S3
     - high
     - A pin reset or a loss of PLL lock clears the epoch register, so the first announce after it can repeat the epoch in which the ASIC already holds 12 open extents, and an OPEN that the ASIC sends in that epoch before it sees the reset is accepted and leaks an extent slot.
     - After such a reset the FPGA sends LINK_STATUS with the restart flag, drops every receive frame until a RESYNC that acknowledges the restart, and only then starts and announces the next epoch. The transmit sequence number restarts only with such a reset.
     - Murphi extent lifecycle model, top cases ``hard_reset_open``, ``hard_reset_reannounce``, ``pll_a_lock_loss``
   * - S4
     - high
     - After an early decode error the staging FIFO holds leftover words of the extent followed by words of the queued extent, and nothing marks where one ends. Discarding by length consumes the next extent, and discarding until empty can stop early.
     - After every extent end the dispatcher sends the lane a BOUNDARY command with the staging write pointer after the extent's last word. The engine discards up to it, one word a cycle, before it starts the queued extent.
     - top case ``decode_error_mid_sector``, engine unit test
   * - S5
     - medium
     - An engine that discards staged words by setting its read pointer jumps the Gray pointer that returns credit to ``core_clk``.
     - The read pointer steps one word a cycle while it discards.
     - lane bench of the dispatcher testbench
   * - S6
     - medium
     - A DATA frame beyond its credit shows that the ASIC and the dispatcher disagree on credit. Ending only its extent leaves the disagreement in place for the other extents of the lane.
     - Such a frame starts a new epoch instead of ending one extent with a protocol status, so the credit state agrees again.
     - top case ``beyond_credit``
   * - S7
     - medium
     - DATA frames shorter than 128 words. The dispatcher granted ceil(length / 1024) frames, so an extent sent in short frames ran out of credit and never ended.
     - The dispatcher grants an extent until its last frame arrives and releases unused grants then.
     - top case ``frame_sizes``
   * - S8
     - low
     - The periodic LINK_STATUS after a soft core reset carried epoch 0, because the last announced epoch was cleared by the core reset while the epoch register kept its value.
     - The last announced epoch is cleared only by the reset that clears the epoch register.
     - top cases ``stale_after_core_reset`` and ``drift_reset_mid_frame``
   * - S9
     - low
     - An ABORT replaced an output word that the realigner was holding off with an END record, which breaks the valid and ready rule of the engine's output. Letting the queue drain ahead of the END showed the END as soon as the head was empty, while a word pushed in the abort's cycle was still one cycle from the head, so that word followed the END and corrupted the first sector of the next extent on the lane.
     - The output queue is never flushed on an abort, and the END waits until the whole queue is empty.
     - engine unit bench, ``handshake`` check and group ``abort_sweep``; top case ``beyond_credit``
   * - S10
     - medium
     - An OPEN accepted a few cycles before a RESYNC, whose command has not yet reached its lane, is dropped at the new epoch without an EXTENT_END.
     - At a new epoch an OPEN that has not left is still sent to its lane, followed by ABORT and BOUNDARY, so the extent ends with exactly one EXTENT_END.
     - top case ``tx_frame_lost``, dispatcher bench cases ``open_resync`` and ``open_cut``

Findings of the completion work
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S11
     - high
     - A double-bit error in a lane FIFO END word of an extent that has no good STATUS word yet leaves the write arbiter without a tag, so the extent never ends and holds its extent slot until a reset.
     - Every lane FIFO word carries the stash slot of its extent three times in spare bits of the word-type EBR. The arbiter keeps a table of the extents that each lane has taken, filled from the OPEN commands, and ends the voted slot's extent with ECC status, detail 14.
     - top cases ``ecc_lane_end_double`` and ``ecc_lane_status_double``
   * - S12
     - medium
     - A slot-table entry and its copy in the ready queue are both bad. The SECTOR frame is dropped, and the EXTENT_END counts a sector that never left.
     - The EXTENT_END counts only the sectors sent, carries a mask of their indexes and ends an otherwise good extent with ECC status, detail 15.
     - top case ``ecc_slot_and_queue_double``
   * - S13
     - medium
     - A reset of one side of a four-phase handshake in mid-transfer delivers the transfer twice or drops it, so a register-block reset during an ECC injection can repeat the injection.
     - Each side is reset by its own reset, and the acknowledge and the request synchronizer by the source's, so a destination reset alone neither loses nor repeats a transfer. The injection crossings take the hard ``reg_clk`` reset, which the register block's soft reset does not assert. A source reset alone can still lose a word that the destination has not captured.
     - crossing-library bench (every phase of a reset of either side or both), register bench, top case ``ecc_register_reset_mid_injection``
   * - S14
     - medium
     - After an early end the engine discarded the extent's remaining declared words before its BOUNDARY command arrived, which held only because the credit round trip is long.
     - After any end other than a normal one the engine discards staged words only up to the pointer of the extent's BOUNDARY command, and ignores a pointer it has already passed.
     - engine unit bench groups ``boundary_after_queued_words`` and ``passed_boundary``, top case ``boundary_race`` with its assertion
   * - S15
     - high
     - The frame lane took the delay tap and word alignment of data lane 0, but the board's frame pair is not matched to lane 0. A skew of more than two taps between them loses the frame marker.
     - The frame lane is trained on its own with its own DELAYF. The ASIC sends training words until a LINK_STATUS reports lock.
     - receive edge bench check ``frame_lane_skew``, top case ``frame_lane_skew``
   * - S16
     - high
     - The receive alignment left its RELOAD state with the DELAYF load input low, so every later tap move was ignored and every lane ran at tap 0, whatever the sweep found. No check saw it because the testbench skews were small.
     - LOADN is high once the reload has settled, and the receive bench checks that every DELAYF sits at its trained tap.
     - receive edge bench (lanes at the edge of the eye, skew moving within the drift), planted faults F2 and F4
   * - S17
     - medium
     - An ECC injection request corrupted the next word written to a memory class, so no register write could aim at one window word and the window double-bit case needed a backdoor.
     - A request names the memory, lane, word address and single or double bit, and corrupts the next write to exactly that word.
     - top cases ``ecc_*_single``, ``ecc_*_double``, ``window_single`` and ``window_double`` by register
   * - S18
     - medium
     - A second epoch start while an announce waits behind SECTOR frames in the ready queue queued a second announce, against the rule that at most one announce waits.
     - The write arbiter drops an announce offered while another waits, the merger fills in the current epoch when it sends the waiting one, and an announce that would repeat the epoch last sent leaves as a plain LINK_STATUS.
     - sector buffer bench (three epoch starts while one announce waits give one announce), top case ``two_epochs_one_announce``
   * - S19
     - medium
     - After a receive or core reset the dispatcher stayed in its lost-frame mode until the link relocked, so an old-epoch frame that reached it in that time was dropped without being counted as stale, and a frame word count left over from before the relock could make it skip the next 4,095 words.
     - Lost mode ends after eight quiet cycles even while the link is down, and the frame word count is cleared at relock.
     - dispatcher bench, top cases ``rx_reset_first_access`` and ``stale_after_core_reset``
   * - S20
     - medium
     - yosys merged the identical reset synchronizers of the six lanes into one set of flops, so one net gated the command slice of every lane from the middle of the die (11.2 ns, the worst ``core_clk`` path of the full-size run with boundary registers).
     - The flops of ``reset_sync`` and ``cdc_sync`` carry ``keep``, so every instance keeps its own synchronizer.
     - full-size place and route record
   * - S21
     - high
     - The seven counterexamples of the protocol models (rules 1 to 7 of their decisions): an OPEN of the reset epoch after a hard reset, an EXTENT_END ahead of the dispatcher's end report, a periodic status after a lost announce, a core reset after a lost frame, two epoch starts behind one announce, a lane reset in the cycle of an END word, and six partial slots with the transmit link stalled.
     - The rules are part of the specification, section Rules from the protocol models, and the RTL follows each of them.
     - top cases ``hard_reset_open``, ``end_before_report``, ``status_after_lost_announce``, ``core_reset_lost_frame``, ``two_epochs_one_announce``, ``lane_reset_end_word`` and ``all_lanes_partial``
   * - S22
     - high
     - nextpnr reports one path per clock, so each full-size run showed one failing ``core_clk`` path a seed and the fixes followed one path at a time. Listing every failing endpoint showed nine groups, all in the dispatcher, the write arbiter and the core side of the lanes, none of them visible in the out-of-context runs.
     - ``scripts/timing_paths.py`` lists every failing endpoint from the SDF and routed netlist, checked against nextpnr's worst path, and ``scripts/pnr.py`` runs it on every seed. Every group was restructured so that its decision comes from registers.
     - full-size run records 09 to 13
   * - S23
     - medium
     - yosys merged the pin flop ``link_up`` with the dispatcher's registered ``locked`` (same input and reset), so a dispatcher decision started at the pad.
     - ``link_up`` carries ``keep``.
     - full-size run record 10
   * - S24
     - medium
     - The floorplan went by cell names, and yosys names a cell after a net it drives, so the dispatcher's stash write flop of lane 5 was taken for a lane flop, left free and pulled to the lane's corner, and the enable of the dispatcher's stash registers crossed the die twice.
     - A flop goes by the source file of its always_ff and a LUT by the flops it feeds.
     - full-size run records 11 and 12
   * - S25
     - medium
     - Two end notices in consecutive cycles whose tags both hold grants in the dispatcher's credit batch: the second removal used the batch positions from before the first, so the wrong grant was dropped, one tag's CREDIT could follow its EXTENT_END and another extent lost a grant. Found by reading the dispatcher.
     - Each entry's match for a notice is taken from the entry above it when the removal of the cycle before moves the batch down, so the second notice is matched against the positions that the batch will have.
     - dispatcher bench case ``batch_ends``, seen to fail on the dispatcher before the fix
   * - S26
     - low
     - A DATA header decided while the lane of the previous DATA frame was in reset was dropped although its credit was used, and the lane stayed busy until a later frame to it ended. Found by reading the dispatcher.
     - A lane reset clears only that lane's write flag, and not in a header cycle, where the flags are set for the next frame.
     - dispatcher bench case ``reset_header``, seen to fail on the dispatcher before the fix
   * - S27
     - medium
     - With the last stage of the ``core_clk`` reset synchronizer fixed at the centre of the die, its first stages followed it there, and the pin reset into the synchronizer, bounded at 6.17 ns, went over its bound on three seeds once the dispatcher changed.
     - The ``core_clk`` reset has a fourth stage, and only that flop is fixed at the centre. The pin reset crossing fell to 3.3 to 4.3 ns.
     - full-size run records 15, 16 and 18
   * - S28
     - low
     - The lane's staging and stash write gates took the lane's own core-side reset flop as well as the engine reset, and that flop sat up to 4 ns of wire from them, so one seed missed ``core_clk`` by 0.88 ns through five LUT levels.
     - The gates take only the engine reset as seen in ``core_clk``. Every flop that they feed is held by the core-side reset itself, and the synchronized engine reset is set by it, so the behaviour is unchanged.
     - full-size run records 15 and 16; every top-level case

Findings on the application-tag change
--------------------------------------

The plan's application-tag check was reviewed against the requirements and the built first release in the same way, and the fixes are part of the specification, section Application-tag check.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - REG_RESET during traffic with no volume configured. An OPEN whose lookup falls in the 80 ns reset, is in flight when it starts, or is made while ``core_clk`` still sees the synchronized reset, is answered TABLE_ERROR and fails all 16 of its sectors, although a reset of ``reg_clk`` alone must not interrupt traffic.
     - The port keeps every request until its answer arrives and sends every waiting request again after a reset of its register side. TABLE_ERROR is answered at once only while PLL B is unlocked, when every lane aborts its extents anyway.
     - Murphi volume lookup model (runs ``resend`` and ``error_unlocked``), top cases ``apptag_reg_reset_phases`` and ``apptag_first_open``
   * - L2
     - high
     - OPEN A (volume 3, mask zero) is answered TABLE_ERROR by the reset path, and its request still reaches ``reg_clk`` after the reset and returns entry 3, which the port takes as the answer of OPEN B (volume 9, configured). B leaves unchecked, a B sector with a wrong tag passes as good, and every later answer is shifted by one.
     - Every request carries a 4-bit number through both crossings, and an answer whose number is not that of the oldest waiting request is dropped. The counter keeps its value through a soft reset of ``core_clk``.
     - Murphi volume lookup model (runs ``request_numbers``, ``oldest_only``, ``number_width`` and ``numbers_kept``), top cases ``apptag_reset_burst`` and ``apptag_core_reset_lookup``
   * - L3
     - high
     - A hold of the OPEN command inside the dispatcher adds the answer flag to the open decision, which has five LUT levels and 0.37 ns of slack at full size. One more level costs about 0.8 ns, about 140 MHz against 150.
     - The dispatcher only registers the request from fields that it already holds. The hold sits at each lane's command slice, and the answer reaches the lanes through a register at each end.
     - out-of-context record of the dispatcher before and after the change, full-size place and route on four seeds
   * - L4
     - medium
     - The register block alone is 2,556 LUTs out of context, so a tenth is 255. Three counters of 52 LUTs each in the local set, six lane mismatch counters in its read multiplexer, a shared write port, a second log source and the table path come to about 400 LUTs, 15%.
     - The counts and the log entry are made in ``core_clk``, where the answer state is known, on the core counter set and the core log path. The unit is that of the requirements' table and is measured at the first release before the change.
     - out-of-context record of the realigner, the register block and the dispatcher at the first release and after the change
   * - L5
     - medium
     - A lookup takes the EBR's read port for one cycle. A QSPI READ of LOG_POP that samples in the next cycle returns a table entry, and its pop drops the real log entry uncounted, about one pop in 200 at full traffic.
     - The EBR's read output is registered apart for the log and for lookups and table reads, and the log head loads only from a log read.
     - register-block bench case ``log_pop_lookups``: log pops during a continuous stream of lookups and table reads, every entry read once and intact
   * - L6
     - high
     - Found by the volume lookup model. A lane reset that clears only the lane's answer registers leaves its requests waiting at the port, so the lane's next OPENs bring the list above its 12 requests, and the old answer reaches the slot of a new OPEN. An answer left in a register across a lane reset is joined to the slot's next OPEN.
     - A lane reset removes the lane's waiting requests from the port, whose late answers are then dropped by their numbers, and empties the lane's answer registers and keeps them empty until it ends.
     - Murphi volume lookup model (runs ``port_cleared`` and ``answers_cleared``), top cases ``apptag_engine_reset_queue`` and ``apptag_reset_answer_waiting``

Findings on the buffer control-state change
-------------------------------------------

The change that gives a code to the control state of the checked-sector buffer was reviewed against the specification in the same way. Its fixes are part of the document Buffer control-state change, specified and not yet built, which also gives the parts of the specification and the interface document that they amend. The change is not built, so none of the top-level cases in the last column exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The registered majority of the head entry has no code. Head entry slot 3 (sector A, lane 0), next entry slot 7 (sector B, lane 1): the register flips to 7 in the cycle before the pop, B leaves, slot 7 is returned while B's own entry still names it, B leaves again or mixed data leaves under its header, slot 3 leaks and A's EXTENT_END counts A as delivered.
     - The head register is held in three copies. The header copy also carries the slot or record number under its parity, and the merger compares the slot read and the status word's tag, epoch and index with the copy. A sector that differs is not sent, neither slot is returned, and the delivered count check makes its EXTENT_END report the sectors sent with detail 16.
     - top cases ``ecc_queue_head_single`` and ``ecc_queue_head_all``
   * - B2
     - high
     - Uncoded pipeline state breaks every clause with one upset: a slot candidate that flips onto a queued slot, a slot return or word address register that frees or overwrites a slot in use, a merger register that changes a tag after the status word check, a reset level register that drops an END word for one cycle. The worst cases named in the change were not the worst.
     - End-to-end checks at read-out and at the transmit link in place of copies of every stage: sector and record identity, delivered count, a guard recomputed over the data read out, output word parity and lap bit that invert the frame CRC, a one-hot operation code, the candidate checked against the voted free map and a two-sample reset filter. The word type, stash slot and word lane travel in three copies. The upsets that remain are listed, each with its reason.
     - top cases ``ecc_lane_slot_all``, ``ecc_lane_count_all``, ``ecc_slot_candidate_forced``, ``ecc_lane_reset_glitch``, ``ecc_head_type_forced``, ``ecc_output_parity`` and ``ecc_opcode_forced``
   * - B3
     - high
     - The flags of the extents that the arbiter has ended (rule 6) have no code. One upset marks extent X ended, an engine reset follows, the arbiter takes the dispatcher's end request as already done, and X never gets an EXTENT_END.
     - The flags are held in three copies and can be injected (CONTROL group 14).
     - top case ``ecc_lane_ended_single``
   * - B4
     - medium
     - Outcome 4 stepped EXTENTS_ENDED at the queue write and again at read-out.
     - EXTENTS_ENDED and EXTENT_ERRORS count an EXTENT_END once, when its payload leaves. The table of detected errors names the counters and log entries of every outcome.
     - top case ``ecc_record_and_copy_double``
   * - B5
     - medium
     - An announce record under outcomes 4 and 5 was not specified. An announce lost in outcome 5 kept the announce waiting flag set, so the next announce was dropped and the ASIC waited for it forever.
     - An announce whose word and copy are bad leaves as an announce. A record that cannot be attributed clears the announce waiting flag, and the new epoch that it starts is announced normally.
     - top cases ``ecc_announce_record_double`` and ``ecc_announce_record_lost``
   * - B6
     - medium
     - Outcome 4 set bit 21, defined as sectors lost, for a four-sector extent that sent all four sectors (mask 0x000F, count 4).
     - Bit 21 means that bits [47:32] and [20:16] were formed from the sectors sent, with detail 15 or 16.
     - top cases ``ecc_record_and_copy_double`` and ``ecc_slot_and_queue_double``
   * - B7
     - medium
     - A header copy or record identity parity error alone, an identity error in outcome 3, outcome 5 and a PI word error named no counter or log entry, and BUFFER_UNCORRECTABLE did not cover record words.
     - BUFFER log sources 3 to 6 and wider definitions of BUFFER_CORRECTED and BUFFER_UNCORRECTABLE. Every detected error is counted.
     - top cases ``ecc_copy_parity_alone``, ``ecc_identity_parity_alone`` and ``ecc_slot_pi_double``
   * - B8
     - medium
     - A request fired only at a load of a new value, so it never fired on a word count cleared to zero again, a slot lane rewritten with the same lane or an extent table entry with a reused tag.
     - A request fires at the event that its group names, whatever value it writes. The reload of a copy from the majority is never such an event.
     - top case ``ecc_control_same_value``
   * - B9
     - medium
     - The two copies of a lane's word count survived a lane reset, so an old difference failed the first sector of the next extent.
     - Both copies and the difference are cleared while the arbiter sees the lane in reset.
     - top case ``ecc_lane_count_reset``
   * - B10
     - medium
     - The limit of three LUT levels was claimed for the majorities and not shown. A compare of two 11-bit copies takes three LUT4 levels alone, and queue empty over 12 voted bits takes all three.
     - The word count compare is registered a cycle after each update, the queue available flag a cycle ahead, both with step-table rows, and a majority that needs more than two further levels is always registered first.
     - out-of-context run of the buffer and ``make synth``
   * - B11
     - low
     - SLOT with ADDRESS[5:4] equal to 1 and CONTROL group 1 entry *s* both flip the parity of sector *s*'s header copy, and two such requests in one cycle cancel. The older row that a request replaces one armed for the same memory contradicted the targets armed apart.
     - Group 1 takes only the record entries 16 to 31, and the row now speaks of the same target.
     - top case ``ecc_inject_refusals``
   * - B12
     - low
     - DOUBLE on the top bit of a value named a bit that does not exist, the bit field of a parity group was both ignored and refused, and the widths of the pointers and record state entries were not given.
     - Each entry's value is given in a table, DOUBLE on a top bit and a nonzero bit field in a parity group are refused.
     - top case ``ecc_inject_refusals``
   * - B13
     - low
     - The queue head row claimed latency only but did not say when the register loads, and read as one added cycle between queue frames. With that cycle a sector takes 518 merger cycles against 518 link slots, and the merger no longer stays ahead of the link.
     - The entry copies are registered as read and their majority a cycle later, so the head shows three cycles after a pop, and the next pop comes at least four cycles after it. Frames follow one another as before and a sector takes 517 merger cycles.
     - full-length rate runs, among them ``rate_2to1``
   * - B14
     - low
     - The rule that a flipped copy lasts one cycle was false for a ready queue entry, which stays stored until the pop, and for a lane word count.
     - The row gives the life of each kind of copy.
     - top cases ``ecc_queue_entry_single`` and ``ecc_lane_count_single``
   * - B15
     - low
     - A BUFFER log entry named a slot or a record in DETAIL, so slot *n* could not be told from record *n*.
     - A record is named as 16 plus its number.
     - top case ``ecc_record_and_copy_double``
   * - B16
     - low
     - The cost was given as about 1,600 flip-flops and several hundred LUTs, while about 750 bits in three copies alone need about 1,500 flip-flops and as many LUT4.
     - The change derives its cost from the state it codes. A first pass of part of it added 5,081 LUT4 and 2,241 flip-flops to the buffer out of context, so the estimate is now about 8,000 LUT4 and 3,200 flip-flops, to be measured on the built change.
     - ``make synth`` and the out-of-context run of the buffer
   * - B17
     - high
     - State that the change did not name: the CREDIT count since a record reached the head and the CREDIT on its way flags (a flip lets an EXTENT_END overtake a grant for its tag), the last announced epoch (an announce can leave without its flag and the ASIC waits), the transmit sequence number, the output FIFO, and the record reservation flags.
     - Three copies for the CREDIT order, the last announced epoch, the record offer flags and the output FIFO pointers and counts, with injection in groups 12 and 15. Each output FIFO word carries parity and a lap bit. The transmit sequence number stays uncoded, because the ASIC sees a flipped number as a gap and starts a new epoch.
     - top cases ``ecc_merger_state_single``, ``ecc_record_offer_single`` and ``ecc_output_parity``
