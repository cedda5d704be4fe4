BUILD := ../build/model
CHECK := ./check.sh $(BUILD)

# CASES
# name := model, "pass" or the error text of the broken variant, constants
message_own_queues          := message.m pass FAULTS=0
message_shared_queue        := message.m pass FAULTS=0 SHARED_QUEUE=true RETRY=10
message_engine_down         := message.m pass HOLD_STAGE=false LIMIT=6 COUNTS=7 CREDIT_RETURN=false
message_flight_to_outbound  := message.m pass FAULTS=0 FLIGHT_END=1
message_direct_in_replay    := message.m "sequence order\|flow order" FAULTS=0 DIRECT_IN_REPLAY=true
message_flight_at_pick      := message.m "sequence order\|flow order" FAULTS=0 FLIGHT_END=0
message_replay_passes_hold  := message.m "sequence order\|flow order" FAULTS=0 HOLD_CHECK=false
message_credit_as_delta     := message.m "credit limit exceeded" FAULTS=0 CREDIT_AS_DELTA=true
message_park_misses_down    := message.m "engine down not reported" HOLD_STAGE=false LIMIT=6 COUNTS=7 CREDIT_RETURN=false PARK_MISSES_DOWN=true
message_two_downs           := message.m pass HOLD_STAGE=false LIMIT=6 COUNTS=7 CREDIT_RETURN=false FAULTS=2 DOWN_FROM=0 FLOWS=1 QUEUES=1 SEQS=4
message_park_names_all      := message.m "engine named twice" HOLD_STAGE=false LIMIT=6 COUNTS=7 CREDIT_RETURN=false FAULTS=2 DOWN_FROM=0 FLOWS=1 QUEUES=1 SEQS=4 PARK_NAMES_ALL=true
message_run_fixed           := message.m "without a release" FAULTS=0 RUN_FIXED_AT_EMIT=true

slice                       := slice.m pass
slice_skip                  := slice.m pass COUNT0=5 COUNT1=1 SCANS=2 STALLS=1
slice_release_first         := slice.m pass ALTERNATE=false
slice_late                  := slice.m pass COUNT0=4 COUNT1=1 DUPLICATES=1
slice_small_fifo            := slice.m pass COUNT1=1 ORDER_DEPTH=3
slice_late_small_fifo       := slice.m pass COUNT0=4 COUNT1=1 DUPLICATES=1 ORDER_DEPTH=3
slice_stall                 := slice.m pass COUNT0=3 COUNT1=2 STALLS=8
slice_one_way               := slice.m pass PENDING_WAYS=1
slice_tidy                  := slice.m pass TIDY_LIMIT=4
slice_three_flows           := slice.m pass FLOWS=3 COUNT0=3 COUNT1=2
slice_history_three         := slice.m "from the reference" HISTORY=3
slice_index_by_flow         := slice.m "from the reference" INDEX_BY_FLOW=true
slice_run_by_one            := slice.m "stranded at expected" RUN_BY_ONE=true
slice_probe_ignored         := slice.m "stranded at expected" PROBE_START=false
slice_probe_before_move     := slice.m "without its probe" PROBE_AFTER_MOVE=false
slice_no_reserve            := slice.m "FIFO deadlock" COUNT1=1 ORDER_DEPTH=2 RESERVE=0
slice_count_at_release      := slice.m "first class behind" COUNT0=4 COUNT1=1 DUPLICATES=1 COUNT_AT_OUTPUT=false
slice_second_ahead          := slice.m "out of its flow's order" COUNT0=3 COUNT1=2 STALLS=8 FIRST_AHEAD=false
slice_errors_first          := slice.m "first class behind" COUNT0=4 COUNT1=1 DUPLICATES=1 ERRORS_FIRST=true
slice_errors_pending        := slice.m "with nothing pending" COUNT0=4 COUNT1=1 DUPLICATES=1 ORDER_DEPTH=3 EVENTS_PEND=true
slice_position_completions  := slice.m "past the position range" COUNT0=4 COUNT1=1 DUPLICATES=1 POSITION_ALL=false
slice_no_fifo_escape        := slice.m "first class stopped" COUNT1=1 ORDER_DEPTH=3 ESCAPE_FIFO=false
slice_escape_above_stop     := slice.m "first class stopped" COUNT1=1 ORDER_DEPTH=2
slice_class_no_young        := slice.m "first class behind" CLASS_YOUNG=false
slice_class_no_second       := slice.m "first class behind" CLASS_SECOND=false
slice_class_second_any_flow := slice.m "with nothing pending" CLASS_SECOND_FLOW=false
slice_table_history_short   := slice.m "first class behind" TABLE_HISTORY=2
slice_choice_no_young       := slice.m "first class behind" CHOICE_YOUNG=false
slice_tidy_no_young         := slice.m "first class behind" TIDY_YOUNG=false
slice_any_missing           := slice.m "first class behind" PENDING_WAYS=1 ANY_ON_FULL=false
slice_three_any_missing     := slice.m "first class behind" FLOWS=3 COUNT0=3 COUNT1=2 ANY_ON_FULL=false
slice_tidy_clears_live      := slice.m "first class behind" TIDY_KEEPS_LIVE=false
slice_live_at_left          := slice.m "live at rest" LIVE_AT_LEFT=true
slice_position_short        := slice.m "first class behind" POSITION_SHORT=true
slice_stored_run_past       := slice.m "behind expected without a release" STORED_RUN_PAST=true
slice_stored_unindexed      := slice.m "release of a number not parked" STORED_UNINDEXED=true

CASES := $(shell sed -n 's/^\([a-z_]*\) *:= .*\.m .*/\1/p' Makefile)

.PHONY: model clean $(CASES)

# Each case is a target of its own, so make -j runs several verifiers at once. A case that
# leaves no result file counts as failed, and the summary is printed whatever the cases did.
model: $(CASES)
	@for name in $(CASES); do cat $(BUILD)/$$name.result 2> /dev/null || echo "FAIL $$name: no result"; done > $(BUILD)/results
	@awk '/^PASS/ { p++ } /^FAIL/ { f++ } END { printf "%d passed, %d failed\n", p, f; exit f > 0 }' $(BUILD)/results

$(CASES):
	@$(CHECK) $@ $($@) || true

clean:
	rm -rf $(BUILD)
