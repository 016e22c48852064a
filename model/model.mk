# model checks of the credit and copy protocols, outside CI (make model)

MODEL_OUT := $(BUILD)/model
MODEL_CHECK := MODEL_THREADS=$(THREADS) bash model/check.sh

.PHONY: model model-bad

model:
	$(MODEL_CHECK) pass $(MODEL_OUT) credit_one credit
	$(MODEL_CHECK) pass $(MODEL_OUT) credit_two credit PATHS=2 SHARE=1 MODULUS=4 PROGRESS=0
	$(MODEL_CHECK) pass $(MODEL_OUT) credit_hunt credit HUNT=1 FAULTS=127
	$(MODEL_CHECK) pass $(MODEL_OUT) credit_move credit MOVE=1 SHARE=1 MODULUS=4
	$(MODEL_CHECK) pass $(MODEL_OUT) copy copy

# the specified rules and deliberately broken variants, each of which must fail
model-bad:
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified credit RULES=0 FAULTS=0
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_transmitter_reset credit RULES=0 FAULTS=1 QUIET_SYNC=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_transmitter_clear credit RULES=0 FAULTS=4 QUIET_SYNC=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_receiver_reset credit RULES=0 FAULTS=2 QUIET_SYNC=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_receiver_clear credit RULES=0 FAULTS=8 QUIET_SYNC=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_lost_packet credit RULES=0 FAULTS=16 QUIET_SYNC=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_specified_grant_faults credit RULES=0 FAULTS=32
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_limit credit BREAK=1
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_unsynced credit BREAK=2
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_no_count credit BREAK=3
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_slots credit BREAK=4
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_order credit BREAK=5
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_break_overrun credit BREAK=6
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_hunt_break_echo credit HUNT=1 FAULTS=127 BREAK=7
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_hunt_break_value credit HUNT=1 FAULTS=127 BREAK=8
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_hunt_break_hec credit HUNT=1 FAULTS=127 BREAK=9
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_hunt_break_repeat credit HUNT=1 FAULTS=34 BREAK=10
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_move_break_settle credit MOVE=1 SHARE=1 MODULUS=4 BREAK=11
	$(MODEL_CHECK) fail $(MODEL_OUT) credit_move_break_shared credit MOVE=1 SHARE=1 MODULUS=4 BREAK=12
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_specified copy RULES=0
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_specified_fill_hold copy RULES=4
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_specified_merged_clear copy RULES=4 ACK_CHECK=0
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_specified_armed copy RULES=1
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_break_merge copy BREAK=1
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_break_fill copy BREAK=2
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_break_isolated copy BREAK=3 FAULTS=2 ENTRIES=1
	$(MODEL_CHECK) fail $(MODEL_OUT) copy_break_dirty copy BREAK=4
