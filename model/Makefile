BUILD := ../build/model
CHECK := ./check.sh $(BUILD)

.PHONY: model clean

model:
	@rm -f $(BUILD)/results
	@$(CHECK) message_own_queues message.m pass
	@$(CHECK) message_shared_queue message.m pass SHARED_QUEUE=true RETRY=10
	@$(CHECK) message_direct_in_replay message.m "sequence order\|flow order" DIRECT_IN_REPLAY=true
	@$(CHECK) message_credit_as_delta message.m "credit limit exceeded" CREDIT_AS_DELTA=true
	@$(CHECK) message_park_misses_down message.m "engine down not reported" PARK_MISSES_DOWN=true
	@$(CHECK) message_run_fixed message.m "without a release" RUN_FIXED_AT_EMIT=true
	@$(CHECK) slice slice.m pass
	@$(CHECK) slice_skip slice.m pass COUNT0=5 COUNT1=1 SCANS=2
	@$(CHECK) slice_late slice.m pass COUNT0=4 COUNT1=1 DUPLICATES=1
	@$(CHECK) slice_small_fifo slice.m pass COUNT1=1 EVENT_DEPTH=2
	@$(CHECK) slice_history_three slice.m "from the reference" HISTORY=3
	@$(CHECK) slice_index_by_flow slice.m "from the reference" INDEX_BY_FLOW=true
	@$(CHECK) slice_run_by_one slice.m "stranded at expected" RUN_BY_ONE=true
	@$(CHECK) slice_probe_ignored slice.m "stranded at expected" PROBE_START=false
	@$(CHECK) slice_probe_before_move slice.m "without its probe" PROBE_AFTER_MOVE=false
	@$(CHECK) slice_no_reserve slice.m "FIFO deadlock" COUNT1=1 EVENT_DEPTH=2 RESERVE=0
	@awk '/^PASS/ { p++ } /^FAIL/ { f++ } END { printf "%d passed, %d failed\n", p, f; exit f > 0 }' $(BUILD)/results

clean:
	rm -rf $(BUILD)
