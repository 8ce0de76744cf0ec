BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= $(shell nproc)
TIMEOUT ?= 300

RUMURFLAGS := --deadlock-detection stuttering --pack-state off
CFLAGS := -std=c11 -O2 -mcx16

# runs that must finish without an error
extent_three_model := extent_lifecycle
extent_three_set := WITH_RX_LOSS=0 WITH_TX_LOSS=0 WITH_LINK_LOSS=0
extent_three_live := no

extent_one_model := extent_lifecycle
extent_one_set := TAGS=1
extent_one_live := yes

extent_receive_model := extent_lifecycle
extent_receive_set := TAGS=2 WITH_TX_LOSS=0
extent_receive_live := yes

extent_transmit_model := extent_lifecycle
extent_transmit_set := TAGS=2 WITH_RX_LOSS=0 WITH_LINK_LOSS=0 WITH_ENGINE_RESET=0 WITH_HARD_RESET=0
extent_transmit_live := yes

sector_path_model := sector_path
sector_path_set :=
sector_path_live := none

lookup_model := volume_lookup
lookup_set :=
lookup_live := none

lookup_lanes_model := volume_lookup
lookup_lanes_set := SLOTS=1 NUMBERS=2
lookup_lanes_live := none

lookup_slots_model := volume_lookup
lookup_slots_set := LANES=1 NUMBERS=2
lookup_slots_live := none

# runs with one rule taken out, each of which must report its counterexample,
# searched on one thread so that the first error found is always the same
restart_handshake_model := extent_lifecycle
restart_handshake_set := TAGS=2 RESTART_HANDSHAKE=0
restart_handshake_live := no
restart_handshake_error := extent open while an announce waits

end_after_report_model := extent_lifecycle
end_after_report_set := TAGS=2 END_AFTER_REPORT=0
end_after_report_live := no
end_after_report_error := CREDIT for a tag that is not open

announced_at_send_model := extent_lifecycle
announced_at_send_set := TAGS=2 ANNOUNCED_AT_SEND=0
announced_at_send_live := no
announced_at_send_error := periodic LINK_STATUS of another epoch

sequence_kept_model := extent_lifecycle
sequence_kept_set := TAGS=2 TX_SEQUENCE_KEPT=0
sequence_kept_live := no
sequence_kept_error := periodic LINK_STATUS of another epoch

one_announce_model := extent_lifecycle
one_announce_set := TAGS=2 ONE_ANNOUNCE_WAITING=0
one_announce_live := no
one_announce_error := invariant "one announce at most waits in the ready queue" failed

ends_tracked_model := sector_path
ends_tracked_set := ENDS_TRACKED=0
ends_tracked_live := none
ends_tracked_error := second end of one extent

own_slot_model := sector_path
own_slot_set := SLOTS=2 OWN_SLOT_ELIGIBLE=0
own_slot_live := none
own_slot_error := deadlock

request_numbers_model := volume_lookup
request_numbers_set := SLOTS=1 NUMBERS=2 WITH_CORE_RESET=0 REQUEST_NUMBERS=0
request_numbers_live := none
request_numbers_error := answer carries the entry of another volume

oldest_only_model := volume_lookup
oldest_only_set := SLOTS=1 NUMBERS=2 OLDEST_ONLY=0
oldest_only_live := none
oldest_only_error := answer carries the entry of another volume

resend_model := volume_lookup
resend_set := SLOTS=1 NUMBERS=2 RESEND_AFTER_REG_RESET=0
resend_live := none
resend_error := deadlock

error_unlocked_model := volume_lookup
error_unlocked_set := SLOTS=1 NUMBERS=2 TABLE_ERROR_ONLY_UNLOCKED=0
error_unlocked_live := none
error_unlocked_error := table error without a loss of PLL B lock

hold_model := volume_lookup
hold_set := SLOTS=1 NUMBERS=2 HOLD_AT_SLICE=0
hold_live := none
hold_error := OPEN reached its lane without its answer

port_cleared_model := volume_lookup
port_cleared_set := SLOTS=1 NUMBERS=2 LANE_RESET_CLEARS_PORT=0
port_cleared_live := none
port_cleared_error := more requests wait than there are extent slots

answers_cleared_model := volume_lookup
answers_cleared_set := SLOTS=1 NUMBERS=2 LANE_RESET_CLEARS_ANSWERS=0
answers_cleared_live := none
answers_cleared_error := table error without a loss of PLL B lock

numbers_kept_model := volume_lookup
numbers_kept_set := SLOTS=1 NUMBERS=2 NUMBERS_KEPT=0
numbers_kept_live := none
numbers_kept_error := answer carries the entry of another volume

number_width_model := volume_lookup
number_width_set := NUMBERS=3
number_width_live := none
number_width_error := answer carries the entry of another volume

checks := extent_three extent_one extent_receive extent_transmit sector_path \
          lookup lookup_lanes lookup_slots
counterexamples := restart_handshake end_after_report announced_at_send sequence_kept \
                   one_announce ends_tracked own_slot \
                   request_numbers oldest_only resend error_unlocked hold port_cleared \
                   answers_cleared numbers_kept number_width

.PHONY: all checks counterexamples clean

all: checks counterexamples

checks: $(addprefix $(BUILD)/,$(addsuffix .pass,$(checks)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .caught,$(counterexamples)))

$(BUILD):
	mkdir -p $@

# Each run is its model with some constants set and, for a safety-only run,
# the liveness property cut off. Every edit is checked, so a renamed constant
# fails the run instead of leaving the default in place.
define run_model
$(BUILD)/$(1).m: $($(1)_model).m Makefile | $(BUILD)
	cp $$< $$@.tmp
	$$(foreach s,$($(1)_set),sed -i 's/^  $$(word 1,$$(subst =, ,$$(s))): [0-9]*;/  $$(word 1,$$(subst =, ,$$(s))): $$(word 2,$$(subst =, ,$$(s)));/' $$@.tmp &&) true
	$$(foreach s,$($(1)_set),grep -q '^  $$(word 1,$$(subst =, ,$$(s))): $$(word 2,$$(subst =, ,$$(s)));' $$@.tmp &&) true
	$(if $(filter no,$($(1)_live)),sed -i '/^liveness/Q' $$@.tmp && ! grep -q '^liveness' $$@.tmp)
	$(if $(filter yes,$($(1)_live)),grep -q '^liveness' $$@.tmp)
	mv $$@.tmp $$@

$(BUILD)/$(1).c: $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --threads $(if $($(1)_error),1,$(THREADS)) --output $$@ $$<

$(BUILD)/$(1): $(BUILD)/$(1).c
	$(CC) $(CFLAGS) -o $$@ $$< -lpthread
endef

$(foreach r,$(checks) $(counterexamples),$(eval $(call run_model,$(r))))

$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep ' states, ' $(BUILD)/$*.log | tail -1 > $@

$(BUILD)/%.caught: $(BUILD)/%
	rm -f $@
	! timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'error trace' $(BUILD)/$*.log
	grep -qF '$($*_error)' $(BUILD)/$*.log
	grep -F '$($*_error)' $(BUILD)/$*.log | head -1 > $@

clean:
	rm -rf $(BUILD)
